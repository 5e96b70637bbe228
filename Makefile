# Irvine-LPU build

BUILD ?= build
LANES ?= 2
THREADS ?= 4

.PHONY: all model
all:

-include tools/tools.mk
-include tools/sim.mk
-include tools/pnr.mk
-include tb/bench.mk
-include flow/flow.mk
-include flow/eco.mk
-include tb/scan/scan.mk
-include scripts/bus_plan.mk
-include flow/handoff.mk

# Protocol models, outside CI
model:
	$(MAKE) -C model model BUILD=$(abspath $(BUILD))/model

# Setup unit bench
.PHONY: unit-setup
unit-setup:
	$(MAKE) --no-print-directory -f tb/unit/setup.mk setup-all BUILD=$(BUILD)

# Continuous integration: the function checks, the flow at full size, the
# project's own layout checks and equivalence of the final netlist
CI_DIR = $(BUILD)/ci
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
SIGNOFF_CONFIG ?= signoff/lpu.toml
SIGNOFF_LAYOUT ?= $(PNR_DIR)
CI_STEPS = function unit-setup synth final flow-check floorplan-check early scan-shift xcheck equivalence

.PHONY: ci ci-function ci-early ci-floorplan-check
ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); tail -n 3 $(CI_DIR)/$$step.log | sed 's/^/  /'; \
	  else \
	    failed=$$((failed + 1)); tail -n 25 $(CI_DIR)/$$step.log | sed 's/^/  /'; echo "  FAIL, see $(CI_DIR)/$$step.log"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-function:
	signoff run signoff/lpu.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/function

ci-unit-setup: unit-setup
ci-synth: synth
ci-final: final
ci-flow-check: flow-check
ci-floorplan-check: pnr-floorplan-check
ci-scan-shift: scan-shift
ci-xcheck: xcheck

ci-early:
	signoff run signoff/lpu.toml --early $(PNR_DIR)/2_place.def --out $(CI_DIR)/early

ci-equivalence:
	$(MAKE) equivalence EQ_NETLIST=$(PNR_DIR)/lpu_final.v

# Sign-off: the final layout from the committed files, the sign-off command,
# and the project's own scripts for what the command does not measure
SIGNOFF_STEPS = utilization slvt skew flow-check floorplan-check scan-shift xcheck bus-plan handoff

.PHONY: signoff signoff-run
signoff: gds
	@$(MAKE) --no-print-directory signoff-run

signoff-run:
	@mkdir -p $(BUILD)
	@passed=0; failed=0; \
	echo "signoff: the sign-off command, whole, beside the project's own scripts; its report follows them"; \
	signoff run $(SIGNOFF_CONFIG) -D layout=$(SIGNOFF_LAYOUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(BUILD)/signoff.log 2>&1 & command=$$!; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: $$step"; \
	  case $$step in \
	    utilization|slvt|skew) target=pnr-$$step; check_def="PNR_CHECK_DEF=$(PNR_DIR)/6_final.def PNR_CHECK_ROUTED=1";; \
	    floorplan-check) target=pnr-floorplan-check; check_def="PNR_CHECK_DEF=$(PNR_DIR)/6_final.def PNR_CHECK_ROUTED=1";; \
	    *) target=$$step; check_def="";; \
	  esac; \
	  if $(MAKE) --no-print-directory $$target $$check_def; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "signoff: $$step FAILED"; fi; \
	done; \
	if wait $$command; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	echo "signoff: the sign-off command's report ($(BUILD)/signoff.log)"; \
	cat $(BUILD)/signoff.log; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

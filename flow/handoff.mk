# Hand-off views of the final layout

include tools/handoff.mk

PNR_DIR ?= $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
STA ?= sta
KLAYOUT ?= klayout
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_SELFTEST_DIR ?= $(HANDOFF_DIR)-selftest
HANDOFF_LAYOUT ?= $(PNR_DIR)/6_final.odb
HANDOFF_GDS ?= $(PNR_DIR)/6_final.gds
HANDOFF_NETLIST ?= $(PNR_DIR)/lpu_final.v
HANDOFF_SDC ?= constraints/func.sdc
HANDOFF_SCAN_SDC ?= constraints/scan_shift.sdc

# The planned outline, which the checks hold the views to: a 5:1 die of 9,825 sites by 393 rows, with the core
# 2.16 um inside it on every side (flow/floorplan.tcl)
HANDOFF_DIE ?= 530.550 106.110
HANDOFF_CORE_MARGIN ?= 2.160
# The widest gaps allowed between a timing model's port slacks and the routed layout's (doc/integration.rst): the
# model may be more pessimistic by the tolerance, more optimistic only by the smaller margin
HANDOFF_TOLERANCE_PS ?= 20
HANDOFF_OPTIMISM_PS ?= 10

HANDOFF_VIEWS = lpu.gds lpu.lef lpu_pins.txt lpu_slow.lib lpu_fast.lib lpu.v lpu_slow.spef lpu_fast.spef \
  lpu_func.sdc lpu_scan_shift.sdc clocks_slow.txt clocks_fast.txt
HANDOFF_CHECKS = views lef gds sdc-func sdc-scan_shift layout-slow model-slow layout-fast model-fast

HANDOFF_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_SDC=$(notdir $(HANDOFF_SDC)) HANDOFF_DIE="$(HANDOFF_DIE)" \
  HANDOFF_CORE_MARGIN=$(HANDOFF_CORE_MARGIN) HANDOFF_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) \
  HANDOFF_OPTIMISM_PS=$(HANDOFF_OPTIMISM_PS)
HANDOFF_STA = $(STA) -no_init -no_splash -exit -threads $(HANDOFF_THREADS)

# Run one step into its log, print its progress lines and stop on a failure
handoff_step = start=$$(date +%s); $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; status=$$?; \
  grep -E '^(handoff:|PASS|FAIL|Error|\[ERROR)' $(HANDOFF_DIR)/logs/$(1).log; \
  echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ]; then echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; fi

# Run one check into its log: it passes only if it ends with status 0 and a PASS line and has no FAIL line, so a
# check that stops early, crashes or is not run fails
handoff_check = mkdir -p $(HANDOFF_DIR)/logs; $(call handoff_step,$(1),$(2)); \
  if ! grep -q '^PASS' $(HANDOFF_DIR)/logs/$(1).log || grep -q '^FAIL' $(HANDOFF_DIR)/logs/$(1).log; then \
    echo "handoff: $(1) gave no clean PASS, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; fi

# Write every view, then read each back
.PHONY: handoff handoff-views handoff-check handoff-selftest $(addprefix handoff-check-,$(HANDOFF_CHECKS))
handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check

# Write the views from the final layout
# The layout is not a prerequisite, so that the views never start the flow. Every session reads the constraints
# without the port driving cell, and each corner's timing views are written in a session of their own.
handoff-views:
	@echo "handoff: views of $(HANDOFF_LAYOUT) into $(HANDOFF_DIR) on $(HANDOFF_THREADS) threads"
	@for input in $(HANDOFF_LAYOUT) $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF_SDC) $(HANDOFF_SCAN_SDC); do \
	  test -f $$input || { echo "FAIL: no $$input"; exit 1; }; \
	done
	@for input in $(HANDOFF_GDS) $(HANDOFF_NETLIST); do \
	  test ! $$input -ot $(HANDOFF_LAYOUT) || { echo "FAIL: $$input is older than $(HANDOFF_LAYOUT)"; exit 1; }; \
	done
	@test "$(dir $(HANDOFF_SDC))" = "$(dir $(HANDOFF_SCAN_SDC))" || \
	  { echo "FAIL: the constraints of both modes must stand in one folder with the files they source"; exit 1; }
	@rm -rf $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/constraints $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/constraints
	@cp $(HANDOFF_GDS) $(HANDOFF_DIR)/lpu.gds
	@cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/lpu.v
	@for sdc in $(wildcard $(dir $(HANDOFF_SDC))*.sdc); do \
	  sed '/^[[:space:]]*set_driving_cell/d' $$sdc > $(HANDOFF_DIR)/constraints/$$(basename $$sdc); \
	done
	@! grep -l 'set_driving_cell' $(HANDOFF_DIR)/constraints/*.sdc || \
	  { echo "FAIL: a driving cell is left in the constraints"; exit 1; }
	@$(call handoff_step,layout,$(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff.tcl)
	@$(call handoff_step,slow,$(HANDOFF_ENV) HANDOFF_CORNER=slow $(HANDOFF_RUN) flow/handoff_timing.tcl)
	@$(call handoff_step,fast,$(HANDOFF_ENV) HANDOFF_CORNER=fast $(HANDOFF_RUN) flow/handoff_timing.tcl)
	@$(call handoff_step,func_sdc,$(HANDOFF_ENV) HANDOFF_MODE=func HANDOFF_MODE_SDC=$(notdir $(HANDOFF_SDC)) \
	  $(HANDOFF_RUN) flow/handoff_sdc.tcl)
	@$(call handoff_step,scan_shift_sdc,$(HANDOFF_ENV) HANDOFF_MODE=scan_shift \
	  HANDOFF_MODE_SDC=$(notdir $(HANDOFF_SCAN_SDC)) $(HANDOFF_RUN) flow/handoff_sdc.tcl)

# Read the views back, as they stand in the folder, one check after the other
handoff-check:
	@for check in $(HANDOFF_CHECKS); do \
	  $(MAKE) --no-print-directory handoff-check-$$check || exit 1; \
	done
	@echo "PASS: every hand-off view in $(HANDOFF_DIR) reads back"

# Every view is there and not empty
handoff-check-views:
	@mkdir -p $(HANDOFF_DIR)/logs
	@missing=0; for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "FAIL: $(HANDOFF_DIR)/$$view is missing or empty"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then exit 1; fi; \
	echo "PASS: the $(words $(HANDOFF_VIEWS)) views are in $(HANDOFF_DIR)"

# The abstract against the pin order and the planned outline
handoff-check-lef:
	@$(call handoff_check,lef_check,$(HANDOFF_ENV) $(OPENROAD) -no_init -no_splash -exit \
	  -threads $(HANDOFF_THREADS) scripts/handoff_lef_check.tcl)

# The GDS against the pin order and the planned outline
handoff-check-gds:
	@$(call handoff_check,gds_check,$(KLAYOUT) -zz -rd gds=$(abspath $(HANDOFF_DIR))/lpu.gds \
	  -rd pin_order=$(abspath $(HANDOFF_DIR))/lpu_pins.txt -rd die="$(HANDOFF_DIE)" \
	  -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyt -r scripts/handoff_gds_check.py)

# The constraints of each mode
handoff-check-sdc-func:
	@$(call handoff_check,func_sdc_check,$(HANDOFF_ENV) HANDOFF_MODE=func \
	  HANDOFF_MODE_SOURCE=$(abspath $(HANDOFF_SDC)) $(HANDOFF_STA) scripts/handoff_sdc_check.tcl)

handoff-check-sdc-scan_shift:
	@$(call handoff_check,scan_shift_sdc_check,$(HANDOFF_ENV) HANDOFF_MODE=scan_shift \
	  HANDOFF_MODE_SOURCE=$(abspath $(HANDOFF_SCAN_SDC)) $(HANDOFF_STA) scripts/handoff_sdc_check.tcl)

# The netlist and parasitics of each corner, and the routed block's timing at its ports
define handoff_corner_checks
handoff-check-layout-$(1):
	@$$(call handoff_check,$(1)_layout_check,$$(HANDOFF_ENV) HANDOFF_CORNER=$(1) $$(HANDOFF_STA) \
	  scripts/handoff_timing_check.tcl)

# The corner's timing model against the layout's timing at the ports of the same corner
handoff-check-model-$(1):
	@$$(call handoff_check,$(1)_model_check,$$(HANDOFF_ENV) HANDOFF_CORNER=$(1) $$(HANDOFF_STA) \
	  scripts/handoff_model_check.tcl)
endef
$(foreach corner,slow fast,$(eval $(call handoff_corner_checks,$(corner))))

# Show that every check fails on a damaged copy of its view and passes on the good one
# The views of HANDOFF_DIR stay as they are: each case is a folder of links to them in HANDOFF_SELFTEST_DIR, with
# the damaged view as a file of its own.
# The make command reaches the recipe through a variable of its own, so that make -n only shows the recipe.
HANDOFF_SELFTEST_MAKE = $(MAKE) --no-print-directory
handoff-selftest:
	@python3 scripts/handoff_selftest.py --views $(abspath $(HANDOFF_DIR)) --scratch $(abspath $(HANDOFF_SELFTEST_DIR)) \
	  --tolerance $(HANDOFF_TOLERANCE_PS) --optimism $(HANDOFF_OPTIMISM_PS) --klayout $(KLAYOUT) \
	  --make "$(HANDOFF_SELFTEST_MAKE)"

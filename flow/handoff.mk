# Hand-off views of the final layout

include tools/handoff.mk

PNR_DIR ?= $(BUILD)/pnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD ?= openroad
STA ?= sta
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_LAYOUT ?= $(PNR_DIR)/6_final.odb
HANDOFF_GDS ?= $(PNR_DIR)/6_final.gds
HANDOFF_NETLIST ?= $(PNR_DIR)/lpu_final.v
HANDOFF_SDC ?= constraints/func.sdc
HANDOFF_VIEWS = lpu.gds lpu.lef lpu_slow.lib lpu_fast.lib lpu.v lpu_slow.spef lpu_fast.spef lpu.sdc lpu_pins.txt \
  clocks_slow.txt clocks_fast.txt

HANDOFF_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_LAYOUT=$(abspath $(HANDOFF_LAYOUT)) \
  HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_SDC=$(notdir $(HANDOFF_SDC))

# Run one step into its log, print its progress lines and stop on a failure
handoff_step = start=$$(date +%s); $(2) > $(HANDOFF_DIR)/logs/$(1).log 2>&1; status=$$?; \
  grep -E '^(handoff:|PASS|FAIL|Error|\[ERROR)' $(HANDOFF_DIR)/logs/$(1).log; \
  echo "handoff: $(1) took $$(( $$(date +%s) - start )) s"; \
  if [ $$status -ne 0 ]; then echo "handoff: $(1) failed, see $(HANDOFF_DIR)/logs/$(1).log"; exit 1; fi

# Write every view, then read each back
.PHONY: handoff handoff-views handoff-check
handoff:
	@$(MAKE) --no-print-directory handoff-views
	@$(MAKE) --no-print-directory handoff-check

# Write the views from the final layout
# The layout is not a prerequisite, so that the views never start the flow.
handoff-views:
	@echo "handoff: views of $(HANDOFF_LAYOUT) into $(HANDOFF_DIR) on $(HANDOFF_THREADS) threads"
	@for input in $(HANDOFF_LAYOUT) $(HANDOFF_GDS) $(HANDOFF_NETLIST); do \
	  test -f $$input || { echo "FAIL: no $$input"; exit 1; }; \
	  test ! $$input -ot $(HANDOFF_LAYOUT) || { echo "FAIL: $$input is older than $(HANDOFF_LAYOUT)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/constraints $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_VIEWS))
	@mkdir -p $(HANDOFF_DIR)/logs $(HANDOFF_DIR)/constraints
	@cp $(HANDOFF_GDS) $(HANDOFF_DIR)/lpu.gds
	@cp $(HANDOFF_NETLIST) $(HANDOFF_DIR)/lpu.v
	@for sdc in $(wildcard $(dir $(HANDOFF_SDC))*.sdc); do \
	  sed '/^set_driving_cell/d' $$sdc > $(HANDOFF_DIR)/constraints/$$(basename $$sdc); \
	done
	@$(call handoff_step,layout,$(HANDOFF_ENV) $(HANDOFF_RUN) flow/handoff.tcl)
	@$(call handoff_step,slow,$(HANDOFF_ENV) HANDOFF_CORNER=slow $(HANDOFF_RUN) flow/handoff_timing.tcl)
	@$(call handoff_step,fast,$(HANDOFF_ENV) HANDOFF_CORNER=fast $(HANDOFF_RUN) flow/handoff_timing.tcl)

# Read the views back, as they stand in the folder
handoff-check:
	@mkdir -p $(HANDOFF_DIR)/logs
	@for view in $(HANDOFF_VIEWS); do \
	  test -s $(HANDOFF_DIR)/$$view || { echo "FAIL: $(HANDOFF_DIR)/$$view is missing or empty"; exit 1; }; \
	done
	@$(call handoff_step,lef_check,$(HANDOFF_ENV) $(OPENROAD) -no_init -no_splash -exit -threads $(HANDOFF_THREADS) \
	  scripts/handoff_lef_check.tcl)
	@$(call handoff_step,slow_check,$(HANDOFF_ENV) HANDOFF_CORNER=slow $(STA) -no_init -no_splash -exit \
	  -threads $(HANDOFF_THREADS) scripts/handoff_timing_check.tcl)
	@$(call handoff_step,fast_check,$(HANDOFF_ENV) HANDOFF_CORNER=fast $(STA) -no_init -no_splash -exit \
	  -threads $(HANDOFF_THREADS) scripts/handoff_timing_check.tcl)
	@$(call handoff_step,gds_check,klayout -zz -rd gds=$(abspath $(HANDOFF_DIR))/lpu.gds \
	  -rd pin_order=$(abspath $(HANDOFF_DIR))/lpu_pins.txt -r scripts/handoff_gds_check.py)
	@echo "PASS: every hand-off view in $(HANDOFF_DIR) reads back"

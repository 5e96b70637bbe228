# Bus plan of the routed layout

OPENROAD ?= openroad
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_DIR ?= $(BUILD)/pnr
BUS_PLAN_LAYOUT ?= $(PNR_DIR)/6_final.def
BUS_PLAN_PLACED ?= $(PNR_DIR)/2_place.def
BUS_PLAN_DIR ?= $(BUILD)/busplan
BUS_PLAN_SDC ?= constraints/func.sdc
BUS_PLAN_ROUTED ?= 1
BUS_PLAN_THREADS ?= 3
BUS_PLAN_REACH ?= 50

# The layout is not a prerequisite, so that the plan never starts the flow.
.PHONY: bus-plan
bus-plan:
	@mkdir -p $(BUS_PLAN_DIR)
	@rm -f $(BUS_PLAN_DIR)/bus_plan.rst $(BUS_PLAN_DIR)/bus_plan.status
	@echo "bus-plan: $(BUS_PLAN_LAYOUT) on $(BUS_PLAN_THREADS) threads, log in $(BUS_PLAN_DIR)/bus_plan.log"
	@{ env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT=$(abspath $(BUS_PLAN_LAYOUT)) FUNC_SDC=$(abspath $(BUS_PLAN_SDC)) \
	  BUS_PLAN_DIR=$(abspath $(BUS_PLAN_DIR)) ROUTED=$(BUS_PLAN_ROUTED) \
	  PLACED_LAYOUT=$(abspath $(BUS_PLAN_PLACED)) STATION_REACH=$(BUS_PLAN_REACH) \
	  $(OPENROAD) -no_init -no_splash -threads $(BUS_PLAN_THREADS) -exit scripts/bus_plan.tcl 2>&1; \
	  echo $$? > $(BUS_PLAN_DIR)/bus_plan.status; } | tee $(BUS_PLAN_DIR)/bus_plan.log | grep --line-buffered -E '^(bus_plan:|FAIL|PASS|Error|\[ERROR)'; \
	  status=$$(cat $(BUS_PLAN_DIR)/bus_plan.status 2>/dev/null || echo 1); test -f $(BUS_PLAN_DIR)/bus_plan.rst && cat $(BUS_PLAN_DIR)/bus_plan.rst; exit $$status

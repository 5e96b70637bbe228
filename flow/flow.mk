# Physical flow, from the synthesized netlist to the final layout

include tools/pnr.mk

PNR_DIR ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/lpu.v
PNR_FUNC_SDC ?= constraints/func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

PNR_ENV = FLOW_DIR=$(abspath flow) PNR_DIR=$(abspath $(PNR_DIR)) PNR_THREADS=$(PNR_THREADS) \
  PNR_HOOKS=$(PNR_HOOKS) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(PNR_NETLIST)) \
  FUNC_SDC=$(abspath $(PNR_FUNC_SDC))

# Stage inputs, each stage taking the database before it
PNR_COMMON = flow/setup.tcl tools/pnr_hooks.tcl tools/pnr.mk $(wildcard $(dir $(PNR_FUNC_SDC))*.sdc)
PNR_1_floorplan = $(PNR_NETLIST) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/regions.tcl flow/pdn.tcl
PNR_2_place = $(PNR_DIR)/1_floorplan.odb flow/place.tcl flow/scan_stitch.tcl
PNR_3_cts = $(PNR_DIR)/2_place.odb flow/cts.tcl
PNR_4_groute = $(PNR_DIR)/3_cts.odb flow/groute.tcl
PNR_5_route = $(PNR_DIR)/4_groute.odb flow/route.tcl
PNR_6_repair = $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.rcx.spef flow/repair.tcl flow/port_clocks.tcl flow/routed.tcl
PNR_6_detour = $(PNR_DIR)/6_repair.odb $(PNR_DIR)/6_repair.rcx.spef flow/detour.tcl flow/routed.tcl
PNR_6_detour2 = $(PNR_DIR)/6_detour.odb $(PNR_DIR)/6_detour.rcx.spef flow/detour2.tcl flow/detour.tcl flow/routed.tcl
PNR_6_upsize = $(PNR_DIR)/6_detour2.odb flow/upsize.tcl
PNR_6_pull = $(PNR_DIR)/6_upsize.odb $(PNR_DIR)/6_upsize.rcx.spef flow/pull.tcl flow/routed.tcl
PNR_6_mend = $(PNR_DIR)/6_pull.odb $(PNR_DIR)/6_pull.rcx.spef flow/mend.tcl flow/detour.tcl flow/routed.tcl
PNR_6_reroute = $(PNR_DIR)/6_mend.odb flow/reroute.tcl flow/routed.tcl
PNR_6_final = $(PNR_DIR)/6_reroute.odb flow/final.tcl

.PHONY: floorplan place cts groute route repair detour detour2 upsize pull mend reroute final pnr FORCE
floorplan: $(PNR_DIR)/1_floorplan.odb
place: $(PNR_DIR)/2_place.odb
cts: $(PNR_DIR)/3_cts.odb
groute: $(PNR_DIR)/4_groute.odb
route: $(PNR_DIR)/5_route.odb
repair: $(PNR_DIR)/6_repair.odb
detour: $(PNR_DIR)/6_detour.odb
detour2: $(PNR_DIR)/6_detour2.odb
upsize: $(PNR_DIR)/6_upsize.odb
pull: $(PNR_DIR)/6_pull.odb
mend: $(PNR_DIR)/6_mend.odb
reroute: $(PNR_DIR)/6_reroute.odb
final: $(PNR_DIR)/6_final.odb
pnr: $(PNR_DIR)/6_final.gds

# Content stamps: a stamp changes only when the sums of its stage's inputs change
$(PNR_DIR)/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(PNR_COMMON) $(PNR_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "pnr: inputs of $* changed"; fi

# Run a stage
$(PNR_DIR)/%.odb: $(PNR_DIR)/%.md5
	@echo "pnr: running $*"
	cd $(PNR_DIR) && env $(PNR_ENV) $(PNR_RUN) -log $*.log $(abspath flow)/$(word 2,$(subst _, ,$*)).tcl

# Stage order
$(PNR_DIR)/1_floorplan.md5: $(PNR_NETLIST)
$(PNR_DIR)/2_place.md5: $(PNR_DIR)/1_floorplan.odb
$(PNR_DIR)/3_cts.md5: $(PNR_DIR)/2_place.odb
$(PNR_DIR)/4_groute.md5: $(PNR_DIR)/3_cts.odb
$(PNR_DIR)/5_route.md5: $(PNR_DIR)/4_groute.odb
$(PNR_DIR)/6_repair.md5: $(PNR_DIR)/5_route.odb $(PNR_DIR)/5_route.rcx.spef
$(PNR_DIR)/6_detour.md5: $(PNR_DIR)/6_repair.odb $(PNR_DIR)/6_repair.rcx.spef
$(PNR_DIR)/6_detour2.md5: $(PNR_DIR)/6_detour.odb $(PNR_DIR)/6_detour.rcx.spef
$(PNR_DIR)/6_upsize.md5: $(PNR_DIR)/6_detour2.odb
$(PNR_DIR)/6_pull.md5: $(PNR_DIR)/6_upsize.odb $(PNR_DIR)/6_upsize.rcx.spef
$(PNR_DIR)/6_mend.md5: $(PNR_DIR)/6_pull.odb $(PNR_DIR)/6_pull.rcx.spef
$(PNR_DIR)/6_reroute.md5: $(PNR_DIR)/6_mend.odb
$(PNR_DIR)/6_final.md5: $(PNR_DIR)/6_reroute.odb

# Extract a routed stage with the open extractor for the repair after it
OPENROAD ?= openroad
$(PNR_DIR)/%.rcx.spef: $(PNR_DIR)/%.odb flow/extract.tcl
	@echo "pnr: extracting $*"
	cd $(PNR_DIR) && env $(PNR_ENV) EXTRACT_STAGE=$* $(OPENROAD) -no_init -no_splash -exit -threads $(PNR_THREADS) \
	  -log $*.rcx.log $(abspath flow)/extract.tcl

# Each stage writes its DEF beside its database
$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb
	@test -f $@

.PRECIOUS: $(PNR_DIR)/%.md5 $(PNR_DIR)/%.odb $(PNR_DIR)/%.def $(PNR_DIR)/%.rcx.spef

FORCE:

# Merge the final GDS
$(PNR_DIR)/6_final.gds: $(PNR_DIR)/6_final.odb flow/gds_merge.py
	@echo "pnr: merging the GDS"
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd in_def=$(abspath $(PNR_DIR))/6_final.def \
	  -rd out_gds=$(abspath $@) -r flow/gds_merge.py
gds: $(PNR_DIR)/6_final.gds

# Measuring scripts on a layout, the placed one by default
# They take the layout as it stands and never rebuild it, and fail where it is missing.
PNR_CHECK_DEF ?= $(PNR_DIR)/2_place.def
PNR_CHECK_ROUTED ?= 0
UTILIZATION_MAX ?= 70
SLVT_MAX ?= 35
MEASURE = env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(abspath $(PNR_CHECK_DEF)) FUNC_SDC=$(abspath $(PNR_FUNC_SDC)) \
  UTILIZATION_MAX=$(UTILIZATION_MAX) SLVT_MAX=$(SLVT_MAX) ROUTED=$(PNR_CHECK_ROUTED) \
  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit

.PHONY: gds pnr-utilization pnr-slvt pnr-skew pnr-floorplan-check pnr-checks pnr-image
pnr-utilization:
	$(MEASURE) scripts/utilization.tcl
pnr-slvt:
	$(MEASURE) scripts/slvt_share.tcl
pnr-skew:
	CORNER=slow $(MEASURE) scripts/clock_skew.tcl
	CORNER=fast $(MEASURE) scripts/clock_skew.tcl
pnr-floorplan-check:
	$(MEASURE) scripts/floorplan_check.tcl
pnr-checks: pnr-utilization pnr-slvt pnr-floorplan-check

# Layout picture
pnr-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_IMAGE=$(abspath doc/images/layout.png) $(MEASURE) -gui scripts/layout_image.tcl

# Flow check on the routed layout, for CI
# Slack and router violations may miss only where signoff/pending lists them under flow_setup_slack,
# flow_hold_slack or flow_router_violations.
FLOW_CHECK_STAGE ?= 6_reroute
FLOW_CHECK_DRC ?= $(PNR_DIR)/$(FLOW_CHECK_STAGE).drc.rpt
.PHONY: flow-check
FLOW_CHECK = env PLATFORM_DIR=$(PLATFORM_DIR) LAYOUT_DEF=$(abspath $(PNR_DIR)/$(FLOW_CHECK_STAGE).def) \
  FUNC_SDC=$(abspath $(PNR_FUNC_SDC)) ROUTE_DRC=$(abspath $(FLOW_CHECK_DRC)) PENDING=$(abspath signoff/pending) \
  $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) -exit
flow-check:
	rm -f $(PNR_DIR)/$(FLOW_CHECK_STAGE).check.spef $(PNR_DIR)/$(FLOW_CHECK_STAGE).check.pending
	CORNER=slow $(FLOW_CHECK) scripts/flow_check.tcl
	CORNER=fast $(FLOW_CHECK) scripts/flow_check.tcl

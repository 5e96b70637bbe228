# Tool commands and the synthesis and equivalence rules

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

# eqcheck refuses paths through a symbolic link, and build/ is one
BUILD_REAL = $(shell readlink -f $(BUILD))

# RTL sources in the order of the design description
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)

# Slow corner Liberty, LVT first, macros last
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach macro,fakeram7_128x64 fakeram7_64x256 fakeregfile_64x64,$(ASAP7_LIB_DIR)/$(macro).lib)

SYNTH_SDC = constraints/func.sdc
SYNTH_STAGES = $(BUILD_REAL)/synth/eqcheck/in/stages

.PHONY: synth eqcheck equivalence

# The project-wide name of the equivalence check
equivalence: eqcheck

synth: $(BUILD)/synth/lpu.v

$(BUILD)/synth/rtl.f: $(wildcard design.json)
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_FILES) > $@

$(BUILD)/synth/lpu.v: $(BUILD)/synth/rtl.f $(RTL_FILES) $(wildcard constraints/*.sdc) tools/synth.tcl
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	rm -rf $@ $(SYNTH_STAGES)
	@mkdir -p $(BUILD)/synth/reports $(SYNTH_STAGES)
	@echo "synth: LANES=$(LANES), $(THREADS) threads, log in $(BUILD)/synth/synth.log"
	@$(GATESYN) tools/synth.tcl $@ $(BUILD)/synth/reports $(BUILD)/synth/rtl.f $(LANES) $(THREADS) $(SYNTH_SDC) \
	  $(SYNTH_STAGES) $(SYNTH_LIBS) > $(BUILD)/synth/synth.log 2>&1 || { tail -n 30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E '^(synth:|Note: \[FLOW-04)' $(BUILD)/synth/synth.log

# Equivalence of a netlist (the synthesized one by default) with the RTL, run in the real folder with its inputs below
EQ_NETLIST ?= $(BUILD)/synth/lpu.v
EQ_DIR ?= $(BUILD_REAL)/synth/eqcheck

eqcheck: $(EQ_NETLIST)
	@test -n "$(RTL_FILES)" || { echo "eqcheck: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(EQ_DIR)/in
	rm -f $(EQ_DIR)/in/ref.v $(EQ_DIR)/in/ref.v.boxes $(EQ_DIR)/in/lpu.v $(EQ_DIR)/job.yaml $(EQ_DIR)/report.json
	if [ $(EQ_DIR) != $(BUILD_REAL)/synth/eqcheck ]; then rm -rf $(EQ_DIR)/in/stages; fi
	if [ ! -d $(EQ_DIR)/in/stages ] && [ -d $(SYNTH_STAGES) ]; then cp -rl $(SYNTH_STAGES) $(EQ_DIR)/in/stages; fi
	@echo "eqcheck: writing the reference of the RTL"
	@$(GATESYN) ref --top lpu -G LANES=$(LANES) $(addprefix --lib ,$(SYNTH_LIBS)) \
	  --blackbox fakeram7_128x64 --blackbox fakeram7_64x256 --blackbox fakeregfile_64x64 \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	tclsh tools/eqcheck/job.tcl $(EQ_NETLIST) $(EQ_DIR) $(THREADS) $(SYNTH_LIBS)
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# Metal-only fix on the released layout of release 1.3

# The base is built from release 1.3's commit, out of the repository's history, in a build folder of its own, so
# that every stage keeps release 1.3's MD5 sum whatever today's RTL and flow hold.
ECO_BASE_COMMIT ?= 34baa85a87d31e63f511e3c8033c7f8038013051
ECO_BASE ?= $(BUILD)/base
ECO_BASE_PNR = $(ECO_BASE)/build/pnr
ECO_DIR ?= $(BUILD)/eco
ECO_SCRIPTS = flow/setup.tcl tools/pnr_hooks.tcl tools/pnr.mk flow/eco.tcl flow/eco_route.tcl flow/eco_splice.py \
  flow/eco_final.tcl $(wildcard $(dir $(PNR_FUNC_SDC))*.sdc)
ECO_ENV = FLOW_DIR=$(abspath flow) PNR_DIR=$(abspath $(ECO_DIR)) PNR_THREADS=$(PNR_THREADS) PNR_HOOKS=$(PNR_HOOKS) \
  PLATFORM_DIR=$(PLATFORM_DIR) FUNC_SDC=$(abspath $(PNR_FUNC_SDC)) ECO_BASE=$(abspath $(ECO_BASE_PNR))/6_final.odb

.PHONY: base eco

# Take the base's sources from the history when the commit changes
$(ECO_BASE)/commit: FORCE
	@mkdir -p $(@D)
	@git rev-parse --verify $(ECO_BASE_COMMIT)^{commit} > $@.new || { rm -f $@.new; echo "eco: commit $(ECO_BASE_COMMIT) is not in this checkout's history"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: base sources from $(ECO_BASE_COMMIT)"; fi
$(ECO_BASE)/src/Makefile: $(ECO_BASE)/commit
	rm -rf $(ECO_BASE)/src
	mkdir -p $(ECO_BASE)/src
	git archive $$(cat $<) | tar -x -C $(ECO_BASE)/src
	touch $@

# Build the base to its final stage with its own flow
base: $(ECO_BASE)/src/Makefile
	$(MAKE) -C $(ECO_BASE)/src final BUILD=$(abspath $(ECO_BASE))/build THREADS=$(THREADS) PNR_THREADS=$(PNR_THREADS)
	@cd $(ECO_BASE_PNR) && for stage in 1_floorplan 2_place 3_cts 4_groute 5_route 6_repair 6_detour 6_detour2 6_upsize \
	  6_pull 6_mend 6_final; do echo "eco: base $$stage $$(md5sum < $$stage.odb | cut -c1-12)"; done

# Patch the spares, route on M2 to M4 in a session of the router's own, and write the final views
$(ECO_DIR)/eco.md5: base FORCE
	@mkdir -p $(@D)
	@md5sum $(ECO_SCRIPTS) $(ECO_BASE_PNR)/6_final.md5 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: inputs changed"; fi
$(ECO_DIR)/6_final.odb: $(ECO_DIR)/eco.md5
	@echo "eco: patching $(ECO_BASE_PNR)/6_final.odb"
	cd $(ECO_DIR) && env $(ECO_ENV) $(PNR_RUN) -log eco.log $(abspath flow)/eco.tcl
	cd $(ECO_DIR) && env $(ECO_ENV) $(PNR_RUN) -log eco_route.log $(abspath flow)/eco_route.tcl
	python3 flow/eco_splice.py $(ECO_DIR)/eco_patched.def $(ECO_DIR)/eco_routed.def $(ECO_DIR)/eco_nets.txt \
	  $(ECO_DIR)/eco_spliced.def
	cd $(ECO_DIR) && env $(ECO_ENV) $(PNR_RUN) -log eco_final.log $(abspath flow)/eco_final.tcl
$(ECO_DIR)/6_final.gds: $(ECO_DIR)/6_final.odb flow/gds_merge.py
	@echo "eco: merging the GDS"
	klayout -zz -rd platform=$(PLATFORM_DIR) -rd in_def=$(abspath $(ECO_DIR))/6_final.def \
	  -rd out_gds=$(abspath $@) -r flow/gds_merge.py
eco: $(ECO_DIR)/6_final.gds

# Sign-off of the fix: the sign-off command on the fix's configuration, with the project's own scripts on its layout
ECO_SIGNOFF_VARS = SIGNOFF_CONFIG=signoff/lpu_eco.toml SIGNOFF_LAYOUT=$(ECO_DIR) PNR_DIR=$(ECO_DIR) \
  SCAN_NETLIST=$(ECO_DIR)/lpu_final.v BUS_PLAN_PLACED=$(ECO_BASE_PNR)/2_place.def FLOW_CHECK_STAGE=6_final \
  FLOW_CHECK_DRC=$(ECO_DIR)/eco_route.drc.rpt HANDOFF_DIR=$(BUILD)/handoff_eco
.PHONY: signoff-eco
signoff-eco: eco synth
	@$(MAKE) --no-print-directory signoff-run $(ECO_SIGNOFF_VARS)

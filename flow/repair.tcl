# Port clocks and the first routed repair

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_route 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
run_hook repair

# Time the routed layout at both corners on the open extractor's parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNR_DIR)/5_route.rcx.spef
}
report_worst_slack -max
report_worst_slack -min

# Give the port registers that the tree clocks late a light leaf of their own
source $::env(FLOW_DIR)/port_clocks.tcl
global_route -start_incremental
balance_port_clocks "" 20 30 80

# Repair what misses, then route the touched nets again
puts "flow: repairing the routed layout"
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 2 {*}$::hold_repair_options

# Repair the slews that hold cells left
# Hold repair may turn a buffer that drives a long wire into a delay cell, so the limits are repaired again, with a
# margin for the open extractor's heavier reading.
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(PNR_DIR)/6_repair.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
reroute_violations $::env(PNR_DIR)/6_repair.drc.rpt
check_placement
save_stage 6_repair

# Report the repaired layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/6_repair.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(PNR_DIR)/6_repair.timing.rpt

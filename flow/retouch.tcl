# Second repair on the extracted layout

source $::env(FLOW_DIR)/setup.tcl
load_stage 6_touchup 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
run_hook retouch

# Time the touch-up's own routes
# On run F5 the touch-up's routes left six pins over the slew limit at sign-off, which its own report did not show.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNR_DIR)/6_touchup.rcx.spef
}
report_worst_slack -max
report_worst_slack -min

# Repair what misses, then route the touched nets again
# The clock tree stays as the ECO left it, since the port registers' arrivals are balanced there.
puts "flow: repairing the extracted touch-up layout"
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 5
repair_design -slew_margin 15 -cap_margin 10
detailed_placement
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(PNR_DIR)/6_retouch.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
reroute_violations $::env(PNR_DIR)/6_retouch.drc.rpt
check_placement
save_stage 6_retouch

# Report the repaired layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/6_retouch.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(PNR_DIR)/6_retouch.timing.rpt

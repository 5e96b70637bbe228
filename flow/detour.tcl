# Repair of the detoured nets on the extracted routed layout

source $::env(FLOW_DIR)/setup.tcl
if {![info exists repair_input]} {
  set repair_input 6_repair
  set repair_output 6_detour
}
load_stage $repair_input 1
run_hook [lindex [split $repair_output _] 1]

# Time the last repair's own routes
# The routed repair timed its changes on the wires from before them, and a net that the router then took round
# congestion can come out far slower than it saw (a 34 um slew buffer net through a 140 um detour on run H3).
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNR_DIR)/$repair_input.rcx.spef
}
report_worst_slack -max
report_worst_slack -min

# Repair what misses, then route the touched nets again
# The clock tree stays as the first repair left it, since the port registers' arrivals are balanced there.
puts "flow: repairing the extracted $repair_input layout"
global_route -start_incremental
repair_design -slew_margin 15 -cap_margin 10
repair_timing -setup -setup_margin 10 -skip_last_gasp
repair_timing -hold -hold_margin 2 {*}$::hold_repair_options
repair_design -slew_margin 15 -cap_margin 10
detailed_placement
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(PNR_DIR)/$repair_output.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
reroute_violations $::env(PNR_DIR)/$repair_output.drc.rpt
check_placement
save_stage $repair_output

# Report the repaired layout
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/$repair_output.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(PNR_DIR)/$repair_output.timing.rpt

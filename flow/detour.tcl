# Repair of the detoured nets on the extracted routed layout

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed.tcl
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
route_repaired_stage $repair_output

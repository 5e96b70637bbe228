# Port clocks and the first routed repair

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/routed.tcl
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
route_repaired_stage 6_repair

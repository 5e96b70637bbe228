# Global route

source $::env(FLOW_DIR)/setup.tcl
load_stage 3_cts 1
run_hook groute

# Route signals on M2 to M7, and the clock trunk and spine on M6 and M7
# Nets that reach a register or macro clock pin follow the signal layers.
set_routing_layers -signal M2-M7 -clock M6-M7
# Give the global routes 65% of the tracks, and the rest to the detailed router in the full band above groups 1
# and 2
set_global_routing_layer_adjustment M2-M7 0.35
puts "flow: global_route"
global_route -congestion_report_file $::env(PNR_DIR)/4_groute.congestion.rpt

# Repair on the global routes at both corners
estimate_parasitics -global_routing
global_route -start_incremental
puts "flow: repair_design and repair_timing on global routes"
repair_design
repair_timing -setup -setup_margin 10

# Repair hold with a margin of 3 ps
# The routed repair's hold cells go into a finished route, which the router could not close around 1,300 of
# them on layout F16c, so the ends that the routes will push under are mended here and routed with the rest.
repair_timing -hold -hold_margin 3 {*}$::hold_repair_options
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/4_groute.timing.rpt
save_stage 4_groute

# Detailed route

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_groute 1
run_hook route

set_routing_layers -signal M2-M7 -clock M6-M7
puts "flow: detailed_route"
detailed_route -output_drc $::env(PNR_DIR)/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
save_stage 5_route

# Detailed route

source $::env(FLOW_DIR)/setup.tcl
load_stage 4_groute 1
run_hook route

set_routing_layers -signal M2-M7 -clock M6-M7
puts "flow: detailed_route"
detailed_route -output_drc $::env(PNR_DIR)/5_route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
reroute_violations $::env(PNR_DIR)/5_route.drc.rpt
save_stage 5_route

# Report the routed layout on the tool's own extraction
# Extraction drops the router's patches from the database in memory, so it comes after the stage is saved. The
# routed repair reads the open extractor's parasitics instead, which sign-off reads too.
puts "flow: extracting the routed layout"
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(PNR_DIR)/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(PNR_DIR)/5_route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/5_route.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(PNR_DIR)/5_route.timing.rpt

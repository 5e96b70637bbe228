# Routed timing repair

source $::env(FLOW_DIR)/setup.tcl
load_stage 5_route 1
run_hook eco
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# Time the extracted layout at both corners
puts "flow: extracting the routed layout"
extract_parasitics -ext_model_file $rules
report_worst_slack -max
report_worst_slack -min

# Repair what misses, then route the touched nets again
puts "flow: repairing the routed layout"
global_route -start_incremental
repair_design
repair_timing -setup -hold
detailed_placement
global_route -end_incremental
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $::env(PNR_DIR)/6_eco.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
extract_parasitics -ext_model_file $rules
check_placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/6_eco.timing.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(PNR_DIR)/6_eco.timing.rpt
save_stage 6_eco

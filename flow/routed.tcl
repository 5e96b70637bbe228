# Closing steps of a routed repair stage

# Route what the repair touched, clear what the router leaves, save the stage and report it on the open
# extractor's reading. The stages repair, detour, detour2, pull and mend end alike.
proc route_repaired_stage {name} {
  global_route -end_incremental
  set_routing_layers -signal M2-M7 -clock M6-M7

  # Stop the router after ten minutes and leave what it could not clear to reroute_violations
  # A route that does not close otherwise keeps trying new starts for as long as they gain.
  detailed_route -output_drc $::env(PNR_DIR)/$name.drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1 \
    -droute_time_limit 600
  reroute_violations $::env(PNR_DIR)/$name.drc.rpt
  check_placement
  save_stage $name

  # Report the repaired layout
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $::env(PNR_DIR)/$name.timing.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 >> $::env(PNR_DIR)/$name.timing.rpt
}

name,figure,value
lpu,bench_attr_read_latency,6
lpu,bench_frags_per_lane_clock,1
lpu,bench_ft_latency,3
lpu,bench_full_slot_prims_per_clock,0.1249
lpu,bench_prims_per_clock,0.9921
lpu,cell_area_um2,22756.7
lpu,core_area_um2,53565
lpu,die_area_um2,56296.7
lpu,die_aspect,5
lpu,excepted_endpoints,304
lpu,exceptions,10
lpu,hold_slack_ns,0.002004
lpu,max_delays_ns,0.709
lpu,period_ns,0.709
lpu,power_mw,123.501
lpu,setup_slack_ns,0.017593
lpu,synth_cells,98064
lpu,timed_endpoints,149885
lpu,wire_length_um,1.95798e+06

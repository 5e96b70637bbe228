name,figure,value
lpu,bench_attr_buffered_points_out,27
lpu,bench_attr_buffered_write_wait_worst,5
lpu,bench_attr_hold_alternate_write_wait_worst,31
lpu,bench_attr_hold_points_out,8
lpu,bench_attr_hold_write_wait_worst,1
lpu,bench_attr_rate_ahead_headers_per_clock,0.1253
lpu,bench_attr_rate_one_group_16_slots_prims_per_clock,0.2679
lpu,bench_attr_rate_one_group_prims_per_clock,0.5172
lpu,bench_attr_rate_random_beat_prims_per_clock,0.996
lpu,bench_attr_rate_random_slot_prims_per_clock,0.9967
lpu,bench_attr_rate_stride_prims_per_clock,1
lpu,bench_attr_read_latency,6
lpu,bench_frags_per_lane_clock,1
lpu,bench_ft_latency,3
lpu,bench_full_slot_prims_per_clock,0.1249
lpu,bench_prims_per_clock,0.9916
lpu,bench_status_idle_false_idle,0
lpu,bench_status_idle_reads,1061
lpu,cell_area_um2,22937.6
lpu,core_area_um2,53565
lpu,die_area_um2,56296.7
lpu,die_aspect,5
lpu,excepted_endpoints,308
lpu,exceptions,10
lpu,hold_slack_ns,0.001132
lpu,max_delays_ns,0.709
lpu,period_ns,0.709
lpu,power_mw,123.431
lpu,setup_slack_ns,0.016974
lpu,synth_cells,100617
lpu,timed_endpoints,151467
lpu,wire_length_um,1.95257e+06
lpu_eco,bench_attr_read_latency,6
lpu_eco,bench_frags_per_lane_clock,1
lpu_eco,bench_ft_latency,3
lpu_eco,bench_full_slot_prims_per_clock,0.1249
lpu_eco,bench_prims_per_clock,0.9921
lpu_eco,cell_area_um2,22756.7
lpu_eco,core_area_um2,53565
lpu_eco,die_area_um2,56296.7
lpu_eco,die_aspect,5
lpu_eco,excepted_endpoints,308
lpu_eco,exceptions,10
lpu_eco,hold_slack_ns,0.002004
lpu_eco,max_delays_ns,0.709
lpu_eco,period_ns,0.709
lpu_eco,power_mw,123.502
lpu_eco,setup_slack_ns,0.018744
lpu_eco,synth_cells,97280
lpu_eco,timed_endpoints,149891
lpu_eco,wire_length_um,1.95806e+06

name,figure,value
ard_lane,bench_lane_excess_cycles,0
ard_lane,cell_area_um2,1292.23
ard_lane,core_area_um2,3671.1
ard_lane,die_area_um2,3803.19
ard_lane,excepted_endpoints,0
ard_lane,exceptions,2
ard_lane,hold_slack_ns,0.007249
ard_lane,period_ns,1.111
ard_lane,power_mw,23.7371
ard_lane,setup_slack_ns,0.034885
ard_lane,synth_cells,9834
ard_lane,timed_endpoints,5462
ard_lane,wire_length_um,50015.6
ard_lane_rev,bench_lane_excess_cycles,0
ard_lane_rev,cell_area_um2,1311.03
ard_lane_rev,core_area_um2,3671.1
ard_lane_rev,die_area_um2,3803.19
ard_lane_rev,edited_cells_pct,2.72906
ard_lane_rev,excepted_endpoints,0
ard_lane_rev,exceptions,2
ard_lane_rev,hold_slack_ns,0.005361
ard_lane_rev,moved_cells_pct,0.384507
ard_lane_rev,period_ns,1.111
ard_lane_rev,power_mw,23.7475
ard_lane_rev,setup_slack_ns,0.023543
ard_lane_rev,synth_cells,9834
ard_lane_rev,timed_endpoints,5462
ard_lane_rev,wire_length_um,50302.2
ard_walk,bench_walk_gap_cycles,0
ard_walk,bench_walk_latency_cycles,8
ard_walk,cell_area_um2,4111.95
ard_walk,core_area_um2,14783.9
ard_walk,die_area_um2,15139.3
ard_walk,excepted_endpoints,0
ard_walk,exceptions,2
ard_walk,hold_slack_ns,0.004536
ard_walk,period_ns,1.111
ard_walk,power_mw,29.4756
ard_walk,setup_slack_ns,0.16524
ard_walk,synth_cells,31103
ard_walk,timed_endpoints,19225
ard_walk,wire_length_um,218587
ard_walk_rev,bench_walk_gap_cycles,0
ard_walk_rev,bench_walk_latency_cycles,8
ard_walk_rev,cell_area_um2,4246.03
ard_walk_rev,core_area_um2,14783.9
ard_walk_rev,die_area_um2,15139.3
ard_walk_rev,edited_cells_pct,4.39118
ard_walk_rev,excepted_endpoints,0
ard_walk_rev,exceptions,2
ard_walk_rev,hold_slack_ns,0.006198
ard_walk_rev,moved_cells_pct,0.631232
ard_walk_rev,period_ns,1.111
ard_walk_rev,power_mw,29.6544
ard_walk_rev,setup_slack_ns,0.159479
ard_walk_rev,synth_cells,31103
ard_walk_rev,timed_endpoints,19225
ard_walk_rev,wire_length_um,221181
koshi_ard,bench_above_bound_bases_per_cycle,0.7272
koshi_ard,bench_above_bound_cycles,54301
koshi_ard,bench_cycles,10141
koshi_ard,bench_throughput_bases_per_cycle,3.6596
koshi_ard,bench_top_walk_gap_cycles,0
koshi_ard,bench_workload_cycles,9159
koshi_ard,bench_workload_end_ns,11150.6
koshi_ard,bench_workload_start_ns,966.884
koshi_ard,cell_area_um2,5916.83
koshi_ard,core_area_um2,42939.6
koshi_ard,die_area_um2,44749.7
koshi_ard,excepted_endpoints,36
koshi_ard,exceptions,6
koshi_ard,hold_slack_ns,0.002201
koshi_ard,max_delays_ns,1.111
koshi_ard,period_ns,1.111
koshi_ard,power_mw,134.135
koshi_ard,setup_slack_ns,0.025405
koshi_ard,synth_cells,37713
koshi_ard,timed_endpoints,37012
koshi_ard,wire_length_um,310832
koshi_ard_rev,bench_above_bound_bases_per_cycle,0.7272
koshi_ard_rev,bench_above_bound_cycles,54301
koshi_ard_rev,bench_cycles,10141
koshi_ard_rev,bench_throughput_bases_per_cycle,3.6596
koshi_ard_rev,bench_top_walk_gap_cycles,0
koshi_ard_rev,bench_workload_cycles,9159
koshi_ard_rev,bench_workload_end_ns,11150.6
koshi_ard_rev,bench_workload_start_ns,966.884
koshi_ard_rev,cell_area_um2,6029.02
koshi_ard_rev,core_area_um2,42939.6
koshi_ard_rev,die_area_um2,44749.7
koshi_ard_rev,edited_cells_pct,3.46967
koshi_ard_rev,excepted_endpoints,36
koshi_ard_rev,exceptions,6
koshi_ard_rev,hold_slack_ns,0.005955
koshi_ard_rev,max_delays_ns,1.111
koshi_ard_rev,moved_cells_pct,0.565921
koshi_ard_rev,period_ns,1.111
koshi_ard_rev,power_mw,134.375
koshi_ard_rev,setup_slack_ns,0.035366
koshi_ard_rev,synth_cells,37713
koshi_ard_rev,timed_endpoints,37012
koshi_ard_rev,wire_length_um,314918

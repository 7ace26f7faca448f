name,figure,value
dfu_slice,bench_cycles,5063
dfu_slice,bench_distinct_handles_per_cycle,4
dfu_slice,bench_hit_latency_cycles,8
dfu_slice,bench_merged_13_1_1_1_handles_per_cycle,16
dfu_slice,bench_merged_7_3_3_3_handles_per_cycle,16
dfu_slice,bench_merged_handles_per_cycle,16
dfu_slice,bench_workload_end_ns,4734.5
dfu_slice,bench_workload_start_ns,598.5
dfu_slice,cell_area_um2,13600.6
dfu_slice,core_area_um2,35229.2
dfu_slice,die_area_um2,35644.3
dfu_slice,excepted_endpoints,3728
dfu_slice,exceptions,4
dfu_slice,hold_slack_ns,-0.014342
dfu_slice,max_delays_ns,1.88
dfu_slice,period_ns,0.94
dfu_slice,power_mw,57.1043
dfu_slice,setup_slack_ns,-0.195177
dfu_slice,synth_cells,83421
dfu_slice,timed_endpoints,47068
dfu_slice,wire_length_um,935819
dfu_top,bench_cycles,5063
dfu_top,bench_distinct_handles_per_cycle,4
dfu_top,bench_hit_latency_cycles,8
dfu_top,bench_merged_13_1_1_1_handles_per_cycle,16
dfu_top,bench_merged_7_3_3_3_handles_per_cycle,16
dfu_top,bench_merged_handles_per_cycle,16
dfu_top,bench_workload_end_ns,4734.5
dfu_top,bench_workload_start_ns,598.5
dfu_top,cell_area_um2,3769.66
dfu_top,core_area_um2,169456
dfu_top,die_area_um2,170367
dfu_top,excepted_endpoints,0
dfu_top,exceptions,4
dfu_top,hold_slack_ns,-0.06101
dfu_top,period_ns,0.94
dfu_top,power_mw,261.644
dfu_top,setup_slack_ns,-0.247845
dfu_top,synth_cells,11122
dfu_top,timed_endpoints,25502
dfu_top,wire_length_um,941018

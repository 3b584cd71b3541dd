name,figure,value
cataract,bench_block_interval_cycles,88
cataract,bench_cycles,9285
cataract,bench_lanes,4
cataract,bench_pause_interval_cycles,90
cataract,bench_traffic_end_ns,10069.8
cataract,bench_traffic_start_ns,303.6
cataract,block_interval_lanes,352
cataract,cell_area_um2,15901.9
cataract,core_area_um2,52304.1
cataract,die_area_um2,54355.5
cataract,excepted_endpoints,391
cataract,exceptions,16
cataract,hold_slack_ns,0.009702
cataract,max_delays_ns,11.1223
cataract,period_ns,1.1223
cataract,pixel_rate_mpix_s,648
cataract,power_mw,57.7304
cataract,setup_slack_ns,0.039023
cataract,synth_cells,71438
cataract,timed_endpoints,91254
cataract,wire_length_um,895985
cataract,worst_interval_lanes,360
cataract_b0,bench_block_interval_cycles,88
cataract_b0,bench_cycles,9285
cataract_b0,bench_lanes,4
cataract_b0,bench_pause_interval_cycles,90
cataract_b0,bench_traffic_end_ns,10069.8
cataract_b0,bench_traffic_start_ns,303.6
cataract_b0,block_interval_lanes,352
cataract_b0,cell_area_um2,15902.1
cataract_b0,core_area_um2,52304.1
cataract_b0,die_area_um2,54355.5
cataract_b0,excepted_endpoints,391
cataract_b0,exceptions,16
cataract_b0,hold_slack_ns,0.004702
cataract_b0,max_delays_ns,11.1223
cataract_b0,period_ns,1.1223
cataract_b0,pixel_rate_mpix_s,648
cataract_b0,power_mw,57.7304
cataract_b0,setup_slack_ns,0.039023
cataract_b0,synth_cells,71438
cataract_b0,timed_endpoints,91254
cataract_b0,touched_pct,0.00292164
cataract_b0,wire_length_um,895987
cataract_b0,worst_interval_lanes,360

name,figure,value
cataract,bench_block_interval_cycles,88
cataract,bench_cycles,9297
cataract,bench_lanes,4
cataract,bench_traffic_end_ns,10084.4
cataract,bench_traffic_start_ns,303.6
cataract,block_interval_lanes,352
cataract,cell_area_um2,15979
cataract,core_area_um2,52081.6
cataract,die_area_um2,54128.8
cataract,excepted_endpoints,391
cataract,exceptions,16
cataract,hold_slack_ns,0.01013
cataract,max_delays_ns,11.1223
cataract,period_ns,1.1223
cataract,pixel_rate_mpix_s,648
cataract,power_mw,99.4045
cataract,setup_slack_ns,0.095547
cataract,synth_cells,90594
cataract,timed_endpoints,77838
cataract,wire_length_um,873570
cataract,worst_interval_lanes,368
cataract_b0,bench_block_interval_cycles,88
cataract_b0,bench_cycles,9297
cataract_b0,bench_lanes,4
cataract_b0,bench_traffic_end_ns,10084.4
cataract_b0,bench_traffic_start_ns,303.6
cataract_b0,block_interval_lanes,352
cataract_b0,cell_area_um2,15979.2
cataract_b0,core_area_um2,52081.6
cataract_b0,die_area_um2,54128.8
cataract_b0,excepted_endpoints,391
cataract_b0,exceptions,16
cataract_b0,hold_slack_ns,0.00513
cataract_b0,max_delays_ns,11.1223
cataract_b0,period_ns,1.1223
cataract_b0,pixel_rate_mpix_s,648
cataract_b0,power_mw,97.8518
cataract_b0,setup_slack_ns,0.095547
cataract_b0,synth_cells,90594
cataract_b0,timed_endpoints,77838
cataract_b0,touched_pct,0.00258607
cataract_b0,wire_length_um,873573
cataract_b0,worst_interval_lanes,368

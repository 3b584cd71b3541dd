name,figure,value
cataract,bench_block_interval_cycles,88
cataract,bench_cycles,9289
cataract,bench_lanes,4
cataract,bench_traffic_end_ns,10074.3
cataract,bench_traffic_start_ns,303.6
cataract,block_interval_lanes,352
cataract,cell_area_um2,17485.9
cataract,core_area_um2,56506.3
cataract,die_area_um2,58635.9
cataract,excepted_endpoints,391
cataract,exceptions,16
cataract,hold_slack_ns,0.007395
cataract,max_delays_ns,11.1223
cataract,period_ns,1.1223
cataract,pixel_rate_mpix_s,648
cataract,power_mw,99.0105
cataract,setup_slack_ns,0.026695
cataract,synth_cells,97292
cataract,timed_endpoints,79418
cataract,wire_length_um,1.08638e+06

name,figure,value
cataract,bench_block_interval_cycles,88
cataract,bench_cycles,9291
cataract,bench_lanes,4
cataract,bench_traffic_end_ns,10077.7
cataract,bench_traffic_start_ns,303.6
cataract,block_interval_lanes,352
cataract,cell_area_um2,16455.6
cataract,core_area_um2,53442.6
cataract,die_area_um2,55516.2
cataract,excepted_endpoints,391
cataract,exceptions,16
cataract,hold_slack_ns,0.008249
cataract,max_delays_ns,11.1223
cataract,period_ns,1.1223
cataract,pixel_rate_mpix_s,648
cataract,power_mw,98.655
cataract,setup_slack_ns,0.035264
cataract,synth_cells,91492
cataract,timed_endpoints,79806
cataract,wire_length_um,886330
cataract,worst_interval_lanes,384
cataract_b0,bench_block_interval_cycles,88
cataract_b0,bench_cycles,9291
cataract_b0,bench_lanes,4
cataract_b0,bench_traffic_end_ns,10077.7
cataract_b0,bench_traffic_start_ns,303.6
cataract_b0,block_interval_lanes,352
cataract_b0,cell_area_um2,16455.7
cataract_b0,core_area_um2,53442.6
cataract_b0,die_area_um2,55516.2
cataract_b0,excepted_endpoints,391
cataract_b0,exceptions,16
cataract_b0,hold_slack_ns,0.003249
cataract_b0,max_delays_ns,11.1223
cataract_b0,period_ns,1.1223
cataract_b0,pixel_rate_mpix_s,648
cataract_b0,power_mw,98.655
cataract_b0,setup_slack_ns,0.035264
cataract_b0,synth_cells,91492
cataract_b0,timed_endpoints,79806
cataract_b0,touched_pct,0.00165685
cataract_b0,wire_length_um,886331
cataract_b0,worst_interval_lanes,384

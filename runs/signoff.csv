name,figure,value
sxi_lane,bench_coords_per_cycle,8
sxi_lane,bench_fill_limited_coords_per_cycle,0.731
sxi_lane,bench_first_match_cycles,10
sxi_lane,cell_area_um2,5659.74
sxi_lane,core_area_um2,17356
sxi_lane,die_area_um2,17642.1
sxi_lane,excepted_endpoints,0
sxi_lane,exceptions,3
sxi_lane,hold_slack_ns,0.004206
sxi_lane,period_ns,1.111
sxi_lane,power_mw,31.308
sxi_lane,setup_slack_ns,0.002707
sxi_lane,synth_cells,31724
sxi_lane,timed_endpoints,39013
sxi_lane,wire_length_um,319982
sxi_top,bench_coords_per_cycle,8
sxi_top,bench_fill_limited_coords_per_cycle,0.731
sxi_top,bench_first_match_cycles,10
sxi_top,cell_area_um2,7425.32
sxi_top,core_area_um2,179153
sxi_top,die_area_um2,179153
sxi_top,excepted_endpoints,12364
sxi_top,exceptions,11
sxi_top,hold_slack_ns,0.002411
sxi_top,max_delays_ns,1.111
sxi_top,period_ns,1.111
sxi_top,power_mw,258.117
sxi_top,setup_slack_ns,0.007958
sxi_top,synth_cells,29587
sxi_top,timed_endpoints,65430
sxi_top,wire_length_um,836916

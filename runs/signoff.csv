name,figure,value
sxi_lane,bench_coords_per_cycle,8.064
sxi_lane,bench_fill_limited_coords_per_cycle,0.747
sxi_lane,bench_first_match_cycles,10
sxi_lane,cell_area_um2,5659.46
sxi_lane,core_area_um2,17356
sxi_lane,die_area_um2,17642.1
sxi_lane,excepted_endpoints,0
sxi_lane,exceptions,3
sxi_lane,hold_slack_ns,-0.001771
sxi_lane,period_ns,1.111
sxi_lane,power_mw,31.3368
sxi_lane,setup_slack_ns,0.002386
sxi_lane,synth_cells,31675
sxi_lane,timed_endpoints,38993
sxi_lane,wire_length_um,322215

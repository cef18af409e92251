name,figure,value
router,bench_cycles,9179
router,bench_flits_per_cycle,12.876
router,bench_latency_cycles,9
router,bench_window_end_ns,3700.4
router,bench_window_start_ns,3362.4
router,cell_area_um2,5332.5
router,core_area_um2,174767
router,die_area_um2,176638
router,excepted_endpoints,312
router,exceptions,26
router,hold_slack_ns,0.008091
router,max_delays_ns,0.676
router,period_ns,0.676
router,power_mw,155.161
router,setup_slack_ns,0.013299
router,synth_cells,14169
router,timed_endpoints,43644
router,wire_length_um,1.57623e+06
router_d4,bench_cycles,9156
router_d4,bench_flits_per_cycle,13.844
router_d4,bench_latency_cycles,9
router_d4,bench_window_end_ns,3700.4
router_d4,bench_window_start_ns,3362.4
router_d4,cell_area_um2,5821.65
router_d4,core_area_um2,212495
router_d4,die_area_um2,214562
router_d4,excepted_endpoints,312
router_d4,exceptions,26
router_d4,hold_slack_ns,0.005588
router_d4,max_delays_ns,0.676
router_d4,period_ns,0.676
router_d4,power_mw,167.236
router_d4,setup_slack_ns,0.001291
router_d4,synth_cells,14184
router_d4,timed_endpoints,43644
router_d4,wire_length_um,1.6991e+06
router_eco,bench_cycles,9203
router_eco,bench_flits_per_cycle,12.322
router_eco,bench_latency_cycles,9
router_eco,bench_window_end_ns,3700.4
router_eco,bench_window_start_ns,3362.4
router_eco,cell_area_um2,5332.5
router_eco,core_area_um2,174767
router_eco,die_area_um2,176638
router_eco,excepted_endpoints,312
router_eco,exceptions,26
router_eco,hold_slack_ns,0.008091
router_eco,max_delays_ns,0.676
router_eco,period_ns,0.676
router_eco,power_mw,156.575
router_eco,setup_slack_ns,0.013145
router_eco,synth_cells,14169
router_eco,timed_endpoints,43644
router_eco,wire_length_um,1.57623e+06
router_tile,bench_cycles,9179
router_tile,bench_flits_per_cycle,12.876
router_tile,bench_latency_cycles,9
router_tile,bench_window_end_ns,3700.4
router_tile,bench_window_start_ns,3362.4
router_tile,cell_area_um2,8701.81
router_tile,core_area_um2,13858
router_tile,die_area_um2,14113.4
router_tile,excepted_endpoints,0
router_tile,exceptions,2
router_tile,hold_slack_ns,0.009584
router_tile,period_ns,0.676
router_tile,power_mw,16.8962
router_tile,setup_slack_ns,0.012304
router_tile,synth_cells,34079
router_tile,timed_endpoints,64710
router_tile,wire_length_um,351914
router_tile_d4,bench_cycles,9156
router_tile_d4,bench_flits_per_cycle,13.844
router_tile_d4,bench_latency_cycles,9
router_tile_d4,bench_window_end_ns,3700.4
router_tile_d4,bench_window_start_ns,3362.4
router_tile_d4,cell_area_um2,11161.6
router_tile_d4,core_area_um2,17646.5
router_tile_d4,die_area_um2,17934.6
router_tile_d4,excepted_endpoints,0
router_tile_d4,exceptions,2
router_tile_d4,hold_slack_ns,0.007427
router_tile_d4,period_ns,0.676
router_tile_d4,power_mw,18.2291
router_tile_d4,setup_slack_ns,0.004342
router_tile_d4,synth_cells,43839
router_tile_d4,timed_endpoints,81854
router_tile_d4,wire_length_um,477044
router_tile_eco,bench_cycles,9203
router_tile_eco,bench_flits_per_cycle,12.322
router_tile_eco,bench_latency_cycles,9
router_tile_eco,bench_window_end_ns,3700.4
router_tile_eco,bench_window_start_ns,3362.4
router_tile_eco,cell_area_um2,8711.26
router_tile_eco,core_area_um2,13858
router_tile_eco,die_area_um2,14113.4
router_tile_eco,excepted_endpoints,0
router_tile_eco,exceptions,2
router_tile_eco,hold_slack_ns,0.009584
router_tile_eco,period_ns,0.676
router_tile_eco,power_mw,17.097
router_tile_eco,setup_slack_ns,0.011297
router_tile_eco,synth_cells,34166
router_tile_eco,timed_endpoints,64710
router_tile_eco,wire_length_um,354041

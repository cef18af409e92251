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
router_d4,bench_flits_per_cycle,13.872
router_d4,bench_latency_cycles,9
router_d4,bench_share_all_global0,0.127
router_d4,bench_share_all_global1,0.119
router_d4,bench_share_all_global2,0.138
router_d4,bench_share_all_global3,0.119
router_d4,bench_share_all_global4,0.496
router_d4,bench_share_all_local0,0.153
router_d4,bench_share_all_local1,0.114
router_d4,bench_share_all_local2,0.14
router_d4,bench_share_all_local3,0.12
router_d4,bench_share_all_local4,0.159
router_d4,bench_share_all_local5,0.149
router_d4,bench_share_all_local6,0.166
router_d4,bench_share_all_terminal0,0.241
router_d4,bench_share_all_terminal1,0.28
router_d4,bench_share_all_terminal2,0.238
router_d4,bench_share_all_terminal3,0.241
router_d4,bench_share_column0_0_global0,0.219
router_d4,bench_share_column0_0_global1,0.265
router_d4,bench_share_column0_0_global2,0.26
router_d4,bench_share_column0_0_global3,0.255
router_d4,bench_share_column0_1_global0,0.253
router_d4,bench_share_column0_1_global1,0.268
router_d4,bench_share_column0_1_global2,0.247
router_d4,bench_share_column0_1_global3,0.232
router_d4,bench_share_column0_global0_global0,0.276
router_d4,bench_share_column0_global0_global1,0.243
router_d4,bench_share_column0_global0_global2,0.243
router_d4,bench_share_column0_global0_global3,0.237
router_d4,bench_share_column0_global0_terminal0,0.297
router_d4,bench_share_column0_global0_terminal1,0.196
router_d4,bench_share_column0_global0_terminal2,0.25
router_d4,bench_share_column0_global0_terminal3,0.257
router_d4,bench_share_column0_global1_global0,0.211
router_d4,bench_share_column0_global1_global1,0.276
router_d4,bench_share_column0_global1_global2,0.276
router_d4,bench_share_column0_global1_global3,0.237
router_d4,bench_share_column0_global1_terminal0,0.27
router_d4,bench_share_column0_global1_terminal1,0.209
router_d4,bench_share_column0_global1_terminal2,0.257
router_d4,bench_share_column0_global1_terminal3,0.264
router_d4,bench_share_column0_local0_global0,0.268
router_d4,bench_share_column0_local0_global1,0.262
router_d4,bench_share_column0_local0_global2,0.248
router_d4,bench_share_column0_local0_global3,0.221
router_d4,bench_share_column0_local0_terminal0,0.258
router_d4,bench_share_column0_local0_terminal1,0.245
router_d4,bench_share_column0_local0_terminal2,0.258
router_d4,bench_share_column0_local0_terminal3,0.238
router_d4,bench_share_column0_local1_global0,0.247
router_d4,bench_share_column0_local1_global1,0.307
router_d4,bench_share_column0_local1_global2,0.26
router_d4,bench_share_column0_local1_global3,0.187
router_d4,bench_share_column0_local1_terminal0,0.273
router_d4,bench_share_column0_local1_terminal1,0.28
router_d4,bench_share_column0_local1_terminal2,0.24
router_d4,bench_share_column0_local1_terminal3,0.207
router_d4,bench_share_terminals_global0,0.492
router_d4,bench_share_terminals_global1,0.508
router_d4,bench_share_terminals_global2,0.505
router_d4,bench_share_terminals_global3,0.495
router_d4,bench_share_terminals_terminal0,0.247
router_d4,bench_share_terminals_terminal1,0.256
router_d4,bench_share_terminals_terminal2,0.258
router_d4,bench_share_terminals_terminal3,0.239
router_d4,bench_window_end_ns,3700.4
router_d4,bench_window_start_ns,3362.4
router_d4,cell_area_um2,5704.48
router_d4,core_area_um2,212495
router_d4,die_area_um2,214562
router_d4,excepted_endpoints,312
router_d4,exceptions,26
router_d4,hold_slack_ns,0.007901
router_d4,max_delays_ns,0.676
router_d4,period_ns,0.676
router_d4,power_mw,171.062
router_d4,setup_slack_ns,0.006324
router_d4,synth_cells,14163
router_d4,timed_endpoints,43644
router_d4,wire_length_um,1.70502e+06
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
router_tile_d4,bench_flits_per_cycle,13.872
router_tile_d4,bench_latency_cycles,9
router_tile_d4,bench_share_all_global0,0.127
router_tile_d4,bench_share_all_global1,0.119
router_tile_d4,bench_share_all_global2,0.138
router_tile_d4,bench_share_all_global3,0.119
router_tile_d4,bench_share_all_global4,0.496
router_tile_d4,bench_share_all_local0,0.153
router_tile_d4,bench_share_all_local1,0.114
router_tile_d4,bench_share_all_local2,0.14
router_tile_d4,bench_share_all_local3,0.12
router_tile_d4,bench_share_all_local4,0.159
router_tile_d4,bench_share_all_local5,0.149
router_tile_d4,bench_share_all_local6,0.166
router_tile_d4,bench_share_all_terminal0,0.241
router_tile_d4,bench_share_all_terminal1,0.28
router_tile_d4,bench_share_all_terminal2,0.238
router_tile_d4,bench_share_all_terminal3,0.241
router_tile_d4,bench_share_column0_0_global0,0.219
router_tile_d4,bench_share_column0_0_global1,0.265
router_tile_d4,bench_share_column0_0_global2,0.26
router_tile_d4,bench_share_column0_0_global3,0.255
router_tile_d4,bench_share_column0_1_global0,0.253
router_tile_d4,bench_share_column0_1_global1,0.268
router_tile_d4,bench_share_column0_1_global2,0.247
router_tile_d4,bench_share_column0_1_global3,0.232
router_tile_d4,bench_share_column0_global0_global0,0.276
router_tile_d4,bench_share_column0_global0_global1,0.243
router_tile_d4,bench_share_column0_global0_global2,0.243
router_tile_d4,bench_share_column0_global0_global3,0.237
router_tile_d4,bench_share_column0_global0_terminal0,0.297
router_tile_d4,bench_share_column0_global0_terminal1,0.196
router_tile_d4,bench_share_column0_global0_terminal2,0.25
router_tile_d4,bench_share_column0_global0_terminal3,0.257
router_tile_d4,bench_share_column0_global1_global0,0.211
router_tile_d4,bench_share_column0_global1_global1,0.276
router_tile_d4,bench_share_column0_global1_global2,0.276
router_tile_d4,bench_share_column0_global1_global3,0.237
router_tile_d4,bench_share_column0_global1_terminal0,0.27
router_tile_d4,bench_share_column0_global1_terminal1,0.209
router_tile_d4,bench_share_column0_global1_terminal2,0.257
router_tile_d4,bench_share_column0_global1_terminal3,0.264
router_tile_d4,bench_share_column0_local0_global0,0.268
router_tile_d4,bench_share_column0_local0_global1,0.262
router_tile_d4,bench_share_column0_local0_global2,0.248
router_tile_d4,bench_share_column0_local0_global3,0.221
router_tile_d4,bench_share_column0_local0_terminal0,0.258
router_tile_d4,bench_share_column0_local0_terminal1,0.245
router_tile_d4,bench_share_column0_local0_terminal2,0.258
router_tile_d4,bench_share_column0_local0_terminal3,0.238
router_tile_d4,bench_share_column0_local1_global0,0.247
router_tile_d4,bench_share_column0_local1_global1,0.307
router_tile_d4,bench_share_column0_local1_global2,0.26
router_tile_d4,bench_share_column0_local1_global3,0.187
router_tile_d4,bench_share_column0_local1_terminal0,0.273
router_tile_d4,bench_share_column0_local1_terminal1,0.28
router_tile_d4,bench_share_column0_local1_terminal2,0.24
router_tile_d4,bench_share_column0_local1_terminal3,0.207
router_tile_d4,bench_share_terminals_global0,0.492
router_tile_d4,bench_share_terminals_global1,0.508
router_tile_d4,bench_share_terminals_global2,0.505
router_tile_d4,bench_share_terminals_global3,0.495
router_tile_d4,bench_share_terminals_terminal0,0.247
router_tile_d4,bench_share_terminals_terminal1,0.256
router_tile_d4,bench_share_terminals_terminal2,0.258
router_tile_d4,bench_share_terminals_terminal3,0.239
router_tile_d4,bench_window_end_ns,3700.4
router_tile_d4,bench_window_start_ns,3362.4
router_tile_d4,cell_area_um2,11318.6
router_tile_d4,core_area_um2,17646.5
router_tile_d4,die_area_um2,17934.6
router_tile_d4,excepted_endpoints,0
router_tile_d4,exceptions,2
router_tile_d4,hold_slack_ns,0.007746
router_tile_d4,period_ns,0.676
router_tile_d4,power_mw,18.6799
router_tile_d4,setup_slack_ns,0.014059
router_tile_d4,synth_cells,45741
router_tile_d4,timed_endpoints,82630
router_tile_d4,wire_length_um,476562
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

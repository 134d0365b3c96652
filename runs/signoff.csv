name,figure,value
trellis_optimizer-1_0,bench_group_latency_cycles,49
trellis_optimizer-1_0,bench_lane_block_cycles,18
trellis_optimizer-1_0,bench_stream_end_ns,10657
trellis_optimizer-1_0,bench_stream_start_ns,5799
trellis_optimizer-1_0,cell_area_um2,9064.17
trellis_optimizer-1_0,core_area_um2,24571
trellis_optimizer-1_0,die_area_um2,25973.5
trellis_optimizer-1_0,excepted_endpoints,21808
trellis_optimizer-1_0,exceptions,12
trellis_optimizer-1_0,hold_slack_ns,0.013462
trellis_optimizer-1_0,max_delays_ns,11.666
trellis_optimizer-1_0,period_ns,1.111
trellis_optimizer-1_0,power_mw,34.6383
trellis_optimizer-1_0,setup_slack_ns,0.038966
trellis_optimizer-1_0,synth_cells,58816
trellis_optimizer-1_0,timed_endpoints,37544
trellis_optimizer-1_0,wire_length_um,344594
trellis_optimizer-1_1,bench_group_latency_cycles,49
trellis_optimizer-1_1,bench_lane_block_cycles,18
trellis_optimizer-1_1,bench_stream_end_ns,10657
trellis_optimizer-1_1,bench_stream_start_ns,5799
trellis_optimizer-1_1,cell_area_um2,9045.01
trellis_optimizer-1_1,core_area_um2,24557.4
trellis_optimizer-1_1,die_area_um2,25964.1
trellis_optimizer-1_1,excepted_endpoints,21916
trellis_optimizer-1_1,exceptions,12
trellis_optimizer-1_1,hold_slack_ns,0.014928
trellis_optimizer-1_1,max_delays_ns,11.666
trellis_optimizer-1_1,period_ns,1.111
trellis_optimizer-1_1,power_mw,35.089
trellis_optimizer-1_1,setup_slack_ns,0.036138
trellis_optimizer-1_1,synth_cells,58816
trellis_optimizer-1_1,timed_endpoints,37652
trellis_optimizer-1_1,wire_length_um,342865
trellis_optimizer-1_2,bench_group_latency_cycles,49
trellis_optimizer-1_2,bench_lane_block_cycles,18
trellis_optimizer-1_2,bench_stream_end_ns,10657
trellis_optimizer-1_2,bench_stream_start_ns,5799
trellis_optimizer-1_2,cell_area_um2,9111.3
trellis_optimizer-1_2,core_area_um2,24499.1
trellis_optimizer-1_2,die_area_um2,25194.2
trellis_optimizer-1_2,excepted_endpoints,21916
trellis_optimizer-1_2,exceptions,12
trellis_optimizer-1_2,hold_slack_ns,0.015795
trellis_optimizer-1_2,max_delays_ns,11.666
trellis_optimizer-1_2,period_ns,1.111
trellis_optimizer-1_2,power_mw,34.8753
trellis_optimizer-1_2,setup_slack_ns,0.037307
trellis_optimizer-1_2,synth_cells,58816
trellis_optimizer-1_2,timed_endpoints,37652
trellis_optimizer-1_2,wire_length_um,348822
trellis_optimizer-1_3,bench_group_latency_cycles,49
trellis_optimizer-1_3,bench_lane_block_cycles,18
trellis_optimizer-1_3,bench_stream_end_ns,10657
trellis_optimizer-1_3,bench_stream_start_ns,5799
trellis_optimizer-1_3,cell_area_um2,9111.3
trellis_optimizer-1_3,core_area_um2,24499.1
trellis_optimizer-1_3,die_area_um2,25194.2
trellis_optimizer-1_3,excepted_endpoints,21920
trellis_optimizer-1_3,exceptions,12
trellis_optimizer-1_3,hold_slack_ns,0.015832
trellis_optimizer-1_3,max_delays_ns,11.666
trellis_optimizer-1_3,period_ns,1.111
trellis_optimizer-1_3,power_mw,34.8765
trellis_optimizer-1_3,setup_slack_ns,0.037252
trellis_optimizer-1_3,synth_cells,58234
trellis_optimizer-1_3,timed_endpoints,37658
trellis_optimizer-1_3,wire_length_um,350287
trellis_optimizer-1_4,bench_group_latency_cycles,49
trellis_optimizer-1_4,bench_lane_block_cycles,18
trellis_optimizer-1_4,bench_stream_end_ns,10657
trellis_optimizer-1_4,bench_stream_start_ns,5799
trellis_optimizer-1_4,cell_area_um2,8912.84
trellis_optimizer-1_4,core_area_um2,24499.1
trellis_optimizer-1_4,die_area_um2,25194.2
trellis_optimizer-1_4,excepted_endpoints,21950
trellis_optimizer-1_4,exceptions,12
trellis_optimizer-1_4,hold_slack_ns,0.009855
trellis_optimizer-1_4,max_delays_ns,11.666
trellis_optimizer-1_4,period_ns,1.111
trellis_optimizer-1_4,power_mw,23.2812
trellis_optimizer-1_4,setup_slack_ns,0.023868
trellis_optimizer-1_4,synth_cells,58085
trellis_optimizer-1_4,timed_endpoints,37688
trellis_optimizer-1_4,wire_length_um,339108
trellis_optimizer-1_5,bench_group_latency_cycles,49
trellis_optimizer-1_5,bench_lane_block_cycles,18
trellis_optimizer-1_5,bench_stream_end_ns,10006
trellis_optimizer-1_5,bench_stream_start_ns,5634
trellis_optimizer-1_5,cell_area_um2,9027.98
trellis_optimizer-1_5,core_area_um2,24499.1
trellis_optimizer-1_5,die_area_um2,25194.2
trellis_optimizer-1_5,excepted_endpoints,21950
trellis_optimizer-1_5,exceptions,12
trellis_optimizer-1_5,hold_slack_ns,0.00672
trellis_optimizer-1_5,max_delays_ns,11.5
trellis_optimizer-1_5,period_ns,1
trellis_optimizer-1_5,power_mw,24.5832
trellis_optimizer-1_5,setup_slack_ns,0.025149
trellis_optimizer-1_5,synth_cells,58571
trellis_optimizer-1_5,timed_endpoints,37688
trellis_optimizer-1_5,wire_length_um,352410
trellis_optimizer-1_6,bench_group_latency_cycles,49
trellis_optimizer-1_6,bench_lane_block_cycles,18
trellis_optimizer-1_6,bench_stream_end_ns,10657
trellis_optimizer-1_6,bench_stream_start_ns,5799
trellis_optimizer-1_6,cell_area_um2,8900.39
trellis_optimizer-1_6,core_area_um2,24499.1
trellis_optimizer-1_6,die_area_um2,25194.2
trellis_optimizer-1_6,excepted_endpoints,22011
trellis_optimizer-1_6,exceptions,12
trellis_optimizer-1_6,hold_slack_ns,0.009633
trellis_optimizer-1_6,max_delays_ns,11.666
trellis_optimizer-1_6,period_ns,1.111
trellis_optimizer-1_6,power_mw,23.2251
trellis_optimizer-1_6,setup_slack_ns,0.025049
trellis_optimizer-1_6,synth_cells,58400
trellis_optimizer-1_6,timed_endpoints,37759
trellis_optimizer-1_6,wire_length_um,338497
trellis_optimizer-1_6_1000,bench_group_latency_cycles,49
trellis_optimizer-1_6_1000,bench_lane_block_cycles,18
trellis_optimizer-1_6_1000,bench_stream_end_ns,10006
trellis_optimizer-1_6_1000,bench_stream_start_ns,5634
trellis_optimizer-1_6_1000,cell_area_um2,9045.84
trellis_optimizer-1_6_1000,core_area_um2,24499.1
trellis_optimizer-1_6_1000,die_area_um2,25194.2
trellis_optimizer-1_6_1000,excepted_endpoints,22011
trellis_optimizer-1_6_1000,exceptions,12
trellis_optimizer-1_6_1000,hold_slack_ns,0.010071
trellis_optimizer-1_6_1000,max_delays_ns,11.5
trellis_optimizer-1_6_1000,period_ns,1
trellis_optimizer-1_6_1000,power_mw,24.5547
trellis_optimizer-1_6_1000,setup_slack_ns,0.025133
trellis_optimizer-1_6_1000,synth_cells,59339
trellis_optimizer-1_6_1000,timed_endpoints,37759
trellis_optimizer-1_6_1000,wire_length_um,359232
trellis_optimizer-1_7,bench_group_latency_cycles,49
trellis_optimizer-1_7,bench_lane_block_cycles,18
trellis_optimizer-1_7,bench_stream_end_ns,10657
trellis_optimizer-1_7,bench_stream_start_ns,5799
trellis_optimizer-1_7,cell_area_um2,8875.84
trellis_optimizer-1_7,core_area_um2,24499.1
trellis_optimizer-1_7,die_area_um2,25194.2
trellis_optimizer-1_7,excepted_endpoints,22011
trellis_optimizer-1_7,exceptions,12
trellis_optimizer-1_7,hold_slack_ns,0.00915
trellis_optimizer-1_7,max_delays_ns,11.666
trellis_optimizer-1_7,period_ns,1.111
trellis_optimizer-1_7,power_mw,23.2908
trellis_optimizer-1_7,setup_slack_ns,0.026103
trellis_optimizer-1_7,synth_cells,58400
trellis_optimizer-1_7,timed_endpoints,37759
trellis_optimizer-1_7,wire_length_um,353083
trellis_optimizer-1_7_1000,bench_group_latency_cycles,49
trellis_optimizer-1_7_1000,bench_lane_block_cycles,18
trellis_optimizer-1_7_1000,bench_stream_end_ns,10006
trellis_optimizer-1_7_1000,bench_stream_start_ns,5634
trellis_optimizer-1_7_1000,cell_area_um2,8782.45
trellis_optimizer-1_7_1000,core_area_um2,24499.1
trellis_optimizer-1_7_1000,die_area_um2,25194.2
trellis_optimizer-1_7_1000,excepted_endpoints,22011
trellis_optimizer-1_7_1000,exceptions,12
trellis_optimizer-1_7_1000,hold_slack_ns,0.010153
trellis_optimizer-1_7_1000,max_delays_ns,11.5
trellis_optimizer-1_7_1000,period_ns,1
trellis_optimizer-1_7_1000,power_mw,24.485
trellis_optimizer-1_7_1000,setup_slack_ns,0.025373
trellis_optimizer-1_7_1000,synth_cells,56246
trellis_optimizer-1_7_1000,timed_endpoints,37759
trellis_optimizer-1_7_1000,wire_length_um,342923

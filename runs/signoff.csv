name,figure,value
trellis_optimizer,bench_group_latency_cycles,49
trellis_optimizer,bench_lane_block_cycles,18
trellis_optimizer,bench_stream_end_ns,10657
trellis_optimizer,bench_stream_start_ns,5799
trellis_optimizer,cell_area_um2,9064.17
trellis_optimizer,core_area_um2,24571
trellis_optimizer,die_area_um2,25973.5
trellis_optimizer,excepted_endpoints,21808
trellis_optimizer,exceptions,12
trellis_optimizer,hold_slack_ns,0.013462
trellis_optimizer,max_delays_ns,11.666
trellis_optimizer,period_ns,1.111
trellis_optimizer,power_mw,34.6383
trellis_optimizer,setup_slack_ns,0.038966
trellis_optimizer,synth_cells,58816
trellis_optimizer,timed_endpoints,37544
trellis_optimizer,wire_length_um,344594

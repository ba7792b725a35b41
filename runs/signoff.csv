name,figure,value
compute_tile,bench_cycles_per_pixel,8
compute_tile,cell_area_um2,5797.07
compute_tile,core_area_um2,24788.3
compute_tile,die_area_um2,25474.2
compute_tile,excepted_endpoints,0
compute_tile,exceptions,2
compute_tile,hold_slack_ns,0.005864
compute_tile,period_ns,0.741
compute_tile,power_mw,85.0196
compute_tile,setup_slack_ns,0.010122
compute_tile,synth_cells,35339
compute_tile,timed_endpoints,31894
compute_tile,wire_length_um,295559
shuffle_engine,bench_cycles_per_pixel,8
shuffle_engine,cell_area_um2,1031.24
shuffle_engine,core_area_um2,158175
shuffle_engine,die_area_um2,159905
shuffle_engine,excepted_endpoints,28
shuffle_engine,exceptions,6
shuffle_engine,hold_slack_ns,0.00464
shuffle_engine,max_delays_ns,0.741
shuffle_engine,period_ns,0.741
shuffle_engine,power_mw,439.759
shuffle_engine,setup_slack_ns,0.026503
shuffle_engine,synth_cells,4327
shuffle_engine,timed_endpoints,9512
shuffle_engine,wire_length_um,125724
stream_unit,bench_cycles_per_pixel,8
stream_unit,cell_area_um2,6892.99
stream_unit,core_area_um2,26751.9
stream_unit,die_area_um2,27681.6
stream_unit,excepted_endpoints,2048
stream_unit,exceptions,4
stream_unit,hold_slack_ns,0.00283
stream_unit,multicycles,3
stream_unit,period_ns,0.741
stream_unit,power_mw,93.5585
stream_unit,setup_slack_ns,0.010425
stream_unit,synth_cells,35300
stream_unit,timed_endpoints,46170
stream_unit,wire_length_um,558439

name,figure,value
compute_tile,bench_cycles_per_pixel,8
compute_tile,cell_area_um2,5833.57
compute_tile,core_area_um2,24788.3
compute_tile,die_area_um2,25474.2
compute_tile,excepted_endpoints,0
compute_tile,exceptions,2
compute_tile,hold_slack_ns,0.001471
compute_tile,period_ns,0.741
compute_tile,power_mw,85.7477
compute_tile,setup_slack_ns,0.014887
compute_tile,synth_cells,35339
compute_tile,timed_endpoints,31894
compute_tile,wire_length_um,295898

name,figure,value
nardoo,bench_bist_cycles,20705
nardoo,bench_frame_rate_hz,1459
nardoo,bench_solve_cycles,205
nardoo,cell_area_um2,861134
nardoo,core_area_um2,9.42007e+06
nardoo,die_area_um2,1.43829e+07
nardoo,excepted_endpoints,5272
nardoo,exceptions,28
nardoo,hold_slack_ns,0.080149
nardoo,max_delays_ns,11.36
nardoo,multicycles,3
nardoo,period_ns,11.36
nardoo,power_mw,44.2548
nardoo,setup_slack_ns,0.377359
nardoo,synth_cells,36452
nardoo,timed_endpoints,75609
nardoo,wire_length_um,3.97432e+06

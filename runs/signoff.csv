name,figure,value
nardoo,bench_bist_cycles,20705
nardoo,bench_frame_rate_hz,1459
nardoo,bench_solve_cycles,205
nardoo,cell_area_um2,803708
nardoo,core_area_um2,9.42007e+06
nardoo,die_area_um2,1.43829e+07
nardoo,excepted_endpoints,5450
nardoo,exceptions,28
nardoo,hold_slack_ns,0.065033
nardoo,max_delays_ns,11.36
nardoo,multicycles,3
nardoo,period_ns,11.36
nardoo,power_mw,45.5956
nardoo,setup_slack_ns,0.212036
nardoo,synth_cells,30616
nardoo,timed_endpoints,75684
nardoo,wire_length_um,3.79285e+06

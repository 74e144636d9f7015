name,figure,value
nardoo,bench_bist_cycles,20705
nardoo,cell_area_um2,855856
nardoo,core_area_um2,9.42007e+06
nardoo,die_area_um2,1.43829e+07
nardoo,excepted_endpoints,5294
nardoo,exceptions,28
nardoo,hold_slack_ns,0.080929
nardoo,max_delays_ns,11.36
nardoo,multicycles,3
nardoo,period_ns,11.36
nardoo,setup_slack_ns,0.551997
nardoo,synth_cells,37501
nardoo,timed_endpoints,74774
nardoo,wire_length_um,3.97352e+06

name,figure,value
farnham_dfe,bench_symbols_per_clk_f,25
farnham_dfe,cell_area_um2,20334.8
farnham_dfe,core_area_um2,48599.2
farnham_dfe,die_area_um2,50563.4
farnham_dfe,excepted_endpoints,8
farnham_dfe,exceptions,11
farnham_dfe,hold_slack_ns,0.006214
farnham_dfe,max_delays_ns,10.9412
farnham_dfe,period_ns,0.94118
farnham_dfe,power_mw,115.148
farnham_dfe,setup_slack_ns,0.062087
farnham_dfe,synth_cells,121395
farnham_dfe,timed_endpoints,104618
farnham_dfe,wire_length_um,931220

name,figure,value
farnham_dfe,bench_symbols_per_clk_f,25
farnham_dfe,cell_area_um2,19575.2
farnham_dfe,core_area_um2,47439.8
farnham_dfe,die_area_um2,49380.7
farnham_dfe,excepted_endpoints,8
farnham_dfe,exceptions,11
farnham_dfe,hold_slack_ns,0.002321
farnham_dfe,max_delays_ns,10.9412
farnham_dfe,period_ns,0.94118
farnham_dfe,power_mw,114.108
farnham_dfe,setup_slack_ns,0.009116
farnham_dfe,synth_cells,119623
farnham_dfe,timed_endpoints,104582
farnham_dfe,wire_length_um,901891

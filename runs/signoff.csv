name,figure,value
farnham_dfe,bench_symbols_per_clk_f,25
farnham_dfe,cell_area_um2,20230.5
farnham_dfe,core_area_um2,48891.3
farnham_dfe,die_area_um2,50861.3
farnham_dfe,excepted_endpoints,8
farnham_dfe,exceptions,11
farnham_dfe,hold_slack_ns,0.006169
farnham_dfe,max_delays_ns,10.9412
farnham_dfe,period_ns,0.94118
farnham_dfe,power_mw,114.878
farnham_dfe,setup_slack_ns,0.059499
farnham_dfe,synth_cells,121204
farnham_dfe,timed_endpoints,104829
farnham_dfe,wire_length_um,926787
farnham_dfe_eco,bench_symbols_per_clk_f,25
farnham_dfe_eco,cell_area_um2,20334.8
farnham_dfe_eco,core_area_um2,48599.2
farnham_dfe_eco,die_area_um2,50563.4
farnham_dfe_eco,excepted_endpoints,8
farnham_dfe_eco,exceptions,11
farnham_dfe_eco,hold_slack_ns,0.00667
farnham_dfe_eco,max_delays_ns,10.9412
farnham_dfe_eco,period_ns,0.94118
farnham_dfe_eco,power_mw,115.216
farnham_dfe_eco,setup_slack_ns,0.062151
farnham_dfe_eco,synth_cells,121676
farnham_dfe_eco,timed_endpoints,104618
farnham_dfe_eco,wire_length_um,935722

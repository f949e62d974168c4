name,figure,value
ersu_rx,bench_acs_units,32
ersu_rx,bench_symbol_cycles,703
ersu_rx,cell_area_um2,9426.13
ersu_rx,core_area_um2,20734
ersu_rx,die_area_um2,21868.7
ersu_rx,excepted_endpoints,760
ersu_rx,exceptions,11
ersu_rx,hold_slack_ns,0.000976
ersu_rx,max_delays_ns,10.941
ersu_rx,period_ns,0.941
ersu_rx,power_mw,48.4422
ersu_rx,setup_slack_ns,0.018114
ersu_rx,symbol_cycles_over_budget,-65
ersu_rx,synth_cells,59910
ersu_rx,timed_endpoints,34253
ersu_rx,wire_length_um,289617
ersu_rx_eco2,bench_acs_units,32
ersu_rx_eco2,bench_symbol_cycles,703
ersu_rx_eco2,cell_area_um2,9426.13
ersu_rx_eco2,core_area_um2,20734
ersu_rx_eco2,die_area_um2,21868.7
ersu_rx_eco2,excepted_endpoints,760
ersu_rx_eco2,exceptions,11
ersu_rx_eco2,hold_slack_ns,0.000976
ersu_rx_eco2,max_delays_ns,10.941
ersu_rx_eco2,period_ns,0.941
ersu_rx_eco2,power_mw,48.4423
ersu_rx_eco2,setup_slack_ns,0.018114
ersu_rx_eco2,symbol_cycles_over_budget,-65
ersu_rx_eco2,synth_cells,60116
ersu_rx_eco2,timed_endpoints,34253
ersu_rx_eco2,wire_length_um,290581

name,figure,value
ersu_rx,bench_acs_units,32
ersu_rx,bench_symbol_cycles,703
ersu_rx,cell_area_um2,9443.44
ersu_rx,core_area_um2,20734
ersu_rx,die_area_um2,21868.7
ersu_rx,excepted_endpoints,760
ersu_rx,exceptions,11
ersu_rx,hold_slack_ns,0.000704
ersu_rx,max_delays_ns,10.941
ersu_rx,period_ns,0.941
ersu_rx,power_mw,67.5341
ersu_rx,setup_slack_ns,0.022622
ersu_rx,symbol_cycles_over_budget,-65
ersu_rx,synth_cells,60527
ersu_rx,timed_endpoints,34493
ersu_rx,wire_length_um,285233
ersu_rx_eco1,bench_acs_units,32
ersu_rx_eco1,bench_symbol_cycles,703
ersu_rx_eco1,cell_area_um2,9448.13
ersu_rx_eco1,core_area_um2,20734
ersu_rx_eco1,die_area_um2,21868.7
ersu_rx_eco1,excepted_endpoints,762
ersu_rx_eco1,exceptions,11
ersu_rx_eco1,hold_slack_ns,0.000562
ersu_rx_eco1,max_delays_ns,10.941
ersu_rx_eco1,period_ns,0.941
ersu_rx_eco1,power_mw,67.5359
ersu_rx_eco1,setup_slack_ns,0.016307
ersu_rx_eco1,symbol_cycles_over_budget,-65
ersu_rx_eco1,synth_cells,60265
ersu_rx_eco1,timed_endpoints,34494
ersu_rx_eco1,wire_length_um,287027

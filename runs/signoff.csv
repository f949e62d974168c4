name,figure,value
ersu_rx,bench_acs_units,32
ersu_rx,bench_symbol_cycles,703
ersu_rx,cell_area_um2,9492.44
ersu_rx,core_area_um2,20734
ersu_rx,die_area_um2,21868.7
ersu_rx,excepted_endpoints,760
ersu_rx,exceptions,11
ersu_rx,hold_slack_ns,0.002024
ersu_rx,max_delays_ns,10.941
ersu_rx,period_ns,0.941
ersu_rx,power_mw,48.6228
ersu_rx,setup_slack_ns,0.027983
ersu_rx,symbol_cycles_over_budget,-65
ersu_rx,synth_cells,60989
ersu_rx,timed_endpoints,34365
ersu_rx,wire_length_um,296138
ersu_rx_1g2,bench_acs_units,32
ersu_rx_1g2,bench_symbol_cycles,703
ersu_rx_1g2,cell_area_um2,9181.54
ersu_rx_1g2,core_area_um2,20734
ersu_rx_1g2,die_area_um2,21868.7
ersu_rx_1g2,excepted_endpoints,762
ersu_rx_1g2,exceptions,11
ersu_rx_1g2,hold_slack_ns,0.00058
ersu_rx_1g2,max_delays_ns,10.833
ersu_rx_1g2,period_ns,0.833
ersu_rx_1g2,power_mw,51.8431
ersu_rx_1g2,setup_slack_ns,0.04138
ersu_rx_1g2,symbol_cycles_over_budget,-65
ersu_rx_1g2,synth_cells,56096
ersu_rx_1g2,timed_endpoints,34366
ersu_rx_1g2,wire_length_um,275462
ersu_rx_compact,bench_acs_units,32
ersu_rx_compact,bench_symbol_cycles,703
ersu_rx_compact,cell_area_um2,9476.99
ersu_rx_compact,core_area_um2,18533.5
ersu_rx_compact,die_area_um2,19607.2
ersu_rx_compact,excepted_endpoints,760
ersu_rx_compact,exceptions,11
ersu_rx_compact,hold_slack_ns,0.00153
ersu_rx_compact,max_delays_ns,10.941
ersu_rx_compact,period_ns,0.941
ersu_rx_compact,power_mw,48.3594
ersu_rx_compact,setup_slack_ns,0.010963
ersu_rx_compact,symbol_cycles_over_budget,-65
ersu_rx_compact,synth_cells,60989
ersu_rx_compact,timed_endpoints,34365
ersu_rx_compact,wire_length_um,299238

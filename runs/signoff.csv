name,figure,value
bago_rte,bench_rx_beats_per_kcycle,1000
bago_rte,bench_tx_beats_per_kcycle,1000
bago_rte,cell_area_um2,23539.6
bago_rte,core_area_um2,65156.6
bago_rte,die_area_um2,67937.4
bago_rte,excepted_endpoints,1708
bago_rte,exceptions,20
bago_rte,hold_slack_ns,0.008079
bago_rte,max_delays_ns,1
bago_rte,period_ns,1.111
bago_rte,power_mw,213.046
bago_rte,setup_slack_ns,0.000996
bago_rte,synth_cells,137217
bago_rte,timed_endpoints,133601
bago_rte,wire_length_um,1.21125e+06

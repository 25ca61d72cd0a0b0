name,figure,value
mistelbach_ni,bench_cycles,2240
mistelbach_ni,bench_marker_latency_max,6
mistelbach_ni,bench_power_from_ns,305.818
mistelbach_ni,bench_power_to_ns,1302.53
mistelbach_ni,bench_rx_gbps,384
mistelbach_ni,bench_rx_latency_max,4
mistelbach_ni,bench_switch_lost_cycles,15
mistelbach_ni,bench_tx_gbps,96
mistelbach_ni,cell_area_um2,24354.1
mistelbach_ni,core_area_um2,75098.4
mistelbach_ni,die_area_um2,77926.7
mistelbach_ni,excepted_endpoints,341
mistelbach_ni,exceptions,11
mistelbach_ni,hold_slack_ns,0.009038
mistelbach_ni,max_delays_ns,13.1667
mistelbach_ni,period_ns,0.6667
mistelbach_ni,power_mw,620.781
mistelbach_ni,setup_slack_ns,0.018457
mistelbach_ni,synth_cells,95487
mistelbach_ni,timed_endpoints,183330
mistelbach_ni,wire_length_um,1.38402e+06
mistelbach_ni_b,bench_cycles,2240
mistelbach_ni_b,bench_marker_latency_max,6
mistelbach_ni_b,bench_power_from_ns,305.818
mistelbach_ni_b,bench_power_to_ns,1302.53
mistelbach_ni_b,bench_rx_gbps,384
mistelbach_ni_b,bench_rx_latency_max,4
mistelbach_ni_b,bench_switch_lost_cycles,15
mistelbach_ni_b,bench_tx_gbps,96
mistelbach_ni_b,cell_area_um2,24375
mistelbach_ni_b,core_area_um2,64592.4
mistelbach_ni_b,die_area_um2,67118.4
mistelbach_ni_b,excepted_endpoints,341
mistelbach_ni_b,exceptions,11
mistelbach_ni_b,hold_slack_ns,0.00908
mistelbach_ni_b,max_delays_ns,13.1667
mistelbach_ni_b,period_ns,0.6667
mistelbach_ni_b,power_mw,619.925
mistelbach_ni_b,setup_slack_ns,0.003551
mistelbach_ni_b,synth_cells,95487
mistelbach_ni_b,timed_endpoints,183330
mistelbach_ni_b,wire_length_um,1.36151e+06

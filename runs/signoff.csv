name,figure,value
duffel_mlag,bench_decisions_per_cycle,2
duffel_mlag,bench_latency_cycles,6
duffel_mlag,cell_area_um2,8826.72
duffel_mlag,core_area_um2,63078.9
duffel_mlag,die_area_um2,65281.1
duffel_mlag,excepted_endpoints,0
duffel_mlag,exceptions,1
duffel_mlag,hold_slack_ns,0.005228
duffel_mlag,period_ns,0.943
duffel_mlag,power_mw,186.997
duffel_mlag,setup_slack_ns,0.00888
duffel_mlag,synth_cells,49818
duffel_mlag,timed_endpoints,55258
duffel_mlag,wire_length_um,945165

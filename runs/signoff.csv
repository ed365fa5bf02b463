name,figure,value
arl,bench_cycles_per_departure,8
arl,cell_area_um2,5465.74
arl,core_area_um2,32043.9
arl,die_area_um2,32838.2
arl,excepted_endpoints,8
arl,exceptions,8
arl,hold_slack_ns,0.005287
arl,max_delays_ns,13.528
arl,period_ns,1.17647
arl,power_mw,63.8895
arl,setup_slack_ns,0.058046
arl,synth_cells,29135
arl,timed_endpoints,33200
arl,wire_length_um,242402

name,figure,value
arl,bench_cycles_per_departure,8
arl,cell_area_um2,5458.66
arl,core_area_um2,32043.9
arl,die_area_um2,32838.2
arl,excepted_endpoints,8
arl,exceptions,8
arl,hold_slack_ns,0.006041
arl,max_delays_ns,13.528
arl,period_ns,1.17647
arl,power_mw,64.0885
arl,setup_slack_ns,0.054621
arl,synth_cells,29791
arl,timed_endpoints,33180
arl,wire_length_um,249242

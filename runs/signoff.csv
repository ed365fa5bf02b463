name,figure,value
arl,bench_cycles_per_departure,8
arl,cell_area_um2,5669.42
arl,core_area_um2,32043.9
arl,die_area_um2,32838.2
arl,excepted_endpoints,8
arl,exceptions,8
arl,hold_slack_ns,0.014309
arl,max_delays_ns,13.528
arl,period_ns,1.17647
arl,power_mw,64.0583
arl,setup_slack_ns,0.055367
arl,synth_cells,29873
arl,timed_endpoints,33354
arl,wire_length_um,254061

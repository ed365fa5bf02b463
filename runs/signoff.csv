name,figure,value
arl,bench_cycles_per_departure,8
arl,bench_share_a_departures,14545
arl,bench_share_a_ll_departures,7279
arl,bench_share_b_departures,1839
arl,bench_share_b_ll_departures,920
arl,bench_share_c_bytes,931470
arl,bench_share_c_ll_bytes,466470
arl,cell_area_um2,5470.75
arl,core_area_um2,32043.9
arl,die_area_um2,32838.2
arl,excepted_endpoints,8
arl,exceptions,8
arl,hold_slack_ns,0.014671
arl,max_delays_ns,13.528
arl,period_ns,1.17647
arl,power_mw,64.0634
arl,setup_slack_ns,0.078132
arl,synth_cells,30053
arl,timed_endpoints,33454
arl,wire_length_um,262977
arl_eco2,bench_cycles_per_departure,8
arl_eco2,bench_share_a_departures,14545
arl_eco2,bench_share_a_ll_departures,7279
arl_eco2,bench_share_b_departures,1839
arl_eco2,bench_share_b_ll_departures,920
arl_eco2,bench_share_c_bytes,931470
arl_eco2,bench_share_c_ll_bytes,466470
arl_eco2,cell_area_um2,5471.16
arl_eco2,core_area_um2,32043.9
arl_eco2,die_area_um2,32838.2
arl_eco2,excepted_endpoints,8
arl_eco2,exceptions,8
arl_eco2,hold_slack_ns,0.014671
arl_eco2,max_delays_ns,13.528
arl_eco2,period_ns,1.17647
arl_eco2,power_mw,64.0644
arl_eco2,setup_slack_ns,0.078131
arl_eco2,synth_cells,30115
arl_eco2,timed_endpoints,33454
arl_eco2,wire_length_um,263549

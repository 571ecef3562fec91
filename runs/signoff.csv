name,figure,value
mvref,bench_cycles_per_list,2
mvref,bench_cycles_per_list_sb64,3.794
mvref,bench_latency_cycles,23
mvref,cell_area_um2,33684.3
mvref,core_area_um2,70013.2
mvref,die_area_um2,71446.7
mvref,excepted_endpoints,104205
mvref,exceptions,25
mvref,hold_slack_ns,0.003041
mvref,max_delays_ns,30.943
mvref,period_ns,0.943
mvref,power_mw,87.8602
mvref,setup_slack_ns,-0.003047
mvref,synth_cells,213372
mvref,timed_endpoints,164059
mvref,wire_length_um,1.85612e+06

name,figure,value
sps,bench_row_cycles,349
sps,cell_area_um2,2.50519e+06
sps,core_area_um2,6.45718e+06
sps,die_area_um2,6.89067e+06
sps,excepted_endpoints,4096
sps,exceptions,14
sps,hold_slack_ns,0.08948
sps,max_delays_ns,7.692
sps,multicycles,3
sps,period_ns,7.692
sps,power_mw,117.714
sps,setup_slack_ns,0.082077
sps,synth_cells,138142
sps,timed_endpoints,71360
sps,wire_length_um,1.29534e+07

name,figure,value
sps,bench_row_cycles,313
sps,cell_area_um2,2.53849e+06
sps,core_area_um2,6.45718e+06
sps,die_area_um2,6.89067e+06
sps,excepted_endpoints,4144
sps,exceptions,14
sps,hold_slack_ns,0.047233
sps,max_delays_ns,7.692
sps,multicycles,3
sps,period_ns,7.692
sps,power_mw,119.592
sps,setup_slack_ns,0.180232
sps,synth_cells,144578
sps,timed_endpoints,73068
sps,wire_length_um,1.32751e+07
sps_revb,bench_row_cycles,336
sps_revb,cell_area_um2,2.50465e+06
sps_revb,core_area_um2,6.45718e+06
sps_revb,die_area_um2,6.89067e+06
sps_revb,excepted_endpoints,4120
sps_revb,exceptions,14
sps_revb,hold_slack_ns,0.087675
sps_revb,max_delays_ns,7.692
sps_revb,multicycles,3
sps_revb,period_ns,7.692
sps_revb,power_mw,117.544
sps_revb,setup_slack_ns,-0.008165
sps_revb,synth_cells,141453
sps_revb,timed_endpoints,72972
sps_revb,wire_length_um,1.29575e+07

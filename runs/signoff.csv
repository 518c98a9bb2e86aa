name,figure,value
sps,bench_row_cycles,313
sps,cell_area_um2,2.51777e+06
sps,core_area_um2,6.45718e+06
sps,die_area_um2,6.89067e+06
sps,excepted_endpoints,4144
sps,exceptions,14
sps,hold_slack_ns,0.069126
sps,max_delays_ns,7.692
sps,multicycles,3
sps,period_ns,7.692
sps,power_mw,118.913
sps,setup_slack_ns,0.192103
sps,synth_cells,144578
sps,timed_endpoints,73068
sps,wire_length_um,1.30793e+07
sps_revb,bench_row_cycles,313
sps_revb,cell_area_um2,2.51778e+06
sps_revb,core_area_um2,6.45718e+06
sps_revb,die_area_um2,6.89067e+06
sps_revb,excepted_endpoints,4144
sps_revb,exceptions,14
sps_revb,hold_slack_ns,0.069126
sps_revb,max_delays_ns,7.692
sps_revb,multicycles,3
sps_revb,period_ns,7.692
sps_revb,power_mw,118.909
sps_revb,setup_slack_ns,0.186382
sps_revb,synth_cells,144578
sps_revb,timed_endpoints,73068
sps_revb,wire_length_um,1.30488e+07

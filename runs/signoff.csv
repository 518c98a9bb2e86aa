name,figure,value
sps,bench_row_cycles,313
sps,cell_area_um2,2.35135e+06
sps,core_area_um2,6.3715e+06
sps,die_area_um2,6.80222e+06
sps,excepted_endpoints,4469
sps,exceptions,14
sps,hold_slack_ns,0.074636
sps,max_delays_ns,47.692
sps,multicycles,3
sps,period_ns,7.692
sps,power_mw,99.9508
sps,setup_slack_ns,0.356523
sps,synth_cells,122647
sps,timed_endpoints,91203
sps,wire_length_um,1.18452e+07
sps_revb,bench_row_cycles,313
sps_revb,cell_area_um2,2.35135e+06
sps_revb,core_area_um2,6.3715e+06
sps_revb,die_area_um2,6.80222e+06
sps_revb,excepted_endpoints,4469
sps_revb,exceptions,14
sps_revb,hold_slack_ns,0.074636
sps_revb,max_delays_ns,47.692
sps_revb,multicycles,3
sps_revb,period_ns,7.692
sps_revb,power_mw,99.9449
sps_revb,setup_slack_ns,0.356687
sps_revb,synth_cells,122647
sps_revb,timed_endpoints,91203
sps_revb,wire_length_um,1.18094e+07

name,figure,value
desman_rtsa-base,bench_spectrum_cycles,256
desman_rtsa-base,cell_area_um2,934581
desman_rtsa-base,core_area_um2,3.06004e+06
desman_rtsa-base,die_area_um2,3.21798e+06
desman_rtsa-base,excepted_endpoints,991
desman_rtsa-base,exceptions,24
desman_rtsa-base,hold_slack_ns,0.06005
desman_rtsa-base,max_delays_ns,7
desman_rtsa-base,period_ns,7.142
desman_rtsa-base,power_mw,36.5024
desman_rtsa-base,setup_slack_ns,0.297561
desman_rtsa-base,synth_cells,41223
desman_rtsa-base,timed_endpoints,35246
desman_rtsa-base,wire_length_um,3.2142e+06
desman_rtsa-drop,bench_spectrum_cycles,256
desman_rtsa-drop,cell_area_um2,1.01999e+06
desman_rtsa-drop,core_area_um2,3.06004e+06
desman_rtsa-drop,die_area_um2,3.21798e+06
desman_rtsa-drop,excepted_endpoints,1507
desman_rtsa-drop,exceptions,24
desman_rtsa-drop,hold_slack_ns,0.060918
desman_rtsa-drop,max_delays_ns,7
desman_rtsa-drop,period_ns,7.142
desman_rtsa-drop,power_mw,37.3
desman_rtsa-drop,setup_slack_ns,0.077803
desman_rtsa-drop,synth_cells,45649
desman_rtsa-drop,timed_endpoints,39514
desman_rtsa-drop,wire_length_um,3.53084e+06

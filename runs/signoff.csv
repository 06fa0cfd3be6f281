name,figure,value
desman_rtsa-base,bench_spectrum_cycles,256
desman_rtsa-base,cell_area_um2,946112
desman_rtsa-base,core_area_um2,3.00597e+06
desman_rtsa-base,die_area_um2,3.1625e+06
desman_rtsa-base,excepted_endpoints,974
desman_rtsa-base,exceptions,24
desman_rtsa-base,hold_slack_ns,0.032777
desman_rtsa-base,max_delays_ns,7
desman_rtsa-base,period_ns,7.142
desman_rtsa-base,power_mw,33.9025
desman_rtsa-base,setup_slack_ns,0.179471
desman_rtsa-base,synth_cells,41671
desman_rtsa-base,timed_endpoints,34771
desman_rtsa-base,wire_length_um,3.26701e+06

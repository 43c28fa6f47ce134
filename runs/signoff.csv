name,figure,value
kpiv,bench_cycles_per_vector,794
kpiv,cell_area_um2,932743
kpiv,core_area_um2,3.56179e+06
kpiv,die_area_um2,3.6431e+06
kpiv,excepted_endpoints,0
kpiv,exceptions,3
kpiv,hold_slack_ns,0.120766
kpiv,period_ns,7.27
kpiv,power_mw,90.5806
kpiv,setup_slack_ns,0.992212
kpiv,synth_cells,42526
kpiv,timed_endpoints,38496
kpiv,wire_length_um,2.75964e+06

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
kpiv_eco,bench_cycles_per_vector,794
kpiv_eco,cell_area_um2,936648
kpiv_eco,core_area_um2,3.56179e+06
kpiv_eco,die_area_um2,3.6431e+06
kpiv_eco,excepted_endpoints,0
kpiv_eco,exceptions,3
kpiv_eco,hold_slack_ns,0.120872
kpiv_eco,period_ns,7.27
kpiv_eco,power_mw,90.7455
kpiv_eco,setup_slack_ns,0.298844
kpiv_eco,synth_cells,42850
kpiv_eco,timed_endpoints,38556
kpiv_eco,wire_length_um,2.84054e+06

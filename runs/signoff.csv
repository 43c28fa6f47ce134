name,figure,value
kpiv,bench_cycles_per_vector,794
kpiv,cell_area_um2,904564
kpiv,core_area_um2,3.56179e+06
kpiv,die_area_um2,3.6431e+06
kpiv,excepted_endpoints,0
kpiv,exceptions,4
kpiv,hold_slack_ns,0.127023
kpiv,period_ns,7.27
kpiv,power_mw,90.3226
kpiv,setup_slack_ns,0.814633
kpiv,synth_cells,42324
kpiv,timed_endpoints,31020
kpiv,wire_length_um,3.09649e+06

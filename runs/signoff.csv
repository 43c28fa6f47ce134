name,figure,value
kpiv,bench_cycles_per_vector,794
kpiv,cell_area_um2,907211
kpiv,core_area_um2,3.55998e+06
kpiv,die_area_um2,3.64126e+06
kpiv,excepted_endpoints,0
kpiv,exceptions,4
kpiv,hold_slack_ns,0.102196
kpiv,period_ns,7.27
kpiv,power_mw,90.0348
kpiv,setup_slack_ns,0.262659
kpiv,synth_cells,42526
kpiv,timed_endpoints,30924
kpiv,wire_length_um,3.09855e+06

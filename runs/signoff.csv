name,figure,value
kpiv,bench_cycles_per_vector,794
kpiv,cell_area_um2,912315
kpiv,core_area_um2,3.56179e+06
kpiv,die_area_um2,3.6431e+06
kpiv,excepted_endpoints,0
kpiv,exceptions,3
kpiv,hold_slack_ns,0.11505
kpiv,period_ns,7.27
kpiv,power_mw,43.6917
kpiv,setup_slack_ns,1.34666
kpiv,synth_cells,34933
kpiv,timed_endpoints,39662
kpiv,wire_length_um,2.9548e+06
kpiv_160,bench_cycles_per_vector,794
kpiv_160,cell_area_um2,912315
kpiv_160,core_area_um2,3.56179e+06
kpiv_160,die_area_um2,3.6431e+06
kpiv_160,excepted_endpoints,0
kpiv_160,exceptions,3
kpiv_160,hold_slack_ns,0.11505
kpiv_160,period_ns,6.25
kpiv_160,power_mw,50.8199
kpiv_160,setup_slack_ns,0.356659
kpiv_160,synth_cells,34933
kpiv_160,timed_endpoints,39662
kpiv_160,wire_length_um,2.9548e+06
kpiv_eco,bench_cycles_per_vector,794
kpiv_eco,cell_area_um2,940772
kpiv_eco,core_area_um2,3.56179e+06
kpiv_eco,die_area_um2,3.6431e+06
kpiv_eco,excepted_endpoints,0
kpiv_eco,exceptions,3
kpiv_eco,hold_slack_ns,0.109828
kpiv_eco,period_ns,7.27
kpiv_eco,power_mw,90.2729
kpiv_eco,setup_slack_ns,1.264
kpiv_eco,synth_cells,41597
kpiv_eco,timed_endpoints,39016
kpiv_eco,wire_length_um,2.99551e+06
kpiv_eco_160,bench_cycles_per_vector,794
kpiv_eco_160,cell_area_um2,940772
kpiv_eco_160,core_area_um2,3.56179e+06
kpiv_eco_160,die_area_um2,3.6431e+06
kpiv_eco_160,excepted_endpoints,0
kpiv_eco_160,exceptions,3
kpiv_eco_160,hold_slack_ns,0.109828
kpiv_eco_160,period_ns,6.25
kpiv_eco_160,power_mw,105.003
kpiv_eco_160,setup_slack_ns,0.274004
kpiv_eco_160,synth_cells,41597
kpiv_eco_160,timed_endpoints,39016
kpiv_eco_160,wire_length_um,2.99551e+06

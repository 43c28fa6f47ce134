# Power at the workload's port activity, for judging a layout before sign-off

foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEF) $::env(MACRO_LEFS)] { read_lef $lef }
foreach lib $::env(TYPICAL_LIBS) { read_liberty $lib }
read_def $::env(ESTIMATE_DEF)
read_sdc $::env(ESTIMATE_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_propagated_clock [all_clocks]
set_thread_count $::env(THREADS)

# Placement estimate of the wires, so that every stage is judged alike
estimate_parasitics -placement

# The simulator plays the ports of the bench's workload through the netlist
report_power_profile -input_vcd $::env(ESTIMATE_VCD) -scope port_vcd/tb
report_power

# Final database, DEF and netlist, and extracted timing at both corners

source flow/settings.tcl
set_thread_count $threads

read_corner_views
read_db $out/repair.odb
set ::clock_tree_built 1
read_constraints $func_sdc

# Database and DEF first: extraction drops the router's metal patches
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# Layout checks
check_placement -verbose
detailed_route -check_only -output_drc $out/final_drc.rpt
puts "final: [drt::detailed_route_num_drvs] router violations"
set antennas [check_antennas -report_file $out/final_antennas.rpt]
puts "final: $antennas antenna violations"
report_design_area

# Timing on extracted wires, in the functional mode
extract_parasitics -ext_model_file $rcx_rules
write_spef $out/final.spef
read_corner_parasitics $out/final.spef
check_constrained
report_clock_skew
report_clock_latency
report_corner_slacks final
foreach corner {slow fast} {
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -corner $corner > $out/final_setup_$corner.txt
    report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -corner $corner > $out/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Global routing, antennas, fill and detailed routing

source flow/settings.tcl
set_thread_count $threads

read_corner_views
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global routing. The router stops on any gcell edge short of real tracks.
# It accepts a few edges over the capacity left after the adjustments, which
# the stage counts from the report for the run records. The router writes no
# report where no edge is over, so a report left by an earlier run is removed
# first.
proc report_overflow {report} {
    if {![file exists $report]} {
        puts "route: 0 gcell edges over the adjusted capacity, no [file tail $report] written"
        return
    }
    set file [open $report]
    set edges [regexp -all {violation type} [read $file]]
    close $file
    puts "route: $edges gcell edges over the adjusted capacity in [file tail $report]"
}
file delete $out/route_congestion.rpt $out/route_congestion_repair.rpt
global_route -congestion_report_file $out/route_congestion.rpt -verbose
report_overflow $out/route_congestion.rpt

# Timing on the global routes, repaired within the routes
estimate_parasitics -global_routing
report_corner_slacks global_route
global_route -start_incremental
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin_global_routes
repair_design_all_nets

# The SRAM inputs keep more hold in hand, by an uncertainty at the SRAM clock
# pins that the flow alone sets
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*" *] -filter "is_register_clock"]
set_clock_uncertainty -hold $sram_hold_uncertainty $sram_clock_pins
repair_timing -hold -hold_margin $hold_margin

# Hold in the shift mode too: the tester's clocks in phase and the reset
# bypass of test mode give hold paths that the functional mode leaves out
read_constraints $shift_sdc
estimate_parasitics -global_routing
report_corner_slacks global_route_shift
repair_timing -hold -hold_margin $hold_margin
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
detailed_placement
global_route -end_incremental -congestion_report_file $out/route_congestion_repair.rpt
report_overflow $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corner_slacks global_route_repaired

# Antenna diodes where the global routes break the ratios, with a margin
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_placement -verbose

# Fill cells, without decap, which breaks Metal1 spacing in the rule deck
filler_placement $fill_cells
global_connect
check_placement -verbose

# Detailed routing
detailed_route -output_drc $out/route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
puts "route: [drt::detailed_route_num_drvs] violations after detailed routing"
check_antennas -report_file $out/route_antennas.rpt

write_db $out/route.odb

# Clock trees and timing repair at both corners

source flow/settings.tcl
source flow/clock.tcl
set_thread_count $threads

read_corner_views
read_db $out/place.odb
read_constraints $func_sdc
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers

# The scan enable is left free here, so that the shift paths from each
# flip-flop into the next one's scan input get their hold repair too. The
# shift mode's own constraints hold it at 1. Its own setup is left to the
# shift mode (40 ns), since sign-off's functional mode holds it at 0 and
# repair would otherwise buffer its tree for the 6.25 ns clock.
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]

# Trees of clk, with the SRAM clock pins and every clock gate, and of axi_clk
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -max_skew $clock_max_skew -sink_clustering_buffer $clock_leaf_buffer
puts "clock: [buffer_bare_clock_nets {clk axi_clk} $clock_gate_cell $clock_net_buffer $clock_cluster_size] buffers on bare clock nets"

# SRAM clock pins early by the advance, within the margin
estimate_parasitics -placement
set arrivals [clock_arrivals clk]
puts [format "clock: clk arrivals %.3f to %.3f ns, mean %.3f ns" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [mean $arrivals]]
set sram_target [expr {[mean $arrivals] - $sram_clock_advance}]
puts "clock: [advance_macro_clocks $sram_target [lindex $clock_buffers 0] $sram_clock_buffer_delay \
    $sram_clock_buffer_offset $clock_early_margin $sram_clock_feed_reach] SRAM clock pins fed from higher up the tree"
estimate_parasitics -placement
set early_limit [expr {$sram_target - $clock_early_margin}]
puts "clock: [delay_early_macros $early_limit $clock_net_buffer 8] buffers before early SRAM clock pins"
foreach pin [get_pins */A_CLK] {
    puts [format "clock: %s at %.3f ns, target %.3f ns" [get_full_name $pin] [get_property $pin arrival_max_rise] $sram_target]
}

# axi_clk's tree is short beside clk's: delay it at its root to clk's mean
# latency, so that paths between the two see the band that the constraints allow
set arrivals [clock_arrivals clk]
set axi_root [get_nets -of_objects [get_ports axi_clk]]
for {set step 1} {$step <= 20} {incr step} {
    set axi_mean [mean [clock_arrivals axi_clk]]
    set gap [expr {[mean $arrivals] - $axi_mean}]
    puts [format "clock: mean latency clk %.3f ns, axi_clk %.3f ns" [mean $arrivals] $axi_mean]
    if {$gap < $clock_balance_tolerance} break
    # The largest delay that the gap takes, so the last step overshoots little
    foreach {cell delay} $clock_delay_cells {
        if {$delay <= $gap + $clock_balance_tolerance} break
    }
    insert_buffer -buffer_cell $cell -net $axi_root \
        -buffer_name axi_clk_delay_$step -net_name axi_clk_delay_net_$step
    estimate_parasitics -placement
}
puts [format "clock: clk arrivals spread over %.3f ns at %d pins" [spread $arrivals] [llength $arrivals]]
if {[spread $arrivals] >= $clock_skew_limit} {
    write_db $out/cts_unbalanced.odb
    error "clock: clk arrivals spread over [spread $arrivals] ns, see cts_unbalanced.odb"
}
detailed_placement

# Timing with the trees: port budgets follow the tree, so the constraints
# are read again
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
estimate_parasitics -placement
repair_design_all_nets
repair_timing -setup -setup_margin $setup_margin
repair_design_all_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

check_constrained
estimate_parasitics -placement
report_design_area
set arrivals [clock_arrivals clk]
puts [format "clock: after repair, clk arrivals spread over %.3f ns" [spread $arrivals]]
report_clock_skew
report_clock_latency
report_corner_slacks cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -corner slow > $out/cts_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -corner fast > $out/cts_hold_paths.txt

write_db $out/cts.odb
write_def $out/cts.def

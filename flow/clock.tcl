# Clock tree edits after the tree builder

# Clock nets that drive registers straight from a gate or a port get
# buffers, in groups within the fanout limit
proc buffer_bare_clock_nets {ports gate_cell buffer group_size} {
    set nets [get_nets -of_objects [get_ports $ports]]
    foreach gate [get_cells -hierarchical -filter "ref_name == $gate_cell" *] {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
    }
    set added 0
    foreach net $nets {
        set sinks [get_pins -of_objects $net -filter "is_register_clock"]
        for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
            incr added
            insert_buffer -buffer_cell $buffer -load_pins [lrange $sinks $first [expr {$first + $group_size - 1}]] \
                -buffer_name clock_leaf_$added -net_name clock_leaf_net_$added
        }
        if {[llength $sinks]} { puts "clock: [get_full_name $net] drove [llength $sinks] registers without a tree" }
    }
    return $added
}

# Clock arrivals at the register and SRAM clock pins of one clock
proc clock_arrivals {clock} {
    set arrivals {}
    foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
        if {$clock in [get_full_name [get_property $pin clocks]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return $arrivals
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc spread {values} { expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]} }

# An SRAM clock pin that comes earlier than the limit gets buffers in front
# of it, one at a time
proc delay_early_macros {limit buffer most} {
    set added 0
    foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} continue
        for {set step 0} {$step < $most && [get_property $pin arrival_max_rise] < $limit} {incr step} {
            incr added
            insert_buffer -buffer_cell $buffer -load_pins $pin -buffer_name clock_macro_delay_$added -net_name clock_macro_delay_net_$added
            estimate_parasitics -placement
        }
    }
    return $added
}

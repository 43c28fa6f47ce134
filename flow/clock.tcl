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

# An SRAM clock pin later than the target is fed from higher up its branch,
# through a buffer of its own placed at the pin: the level chosen is the
# latest whose arrival leaves the buffer's delay before the target
proc advance_macro_clocks {target buffer buffer_delay pin_offset} {
    set block [ord::get_db_block]
    set offset [expr {round($pin_offset * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival <= $target} continue

        # Branch nets from the pin up to the root, with their arrivals
        set chosen {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            set driver {}
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} { set driver $candidate }
            }
            if {$driver eq {}} break
            set driver_inst [$driver getInst]
            set driver_arrival [get_property [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]] arrival_max_rise]
            if {$driver_arrival + $buffer_delay <= $target && [llength [$net getITerms]] < 8} {
                set chosen $net
                set chosen_arrival $driver_arrival
                break
            }
            set input {}
            foreach candidate [$driver_inst getITerms] {
                if {[$candidate isInputSignal]} { set input $candidate }
            }
            if {$input eq {}} break
            set net [$input getNet]
        }
        if {$chosen eq {}} {
            puts "clock: no branch reaches [get_full_name $pin] before [format %.3f $target] ns"
            continue
        }

        incr moved
        set master [[ord::get_db] findMaster $buffer]
        set new_inst [odb::dbInst_create $block $master clock_macro_advance_$moved]
        set new_net [odb::dbNet_create $block clock_macro_advance_net_$moved]
        $new_net setSigType CLOCK
        # Outside the pin edge's keep-out, on the side the pin faces
        set pin_box [$iterm getBBox]
        set macro_box [$inst getBBox]
        if {[$pin_box yMin] < ([$macro_box yMin] + [$macro_box yMax]) / 2} {
            set y [expr {[$macro_box yMin] - $offset - [$master getHeight]}]
        } else {
            set y [expr {[$macro_box yMax] + $offset}]
        }
        $new_inst setLocation [$pin_box xMin] $y
        $new_inst setPlacementStatus PLACED
        set old_net [$iterm getNet]
        $iterm disconnect
        [$new_inst findITerm A] connect $chosen
        [$new_inst findITerm X] connect $new_net
        $iterm connect $new_net

        # Buffers left with no load go, up the old branch
        while {$old_net ne "NULL" && [llength [$old_net getITerms]] == 1} {
            set driver [lindex [$old_net getITerms] 0]
            set driver_inst [$driver getInst]
            set upstream "NULL"
            foreach candidate [$driver_inst getITerms] {
                if {[$candidate isInputSignal]} { set upstream [$candidate getNet] }
            }
            puts "clock: [$driver_inst getName] left with no load, removed"
            odb::dbInst_destroy $driver_inst
            odb::dbNet_destroy $old_net
            set old_net $upstream
        }
        puts [format "clock: %s from %s, %.3f ns at the branch" [get_full_name $pin] [$chosen getName] $chosen_arrival]
    }
    return $moved
}

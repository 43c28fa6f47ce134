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

# A clock net behind a clock gate, found up the tree from its driver
proc behind_gate {net} {
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq {}} { return 0 }
        if {[[$driver getMaster] getName] eq $::clock_gate_cell} { return 1 }
        set upstream "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { set upstream [$iterm getNet] }
        }
        set net $upstream
    }
    return 0
}

# Tree buffers of one clock with room for one more load, other than the
# SRAM clock pins' own, and not behind a clock gate: net, arrival at the
# output and location. A gated branch would stop the SRAM's clock whenever
# its gate closes.
proc clock_feed_points {clock buffers} {
    set points {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $buffers || [string match clock_macro_* [$inst getName]]} continue
        set output [$inst findITerm X]
        set net [$output getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [llength [$net getITerms]] >= 8} continue
        if {[behind_gate $net]} continue
        set pin [get_pins -quiet [$inst getName]/X]
        if {![llength $pin] || $clock ni [get_full_name [get_property $pin clocks]]} continue
        lassign [$inst getLocation] x y
        lappend points [list $net [get_property $pin arrival_max_rise] $x $y]
    }
    return $points
}

# The tree net nearest to a pin box, within reach, whose arrival with the
# given delay lands within the margin before the target: net and arrival
proc nearest_feed_point {target margin delay pin_box reach} {
    set nearest [expr {$reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set found {}
    foreach point [clock_feed_points clk $::clock_buffers] {
        lassign $point net arrival x y
        set landing [expr {$arrival + $delay}]
        if {$landing > $target || $landing < $target - $margin} continue
        set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
        if {$distance < $nearest} {
            set nearest $distance
            set found [list $net $arrival]
        }
    }
    return $found
}

# Buffers left with no load go, up their branch
proc remove_unloaded_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1} {
        set driver_inst [[lindex [$net getITerms] 0] getInst]
        set upstream "NULL"
        foreach candidate [$driver_inst getITerms] {
            if {[$candidate isInputSignal]} { set upstream [$candidate getNet] }
        }
        puts "clock: [$driver_inst getName] left with no load, removed"
        odb::dbInst_destroy $driver_inst
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# An SRAM clock pin later than the target gets a buffer of its own placed
# at the pin. It is fed from the nearest tree net within reach whose arrival
# with the buffer lands within the margin before the target, and otherwise
# from the latest level of its own branch that leaves the buffer's delay
# before the target. Its own branch alone gave levels 0.5 to 0.9 ns early
# at the plane buffer and field memory, which then took up to eight delay
# buffers in series.
proc advance_macro_clocks {target buffer buffer_delay pin_offset margin reach} {
    set block [ord::get_db_block]
    set offset [expr {round($pin_offset * [$block getDbUnitsPerMicron])}]
    set moved 0
    foreach pin [get_pins -hierarchical -filter "is_register_clock" *] {
        set iterm [sta::sta_to_db_pin $pin]
        set inst [$iterm getInst]
        if {![[$inst getMaster] isBlock]} continue
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival <= $target} continue

        # Nearest feed point in the window, taken afresh since each pin's
        # move can remove buffers of its old branch
        set pin_box [$iterm getBBox]
        set chosen {}
        set feed [nearest_feed_point $target $margin $buffer_delay $pin_box $reach]
        if {[llength $feed]} { lassign $feed chosen chosen_arrival }

        # Else the pin's own branch, from the pin up to the root
        set net [expr {$chosen eq {} ? [$iterm getNet] : "NULL"}]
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

        remove_unloaded_buffers $old_net

        # The buffer's delay with its wire, once measured, can leave the pin
        # early: it is fed once more from the nearest net that lands in the
        # window at that delay
        estimate_parasitics -placement
        set delay [expr {[get_property $pin arrival_max_rise] - $chosen_arrival}]
        set feed [nearest_feed_point $target $margin $delay $pin_box $reach]
        if {[llength $feed] && [lindex $feed 0] ne $chosen} {
            set old_net $chosen
            lassign $feed chosen chosen_arrival
            [$new_inst findITerm A] disconnect
            [$new_inst findITerm A] connect $chosen
            remove_unloaded_buffers $old_net
        }
        puts [format "clock: %s from %s, %.3f ns at the branch, %.3f ns through the buffer" \
            [get_full_name $pin] [$chosen getName] $chosen_arrival $delay]
    }
    return $moved
}

# Scan flip-flops and chains as database edits, since the router has no scan commands

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Plain flip-flops become their scan twins in place, with the scan enable on SCE
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [$block findBTerm $::scan_enable_port]
    set enable_net [$enable getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block $::scan_enable_port]
        $enable connect $enable_net
    }
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $plain]} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $plain]] $name]
        foreach {pin net} $pins { [$inst findITerm $pin] connect $net }
        [$inst findITerm SCE] connect $enable_net
        incr count
    }
    puts "scan: $count flip-flops replaced by scan flip-flops"
}

proc is_sync_first {inst} {
    foreach pattern $::sync_first_patterns {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}

# The clock port behind a register, through clock gates, buffers and inverters
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} { return "" }
        set input [expr {[$driver findITerm CLK] ne "NULL" ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Chains by clock, each flip-flop's SCD from its predecessor's Q, in a
# serpentine order over the placement so that chain wires stay short
proc stitch_scan_chains {record} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set scan_masters [dict values $::scan_twins]
    set band [expr {round(40.0 * $dbu)}]
    set domains {}
    set second_of {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $scan_masters} continue
        set root [clock_root [$inst findITerm CLK]]
        if {![dict exists $::scan_chains $root]} { error "scan: [$inst getName] is clocked from '$root', which has no chain" }
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        dict lappend domains $root [list $row $key $inst]
    }

    # A synchronizer's second stage travels with its first stage
    foreach {root entries} $domains {
        foreach entry $entries {
            set inst [lindex $entry 2]
            if {![is_sync_first $inst]} continue
            # Through any buffers that placement put on the way
            set nets [list [[$inst findITerm Q] getNet]]
            while {[llength $nets]} {
                set nets [lassign $nets q]
                foreach load [$q getITerms] {
                    set master [[$load getInst] getMaster]
                    if {[[$load getMTerm] getName] eq "D" && [$master getName] in $scan_masters} {
                        dict set second_of [$inst getName] [$load getInst]
                    } elseif {[string match sg13g2_buf_* [$master getName]] && [$load isInputSignal]} {
                        lappend nets [[[$load getInst] findITerm X] getNet]
                    }
                }
            }
            if {![dict exists $second_of [$inst getName]]} { error "scan: no second stage after [$inst getName]" }
        }
    }
    set seconds [lmap inst [dict values $second_of] { $inst getName }]

    set chain 0
    set file [open $record w]
    foreach {root count} $::scan_chains {
        set order {}
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [dict get $domains $root]]] {
            set inst [lindex $entry 2]
            if {[$inst getName] in $seconds} continue
            lappend order $inst
            if {[dict exists $second_of [$inst getName]]} { lappend order [dict get $second_of [$inst getName]] }
        }
        set total [llength $order]
        set start 0
        for {set piece 0} {$piece < $count} {incr piece} {
            set end [expr {($piece + 1) * $total / $count}]
            if {$end < $total && [is_sync_first [lindex $order $end-1]]} { incr end }
            set members [lrange $order $start $end-1]
            set start $end

            set scan_in [$block findBTerm "scan_in\[$chain\]"]
            set previous [net_of_bterm $scan_in]
            foreach inst $members {
                [$inst findITerm SCD] connect $previous
                set previous [net_of [$inst findITerm Q]]
            }
            set scan_out [$block findBTerm "scan_out\[$chain\]"]
            release_output $scan_out
            $scan_out connect $previous
            puts $file "chain $chain $root [llength $members] [join [lmap inst $members { $inst getName }]]"
            puts "scan: chain $chain on $root, [llength $members] flip-flops"
            incr chain
        }
    }
    close $file
}

proc net_of_bterm {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

# A scan output is tied low until its chain is stitched: remove the tie cell
proc release_output {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} return
    $bterm disconnect
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr others }
    }
    if {$others || [llength [$net getBTerms]]} return
    foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
    odb::dbNet_destroy $net
}

# Metal-only change on the final block: spare gates cut from their tie nets
# and put in series on live nets, then routed on the routed database with
# every cell, fill included, left in its place

source flow/settings.tcl
set_thread_count $threads
set trial $out/spare_trial
file mkdir $trial

read_corner_views
read_db $out/final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics of the final block, read from a copy, since the corner files
# are written beside the file read
file copy -force $out/final.spef $trial/before.spef
read_corner_parasitics $trial/before.spef
report_corner_slacks before_spare_trial

# Spares used: the buffer of the AXI register block's first cluster and the
# inverters of the stall unit's, one change in each clock domain
set buffer_cluster regs_1
set inverter_cluster stall_1
set least_slack 1.0
set most_loads 4
set scan_pins {SCD SCE}

# A net that a spare may take: one driving standard cell, from one to
# most_loads logic inputs, no port, SRAM, clock, scan, tie or antenna pin,
# and not held
set tie_masters {sg13g2_tielo sg13g2_tiehi}
proc driver_and_loads {net} {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} { return {} }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [string match ${::spare_prefix}_* [$inst getName]]} { return {} }
        if {[$master getName] in [concat $::tie_masters $::antenna_cell]} { return {} }
        if {[[$iterm getMTerm] getName] in $::scan_pins} { return {} }
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        } else {
            return {}
        }
    }
    if {[llength $drivers] != 1 || ![llength $loads] || [llength $loads] > $::most_loads} { return {} }
    list [lindex $drivers 0] $loads
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst setup slack in ns through a pin at one corner, or nothing where no
# path is timed through it
proc pin_slack {iterm corner} {
    set pin [sta::find_pin [pin_name $iterm]]
    set slacks {}
    foreach path [find_timing_paths -through $pin -corner $corner -path_delay max] {
        lappend slacks [get_property $path slack]
    }
    if {![llength $slacks]} { return {} }
    tcl::mathfunc::min {*}$slacks
}

proc clock_pin {iterm} {
    get_property [sta::find_pin [pin_name $iterm]] is_clock
}

# The net for a spare: of those with a setup slack above least_slack at the
# slow corner and no pin on a clock network, the one whose farthest pin lies
# nearest the spare
proc nearest_net {spare taken} {
    set box [$spare getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set candidates {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getName] in $taken} continue
        set pins [driver_and_loads $net]
        if {![llength $pins]} continue
        lassign $pins driver loads
        set reach 0
        foreach iterm [concat [list $driver] $loads] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found} continue
            set reach [expr {max($reach, abs($pin_x - $x) + abs($pin_y - $y))}]
        }
        lappend candidates [list $reach $net $driver $loads]
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate reach net driver loads
        set clocked 0
        foreach iterm [concat [list $driver] $loads] {
            if {[clock_pin $iterm]} { set clocked 1 }
        }
        if {$clocked} continue
        set slack [pin_slack $driver slow]
        if {$slack eq {} || $slack <= $::least_slack} continue
        return [list $net $driver $loads [expr {double($reach) / $::dbu}] $slack]
    }
    error "spare trial: no net for [$spare getName]"
}

# Spare gates cut from their tie nets. Gates and tie nets are held
# (dont_touch) since the placement stage, and the database refuses to
# disconnect either while held (ODB-0370, ODB-0372), so the hold comes off
# the gates used and their tie nets for the edit and goes back on after
# the route.
set touched {}
set released {}
proc tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_masters} { return 1 }
    }
    return 0
}
proc cut_from_ties {inst} {
    $inst setDoNotTouch 0
    lappend ::released $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set tie [$iterm getNet]
        if {$tie eq "NULL" || ![tie_net $tie]} { error "spare trial: [pin_name $iterm] is not on a tie net" }
        $tie setDoNotTouch 0
        lappend ::released $tie
        $iterm disconnect
        dict set ::touched [$tie getName] $tie
    }
}

# The spares in series between the net's driver and its loads
proc insert_in_series {net loads spares} {
    set block [ord::get_db_block]
    set feed $net
    foreach spare $spares {
        [$spare findITerm A] connect $feed
        set output {}
        foreach iterm [$spare getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set feed [odb::dbNet_create $block "[$spare getName]_[[$output getMTerm] getName]"]
        $output connect $feed
        dict set ::touched [$feed getName] $feed
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
    }
    dict set ::touched [$net getName] $net
    return $feed
}

proc spare {cluster suffix} {
    set inst [[ord::get_db_block] findInst ${::spare_prefix}_${cluster}_$suffix]
    if {$inst eq "NULL"} { error "spare trial: no spare ${::spare_prefix}_${cluster}_$suffix" }
    return $inst
}

# Nets chosen before any edit, so the second choice reads the same timing
set buffer [spare $buffer_cluster buf_2_0]
set inverters [list [spare $inverter_cluster inv_2_0] [spare $inverter_cluster inv_2_1]]
set changes [list [list $buffer_cluster [list $buffer] [nearest_net $buffer {}]]]
set first [[lindex $changes 0 2 0] getName]
lappend changes [list $inverter_cluster $inverters [nearest_net [lindex $inverters 0] [list $first]]]

# Edits
set record [open $trial/changes.txt w]
puts $record "# Spare gates put in series on live nets, written by the spare trial stage (flow/spare_trial.tcl)"
foreach change $changes {
    lassign $change cluster spares chosen
    lassign $chosen net driver loads reach slack
    foreach inst $spares { cut_from_ties $inst }
    set new [insert_in_series $net $loads $spares]
    set line [format "change cluster %s spares %s net %s driver %s loads %s farthest_pin_um %.1f slack_slow_before_ns %.3f new_net %s" \
        $cluster [join [lmap inst $spares { $inst getName }] ,] [$net getName] [pin_name $driver] \
        [join [lmap iterm $loads { pin_name $iterm }] ,] $reach $slack [$new getName]]
    puts $record $line
    puts "spare trial: $line"
}

set listing [open $trial/used_spares.txt w]
puts $listing "# Spare cells in use, written by the spare trial stage (flow/spare_trial.tcl)"
foreach change $changes {
    foreach inst [lindex $change 1] { puts $listing [$inst getName] }
}
close $listing

# Route of the touched nets alone, on the routed block. Antennas are cured
# with metal bridges only, since the router's other cures add cells.
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    puts $record "touched $name"
}
puts "spare trial: [dict size $touched] nets to route again"
global_route -end_incremental
set start [clock seconds]
detailed_route -output_drc $trial/route_drc.rpt -or_seed $route_seed -bridge_antennas
set violations [drt::detailed_route_num_drvs]
puts "spare trial: $violations router violations, detailed route took [expr {[clock seconds] - $start}] s"
puts $record "router_violations $violations"
puts $record "detailed_route_s [expr {[clock seconds] - $start}]"

foreach object $released { $object setDoNotTouch 1 }
check_placement -verbose

# Database and DEF first: extraction drops the router's metal patches
write_db $trial/kpiv.odb
write_def $trial/kpiv.def
write_verilog $trial/kpiv.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $trial/kpiv.spef
read_corner_parasitics $trial/kpiv.spef
report_corner_slacks after_spare_trial

# Slack on the changed paths after the route, at the slow corner
foreach change $changes {
    lassign $change cluster spares chosen
    lassign $chosen net driver
    set slack [pin_slack $driver slow]
    if {$slack eq {}} { error "spare trial: no timed path through [pin_name $driver] after the change" }
    puts $record [format "after cluster %s net %s slack_slow_after_ns %.3f" $cluster [$net getName] $slack]
    puts "spare trial: cluster $cluster net [$net getName] slack at slow after the change [format %.3f $slack] ns"
}
close $record

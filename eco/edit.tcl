# Functional ECO on the routed block of the release: the fan-in cones of the
# changed and new registers, copied from the patched netlist, placed among
# their loads with every start cell held, and routed incrementally

source flow/settings.tcl
source flow/scan.tcl
source eco/settings.tcl
set_thread_count $threads

read_corner_views
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

source $::env(ECO_CONES)

# Names: the netlist's flat names, with brackets escaped in the database
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco: no instance $name in the database" }
    return $inst
}

proc new_name {name} {
    return $::eco_prefix[string map {\\ {} [ _ ] _ { } {}} $name]
}

proc is_input {iterm} {
    return [expr {[[$iterm getMTerm] getIoType] eq "INPUT"}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return "NULL"
}

proc driver_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco: [$inst getName] has no output"
}

proc is_antenna {iterm} {
    return [expr {[[[$iterm getInst] getMaster] getName] eq $::antenna_cell}]
}

# Start state: every cell with its place, for the record and the hold
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} { dict set ::touched [$net getName] 1 }
}

# Fill comes out so that the new cells find room; routing becomes incremental
remove_fillers
global_route -start_incremental

# New flip-flops first, as the scan twins of their netlist cells, so that
# cones may read them
set added {}
set added_registers {}
foreach register [dict get $cones registers] {
    set name [dict get $register name]
    set plain [dict get $register master]
    if {![dict exists $scan_twins $plain]} { error "eco: $name is a $plain, which has no scan twin" }
    set clock [dict get $register clock]
    if {[dict get $clock kind] ne "port" || [dict get $clock name] ne "clk"} {
        error "eco: $name is clocked by [dict get $clock kind] [dict values $clock], and only clk has leaves here"
    }
    set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] [db_name $name]]
    dict for {pin net_name} [dict get $register outputs] {
        set net [odb::dbNet_create $block [new_name $net_name]]
        [$inst findITerm $pin] connect $net
    }
    lappend added $inst
    lappend added_registers $inst
}

# Nets of the cones: new ones inside, the block's own at the boundary. An
# input port is read after its input buffer, as the block's own logic reads it.
set net_map {}
set tie_pins {}
proc map_net {key} {
    if {[dict exists $::net_map $key]} { return [dict get $::net_map $key] }
    set source [dict get $::cones nets $key]
    switch [dict get $source kind] {
        internal {
            set net [odb::dbNet_create $::block [new_name $key]]
        }
        register {
            set net [net_of [[find_inst [dict get $source inst]] findITerm [dict get $source pin]]]
        }
        macro {
            set net [net_of [[find_inst [dict get $source inst]] findITerm [dict get $source pin]]]
        }
        released {
            set net [$::block findNet [db_name [dict get $source name]]]
            if {$net eq "NULL"} { error "eco: no net [dict get $source name] in the database" }
        }
        port {
            set bterm [$::block findBTerm [dict get $source name]]
            if {$bterm eq "NULL"} { error "eco: no port [dict get $source name]" }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} { set net [[$buffer findITerm X] getNet] }
            }
        }
        default {
            error "eco: net $key comes from a [dict get $source kind], which the ECO does not join"
        }
    }
    dict set ::net_map $key $net
    return $net
}

proc join_pin {iterm key} {
    set source [dict get $::cones nets $key]
    if {[dict get $source kind] eq "tie"} {
        lappend ::tie_pins [list $iterm [dict get $source value]]
        return
    }
    set net [map_net $key]
    $iterm connect $net
    touch $net
}

# Cone cells
foreach cell [dict get $cones cells] {
    set master [$db findMaster [dict get $cell master]]
    if {$master eq "NULL"} { error "eco: no master [dict get $cell master]" }
    set inst [odb::dbInst_create $block $master [new_name [dict get $cell name]]]
    dict for {pin key} [dict get $cell pins] {
        join_pin [$inst findITerm $pin] $key
    }
    lappend added $inst
}

# Endpoints: a changed register's D or a macro pin leaves its old net for
# the new cone; the new flip-flops get theirs
set old_nets {}
foreach endpoint [dict get $cones endpoints] {
    set iterm [[find_inst [dict get $endpoint inst]] findITerm [dict get $endpoint pin]]
    if {$iterm eq "NULL"} { error "eco: no pin [dict get $endpoint pin] on [dict get $endpoint inst]" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        touch $old
        lappend old_nets $old
    }
    join_pin $iterm [dict get $endpoint net]
}

# Sweep: cells whose outputs lost every load go, with the antenna diodes on
# their nets, back through their inputs
set removed {}
set gone {}
set dead_nets 0
while {[llength $old_nets]} {
    set net [lindex $old_nets 0]
    set old_nets [lrange $old_nets 1 end]
    if {[dict exists $gone $net]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {[is_input $iterm] && ![is_antenna $iterm]} { incr loads }
    }
    if {$loads || [llength [$net getBTerms]] || [$net isSpecial]} continue
    set driver [driver_of $net]
    set inputs {}
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch] || [$net getSigType] eq "CLOCK"} continue
        foreach iterm [$inst getITerms] {
            if {[is_input $iterm] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend inputs [$iterm getNet] }
        }
    }
    foreach iterm [$net getITerms] {
        if {[is_antenna $iterm]} {
            lappend removed [[$iterm getInst] getName]
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    if {$driver ne "NULL"} {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    dict unset touched [$net getName]
    dict set gone $net 1
    odb::dbNet_destroy $net
    incr dead_nets
    foreach input $inputs {
        touch $input
        lappend old_nets $input
    }
}
puts "eco: [llength $removed] cells and $dead_nets nets swept"

# First places: each new cell among the cells that it connects to, and a
# new flip-flop beside what drives its D, as a pipeline register stands
proc pin_point {iterm} {
    set inst [$iterm getInst]
    if {[dict exists $::point $inst]} { return [dict get $::point $inst] }
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} { return {} }
    set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc spread {cells} {
    for {set round 0} {$round < $::eco_spread_rounds} {incr round} {
        foreach inst $cells {
            set xs {}
            set ys {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $::eco_spread_net_pins} continue
                foreach other [$net getITerms] {
                    if {[$other getInst] eq $inst} continue
                    set at [pin_point $other]
                    if {[llength $at]} {
                        lappend xs [lindex $at 0]
                        lappend ys [lindex $at 1]
                    }
                }
            }
            if {[llength $xs]} {
                dict set ::point $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
            }
        }
    }
}
set point {}
spread $added

# A new flip-flop then takes the place of the nearest flip-flop of its own
# unit, so that it stands among its unit's clock leaves, and the cone cells
# spread again around the flip-flops
set unit_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && $inst ni $added_registers} {
        dict lappend unit_flops [lindex [split [$inst getName] .] 0] $inst
    }
}
foreach inst $added_registers {
    lassign [dict get $point $inst] x y
    set best ""
    foreach flop [dict get $unit_flops [lindex [split [$inst getName] .] 0]] {
        lassign [pin_point [$flop findITerm CLK]] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $flop_x $flop_y]
            set best_distance $distance
        }
    }
    dict set point $inst $best
}
spread [lmap inst $added { expr {$inst in $added_registers ? [continue] : $inst} }]
foreach inst $added {
    if {![dict exists $point $inst]} {
        # Only large nets reach this cell: it goes among all that they reach
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set at [pin_point $other]
                if {[$other getInst] ne $inst && [llength $at]} {
                    lappend xs [lindex $at 0]
                    lappend ys [lindex $at 1]
                }
            }
        }
        if {![llength $xs]} { error "eco: [$inst getName] connects to no placed cell" }
        dict set point $inst [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
    lassign [dict get $point $inst] x y
    $inst setLocation [expr {int($x) - [[$inst getMaster] getWidth] / 2}] [expr {int($y) - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Tie pins: a tie cell of the right value nearby with room, else a new one
set tie_masters {1 sg13g2_tiehi 0 sg13g2_tielo}
set tie_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in [dict values $tie_masters]} { dict lappend tie_cells $master $inst }
}
set tie_count 0
foreach entry $tie_pins {
    lassign $entry iterm value
    lassign [pin_point $iterm] x y
    set master [dict get $tie_masters $value]
    set best ""
    set best_distance [expr {$tie_reach * $dbu}]
    foreach inst [expr {[dict exists $tie_cells $master] ? [dict get $tie_cells $master] : {}}] {
        set net [[driver_pin $inst] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] - 1 >= $tie_max_loads} continue
        lassign [$inst getLocation] tie_x tie_y
        set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set name "${eco_prefix}tie_[incr tie_count]"
        set tie [odb::dbInst_create $block [$db findMaster $master] $name]
        set best [odb::dbNet_create $block ${name}_net]
        [driver_pin $tie] connect $best
        $tie setLocation [expr {int($x)}] [expr {int($y)}]
        $tie setPlacementStatus PLACED
        lappend added $tie
        dict lappend tie_cells $master $tie
    }
    set hold [$best isDoNotTouch]
    $best setDoNotTouch 0
    $iterm connect $best
    $best setDoNotTouch $hold
    touch $best
}
puts "eco: [llength $tie_pins] tie pins, $tie_count new tie cells"

# New flip-flops: clock from an ungated clk leaf with room, scan enable and
# chain place from the nearest scan flip-flop
proc ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [expr {[$bterm getName] eq "clk"}] }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set master [[$driver getInst] getMaster]
        if {[$master getName] eq $::clock_gate_cell} { return 0 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} { return 0 }
        set net [$input getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

set leaves {}
set scan_masters [dict values $scan_twins]
set scan_flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters || $inst in $added_registers} continue
    lappend scan_flops $inst
    set clock [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$clock getName]]} { dict set leaves [$clock getName] [list $clock [ungated $clock]] }
}

# Chain record of the release. Names hold escaped brackets, so lines are
# split on spaces rather than read as lists.
set chains {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] \n] {
    set words [split [string trim $line] " "]
    if {[lindex $words 0] ne "chain"} continue
    dict set chains [lindex $words 1] [list [lindex $words 2] [lrange $words 4 end]]
}
close $file
if {![dict size $chains]} { error "eco: no chain in $::env(ECO_CHAINS)" }

proc chain_places {} {
    set ::chain_of {}
    dict for {chain entry} $::chains {
        set members [lindex $entry 1]
        set last [expr {[llength $members] - 1}]
        for {set index 0} {$index <= $last} {incr index} {
            dict set ::chain_of [lindex $members $index] [list $chain $index [expr {$index == $last}]]
        }
    }
}
chain_places
set added_names [lmap inst $added_registers { $inst getName }]

foreach inst $added_registers {
    lassign [dict get $point $inst] x y

    # Clock leaf
    set best ""
    set best_distance [expr {$eco_clock_reach * $dbu}]
    dict for {name entry} $leaves {
        lassign $entry net is_ungated
        if {!$is_ungated || [llength [$net getITerms]] - 1 >= $eco_fanout_limit} continue
        lassign [[[driver_of $net] getInst] getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set near {}
        dict for {name entry} $leaves {
            lassign $entry net is_ungated
            lassign [[[driver_of $net] getInst] getLocation] leaf_x leaf_y
            lappend near [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $name $is_ungated [llength [$net getITerms]]]
        }
        puts "eco: nearest leaves to $x $y: [lrange [lsort -real -index 0 $near] 0 5]"
        error "eco: no ungated clk leaf with room within $eco_clock_reach um of [$inst getName]"
    }
    [$inst findITerm CLK] connect $best
    touch $best

    # Scan: after the nearest scan flip-flop of a clk chain that has room,
    # or after the new flip-flops that already follow it. A chain has room
    # while it is shorter than the shortest clk chain and the spread that
    # the scan target allows.
    set lengths {}
    dict for {chain entry} $chains {
        if {[lindex $entry 0] eq "clk"} { dict set lengths $chain [llength [lindex $entry 1]] }
    }
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    set best ""
    set best_distance ""
    foreach flop $scan_flops {
        set name [$flop getName]
        if {![dict exists $chain_of $name] || [is_sync_first $flop]} continue
        lassign [dict get $chain_of $name] chain index last
        if {$last || [lindex [dict get $chains $chain] 0] ne "clk"} continue
        if {[dict get $lengths $chain] >= $shortest + $eco_chain_spread} continue
        lassign [$flop getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $flop
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "eco: no scan flip-flop to follow for [$inst getName]" }
    set enable [[$best findITerm SCE] getNet]
    [$inst findITerm SCE] connect $enable
    touch $enable

    lassign [dict get $chain_of [$best getName]] chain index
    lassign [dict get $chains $chain] root members
    while {[lindex $members $index+1] in $added_names} { incr index }
    set previous [$block findInst [lindex $members $index]]
    set successor [$block findInst [lindex $members $index+1]]
    # The new flip-flop takes the successor's scan input, hold buffers and all
    set previous_q [[$previous findITerm Q] getNet]
    set successor_scd [$successor findITerm SCD]
    set scan_net [$successor_scd getNet]
    set net $scan_net
    for {set depth 0} {$net ne $previous_q && $depth < 16} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    if {$net ne $previous_q} { error "eco: [$successor getName] does not follow [$previous getName] in chain $chain" }
    [$inst findITerm SCD] connect $scan_net
    $successor_scd disconnect
    $successor_scd connect [net_of [$inst findITerm Q]]
    touch $scan_net
    touch [[$inst findITerm Q] getNet]
    dict set chains $chain [list $root [linsert $members $index+1 [$inst getName]]]
    chain_places
    puts "eco: [$inst getName] in chain $chain after [$previous getName]"
}

# Chain record of the ECO
set file [open $out/scan_chains.txt w]
dict for {chain entry} $chains {
    lassign $entry root members
    puts $file "chain $chain $root [llength $members] [join $members " "]"
    puts "eco: chain $chain on $root, [llength $members] flip-flops"
}
close $file

# Legal places for the new cells alone: every start cell is locked
set held {}
foreach inst [$block getInsts] {
    if {$inst in $added} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement -verbose

# Start cells must stand where they stood
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y
    if {[list $x $y] ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} { incr moved }
}
if {$moved} { error "eco: $moved start cells moved or changed" }

# Every net with a changed pin is routed anew
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
detailed_route -output_drc $out/route_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
puts "eco: [drt::detailed_route_num_drvs] violations after detailed routing"
check_antennas -report_file $out/route_antennas.rpt

# Record: cells added and removed, nets routed again
set file [open $out/eco_record.txt w]
foreach inst $added { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
foreach name $removed { puts $file "removed $name" }
foreach name [lsort [dict keys $touched]] { puts $file "rerouted $name" }
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets routed again"

write_db $out/route.odb
write_def $out/route.def
write_verilog $out/route.v

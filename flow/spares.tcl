# Spare cells placed with the logic, after global placement and before the
# scan stitching, which takes their flip-flops into the chains

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set grid [expr {round($spare_grid * $dbu)}]
set reach [expr {round($spare_reach * $dbu)}]
set search [expr {round($spare_search * $dbu)}]

# Rows by their height, and the hard blockages (SRAM halos and the notch)
set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set blocked {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The SRAM columns with their channels, out to the halo on each side. The
# channels hold the SRAM capture and broadcast registers, whose read paths
# have about 0.2 ns to spare at 160 MHz. With eight clusters in them, clk's
# leaves in the window channel came 0.64 ns after the SRAM clock pins,
# against the 0.6 ns that the tree stage allows.
set halo [expr {round($macro_halo * $dbu)}]
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $columns [$box xMin]]} {
        lassign [dict get $columns [$box xMin]] low_x low_y high_x high_y
        dict set columns [$box xMin] [list $low_x [expr {min($low_y, [$box yMin])}] $high_x [expr {max($high_y, [$box yMax])}]]
    } else {
        dict set columns [$box xMin] [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
    }
}
lappend blocked {*}[dict values $columns]

# A box on rows and clear of blockages and other clusters: the orientation
# of each of its rows, or nothing
proc free_rows {x0 y0 x1 y1} {
    foreach box [concat $::blocked $::cluster_boxes] {
        lassign $box low_x low_y high_x high_y
        if {$x0 < $high_x && $low_x < $x1 && $y0 < $high_y && $low_y < $y1} { return {} }
    }
    set orients {}
    for {set y $y0} {$y < $y1} {incr y $::row_step} {
        set orient {}
        if {[dict exists $::spans $y]} {
            foreach span [dict get $::spans $y] {
                lassign $span low high row_orient
                if {$low <= $x0 && $x1 <= $high} { set orient $row_orient }
            }
        }
        if {$orient eq {}} { return {} }
        lappend orients $orient
    }
    return $orients
}

# Cell area by grid square, and the cells of each unit by grid square
proc take_area {box area} {
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $::grid}],[expr {([$box yMin] + [$box yMax]) / 2 / $::grid}]"
    if {[info exists ::occupied($key)]} { set ::occupied($key) [expr {$::occupied($key) + $area}] } else { set ::occupied($key) $area }
    return $key
}
set unit_table [concat $spare_units $spare_neighbours]
array set occupied {}
array set unit_cells {}
set unit_points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set key [take_area [$inst getBBox] [expr {double([$master getWidth]) * [$master getHeight]}]]
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit prefix clock} $unit_table {
        if {[string first $prefix $name] == 0} {
            if {[info exists unit_cells($unit,$key)]} { incr unit_cells($unit,$key) } else { set unit_cells($unit,$key) 1 }
            dict lappend unit_points $unit [$inst getLocation]
        }
    }
}
set unit_clock {}
foreach {unit prefix clock} $unit_table { dict set unit_clock $unit $clock }

# Cells of a unit within reach of a point, counted by grid square
proc cells_near {unit x y} {
    set count 0
    set steps [expr {int(ceil($::reach / $::grid))}]
    set column [expr {int($x) / $::grid}]
    set row [expr {int($y) / $::grid}]
    for {set i [expr {$column - $steps}]} {$i <= $column + $steps} {incr i} {
        for {set j [expr {$row - $steps}]} {$j <= $row + $steps} {incr j} {
            if {![info exists ::unit_cells($unit,$i,$j)]} continue
            if {hypot(($i + 0.5) * $::grid - $x, ($j + 0.5) * $::grid - $y) <= $::reach} {
                incr count $::unit_cells($unit,$i,$j)
            }
        }
    }
    return $count
}

# A unit's target: the middle of its cells near the square around which
# most of them lie
proc densest_point {unit} {
    set best -1
    foreach key [array names ::unit_cells $unit,*] {
        lassign [split [string range $key [string length $unit,] end] ,] i j
        set x [expr {$i * $::grid + $::grid / 2}]
        set y [expr {$j * $::grid + $::grid / 2}]
        set count [cells_near $unit $x $y]
        if {$count > $best} {
            set best $count
            set point [list $x $y]
        }
    }
    if {$best < 0} { error "spares: no cell of $unit" }
    lassign $point x y
    set xs {}
    set ys {}
    foreach point [dict get $::unit_points $unit] {
        lassign $point cell_x cell_y
        if {hypot($cell_x - $x, $cell_y - $y) <= $::reach} {
            lappend xs $cell_x
            lappend ys $cell_y
        }
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# Cells of one cluster: the gates' inputs and the flip-flops' data inputs
# tied low, their resets tied high, each tie cell with at most tie_max_loads
set flop_masters [dict values $scan_twins]
set members {}
set low_loads 0
set high_loads 0
foreach {cell count} $spare_cells {
    set master [$db findMaster $cell]
    for {set index 0} {$index < $count} {incr index} {
        lappend members $master [string map {sg13g2_ {}} $cell]_$index
    }
    if {$cell in $flop_masters} {
        incr low_loads $count
        incr high_loads $count
    } else {
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr low_loads $count }
        }
    }
}
foreach {cell loads} [list sg13g2_tielo $low_loads sg13g2_tiehi $high_loads] {
    set count [expr {($loads + $tie_max_loads - 1) / $tie_max_loads}]
    for {set index 0} {$index < $count} {incr index} {
        lappend members [$db findMaster $cell] [string map {sg13g2_ {}} $cell]_$index
    }
}

# Footprint: the cells side by side, in rows no wider than the setting
set footprint {}
set cursor 0
set rows 1
set width 0
foreach {master suffix} $members {
    if {$cursor && $cursor + [$master getWidth] > $spare_row_width * $dbu} {
        set cursor 0
        incr rows
    }
    lappend footprint $master $suffix $cursor [expr {$rows - 1}]
    incr cursor [$master getWidth]
    set width [expr {max($width, $cursor)}]
}
set height [expr {$rows * $row_step}]

# A place on free rows near a point, where the area taken already weighs
# against the distance: the cluster's lower left corner and the orientation
# of its rows. Places are tried a fifth of the grid apart.
proc free_place {x y} {
    set core $::core
    set step [expr {$::grid / 5}]
    set best {}
    for {set dy [expr {-$::search}]} {$dy <= $::search} {incr dy $::row_step} {
        set y0 [expr {[$core yMin] + ($y + $dy - $::height / 2 - [$core yMin]) / $::row_step * $::row_step}]
        for {set dx [expr {-$::search}]} {$dx <= $::search} {incr dx $step} {
            set x0 [expr {[$core xMin] + ($x + $dx - $::width / 2 - [$core xMin]) / $::site_step * $::site_step}]
            set distance [expr {hypot($x0 + $::width / 2 - $x, $y0 + $::height / 2 - $y)}]
            if {$distance > $::search} continue
            set orients [free_rows $x0 $y0 [expr {$x0 + $::width}] [expr {$y0 + $::height}]]
            if {![llength $orients]} continue
            set taken 0.0
            for {set i [expr {$x0 / $::grid}]} {$i <= ($x0 + $::width) / $::grid} {incr i} {
                for {set j [expr {$y0 / $::grid}]} {$j <= ($y0 + $::height) / $::grid} {incr j} {
                    if {[info exists ::occupied($i,$j)]} { set taken [expr {$taken + $::occupied($i,$j)}] }
                }
            }
            set cost [expr {$taken / (double($::grid) * $::grid) + $distance / $::search}]
            if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x0 $y0 $orients] }
        }
    }
    lrange $best 1 end
}

# One cluster at its place, tied and clocked. Its cells stand firm, on rows
# and sites of their own, so that the detailed placer moves the logic aside
# and setup repair does not move them (it took a free spare flip-flop 320 um
# away from its cluster).
set cluster_boxes {}
set clusters {}
set cluster_count {}
set spare_area 0.0
set spare_cell_count 0
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
proc add_cluster {unit x0 y0 orients} {
    set block [ord::get_db_block]
    dict incr ::cluster_count $unit
    set cluster ${unit}_[dict get $::cluster_count $unit]
    set clock_net [[$block findBTerm [dict get $::unit_clock $unit]] getNet]
    set low {}
    set high {}
    set ties {}
    foreach {master suffix offset row} $::footprint {
        set inst [odb::dbInst_create $block $master ${::spare_prefix}_${cluster}_$suffix]
        $inst setOrient [lindex $orients $row]
        $inst setLocation [expr {$x0 + $offset}] [expr {$y0 + $row * $::row_step}]
        $inst setPlacementStatus FIRM
        set ::spare_area [expr {$::spare_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        incr ::spare_cell_count
        set cell [$master getName]
        if {$cell in {sg13g2_tielo sg13g2_tiehi}} {
            lappend ties $inst
        } elseif {$cell in $::flop_masters} {
            lappend low [$inst findITerm D]
            lappend high [$inst findITerm RESET_B]
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SCE] connect $::scan_enable_net
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend low $iterm }
            }
        }
        take_area [$inst getBBox] [expr {double([$master getWidth]) * [$master getHeight]}]
    }

    # Tie nets of the cluster's own, held whole like the flow's other tie nets
    foreach tie $ties {
        set loads [expr {[[$tie getMaster] getName] eq "sg13g2_tielo" ? "low" : "high"}]
        set net [odb::dbNet_create $block [$tie getName]_net]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        foreach iterm [lrange [set $loads] 0 [expr {$::tie_max_loads - 1}]] { $iterm connect $net }
        $net setDoNotTouch 1
        set $loads [lrange [set $loads] $::tie_max_loads end]
    }
    if {[llength $low] || [llength $high]} { error "spares: $cluster has inputs left without a tie cell" }

    lappend ::cluster_boxes [list $x0 $y0 [expr {$x0 + $::width}] [expr {$y0 + $::height}]]
    set x [expr {($x0 + $::width / 2) / double($::dbu)}]
    set y [expr {($y0 + $::height / 2) / double($::dbu)}]
    lappend ::clusters [list $cluster $unit $x $y]
    return [list [expr {$x0 + $::width / 2}] [expr {$y0 + $::height / 2}]]
}

# Utilization of the L core after global placement: the die's L less the margins
set xs {}
set ys {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lappend xs [lindex $point 0]
    lappend ys [lindex $point 1]
}
lassign [lsort -integer -unique $xs] die_x corner_x die_width
lassign [lsort -integer -unique $ys] die_y corner_y die_height
set margin_x [expr {$margin_sites * $site_width * $dbu}]
set margin_y [expr {$margin_rows * $row_height * $dbu}]
set core_area [expr {(($die_width - 2 * $margin_x) * ($corner_y - 2 * $margin_y)
    + ($corner_x - 2 * $margin_x) * ($die_height - $corner_y)) / $dbu / $dbu}]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# A cluster at each unit
set centres {}
foreach {unit prefix clock} $spare_units {
    lassign [densest_point $unit] x y
    set place [free_place $x $y]
    # A unit whose densest cells sit in an SRAM channel, which holds no
    # cluster, gets the nearest free rows at twice the distance
    if {![llength $place]} {
        set search [expr {2 * $search}]
        set place [free_place $x $y]
        set search [expr {$search / 2}]
        puts [format "spares: %s's densest cells at (%.1f, %.1f) um have no free rows within %s um, searched twice as far" \
            $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $spare_search]
    }
    if {![llength $place]} {
        error [format "spares: no free place within %s um of %s's cells, densest at (%.1f, %.1f) um" \
            [expr {2 * $spare_search}] $unit [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
    lappend centres [add_cluster $unit {*}$place]
}

# Covering clusters: grid points on free rows among the logic, taken
# greedily by how many points of the square of the pitch around them no
# cluster covers yet, down to the least share of a square, or further while
# there are fewer than the least number of clusters. Points with few cells
# are left out: clusters in the
# empty band north of the guides stretched clk's tree over it and raised its
# mean latency by 0.3 ns.
set half [expr {int($spare_pitch / $spare_grid / 2)}]
set least_logic [expr {$spare_least_logic * $grid * $grid}]
set points {}
for {set i [expr {[$core xMin] / $grid}]} {$i * $grid < [$core xMax]} {incr i} {
    for {set j [expr {[$core yMin] / $grid}]} {$j * $grid < [$core yMax]} {incr j} {
        if {![info exists occupied($i,$j)] || $occupied($i,$j) < $least_logic} continue
        set x [expr {$i * $grid + $grid / 2}]
        set y [expr {[$core yMin] + ($j * $grid + $grid / 2 - [$core yMin]) / $row_step * $row_step}]
        if {[llength [free_rows $x $y [expr {$x + $site_step}] [expr {$y + $row_step}]]]} { dict set points $i,$j 1 }
    }
}
proc cover {x y} {
    set i [expr {int($x / $::grid)}]
    set j [expr {int($y / $::grid)}]
    for {set a [expr {$i - $::half}]} {$a <= $i + $::half} {incr a} {
        for {set b [expr {$j - $::half}]} {$b <= $j + $::half} {incr b} { dict unset ::points $a,$b }
    }
}
foreach centre $centres { cover {*}$centre }
set least [expr {$spare_least_cover * (2 * $half + 1) * (2 * $half + 1)}]
while {[dict size $points]} {
    set best 0
    dict for {key -} $points {
        lassign [split $key ,] i j
        set count 0
        for {set a [expr {$i - $half}]} {$a <= $i + $half} {incr a} {
            for {set b [expr {$j - $half}]} {$b <= $j + $half} {incr b} {
                if {[dict exists $points $a,$b]} { incr count }
            }
        }
        if {$count > $best} {
            set best $count
            set chosen [list $i $j]
        }
    }
    if {$best < $least && [llength $::clusters] >= $spare_least_clusters} break
    lassign $chosen i j
    set x [expr {$i * $grid + $grid / 2}]
    set y [expr {$j * $grid + $grid / 2}]
    cover $x $y
    set place [free_place $x $y]
    if {![llength $place]} continue
    lassign $place x0 y0
    set unit {}
    set most 0
    foreach {name prefix clock} $unit_table {
        set count [cells_near $name [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]]
        if {$count > $most} {
            set most $count
            set unit $name
        }
    }
    if {$unit eq {}} continue
    cover {*}[add_cluster $unit {*}$place]
}

# Count by unit, for the log and the run record
set record [open $out/spares.txt w]
puts $record "# Spare clusters of the placed block, written by the spare stage (flow/spares.tcl)"
foreach cluster $clusters {
    lassign $cluster name unit x y
    set line [format "cluster %s unit %s clock %s at %.1f %.1f um" $name $unit [dict get $unit_clock $unit] $x $y]
    puts $record $line
    puts "spares: $line"
}
dict for {unit count} $cluster_count {
    puts $record "unit $unit clusters $count"
    puts "spares: $unit $count"
}
set summary [format "%d clusters, %d cells with their tie cells, %.0f um2, utilization of the L core %.2f%% after global placement and %.2f%% with them" \
    [llength $clusters] $spare_cell_count $spare_area [expr {100 * $cell_area / $core_area}] \
    [expr {100 * ($cell_area + $spare_area) / $core_area}]]
puts $record "total $summary"
close $record
puts "spares: $summary"
if {[llength $clusters] < $spare_least_clusters} { error "spares: [llength $clusters] clusters, fewer than $spare_least_clusters" }

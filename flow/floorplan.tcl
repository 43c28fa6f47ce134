# Floorplan: L outline, SRAMs, pins and scan flip-flops

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads

read_views
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_constraints $func_sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Area to place
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twins $name]} { set master [$db findMaster [dict get $scan_twins $name]] }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
puts [format "floorplan: cells %.0f um2 (flip-flops as scan flip-flops), macros %.0f um2" $cell_area $macro_area]
puts [format "floorplan: L core for %.0f%% utilization: %.0f um2" [expr {100 * $target_utilization}] $core_area]

proc snap {value step} { expr {ceil($value / $step - 1e-9) * $step} }
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# SRAMs by master and instance path, as synthesis names them
proc find_macro {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::sram_masters && [string map {\\ {}} [$inst getName]] eq $path} { return $inst }
    }
    error "floorplan: no SRAM $path"
}
set margin_x [expr {$margin_sites * $site_width}]
set margin_y [expr {$margin_rows * $row_height}]

# West leg: the SRAM column from the south edge sets the height of the south
# leg, whose inner corner lies in the middle of the window buffers' channel.
set y $margin_y
set placements {}
foreach {path facing} $west_column {
    set inst [find_macro $path]
    lassign [macro_size $inst] width height
    set orient [expr {$facing eq "up" ? "MX" : "R0"}]
    lappend placements $inst $y $orient
    set y [expr {$y + $height}]
    if {$path eq "u_window_a.u_macro"} {
        set corner_y [snap [expr {$y + $window_channel / 2}] $row_height]
        set y [snap [expr {$y + $window_channel}] $row_height]
    } elseif {$facing eq "up"} {
        set y [snap [expr {$y + $bank_channel}] $row_height]
    } else {
        set y [snap [expr {$y + $macro_halo}] $row_height]
    }
}
set south_leg [expr {$corner_y + $margin_y}]
set west_leg [snap $south_leg $site_width]
lassign [macro_size [find_macro u_window_a.u_macro]] column_width
puts [format "floorplan: south leg %.2f um (SRAM column to the window channel), west leg %.2f um, %.2f um of it beside the SRAM column" \
    $south_leg $west_leg [expr {$west_leg - 2 * $margin_x - $column_width}]]

# Square bounding box whose L core would hold the area at the target. The
# outline was frozen with the RTL, so the block keeps it and the utilization
# follows the cells.
set leg_y [expr {$south_leg - 2 * $margin_y}]
set leg_x [expr {$west_leg - 2 * $margin_x}]
set side [expr {($core_area + 2 * $margin_x * $leg_y + $leg_x * $south_leg) / ($leg_y + $leg_x)}]
puts [format "floorplan: the target gives a bounding box of %.2f x %.2f um" [snap $side $site_width] [snap $side $row_height]]
lassign $frozen_outline width height
set die [list 0 0 $width 0 $width $south_leg $west_leg $south_leg $west_leg $height 0 $height]
set core [list $margin_x $margin_y [expr {$width - $margin_x}] $margin_y \
    [expr {$width - $margin_x}] [expr {$south_leg - $margin_y}] [expr {$west_leg - $margin_x}] [expr {$south_leg - $margin_y}] \
    [expr {$west_leg - $margin_x}] [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]
set l_area [expr {($width - 2 * $margin_x) * $leg_y + $leg_x * ($height - $south_leg)}]
puts [format "floorplan: bounding box %.2f x %.2f um, notch %.2f x %.2f um (%.0f%% of the box)" $width $height \
    [expr {$width - $west_leg}] [expr {$height - $south_leg}] \
    [expr {100 * ($width - $west_leg) * ($height - $south_leg) / ($width * $height)}]]
puts [format "floorplan: L core %.0f um2, utilization %.1f%%" $l_area [expr {100 * ($cell_area + $macro_area) / $l_area}]]

initialize_floorplan -site $site -die_area $die -core_area $core

# Tracks on the cells' grid, which the kit's own pitches miss
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# SRAMs: the west column set back from the leg's inner edge by the passage,
# the plane buffer and field memory east of it on the south edge, all pins
# facing the logic
set column_x [expr {floor(($west_leg - $margin_x - $column_width - $east_passage) / $site_width) * $site_width}]
puts [format "floorplan: SRAM column from x = %.2f um, %.2f um strip to its west, %.2f um passage to its east" \
    $column_x [expr {$column_x - $margin_x}] [expr {$west_leg - $margin_x - $column_x - $column_width}]]
foreach {inst y orient} $placements {
    place_macro -macro_name [$inst getName] -location [list $column_x $y] -orientation $orient -exact
}
set x [expr {$column_x + [snap [expr {$column_width + $memory_gap}] $site_width]}]
set y $margin_y
foreach {path facing} $south_column {
    set inst [find_macro $path]
    lassign [macro_size $inst] macro_width macro_height
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [expr {$facing eq "up" ? "MX" : "R0"}] -exact
    set y [snap [expr {$y + $macro_height + $memory_channel}] $row_height]
    set stream_x [expr {$x + $macro_width + $macro_halo}]
}

# Halos: cells keep 40 um from the closed sides and a narrow gap from the pin
# edge. A halo is clipped to the core, and to the west leg above the inner corner.
set core_box [$block getCoreArea]
set inner_x [expr {round(($west_leg - $margin_x) * $dbu)}]
set inner_y [expr {round(($south_leg - $margin_y) * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]
set pin_gap [expr {round($pin_edge_gap * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set pins_up [expr {[$inst getOrient] eq "MX"}]
    set low_x [expr {max([$box xMin] - $halo, [$core_box xMin])}]
    set low_y [expr {max([$box yMin] - ($pins_up ? $halo : $pin_gap), [$core_box yMin])}]
    set high_x [expr {min([$box xMax] + $halo, [$core_box xMax])}]
    set high_y [expr {min([$box yMax] + ($pins_up ? $pin_gap : $halo), [$core_box yMax])}]
    if {$low_y >= $inner_y} { set high_x [expr {min($high_x, $inner_x)}] }
    odb::dbBlockage_create $block $low_x $low_y $high_x $high_y
}
cut_rows -halo_width_x $macro_halo -halo_width_y $pin_edge_gap

# Notch keep-out: no wire of any layer within 5 um of the notch edges
set keepout [expr {round($notch_keepout * $dbu)}]
set corner_x [expr {round($west_leg * $dbu)}]
set corner_y [expr {round($south_leg * $dbu)}]
foreach layer [[$db getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [expr {$corner_x - $keepout}] [expr {$corner_y - $keepout}] \
        [expr {$corner_x}] [expr {round($height * $dbu)}]
    odb::dbObstruction_create $block $layer [expr {$corner_x - $keepout}] [expr {$corner_y - $keepout}] \
        [expr {round($width * $dbu)}] [expr {$corner_y}]
}

# Pins by interface: clocks, resets, DMA and AXI on the west edge facing the
# west strip, test ports on the south edge under the west strip, the stream
# and interrupt on the south edge east of the field memory
proc port_bits {names} {
    set bits {}
    foreach name $names {
        set ports [get_ports -quiet $name]
        if {![llength $ports]} { set ports [lsort -dictionary [get_full_name [get_ports $name\[*\]]]] }
        foreach port $ports { lappend bits [get_full_name $port] }
    }
    return $bits
}
proc place_edge {names edge layer low high} {
    set bits [port_bits $names]
    set step [expr {($high - $low) / max(1, [llength $bits] - 1)}]
    set least [expr {$::pin_pitch_tracks * ($edge eq "west" ? $::track_pitch_y : $::track_pitch_x)}]
    if {$step < $least} { error "pins: [llength $bits] pins do not fit the $edge edge from $low to $high um" }
    set pitch [expr {$edge eq "west" ? $::track_pitch_y : $::track_pitch_x}]
    set at $low
    foreach bit $bits {
        set on_track [expr {round($at / $pitch) * $pitch}]
        set location [expr {$edge eq "west" ? [list 0 $on_track] : [list $on_track 0]}]
        place_pin -pin_name $bit -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}
set strip_low [expr {$margin_x + 4}]
set strip_high [expr {$column_x - $macro_halo}]
place_edge $west_pins west $west_pin_layer [expr {$margin_y + 10}] [expr {$south_leg - $margin_y - 10}]
place_edge $south_test_pins south $south_pin_layer $strip_low $strip_high
place_edge $south_stream_pins south $south_pin_layer $stream_x [expr {min($stream_x + 240, $width - $margin_x - 10)}]

# SRAM placement must be legal: inside the core, on the grid, apart by a halo
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "macro $name lies outside the core"
    }
    if {[$box xMax] > $corner_x - $keepout && [$box yMax] > $corner_y - $keepout} {
        error "macro $name reaches into the notch keep-out"
    }
    if {([$box xMin] - [$core_box xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core_box yMin]) % round($row_height * $dbu)} {
        error "macro $name is off the placement grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set apart [expr {max([[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax], \
            [[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax])}]
        if {$apart < $halo - 1} { error "macros $name and [$other getName] are [expr {$apart / double($dbu)}] um apart" }
    }
}

swap_scan_flops

# SRAM capture registers in two rows along the pin edge, each in front of its
# pin, since an SRAM read leaves about 1.2 ns for the wire to its register
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set scan_masters [dict values $scan_twins]
foreach macro $macros {
    set box [$macro getBBox]
    set pins_up [expr {[$macro getOrient] eq "MX"}]
    set captures {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D" && [[[$load getInst] getMaster] getName] in $scan_masters} {
                lappend captures [list [lindex [$iterm getAvgXY] 1] [$load getInst]]
            }
        }
    }
    if {$pins_up} {
        set first_row [expr {[$core_box yMin] + int(ceil(double([$box yMax] + $pin_gap - [$core_box yMin]) / $row_dbu)) * $row_dbu}]
        set rows [list $first_row [expr {$first_row + $row_dbu}]]
    } else {
        set first_row [expr {[$core_box yMin] + int(floor(double([$box yMin] - $pin_gap - [$core_box yMin]) / $row_dbu)) * $row_dbu - $row_dbu}]
        set rows [list $first_row [expr {$first_row - $row_dbu}]]
    }
    set cursor [list [$box xMin] [$box xMin]]
    set index 0
    foreach capture [lsort -integer -index 0 $captures] {
        lassign $capture pin_x inst
        set row [expr {$index % 2}]
        set cell_width [[$inst getMaster] getWidth]
        set x [expr {max([lindex $cursor $row], $pin_x - $cell_width / 2)}]
        set x [expr {[$core_box xMin] + int(ceil(double($x - [$core_box xMin]) / $site_dbu)) * $site_dbu}]
        set y [lindex $rows $row]
        set orient [expr {(($y - [$core_box yMin]) / $row_dbu) % 2 ? "MX" : "R0"}]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        lset cursor $row [expr {$x + $cell_width}]
        incr index
    }
    puts "capture: [llength $captures] registers at the pins of [$macro getName]"
}

# Placement guides, after the scan swap, which makes the flip-flops anew.
# Capture registers stay at their SRAM's pins.
proc box_of {path} { [find_macro $path] getBBox }
set areas [dict create \
    west_north [list up [$core_box xMin] [expr {[[box_of u_window_b.u_macro] yMax] + $halo}] $inner_x [$core_box yMax]] \
    north_far [list up [$core_box xMin] above $inner_x [$core_box yMax]] \
    south_leg [list right [expr {[[box_of u_window_a.u_macro] xMax] + $halo}] [expr {[[box_of u_field_sram.u_macro] yMax] + $halo}] \
        [$core_box xMax] $inner_y]]
set members {}
foreach {prefix area} $guides {
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
            dict lappend members $area $inst
            incr count
        }
    }
    if {!$count} { error "guides: no cell under $prefix" }
}
dict for {area insts} $members {
    set need 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set need [expr {$need + double([$master getWidth]) * [$master getHeight] / $guide_density}]
    }
    lassign [dict get $areas $area] grow low_x low_y high_x high_y
    if {$low_y eq "above"} { set low_y $guide_top }
    if {$grow eq "up"} {
        set high_y [expr {min($high_y, $low_y + round($need / ($high_x - $low_x) / $row_height / $dbu) * round($row_height * $dbu))}]
        set guide_top $high_y
    } else {
        set high_x [expr {min($high_x, $low_x + round($need / ($high_y - $low_y) / $site_width / $dbu) * round($site_width * $dbu))}]
    }
    set share [expr {$need / (double($high_x - $low_x) * ($high_y - $low_y))}]
    puts [format "guides: %d cells in %s, %.0f x %.0f um, %.0f%% of the guide density" [llength $insts] $area \
        [expr {($high_x - $low_x) / double($dbu)}] [expr {($high_y - $low_y) / double($dbu)}] [expr {100 * $share}]]
    if {$share > 1.25} { error "guides: $area is too small for its cells" }
    set region [odb::dbRegion_create $block $area]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $low_x $low_y $high_x $high_y
    set group [odb::dbGroup_create $region $area]
    foreach inst $insts { $group addInst $inst }
}

# The rest of the west leg north of the guides, soft, so that the clock tree
# and repair buffers of the guided cells may still stand in it
set blockage [odb::dbBlockage_create $block [$core_box xMin] $guide_top $inner_x [$core_box yMax]]
$blockage setSoft
puts [format "guides: soft blockage north of %.0f um" [expr {$guide_top / double($dbu)}]]

write_db $out/floorplan.odb
write_def $out/floorplan.def

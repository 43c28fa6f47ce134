# Timing repair of the ECO on its extracted wires, with every start cell
# held as it is: repair may add buffers and size the ECO's own cells only

source flow/settings.tcl
source eco/settings.tcl
set_thread_count $threads

read_corner_views
read_db $out/route.odb
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Cells that the ECO added, from its record
set added {}
set file [open $out/eco_record.txt]
foreach line [split [read $file] \n] {
    set words [split $line " "]
    if {[lindex $words 0] eq "added"} { dict set added [lindex $words 1] 1 }
}
close $file
if {![dict size $added]} { error "eco repair: the record lists no added cell" }

# Start cells are held: no size change, no move
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $added [$inst getName]] || [$inst isDoNotTouch]} continue
    $inst setDoNotTouch 1
    lappend held $inst
}

proc placement_record {block} {
    set record {}
    foreach inst [$block getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}
proc pin_record {block} {
    set record {}
    foreach net [$block getNets] {
        dict set record [$net getName] [llength [$net getITerms]]
    }
    return $record
}

read_corner_parasitics $out/route.spef
report_corner_slacks before_repair

remove_fillers
set before [placement_record $block]
set pins_before [pin_record $block]
global_route -start_incremental
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_design -slew_margin $slew_margin
repair_timing -hold -hold_margin $hold_margin

set locked {}
foreach inst $held {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach inst $held { $inst setDoNotTouch 0 }

# Each net on a new, moved or resized cell, or with pins gained or lost, is
# routed anew
set touched {}
set new_cells 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] == [llength [$net getITerms]])} continue
    dict set touched $name $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    if {![dict exists $before $name]} { incr new_cells }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco repair: $new_cells cells added, [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file $out/repair_congestion.rpt
detailed_route -output_drc $out/repair_drc.rpt -or_seed $route_seed \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1]
puts "eco repair: [drt::detailed_route_num_drvs] router violations"

filler_placement $fill_cells
global_connect
check_placement -verbose

# Record of the repair, beside the ECO's
set file [open $out/repair_record.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        puts $file "added $name [[$inst getMaster] getName]"
    } elseif {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        puts $file "resized $name [lindex [dict get $before $name] 0] [[$inst getMaster] getName]"
    }
}
foreach name [lsort [dict keys $touched]] { puts $file "rerouted $name" }
close $file

write_db $out/repair.odb
write_def $out/repair.def
write_verilog $out/repair.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $out/repair.spef
read_corner_parasitics $out/repair.spef
report_corner_slacks after_repair

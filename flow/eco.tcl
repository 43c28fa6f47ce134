# Timing repair of a routed block on its extracted wires, then an incremental
# route of what changed: the flow's repair after routing (route.odb to
# repair.odb) and the ECO on the final block (final.odb to eco.odb)

source flow/settings.tcl
set_thread_count $threads
set from $::env(REPAIR_FROM)
set to $::env(REPAIR_TO)

read_corner_views
read_db $out/$from.odb
set ::clock_tree_built 1
read_constraints $func_sdc
unset_case_analysis [get_ports $scan_enable_port]
set_false_path -setup -from [get_ports $scan_enable_port]
set_dont_use $repair_dont_use
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Cells with their places, and nets with their pin counts, before the edits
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

# Parasitics from an extraction in a session of its own: one here would
# drop the router's metal patches before the database is written
read_corner_parasitics $out/$from.spef
report_corner_slacks before_$to

# Fill comes out so that new and resized cells find room
remove_fillers
set before [placement_record $block]
set pins_before [pin_record $block]
global_route -start_incremental

# Buffers and inverters on a tie cell's net drive constants, which the timer
# gives no slew, so repair never sizes them. Sign-off times them, and found a
# buf_1 on the tied BIST pins of a tile bank at 0.53 ns. Each gets drive 4,
# but for the spare cells, which are held as placed.
set constant_drivers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_[12]$} $master]} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster [regsub {_[12]$} $master _4]]
            incr constant_drivers
        }
    }
}
puts "$to: $constant_drivers drivers of constant nets sized to drive 4"
repair_design_all_nets
repair_timing -setup -setup_margin 0
repair_design_all_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Each net on a new, moved or resized cell, or with pins gained or lost, is
# routed anew
set touched {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $pins_before $name] && [dict get $pins_before $name] == [llength [$net getITerms]])} continue
    dict set touched $name $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "$to: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/${to}_drc.rpt -or_seed $route_seed

filler_placement $fill_cells
global_connect
check_placement -verbose
puts "$to: [drt::detailed_route_num_drvs] router violations"

write_db $out/$to.odb
write_def $out/$to.def
write_verilog $out/$to.v

extract_parasitics -ext_model_file $rcx_rules
write_spef $out/$to.spef
read_corner_parasitics $out/$to.spef
report_corner_slacks after_$to

# Placement and scan chains

source flow/settings.tcl
source flow/scan.tcl
set_thread_count $threads

read_views
read_db $out/grid.odb
read_constraints $func_sdc
set_routing_layers -signal $signal_layers

# Tie nets are held whole through placement and repair. Synthesis gives one
# tie cell to thousands of reset pins, and the timing-driven placer and setup
# repair would rebuffer such a constant net, which they never time, into deep
# strings of small buffers and inverters far over the transition limit.
set block [ord::get_db_block]
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[tie_output $inst] getNet]
    if {$net ne "NULL" && ![llength [$net getBTerms]]} { $net setDoNotTouch 1 }
}

global_placement -timing_driven -density $place_density
source flow/spares.tcl
stitch_scan_chains $out/scan_chains.txt
global_connect

# Each tie cell then gets at most eight loads, the Liberty fan-out limit,
# all within a short reach, and stands among them. Loads are taken in strips
# of the core, from south to north within a strip.
set tie_count 0
set dbu [$block getDbUnitsPerMicron]
set strip [expr {$tie_strip_width * $dbu}]
set reach [expr {$tie_reach * $dbu}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_tie* [$master getName]]} continue
    set output [tie_output $inst]
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list [expr {$x / $strip}] $y $x $iterm]
    }
    if {[llength $loads] <= $tie_max_loads} continue
    $net setDoNotTouch 0
    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 [lsort -integer -index 1 $loads]] {
        lassign $load - y x
        if {[llength $group]} {
            lassign [lindex $group 0] - first_y first_x
            if {[llength $group] == $tie_max_loads || abs($x - $first_x) + abs($y - $first_y) > $reach} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    lappend groups $group
    foreach group $groups {
        set name "[$inst getName]_tie_$tie_count"
        set tie [odb::dbInst_create $block $master $name]
        set tie_net [odb::dbNet_create $block "${name}_net"]
        set xs {}
        set ys {}
        foreach load $group {
            lassign $load - y x iterm
            lappend xs $x
            lappend ys $y
            $iterm disconnect
            $iterm connect $tie_net
        }
        [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
        $tie_net setDoNotTouch 1
        $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $tie setPlacementStatus PLACED
        incr tie_count
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}
puts "place: $tie_count tie cells among their loads"
global_connect

# Spare gates and their tie cells are held from here on, so that repair
# neither sizes nor removes them. The spare flip-flops stay free, since the
# clock tree builder moves every register onto a leaf buffer.
set held 0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [[$inst getMaster] getName] ni [dict values $scan_twins]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "place: $held spare gates and tie cells held"

# The guides have done their work once the cells are placed. They come off
# here, since the detailed placer keeps every cell outside a guide out of its
# area, the repair and clock tree buffers of the guided cells too.
set block [ord::get_db_block]
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# A buffer at every port that switches, then buffering for slew,
# capacitance, fan-out and long wires. The scan enable and test mode are held
# by case analysis but still need their buffer trees.
buffer_ports
estimate_parasitics -placement
repair_design -case_ports -slew_margin $slew_margin
detailed_placement

# Sizing and buffering of late paths, with ideal clocks. Rebuffering can
# leave drivers over the transition limit, so design repair runs again.
estimate_parasitics -placement
repair_timing -setup
repair_design_all_nets
detailed_placement
check_placement -verbose

check_constrained
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $out/place_paths.txt

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

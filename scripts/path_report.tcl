# Stall and broadcast paths of the routed block at one corner

source flow/settings.tcl
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Design and parasitics at this corner alone
foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
foreach lib [set [lindex [split $corner _] 0]_libs] { read_liberty $lib }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

# Constraints after the clock tree, with propagated clocks
set ::clock_tree_built 1
source $func_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The constraints set port loads after the timer has reduced the nets, which
# it takes up only from a fresh read of the parasitics
read_spef $::env(TIMING_SPEF)

# Pins that the parasitics leave out, which no reported path may pass
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    if {[string match " *" $line]} { dict set unannotated [string trim $line] 1 }
}

# Path exceptions as the timer holds them
write_sdc -no_timestamp $report_dir/constraints_$corner.sdc
set file [open $report_dir/constraints_$corner.sdc]
set constraints [read $file]
close $file
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
    set_disable_timing set_data_check set_sense}
set exceptions [regexp -all -inline -line "^(?:[join $exception_commands |])\\M.*$" $constraints]
set modes [regexp -all -inline -line {^set_case_analysis.*$} $constraints]

set failures {}
set rows {}
set path_file $report_dir/paths_$corner.rpt
file delete $path_file

# Worst setup and hold slack of the paths that the options select, and the
# number of endpoints reached out of those named
proc report_group {name options expected} {
    foreach {option objects} $options {
        if {![llength $objects]} {
            lappend ::failures "$name: $option matches nothing"
            lappend ::rows [list $name {} {} 0/$expected]
            return
        }
    }
    set endpoints {}
    set slacks {}
    set bare {}
    foreach side {max min} {
        set ends [find_timing_paths -path_delay $side {*}$options -group_path_count 1000000 -endpoint_path_count 1]
        set worst {}
        foreach end $ends {
            if {$side eq "max"} { dict set endpoints [get_full_name [get_property $end endpoint]] 1 }
            set slack [get_property $end slack]
            if {$worst eq {} || $slack < $worst} { set worst $slack }
            foreach point [get_property $end points] {
                set pin [get_full_name [get_property $point pin]]
                if {[dict exists $::unannotated $pin]} { dict set bare $pin 1 }
            }
        }
        lappend slacks $worst
        report_checks -path_delay $side {*}$options -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::path_file
    }
    lassign $slacks setup hold
    if {[dict size $bare]} {
        lappend ::failures "$name: [dict size $bare] pins on its paths without parasitics, such as [join [lrange [dict keys $bare] 0 2] {, }]"
    }
    lappend ::rows [list $name $setup $hold "[dict size $endpoints]/$expected"]
    if {$expected == 0 || [dict size $endpoints] < $expected} {
        lappend ::failures "$name: [dict size $endpoints] of $expected endpoints reached"
    }
    foreach {check slack} [list setup $setup hold $hold] {
        if {$slack eq {}} {
            lappend ::failures "$name: no $check path"
        } elseif {$slack < 0} {
            lappend ::failures "$name: $check slack [format %.3f $slack] ns"
        }
    }
}

# Stall: the register to the clock gates of the array side and to the
# window buffers' enables
set stall [get_cells u_stall.stall_q*]
if {[llength $stall] != 1} { lappend failures "stall: [llength $stall] stall_q registers" }
set gates [get_cells -filter "ref_name == $clock_gate_cell" {u_array.* u_feed.*}]
set lane_gates {}
set other_gates {}
foreach pin [get_pins -of_objects $gates -filter "lib_pin_name == GATE"] {
    if {[string match *.u_lane.* [get_full_name $pin]]} { lappend lane_gates $pin } else { lappend other_gates $pin }
}
report_group "stall to lane gates" [list -from $stall -to $lane_gates] [llength $lane_gates]
report_group "stall to feed and drain gates" [list -from $stall -to $other_gates] [llength $other_gates]
set enables [get_pins -quiet {u_window_a.u_macro/A_MEN u_window_a.u_macro/A_REN u_window_b.u_macro/A_MEN u_window_b.u_macro/A_REN}]
report_group "stall to window enables" [list -from $stall -to $enables] [llength $enables]

# Broadcast, edge by edge
set outputs [get_pins -quiet u_window_a.u_macro/A_DOUT*]
set words [get_pins -quiet u_feed.bcast_word_q*/D]
report_group "broadcast edge 1" [list -through $outputs -to $words] [llength $words]
set pixels [get_pins -quiet u_feed.bcast_pixel_q*/D]
report_group "broadcast edge 2" [list -from [get_cells -quiet u_feed.bcast_word_q*] -to $pixels] [llength $pixels]
set legs [get_pins -quiet u_feed.bcast_leg_q*/D]
report_group "broadcast edge 3" [list -from [get_cells -quiet u_feed.bcast_pixel_q*] -to $legs] [llength $legs]
set products [get_pins -quiet u_array.*.u_lane.product_q*/D]
report_group "broadcast edge 4" [list -from [get_cells -quiet u_feed.bcast_leg_q*] -to $products] [llength $products]

# Edge 1 passes buffers and inverters alone, from the SRAM output to the
# word register. Each search frees the paths of the one before, so edge 1 is
# searched again here.
set worst_cells {}
set worst_slack {}
foreach end [find_timing_paths -through $outputs -to $words -group_path_count 1000000 -endpoint_path_count 1] {
    set cells {}
    foreach point [lrange [get_property $end points] 1 end-1] {
        set instance [[get_property $point pin] instance]
        set cell [get_property $instance ref_name]
        if {![get_property $instance is_buffer] && ![get_property $instance is_inverter]} {
            lappend failures "broadcast edge 1: logic cell [get_full_name $instance] ($cell)"
        }
        dict set cells [get_full_name $instance] $cell
    }
    if {$worst_slack eq {} || [get_property $end slack] < $worst_slack} {
        set worst_slack [get_property $end slack]
        set worst_cells [dict values $cells]
    }
}

# Results
puts ""
puts [format "%-30s %-16s %10s %10s %10s" group corner "setup ns" "hold ns" endpoints]
foreach row $rows {
    lassign $row name setup hold endpoints
    set setup [if {$setup eq {}} { list none } { format %.3f $setup }]
    set hold [if {$hold eq {}} { list none } { format %.3f $hold }]
    puts [format "%-30s %-16s %10s %10s %10s" $name $corner $setup $hold $endpoints]
}
puts ""
puts "broadcast edge 1, cells on the worst setup path: [expr {[llength $worst_cells] ? [join $worst_cells {, }] : {none}}]"
puts "path exceptions in the constraints: [expr {[llength $exceptions] ? [llength $exceptions] : {none}}]"
foreach line $exceptions { puts "  $line" }
puts "case analysis of the functional mode: [expr {[llength $modes] ? [join $modes {; }] : {none}}]"
puts "worst paths: $path_file"
if {[llength $exceptions]} { lappend failures "the constraints hold [llength $exceptions] path exceptions" }

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "path report $corner: FAIL"
    exit 1
}
puts "path report $corner: PASS"
exit 0

# Capture and shift in the shift mode's constraints, at one corner. The
# constraints leave scan_en free, so sign-off's figures cover both. Here
# scan_en is also held low (capture) and high (shift), with the paths from
# scan_en itself and from the resets. The kit's scan flip-flops carry their
# data and scan-data checks with no condition, so both are timed whatever
# scan_en holds, and the held states differ only at the clock gates and on
# scan_en's own paths.

source flow/settings.tcl
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
foreach lib [set [lindex [split $corner _] 0]_libs] { read_liberty $lib }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
source $shift_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $::env(TIMING_SPEF)

set failures {}
set rows {}
set path_file $report_dir/capture_$corner.rpt
file delete $path_file

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return {} }
    return [get_property [lindex $ends 0] slack]
}

proc report_state {name args} {
    set setup [worst max {*}$args]
    set hold [worst min {*}$args]
    lappend ::rows [list $name $setup $hold]
    foreach {check slack} [list setup $setup hold $hold] {
        if {$slack eq {}} {
            lappend ::failures "$name: no $check path"
        } elseif {$slack < 0} {
            lappend ::failures "$name: $check slack [format %.3f $slack] ns"
        }
    }
    foreach side {max min} {
        report_checks -path_delay $side {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $::path_file
    }
}

# As sign-off times the mode
report_state "scan_en free"
report_state "scan_en free, from scan_en" -from [get_ports scan_en]

# Capture
set_case_analysis 0 [get_ports scan_en]
report_state "capture (scan_en 0)"
report_state "capture, from the resets" -from [get_ports {rst_n axi_rst_n}]

# Shift
set_case_analysis 1 [get_ports scan_en]
report_state "shift (scan_en 1)"

puts ""
puts [format "%-32s %-16s %10s %10s" state corner "setup ns" "hold ns"]
foreach row $rows {
    lassign $row name setup hold
    set setup [if {$setup eq {}} { list none } { format %.3f $setup }]
    set hold [if {$hold eq {}} { list none } { format %.3f $hold }]
    puts [format "%-32s %-16s %10s %10s" $name $corner $setup $hold]
}
puts "worst paths: $path_file"

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "capture report $corner: FAIL"
    exit 1
}
puts "capture report $corner: PASS"
exit 0

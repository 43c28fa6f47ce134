# Setup endpoints of the routed block under a margin, one corner, for
# scripts/endpoint_classes.py: "end START END START_CLOCK END_CLOCK SLACK"

source flow/settings.tcl
set corner $::env(CORNER)
set margin $::env(CLASS_MARGIN)

foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
foreach lib [set [lindex [split $corner _] 0]_libs] { read_liberty $lib }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)

set ::clock_tree_built 1
source $func_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TIMING_SPEF)

set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
foreach path $ends {
    set start_clock [get_property $path startpoint_clock]
    set end_clock [get_property $path endpoint_clock]
    puts [format "end %s %s %s %s %.4f" [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] \
        [expr {$start_clock eq "" ? "none" : [get_name $start_clock]}] \
        [expr {$end_clock eq "" ? "none" : [get_name $end_clock]}] [get_property $path slack]]
}
puts "classes: [llength $ends] endpoints under $margin ns"

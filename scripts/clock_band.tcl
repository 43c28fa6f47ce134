# Clock band of one timing model at a stand-in top level under a hand-off
# SDC: axi_clk is moved against clk, and the model's setup and hold checks
# between the two clock pins must be met inside the band and fail outside.
# Prints "band LABEL offset OFFSET setup SLACK hold SLACK VERDICT" lines, ns,
# and "band: PASS" only if every run gives the expected verdict.

set label $::env(BAND_LABEL)
set offsets_in $::env(BAND_INSIDE)
set offsets_out $::env(BAND_OUTSIDE)
set early_end [lindex [lsort -real $offsets_in] 0]
set late_end [lindex [lsort -real $offsets_in] end]

# Design
foreach lib $::env(BAND_LIBS) { read_liberty $lib }
read_verilog $::env(BAND_NETLIST)
link_design kpiv_top
read_sdc $::env(BAND_SDC)
set_operating_conditions -analysis_type on_chip_variation

set clock_pin [get_pins u_block/clk]
set axi_clock_pin [get_pins u_block/axi_clk]

# The checks measure at the model's pins, where the hand-off SDC's input
# driver puts each clock behind its port by its own drive delay into its own
# pin load (about 20 ps more on clk at the slow corner). axi_clk's source
# latency takes that difference off, so that each offset is the one between
# the pins: its late value for setup, which takes axi_clk late and clk early,
# and its early value for hold.
# Arrivals are read only after a timing update (reading them before one
# crashed the timer)
find_timing_paths -to $axi_clock_pin -path_delay max
proc arrival {pin side} {
    set value [get_property $pin arrival_${side}_rise]
    if {![string is double -strict $value]} { error "no clock arrival at [get_full_name $pin]" }
    return $value
}
set setup_skew [expr {[arrival $axi_clock_pin max] - [arrival $clock_pin min]}]
set hold_skew [expr {[arrival $axi_clock_pin min] - [arrival $clock_pin max]}]
puts [format "band %s: axi_clk's pin against clk's at no offset, %+.4f ns late-early, %+.4f early-late" $label $setup_skew $hold_skew]

proc worst_check {side} {
    set ends [find_timing_paths -to $::axi_clock_pin -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] != 1} { error "no $side check at u_block/axi_clk" }
    set end [lindex $ends 0]
    if {[get_full_name [get_property $end endpoint_clock]] ne "clk"} { error "the $side check at u_block/axi_clk is not against clk" }
    return [get_property $end slack]
}

# Edges the timer pairs, from the report at no offset
set_clock_latency -source -late [expr {-$setup_skew}] [get_clocks axi_clk]
set_clock_latency -source -early [expr {-$hold_skew}] [get_clocks axi_clk]
foreach side {max min} check {setup hold} {
    worst_check $side
    sta::with_output_to_variable report {
        report_checks -to $::axi_clock_pin -path_delay $::side -format full -digits 4
    }
    set edges [regexp -all -inline -line {^\s*\S+\s+(\S+)\s+clock (\w+) \((rise|fall) edge\)} $report]
    if {[llength $edges] != 8} { error "no launch and capture edges in the $check report:\n$report" }
    puts [format "band %s: %s pairs %s %s at %s ns with %s %s at %s ns" $label $check \
        [lindex $edges 2] [lindex $edges 3] [lindex $edges 1] [lindex $edges 6] [lindex $edges 7] [lindex $edges 5]]
}

# A slack is taken at the 0.1 ps to which the report writes it, so that a
# check exactly at an end of the band is met
set failures 0
foreach offset [lsort -real [concat $offsets_in $offsets_out]] {
    set_clock_latency -source -late [expr {$offset - $setup_skew}] [get_clocks axi_clk]
    set_clock_latency -source -early [expr {$offset - $hold_skew}] [get_clocks axi_clk]
    set setup [format %.4f [worst_check max]]
    set hold [format %.4f [worst_check min]]
    set setup_met [expr {$setup >= 0}]
    set hold_met [expr {$hold >= 0}]
    if {$offset in $offsets_in} {
        set expected "in band, both met"
        set right [expr {$setup_met && $hold_met}]
    } elseif {$offset > $late_end} {
        set expected "late, setup fails"
        set right [expr {!$setup_met && $hold_met}]
    } elseif {$offset < $early_end} {
        set expected "early, hold fails"
        set right [expr {$setup_met && !$hold_met}]
    } else {
        error "offset $offset is listed outside the band but lies in it"
    }
    if {!$right} { incr failures }
    puts [format "band %s offset %+.2f setup %+.4f hold %+.4f %-18s %s" $label $offset $setup $hold $expected \
        [expr {$right ? "ok" : "WRONG"}]]
}
puts "band: [expr {$failures ? "FAIL, $failures runs" : "PASS"}]"

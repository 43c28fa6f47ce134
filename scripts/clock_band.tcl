# Clock band of one timing model at a stand-in top level under a hand-off
# SDC: axi_clk is moved against clk, and the model's setup and hold checks
# between the two clock pins must be met inside the band it states and fail
# just outside, and that band must match the band at the pins that sign-off
# covers. Prints "band LABEL ..." lines, ns, and "band: PASS" only if every
# run gives the expected verdict.

set label $::env(BAND_LABEL)
set offsets_inside $::env(BAND_INSIDE)
set step $::env(BAND_STEP)

# The band at the pins that sign-off covers: the band at the clock sources
# moved by the arrivals after the ports' input drivers in the hand-off netlist
# (scripts/clock_ports.tcl), at the port or at the first cell behind it,
# whichever gives the narrower band
lassign $::env(BAND_SOURCE) source_early source_late
set file [open $::env(BAND_PORTS)]
set ports_report [read $file]
close $file
if {![regexp -line {^ports: done$} $ports_report]} { error "$::env(BAND_PORTS) holds no complete arrivals:\n$ports_report" }
set measured {}
foreach {line clock place late early} [regexp -all -inline -line {^port (\S+) (port|cell) late (\S+) early (\S+)$} $ports_report] {
    dict set measured $clock $place [list $late $early]
}
set covered_late {}
set covered_early {}
foreach place {port cell} {
    foreach clock {clk axi_clk} {
        if {![dict exists $measured $clock $place]} { error "$::env(BAND_PORTS) holds no arrival of $clock at the $place" }
    }
    lassign [dict get $measured axi_clk $place] axi_late axi_early
    lassign [dict get $measured clk $place] clk_late clk_early
    lappend covered_late [expr {$source_late + $axi_late - $clk_early}]
    lappend covered_early [expr {$source_early + $axi_early - $clk_late}]
}
set covered_late [tcl::mathfunc::min {*}$covered_late]
set covered_early [tcl::mathfunc::max {*}$covered_early]

# The band that the model states beside its checks
set file [open $::env(BAND_MODEL)]
set model_text [read $file]
close $file
set stated [regexp -all -inline {Band of axi_clk against clk at the pins, (\S+) to (\S+) ns} $model_text]
if {[llength $stated] != 3 || ![string is double -strict [lindex $stated 1]] || ![string is double -strict [lindex $stated 2]]} {
    error "$::env(BAND_MODEL) states no single band of axi_clk against clk at the pins"
}
lassign $stated -> early_end late_end

# The model's band may be narrower than the one covered, by its rounding and
# by the two timers' reading of the wire behind each port, but never wider
# by more than the arrivals' last digit
set failures 0
foreach end {late early} model [list $late_end $early_end] covered [list $covered_late $covered_early] sign {1 -1} {
    set wider [expr {$sign * ($model - $covered) * 1000}]
    if {$wider > $::env(BAND_WIDER_PS)} {
        set verdict "optimistic, WRONG"
    } elseif {$wider < -$::env(BAND_NARROWER_PS)} {
        set verdict "pessimistic, WRONG"
    } else {
        set verdict ok
    }
    if {$verdict ne "ok"} { incr failures }
    puts [format "band %s %s end: model %+.4f, covered by sign-off at the pins %+.5f, %.2f ps %s  %s" $label $end \
        $model $covered [expr {abs($wider)}] [expr {$wider > 0 ? "wider" : "narrower"}] $verdict]
}

# Design
foreach lib $::env(BAND_LIBS) { read_liberty $lib }
read_liberty $::env(BAND_MODEL)
read_verilog $::env(BAND_NETLIST)
link_design kpiv_top
read_sdc $::env(BAND_SDC)
set_operating_conditions -analysis_type on_chip_variation

set clock_pin [get_pins u_block/clk]
set axi_clock_pin [get_pins u_block/axi_clk]

# The checks measure at the model's pins, where the hand-off SDC's input
# driver puts each clock behind its port by its own drive delay into its own
# pin load, which is larger on clk. axi_clk's source latency takes that
# difference off, so that each offset is the one between the pins: its late
# value for setup, which takes axi_clk late and clk early, and its early value
# for hold.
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

# Offsets inside the band and just outside each end. A slack is taken at the
# 0.1 ps to which the report writes it, so that a check exactly at an end of
# the band is met.
set runs [list [list [expr {$early_end - $step}] early] [list $early_end inside] [list $late_end inside] \
    [list [expr {$late_end + $step}] late]]
foreach offset $offsets_inside {
    if {$offset <= $early_end || $offset >= $late_end} { error "offset $offset is listed inside the band but lies outside it" }
    lappend runs [list $offset inside]
}
foreach run [lsort -real -index 0 $runs] {
    lassign $run offset place
    set_clock_latency -source -late [expr {$offset - $setup_skew}] [get_clocks axi_clk]
    set_clock_latency -source -early [expr {$offset - $hold_skew}] [get_clocks axi_clk]
    set setup [format %.4f [worst_check max]]
    set hold [format %.4f [worst_check min]]
    set setup_met [expr {$setup >= 0}]
    set hold_met [expr {$hold >= 0}]
    switch $place {
        inside {
            set expected "in band, both met"
            set right [expr {$setup_met && $hold_met}]
        }
        late {
            set expected "late, setup fails"
            set right [expr {!$setup_met && $hold_met}]
        }
        early {
            set expected "early, hold fails"
            set right [expr {$setup_met && !$hold_met}]
        }
    }
    if {!$right} { incr failures }
    puts [format "band %s offset %+.4f setup %+.4f hold %+.4f %-18s %s" $label $offset $setup $hold $expected \
        [expr {$right ? "ok" : "WRONG"}]]
}
puts "band: [expr {$failures ? "FAIL, $failures runs" : "PASS"}]"

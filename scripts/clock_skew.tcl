# Clock arrival spread over the core domain at one corner

source flow/settings.tcl
set corner $::env(CORNER)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : $clock_skew_limit}]
if {$skew_limit > $clock_skew_limit} { error "SKEW_LIMIT $skew_limit is above the specification's $clock_skew_limit ns" }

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

# The constraints set port loads after the timer has reduced the nets, which
# it takes up only from a fresh read of the parasitics
read_spef $::env(TIMING_SPEF)

# Rising-edge arrival at each clock pin, midway between the early and the
# late arrival with the constraints' 5% derates, as the port budgets take it
set failures {}
proc arrivals {pins} {
    set found {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
            lappend ::failures "no clock arrives at [get_full_name $pin]"
            continue
        }
        dict set found [get_full_name $pin] [list [expr {($early + $late) / 2}] $early $late]
    }
    return $found
}

proc extreme {found index compare} {
    set best {}
    dict for {pin times} $found {
        if {$best eq {} || [tcl::mathop::$compare [lindex $times $index] [lindex $best 1]]} {
            set best [list $pin [lindex $times $index]]
        }
    }
    return $best
}

proc mean {found} {
    set sum 0.0
    dict for {pin times} $found { set sum [expr {$sum + [lindex $times 0]}] }
    expr {$sum / [dict size $found]}
}

# Core domain: every register, the eight SRAMs included
set registers [all_registers -clock clk -clock_pins]
set sram_clocks [get_pins -quiet */A_CLK]
set core [arrivals $registers]
foreach pin $sram_clocks {
    if {![dict exists $core [get_full_name $pin]]} { lappend failures "[get_full_name $pin] is not a clk sink" }
}
if {[llength $sram_clocks] != 8} { lappend failures "[llength $sram_clocks] SRAM clock pins, 8 expected" }
if {![dict size $core]} {
    puts "clock skew $corner: FAIL, no clk sink"
    exit 1
}

lassign [extreme $core 0 <] earliest_pin earliest
lassign [extreme $core 0 >] latest_pin latest
set spread [expr {$latest - $earliest}]
set clk_mean [mean $core]
set ocv_spread [expr {[lindex [extreme $core 2 >] 1] - [lindex [extreme $core 1 <] 1]}]

puts ""
puts "clk at $corner, [dict size $core] sinks ([llength $sram_clocks] SRAM clock pins)"
puts [format "  earliest %7.3f ns  %s" $earliest $earliest_pin]
puts [format "  latest   %7.3f ns  %s" $latest $latest_pin]
puts [format "  mean     %7.3f ns" $clk_mean]
puts [format "  spread   %7.3f ns  limit %.3f ns" $spread $skew_limit]
puts [format "  latest late minus earliest early arrival %.3f ns (informative)" $ocv_spread]
if {$spread > $skew_limit} { lappend failures [format "clk spread %.3f ns over %.3f ns" $spread $skew_limit] }

# AXI domain against the core mean, informative
set axi [arrivals [all_registers -clock axi_clk -clock_pins]]
if {[dict size $axi]} {
    set axi_mean [mean $axi]
    puts "axi_clk at $corner, [dict size $axi] sinks (informative)"
    puts [format "  from %.3f to %.3f ns, mean %.3f ns, %+.3f ns against clk's mean" \
        [lindex [extreme $axi 0 <] 1] [lindex [extreme $axi 0 >] 1] $axi_mean [expr {$axi_mean - $clk_mean}]]
} else {
    puts "axi_clk at $corner: no sink found"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "clock skew $corner: FAIL"
    exit 1
}
puts "clock skew $corner: PASS"
exit 0

# Arrival of clk and axi_clk after their ports' input drivers, at the port
# and at the first cell behind it, in the hand-off netlist with its
# parasitics under a hand-off SDC. Prints "port CLOCK PLACE late LATE early
# EARLY" lines, ns, with PLACE port or cell, and "ports: done".

set label $::env(PORTS_LABEL)

# Design
foreach lib $::env(PORTS_LIBS) { read_liberty $lib }
read_verilog $::env(PORTS_NETLIST)
link_design kpiv
read_sdc $::env(PORTS_SDC)
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(PORTS_SPEF)

# The setup check from axi_clk's registers to clk's takes axi_clk late and
# clk early, the hold check the other way round. The timer gives a clock's arrival at its
# port and at the first cell behind it only as the delays of the port's line
# and the next one in a path report.
set arrivals {}
foreach side {max min} axi_side {late early} clk_side {early late} {
    sta::with_output_to_variable report {
        report_checks -from [all_registers -rise_clock axi_clk -edge_triggered -clock_pins] -rise_to [get_clocks clk] \
            -path_delay $::side -format full_clock -fields input_pin -digits 5
    }
    foreach clock {axi_clk clk} clock_side [list $axi_side $clk_side] {
        set port [get_full_name [get_property [get_clocks $clock] sources]]
        set found [regexp -all -inline -line \
            "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \\^ $port \\(in\\)\\n\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+ \\^ \\S+ \\(" $report]
        if {[llength $found] != 3} {
            error "$label: the $side check from axi_clk to clk gives no single arrival at port $port:\n$report"
        }
        lassign $found -> driver wire
        dict set arrivals $clock port $clock_side $driver
        dict set arrivals $clock cell $clock_side [expr {$driver + $wire}]
    }
}

foreach clock {clk axi_clk} {
    foreach place {port cell} {
        puts [format "port %s %s late %.5f early %.5f" $clock $place \
            [dict get $arrivals $clock $place late] [dict get $arrivals $clock $place early]]
    }
}
puts "ports: done"

# Release 2.2: IRQ_STATUS and IRQ_ENABLE bit 3 OUTLIER in metal alone, with
# spare cells, on release 2.1's final block

source flow/settings.tcl
set_thread_count $threads
set change $out/outlier_irq
file mkdir $change

read_corner_views
read_db $out/final.odb
set ::clock_tree_built 1
read_constraints $func_sdc
set_routing_layers -signal $signal_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Parasitics of the final block, read from a copy, since the corner files
# are written beside the file read
file copy -force $out/final.spef $change/before.spef
read_corner_parasitics $change/before.spef
report_corner_slacks before_outlier_irq

# Spare flip-flops. Each keeps its clock, scan input, scan enable, reset tie
# and its Q net, which is also the next flop's scan input.
set flops {
    write_bit3     regs_2_sdfrbpq_1_0
    enable3        regs_1_sdfrbpq_1_1
    clear_toggle3  regs_1_sdfrbpq_1_0
    toggle_seen3   resampler_4_sdfrbpq_1_0
    outlier        resampler_4_sdfrbpq_1_1
}
foreach {role suffix} $flops {
    set inst [$block findInst ${spare_prefix}_$suffix]
    if {$inst eq "NULL"} { error "outlier_irq: no spare ${spare_prefix}_$suffix" }
    set q_net($role) [[$inst findITerm Q] getNet]
}

# Nets of release 2.1 that the new logic reads, found in its netlist
set enable_write net12598
set status_write u_regs._0435_
set axi_reset net4498
set axi_reset_buffered net4497
set axi_reset_n_delayed net15532
set core_reset net10674
set outlier_n u_regs._0737_
set status_word u_regs._0025_
set enable_word u_regs._0012_
set read_bit3 u_regs._0058_
set command_lost_n u_regs._1044_

# Logic, one line a pin: spare cell, pin, net. A net named here that the
# block lacks is created. Nets longer than about 200 um get an inverter or
# buffer of drive 2, and gates with inputs joined stand in for an inverter or
# a two-input NAND where the cluster has none left. The port gets a buffer
# of its own, and its copy goes through two NORs for hold. The new terms of the read data and of irq join
# their cones ahead of release 2.1's hold delay cells there, and the seen
# copy takes the delayed AXI reset of toggle_seen_q[2:0].
set q_write_bit3 [$q_net(write_bit3) getName]
set q_enable3 [$q_net(enable3) getName]
set q_clear_toggle3 [$q_net(clear_toggle3) getName]
set q_toggle_seen3 [$q_net(toggle_seen3) getName]
set q_outlier [$q_net(outlier) getName]

set connections [subst {
    resampler_4_buf_2_0     A   s_axi_wdata\[3\]
    resampler_4_buf_2_0     X   outlier_irq_write_bit3_port
    regs_2_nor2_1_0         A   outlier_irq_write_bit3_port
    regs_2_nor2_1_0         B   outlier_irq_write_bit3_port
    regs_2_nor2_1_0         Y   outlier_irq_write_bit3_n
    regs_2_nor2_1_1         A   outlier_irq_write_bit3_n
    regs_2_nor2_1_1         B   outlier_irq_write_bit3_n
    regs_2_nor2_1_1         Y   outlier_irq_write_bit3_d
    regs_2_sdfrbpq_1_0      D   outlier_irq_write_bit3_d
    regs_2_buf_2_0          A   $q_write_bit3
    regs_2_buf_2_0          X   outlier_irq_write_bit3

    regs_1_mux2_1_0         A0  $q_enable3
    regs_1_mux2_1_0         A1  outlier_irq_write_bit3
    regs_1_mux2_1_0         S   $enable_write
    regs_1_mux2_1_0         X   outlier_irq_enable_next
    regs_1_a21oi_1_0        A1  outlier_irq_enable_next
    regs_1_a21oi_1_0        A2  outlier_irq_enable_next
    regs_1_a21oi_1_0        B1  outlier_irq_enable_next
    regs_1_a21oi_1_0        Y   outlier_irq_enable_next_n
    regs_1_nor2_1_0         A   outlier_irq_enable_next_n
    regs_1_nor2_1_0         B   $axi_reset
    regs_1_nor2_1_0         Y   outlier_irq_enable_d
    regs_1_sdfrbpq_1_1      D   outlier_irq_enable_d
    regs_1_buf_2_0          A   $q_enable3
    regs_1_buf_2_0          X   outlier_irq_enable

    regs_1_nand2_1_0        A   outlier_irq_write_bit3
    regs_1_nand2_1_0        B   $status_write
    regs_1_nand2_1_0        Y   outlier_irq_clear_write_n
    regs_1_xor2_1_0         A   $q_clear_toggle3
    regs_1_xor2_1_0         B   outlier_irq_clear_write_n
    regs_1_xor2_1_0         X   outlier_irq_toggle_next_n
    regs_1_nor2_1_1         A   outlier_irq_toggle_next_n
    regs_1_nor2_1_1         B   $axi_reset_buffered
    regs_1_nor2_1_1         Y   outlier_irq_toggle_d
    regs_1_sdfrbpq_1_0      D   outlier_irq_toggle_d

    regs_1_nand2_1_1        A   $q_clear_toggle3
    regs_1_nand2_1_1        B   $axi_reset_n_delayed
    regs_1_nand2_1_1        Y   outlier_irq_seen_n
    regs_1_inv_2_1          A   outlier_irq_seen_n
    regs_1_inv_2_1          Y   outlier_irq_seen_north
    regs_2_inv_2_0          A   outlier_irq_seen_north
    regs_2_inv_2_0          Y   outlier_irq_seen_middle_n
    regs_2_inv_2_1          A   outlier_irq_seen_middle_n
    regs_2_inv_2_1          Y   outlier_irq_seen_south
    resampler_4_nor2_1_0    A   outlier_irq_seen_south
    resampler_4_nor2_1_0    B   outlier_irq_seen_south
    resampler_4_nor2_1_0    Y   outlier_irq_seen_south_n
    resampler_4_nor2_1_1    A   outlier_irq_seen_south_n
    resampler_4_nor2_1_1    B   outlier_irq_seen_south_n
    resampler_4_nor2_1_1    Y   outlier_irq_seen_d
    resampler_4_sdfrbpq_1_0 D   outlier_irq_seen_d

    resampler_4_xor2_1_0    A   outlier_irq_seen_d
    resampler_4_xor2_1_0    B   $q_toggle_seen3
    resampler_4_xor2_1_0    X   outlier_irq_clear_event
    resampler_4_nand2_1_0   A   outlier_irq_clear_event
    resampler_4_nand2_1_0   B   outlier_irq_clear_event
    resampler_4_nand2_1_0   Y   outlier_irq_clear_event_n
    resampler_4_o21ai_1_0   A1  outlier_irq_clear_event_n
    resampler_4_o21ai_1_0   A2  $axi_reset_buffered
    resampler_4_o21ai_1_0   B1  $q_outlier
    resampler_4_o21ai_1_0   Y   outlier_irq_keep_n
    resampler_4_a21oi_1_0   A1  $outlier_n
    resampler_4_a21oi_1_0   A2  outlier_irq_keep_n
    resampler_4_a21oi_1_0   B1  $core_reset
    resampler_4_a21oi_1_0   Y   outlier_irq_status_d
    resampler_4_sdfrbpq_1_1 D   outlier_irq_status_d
    resampler_4_inv_2_0     A   $q_outlier
    resampler_4_inv_2_0     Y   outlier_irq_status_n
    resampler_4_inv_2_1     A   outlier_irq_status_n
    resampler_4_inv_2_1     Y   outlier_irq_status

    regs_2_a21oi_1_0        A1  $status_word
    regs_2_a21oi_1_0        A2  outlier_irq_status
    regs_2_a21oi_1_0        B1  $read_bit3
    regs_2_a21oi_1_0        Y   outlier_irq_read_status_n
    regs_2_nand2_1_0        A   $enable_word
    regs_2_nand2_1_0        B   outlier_irq_enable
    regs_2_nand2_1_0        Y   outlier_irq_read_enable_n
    regs_2_nand2_1_1        A   outlier_irq_read_status_n
    regs_2_nand2_1_1        B   outlier_irq_read_enable_n
    regs_2_nand2_1_1        Y   outlier_irq_read_word3

    regs_1_o21ai_1_0        A1  outlier_irq_status
    regs_1_o21ai_1_0        A2  outlier_irq_status
    regs_1_o21ai_1_0        B1  $q_enable3
    regs_1_o21ai_1_0        Y   outlier_irq_term_n
    regs_1_nand3_1_0        A   $command_lost_n
    regs_1_nand3_1_0        B   outlier_irq_term_n
    regs_1_nand3_1_0        C   outlier_irq_term_n
    regs_1_nand3_1_0        Y   outlier_irq_any_n
    regs_1_inv_2_0          A   outlier_irq_any_n
    regs_1_inv_2_0          Y   outlier_irq_any
}]

# Existing loads moved onto the new terms
set moved_loads {
    rebuffer6866/A          outlier_irq_read_word3
    u_regs._2090_/A2        outlier_irq_any
}

# Edits. Spares and their tie nets are held (dont_touch) since placement,
# and the database refuses to disconnect either while held, so the hold
# comes off the spares used and their tie nets here and goes back on after
# the route.
set touched {}
set released {}
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} { return 1 }
    }
    return 0
}
proc net_named {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        if {![string match outlier_irq_* $name]} { error "outlier_irq: no net $name in the block" }
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
proc join_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[is_tie_net $old]} {
            $old setDoNotTouch 0
            lappend ::released $old
        }
        $iterm disconnect
        dict set ::touched [$old getName] $old
    }
    $iterm connect $net
    dict set ::touched [$net getName] $net
}

set used {}
foreach {suffix pin name} $connections {
    set inst [$block findInst ${spare_prefix}_$suffix]
    if {$inst eq "NULL"} { error "outlier_irq: no spare ${spare_prefix}_$suffix" }
    if {[$inst getName] ni $used} {
        lappend used [$inst getName]
        $inst setDoNotTouch 0
        lappend released $inst
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![is_tie_net [$iterm getNet]]} {
        error "outlier_irq: [$inst getName]/$pin is not on a tie net"
    }
    join_pin $iterm [net_named $name]
}
foreach {pin name} $moved_loads {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    join_pin $iterm [net_named $name]
}

set listing [open $change/used_spares.txt w]
puts $listing "# Spare cells in use, written by the outlier interrupt stage (flow/outlier_irq.tcl)"
foreach name [lsort $used] { puts $listing $name }
close $listing

# Every new net: driver, loads and length of its global route
proc net_report {net} {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} { lappend driver $name } else { lappend loads $name }
    }
    foreach bterm [$net getBTerms] { lappend driver "port [$bterm getName]" }
    list [join $driver ,] [join $loads ,]
}

# New crossings between clk and axi_clk, as from and to pins
set crossings [subst {
    outlier_to_read_data       ${spare_prefix}_resampler_4_sdfrbpq_1_1/CLK  u_regs.read_data_q\[3\]\$_DFFE_PP_/D
    enable3_to_irq             ${spare_prefix}_regs_1_sdfrbpq_1_1/CLK       u_regs.irq_q\$_DFF_P_/D
    toggle_to_seen_copy        ${spare_prefix}_regs_1_sdfrbpq_1_0/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_0/D
    toggle_to_outlier          ${spare_prefix}_regs_1_sdfrbpq_1_0/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_1/D
    axi_reset_to_seen_copy     u_axi_reset.logic_reset_q\$_DFF_P_/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_0/D
    axi_reset_to_outlier       u_axi_reset.logic_reset_q\$_DFF_P_/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_1/D
}]
proc crossing_slacks {label corner} {
    set lines {}
    foreach {name from to} $::crossings {
        set worst {}
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -corner $corner -path_delay $side]
            if {![llength $paths]} { error "outlier_irq: no $check path from $from to $to" }
            set path [lindex $paths 0]
            dict set worst $check [get_property $path slack]
            dict set worst ${check}_from [get_full_name [get_property $path startpoint]]
        }
        set line [format "crossing %s %s %s %s setup %.3f hold %.3f" $label $corner $name \
            [expr {[string match *read_data* $to] ? "clk->axi_clk" : "axi_clk->clk"}] \
            [dict get $worst setup] [dict get $worst hold]]
        puts $line
        lappend lines $line
    }
    return $lines
}

# Global route of the touched nets alone, and timing on it
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "outlier_irq: [dict size $touched] nets to route again"
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks global_route_outlier_irq

set record [open $change/changes.txt w]
puts $record "# Outlier interrupt change, written by flow/outlier_irq.tcl"
foreach name [lsort [dict keys $touched]] {
    set net [dict get $touched $name]
    if {![string match outlier_irq_* $name] && [$net getName] ni [list $q_write_bit3 $q_enable3 $q_clear_toggle3 $q_toggle_seen3 $q_outlier]} {
        puts $record "touched $name"
        continue
    }
    lassign [net_report $net] driver loads
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double([$block getDbUnitsPerMicron])}]
    puts $record [format "net %s driver %s loads %s pin_span_um %.1f" $name $driver $loads $span]
}

# Entry condition for detailed routing: hold of zero or more on every new
# crossing at the fast corner, in both modes
set before_route {}
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_constraints $sdc
    estimate_parasitics -global_routing
    foreach corner {slow fast} {
        foreach line [crossing_slacks global_route_$mode $corner] {
            puts $record $line
            lappend before_route $line
        }
    }
}
read_constraints $func_sdc
estimate_parasitics -global_routing

# The toggle's path to its seen copy stage by stage at the fast corner
report_checks -path_delay min -corner fast -digits 3 -fields {slew cap} \
    -from [get_pins ${spare_prefix}_regs_1_sdfrbpq_1_0/CLK] -to [get_pins ${spare_prefix}_resampler_4_sdfrbpq_1_0/D] \
    > $change/toggle_path_fast.txt
foreach line $before_route {
    if {[string match "* fast *" $line] && [lindex $line end] < 0} {
        close $record
        error "outlier_irq: hold missed at the fast corner before detailed routing: $line"
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap} -digits 3
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap} -digits 3
if {[info exists ::env(STOP_AFTER_GLOBAL_ROUTE)]} {
    close $record
    exit
}

# Detailed route of the touched nets on the routed block. Antennas are cured
# with metal bridges only, since the router's other cures add cells.
set start [clock seconds]
detailed_route -output_drc $change/route_drc.rpt -or_seed $route_seed -bridge_antennas
set violations [drt::detailed_route_num_drvs]
puts "outlier_irq: $violations router violations, detailed route took [expr {[clock seconds] - $start}] s"
puts $record "router_violations $violations"

foreach object $released { $object setDoNotTouch 1 }
check_placement -verbose
set antennas [check_antennas -report_file $change/antennas.rpt]
puts "outlier_irq: $antennas antenna violations"
puts $record "antenna_violations $antennas"

# Database and DEF first: extraction drops the router's metal patches
write_db $change/kpiv.odb
write_def $change/kpiv.def
write_verilog $change/kpiv.v

# Routed length of every new net
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    puts $record [format "routed %s length_um %.1f" $name [expr {[[$net getWire] getLength] / double($dbu)}]]
}

# Timing on extracted wires, both modes
extract_parasitics -ext_model_file $rcx_rules
write_spef $change/kpiv.spef
read_corner_parasitics $change/kpiv.spef
report_corner_slacks after_outlier_irq
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    read_constraints $sdc
    foreach corner {slow fast} {
        foreach line [crossing_slacks extracted_$mode $corner] { puts $record $line }
    }
}
read_constraints $func_sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators
close $record

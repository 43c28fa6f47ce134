# Release 2.2's new crossings between clk and axi_clk at one corner, in both
# modes, on sign-off's parasitics

source flow/settings.tcl
set corner $::env(CORNER)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

foreach lef [concat $tech_lef $cell_lef $macro_lefs] { read_lef $lef }
foreach lib [set [lindex [split $corner _] 0]_libs] { read_liberty $lib }
read_def $::env(TIMING_DEF)

# Start and end of each crossing, with its direction
set crossings [subst {
    outlier_to_read_data    clk->axi_clk  ${spare_prefix}_resampler_4_sdfrbpq_1_1/CLK  u_regs.read_data_q\[3\]\$_DFFE_PP_/D
    enable3_to_irq          axi_clk->clk  ${spare_prefix}_regs_1_sdfrbpq_1_1/CLK       u_regs.irq_q\$_DFF_P_/D
    toggle_to_seen_copy     axi_clk->clk  ${spare_prefix}_regs_1_sdfrbpq_1_0/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_0/D
    toggle_to_outlier       axi_clk->clk  ${spare_prefix}_regs_1_sdfrbpq_1_0/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_1/D
    axi_reset_to_seen_copy  axi_clk->clk  u_axi_reset.logic_reset_q\$_DFF_P_/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_0/D
    axi_reset_to_outlier    axi_clk->clk  u_axi_reset.logic_reset_q\$_DFF_P_/CLK       ${spare_prefix}_resampler_4_sdfrbpq_1_1/D
}]

set ::clock_tree_built 1
set missed 0
foreach {mode sdc} [list func $func_sdc shift $shift_sdc] {
    source $sdc
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation

    # The constraints set port loads after the timer has reduced the nets,
    # which it takes up only from a fresh read of the parasitics
    read_spef $::env(TIMING_SPEF)

    foreach {name direction from to} $crossings {
        set line "crossing $mode $corner $name $direction"
        foreach {check side} {setup max hold min} {
            set paths [find_timing_paths -from [get_pins $from] -to [get_pins $to] -path_delay $side]
            if {![llength $paths]} { error "no $check path from $from to $to" }
            set slack [get_property [lindex $paths 0] slack]
            append line [format " %s %+.3f" $check $slack]
            if {$slack < 0} { incr missed }
        }
        puts $line
        report_checks -from [get_pins $from] -to [get_pins $to] -path_delay min -digits 3 \
            >> $report_dir/crossings_${mode}_$corner.rpt
    }
}
puts ""
if {$missed} {
    puts "crossing report $corner: FAIL, $missed checks missed"
} else {
    puts "crossing report $corner: PASS"
}

# Worst setup and hold slack of one mode at one corner, of the whole block
# and of each port group, in one of three settings:
#   block    the routed block (LEF and DEF) under the block's own SDC
#   handoff  the hand-off netlist under a hand-off SDC, with the kit's
#            Liberty and nothing else
#   model    the block's timing model in a stand-in top level under a
#            hand-off SDC
# Prints "slack NAME setup SETUP hold HOLD" lines, ns, and "slack: done".

set setting $::env(SLACK_SETTING)
set sdc $::env(SLACK_SDC)
set libs $::env(SLACK_LIBS)
set spef [expr {[info exists ::env(SLACK_SPEF)] ? $::env(SLACK_SPEF) : ""}]

# Port groups, by the interface's ports
set port_groups {
    dma_inputs      {from {dma_valid dma_addr[*] dma_data[*] dma_last}}
    dma_ready       {to   {dma_ready}}
    stream_outputs  {to   {vec_valid vec_data[*] vec_last irq}}
    vec_ready       {from {vec_ready}}
    axi_inputs      {from {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
                           s_axi_araddr[*] s_axi_arvalid s_axi_rready}}
    axi_outputs     {to   {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
                           s_axi_rresp[*] s_axi_rvalid}}
    resets          {from {rst_n axi_rst_n}}
    scan_inputs     {from {test_mode scan_en scan_in[*]}}
    scan_outputs    {to   {scan_out[*]}}
}

# Design
foreach lib $libs { read_liberty $lib }
switch $setting {
    block {
        foreach lef $::env(SLACK_LEFS) { read_lef $lef }
        read_def $::env(SLACK_DEF)
        set ::clock_tree_built 1
    }
    handoff {
        read_verilog $::env(SLACK_NETLIST)
        link_design kpiv
    }
    model {
        read_verilog $::env(SLACK_NETLIST)
        link_design kpiv_top
    }
    default { error "unknown setting $setting" }
}
if {$spef ne ""} { read_spef $spef }

# A hand-off SDC must stand alone: nothing else may be sourced
if {$setting ne "block"} {
    rename source ::slack_source
    proc source {args} {
        if {[file normalize [lindex $args end]] ne [file normalize $::sdc]} {
            error "the SDC sources [lindex $args end]"
        }
        uplevel 1 ::slack_source $args
    }
}
read_sdc $sdc
if {$setting ne "block"} {
    rename source {}
    rename ::slack_source source
}
if {$setting eq "block"} { set_propagated_clock [all_clocks] }
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Port loads are taken up only from a fresh read of the parasitics
if {$spef ne ""} { read_spef $spef }

proc worst {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return none }
    return [format %.4f [get_property [lindex $ends 0] slack]]
}

# A timing model has only the block's port arcs
if {$setting ne "model"} { puts "slack block setup [worst max] hold [worst min]" }
foreach {group spec} $port_groups {
    lassign $spec direction ports
    set ports [get_ports $ports]
    puts "slack $group setup [worst max -$direction $ports] hold [worst min -$direction $ports]"
}
puts "slack: done"

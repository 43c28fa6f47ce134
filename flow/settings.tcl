# Flow settings by stage

set design kpiv
set threads 4
set out $::env(FLOW_DIR)

# Kit views, chosen in the make file
set tech_lef $::env(TECH_LEF)
set cell_lef $::env(CELL_LEF)
set macro_lefs $::env(MACRO_LEFS)
set slow_libs $::env(SLOW_LIBS)
set fast_libs [expr {[info exists ::env(FAST_LIBS)] ? $::env(FAST_LIBS) : {}}]
set rcx_rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
set rc_settings $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
# The implementation grade's SDCs, chosen in the make file
set func_sdc $::env(FLOW_SDC)
set shift_sdc $::env(FLOW_SHIFT_SDC)

# Floorplan
# Cells and macros over the L-shaped core, the notch left out. Flip-flops are
# counted as the scan flip-flops that replace them after the floorplan.
set target_utilization 0.53
# Bounding box in um at RTL freeze, which the specification holds
set frozen_outline {1908.48 1908.90}
set site CoreSite
set site_width 0.48
set row_height 3.78
# Die edge to core in sites and rows, wider than the 5 um notch keep-out
set margin_sites 21
set margin_rows 3
set notch_keepout 5.0
# Cell keep-out around each SRAM on its three closed sides, and the least gap
# between stacked SRAMs. 20 um failed global routing on this kit.
set macro_halo 40.0
# Gap kept free of cells along an SRAM's pin edge for pin access
set pin_edge_gap 8.0
# Channels between facing tile banks (resampler channels) and between the
# window buffers (broadcast word and B feed registers). The window channel
# also carries the traffic between the inner corner and the west strip, and
# overflowed global routing at 60 um.
set bank_channel 120.0
set window_channel 100.0
# No signal layer crosses an SRAM upright, so the west leg north of window
# buffer B meets the rest only past the ends of the SRAM column. The column
# stands this far from the leg's inner edge, which opens a passage from the
# inner corner to lane row 0 beside the strip on the west side.
set east_passage 100.0
# West leg from the south edge: A even, A odd, B even, B odd, window A, window B
set west_column {
    g_bank[0].u_sram.u_macro    up
    g_bank[1].u_sram.u_macro    down
    g_bank[2].u_sram.u_macro    up
    g_bank[3].u_sram.u_macro    down
    u_window_a.u_macro          up
    u_window_b.u_macro          down
}
# South leg, east of the column's halo on the south edge: the plane buffer and
# the field memory facing each other across the peak unit's channel
set south_column {
    u_plane_sram.u_macro        up
    u_field_sram.u_macro        down
}
set memory_channel 100.0
# Gap between the SRAM column and the plane buffer and field memory, through
# which the resampler channels' wires turn north and south. At the 40 um of a
# halo, global routing overflowed there.
set memory_gap 60.0

# Placement guides: the cells under each instance path stay inside the named
# area, so that lane row 0 sits in the west leg next to window buffer B and
# lane rows 1 and 2 in the south leg at the inner corner. The router closes a
# guide's area to every other cell, repair buffers included, so an area is
# sized for its own cells at the guide density (west_north grows north from
# window buffer B, north_far north from west_north, south_leg east from the
# SRAM column). The resampler channels get no guide, since a closed channel
# would push the buffers of the SRAM read nets out of it and cost the capture
# registers their 1.2 ns.
# The west leg north of window buffer B reaches the rest of the block only
# past the ends of the SRAM column. The peak unit and the validator, which
# meet the rest over the plane buffer and field memory ports alone, fill that
# leg beside lane row 0, and a soft blockage keeps other logic out of what is
# left of it.
set guide_density 0.60
set guides {
    u_array.g_row[0].           west_north
    u_peak.                     north_far
    u_validator.                north_far
    u_array.g_row[1].           south_leg
    u_array.g_row[2].           south_leg
}

# Pins, in die order along each edge
set west_pin_layer Metal3
set south_pin_layer Metal2
set west_pins {
    dma_valid dma_addr dma_data dma_last dma_ready
    clk rst_n axi_clk axi_rst_n
    s_axi_awaddr s_axi_awvalid s_axi_awready s_axi_wdata s_axi_wstrb s_axi_wvalid s_axi_wready
    s_axi_bresp s_axi_bvalid s_axi_bready
    s_axi_araddr s_axi_arvalid s_axi_arready s_axi_rdata s_axi_rresp s_axi_rvalid s_axi_rready
}
set south_test_pins {test_mode scan_en scan_in scan_out}
set south_stream_pins {vec_valid vec_data vec_last vec_ready irq}
# Least pin pitch in routing tracks
set pin_pitch_tracks 4

# Power grid
set rail_width 0.44
set topmetal1_strap_width 2.2
set topmetal1_strap_pitch 75.6
set topmetal1_strap_offset 13.6
# Metal5 straps run midway between two rails. Centred on a rail, a strap
# covers the via stacks of that rail to TopMetal1, which the grid builder then
# drops, and the rail is left without a connection above.
set metal5_strap_width 1.8
set metal5_strap_pitch [expr {26 * $row_height}]
set metal5_strap_offset [expr {6.5 * $row_height}]
set macro_strap_width 1.8
set macro_strap_pitch 20.0

# Routing
set signal_layers Metal1-Metal5
set track_pitch_x 0.48
set track_pitch_y 0.42

# Placement
set place_density 0.60
# Loads of one tie cell, the width in um of the strips that group them, and
# the farthest in um that a group reaches from its first load
set tie_max_loads 8
set tie_strip_width 20
set tie_reach 40
# Design repair keeps this share of the transition limits in hand, in
# percent, since the router's timer reads slews under sign-off's, whose slow
# corner takes the extraction's capacitance times 1.12. At 10% one net at
# 0.508 ns and, at 6.25 ns, a hold buffer 420 um from its input buffer at
# 0.528 ns had passed the repair.
set slew_margin 20

# Spare cells
# Clusters for later metal-only changes, placed after global placement. Each
# unit below gets one where its cells are densest, on the clock of its
# domain. Further clusters then cover the rest of the rows one square of the
# pitch at a time, each named after the unit with most cells within reach.
# The stall unit's logic lies in three groups up to 330 um apart, so its
# register, which a change to the stall decision would most likely reach,
# gets a cluster of its own.
set spare_prefix spare
set spare_cells {
    sg13g2_sdfrbpq_1 2
    sg13g2_inv_2     2
    sg13g2_nand2_1   2
    sg13g2_nor2_1    2
    sg13g2_mux2_1    1
    sg13g2_xor2_1    1
    sg13g2_a21oi_1   1
    sg13g2_o21ai_1   1
    sg13g2_nand3_1   1
    sg13g2_buf_2     1
}
set spare_units {
    regs            u_regs.             axi_clk
    stall           u_stall.            clk
    stall_register  u_stall.stall_q     clk
    vector_out      u_vector_out.       clk
    peak            u_peak.             clk
    validator       u_validator.        clk
    resampler       u_resampler.        clk
    feed            u_feed.             clk
    lanes_row0      u_array.g_row[0].   clk
    lanes_row1      u_array.g_row[1].   clk
    lanes_row2      u_array.g_row[2].   clk
}
# Units that only name a covering cluster near them
set spare_neighbours {
    dma             u_dma.              clk
    sequencer       u_sequencer.        clk
    arbiter         u_field_arbiter.    clk
}
set spare_pitch 300.0
set spare_reach 150.0
# A covering cluster is added while it would cover at least this share of a
# square of the pitch that no cluster covers yet
set spare_least_cover 0.10
set spare_least_clusters 20
# A grid square takes part in the cover only where cells fill this share of it
set spare_least_logic 0.10
# Farthest in um that a cluster stands from its target, its widest row, and
# the grid in um of the density and cover maps
set spare_search 100.0
set spare_row_width 36.0
set spare_grid 50.0

# Clock tree: leaf clusters within the Liberty fanout limit of 8, which
# binds clock nets too
set clock_buffers {sg13g2_buf_8 sg13g2_buf_16}
# Leaf clusters are driven by a smaller buffer: eight clock pins and their
# short wire need no more, and the leaves with their inputs took most of the
# clock tree's 27.8 mW at the workload on the baseline of release 3.0.
# sg13g2_buf_2 spread the arrivals over 0.75 ns.
set clock_leaf_buffer sg13g2_buf_4
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_max_skew 0.20
set clock_skew_limit 0.60
# SRAM clock pins are taken early against clk's mean latency, since an SRAM
# read leaves about 0.3 ns of the 6.25 ns period after its clock-to-output,
# and a pin earlier than the target by more than the margin gets buffers.
# With 0.30 and 0.15 the SRAMs came up to 0.43 ns early and the spread over
# the core domain reached 0.596 ns against the 0.6 ns limit.
# The buffer that feeds an advanced pin is placed beyond the pin edge's
# keep-out, and its delay with the wire is taken as below.
set sram_clock_advance 0.25
set clock_early_margin 0.10
set sram_clock_buffer_delay 0.27
set sram_clock_buffer_offset 12.0
# Farthest in um from an SRAM clock pin to a tree net that may feed it
set sram_clock_feed_reach 300.0
set clock_gate_cell sg13g2_slgcp_1
# A clock net that the tree builder leaves with its sinks on the driver gets
# one buffer
set clock_net_buffer sg13g2_buf_4
# axi_clk's tree is delayed to within this of clk's mean latency, by the
# cells below with their delay in ns at the slow corner and a light load
set clock_balance_tolerance 0.10
set clock_delay_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_2 0.15}

# Cells that timing repair must not use
set repair_dont_use {sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_ebufn_* sg13g2_einvn_*}

# Timing repair at both corners. The SRAM inputs need about 0.1 ns of hold
# margin at sign-off, and their paths lose about 0.16 ns more from the global
# routes to the extracted wires, which the repair on the global routes keeps
# in hand as hold uncertainty at the SRAM clock pins (the clock's own 0.05 ns
# included).
set setup_margin 0.05
set hold_margin 0.10
# Setup slack fell by about 0.08 ns from the global routes to the extracted
# wires, so the repair on the global routes keeps more in hand
set setup_margin_global_routes 0.15
set sram_hold_uncertainty 0.20

# Global routing: capacity held back by layer
set layer_adjustments {Metal1 0.40 Metal2 0.30 Metal3 0.30 Metal4 0.15 Metal5 0.15}

# Antennas, fill and detailed routing
set antenna_cell sg13g2_antennanp
set antenna_margin 30
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set route_seed 0

# Scan: scan twins of the plain flip-flops, chains by clock
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_enable_port scan_en
set test_mode_port test_mode

# Slew repair with the test mode free. The timer propagates no slew behind a
# case analysis, so the constant nets behind test_mode were never repaired,
# and sign-off, which times them, found one of them at 0.76 ns against the
# 0.5 ns limit on the baseline layout of release 3.0.
proc repair_design_all_nets {args} {
    unset_case_analysis [get_ports $::test_mode_port]
    repair_design -slew_margin $::slew_margin {*}$args
    set_case_analysis 0 [get_ports $::test_mode_port]
}
set scan_chains {clk 7 axi_clk 1}
# A synchronizer's first stage is followed in its chain by its own second
# stage and never ends a chain, so the pair stays a clean synchronizer.
set sync_first_patterns {*.sync_first_q$* *.first_q$*}

# Views of the design in every stage
proc read_views {} {
    foreach lef [concat $::tech_lef $::cell_lef $::macro_lefs] { read_lef $lef }
    foreach lib $::slow_libs { read_liberty $lib }
    source $::rc_settings
}

# Wire capacitance at each corner against the kit's nominal extraction
# rules, as sign-off takes them: the slow corner with maximum and the fast
# one with minimum RC
set rc_spread {slow 1.12 fast 0.88}

# Both corners, for the clock tree and later stages. The platform's wire
# values are taken again for each corner with its capacitance spread.
proc read_corner_views {} {
    foreach lef [concat $::tech_lef $::cell_lef $::macro_lefs] { read_lef $lef }
    define_corners slow fast
    foreach lib $::slow_libs { read_liberty -corner slow $lib }
    foreach lib $::fast_libs { read_liberty -corner fast $lib }
    source $::rc_settings
    set file [open $::rc_settings]
    set text [read $file]
    close $file
    foreach {corner factor} $::rc_spread {
        foreach {line layer resistance capacitance} [regexp -all -inline -line \
            {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
        foreach {line kind resistance capacitance} [regexp -all -inline -line \
            {^set_wire_rc (-\w+) -resistance (\S+) -capacitance (\S+)} $text] {
            set_wire_rc $kind -corner $corner -resistance $resistance -capacitance [expr {$capacitance * $factor}]
        }
    }
}

# Extracted parasitics at both corners: one extraction at the nominal rules,
# read at each corner with its capacitance spread
proc read_corner_parasitics {spef} {
    set file [open $spef]
    set text [read $file]
    close $file
    foreach {corner factor} $::rc_spread {
        set scaled [file rootname $spef]_$corner.spef
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" corner_text]} { error "$spef: no capacitance unit of 1 PF" }
        set file [open $scaled w]
        puts -nonewline $file $corner_text
        close $file
        read_spef -corner $corner $scaled
    }
}

# One corner alone, for the timing views
proc read_corner_view {corner} {
    foreach lef [concat $::tech_lef $::cell_lef $::macro_lefs] { read_lef $lef }
    foreach lib [set ::${corner}_libs] { read_liberty $lib }
    source $::rc_settings
}

# Constraints, where a name that matches nothing stops the flow
proc strict_query {query args} {
    set options {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-filter -of_objects -hsc}} {
            lappend options $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend options $word
        } else {
            lappend patterns {*}$word
        }
    }
    if {"-quiet" ni $options && "-of_objects" ni $options} {
        foreach pattern $patterns {
            if {![llength [::strict_$query {*}$options -quiet $pattern]]} { error "$query $pattern matches nothing" }
        }
    }
    return [::strict_$query {*}$args]
}

proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename $query ::strict_$query
        interp alias {} $query {} strict_query $query
    }
    set failed [catch { read_sdc $sdc } message]
    foreach query $queries {
        interp alias {} $query {}
        rename ::strict_$query $query
    }
    if {$failed} { error "$sdc: $message" }
}

# Every endpoint must be timed
proc check_constrained {} {
    with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
    if {[regexp {unconstrained} $text]} {
        puts $text
        error "unconstrained endpoints"
    }
}

# Worst and total negative slack in ns, setup and hold, at each corner
proc report_corner_slacks {stage} {
    foreach corner {slow fast} {
        set scene [sta::find_scene $corner]
        set line "$stage $corner"
        foreach {check side} {setup max hold min} {
            append line [format " %s_wns %.3f %s_tns %.3f" \
                $check [expr {[sta::worst_slack_scene $scene $side] * 1e9}] \
                $check [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]]
        }
        puts "slack: $line"
    }
}

# Kakariki-PIV functional mode; the grade is set in the first lines below

# The grade: periods and setup uncertainties, 3% of each period. The 160 MHz
# grade's SDC is written from this file by scripts/grade.py, which
# changes these four lines and nothing else.
set clk_period 7.27
set axi_clk_period 14.55
set clk_setup_uncertainty 0.22
set axi_clk_setup_uncertainty 0.44

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup $clk_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# AXI clock, divided by two from clk outside the block
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 2 [get_ports axi_clk]
set_clock_uncertainty -setup $axi_clk_setup_uncertainty [get_clocks axi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks axi_clk]

# The outside divider's flip-flop makes axi_clk lag clk by up to 0.45 ns, and
# the two trees may drift apart between corners, so axi_clk is taken anywhere
# from 0.3 ns early to 0.6 ns late against clk. A source latency on a generated
# clock would replace the latency measured from clk, so the band is added to
# the uncertainty of the paths between the two clocks instead: the side of the
# band that shortens each check.
set_clock_uncertainty -setup [expr {$axi_clk_setup_uncertainty + 0.3}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {$clk_setup_uncertainty + 0.6}] -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {0.05 + 0.6}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -hold [expr {0.05 + 0.3}] -from [get_clocks axi_clk] -to [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test mode and scan enable are held low in functional operation, so the
# reset synchronizers and the clock gates' enables are timed as in use. The
# shift mode has constraints of its own.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Transition limits, from the specification's timing budget: 0.5 ns on data
# nets and 0.25 ns on clock nets, at every corner
set_max_transition 0.50 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set west_outputs [get_ports {dma_ready s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set south_outputs [get_ports {vec_valid vec_data[*] vec_last irq scan_out[*]}]
set_load 0.010 $west_outputs
set_load 0.020 $south_outputs

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# DMA write port
set dma_inputs [get_ports {dma_valid dma_addr[*] dma_data[*] dma_last}]
set_input_delay {*}$core -max 3.3 $dma_inputs
set_input_delay {*}$core -min 0.0 $dma_inputs
set_output_delay {*}$core -max 3.3 [get_ports dma_ready]
set_output_delay {*}$core -min 0.0 [get_ports dma_ready]

# Vector stream and interrupt
set_input_delay {*}$core -max 3.6 [get_ports vec_ready]
set_input_delay {*}$core -min 0.0 [get_ports vec_ready]
set stream_outputs [get_ports {vec_valid vec_data[*] vec_last irq}]
set_output_delay {*}$core -max 3.6 $stream_outputs
set_output_delay {*}$core -min 0.0 $stream_outputs

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi -max 7.3 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 7.3 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Resets, sampled on edges of their own clock by the reset synchronizers
set_input_delay {*}$core -max 3.6 [get_ports rst_n]
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$axi -max 3.6 [get_ports axi_rst_n]
set_input_delay {*}$axi -min 0.0 [get_ports axi_rst_n]

# Test ports, with chain 7 in the AXI domain
set core_test_inputs [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 3.6 $core_test_inputs
set_input_delay {*}$core -min 0.0 $core_test_inputs
set_input_delay {*}$axi -max 3.6 [get_ports {scan_in[7]}]
set_input_delay {*}$axi -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max 3.6 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_output_delay {*}$axi -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$axi -min 0.0 [get_ports {scan_out[7]}]

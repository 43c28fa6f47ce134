# Kakariki-PIV scan shift mode

# Test clocks. The tester drives both clock ports from one source, in phase,
# so axi_clk is a copy of clk, and the paths between the two domains in
# capture are timed as in the functional mode, over the same band.
create_clock -name clk -period 40.0 [get_ports clk]
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 [get_ports axi_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_clock_uncertainty -setup [expr {1.2 + 0.3}] -from [get_clocks clk] -to [get_clocks axi_clk]
set_clock_uncertainty -setup [expr {1.2 + 0.6}] -from [get_clocks axi_clk] -to [get_clocks clk]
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

# Test mode: shift and capture. The tester holds test_mode high throughout,
# so the reset synchronizers are bypassed. scan_en is high while the chains
# shift, with the clock gates passing the clock, and low for each capture
# cycle. It is left free, so that this mode times both: the chains' scan
# inputs, and with scan_en low the flip-flops' functional inputs, the clock
# gates' enables, and scan_en itself as it falls before capture and rises
# after it.
set_case_analysis 1 [get_ports test_mode]

# Transition limits, as in the functional mode
set_max_transition 0.50 [current_design]
set_max_transition -clock_path 0.25 [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]

# AXI domain ports and chain 7
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready axi_rst_n scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid scan_out[7]}]
set_input_delay {*}$axi -max 16.0 $axi_inputs
set_input_delay {*}$axi -min 0.0 $axi_inputs
set_output_delay {*}$axi -max 16.0 $axi_outputs
set_output_delay {*}$axi -min 0.0 $axi_outputs

# Core domain ports and chains 0 to 6
set core_inputs [get_ports {rst_n dma_valid dma_addr[*] dma_data[*] dma_last vec_ready test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {dma_ready vec_valid vec_data[*] vec_last irq scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

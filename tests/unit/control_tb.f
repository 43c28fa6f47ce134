tb/models/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
rtl/kpiv_sram_256x64.sv
rtl/kpiv_clock_gate.sv
rtl/kpiv_reset_sync.sv
rtl/kpiv_sync.sv
rtl/kpiv_axi_regs.sv
rtl/kpiv_dma_port.sv
rtl/kpiv_sequencer.sv
tests/unit/control_tb.sv

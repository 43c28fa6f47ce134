tb/models/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/kpiv_sram_256x32.sv
rtl/kpiv_clock_gate.sv
rtl/kpiv_field_arbiter.sv
rtl/kpiv_log_rom.sv
rtl/kpiv_peak.sv
rtl/kpiv_validator.sv
rtl/kpiv_vector_out.sv
tests/unit/backend_tb.sv

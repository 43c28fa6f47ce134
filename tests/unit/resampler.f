tb/models/sg13g2_slgcp_1.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
rtl/kpiv_clock_gate.sv
rtl/kpiv_sram_256x64.sv
rtl/kpiv_sram_256x32.sv
rtl/kpiv_resampler_cell.sv
rtl/kpiv_resampler_taps.sv
rtl/kpiv_resampler_field.sv
rtl/kpiv_resampler_channel.sv
rtl/kpiv_field_cache.sv
rtl/kpiv_resampler.sv
tests/unit/resampler_tb.sv

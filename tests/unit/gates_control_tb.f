tb/models/sg13g2_slgcp_1.v
rtl/kpiv_clock_gate.sv
rtl/kpiv_sync.sv
rtl/kpiv_axi_regs.sv
rtl/kpiv_dma_port.sv
tests/unit/gates_control_tb.sv

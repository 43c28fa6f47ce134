// Reads and writes of every SRAM macro during a run of the top-level testbench
`timescale 1ns / 1ps

module sram_counts;

    kpiv_tb bench ();

    localparam int MACROS = 8;

    logic [MACROS-1:0] men;
    logic [MACROS-1:0] wen;
    logic [MACROS-1:0] ren;
    logic [MACROS-1:0][7:0] addr;

    assign men = {bench.dut.u_plane_sram.men, bench.dut.u_field_sram.men,
                  bench.dut.u_window_b.men, bench.dut.u_window_a.men,
                  bench.dut.g_bank[3].u_sram.men, bench.dut.g_bank[2].u_sram.men,
                  bench.dut.g_bank[1].u_sram.men, bench.dut.g_bank[0].u_sram.men};
    assign wen = {bench.dut.u_plane_sram.wen, bench.dut.u_field_sram.wen,
                  bench.dut.u_window_b.wen, bench.dut.u_window_a.wen,
                  bench.dut.g_bank[3].u_sram.wen, bench.dut.g_bank[2].u_sram.wen,
                  bench.dut.g_bank[1].u_sram.wen, bench.dut.g_bank[0].u_sram.wen};
    assign ren = {bench.dut.u_plane_sram.ren, bench.dut.u_field_sram.ren,
                  bench.dut.u_window_b.ren, bench.dut.u_window_a.ren,
                  bench.dut.g_bank[3].u_sram.ren, bench.dut.g_bank[2].u_sram.ren,
                  bench.dut.g_bank[1].u_sram.ren, bench.dut.g_bank[0].u_sram.ren};
    assign addr = {bench.dut.u_plane_sram.addr, bench.dut.u_field_sram.addr,
                   bench.dut.u_window_b.addr, bench.dut.u_window_a.addr,
                   bench.dut.g_bank[3].u_sram.addr, bench.dut.g_bank[2].u_sram.addr,
                   bench.dut.g_bank[1].u_sram.addr, bench.dut.g_bank[0].u_sram.addr};

    string names [MACROS] = '{"g_bank[0] (A even)", "g_bank[1] (A odd)", "g_bank[2] (B even)", "g_bank[3] (B odd)",
                              "window buffer A", "window buffer B", "field memory", "plane buffer"};

    // A read repeats when it reads the word that the macro's previous read
    // returned and nothing was written in between
    longint reads [MACROS];
    longint writes [MACROS];
    longint enabled [MACROS];
    longint repeats [MACROS];
    logic [7:0] last_addr [MACROS];
    logic       last_valid [MACROS];
    longint vectors = 0;
    longint passes = 0;
    longint cycles = 0;

    initial begin
        for (int m = 0; m < MACROS; m++) begin
            reads[m] = 0;
            writes[m] = 0;
            enabled[m] = 0;
            repeats[m] = 0;
            last_valid[m] = 1'b0;
        end
    end

    always @(posedge bench.dut.clk) begin
        cycles++;
        if (bench.dut.vec_valid && bench.dut.vec_ready) begin
            vectors++;
        end
        if (bench.dut.pass_start) begin
            passes++;
        end
        for (int m = 0; m < MACROS; m++) begin
            if (men[m]) begin
                enabled[m]++;
            end
            if (men[m] && wen[m]) begin
                writes[m]++;
                last_valid[m] = 1'b0;
            end else if (men[m] && ren[m]) begin
                reads[m]++;
                if (last_valid[m] && last_addr[m] == addr[m]) begin
                    repeats[m]++;
                end
                last_valid[m] = 1'b1;
                last_addr[m] = addr[m];
            end
        end
    end

    // Per vector of a pass: every pass resamples 49 windows
    final begin
        real vector_passes;
        vector_passes = (passes == 0) ? 1.0 : 49.0 * passes;
        $display("sram counts: %0d cycles, %0d passes, %0d vectors streamed", cycles, passes, vectors);
        for (int m = 0; m < MACROS; m++) begin
            $display("sram %-20s reads %8d writes %8d enabled %8d repeated reads %8d, per vector and pass %7.1f reads %5.1f writes",
                     names[m], reads[m], writes[m], enabled[m], repeats[m], reads[m] / vector_passes,
                     writes[m] / vector_passes);
        end
    end

endmodule

// Field memory and plane buffer accesses during a run of the testbench
module sram_accesses;

    kpiv_tb bench ();

    longint field_reads [4] = '{0, 0, 0, 0};
    longint field_writes [4] = '{0, 0, 0, 0};
    longint field_enabled = 0;
    longint field_idle_enabled = 0;
    longint plane_reads = 0;
    longint plane_writes = 0;
    longint plane_enabled = 0;
    longint plane_idle_enabled = 0;
    longint peaks = 0;
    longint edge_peaks = 0;
    longint vectors = 0;

    // Field memory by client, and enables without a read or a write
    always @(posedge bench.dut.clk) begin
        for (int client = 0; client < 4; client++) begin
            if (bench.dut.fm_gnt[client]) begin
                if (bench.dut.fm_we[client]) begin
                    field_writes[client]++;
                end else begin
                    field_reads[client]++;
                end
            end
        end
        if (bench.dut.field_men) begin
            field_enabled++;
            if (!bench.dut.field_wen && !bench.dut.field_ren) begin
                field_idle_enabled++;
            end
        end
    end

    // Plane buffer, and peaks on the plane's edge, whose neighbour reads
    // across the edge give no offset
    always @(posedge bench.dut.clk) begin
        if (bench.dut.plane_men) begin
            plane_enabled++;
            if (bench.dut.plane_wen) begin
                plane_writes++;
            end else if (bench.dut.plane_ren) begin
                plane_reads++;
            end else begin
                plane_idle_enabled++;
            end
        end
        if (bench.dut.u_peak.state_q == bench.dut.u_peak.FIT_TERMS && !bench.dut.u_peak.axis_q) begin
            peaks++;
            if (bench.dut.u_peak.best_column_q == 4'd0 || bench.dut.u_peak.best_column_q == 4'd8
                || bench.dut.u_peak.best_row_q == 4'd0 || bench.dut.u_peak.best_row_q == 4'd8) begin
                edge_peaks++;
            end
        end
        if (bench.dut.vec_valid && bench.dut.vec_ready) begin
            vectors++;
        end
    end

    final begin
        $display("sram accesses: %0d peaks (%0d on an edge), %0d vectors streamed", peaks, edge_peaks, vectors);
        $display("field memory: reads %0d %0d %0d %0d, writes %0d %0d %0d %0d (validator, peak unit, resampler, stream)",
                 field_reads[0], field_reads[1], field_reads[2], field_reads[3],
                 field_writes[0], field_writes[1], field_writes[2], field_writes[3]);
        $display("field memory: enabled %0d cycles, %0d of them without a read or a write", field_enabled,
                 field_idle_enabled);
        $display("plane buffer: reads %0d, writes %0d, enabled %0d cycles, %0d of them without a read or a write",
                 plane_reads, plane_writes, plane_enabled, plane_idle_enabled);
    end

endmodule

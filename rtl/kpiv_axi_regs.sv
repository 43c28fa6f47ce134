// AXI4-Lite register block.
//
// The slave, CTRL, IRQ_ENABLE and COMMAND_LOST run on axi_clk. Addresses,
// write data and strobe are registered at the ports every cycle and used
// from there at the handshake a cycle later, which AXI's rule that a payload
// stays stable while its valid is asserted makes equal to the port's value. The status
// bits set by core events, the counters and irq run on clk, and each side
// reads the other's registers directly because the two clocks are timed
// together. Commands to the core (CLEAR and the W1C of core-side status
// bits) cross as toggles with an edge detect on clk, so the core acts on
// each exactly once.
module kpiv_axi_regs (
    input  logic        axi_clk,
    input  logic        axi_reset_early,
    input  logic        axi_reset,
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic [7:0]  s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [7:0]  s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    output logic        cfg_enable,
    output logic [1:0]  cfg_passes,
    output logic        cmd_clear,
    output logic        axi_in_reset,
    input  logic        busy,
    input  logic        field_valid,
    input  logic        clear_pending,
    input  logic [1:0]  pass_index,
    input  logic        pair_done,
    input  logic        dma_error,
    input  logic        outlier,
    input  logic        stall_resampler,
    input  logic        stall_plane,
    input  logic        stall_output,
    output logic        irq
);

    localparam logic [5:0] ID_WORD = 6'h00;
    localparam logic [5:0] CTRL_WORD = 6'h01;
    localparam logic [5:0] COMMAND_WORD = 6'h02;
    localparam logic [5:0] STATUS_WORD = 6'h03;
    localparam logic [5:0] IRQ_STATUS_WORD = 6'h04;
    localparam logic [5:0] IRQ_ENABLE_WORD = 6'h05;
    localparam logic [5:0] PAIR_COUNT_WORD = 6'h06;
    localparam logic [5:0] OUTLIER_COUNT_WORD = 6'h07;
    localparam logic [5:0] STALL_RESAMPLER_WORD = 6'h08;
    localparam logic [5:0] STALL_PLANE_WORD = 6'h09;
    localparam logic [5:0] STALL_OUTPUT_WORD = 6'h0A;

    localparam logic [31:0] BLOCK_ID = 32'h4B50_4956;

    // Reset state of the other domain
    logic core_in_reset;

    kpiv_sync u_core_reset_sync (
        .clk      (axi_clk),
        .data_in  (reset),
        .data_out (core_in_reset)
    );

    kpiv_sync u_axi_reset_sync (
        .clk      (clk),
        .data_in  (axi_reset_early),
        .data_out (axi_in_reset)
    );

    // Payload registers at the ports
    logic [5:0] read_address_q;
    logic [5:0] write_address_q;
    logic       write_strobe_q;
    logic [2:0] write_low_q;
    logic       write_bit3_q;
    logic [1:0] write_passes_q;

    always_ff @(posedge axi_clk) begin
        read_address_q <= s_axi_araddr[7:2];
        write_address_q <= s_axi_awaddr[7:2];
        write_strobe_q <= s_axi_wstrb[0];
        write_low_q <= s_axi_wdata[2:0];
        write_bit3_q <= s_axi_wdata[3];
        write_passes_q <= s_axi_wdata[5:4];
    end

    // Write channel
    logic       write_ready_q;
    logic       write_response_q;
    logic [5:0] write_word;
    logic       write_byte0;

    assign write_word = write_address_q;
    assign write_byte0 = write_ready_q & write_strobe_q;

    always_ff @(posedge axi_clk) begin
        if (axi_reset_early) begin
            write_ready_q <= 1'b0;
            write_response_q <= 1'b0;
        end else begin
            write_ready_q <= s_axi_awvalid & s_axi_wvalid & ~write_ready_q & ~write_response_q;
            if (write_ready_q) begin
                write_response_q <= 1'b1;
            end else if (s_axi_bready) begin
                write_response_q <= 1'b0;
            end
        end
    end

    assign s_axi_awready = write_ready_q;
    assign s_axi_wready = write_ready_q;
    assign s_axi_bvalid = write_response_q;
    assign s_axi_bresp = 2'b00;

    // Writes on the AXI side
    logic       ctrl_write;
    logic       command_write;
    logic       irq_status_write;
    logic       irq_enable_write;
    logic       command_dropped;
    logic       enable_q;
    logic [1:0] passes_q;
    logic [3:0] irq_enable_q;
    logic       command_lost_q;
    logic       clear_toggle_q;
    logic [1:0] status_clear_toggle_q;
    logic       outlier_clear_toggle_q;

    assign ctrl_write = write_byte0 & (write_word == CTRL_WORD);
    assign command_write = write_byte0 & (write_word == COMMAND_WORD) & write_low_q[0];
    assign irq_status_write = write_byte0 & (write_word == IRQ_STATUS_WORD);
    assign irq_enable_write = write_byte0 & (write_word == IRQ_ENABLE_WORD);
    assign command_dropped = command_write & core_in_reset;

    always_ff @(posedge axi_clk) begin
        if (axi_reset) begin
            enable_q <= 1'b0;
            passes_q <= 2'd2;
            irq_enable_q <= 4'b0000;
            command_lost_q <= 1'b0;
            clear_toggle_q <= 1'b0;
            status_clear_toggle_q <= 2'b00;
            outlier_clear_toggle_q <= 1'b0;
        end else begin
            if (ctrl_write) begin
                enable_q <= write_low_q[0];
                passes_q <= write_passes_q;
            end

            if (irq_enable_write) begin
                irq_enable_q <= {write_bit3_q, write_low_q};
            end

            // A set and a clear at the same edge leave the bit set
            if (command_dropped) begin
                command_lost_q <= 1'b1;
            end else if (irq_status_write & write_low_q[2]) begin
                command_lost_q <= 1'b0;
            end

            if (command_write & ~core_in_reset) begin
                clear_toggle_q <= ~clear_toggle_q;
            end

            if (irq_status_write) begin
                status_clear_toggle_q <= status_clear_toggle_q ^ write_low_q[1:0];
                outlier_clear_toggle_q <= outlier_clear_toggle_q ^ write_bit3_q;
            end
        end
    end

    assign cfg_enable = enable_q;
    assign cfg_passes = passes_q;

    // Command edge detect on the core side. The toggles return to 0 at the
    // AXI reset, so the seen copies go to 0 with them and any difference
    // is ignored while the AXI side is in reset. The copies follow the
    // toggles through a core reset, which absorbs a command in flight.
    logic [3:0] toggle;
    logic [3:0] toggle_seen_q;
    logic [3:0] toggle_event;
    logic       clear_event;
    logic       pair_done_clear;
    logic       dma_error_clear;
    logic       outlier_clear;

    assign toggle = {outlier_clear_toggle_q, status_clear_toggle_q, clear_toggle_q};

    always_ff @(posedge clk) begin
        if (axi_reset) begin
            toggle_seen_q <= 4'b0000;
        end else begin
            toggle_seen_q <= toggle;
        end
    end

    assign toggle_event = (toggle ^ toggle_seen_q) & {4{~axi_reset}};
    assign clear_event = toggle_event[0];
    assign pair_done_clear = toggle_event[1];
    assign dma_error_clear = toggle_event[2];
    assign outlier_clear = toggle_event[3];

    // Core-side status, counters and interrupt
    logic        cmd_clear_q;
    logic        pair_done_q;
    logic        dma_error_q;
    logic        outlier_q;
    logic [15:0] streamed_count_q;
    logic [15:0] dropped_count_q;
    logic [31:0] outlier_count_q;
    logic [31:0] stall_resampler_count_q;
    logic [31:0] stall_plane_count_q;
    logic [31:0] stall_output_count_q;
    logic [3:0]  irq_status;
    logic        irq_q;

    assign irq_status = {outlier_q, command_lost_q, dma_error_q, pair_done_q};

    always_ff @(posedge clk) begin
        if (reset) begin
            cmd_clear_q <= 1'b0;
            pair_done_q <= 1'b0;
            dma_error_q <= 1'b0;
            outlier_q <= 1'b0;
            irq_q <= 1'b0;
        end else begin
            cmd_clear_q <= clear_event;
            pair_done_q <= pair_done | (pair_done_q & ~pair_done_clear);
            dma_error_q <= dma_error | (dma_error_q & ~dma_error_clear);
            outlier_q <= outlier | (outlier_q & ~outlier_clear);
            irq_q <= |(irq_status & irq_enable_q);
        end
    end

    // Counters, each clocked only on its event. They launch to the AXI
    // side's read multiplexer from a gated clk, a path of the same kind.
    logic [5:0] count_load;
    logic [5:0] count_clk;

    assign count_load[0] = pair_done | reset;
    assign count_load[1] = dma_error | reset;
    assign count_load[2] = outlier | reset;
    assign count_load[3] = stall_resampler | reset;
    assign count_load[4] = stall_plane | reset;
    assign count_load[5] = stall_output | reset;

    for (genvar counter = 0; counter < 6; counter++) begin : g_count
        kpiv_clock_gate u_count_gate (
            .clk         (clk),
            .enable      (count_load[counter]),
            .test_enable (scan_en),
            .gated_clk   (count_clk[counter])
        );
    end

    always_ff @(posedge count_clk[0]) begin
        if (reset) begin
            streamed_count_q <= 16'd0;
        end else begin
            streamed_count_q <= streamed_count_q + 16'd1;
        end
    end

    always_ff @(posedge count_clk[1]) begin
        if (reset) begin
            dropped_count_q <= 16'd0;
        end else begin
            dropped_count_q <= dropped_count_q + 16'd1;
        end
    end

    always_ff @(posedge count_clk[2]) begin
        if (reset) begin
            outlier_count_q <= 32'd0;
        end else begin
            outlier_count_q <= outlier_count_q + 32'd1;
        end
    end

    always_ff @(posedge count_clk[3]) begin
        if (reset) begin
            stall_resampler_count_q <= 32'd0;
        end else begin
            stall_resampler_count_q <= stall_resampler_count_q + 32'd1;
        end
    end

    always_ff @(posedge count_clk[4]) begin
        if (reset) begin
            stall_plane_count_q <= 32'd0;
        end else begin
            stall_plane_count_q <= stall_plane_count_q + 32'd1;
        end
    end

    always_ff @(posedge count_clk[5]) begin
        if (reset) begin
            stall_output_count_q <= 32'd0;
        end else begin
            stall_output_count_q <= stall_output_count_q + 32'd1;
        end
    end

    assign cmd_clear = cmd_clear_q;
    assign irq = irq_q;

    // Read channel
    logic        read_ready_q;
    logic        read_valid_q;
    logic [31:0] read_data_q;
    logic [31:0] read_word;

    always_comb begin
        case (read_address_q)
            ID_WORD:              read_word = BLOCK_ID;
            CTRL_WORD:            read_word = {26'd0, passes_q, 3'd0, enable_q};
            STATUS_WORD:          read_word = {26'd0, pass_index, core_in_reset, clear_pending, field_valid, busy};
            IRQ_STATUS_WORD:      read_word = {28'd0, irq_status};
            IRQ_ENABLE_WORD:      read_word = {28'd0, irq_enable_q};
            PAIR_COUNT_WORD:      read_word = {dropped_count_q, streamed_count_q};
            OUTLIER_COUNT_WORD:   read_word = outlier_count_q;
            STALL_RESAMPLER_WORD: read_word = stall_resampler_count_q;
            STALL_PLANE_WORD:     read_word = stall_plane_count_q;
            STALL_OUTPUT_WORD:    read_word = stall_output_count_q;
            default:              read_word = 32'd0;
        endcase
    end

    always_ff @(posedge axi_clk) begin
        if (axi_reset_early) begin
            read_ready_q <= 1'b0;
            read_valid_q <= 1'b0;
        end else begin
            read_ready_q <= s_axi_arvalid & ~read_ready_q & ~read_valid_q;
            if (read_ready_q) begin
                read_valid_q <= 1'b1;
            end else if (s_axi_rready) begin
                read_valid_q <= 1'b0;
            end
        end
    end

    // Read data is reset so that the port never shows an unknown word
    logic read_load;
    logic read_clk;

    assign read_load = read_ready_q | axi_reset;

    kpiv_clock_gate u_read_gate (
        .clk         (axi_clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (axi_reset) begin
            read_data_q <= 32'd0;
        end else begin
            read_data_q <= read_word;
        end
    end

    assign s_axi_arready = read_ready_q;
    assign s_axi_rvalid = read_valid_q;
    assign s_axi_rdata = read_data_q;
    assign s_axi_rresp = 2'b00;

endmodule

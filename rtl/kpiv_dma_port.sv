// DMA write port and owner of the four tile banks.
//
// A beat is registered at the port and written into its bank in the next
// cycle, with the bank chosen by frame and row parity. The port counts the
// beats of a pair, and at dma_last it either hands the full tile to the
// sequencer or drops the pair. While the sequencer holds the tile, the bank
// ports carry the resampler's reads, and dma_ready stays low until the tile
// is released.
module kpiv_dma_port (
    input  logic             clk,
    input  logic             reset_early,
    input  logic             reset,
    input  logic             scan_en,

    input  logic             dma_valid,
    input  logic [9:0]       dma_addr,
    input  logic [63:0]      dma_data,
    input  logic             dma_last,
    output logic             dma_ready,

    output logic             tile_full,
    input  logic             tile_take,
    input  logic             tile_release,
    output logic             dma_error,

    input  logic [3:0]       res_bank_ren,
    input  logic [3:0][7:0]  res_bank_addr,
    output logic [3:0]       bank_men,
    output logic [3:0]       bank_wen,
    output logic [3:0]       bank_ren,
    output logic [3:0][7:0]  bank_addr,
    output logic [63:0]      bank_din
);

    localparam logic [10:0] PAIR_BEATS = 11'd1024;

    logic        ready_q;
    logic        beat_take;
    logic        last_take;
    logic        count_complete;
    logic [10:0] beat_count_q;
    logic        full_q;
    logic        busy_q;
    logic        full_next;
    logic        busy_next;
    logic        error_q;
    logic [3:0]  write_bank_q;
    logic [7:0]  write_addr_q;
    logic [63:0] write_data_q;

    assign beat_take = dma_valid & ready_q;
    assign last_take = beat_take & dma_last;
    assign count_complete = beat_count_q == PAIR_BEATS - 11'd1;

    // Beat registers, written into the bank in the next cycle
    logic beat_load;
    logic beat_clk;

    assign beat_load = beat_take | reset;

    kpiv_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (beat_load),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        write_addr_q <= {dma_addr[8:4], dma_addr[2:0]};
        write_data_q <= dma_data;
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_bank_q <= 4'b0000;
        end else begin
            write_bank_q <= 4'b0000;
            if (beat_take) begin
                write_bank_q[{dma_addr[9], dma_addr[3]}] <= 1'b1;
            end
        end
    end

    // Beat count, saturating above one pair
    logic count_load;
    logic count_clk;

    assign count_load = (beat_take & (dma_last | (beat_count_q != PAIR_BEATS))) | reset;

    kpiv_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
        if (reset || last_take) begin
            beat_count_q <= 11'd0;
        end else begin
            beat_count_q <= beat_count_q + 11'd1;
        end
    end

    // Tile state: free, full (waiting for the sequencer) or busy
    assign full_next = (full_q & ~tile_take) | (last_take & count_complete);
    assign busy_next = (busy_q & ~tile_release) | (full_q & tile_take);

    always_ff @(posedge clk) begin
        if (reset) begin
            full_q <= 1'b0;
            busy_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            full_q <= full_next;
            busy_q <= busy_next;
            error_q <= last_take & ~count_complete;
        end
    end

    // A dropped pair leaves the banks free, so dma_ready stays high
    always_ff @(posedge clk) begin
        if (reset_early) begin
            ready_q <= 1'b0;
        end else begin
            ready_q <= ~full_next & ~busy_next;
        end
    end

    assign dma_ready = ready_q;
    assign tile_full = full_q;
    assign dma_error = error_q;

    // Bank ports
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_addr[bank] = busy_q ? res_bank_addr[bank] : write_addr_q;
        end
    end

    assign bank_wen = write_bank_q;
    assign bank_ren = res_bank_ren & {4{busy_q}};
    assign bank_men = bank_wen | bank_ren;
    assign bank_din = write_data_q;

endmodule

// Sequencer of a tile pair's passes.
//
// A pair starts when its tile is full, the engine is enabled and the AXI side
// is out of reset. The sequencer takes the tile, latches the pass count and
// runs each pass: start, wait until the resampler and the peak unit are done,
// then validate into the destination region. Validated fields alternate
// between regions 0 and 1, and the last one is streamed and becomes the
// predictor of the next pair's first pass.
module kpiv_sequencer (
    input  logic       clk,
    input  logic       reset,

    input  logic       cfg_enable,
    input  logic [1:0] cfg_passes,
    input  logic       cmd_clear,
    input  logic       axi_in_reset,
    output logic       busy,
    output logic       field_valid,
    output logic       clear_pending,
    output logic [1:0] pass_index,

    input  logic       tile_full,
    output logic       tile_take,
    output logic       tile_release,

    output logic       pass_start,
    output logic       pass_token,
    output logic       pred_zero,
    output logic       pred_region,
    input  logic       res_pass_done,
    input  logic       peak_pass_done,
    output logic       val_start,
    input  logic       val_done,
    output logic       out_start,
    output logic       out_region,
    input  logic       out_busy,
    input  logic       out_done,
    output logic       dst_region
);

    typedef enum logic [2:0] {
        IDLE,
        PASS_START,
        PASS_RUN,
        VALIDATE,
        STREAM_WAIT
    } state_t;

    state_t     state_q;
    logic       busy_q;
    logic       field_valid_q;
    logic       clear_pending_q;
    logic       final_region_q;
    logic [1:0] passes_q;
    logic [1:0] pass_index_q;
    logic       res_done_q;
    logic       peak_done_q;
    logic       tile_take_q;
    logic       tile_release_q;
    logic       pass_start_q;
    logic       pass_token_q;
    logic       pred_zero_q;
    logic       pred_region_q;
    logic       dst_region_q;
    logic       val_start_q;
    logic       out_start_q;
    logic       out_region_q;

    logic pair_start;
    logic last_pass;
    logic region_in_stream;

    assign pair_start = (state_q == IDLE) & tile_full & cfg_enable & ~axi_in_reset;
    assign last_pass = pass_index_q == passes_q;

    // The validation must not overwrite the field that is being streamed
    assign region_in_stream = out_busy & (out_region_q == dst_region_q);

    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
            busy_q <= 1'b0;
            field_valid_q <= 1'b0;
            final_region_q <= 1'b0;
            passes_q <= 2'd0;
            pass_index_q <= 2'd0;
            res_done_q <= 1'b0;
            peak_done_q <= 1'b0;
            tile_take_q <= 1'b0;
            tile_release_q <= 1'b0;
            pass_start_q <= 1'b0;
            pass_token_q <= 1'b0;
            pred_zero_q <= 1'b0;
            pred_region_q <= 1'b0;
            dst_region_q <= 1'b0;
            val_start_q <= 1'b0;
            out_start_q <= 1'b0;
            out_region_q <= 1'b0;
        end else begin
            tile_take_q <= 1'b0;
            tile_release_q <= 1'b0;
            pass_start_q <= 1'b0;
            val_start_q <= 1'b0;
            out_start_q <= 1'b0;

            case (state_q)
                IDLE: begin
                    if (pair_start) begin
                        tile_take_q <= 1'b1;
                        busy_q <= 1'b1;
                        passes_q <= cfg_passes;
                        pass_index_q <= 2'd0;
                        pred_zero_q <= ~field_valid_q | clear_pending_q | cmd_clear;
                        pred_region_q <= final_region_q;
                        dst_region_q <= ~final_region_q;
                        state_q <= PASS_START;
                    end
                end

                PASS_START: begin
                    pass_start_q <= 1'b1;
                    pass_token_q <= ~pass_token_q;
                    res_done_q <= 1'b0;
                    peak_done_q <= 1'b0;
                    state_q <= PASS_RUN;
                end

                PASS_RUN: begin
                    if (res_pass_done) begin
                        res_done_q <= 1'b1;
                        tile_release_q <= last_pass;
                    end
                    if (peak_pass_done) begin
                        peak_done_q <= 1'b1;
                    end
                    if (res_done_q & peak_done_q & ~region_in_stream) begin
                        val_start_q <= 1'b1;
                        state_q <= VALIDATE;
                    end
                end

                VALIDATE: begin
                    if (val_done) begin
                        if (last_pass) begin
                            final_region_q <= dst_region_q;
                            field_valid_q <= 1'b1;
                            state_q <= STREAM_WAIT;
                        end else begin
                            pass_index_q <= pass_index_q + 2'd1;
                            pred_zero_q <= 1'b0;
                            pred_region_q <= dst_region_q;
                            dst_region_q <= ~dst_region_q;
                            state_q <= PASS_START;
                        end
                    end
                end

                STREAM_WAIT: begin
                    if (~out_busy) begin
                        out_start_q <= 1'b1;
                        out_region_q <= dst_region_q;
                        busy_q <= 1'b0;
                        pass_index_q <= 2'd0;
                        state_q <= IDLE;
                    end
                end

                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // A clear waits for the next pair start, which consumes it
    always_ff @(posedge clk) begin
        if (reset) begin
            clear_pending_q <= 1'b0;
        end else if (pair_start) begin
            clear_pending_q <= 1'b0;
        end else if (cmd_clear) begin
            clear_pending_q <= 1'b1;
        end
    end

    assign busy = busy_q;
    assign field_valid = field_valid_q;
    assign clear_pending = clear_pending_q;
    assign pass_index = pass_index_q;
    assign tile_take = tile_take_q;
    assign tile_release = tile_release_q;
    assign pass_start = pass_start_q;
    assign pass_token = pass_token_q;
    assign pred_zero = pred_zero_q;
    assign pred_region = pred_region_q;
    assign dst_region = dst_region_q;
    assign val_start = val_start_q;
    assign out_start = out_start_q;
    assign out_region = out_region_q;

endmodule

// Resampler: deformed A windows and B regions for the 49 grid points of a pass
//
// For each grid point the field cache is filled with the predictor nodes
// around it, then one scan interpolates the predictor over the 24x24 B region
// and feeds the B channel with every sample and the A channel with the inner
// 16x16. A window is scanned only once the array has left the window two
// before it, and the next fill starts as soon as the scan has read its last
// nodes, so it overlaps the channels finishing the current window.
module kpiv_resampler (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             pass_start,
    input  logic             pred_zero,
    input  logic             pred_region,
    output logic             pass_done,

    output logic             fm_req,
    output logic [7:0]       fm_addr,
    input  logic             fm_gnt,
    input  logic [31:0]      fm_rdata,
    input  logic             fm_rvalid,

    output logic [3:0]       bank_ren,
    output logic [3:0][7:0]  bank_addr,
    input  logic [3:0][63:0] bank_dout,

    output logic             wa_req,
    output logic [7:0]       wa_addr,
    output logic [63:0]      wa_data,
    input  logic             wa_gnt,
    output logic             wb_req,
    output logic [7:0]       wb_addr,
    output logic [63:0]      wb_data,
    input  logic             wb_gnt,

    output logic [5:0]       res_window,
    output logic [4:0]       res_rows_a,
    output logic [4:0]       res_rows_b,
    input  logic [5:0]       feed_window
);

    // Window sequence
    logic       active_q;
    logic       scanning_q;
    logic       fill_start_q;
    logic [5:0] window_q;
    logic [2:0] grid_i_q;
    logic [2:0] grid_j_q;
    logic       fill_ready;
    logic       scan_start;
    logic       cache_free;
    logic       feed_clear;

    // Window k overwrites window k-2 in its buffer half
    assign feed_clear = {1'b0, window_q} < {1'b0, feed_window} + 7'd2;
    assign scan_start = active_q & ~scanning_q & ~fill_start_q & fill_ready & feed_clear;

    always_ff @(posedge clk) begin
        if (reset) begin
            active_q <= 1'b0;
            scanning_q <= 1'b0;
            fill_start_q <= 1'b0;
            window_q <= 6'd0;
            grid_i_q <= 3'd0;
            grid_j_q <= 3'd0;
        end else if (pass_start) begin
            active_q <= 1'b1;
            scanning_q <= 1'b0;
            fill_start_q <= 1'b1;
            window_q <= 6'd0;
            grid_i_q <= 3'd0;
            grid_j_q <= 3'd0;
        end else begin
            fill_start_q <= 1'b0;
            if (scan_start) begin
                scanning_q <= 1'b1;
            end
            if (cache_free) begin
                scanning_q <= 1'b0;
                if (window_q == 6'd48) begin
                    active_q <= 1'b0;
                end else begin
                    fill_start_q <= 1'b1;
                    window_q <= window_q + 6'd1;
                    if (grid_i_q == 3'd6) begin
                        grid_i_q <= 3'd0;
                        grid_j_q <= grid_j_q + 3'd1;
                    end else begin
                        grid_i_q <= grid_i_q + 3'd1;
                    end
                end
            end
        end
    end

    // Field cache
    logic        cache_shift;
    logic [4:0]  pick_i0;
    logic [4:0]  pick_i1;
    logic [23:0] node_00;
    logic [23:0] node_10;
    logic [23:0] node_01;
    logic [23:0] node_11;

    kpiv_field_cache u_cache (
        .clk         (clk),
        .reset       (reset),
        .restart     (pass_start),
        .scan_en     (scan_en),
        .fill_start  (fill_start_q),
        .fill_i      (grid_i_q),
        .fill_j      (grid_j_q),
        .pred_zero   (pred_zero),
        .pred_region (pred_region),
        .fill_ready  (fill_ready),
        .fm_req      (fm_req),
        .fm_addr     (fm_addr),
        .fm_gnt      (fm_gnt),
        .fm_rdata    (fm_rdata),
        .fm_rvalid   (fm_rvalid),
        .shift       (cache_shift),
        .pick_i0     (pick_i0),
        .pick_i1     (pick_i1),
        .node_00     (node_00),
        .node_10     (node_10),
        .node_01     (node_01),
        .node_11     (node_11)
    );

    // Field interpolation
    logic               sample_valid;
    logic               sample_inner;
    logic signed [7:0]  sample_tx;
    logic signed [7:0]  sample_ty;
    logic signed [11:0] sample_u;
    logic signed [11:0] sample_v;
    logic               sample_take;

    kpiv_resampler_field u_field (
        .clk        (clk),
        .reset      (reset),
        .restart    (pass_start),
        .scan_en    (scan_en),
        .pred_zero  (pred_zero),
        .scan_start (scan_start),
        .grid_i     (grid_i_q),
        .grid_j     (grid_j_q),
        .cache_free (cache_free),
        .cache_shift (cache_shift),
        .pick_i0    (pick_i0),
        .pick_i1    (pick_i1),
        .node_00    (node_00),
        .node_10    (node_10),
        .node_01    (node_01),
        .node_11    (node_11),
        .out_valid  (sample_valid),
        .out_inner  (sample_inner),
        .out_tx     (sample_tx),
        .out_ty     (sample_ty),
        .out_u      (sample_u),
        .out_v      (sample_v),
        .out_take   (sample_take)
    );

    // A sample leaves the field pipeline when every channel that needs it has room
    logic a_ready;
    logic b_ready;

    assign sample_take = sample_valid & b_ready & (a_ready | ~sample_inner);

    // Channels
    logic [5:0] window_a;
    logic [4:0] rows_a;
    logic [5:0] window_b;
    logic [4:0] rows_b;

    kpiv_resampler_channel #(
        .SIZE     (16),
        .SUBTRACT (1'b1),
        .DEPTH    (4)
    ) u_channel_a (
        .clk         (clk),
        .reset       (reset),
        .restart     (pass_start),
        .scan_en     (scan_en),
        .in_valid    (sample_take & sample_inner),
        .in_ready    (a_ready),
        .in_tx       (sample_tx),
        .in_ty       (sample_ty),
        .in_u        (sample_u),
        .in_v        (sample_v),
        .bank_ren    (bank_ren[1:0]),
        .bank_addr   (bank_addr[1:0]),
        .bank_dout   (bank_dout[1:0]),
        .w_req       (wa_req),
        .w_addr      (wa_addr),
        .w_data      (wa_data),
        .w_gnt       (wa_gnt),
        .done_window (window_a),
        .done_rows   (rows_a)
    );

    kpiv_resampler_channel #(
        .SIZE     (24),
        .SUBTRACT (1'b0),
        .DEPTH    (2)
    ) u_channel_b (
        .clk         (clk),
        .reset       (reset),
        .restart     (pass_start),
        .scan_en     (scan_en),
        .in_valid    (sample_take),
        .in_ready    (b_ready),
        .in_tx       (sample_tx),
        .in_ty       (sample_ty),
        .in_u        (sample_u),
        .in_v        (sample_v),
        .bank_ren    (bank_ren[3:2]),
        .bank_addr   (bank_addr[3:2]),
        .bank_dout   (bank_dout[3:2]),
        .w_req       (wb_req),
        .w_addr      (wb_addr),
        .w_data      (wb_data),
        .w_gnt       (wb_gnt),
        .done_window (window_b),
        .done_rows   (rows_b)
    );

    // Progress of the window both channels are still writing
    logic [5:0] window_low;
    logic       all_done;
    logic       all_done_q;
    logic       pass_done_q;
    logic [5:0] res_window_q;
    logic [4:0] res_rows_a_q;
    logic [4:0] res_rows_b_q;

    assign window_low = (window_a < window_b) ? window_a : window_b;
    assign all_done = window_low == 6'd49;

    always_ff @(posedge clk) begin
        if (reset || pass_start) begin
            res_window_q <= 6'd0;
            res_rows_a_q <= 5'd0;
            res_rows_b_q <= 5'd0;
            all_done_q <= 1'b0;
            pass_done_q <= 1'b0;
        end else begin
            res_window_q <= window_low;
            res_rows_a_q <= (window_a != window_low) ? 5'd16 : rows_a;
            res_rows_b_q <= (window_b != window_low) ? 5'd24 : rows_b;
            all_done_q <= all_done;
            pass_done_q <= all_done & ~all_done_q;
        end
    end

    assign res_window = res_window_q;
    assign res_rows_a = res_rows_a_q;
    assign res_rows_b = res_rows_b_q;
    assign pass_done = pass_done_q;

endmodule

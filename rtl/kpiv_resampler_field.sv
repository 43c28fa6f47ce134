// Field interpolation of the resampler, shared by the A and B channels
//
// The scan walks the 24x24 B region of a grid point in raster order and
// interpolates the predictor at each pixel, first along y for the two node
// columns and then along x. The A window is the inner 16x16 of the region, so
// the same displacement serves both channels and A samples are flagged as
// inner. The whole pipeline holds while its output sample waits for a
// channel. The data of a stage loads only with a valid sample, and nothing
// reads it while the stage is empty.
module kpiv_resampler_field (
    input  logic               clk,
    input  logic               reset,
    input  logic               restart,
    input  logic               scan_en,
    input  logic               pred_zero,

    input  logic               scan_start,
    input  logic [2:0]         grid_i,
    input  logic [2:0]         grid_j,
    output logic               cache_free,

    output logic               cache_shift,
    output logic [4:0]         pick_i0,
    output logic [4:0]         pick_i1,
    input  logic [23:0]        node_00,
    input  logic [23:0]        node_10,
    input  logic [23:0]        node_01,
    input  logic [23:0]        node_11,

    output logic               out_valid,
    output logic               out_inner,
    output logic signed [7:0]  out_tx,
    output logic signed [7:0]  out_ty,
    output logic signed [11:0] out_u,
    output logic signed [11:0] out_v,
    input  logic               out_take
);

    logic advance;

    // Scan counters
    logic       scan_q;
    logic [4:0] scan_x_q;
    logic [4:0] scan_y_q;
    logic       scan_last;

    assign scan_last = scan_x_q == 5'd23 && scan_y_q == 5'd23;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            scan_q <= 1'b0;
        end else if (scan_start) begin
            scan_q <= 1'b1;
        end else if (advance && scan_last) begin
            scan_q <= 1'b0;
        end
    end

    logic scan_load;
    logic scan_clk;

    assign scan_load = reset | scan_start | scan_q & advance;

    kpiv_clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (scan_load),
        .test_enable (scan_en),
        .gated_clk   (scan_clk)
    );

    always_ff @(posedge scan_clk) begin
        if (scan_start) begin
            scan_x_q <= 5'd0;
            scan_y_q <= 5'd0;
        end else if (scan_x_q == 5'd23) begin
            scan_x_q <= 5'd0;
            scan_y_q <= scan_y_q + 5'd1;
        end else begin
            scan_x_q <= scan_x_q + 5'd1;
        end
    end

    // Grid cell of the scan position
    logic signed [7:0] pixel_x;
    logic signed [7:0] pixel_y;
    logic [2:0]        cell_i0;
    logic [2:0]        cell_i1;
    logic [2:0]        cell_fx;
    logic [2:0]        cell_j0;
    logic [2:0]        cell_fy;
    logic [2:0]        next_j0;

    // Tile pixel of the scan position, gx - 12 + x with gx = 8 + 8i
    assign pixel_x = {2'd0, grid_i, 3'd0} + {3'd0, scan_x_q} - 8'sd4;
    assign pixel_y = {2'd0, grid_j, 3'd0} + {3'd0, scan_y_q} - 8'sd4;

    kpiv_resampler_cell u_cell_x (
        .pixel  (pixel_x),
        .low    (cell_i0),
        .high   (cell_i1),
        .weight (cell_fx)
    );

    kpiv_resampler_cell u_cell_y (
        .pixel  (pixel_y),
        .low    (cell_j0),
        .high   (),
        .weight (cell_fy)
    );

    // Grid row of the next pixel row, for the cache row shift
    kpiv_resampler_cell u_cell_next_y (
        .pixel  (pixel_y + 8'sd1),
        .low    (next_j0),
        .high   (),
        .weight ()
    );

    // Stage 1: position, cache slots and weights
    logic              s1_valid_q;
    logic              s1_last_q;
    logic              s1_shift_q;
    logic              s1_inner_q;
    logic signed [7:0] s1_tx_q;
    logic signed [7:0] s1_ty_q;
    logic [4:0]        s1_pick_i0_q;
    logic [4:0]        s1_pick_i1_q;
    logic [2:0]        s1_fx_q;
    logic [2:0]        s1_fy_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            s1_valid_q <= 1'b0;
        end else if (advance) begin
            s1_valid_q <= scan_q;
        end
    end

    logic s1_load;
    logic s1_clk;

    assign s1_load = reset | advance & scan_q;

    kpiv_clock_gate u_s1_gate (
        .clk         (clk),
        .enable      (s1_load),
        .test_enable (scan_en),
        .gated_clk   (s1_clk)
    );

    always_ff @(posedge s1_clk) begin
        s1_last_q <= scan_last;
        s1_shift_q <= scan_x_q == 5'd23 && next_j0 != cell_j0;
        s1_inner_q <= scan_x_q >= 5'd4 && scan_x_q < 5'd20 && scan_y_q >= 5'd4 && scan_y_q < 5'd20;
        s1_tx_q <= pixel_x;
        s1_ty_q <= pixel_y;
        s1_pick_i0_q <= 5'd1 << (cell_i0 - grid_i + 3'd2);
        s1_pick_i1_q <= 5'd1 << (cell_i1 - grid_i + 3'd2);
        s1_fx_q <= cell_fx;
        s1_fy_q <= cell_fy;
    end

    assign pick_i0 = s1_pick_i0_q;
    assign pick_i1 = s1_pick_i1_q;

    // The cache rows shift, or the cache may be refilled, once the sample has read its nodes
    assign cache_shift = advance & s1_valid_q & s1_shift_q;
    assign cache_free = advance & s1_valid_q & s1_last_q;

    // Stage 2: node of column i0 and the steps to row j1 and column i1
    logic signed [11:0] u_00;
    logic signed [11:0] u_10;
    logic signed [11:0] u_01;
    logic signed [11:0] u_11;
    logic signed [11:0] v_00;
    logic signed [11:0] v_10;
    logic signed [11:0] v_01;
    logic signed [11:0] v_11;

    assign u_00 = node_00[11:0];
    assign u_10 = node_10[11:0];
    assign u_01 = node_01[11:0];
    assign u_11 = node_11[11:0];
    assign v_00 = node_00[23:12];
    assign v_10 = node_10[23:12];
    assign v_01 = node_01[23:12];
    assign v_11 = node_11[23:12];

    // Row 1 holds no loaded node below the last grid row, where its weight is zero
    logic row_weight;

    assign row_weight = s1_fy_q != 3'd0;

    logic              s2_valid_q;
    logic              s2_inner_q;
    logic signed [7:0] s2_tx_q;
    logic signed [7:0] s2_ty_q;
    logic [2:0]        s2_fx_q;
    logic [2:0]        s2_fy_q;
    logic signed [11:0] s2_u_q;
    logic signed [12:0] s2_u_down_q;
    logic signed [12:0] s2_u_across_q;
    logic signed [13:0] s2_u_twist_q;
    logic signed [11:0] s2_v_q;
    logic signed [12:0] s2_v_down_q;
    logic signed [12:0] s2_v_across_q;
    logic signed [13:0] s2_v_twist_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            s2_valid_q <= 1'b0;
        end else if (advance) begin
            s2_valid_q <= s1_valid_q;
        end
    end

    logic s2_load;
    logic s2_clk;

    assign s2_load = reset | advance & s1_valid_q;

    kpiv_clock_gate u_s2_gate (
        .clk         (clk),
        .enable      (s2_load),
        .test_enable (scan_en),
        .gated_clk   (s2_clk)
    );

    always_ff @(posedge s2_clk) begin
        s2_inner_q <= s1_inner_q;
        s2_tx_q <= s1_tx_q;
        s2_ty_q <= s1_ty_q;
        s2_fx_q <= s1_fx_q;
        s2_fy_q <= s1_fy_q;
        s2_u_q <= u_00;
        s2_u_down_q <= row_weight ? 13'(u_01) - 13'(u_00) : 13'sd0;
        s2_u_across_q <= 13'(u_10) - 13'(u_00);
        s2_u_twist_q <= row_weight ? 14'(u_11) - 14'(u_10) - 14'(u_01) + 14'(u_00) : 14'sd0;
        s2_v_q <= v_00;
        s2_v_down_q <= row_weight ? 13'(v_01) - 13'(v_00) : 13'sd0;
        s2_v_across_q <= 13'(v_10) - 13'(v_00);
        s2_v_twist_q <= row_weight ? 14'(v_11) - 14'(v_10) - 14'(v_01) + 14'(v_00) : 14'sd0;
    end

    // Stage 3: along y, column i0 and the step to column i1, times 8
    logic signed [3:0]  weight_y;
    logic signed [15:0] column_u;
    logic signed [16:0] slope_u;
    logic signed [15:0] column_v;
    logic signed [16:0] slope_v;

    assign weight_y = {1'b0, s2_fy_q};
    assign column_u = 16'(s2_u_q) * 16'sd8 + weight_y * s2_u_down_q;
    assign slope_u = 17'(s2_u_across_q) * 17'sd8 + weight_y * s2_u_twist_q;
    assign column_v = 16'(s2_v_q) * 16'sd8 + weight_y * s2_v_down_q;
    assign slope_v = 17'(s2_v_across_q) * 17'sd8 + weight_y * s2_v_twist_q;

    logic               s3_valid_q;
    logic               s3_inner_q;
    logic signed [7:0]  s3_tx_q;
    logic signed [7:0]  s3_ty_q;
    logic [2:0]         s3_fx_q;
    logic signed [15:0] s3_column_u_q;
    logic signed [16:0] s3_slope_u_q;
    logic signed [15:0] s3_column_v_q;
    logic signed [16:0] s3_slope_v_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            s3_valid_q <= 1'b0;
        end else if (advance) begin
            s3_valid_q <= s2_valid_q;
        end
    end

    logic s3_load;
    logic s3_clk;

    assign s3_load = reset | advance & s2_valid_q;

    kpiv_clock_gate u_s3_gate (
        .clk         (clk),
        .enable      (s3_load),
        .test_enable (scan_en),
        .gated_clk   (s3_clk)
    );

    always_ff @(posedge s3_clk) begin
        s3_inner_q <= s2_inner_q;
        s3_tx_q <= s2_tx_q;
        s3_ty_q <= s2_ty_q;
        s3_fx_q <= s2_fx_q;
        s3_column_u_q <= column_u;
        s3_slope_u_q <= slope_u;
        s3_column_v_q <= column_v;
        s3_slope_v_q <= slope_v;
    end

    // Stage 4: along x, 64 times the displacement
    logic signed [3:0]  weight_x;
    logic signed [17:0] sum_u;
    logic signed [17:0] sum_v;

    assign weight_x = {1'b0, s3_fx_q};
    assign sum_u = 18'(s3_column_u_q) * 18'sd8 + weight_x * s3_slope_u_q;
    assign sum_v = 18'(s3_column_v_q) * 18'sd8 + weight_x * s3_slope_v_q;

    logic               s4_valid_q;
    logic               s4_inner_q;
    logic signed [7:0]  s4_tx_q;
    logic signed [7:0]  s4_ty_q;
    logic signed [17:0] s4_sum_u_q;
    logic signed [17:0] s4_sum_v_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            s4_valid_q <= 1'b0;
        end else if (advance) begin
            s4_valid_q <= s3_valid_q;
        end
    end

    logic s4_load;
    logic s4_clk;

    assign s4_load = reset | advance & s3_valid_q;

    kpiv_clock_gate u_s4_gate (
        .clk         (clk),
        .enable      (s4_load),
        .test_enable (scan_en),
        .gated_clk   (s4_clk)
    );

    always_ff @(posedge s4_clk) begin
        s4_inner_q <= s3_inner_q;
        s4_tx_q <= s3_tx_q;
        s4_ty_q <= s3_ty_q;
        s4_sum_u_q <= sum_u;
        s4_sum_v_q <= sum_v;
    end

    // Stage 5: divide by 64, rounding ties away from zero
    logic signed [17:0] rounded_u;
    logic signed [17:0] rounded_v;

    assign rounded_u = s4_sum_u_q + (s4_sum_u_q[17] ? 18'sd31 : 18'sd32);
    assign rounded_v = s4_sum_v_q + (s4_sum_v_q[17] ? 18'sd31 : 18'sd32);

    logic               s5_valid_q;
    logic               s5_inner_q;
    logic signed [7:0]  s5_tx_q;
    logic signed [7:0]  s5_ty_q;
    logic signed [11:0] s5_u_q;
    logic signed [11:0] s5_v_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            s5_valid_q <= 1'b0;
        end else if (advance) begin
            s5_valid_q <= s4_valid_q;
        end
    end

    logic s5_load;
    logic s5_clk;

    assign s5_load = reset | advance & s4_valid_q;

    kpiv_clock_gate u_s5_gate (
        .clk         (clk),
        .enable      (s5_load),
        .test_enable (scan_en),
        .gated_clk   (s5_clk)
    );

    // A zero predictor skips the cache fill, so the cache contents are masked here
    always_ff @(posedge s5_clk) begin
        s5_inner_q <= s4_inner_q;
        s5_tx_q <= s4_tx_q;
        s5_ty_q <= s4_ty_q;
        s5_u_q <= pred_zero ? 12'sd0 : rounded_u[17:6];
        s5_v_q <= pred_zero ? 12'sd0 : rounded_v[17:6];
    end

    assign advance = ~s5_valid_q | out_take;
    assign out_valid = s5_valid_q;
    assign out_inner = s5_inner_q;
    assign out_tx = s5_tx_q;
    assign out_ty = s5_ty_q;
    assign out_u = s5_u_q;
    assign out_v = s5_v_q;

endmodule

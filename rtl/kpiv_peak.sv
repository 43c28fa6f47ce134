// Peak unit: integer peak and Gaussian sub-pixel fit of each correlation plane.
//
// For window k it streams the 81 words of plane k % 3 through a maximum search,
// reads the four neighbours of the first maximum again and frees the plane.
// The logarithms of the peak and its neighbours go through a two-stage
// log unit, and each axis offset rnd(16 num, den) comes from a four-step
// restoring divider, since its magnitude never exceeds 8. The raw vector is
// the predictor plus the peak offset, saturated, written to the raw field.
// A plane whose 81 values are all equal takes the centre as its peak, so its
// vector is the predictor, and is flagged NOPEAK.
module kpiv_peak (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        pass_start,
    input  logic        pred_zero,
    input  logic        pred_region,
    output logic        pass_done,

    input  logic [5:0]  planes_done,
    output logic [5:0]  planes_freed,
    output logic        plane_rd_req,
    output logic [7:0]  plane_rd_addr,
    input  logic        plane_rd_gnt,
    input  logic [31:0] plane_dout,

    output logic        fm_req,
    output logic        fm_we,
    output logic [7:0]  fm_addr,
    output logic [31:0] fm_wdata,
    input  logic        fm_gnt,
    input  logic [31:0] fm_rdata,
    input  logic        fm_rvalid
);

    typedef enum logic [3:0] {
        IDLE,
        WAIT_PLANE,
        SCAN,
        SCAN_DRAIN,
        NEIGHBOURS,
        LOGS,
        FIT_TERMS,
        DIVIDE_SETUP,
        DIVIDE,
        DIVIDE_SIGN,
        COMPOSE,
        WRITE
    } state_t;

    localparam logic [6:0] PLANE_WORDS = 7'd81;

    state_t      state_q;
    logic [5:0]  window_q;
    logic [7:0]  base_q;
    logic        pred_zero_q;
    logic        pred_region_q;
    logic        last_window;
    logic        plane_start;

    assign last_window = (window_q == 6'd48);

    // The scan's registers are set up in the last cycle of WAIT_PLANE alone,
    // so that they are not clocked while the unit waits for its plane.
    assign plane_start = (state_q == WAIT_PLANE) & (planes_done > window_q);

    // Plane reads
    logic        plane_granted;
    logic [6:0]  issued_q;
    logic [7:0]  centre;

    assign plane_granted = plane_rd_req & plane_rd_gnt;

    // Returned words, captured straight from the macro
    logic [23:0] plane_q;
    logic        return_first_q;
    logic        return_second_q;
    logic        return_neighbour_first_q;
    logic        return_neighbour_second_q;

    logic plane_load;
    logic plane_clk;

    assign plane_load = return_first_q | reset;

    kpiv_clock_gate u_plane_gate (
        .clk         (clk),
        .enable      (plane_load),
        .test_enable (scan_en),
        .gated_clk   (plane_clk)
    );

    always_ff @(posedge plane_clk) begin
        plane_q <= plane_dout[23:0];
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            return_first_q <= 1'b0;
            return_second_q <= 1'b0;
        end else begin
            return_first_q <= plane_granted;
            return_second_q <= return_first_q;
        end
    end

    always_ff @(posedge clk) begin
        return_neighbour_first_q <= (state_q == NEIGHBOURS);
        return_neighbour_second_q <= return_neighbour_first_q;
    end

    // Maximum search, first maximum in n order
    logic [23:0] best_q;
    logic [6:0]  best_n_q;
    logic [3:0]  best_column_q;
    logic [3:0]  best_row_q;
    logic [6:0]  landed_q;
    logic [3:0]  landed_column_q;
    logic [3:0]  landed_row_q;
    logic        scan_landing;

    assign scan_landing = return_second_q & ~return_neighbour_second_q;

    // Flat plane: every value equals the first, which best_q holds from the
    // second landing on for as long as the plane stays flat. A flat plane
    // takes the centre as its peak at the last landing, so the neighbour
    // reads and the fit that follow see four equal values and give no offset.
    logic        flat_q;
    logic        same_as_first;
    logic        flat_at_end;

    assign same_as_first = (landed_q == 7'd0) | (plane_q == best_q);
    assign flat_at_end = flat_q & same_as_first & (landed_q == PLANE_WORDS - 7'd1);

    always_ff @(posedge clk) begin
        if (state_q == WAIT_PLANE) begin
            flat_q <= 1'b1;
        end else if (scan_landing && !same_as_first) begin
            flat_q <= 1'b0;
        end
    end

    logic scan_load;
    logic scan_clk;

    assign scan_load = plane_start | scan_landing | reset;

    kpiv_clock_gate u_scan_gate (
        .clk         (clk),
        .enable      (scan_load),
        .test_enable (scan_en),
        .gated_clk   (scan_clk)
    );

    always_ff @(posedge scan_clk) begin
        if (state_q == WAIT_PLANE) begin
            best_q <= 24'd0;
            best_n_q <= 7'd0;
            best_column_q <= 4'd0;
            best_row_q <= 4'd0;
            landed_q <= 7'd0;
            landed_column_q <= 4'd0;
            landed_row_q <= 4'd0;
        end else begin
            if (flat_at_end) begin
                best_n_q <= 7'd40;
                best_column_q <= 4'd4;
                best_row_q <= 4'd4;
            end else if (plane_q > best_q) begin
                best_q <= plane_q;
                best_n_q <= landed_q;
                best_column_q <= landed_column_q;
                best_row_q <= landed_row_q;
            end
            landed_q <= landed_q + 7'd1;
            if (landed_column_q == 4'd8) begin
                landed_column_q <= 4'd0;
                landed_row_q <= landed_row_q + 4'd1;
            end else begin
                landed_column_q <= landed_column_q + 4'd1;
            end
        end
    end

    // Neighbour addresses: x - 1, x + 1, y - 1, y + 1
    assign centre = base_q + {1'b0, best_n_q};

    always_ff @(posedge clk) begin
        if (reset) begin
            plane_rd_req <= 1'b0;
        end else if (plane_start) begin
            plane_rd_req <= 1'b1;
        end else if (state_q == SCAN_DRAIN && landed_q == PLANE_WORDS) begin
            plane_rd_req <= 1'b1;
        end else if (plane_granted && (issued_q == PLANE_WORDS - 7'd1 || issued_q == PLANE_WORDS + 7'd3)) begin
            plane_rd_req <= 1'b0;
        end
    end

    logic read_load;
    logic read_clk;

    assign read_load = plane_start | (state_q == SCAN_DRAIN) | plane_granted | reset;

    kpiv_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_load),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    always_ff @(posedge read_clk) begin
        if (state_q == WAIT_PLANE) begin
            plane_rd_addr <= base_q;
            issued_q <= 7'd0;
        end else if (state_q == SCAN_DRAIN) begin
            plane_rd_addr <= centre - 8'd1;
        end else begin
            issued_q <= issued_q + 7'd1;
            case (issued_q)
                PLANE_WORDS: plane_rd_addr <= centre + 8'd1;
                PLANE_WORDS + 7'd1: plane_rd_addr <= centre - 8'd9;
                PLANE_WORDS + 7'd2: plane_rd_addr <= centre + 8'd9;
                default: plane_rd_addr <= plane_rd_addr + 8'd1;
            endcase
        end
    end

    // The plane is free once its last read is granted: the data is then
    // already on the macro's output, which array writes leave unchanged.
    always_ff @(posedge clk) begin
        if (reset || pass_start) begin
            planes_freed <= 6'd0;
        end else if (plane_granted && issued_q == PLANE_WORDS + 7'd3) begin
            planes_freed <= planes_freed + 6'd1;
        end
    end

    // Log unit: leading one, then mantissa and table
    logic        log_start;
    logic [23:0] log_input;
    logic [2:0]  log_tag;
    logic [4:0]  exponent;
    logic [2:0]  neighbour_tag_q;

    assign log_start = (state_q == SCAN_DRAIN && landed_q == PLANE_WORDS)
                     | (return_second_q & return_neighbour_second_q);
    assign log_input = return_neighbour_second_q ? plane_q : best_q;
    assign log_tag = return_neighbour_second_q ? neighbour_tag_q : 3'd0;

    always_ff @(posedge clk) begin
        if (state_q == SCAN_DRAIN) begin
            neighbour_tag_q <= 3'd1;
        end else if (return_second_q && return_neighbour_second_q) begin
            neighbour_tag_q <= neighbour_tag_q + 3'd1;
        end
    end

    always_comb begin
        exponent = 5'd0;
        for (int bit_index = 1; bit_index < 24; bit_index++) begin
            if (log_input[bit_index]) begin
                exponent = 5'(bit_index);
            end
        end
    end

    logic        log_valid_q;
    logic [2:0]  log_tag_q;
    logic [23:0] log_value_q;
    logic [4:0]  log_exponent_q;
    logic        log_zero_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            log_valid_q <= 1'b0;
        end else begin
            log_valid_q <= log_start;
        end
    end

    logic log_load;
    logic log_clk;

    assign log_load = log_start | reset;

    kpiv_clock_gate u_log_gate (
        .clk         (clk),
        .enable      (log_load),
        .test_enable (scan_en),
        .gated_clk   (log_clk)
    );

    always_ff @(posedge log_clk) begin
        log_tag_q <= log_tag;
        log_value_q <= log_input;
        log_exponent_q <= exponent;
        log_zero_q <= (log_input == 24'd0);
    end

    logic [23:0] normalized;
    logic [7:0]  fraction;
    logic [12:0] logarithm;

    assign normalized = log_value_q << (5'd23 - log_exponent_q);

    kpiv_log_rom u_log_rom (
        .mantissa (normalized[22:17]),
        .fraction (fraction)
    );

    assign logarithm = {log_exponent_q, fraction};

    // Logarithms: 0 peak, 1 x - 1, 2 x + 1, 3 y - 1, 4 y + 1
    logic [4:0][12:0] log_q;
    logic [4:0]       zero_q;
    logic [2:0]       logs_done_q;

    // One gate per entry, opened by its tag
    logic [4:0] entry_load;
    logic [4:0] entry_clk;

    assign entry_load = ({5{log_valid_q}} & (5'd1 << log_tag_q)) | {5{reset}};

    for (genvar entry = 0; entry < 5; entry++) begin : g_entry
        kpiv_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load[entry]),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        logic [12:0] entry_log_q;
        logic        entry_zero_q;

        always_ff @(posedge entry_clk[entry]) begin
            entry_log_q <= logarithm;
            entry_zero_q <= log_zero_q;
        end

        assign log_q[entry] = entry_log_q;
        assign zero_q[entry] = entry_zero_q;
    end

    always_ff @(posedge clk) begin
        if (state_q == SCAN_DRAIN) begin
            logs_done_q <= 3'd0;
        end else if (log_valid_q) begin
            logs_done_q <= logs_done_q + 3'd1;
        end
    end

    // Fit terms of one axis: num = L(+1) - L(-1), den = 4 L(0) - 2 L(-1) - 2 L(+1)
    logic        axis_q;
    logic [12:0] log_minus;
    logic [12:0] log_plus;
    logic        axis_usable;
    logic [13:0] numerator_q;
    logic [15:0] denominator_q;
    logic        usable_q;

    assign log_minus = axis_q ? log_q[3] : log_q[1];
    assign log_plus = axis_q ? log_q[4] : log_q[2];
    assign axis_usable = axis_q
                       ? (best_row_q != 4'd0 && best_row_q != 4'd8 && zero_q[4:3] == 2'b00)
                       : (best_column_q != 4'd0 && best_column_q != 4'd8 && zero_q[2:1] == 2'b00);

    logic fit_load;
    logic fit_clk;

    assign fit_load = (state_q == FIT_TERMS) | reset;

    kpiv_clock_gate u_fit_gate (
        .clk         (clk),
        .enable      (fit_load),
        .test_enable (scan_en),
        .gated_clk   (fit_clk)
    );

    always_ff @(posedge fit_clk) begin
        numerator_q <= {1'b0, log_plus} - {1'b0, log_minus};
        denominator_q <= {1'b0, log_q[0], 2'b00} - {2'b00, log_minus, 1'b0} - {2'b00, log_plus, 1'b0};
        usable_q <= axis_usable & ~zero_q[0];
    end

    // Divider: floor((2 |16 num| + den) / (2 den)) by restoring steps 3 to 0
    logic [12:0] magnitude;
    logic [18:0] remainder_q;
    logic [16:0] divisor_q;
    logic [1:0]  step_q;
    logic [3:0]  quotient_q;
    logic        negative_q;
    logic        divide_q;
    logic [19:0] trial;

    assign magnitude = numerator_q[13] ? 13'(-numerator_q) : numerator_q[12:0];
    assign trial = {1'b0, remainder_q} - ({3'd0, divisor_q} << step_q);

    logic divide_load;
    logic divide_clk;

    assign divide_load = (state_q == DIVIDE_SETUP) | (state_q == DIVIDE) | reset;

    kpiv_clock_gate u_divide_gate (
        .clk         (clk),
        .enable      (divide_load),
        .test_enable (scan_en),
        .gated_clk   (divide_clk)
    );

    always_ff @(posedge divide_clk) begin
        if (state_q == DIVIDE_SETUP) begin
            remainder_q <= {1'b0, magnitude, 5'd0} + {3'd0, denominator_q};
            divisor_q <= {denominator_q, 1'b0};
            negative_q <= numerator_q[13];
            divide_q <= usable_q & ~denominator_q[15] & (denominator_q != 16'd0);
            step_q <= 2'd3;
            quotient_q <= 4'd0;
        end else begin
            if (!trial[19]) begin
                remainder_q <= trial[18:0];
                quotient_q[step_q] <= 1'b1;
            end
            step_q <= step_q - 2'd1;
        end
    end

    logic [4:0] offset;
    logic [4:0] offset_x_q;
    logic [4:0] offset_y_q;

    assign offset = !divide_q ? 5'd0 : negative_q ? 5'(-{1'b0, quotient_q}) : {1'b0, quotient_q};

    always_ff @(posedge clk) begin
        if (state_q == DIVIDE_SIGN) begin
            if (axis_q) begin
                offset_y_q <= offset;
            end else begin
                offset_x_q <= offset;
            end
        end
    end

    // Predictor word of the window
    logic [23:0] predictor_q;
    logic        predictor_ready_q;

    logic predictor_load;
    logic predictor_clk;

    assign predictor_load = plane_start | fm_rvalid | reset;

    kpiv_clock_gate u_predictor_gate (
        .clk         (clk),
        .enable      (predictor_load),
        .test_enable (scan_en),
        .gated_clk   (predictor_clk)
    );

    always_ff @(posedge predictor_clk) begin
        if (state_q == WAIT_PLANE) begin
            predictor_q <= 24'd0;
            predictor_ready_q <= pred_zero_q;
        end else begin
            predictor_q <= fm_rdata[23:0];
            predictor_ready_q <= 1'b1;
        end
    end

    // New vector: predictor + 16 * peak + offset, saturated to 12 bits
    logic [4:0]  peak_x;
    logic [4:0]  peak_y;
    logic [13:0] sum_u;
    logic [13:0] sum_v;
    logic [11:0] vector_u;
    logic [11:0] vector_v;

    assign peak_x = {1'b0, best_column_q} - 5'd4;
    assign peak_y = {1'b0, best_row_q} - 5'd4;

    assign sum_u = {{2{predictor_q[11]}}, predictor_q[11:0]}
                 + {{5{peak_x[4]}}, peak_x, 4'd0}
                 + {{9{offset_x_q[4]}}, offset_x_q};
    assign sum_v = {{2{predictor_q[23]}}, predictor_q[23:12]}
                 + {{5{peak_y[4]}}, peak_y, 4'd0}
                 + {{9{offset_y_q[4]}}, offset_y_q};

    always_comb begin
        vector_u = sum_u[11:0];
        if (sum_u[13] && !(sum_u[12] && sum_u[11])) begin
            vector_u = 12'h800;
        end else if (!sum_u[13] && (sum_u[12] || sum_u[11])) begin
            vector_u = 12'h7FF;
        end
        vector_v = sum_v[11:0];
        if (sum_v[13] && !(sum_v[12] && sum_v[11])) begin
            vector_v = 12'h800;
        end else if (!sum_v[13] && (sum_v[12] || sum_v[11])) begin
            vector_v = 12'h7FF;
        end
    end

    // Field memory: predictor read at the start of a window, raw write at its end
    logic predictor_read;
    logic raw_write;

    assign predictor_read = plane_start & ~pred_zero_q;
    assign raw_write = (state_q == COMPOSE) & predictor_ready_q;

    always_ff @(posedge clk) begin
        if (reset) begin
            fm_req <= 1'b0;
            fm_we <= 1'b0;
        end else if (predictor_read) begin
            fm_req <= 1'b1;
            fm_we <= 1'b0;
        end else if (raw_write) begin
            fm_req <= 1'b1;
            fm_we <= 1'b1;
        end else if (fm_gnt) begin
            fm_req <= 1'b0;
        end
    end

    logic address_load;
    logic word_load;
    logic address_clk;
    logic word_clk;

    assign address_load = predictor_read | raw_write | reset;
    assign word_load = raw_write | reset;

    kpiv_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    kpiv_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (word_load),
        .test_enable (scan_en),
        .gated_clk   (word_clk)
    );

    always_ff @(posedge address_clk) begin
        if (raw_write) begin
            fm_addr <= 8'h80 + {2'b00, window_q};
        end else begin
            fm_addr <= {1'b0, pred_region_q, window_q};
        end
    end

    always_ff @(posedge word_clk) begin
        fm_wdata <= {6'd0, flat_q, 1'b0, vector_v, vector_u};
    end

    // Window index and plane base, also loaded in reset but read only after
    // the pass start that clears them
    logic window_load;
    logic window_clk;

    assign window_load = pass_start | ((state_q == WRITE) & fm_gnt & ~last_window) | reset;

    kpiv_clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_load),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
        if (pass_start) begin
            window_q <= 6'd0;
            base_q <= 8'd0;
        end else begin
            window_q <= window_q + 6'd1;
            base_q <= (base_q == 8'd162) ? 8'd0 : base_q + 8'd81;
        end
    end

    // Control
    always_ff @(posedge clk) begin
        if (reset) begin
            state_q <= IDLE;
            pass_done <= 1'b0;
        end else begin
            pass_done <= 1'b0;
            if (pass_start) begin
                state_q <= WAIT_PLANE;
                pred_zero_q <= pred_zero;
                pred_region_q <= pred_region;
            end else begin
                case (state_q)
                    WAIT_PLANE: begin
                        if (plane_start) begin
                            state_q <= SCAN;
                        end
                    end
                    SCAN: begin
                        if (plane_granted && issued_q == PLANE_WORDS - 7'd1) begin
                            state_q <= SCAN_DRAIN;
                        end
                    end
                    SCAN_DRAIN: begin
                        if (landed_q == PLANE_WORDS) begin
                            state_q <= NEIGHBOURS;
                        end
                    end
                    NEIGHBOURS: begin
                        if (plane_granted && issued_q == PLANE_WORDS + 7'd3) begin
                            state_q <= LOGS;
                        end
                    end
                    LOGS: begin
                        if (logs_done_q == 3'd5) begin
                            state_q <= FIT_TERMS;
                            axis_q <= 1'b0;
                        end
                    end
                    FIT_TERMS: begin
                        state_q <= DIVIDE_SETUP;
                    end
                    DIVIDE_SETUP: begin
                        state_q <= DIVIDE;
                    end
                    DIVIDE: begin
                        if (step_q == 2'd0) begin
                            state_q <= DIVIDE_SIGN;
                        end
                    end
                    DIVIDE_SIGN: begin
                        if (axis_q) begin
                            state_q <= COMPOSE;
                        end else begin
                            state_q <= FIT_TERMS;
                        end
                        axis_q <= ~axis_q;
                    end
                    COMPOSE: begin
                        if (predictor_ready_q) begin
                            state_q <= WRITE;
                        end
                    end
                    WRITE: begin
                        if (fm_gnt) begin
                            if (last_window) begin
                                state_q <= IDLE;
                                pass_done <= 1'b1;
                            end else begin
                                state_q <= WAIT_PLANE;
                            end
                        end
                    end
                    default: begin
                        state_q <= IDLE;
                    end
                endcase
            end
        end
    end

endmodule

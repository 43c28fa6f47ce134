// Normalized median test over the raw field of a pass.
//
// The raw field is read a column at a time into a window of three columns and
// an incoming one, so each vector takes four slots at the field memory: three
// reads and the write of an earlier result. One network of 28 comparators
// ranks, in turn, the U values, the V values, the U residuals and the V
// residuals of successive vectors, and the medians are picked by rank. The
// schedule is fixed by phase and period, which relies on the validator's top
// priority at the field memory: every request is granted in its own cycle.
// The datapath is clocked only while a run is in progress, and each stage
// only in the phase that loads it.
module kpiv_validator (
    input  logic        clk,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        start,
    input  logic        dst_region,
    output logic        done,
    output logic        outlier,

    output logic        fm_req,
    output logic        fm_we,
    output logic [7:0]  fm_addr,
    output logic [31:0] fm_wdata,
    input  logic        fm_gnt,
    input  logic [31:0] fm_rdata,
    input  logic        fm_rvalid
);

    localparam logic [5:0] LAST_READ_PERIOD = 6'd55;
    localparam logic [5:0] LAST_KEY_PERIOD = 6'd57;
    localparam logic [12:0] ABSENT_KEY = 13'h1000;

    // Sequencing
    logic       running_q;
    logic [1:0] phase_q;
    logic [5:0] period_q;
    logic       region_q;
    logic [5:0] write_index_q;
    logic       write_granted;
    logic       last_write_granted;

    assign write_granted = fm_req & fm_we & fm_gnt;
    assign last_write_granted = write_granted & (write_index_q == 6'd48);

    always_ff @(posedge clk) begin
        if (reset) begin
            running_q <= 1'b0;
        end else if (start) begin
            running_q <= 1'b1;
        end else if (last_write_granted) begin
            running_q <= 1'b0;
        end
    end

    // The first period starts one cycle after start, so its first request
    // is set up in the cycle in which the counters read period 63, phase 3.
    always_ff @(posedge clk) begin
        if (start) begin
            phase_q <= 2'd3;
            period_q <= 6'd63;
            region_q <= dst_region;
        end else if (running_q) begin
            phase_q <= phase_q + 2'd1;
            if (phase_q == 2'd3) begin
                period_q <= period_q + 6'd1;
            end
        end
    end

    // Request for the next cycle
    logic [1:0] next_phase;
    logic [5:0] next_period;
    logic [3:0] read_row;
    logic [2:0] read_column;
    logic       read_slot;
    logic       write_slot;
    logic [7:0] read_address;
    logic       result_valid_q;

    assign next_phase = phase_q + 2'd1;
    assign next_period = (phase_q == 2'd3) ? period_q + 6'd1 : period_q;
    assign read_column = next_period[2:0];
    assign read_row = {1'b0, next_period[5:3]} + {2'b00, next_phase} - 4'd1;

    assign read_slot = running_q
                     & (next_phase != 2'd3)
                     & (next_period <= LAST_READ_PERIOD)
                     & (read_column != 3'd7)
                     & (read_row <= 4'd6);
    assign write_slot = running_q & (next_phase == 2'd3) & result_valid_q;

    always_comb begin
        case (read_row[2:0])
            3'd1: read_address = 8'h87 + {5'd0, read_column};
            3'd2: read_address = 8'h8E + {5'd0, read_column};
            3'd3: read_address = 8'h95 + {5'd0, read_column};
            3'd4: read_address = 8'h9C + {5'd0, read_column};
            3'd5: read_address = 8'hA3 + {5'd0, read_column};
            3'd6: read_address = 8'hAA + {5'd0, read_column};
            default: read_address = 8'h80 + {5'd0, read_column};
        endcase
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            fm_req <= 1'b0;
            fm_we <= 1'b0;
        end else begin
            fm_req <= read_slot | write_slot;
            fm_we <= write_slot;
        end
    end

    // Clock gates. Nothing in the datapath is read between runs. A run
    // rebuilds the window before its first active key, and active_q, cleared
    // at start, keeps the results of older keys out of result_q.
    logic run_load;
    logic phase_0_load;
    logic phase_1_load;
    logic phase_2_load;
    logic phase_3_load;
    logic run_clk;
    logic phase_0_clk;
    logic phase_1_clk;
    logic phase_2_clk;
    logic phase_3_clk;

    assign run_load = running_q | reset;
    assign phase_0_load = (running_q & (phase_q == 2'd0)) | reset;
    assign phase_1_load = (running_q & (phase_q == 2'd1)) | reset;
    assign phase_2_load = (running_q & (phase_q == 2'd2)) | reset;
    assign phase_3_load = (running_q & (phase_q == 2'd3)) | reset;

    kpiv_clock_gate u_run_gate (
        .clk         (clk),
        .enable      (run_load),
        .test_enable (scan_en),
        .gated_clk   (run_clk)
    );

    kpiv_clock_gate u_phase_0_gate (
        .clk         (clk),
        .enable      (phase_0_load),
        .test_enable (scan_en),
        .gated_clk   (phase_0_clk)
    );

    kpiv_clock_gate u_phase_1_gate (
        .clk         (clk),
        .enable      (phase_1_load),
        .test_enable (scan_en),
        .gated_clk   (phase_1_clk)
    );

    kpiv_clock_gate u_phase_2_gate (
        .clk         (clk),
        .enable      (phase_2_load),
        .test_enable (scan_en),
        .gated_clk   (phase_2_clk)
    );

    kpiv_clock_gate u_phase_3_gate (
        .clk         (clk),
        .enable      (phase_3_load),
        .test_enable (scan_en),
        .gated_clk   (phase_3_clk)
    );

    always_ff @(posedge run_clk) begin
        if (write_slot) begin
            fm_addr <= {1'b0, region_q, write_index_q};
        end else begin
            fm_addr <= read_address;
        end
    end

    // Window: columns left, centre and right, and the incoming column, rows j-1, j, j+1
    logic [2:0][2:0][23:0] window_q;
    logic [23:0]           incoming_above_q;
    logic [23:0]           incoming_centre_q;
    logic [23:0]           incoming_below_q;
    logic [2:1]            nopeak_q;
    logic                  incoming_nopeak_q;

    // NOPEAK only of the centre row, which holds the vectors' own words.
    // Rows outside the field are written as zero.
    always_ff @(posedge phase_1_clk) begin
        window_q[0] <= window_q[1];
        window_q[1] <= window_q[2];
        window_q[2] <= {incoming_below_q, incoming_centre_q, incoming_above_q};
        nopeak_q[1] <= nopeak_q[2];
        nopeak_q[2] <= incoming_nopeak_q;
    end

    always_ff @(posedge phase_2_clk) begin
        incoming_above_q <= fm_rdata[23:0] & {24{fm_rvalid}};
    end

    always_ff @(posedge phase_3_clk) begin
        incoming_centre_q <= fm_rdata[23:0] & {24{fm_rvalid}};
        incoming_nopeak_q <= fm_rdata[25] & fm_rvalid;
    end

    always_ff @(posedge phase_0_clk) begin
        incoming_below_q <= fm_rdata[23:0] & {24{fm_rvalid}};
    end

    // Vector of the keys taken in this period
    logic [5:0] key_period;
    logic [2:0] key_column;
    logic [2:0] key_row;
    logic       key_active;
    logic       left_out;
    logic       right_out;
    logic       top_out;
    logic       bottom_out;
    logic [7:0] absent;
    logic [1:0] key_class;

    assign key_period = period_q - 6'd2;
    assign key_column = key_period[2:0] - 3'd1;
    assign key_row = key_period[5:3];
    assign key_active = running_q
                      & (period_q >= 6'd2)
                      & (period_q <= LAST_KEY_PERIOD)
                      & (key_period[2:0] != 3'd0);

    assign left_out = (key_column == 3'd0);
    assign right_out = (key_column == 3'd6);
    assign top_out = (key_row == 3'd0);
    assign bottom_out = (key_row == 3'd6);

    // Neighbour order: the row above, left and right, the row below
    assign absent[0] = left_out | top_out;
    assign absent[1] = top_out;
    assign absent[2] = right_out | top_out;
    assign absent[3] = left_out;
    assign absent[4] = right_out;
    assign absent[5] = left_out | bottom_out;
    assign absent[6] = bottom_out;
    assign absent[7] = right_out | bottom_out;

    // Class 0: eight neighbours, 1: five, 2: three
    assign key_class = {1'b0, left_out | right_out} + {1'b0, top_out | bottom_out};

    logic [7:0][23:0] neighbour;

    assign neighbour[0] = window_q[0][0];
    assign neighbour[1] = window_q[1][0];
    assign neighbour[2] = window_q[2][0];
    assign neighbour[3] = window_q[0][1];
    assign neighbour[4] = window_q[2][1];
    assign neighbour[5] = window_q[0][2];
    assign neighbour[6] = window_q[1][2];
    assign neighbour[7] = window_q[2][2];

    // Keys: offset binary, absent neighbours above every present one
    logic [7:0][12:0] key_u;
    logic [7:0][12:0] key_v;

    always_comb begin
        for (int position = 0; position < 8; position++) begin
            if (absent[position]) begin
                key_u[position] = ABSENT_KEY;
                key_v[position] = ABSENT_KEY;
            end else begin
                key_u[position] = {1'b0, ~neighbour[position][11], neighbour[position][10:0]};
                key_v[position] = {1'b0, ~neighbour[position][23], neighbour[position][22:12]};
            end
        end
    end

    logic [7:0][12:0] key_u_q;
    logic [7:0][12:0] key_v_q;
    logic [11:0]      own_u_q;
    logic [11:0]      own_v_q;
    logic             own_nopeak_q;
    logic [1:0]       class_u_q;
    logic [1:0]       class_v_q;
    logic [2:0]       active_q;

    always_ff @(posedge phase_0_clk) begin
        key_u_q <= key_u;
        own_u_q <= window_q[1][1][11:0];
        own_nopeak_q <= nopeak_q[1];
        class_u_q <= key_class;
    end

    always_ff @(posedge phase_1_clk) begin
        key_v_q <= key_v;
        own_v_q <= window_q[1][1][23:12];
        class_v_q <= key_class;
    end

    always_ff @(posedge clk) begin
        if (reset || start) begin
            active_q <= 3'd0;
        end else if (phase_q == 2'd0) begin
            active_q <= {active_q[1:0], key_active};
        end
    end

    // Rank network: phase 1 U values, 2 V values, 3 U residuals, 0 V residuals
    logic [7:0][12:0] residual_u_q;
    logic [7:0][12:0] residual_v_q;
    logic [1:0]       class_residual_u_q;
    logic [1:0]       class_residual_v_q;
    logic [7:0][12:0] net_key;
    logic [1:0]       net_class;
    logic [7:0][7:0]  not_after;

    // The selects are decoded a cycle ahead, since each drives over a hundred gates
    logic [3:0] net_select_q;
    logic       residual_select_v_q;

    always_ff @(posedge run_clk) begin
        net_select_q <= 4'd1 << next_phase;
        residual_select_v_q <= (next_phase == 2'd1);
    end

    always_comb begin
        for (int position = 0; position < 8; position++) begin
            net_key[position] = ({13{net_select_q[1]}} & key_u_q[position])
                              | ({13{net_select_q[2]}} & key_v_q[position])
                              | ({13{net_select_q[3]}} & residual_u_q[position])
                              | ({13{net_select_q[0]}} & residual_v_q[position]);
        end
        net_class = ({2{net_select_q[1]}} & class_u_q)
                  | ({2{net_select_q[2]}} & class_v_q)
                  | ({2{net_select_q[3]}} & class_residual_u_q)
                  | ({2{net_select_q[0]}} & class_residual_v_q);
    end

    // not_after[i][j], i < j: key i sorts before key j (ties by position)
    always_comb begin
        not_after = '0;
        for (int i = 0; i < 8; i++) begin
            for (int j = i + 1; j < 8; j++) begin
                not_after[i][j] = (net_key[i] <= net_key[j]);
            end
        end
    end

    logic [7:0][7:0]  order_q;
    logic [7:0][12:0] ranked_key_q;
    logic [1:0]       ranked_class_q;

    always_ff @(posedge run_clk) begin
        order_q <= not_after;
        ranked_key_q <= net_key;
        ranked_class_q <= net_class;
    end

    // Median selection
    logic [7:0][2:0] rank;
    logic [2:0]      rank_low;
    logic [2:0]      rank_high;
    logic [11:0]     pick_low;
    logic [11:0]     pick_high;
    logic            selecting_values;
    logic [12:0]     low;
    logic [12:0]     high;

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            rank[i] = 3'd0;
            for (int j = 0; j < 8; j++) begin
                if (j < i) begin
                    rank[i] = rank[i] + {2'd0, order_q[j][i]};
                end else if (j > i) begin
                    rank[i] = rank[i] + {2'd0, ~order_q[i][j]};
                end
            end
        end
    end

    always_comb begin
        case (ranked_class_q)
            2'd0: begin
                rank_low = 3'd3;
                rank_high = 3'd4;
            end
            2'd1: begin
                rank_low = 3'd2;
                rank_high = 3'd2;
            end
            default: begin
                rank_low = 3'd1;
                rank_high = 3'd1;
            end
        endcase
    end

    always_comb begin
        pick_low = 12'd0;
        pick_high = 12'd0;
        for (int i = 0; i < 8; i++) begin
            pick_low |= {12{rank[i] == rank_low}} & ranked_key_q[i][11:0];
            pick_high |= {12{rank[i] == rank_high}} & ranked_key_q[i][11:0];
        end
    end

    // Selection runs in phases 2 and 3 on values, 0 and 1 on residuals
    assign selecting_values = phase_q[1];
    assign low = selecting_values ? {{2{~pick_low[11]}}, pick_low[10:0]} : {1'b0, pick_low};
    assign high = selecting_values ? {{2{~pick_high[11]}}, pick_high[10:0]} : {1'b0, pick_high};

    logic [12:0] low_q;
    logic [12:0] high_q;

    always_ff @(posedge run_clk) begin
        low_q <= low;
        high_q <= high;
    end

    // Halved sum, rounded half away from zero: phase 3 mU, 0 mV, 1 rU, 2 rV.
    // Both carry-ins are added in parallel and the sign picks one, so the
    // rounding costs a multiplexer rather than a second carry chain.
    logic [13:0] pair_sum;
    logic [13:0] pair_sum_up;
    logic [12:0] half_q;

    assign pair_sum = {low_q[12], low_q} + {high_q[12], high_q};
    assign pair_sum_up = {low_q[12], low_q} + {high_q[12], high_q} + 14'd1;

    always_ff @(posedge run_clk) begin
        half_q <= pair_sum[13] ? pair_sum[13:1] : pair_sum_up[13:1];
    end

    // Residuals: phase 0 U, phase 1 V
    logic [7:0][12:0] residual_source;
    logic [11:0]      own_source;
    logic [7:0][12:0] residual;
    logic [12:0]      own_difference;
    logic [11:0]      own_distance;

    assign residual_source = residual_select_v_q ? key_v_q : key_u_q;
    assign own_source = residual_select_v_q ? own_v_q : own_u_q;

    always_comb begin
        for (int position = 0; position < 8; position++) begin
            logic [12:0] difference;
            difference = {~residual_source[position][11], ~residual_source[position][11],
                          residual_source[position][10:0]} - half_q;
            residual[position][12] = residual_source[position][12];
            residual[position][11:0] = difference[12] ? 12'(-difference) : difference[11:0];
        end
    end

    assign own_difference = {own_source[11], own_source} - half_q;
    assign own_distance = own_difference[12] ? 12'(-own_difference) : own_difference[11:0];

    logic [11:0] distance_u_q;
    logic [11:0] distance_v_q;
    logic [11:0] median_u_q;
    logic [11:0] median_v_q;
    logic [11:0] kept_u_q;
    logic [11:0] kept_v_q;
    logic        kept_nopeak_q;

    always_ff @(posedge phase_0_clk) begin
        residual_u_q <= residual;
        class_residual_u_q <= class_u_q;
        distance_u_q <= own_distance;
        median_u_q <= half_q[11:0];
        kept_u_q <= own_u_q;
        kept_nopeak_q <= own_nopeak_q;
    end

    always_ff @(posedge phase_1_clk) begin
        residual_v_q <= residual;
        class_residual_v_q <= class_v_q;
        distance_v_q <= own_distance;
        median_v_q <= half_q[11:0];
        kept_v_q <= own_v_q;
    end

    // Second stage of the vector's own values, held until its result
    logic [14:0] scaled_distance_u_q;
    logic [14:0] scaled_distance_v_q;
    logic [11:0] replace_u_q;
    logic [11:0] replace_v_q;
    logic [11:0] keep_u_q;
    logic [11:0] keep_v_q;
    logic        keep_nopeak_q;

    always_ff @(posedge phase_0_clk) begin
        scaled_distance_u_q <= {1'b0, distance_u_q, 2'b00} + {3'd0, distance_u_q};
        scaled_distance_v_q <= {1'b0, distance_v_q, 2'b00} + {3'd0, distance_v_q};
        replace_u_q <= median_u_q;
        replace_v_q <= median_v_q;
        keep_u_q <= kept_u_q;
        keep_v_q <= kept_v_q;
        keep_nopeak_q <= kept_nopeak_q;
    end

    // Threshold test 5 d > 10 r + 16: phase 2 U, phase 3 V
    logic [14:0] test_distance;
    logic [15:0] test_limit;
    logic        fails;
    logic        fails_u_q;
    logic        fails_v_q;

    assign test_distance = phase_q[0] ? scaled_distance_v_q : scaled_distance_u_q;
    assign test_limit = {1'b0, half_q[11:0], 3'b000} + {3'd0, half_q[11:0], 1'b0} + 16'd16;
    assign fails = ({1'b0, test_distance} > test_limit);

    always_ff @(posedge phase_2_clk) begin
        fails_u_q <= fails;
    end

    always_ff @(posedge phase_3_clk) begin
        fails_v_q <= fails;
    end

    // Result and its write. A replaced vector keeps its own NOPEAK.
    logic [25:0] result_q;
    logic        result_load;
    logic        result_clk;

    assign result_load = ((phase_q == 2'd0) & active_q[2]) | reset;

    kpiv_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always_ff @(posedge result_clk) begin
        if (fails_u_q || fails_v_q) begin
            result_q <= {keep_nopeak_q, 1'b1, replace_v_q, replace_u_q};
        end else begin
            result_q <= {keep_nopeak_q, 1'b0, keep_v_q, keep_u_q};
        end
    end

    always_ff @(posedge clk) begin
        if (reset || start) begin
            result_valid_q <= 1'b0;
        end else if (running_q && phase_q == 2'd0 && active_q[2]) begin
            result_valid_q <= 1'b1;
        end else if (write_granted) begin
            result_valid_q <= 1'b0;
        end
    end

    assign fm_wdata = {6'd0, result_q};

    always_ff @(posedge clk) begin
        if (reset || start) begin
            write_index_q <= 6'd0;
        end else if (write_granted) begin
            write_index_q <= write_index_q + 6'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            done <= 1'b0;
            outlier <= 1'b0;
        end else begin
            done <= last_write_granted;
            outlier <= write_granted & result_q[24];
        end
    end

    // The fixed schedule needs every request granted at once
    always_ff @(posedge clk) begin
        if (!reset && fm_req) begin
            assert (fm_gnt)
            else $error("validator request not granted in its slot");
        end
    end

endmodule

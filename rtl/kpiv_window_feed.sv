// Window feed: reads the two window buffers and streams pixels into the lanes.
//
// A 16-cycle phase counter runs one A row per period. Each A word is read once
// and its eight pixels leave bcast_word_q on eight consecutive cycles, four
// register stages from the read to the product. Per lane row, three B words per
// period feed a main stream (columns 9 to 23 of the lane row's B row) and a
// shadow stream (columns 0 to 8 of its next row). All registers run on clocks
// gated by the stall register, so a stall freezes the whole sequence.
module kpiv_window_feed #(
    parameter int LANES = 27
) (
    input  logic                       clk,
    input  logic                       reset,
    input  logic                       scan_en,
    input  logic                       stall_q,
    input  logic                       pass_token,

    input  logic [5:0]                 res_window,
    input  logic [4:0]                 res_rows_a,
    input  logic [4:0]                 res_rows_b,
    output logic [5:0]                 feed_window,
    output logic                       need_valid,
    output logic [5:0]                 need_window,
    output logic [4:0]                 need_rows_a,
    output logic [4:0]                 need_rows_b,

    input  logic                       wa_req,
    input  logic [7:0]                 wa_addr,
    input  logic [63:0]                wa_data,
    output logic                       wa_gnt,
    input  logic                       wb_req,
    input  logic [7:0]                 wb_addr,
    input  logic [63:0]                wb_data,
    output logic                       wb_gnt,

    output logic                       wina_men,
    output logic                       wina_wen,
    output logic                       wina_ren,
    output logic [7:0]                 wina_addr,
    output logic [63:0]                wina_din,
    input  logic [63:0]                wina_dout,
    output logic                       winb_men,
    output logic                       winb_wen,
    output logic                       winb_ren,
    output logic [7:0]                 winb_addr,
    output logic [63:0]                winb_din,
    input  logic [63:0]                winb_dout,

    output logic [LANES/3-1:0][7:0]    a_pixel,
    output logic [LANES/3-1:0]         compute_enable,
    output logic [LANES/3-1:0]         shadow_enable,
    output logic [LANES/3-1:0]         drain_enable,
    output logic [LANES/9-1:0][7:0]    b_main,
    output logic [LANES/9-1:0][7:0]    b_shadow,
    output logic                       chain_copy,
    output logic                       sum_first,
    output logic                       drain_load,
    output logic [2:0]                 drain_sweep,
    input  logic                       drain_running
);

    localparam int ROWS = LANES / 9;
    localparam int SWEEPS = (9 + ROWS - 1) / ROWS;
    localparam int LAST_WINDOW = 48;
    localparam int DONE_WINDOW = 49;

    // Phases of the 16-cycle row period. Reads are issued in the named
    // phase, the B word registers load two cycles later. No read is issued
    // in phase 0, so the need published for a row covers its first read.
    localparam logic [3:0] READ_A_LOW = 4'd1;
    localparam logic [3:0] READ_A_HIGH = 4'd9;
    localparam logic [3:0] READ_SHADOW = 4'd1;
    localparam logic [3:0] READ_HIGH = 4'd4;
    localparam logic [3:0] READ_LOW = 4'd9;
    localparam logic [3:0] LOAD_SHADOW = READ_SHADOW + 4'd2;
    localparam logic [3:0] LOAD_HIGH = READ_HIGH + 4'd2;
    localparam logic [3:0] LOAD_LOW = READ_LOW + 4'd2;
    localparam logic [3:0] SELECT_A = 4'd3;
    localparam logic [3:0] SELECT_MAIN = 4'd3;
    localparam logic [3:0] SELECT_SHADOW = 4'd10;
    localparam logic [3:0] COPY_PHASE = 4'd4;
    localparam logic [3:0] SUM_PHASE = 4'd6;
    localparam logic [3:0] COMPUTE_FROM = COPY_PHASE - 4'd1;
    localparam logic [3:0] COMPUTE_LAST = SUM_PHASE - 4'd2;
    localparam logic [3:0] SHADOW_FROM = COPY_PHASE - 4'd10;
    localparam logic [3:0] SHADOW_LAST = COPY_PHASE - 4'd2;

    // Clock gates
    logic run;
    logic feed_clk;

    assign run = ~stall_q;

    kpiv_clock_gate u_feed_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (feed_clk)
    );

    // Pass state
    logic       token_q;
    logic       token_change;
    logic [3:0] phase_q;
    logic [3:0] phase_next;
    logic       row_end;
    logic       waiting_q;
    logic       start;
    logic [5:0] window_q;

    assign token_change = pass_token ^ token_q;
    assign phase_next = phase_q + 4'd1;
    assign row_end = phase_q == 4'd15;
    assign start = waiting_q & (res_window != 6'd0);

    // A changed token is shown at once, since the feed may sit frozen while
    // the resampler already starts the new pass.
    assign feed_window = token_change ? 6'd0 : window_q;

    // Current row (being issued) and next row (target of the prefetch)
    logic       cur_active_q;
    logic       cur_real_q;
    logic [3:0] cur_y_q;
    logic [2:0] cur_sweep_q;
    logic [4:0] cur_brow_q;
    logic       next_active_q;
    logic [3:0] next_y_q;
    logic [2:0] next_sweep_q;
    logic [4:0] next_brow_q;
    logic [5:0] next_window_q;
    logic [2:0] done_sweep_q;

    // Row after next
    logic       next_last_row;
    logic       next_last_sweep;
    logic       after_active;
    logic [3:0] after_y;
    logic [2:0] after_sweep;
    logic [4:0] after_brow;
    logic [5:0] after_window;

    assign next_last_row = next_y_q == 4'd15;
    assign next_last_sweep = next_sweep_q == 3'(SWEEPS - 1);
    assign after_active = next_active_q & ~(next_last_row & next_last_sweep & (next_window_q == 6'(LAST_WINDOW)));
    assign after_y = next_y_q + 4'd1;

    always_comb begin
        after_sweep = next_sweep_q;
        after_brow = next_brow_q + 5'd1;
        after_window = next_window_q;
        if (next_last_row) begin
            after_sweep = next_sweep_q + 3'd1;
            after_brow = next_brow_q - 5'(15 - ROWS);
            if (next_last_sweep) begin
                after_sweep = 3'd0;
                after_brow = 5'd0;
                after_window = next_window_q + 6'd1;
            end
        end
    end

    // Rows that follow the boundary
    logic       new_cur_active;
    logic       new_cur_real;
    logic [3:0] new_cur_y;
    logic [2:0] new_cur_sweep;
    logic [4:0] new_cur_brow;
    logic [5:0] new_window;
    logic       new_next_active;
    logic [3:0] new_next_y;
    logic [2:0] new_next_sweep;
    logic [4:0] new_next_brow;
    logic [5:0] new_next_window;

    always_comb begin
        new_cur_active = next_active_q;
        new_cur_real = next_active_q;
        new_cur_y = next_y_q;
        new_cur_sweep = next_sweep_q;
        new_cur_brow = next_brow_q;
        new_window = window_q;
        new_next_active = after_active;
        new_next_y = after_y;
        new_next_sweep = after_sweep;
        new_next_brow = after_brow;
        new_next_window = after_window;
        if (next_active_q) begin
            new_window = next_window_q;
        end else if (cur_active_q) begin
            new_window = 6'(DONE_WINDOW);
        end
        if (start) begin
            new_cur_active = 1'b1;
            new_cur_real = 1'b0;
            new_cur_y = 4'd0;
            new_cur_sweep = 3'd0;
            new_cur_brow = 5'd0;
            new_window = 6'd0;
            new_next_active = 1'b1;
            new_next_y = 4'd0;
            new_next_sweep = 3'd0;
            new_next_brow = 5'd0;
            new_next_window = 6'd0;
        end
    end

    // Rows the resampler must have written before this row's reads
    logic       window_ahead;
    logic [4:0] top_brow;
    logic [5:0] top_rows_b;

    assign window_ahead = new_next_active & (new_next_window != new_window);
    assign top_brow = (new_next_active && new_next_brow > new_cur_brow) ? new_next_brow : new_cur_brow;
    assign top_rows_b = 6'(top_brow) + 6'(ROWS);

    always_ff @(posedge feed_clk) begin
        token_q <= pass_token;
        if (reset) begin
            phase_q <= 4'd0;
            waiting_q <= 1'b0;
            window_q <= 6'(DONE_WINDOW);
            cur_active_q <= 1'b0;
            cur_real_q <= 1'b0;
            next_active_q <= 1'b0;
            need_valid <= 1'b0;
        end else begin
            phase_q <= phase_next;
            if (token_change) begin
                waiting_q <= 1'b1;
                window_q <= 6'd0;
                cur_active_q <= 1'b0;
                cur_real_q <= 1'b0;
                next_active_q <= 1'b0;
                need_valid <= 1'b0;
            end else if (row_end) begin
                if (start) begin
                    waiting_q <= 1'b0;
                end
                window_q <= new_window;
                cur_active_q <= new_cur_active;
                cur_real_q <= new_cur_real;
                next_active_q <= new_next_active;
                need_valid <= new_cur_active;
            end
        end
    end

    // Row coordinates and needs, clocked only at the row boundary
    logic row_load;
    logic row_clk;

    assign row_load = reset | row_end;

    kpiv_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (run & row_load),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
        cur_y_q <= new_cur_y;
        cur_sweep_q <= new_cur_sweep;
        cur_brow_q <= new_cur_brow;
        next_y_q <= new_next_y;
        next_sweep_q <= new_next_sweep;
        next_brow_q <= new_next_brow;
        next_window_q <= new_next_window;
        done_sweep_q <= cur_sweep_q;
        if (window_ahead) begin
            need_window <= new_next_window;
            need_rows_a <= 5'd0;
            need_rows_b <= 5'(ROWS);
        end else begin
            need_window <= new_window;
            need_rows_a <= new_cur_real ? 5'(new_cur_y) + 5'd1 : 5'd0;
            need_rows_b <= (top_rows_b > 6'd24) ? 5'd24 : 5'(top_rows_b);
        end
    end

    // Read issue, set up one cycle ahead from the row registers
    logic       read_a_next;
    logic [7:0] read_a_addr_next;
    logic       read_b_next;
    logic       read_b_slot;
    logic [5:0] read_b_window;
    logic [4:0] read_b_row;
    logic [1:0] read_b_word;
    logic [7:0] read_b_addr_next;
    logic       read_a_q;
    logic [7:0] read_a_addr_q;
    logic       read_b_q;
    logic [7:0] read_b_addr_q;

    assign read_a_next = cur_real_q & (phase_next == READ_A_LOW || phase_next == READ_A_HIGH);
    assign read_a_addr_next = {2'b00, window_q[0], cur_y_q, phase_next[3]};

    always_comb begin
        read_b_next = 1'b0;
        read_b_slot = 1'b0;
        read_b_window = next_window_q;
        read_b_row = 5'd0;
        read_b_word = 2'd0;
        for (int row = 0; row < ROWS; row++) begin
            if (phase_next == READ_SHADOW + 4'(row)) begin
                read_b_row = next_brow_q + 5'(row);
                read_b_slot = next_window_q[0];
                read_b_word = 2'd0;
                read_b_next = next_active_q & (read_b_row < 5'd24);
            end
            if (phase_next == READ_HIGH + 4'(row)) begin
                read_b_row = cur_brow_q + 5'(row);
                read_b_slot = window_q[0];
                read_b_window = window_q;
                read_b_word = 2'd2;
                read_b_next = cur_real_q & (read_b_row < 5'd24);
            end
            if (phase_next == READ_LOW + 4'(row)) begin
                read_b_row = next_brow_q + 5'(row);
                read_b_slot = next_window_q[0];
                read_b_word = 2'd1;
                read_b_next = next_active_q & (read_b_row < 5'd24);
            end
        end
    end

    assign read_b_addr_next = (read_b_slot ? 8'd72 : 8'd0) + {2'b00, read_b_row, 1'b0} + {3'b000, read_b_row} + {6'd0, read_b_word};

    always_ff @(posedge feed_clk) begin
        if (reset) begin
            read_a_q <= 1'b0;
            read_b_q <= 1'b0;
        end else begin
            read_a_q <= read_a_next;
            read_b_q <= read_b_next;
        end
    end

    always_ff @(posedge feed_clk) begin
        read_a_addr_q <= read_a_addr_next;
        read_b_addr_q <= read_b_addr_next;
    end

    // Window buffer ports: reads win, writes take the other cycles
    assign wina_ren = read_a_q & run;
    assign wina_wen = wa_req & ~wina_ren;
    assign wina_men = wina_ren | wina_wen;
    assign wina_addr = wina_ren ? read_a_addr_q : wa_addr;
    assign wina_din = wa_data;
    assign wa_gnt = wina_wen;

    assign winb_ren = read_b_q & run;
    assign winb_wen = wb_req & ~winb_ren;
    assign winb_men = winb_ren | winb_wen;
    assign winb_addr = winb_ren ? read_b_addr_q : wb_addr;
    assign winb_din = wb_data;
    assign wb_gnt = winb_wen;

    // Broadcast: word, pixel and one leg per three lanes. Three legs a row
    // keep the leg's fan-out to 24 multiplier inputs, so that edge 4 fits
    // 6.25 ns.
    logic [63:0]              bcast_word_q;
    logic [7:0]               bcast_pixel_q;
    logic [LANES/3-1:0][7:0]  bcast_leg_q;
    logic [2:0]           real_delay_q;
    logic [2:0]           a_select;
    logic [7:0]           a_byte;

    assign a_select = phase_q[2:0] - SELECT_A[2:0];
    assign a_byte = bcast_word_q[8*a_select +: 8];

    always_ff @(posedge feed_clk) begin
        if (reset) begin
            real_delay_q <= 3'd0;
        end else begin
            real_delay_q <= {real_delay_q[1:0], cur_real_q};
        end
    end

    // Pixels outside a real row are forced to zero, so the sums hold
    always_ff @(posedge feed_clk) begin
        bcast_word_q <= wina_dout;
        bcast_pixel_q <= real_delay_q[2] ? a_byte : 8'd0;
        for (int leg = 0; leg < LANES / 3; leg++) begin
            bcast_leg_q[leg] <= bcast_pixel_q;
        end
    end

    assign a_pixel = bcast_leg_q;

    // B capture, straight from the buffer
    logic [63:0] b_capture_q;

    always_ff @(posedge feed_clk) begin
        b_capture_q <= winb_dout;
    end

    // B word registers per lane row, each loaded through its own clock gate
    logic [3:0] main_select;
    logic [3:0] shadow_select;

    assign main_select = phase_q - SELECT_MAIN;
    assign shadow_select = phase_q - SELECT_SHADOW;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
        logic [3:0]  main_select_q;
        logic [3:0]  shadow_select_q;
        logic [63:0] shadow_word_q;
        logic [63:0] low_word_q;
        logic [63:0] high_word_q;
        logic [7:0]  b_main_q;
        logic [7:0]  b_shadow_q;
        logic        shadow_clk;
        logic        low_clk;
        logic        high_clk;
        logic        shadow_load;
        logic        low_load;
        logic        high_load;

        assign shadow_load = run & (phase_q == LOAD_SHADOW + 4'(row));
        assign low_load = run & (phase_q == LOAD_LOW + 4'(row));
        assign high_load = run & (phase_q == LOAD_HIGH + 4'(row));

        kpiv_clock_gate u_shadow_gate (
            .clk         (clk),
            .enable      (shadow_load),
            .test_enable (scan_en),
            .gated_clk   (shadow_clk)
        );

        kpiv_clock_gate u_low_gate (
            .clk         (clk),
            .enable      (low_load),
            .test_enable (scan_en),
            .gated_clk   (low_clk)
        );

        kpiv_clock_gate u_high_gate (
            .clk         (clk),
            .enable      (high_load),
            .test_enable (scan_en),
            .gated_clk   (high_clk)
        );

        always_ff @(posedge shadow_clk) begin
            shadow_word_q <= b_capture_q;
        end

        always_ff @(posedge low_clk) begin
            low_word_q <= b_capture_q;
        end

        always_ff @(posedge high_clk) begin
            high_word_q <= b_capture_q;
        end

        // Byte selects follow the phase counter one cycle ahead in registers
        // of each lane row's own, which keeps the counter's decode and fan-out
        // out of the 64-to-8 selects.
        always_ff @(posedge feed_clk) begin
            if (reset) begin
                main_select_q <= 4'd0 - SELECT_MAIN;
                shadow_select_q <= 4'd0 - SELECT_SHADOW;
            end else begin
                main_select_q <= phase_next - SELECT_MAIN;
                shadow_select_q <= phase_next - SELECT_SHADOW;
            end
        end

        // Main: columns 8 to 15 from the low word, 16 to 23 from the high word.
        // Shadow: columns 0 to 7 from the shadow word, column 8 from the low word.
        always_ff @(posedge feed_clk) begin
            if (main_select_q[3]) begin
                b_main_q <= high_word_q[8*main_select_q[2:0] +: 8];
            end else begin
                b_main_q <= low_word_q[8*main_select_q[2:0] +: 8];
            end
            if (shadow_select_q[3]) begin
                b_shadow_q <= low_word_q[7:0];
            end else begin
                b_shadow_q <= shadow_word_q[8*shadow_select_q[2:0] +: 8];
            end
        end

        assign b_main[row] = b_main_q;
        assign b_shadow[row] = b_shadow_q;
    end

    // Lane strobes
    logic       last_row_done_q;
    logic       drain_load_next;

    assign drain_load_next = (phase_next == SUM_PHASE) & last_row_done_q;

    always_ff @(posedge feed_clk) begin
        if (reset) begin
            last_row_done_q <= 1'b0;
            chain_copy <= 1'b0;
            sum_first <= 1'b0;
            drain_load <= 1'b0;
        end else begin
            if (row_end) begin
                last_row_done_q <= cur_real_q & (cur_y_q == 4'd15);
            end
            chain_copy <= phase_next == COPY_PHASE;
            sum_first <= (phase_next == SUM_PHASE) & cur_real_q & (cur_y_q == 4'd0);
            drain_load <= drain_load_next;
        end
    end

    assign drain_sweep = done_sweep_q;

    // Lane group enables, one register of each beside every broadcast leg.
    // A register holds the enable of the coming cycle, so the terms below
    // compare phase_q one phase ahead of the edge that they open.
    //
    // A pixel takes three edges (chain, product and sum), so the compute
    // gates open from the first row's chain copy in phase 4 to the last sum
    // in phase 5 after the last row, 258 edges for a sweep on its own. The
    // shadow shifts in the nine phases before the copy of a real row (11 to
    // 3), which fall in the row ahead and in the row itself. The drain follows
    // the array's write count, so the last plane of a pass drains although no
    // sweep follows.
    logic compute_next;
    logic shadow_next;
    logic drain_next;

    assign compute_next = cur_real_q & (phase_q >= COMPUTE_FROM || cur_y_q != 4'd0) | last_row_done_q & (phase_q <= COMPUTE_LAST);
    assign shadow_next = (phase_q >= SHADOW_FROM) ? next_active_q : cur_real_q & (phase_q <= SHADOW_LAST);
    assign drain_next = drain_load_next | drain_load | drain_running;

    // Reset opens every gate
    logic [LANES/3-1:0] compute_enable_q;
    logic [LANES/3-1:0] shadow_enable_q;
    logic [LANES/3-1:0] drain_enable_q;

    always_ff @(posedge feed_clk) begin
        if (reset) begin
            compute_enable_q <= '1;
            shadow_enable_q <= '1;
            drain_enable_q <= '1;
        end else begin
            compute_enable_q <= {(LANES/3){compute_next}};
            shadow_enable_q <= {(LANES/3){shadow_next}};
            drain_enable_q <= {(LANES/3){drain_next}};
        end
    end

    assign compute_enable = compute_enable_q;
    assign shadow_enable = shadow_enable_q;
    assign drain_enable = drain_enable_q;

    // Assertion support: coordinates of every word and pixel in flight.
    // These registers feed only the checks below.
    logic [5:0]            check_read_a_window_q;
    logic [2:0]            check_read_a_sweep_q;
    logic [4:0]            check_read_a_row_q;
    logic [5:0]            check_read_b_window_q;
    logic [4:0]            check_read_b_row_q;
    logic [1:0]            check_read_b_word_q;
    logic [13:0]           check_a_dout_q;
    logic [13:0]           check_a_word_q;
    logic                  check_pixel_valid_q;
    logic [16:0]           check_pixel_q;
    logic                  check_leg_valid_q;
    logic [16:0]           check_leg_q;
    logic [1:0]            check_leg_valid_delay_q;
    logic [1:0][16:0]      check_leg_delay_q;
    logic [12:0]           check_b_dout_q;
    logic [12:0]           check_b_capture_q;
    logic [ROWS-1:0][12:0] check_shadow_word_q;
    logic [ROWS-1:0][12:0] check_low_word_q;
    logic [ROWS-1:0][12:0] check_high_word_q;
    logic [ROWS-1:0][15:0] check_main_q;
    logic [ROWS-1:0][15:0] check_shadow_q;
    logic [ROWS-1:0][10:0] check_shadow_row_q;
    logic [ROWS-1:0]       check_shadow_ok_q;
    logic [3:0]            check_shadow_column;

    // The nine shifts before the copy must bring columns 0 to 8
    assign check_shadow_column = phase_q - (COPY_PHASE - 4'd9);

    always_ff @(posedge feed_clk) begin
        check_read_a_window_q <= window_q;
        check_read_a_sweep_q <= cur_sweep_q;
        check_read_a_row_q <= {1'b0, cur_y_q};
        check_read_b_window_q <= read_b_window;
        check_read_b_row_q <= read_b_row;
        check_read_b_word_q <= read_b_word;
        if (wina_ren) begin
            check_a_dout_q <= {check_read_a_window_q, check_read_a_sweep_q, read_a_addr_q[4:0]};
        end
        if (winb_ren) begin
            check_b_dout_q <= {check_read_b_window_q, check_read_b_row_q, check_read_b_word_q};
        end
        check_a_word_q <= check_a_dout_q;
        check_pixel_valid_q <= real_delay_q[2];
        check_pixel_q <= {check_a_word_q, a_select};
        check_leg_valid_q <= check_pixel_valid_q;
        check_leg_q <= check_pixel_q;
        check_leg_valid_delay_q <= {check_leg_valid_delay_q[0], check_leg_valid_q};
        check_leg_delay_q <= {check_leg_delay_q[0], check_leg_q};
        check_b_capture_q <= check_b_dout_q;
        for (int row = 0; row < ROWS; row++) begin
            if (phase_q == LOAD_SHADOW + 4'(row)) begin
                check_shadow_word_q[row] <= check_b_capture_q;
            end
            if (phase_q == LOAD_LOW + 4'(row)) begin
                check_low_word_q[row] <= check_b_capture_q;
            end
            if (phase_q == LOAD_HIGH + 4'(row)) begin
                check_high_word_q[row] <= check_b_capture_q;
            end
            if (main_select[3]) begin
                check_main_q[row] <= {check_high_word_q[row][12:2], 5'd16 + 5'(main_select[2:0])};
            end else begin
                check_main_q[row] <= {check_low_word_q[row][12:2], 5'd8 + 5'(main_select[2:0])};
            end
            if (shadow_select[3]) begin
                check_shadow_q[row] <= {check_low_word_q[row][12:2], 5'd8};
            end else begin
                check_shadow_q[row] <= {check_shadow_word_q[row][12:2], 5'(shadow_select[2:0])};
            end
            if (check_shadow_column == 4'd0) begin
                check_shadow_row_q[row] <= check_shadow_q[row][15:5];
                check_shadow_ok_q[row] <= check_shadow_q[row][4:0] == 5'd0;
            end else if (check_shadow_column <= 4'd8) begin
                if (check_shadow_q[row] != {check_shadow_row_q[row], 5'(check_shadow_column)}) begin
                    check_shadow_ok_q[row] <= 1'b0;
                end
            end
        end
    end

    // Leg coordinates: window, sweep, A row, x
    logic [5:0] check_leg_window;
    logic [2:0] check_leg_sweep;
    logic [3:0] check_leg_y;
    logic [3:0] check_leg_x;

    assign check_leg_window = check_leg_q[16:11];
    assign check_leg_sweep = check_leg_q[10:8];
    assign check_leg_y = check_leg_q[7:4];
    assign check_leg_x = check_leg_q[3:0];

    // Checks run on the free clock, so they also see the stalled cycles
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(stall_q && (wina_ren || winb_ren)))
                else $error("window buffer read while stalled");
            if (wina_ren) begin
                assert (check_read_a_window_q < res_window || (check_read_a_window_q == res_window && check_read_a_row_q < res_rows_a))
                    else $error("A row %0d of window %0d read before it was written", check_read_a_row_q, check_read_a_window_q);
            end
            if (winb_ren) begin
                assert (check_read_b_window_q < res_window || (check_read_b_window_q == res_window && check_read_b_row_q < res_rows_b))
                    else $error("B row %0d of window %0d read before it was written", check_read_b_row_q, check_read_b_window_q);
            end
            if (check_leg_valid_q) begin
                for (int row = 0; row < ROWS; row++) begin
                    if (check_leg_x != 4'd15 && 5'(check_leg_y) + 5'(ROWS) * 5'(check_leg_sweep) + 5'(row) < 5'd24) begin
                        assert (check_main_q[row] == {check_leg_window, 5'(check_leg_y) + 5'(ROWS) * 5'(check_leg_sweep) + 5'(row), 5'(check_leg_x) + 5'd9})
                            else $error("lane row %0d: main stream out of step with A pixel (%0d, %0d)", row, check_leg_x, check_leg_y);
                    end
                end
            end
            if (chain_copy && cur_real_q) begin
                for (int row = 0; row < ROWS; row++) begin
                    if (cur_brow_q + 5'(row) < 5'd24) begin
                        assert (check_shadow_ok_q[row] && check_shadow_row_q[row] == {window_q, cur_brow_q + 5'(row)})
                            else $error("lane row %0d: shadow chain does not hold B row %0d", row, cur_brow_q + 5'(row));
                    end
                end
            end
            assert (sum_first == (check_leg_valid_q && check_leg_x == 4'd1 && check_leg_y == 4'd0))
                else $error("sum_first out of step with the first product");
            assert (drain_load == (check_leg_valid_delay_q[1] && check_leg_delay_q[1][7:0] == 8'hff && check_leg_delay_q[1][10:8] == drain_sweep))
                else $error("drain_load out of step with the last product");
        end
    end

endmodule

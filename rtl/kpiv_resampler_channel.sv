// Pixel channel of the resampler: bilinear samples of one frame into words
//
// Each sample is turned into clamped tap rows and columns and queued. The two
// tap rows are read from the even and odd row banks in the same cycle, and a
// column pair that straddles a word takes a second read of the next word.
// A bank is read only when the word it needs differs from the one it last
// returned, which its output still holds. The taps are weighted along x and
// then along y, and every eight pixels make a window buffer word. Issue is
// limited by credits for the pixels in flight, so nothing after the bank read
// ever has to hold.
module kpiv_resampler_channel #(
    parameter int SIZE = 16,
    parameter bit SUBTRACT = 1'b1,
    parameter int DEPTH = 4
) (
    input  logic               clk,
    input  logic               reset,
    input  logic               restart,
    input  logic               scan_en,

    input  logic               in_valid,
    output logic               in_ready,
    input  logic signed [7:0]  in_tx,
    input  logic signed [7:0]  in_ty,
    input  logic signed [11:0] in_u,
    input  logic signed [11:0] in_v,

    output logic [1:0]         bank_ren,
    output logic [1:0][7:0]    bank_addr,
    input  logic [1:0][63:0]   bank_dout,

    output logic               w_req,
    output logic [7:0]         w_addr,
    output logic [63:0]        w_data,
    input  logic               w_gnt,

    output logic [5:0]         done_window,
    output logic [4:0]         done_rows
);

    localparam int ROW_WORDS = SIZE / 8;
    localparam int WINDOW_WORDS = ROW_WORDS * SIZE;
    localparam int POINTER_BITS = (DEPTH > 4) ? 3 : (DEPTH > 2) ? 2 : 1;

    // The assembly register holds seven pixels and the output queue two words
    localparam logic [4:0] CREDITS = 5'd23;

    typedef struct packed {
        logic [5:0] column_0;
        logic [5:0] column_1;
        logic [5:0] row_0;
        logic [5:0] row_1;
        logic [4:0] fraction_x;
        logic [4:0] fraction_y;
        logic       straddle;
    } taps_t;

    typedef struct packed {
        logic       take_0;
        logic       take_1;
        logic       complete;
        logic [2:0] byte_0;
        logic [2:0] byte_1;
        logic       odd_0;
        logic       odd_1;
        logic [4:0] fraction_x;
        logic [4:0] fraction_y;
    } read_t;

    // Sample position in 1/32 pixel
    logic signed [13:0] scaled_x;
    logic signed [13:0] scaled_y;
    logic signed [13:0] shift_x;
    logic signed [13:0] shift_y;
    logic signed [13:0] position_x;
    logic signed [13:0] position_y;
    taps_t              taps;

    assign scaled_x = {in_tx[7], in_tx, 5'd0};
    assign scaled_y = {in_ty[7], in_ty, 5'd0};
    assign shift_x = {{2{in_u[11]}}, in_u};
    assign shift_y = {{2{in_v[11]}}, in_v};
    assign position_x = SUBTRACT ? scaled_x - shift_x : scaled_x + shift_x;
    assign position_y = SUBTRACT ? scaled_y - shift_y : scaled_y + shift_y;

    kpiv_resampler_taps u_taps_x (
        .position (position_x),
        .tap_0    (taps.column_0),
        .tap_1    (taps.column_1),
        .fraction (taps.fraction_x),
        .straddle (taps.straddle)
    );

    kpiv_resampler_taps u_taps_y (
        .position (position_y),
        .tap_0    (taps.row_0),
        .tap_1    (taps.row_1),
        .fraction (taps.fraction_y),
        .straddle ()
    );

    // Sample queue
    taps_t [DEPTH-1:0]       queue;
    logic [POINTER_BITS-1:0] write_pointer_q;
    logic [POINTER_BITS-1:0] read_pointer_q;
    logic [POINTER_BITS:0]   count_q;
    logic                    push;
    logic                    pop;
    taps_t                   head;

    assign in_ready = count_q < DEPTH[POINTER_BITS:0];
    assign push = in_valid & in_ready;
    assign head = queue[read_pointer_q];

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            count_q <= '0;
        end else begin
            if (push) begin
                write_pointer_q <= write_pointer_q + 1'b1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 1'b1;
            end
            if (push && !pop) begin
                count_q <= count_q + 1'b1;
            end else if (pop && !push) begin
                count_q <= count_q - 1'b1;
            end
        end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        logic  entry_load;
        logic  entry_clk;
        taps_t entry_q;

        assign entry_load = reset | push & (write_pointer_q == POINTER_BITS'(entry));

        kpiv_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= taps;
        end

        assign queue[entry] = entry_q;
    end

    // Issue: one read slot per sample, two for a straddled column pair
    logic       second_q;
    logic [4:0] credit_q;
    logic       issue;
    logic       complete;
    logic       word_out;
    logic [2:0] word;
    logic [5:0] even_row;
    logic [5:0] odd_row;
    logic       both_rows;
    logic       row_1_odd;
    logic [1:0] row_used;

    assign issue = count_q != '0 && (second_q || credit_q != 5'd0);
    assign complete = second_q | ~head.straddle;
    assign pop = issue & complete;
    assign word = second_q ? head.column_1[5:3] : head.column_0[5:3];
    assign even_row = head.row_0[0] ? head.row_1 : head.row_0;
    assign odd_row = head.row_0[0] ? head.row_0 : head.row_1;

    // Row 1 is taken from row 0's bank when its weight is zero or it is
    // clamped onto row 0. The pixel does not change, and the other bank is
    // left idle.
    assign both_rows = (head.row_1[0] != head.row_0[0]) && head.fraction_y != 5'd0;
    assign row_1_odd = head.row_0[0] ^ both_rows;
    assign row_used = {head.row_0[0] | both_rows, ~head.row_0[0] | both_rows};

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            second_q <= 1'b0;
            credit_q <= CREDITS;
        end else begin
            if (issue) begin
                second_q <= ~complete;
            end
            credit_q <= credit_q - {4'd0, issue & ~second_q} + (word_out ? 5'd8 : 5'd0);
        end
    end

    // Bank reads. The address register keeps the word that the bank's output
    // holds. A new pass may follow new tile data, so it starts with no word held.
    logic [1:0][7:0] read_addr;
    logic [1:0]      bank_read;
    logic [1:0]      bank_ren_q;
    logic [1:0][7:0] bank_addr_q;
    logic [1:0]      held_q;
    logic [1:0]      fetched_q;

    assign read_addr[0] = {even_row[5:1], word};
    assign read_addr[1] = {odd_row[5:1], word};

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic       address_load;
        logic       address_clk;
        logic [7:0] address_q;

        assign bank_read[bank] = issue & row_used[bank] & ~(held_q[bank] & (read_addr[bank] == bank_addr_q[bank]));
        assign address_load = reset | bank_read[bank];

        kpiv_clock_gate u_address_gate (
            .clk         (clk),
            .enable      (address_load),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk) begin
            address_q <= read_addr[bank];
        end

        assign bank_addr_q[bank] = address_q;
    end

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            held_q <= 2'b00;
        end else begin
            held_q <= held_q | bank_read;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            bank_ren_q <= 2'b00;
            fetched_q <= 2'b00;
        end else begin
            bank_ren_q <= bank_read;
            fetched_q <= bank_ren_q;
        end
    end

    assign bank_ren = bank_ren_q;
    assign bank_addr = bank_addr_q;

    // Read tags to the capture stage
    read_t       read;
    read_t [2:0] read_q;
    logic        read_valid_q [3];

    assign read.take_0 = ~second_q;
    assign read.take_1 = complete;
    assign read.complete = complete;
    assign read.byte_0 = head.column_0[2:0];
    assign read.byte_1 = head.column_1[2:0];
    assign read.odd_0 = head.row_0[0];
    assign read.odd_1 = row_1_odd;
    assign read.fraction_x = head.fraction_x;
    assign read.fraction_y = head.fraction_y;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            read_valid_q[0] <= 1'b0;
            read_valid_q[1] <= 1'b0;
            read_valid_q[2] <= 1'b0;
        end else begin
            read_valid_q[0] <= issue;
            read_valid_q[1] <= read_valid_q[0];
            read_valid_q[2] <= read_valid_q[1];
        end
    end

    // A tag is loaded only with its read, and every later use is qualified by its valid
    read_t [2:0] tag_in;
    logic  [2:0] tag_valid;

    assign tag_in = {read_q[1], read_q[0], read};
    assign tag_valid = {read_valid_q[1], read_valid_q[0], issue};

    for (genvar stage = 0; stage < 3; stage++) begin : g_tag
        logic  tag_load;
        logic  tag_clk;
        read_t tag_q;

        assign tag_load = reset | tag_valid[stage];

        kpiv_clock_gate u_tag_gate (
            .clk         (clk),
            .enable      (tag_load),
            .test_enable (scan_en),
            .gated_clk   (tag_clk)
        );

        always_ff @(posedge tag_clk) begin
            tag_q <= tag_in[stage];
        end

        assign read_q[stage] = tag_q;
    end

    // Capture of the bank outputs, no logic in front. A bank output changes
    // only after a read, so each capture register loads in the cycle after
    // its bank's read.
    logic [1:0][63:0] capture_q;

    for (genvar bank = 0; bank < 2; bank++) begin : g_capture
        logic        capture_load;
        logic        capture_clk;
        logic [63:0] word_q;

        assign capture_load = reset | fetched_q[bank];

        kpiv_clock_gate u_capture_gate (
            .clk         (clk),
            .enable      (capture_load),
            .test_enable (scan_en),
            .gated_clk   (capture_clk)
        );

        always_ff @(posedge capture_clk) begin
            word_q <= bank_dout[bank];
        end

        assign capture_q[bank] = word_q;
    end

    // Tap pixels, the second column kept from a later read when straddled
    logic [7:0] even_0;
    logic [7:0] odd_0;
    logic [7:0] even_1;
    logic [7:0] odd_1;
    logic [7:0] tap_00_q;
    logic [7:0] tap_01_q;
    logic [7:0] tap_10_q;
    logic [7:0] tap_11_q;
    logic [4:0] tap_fraction_x_q;
    logic [4:0] tap_fraction_y_q;
    logic       tap_valid_q;

    assign even_0 = capture_q[0][8 * read_q[2].byte_0 +: 8];
    assign odd_0 = capture_q[1][8 * read_q[2].byte_0 +: 8];
    assign even_1 = capture_q[0][8 * read_q[2].byte_1 +: 8];
    assign odd_1 = capture_q[1][8 * read_q[2].byte_1 +: 8];

    // First and second column taps, the weights with the second
    logic first_load;
    logic second_load;
    logic first_clk;
    logic second_clk;

    assign first_load = reset | read_valid_q[2] & read_q[2].take_0;
    assign second_load = reset | read_valid_q[2] & read_q[2].take_1;

    kpiv_clock_gate u_first_gate (
        .clk         (clk),
        .enable      (first_load),
        .test_enable (scan_en),
        .gated_clk   (first_clk)
    );

    kpiv_clock_gate u_second_gate (
        .clk         (clk),
        .enable      (second_load),
        .test_enable (scan_en),
        .gated_clk   (second_clk)
    );

    always_ff @(posedge first_clk) begin
        tap_00_q <= read_q[2].odd_0 ? odd_0 : even_0;
        tap_10_q <= read_q[2].odd_1 ? odd_0 : even_0;
    end

    always_ff @(posedge second_clk) begin
        tap_01_q <= read_q[2].odd_0 ? odd_1 : even_1;
        tap_11_q <= read_q[2].odd_1 ? odd_1 : even_1;
        tap_fraction_x_q <= read_q[2].fraction_x;
        tap_fraction_y_q <= read_q[2].fraction_y;
    end

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            tap_valid_q <= 1'b0;
        end else begin
            tap_valid_q <= read_valid_q[2] & read_q[2].complete;
        end
    end

    // Weighting along x: 32 P0 + fx (P1 - P0)
    logic signed [5:0]  weight_x;
    logic signed [14:0] start_0;
    logic signed [14:0] start_1;
    logic signed [8:0]  step_0;
    logic signed [8:0]  step_1;
    logic signed [14:0] line_0;
    logic signed [14:0] line_1;

    assign weight_x = {1'b0, tap_fraction_x_q};
    assign start_0 = {2'd0, tap_00_q, 5'd0};
    assign start_1 = {2'd0, tap_10_q, 5'd0};
    assign step_0 = {1'b0, tap_01_q} - {1'b0, tap_00_q};
    assign step_1 = {1'b0, tap_11_q} - {1'b0, tap_10_q};
    assign line_0 = start_0 + weight_x * step_0;
    assign line_1 = start_1 + weight_x * step_1;

    logic [12:0] line_0_q;
    logic [12:0] line_1_q;
    logic [4:0]  line_fraction_y_q;
    logic        line_valid_q;
    logic        line_load;
    logic        line_clk;

    assign line_load = reset | tap_valid_q;

    kpiv_clock_gate u_line_gate (
        .clk         (clk),
        .enable      (line_load),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
        line_0_q <= line_0[12:0];
        line_1_q <= line_1[12:0];
        line_fraction_y_q <= tap_fraction_y_q;
    end

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            line_valid_q <= 1'b0;
        end else begin
            line_valid_q <= tap_valid_q;
        end
    end

    // Weighting along y: 32 L0 + 512 + fy (L1 - L0), split over two stages
    logic signed [13:0] rise_q;
    logic [17:0]        base_q;
    logic [4:0]         base_fraction_y_q;
    logic               base_valid_q;
    logic               base_load;
    logic               base_clk;

    assign base_load = reset | line_valid_q;

    kpiv_clock_gate u_base_gate (
        .clk         (clk),
        .enable      (base_load),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
        rise_q <= {1'b0, line_1_q} - {1'b0, line_0_q};
        base_q <= {line_0_q, 5'd0} + 18'd512;
        base_fraction_y_q <= line_fraction_y_q;
    end

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            base_valid_q <= 1'b0;
        end else begin
            base_valid_q <= line_valid_q;
        end
    end

    logic signed [5:0]  weight_y;
    logic signed [18:0] base;
    logic signed [18:0] sum;
    logic [7:0]         pixel;

    assign weight_y = {1'b0, base_fraction_y_q};
    assign base = {1'b0, base_q};
    assign sum = base + weight_y * rise_q;
    assign pixel = sum[17:10];

    // Word assembly, first pixel in the low byte
    logic [55:0] assembly_q;
    logic [2:0]  assembly_count_q;
    logic        word_in;
    logic [63:0] word_data;
    logic        assembly_load;
    logic        assembly_clk;

    assign word_in = base_valid_q && assembly_count_q == 3'd7;
    assign word_data = {pixel, assembly_q};
    assign assembly_load = reset | base_valid_q;

    kpiv_clock_gate u_assembly_gate (
        .clk         (clk),
        .enable      (assembly_load),
        .test_enable (scan_en),
        .gated_clk   (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
        assembly_q <= {pixel, assembly_q[55:8]};
    end

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            assembly_count_q <= 3'd0;
        end else if (base_valid_q) begin
            assembly_count_q <= assembly_count_q + 3'd1;
        end
    end

    // Output queue of two words, the head drives the window buffer port
    logic        head_valid_q;
    logic [63:0] head_data_q;
    logic        tail_valid_q;
    logic [63:0] tail_data_q;
    logic        head_free;
    logic        head_load;
    logic        tail_load;
    logic        head_clk;
    logic        tail_clk;

    assign word_out = head_valid_q & w_gnt;
    assign head_free = ~head_valid_q | w_gnt;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            head_valid_q <= 1'b0;
            tail_valid_q <= 1'b0;
        end else if (head_free) begin
            head_valid_q <= tail_valid_q | word_in;
            tail_valid_q <= tail_valid_q & word_in;
        end else begin
            tail_valid_q <= tail_valid_q | word_in;
        end
    end

    // The head word is loaded only when a word moves into it, since the
    // window buffer port reads it only while the head is valid
    assign head_load = reset | head_free & (tail_valid_q | word_in);
    assign tail_load = reset | word_in & (tail_valid_q | ~head_free);

    kpiv_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    kpiv_clock_gate u_tail_gate (
        .clk         (clk),
        .enable      (tail_load),
        .test_enable (scan_en),
        .gated_clk   (tail_clk)
    );

    always_ff @(posedge head_clk) begin
        head_data_q <= tail_valid_q ? tail_data_q : word_data;
    end

    always_ff @(posedge tail_clk) begin
        tail_data_q <= word_data;
    end

    assign w_req = head_valid_q;
    assign w_data = head_data_q;

    // Window buffer address and progress, counted on granted words
    logic [7:0] addr_q;
    logic [1:0] column_q;
    logic [4:0] row_q;
    logic [5:0] window_q;
    logic       odd_window_q;
    logic       progress_load;
    logic       progress_clk;

    assign progress_load = reset | restart | word_out;

    kpiv_clock_gate u_progress_gate (
        .clk         (clk),
        .enable      (progress_load),
        .test_enable (scan_en),
        .gated_clk   (progress_clk)
    );

    always_ff @(posedge progress_clk) begin
        if (reset || restart) begin
            addr_q <= 8'd0;
            column_q <= 2'd0;
            row_q <= 5'd0;
            window_q <= 6'd0;
            odd_window_q <= 1'b0;
        end else begin
            if (column_q == 2'(ROW_WORDS - 1)) begin
                column_q <= 2'd0;
                if (row_q == 5'(SIZE - 1)) begin
                    row_q <= 5'd0;
                    window_q <= window_q + 6'd1;
                    odd_window_q <= ~odd_window_q;
                    addr_q <= odd_window_q ? 8'd0 : 8'(WINDOW_WORDS);
                end else begin
                    row_q <= row_q + 5'd1;
                    addr_q <= addr_q + 8'd1;
                end
            end else begin
                column_q <= column_q + 2'd1;
                addr_q <= addr_q + 8'd1;
            end
        end
    end

    assign w_addr = addr_q;
    assign done_window = window_q;
    assign done_rows = row_q;

endmodule

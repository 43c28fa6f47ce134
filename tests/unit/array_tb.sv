`timescale 1ns / 1ps

// Unit test of the window feed, the correlation array and the stall register
module array_tb;

    parameter int LANES = 27;
    parameter int PASSES = 2;

    localparam int ROWS = LANES / 9;

    logic clk;

    initial begin
        clk = 1'b0;
        forever begin
            #3.635;
            clk = ~clk;
        end
    end

    // Settings, each in percent
    int write_rate_low;
    int peak_slow;
    int output_block;
    int seed_value;

    initial begin
        if (!$value$plusargs("write_rate_low=%d", write_rate_low)) write_rate_low = 3;
        if (!$value$plusargs("peak_slow=%d", peak_slow)) peak_slow = 25;
        if (!$value$plusargs("output_block=%d", output_block)) output_block = 1;
    end

    // Design under test and its memories
    logic                 reset_early;
    logic                 reset;
    logic                 scan_en;
    logic                 pass_token;
    logic [5:0]           res_window;
    logic [4:0]           res_rows_a;
    logic [4:0]           res_rows_b;
    logic [5:0]           feed_window;
    logic                 need_valid;
    logic [5:0]           need_window;
    logic [4:0]           need_rows_a;
    logic [4:0]           need_rows_b;
    logic                 wa_req;
    logic [7:0]           wa_addr;
    logic [63:0]          wa_data;
    logic                 wa_gnt;
    logic                 wb_req;
    logic [7:0]           wb_addr;
    logic [63:0]          wb_data;
    logic                 wb_gnt;
    logic                 wina_men;
    logic                 wina_wen;
    logic                 wina_ren;
    logic [7:0]           wina_addr;
    logic [63:0]          wina_din;
    logic [63:0]          wina_dout;
    logic                 winb_men;
    logic                 winb_wen;
    logic                 winb_ren;
    logic [7:0]           winb_addr;
    logic [63:0]          winb_din;
    logic [63:0]          winb_dout;
    logic [LANES/3-1:0][7:0] lane_a_pixel;
    logic [ROWS-1:0][7:0] lane_b_main;
    logic [ROWS-1:0][7:0] lane_b_shadow;
    logic                 lane_chain_copy;
    logic                 lane_sum_first;
    logic                 lane_drain_load;
    logic [2:0]           lane_sweep;
    logic                 stall_q;
    logic                 stall_resampler;
    logic                 stall_plane;
    logic                 stall_output;
    logic                 plane_full;
    logic                 vec_valid;
    logic                 vec_ready;
    logic [5:0]           planes_done;
    logic [5:0]           planes_freed;
    logic                 plane_rd_req;
    logic [7:0]           plane_rd_addr;
    logic                 plane_rd_gnt;
    logic                 plane_men;
    logic                 plane_wen;
    logic                 plane_ren;
    logic [7:0]           plane_addr;
    logic [31:0]          plane_din;
    logic [31:0]          plane_dout;

    kpiv_stall u_stall (
        .clk             (clk),
        .reset_early     (reset_early),
        .need_valid      (need_valid),
        .need_window     (need_window),
        .need_rows_a     (need_rows_a),
        .need_rows_b     (need_rows_b),
        .res_window      (res_window),
        .res_rows_a      (res_rows_a),
        .res_rows_b      (res_rows_b),
        .plane_full      (plane_full),
        .vec_valid       (vec_valid),
        .vec_ready       (vec_ready),
        .stall_q         (stall_q),
        .stall_resampler (stall_resampler),
        .stall_plane     (stall_plane),
        .stall_output    (stall_output)
    );

    kpiv_window_feed #(
        .LANES (LANES)
    ) u_feed (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .stall_q     (stall_q),
        .pass_token  (pass_token),
        .res_window  (res_window),
        .res_rows_a  (res_rows_a),
        .res_rows_b  (res_rows_b),
        .feed_window (feed_window),
        .need_valid  (need_valid),
        .need_window (need_window),
        .need_rows_a (need_rows_a),
        .need_rows_b (need_rows_b),
        .wa_req      (wa_req),
        .wa_addr     (wa_addr),
        .wa_data     (wa_data),
        .wa_gnt      (wa_gnt),
        .wb_req      (wb_req),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .wb_gnt      (wb_gnt),
        .wina_men    (wina_men),
        .wina_wen    (wina_wen),
        .wina_ren    (wina_ren),
        .wina_addr   (wina_addr),
        .wina_din    (wina_din),
        .wina_dout   (wina_dout),
        .winb_men    (winb_men),
        .winb_wen    (winb_wen),
        .winb_ren    (winb_ren),
        .winb_addr   (winb_addr),
        .winb_din    (winb_din),
        .winb_dout   (winb_dout),
        .a_pixel     (lane_a_pixel),
        .b_main      (lane_b_main),
        .b_shadow    (lane_b_shadow),
        .chain_copy  (lane_chain_copy),
        .sum_first   (lane_sum_first),
        .drain_load  (lane_drain_load),
        .drain_sweep (lane_sweep)
    );

    kpiv_corr_array #(
        .LANES (LANES)
    ) u_array (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .stall_q       (stall_q),
        .pass_token    (pass_token),
        .a_pixel       (lane_a_pixel),
        .b_main        (lane_b_main),
        .b_shadow      (lane_b_shadow),
        .chain_copy    (lane_chain_copy),
        .sum_first     (lane_sum_first),
        .drain_load    (lane_drain_load),
        .drain_sweep   (lane_sweep),
        .planes_done   (planes_done),
        .planes_freed  (planes_freed),
        .plane_full    (plane_full),
        .plane_rd_req  (plane_rd_req),
        .plane_rd_addr (plane_rd_addr),
        .plane_rd_gnt  (plane_rd_gnt),
        .sram_men      (plane_men),
        .sram_wen      (plane_wen),
        .sram_ren      (plane_ren),
        .sram_addr     (plane_addr),
        .sram_din      (plane_din)
    );

    kpiv_sram_256x64 u_window_a (
        .clk  (clk),
        .men  (wina_men),
        .wen  (wina_wen),
        .ren  (wina_ren),
        .addr (wina_addr),
        .din  (wina_din),
        .dout (wina_dout)
    );

    kpiv_sram_256x64 u_window_b (
        .clk  (clk),
        .men  (winb_men),
        .wen  (winb_wen),
        .ren  (winb_ren),
        .addr (winb_addr),
        .din  (winb_din),
        .dout (winb_dout)
    );

    kpiv_sram_256x32 u_plane (
        .clk  (clk),
        .men  (plane_men),
        .wen  (plane_wen),
        .ren  (plane_ren),
        .addr (plane_addr),
        .din  (plane_din),
        .dout (plane_dout)
    );

    // Windows of the running pass
    logic [7:0] a_image [49][16][16];
    logic [7:0] b_image [49][24][24];

    // While loops keep the simulator from unrolling the image loops
    task automatic make_images(input int pass);
        int index;
        index = 0;
        while (index < 49 * 24 * 24) begin
            int window;
            int y;
            int x;
            window = index / 576;
            y = (index / 24) % 24;
            x = index % 24;
            // Window 5 of the first pass is all 255, the largest sum
            if (pass == 0 && window == 5) begin
                b_image[window][y][x] = 8'hff;
                if (y < 16 && x < 16) a_image[window][y][x] = 8'hff;
            end else begin
                b_image[window][y][x] = 8'($urandom);
                if (y < 16 && x < 16) a_image[window][y][x] = 8'($urandom);
            end
            index++;
        end
    endtask

    function automatic logic [23:0] reference(input int window, input int dx, input int dy);
        logic [23:0] sum;
        int          index;
        sum = 24'd0;
        index = 0;
        while (index < 256) begin
            sum += 24'(a_image[window][index / 16][index % 16]) * 24'(b_image[window][index / 16 + 4 + dy][index % 16 + 4 + dx]);
            index++;
        end
        return sum;
    endfunction

    // Stand-in resampler: writes each window row by row at a random rate
    logic pass_begin;
    int   write_rate;
    int   a_words;
    int   b_words;
    logic window_written;

    function automatic logic [63:0] a_word(input int window, input int word);
        logic [63:0] data;
        for (int i = 0; i < 8; i++) begin
            data[8*i +: 8] = a_image[window][word / 2][8 * (word % 2) + i];
        end
        return data;
    endfunction

    function automatic logic [63:0] b_word(input int window, input int word);
        logic [63:0] data;
        for (int i = 0; i < 8; i++) begin
            data[8*i +: 8] = b_image[window][word / 3][8 * (word % 3) + i];
        end
        return data;
    endfunction

    always @(posedge clk) begin
        if (reset || pass_begin) begin
            res_window <= reset ? 6'd49 : 6'd0;
            res_rows_a <= 5'd0;
            res_rows_b <= 5'd0;
            wa_req <= 1'b0;
            wb_req <= 1'b0;
            a_words = 0;
            b_words = 0;
            write_rate = 100;
        end else begin
            if (wa_req && wa_gnt) begin
                a_words++;
            end
            if (wb_req && wb_gnt) begin
                b_words++;
            end
            window_written = a_words == 32 && b_words == 72;
            if (window_written) begin
                a_words = 0;
                b_words = 0;
                res_window <= res_window + 6'd1;
                res_rows_a <= 5'd0;
                res_rows_b <= 5'd0;
                // A new rate per window, often slower than the array
                write_rate = ($urandom_range(99) < 40) ? write_rate_low + $urandom_range(12) : 100;
            end else begin
                res_rows_a <= 5'(a_words / 2);
                res_rows_b <= 5'(b_words / 3);
            end
            if (res_window < 6'd49 && 7'(res_window) < 7'(feed_window) + 7'd2 && !window_written) begin
                if (!wa_req || wa_gnt) begin
                    if (a_words < 32 && $urandom_range(99) < write_rate) begin
                        wa_req <= 1'b1;
                        wa_addr <= 8'(32 * (res_window % 2) + a_words);
                        wa_data <= a_word(int'(res_window), a_words);
                    end else begin
                        wa_req <= 1'b0;
                    end
                end
                if (!wb_req || wb_gnt) begin
                    if (b_words < 72 && $urandom_range(99) < write_rate) begin
                        wb_req <= 1'b1;
                        wb_addr <= 8'(72 * (res_window % 2) + b_words);
                        wb_data <= b_word(int'(res_window), b_words);
                    end else begin
                        wb_req <= 1'b0;
                    end
                end
            end else begin
                if (wa_gnt) wa_req <= 1'b0;
                if (wb_gnt) wb_req <= 1'b0;
            end
        end
    end

    // Stand-in peak unit: reads and checks each plane, frees it after a delay
    int   peak_window;
    int   peak_read;
    int   peak_checked;
    int   peak_delay;
    logic peak_capture;
    int   peak_capture_index;
    int   errors;
    int   sums_checked;

    always @(posedge clk) begin
        if (reset || pass_begin) begin
            peak_window = 0;
            peak_read = 0;
            peak_checked = 0;
            peak_delay = -1;
            peak_capture <= 1'b0;
            plane_rd_req <= 1'b0;
            planes_freed <= 6'd0;
        end else begin
            if (peak_capture) begin
                logic [23:0] expected;
                expected = reference(peak_window, peak_capture_index % 9 - 4, peak_capture_index / 9 - 4);
                if (plane_dout !== {8'd0, expected}) begin
                    errors++;
                    if (errors < 2000) begin
                        $display("MISMATCH window %0d dx %0d dy %0d: got %0d expected %0d", peak_window,
                                 peak_capture_index % 9 - 4, peak_capture_index / 9 - 4, plane_dout, expected);
                    end
                end
                sums_checked++;
                peak_checked++;
            end
            peak_capture <= plane_rd_req && plane_rd_gnt;
            peak_capture_index = peak_read;
            if (plane_rd_req && plane_rd_gnt) begin
                peak_read++;
            end
            if (peak_checked == 81 && peak_delay < 0) begin
                peak_delay = ($urandom_range(99) < peak_slow) ? $urandom_range(3000) : $urandom_range(20);
            end
            if (peak_delay == 0) begin
                peak_delay = -1;
                peak_checked = 0;
                peak_read = 0;
                peak_window++;
                planes_freed <= planes_freed + 6'd1;
            end else if (peak_delay > 0) begin
                peak_delay--;
            end
            if (peak_window < 49 && peak_window < int'(planes_done) && peak_read < 81 && peak_delay < 0) begin
                plane_rd_req <= 1'b1;
                plane_rd_addr <= 8'(81 * (peak_window % 3) + peak_read);
            end else begin
                plane_rd_req <= 1'b0;
            end
            if (plane_rd_req && plane_rd_gnt && peak_read == 81) begin
                plane_rd_req <= 1'b0;
            end
        end
    end

    // Output stream stand-in: blocks in short and rare long bursts
    int block_left;
    logic long_block;

    always @(posedge clk) begin
        if (reset) begin
            vec_valid <= 1'b0;
            vec_ready <= 1'b1;
            block_left = 0;
        end else begin
            if (long_block) begin
                block_left = 900;
            end else if (block_left == 0 && $urandom_range(999) < 10 * output_block) begin
                block_left = $urandom_range(1, 40);
            end
            if (block_left > 0) begin
                block_left--;
                vec_valid <= 1'b1;
                vec_ready <= 1'b0;
            end else begin
                vec_valid <= 1'($urandom);
                vec_ready <= 1'b1;
            end
        end
    end

    // Stall coverage: sweep offset (A row and phase) at which each stall starts,
    // and the plane-full rule
    logic [255:0] started_resampler;
    logic [255:0] started_plane;
    logic [255:0] started_output;
    logic         stall_seen;
    longint       stall_cycles;
    longint       active_cycles;
    logic         plane_stall_seen;
    int           plane_stalls;
    longint       plane_stall_cycles;
    int           plane_full_early;

    always @(posedge clk) begin
        if (reset) begin
            started_resampler <= '0;
            started_plane <= '0;
            started_output <= '0;
            stall_seen <= 1'b0;
            stall_cycles = 0;
            active_cycles = 0;
            plane_stall_seen <= 1'b0;
            plane_stalls = 0;
            plane_stall_cycles = 0;
            plane_full_early = 0;
        end else begin
            stall_seen <= stall_q;
            if (stall_q) stall_cycles++;
            plane_stall_seen <= stall_plane;
            if (stall_plane && !plane_stall_seen) plane_stalls++;
            if (stall_plane) plane_stall_cycles++;
            if (u_feed.cur_active_q) active_cycles++;
            if (stall_q && !stall_seen && u_feed.cur_real_q) begin
                if (stall_resampler) started_resampler[{u_feed.cur_y_q, u_feed.phase_q}] <= 1'b1;
                if (stall_plane) started_plane[{u_feed.cur_y_q, u_feed.phase_q}] <= 1'b1;
                if (stall_output) started_output[{u_feed.cur_y_q, u_feed.phase_q}] <= 1'b1;
            end

            // Plane-full only with three planes that the peak unit has not freed
            if (plane_full && int'(planes_done) - int'(planes_freed) < 3) begin
                plane_full_early++;
                if (plane_full_early <= 10) begin
                    $display("PLANE FULL with %0d planes done and %0d freed", planes_done, planes_freed);
                end
            end
        end
    end

    // Pass sequence
    int cycles;
    int last_progress;

    always @(posedge clk) cycles++;

    initial begin
        if ($value$plusargs("seed=%d", seed_value)) begin
            void'($urandom(seed_value));
        end
        errors = 0;
        sums_checked = 0;
        cycles = 0;
        reset_early = 1'b1;
        reset = 1'b1;
        scan_en = 1'b0;
        pass_token = 1'b0;
        pass_begin = 1'b0;
        long_block = 1'b0;
        repeat (10) @(posedge clk);
        reset_early <= 1'b0;
        reset <= 1'b0;
        repeat (20) @(posedge clk);
        for (int pass = 0; pass < PASSES; pass++) begin
            int start_cycle;
            int start_stalls;
            make_images(pass);
            // The second pass starts while the output holds the array stalled
            if (pass == 1) begin
                long_block <= 1'b1;
                @(posedge clk);
                long_block <= 1'b0;
                repeat (5) @(posedge clk);
            end
            pass_begin <= 1'b1;
            pass_token <= ~pass_token;
            @(posedge clk);
            pass_begin <= 1'b0;
            start_cycle = cycles;
            start_stalls = int'(stall_cycles);
            last_progress = cycles;
            while (!(peak_window == 49 && feed_window == 6'd49 && planes_done == 6'd49)) begin
                int seen;
                seen = peak_window;
                @(posedge clk);
                if (peak_window != seen) last_progress = cycles;
                if (cycles - last_progress > 20000) begin
                    $display("TIMEOUT pass %0d: feed window %0d, planes done %0d, peak window %0d, resampler window %0d",
                             pass, feed_window, planes_done, peak_window, res_window);
                    $fatal(1, "array_tb: no progress");
                end
            end
            $display("pass %0d: %0d cycles, %0d stalled, %0d per window without stalls", pass, cycles - start_cycle,
                     int'(stall_cycles) - start_stalls, (cycles - start_cycle - (int'(stall_cycles) - start_stalls)) / 49);
            repeat (50) @(posedge clk);
        end
        $display("stall starts over sweep offsets: resampler %0d, plane %0d, output %0d of 256",
                 $countones(started_resampler), $countones(started_plane), $countones(started_output));
        $display("LANES %0d: %0d sums checked, %0d mismatches", LANES, sums_checked, errors);
        $display("array: plane-full stalls %0d (%0d cycles)", plane_stalls, plane_stall_cycles);
        if (plane_stalls == 0) begin
            $error("array_tb: the plane buffer never filled");
        end
        if (plane_full_early != 0) begin
            $error("array_tb: plane-full in %0d cycles with fewer than three planes held", plane_full_early);
        end
        if (errors != 0 || sums_checked != PASSES * 49 * 81 || plane_stalls == 0 || plane_full_early != 0) begin
            $fatal(1, "array_tb: FAILED");
        end
        $display("array_tb: PASSED");
        $finish;
    end

endmodule

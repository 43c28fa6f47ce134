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
    logic                 lane_drain_running;
    logic [LANES/3-1:0]   lane_compute_enable;
    logic [LANES/3-1:0]   lane_shadow_enable;
    logic [LANES/3-1:0]   lane_drain_enable;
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
        .a_pixel        (lane_a_pixel),
        .compute_enable (lane_compute_enable),
        .shadow_enable  (lane_shadow_enable),
        .drain_enable   (lane_drain_enable),
        .b_main         (lane_b_main),
        .b_shadow       (lane_b_shadow),
        .chain_copy     (lane_chain_copy),
        .sum_first      (lane_sum_first),
        .drain_load     (lane_drain_load),
        .drain_sweep    (lane_sweep),
        .drain_running  (lane_drain_running)
    );

    kpiv_corr_array #(
        .LANES (LANES)
    ) u_array (
        .clk           (clk),
        .reset         (reset),
        .scan_en       (scan_en),
        .stall_q       (stall_q),
        .pass_token    (pass_token),
        .compute_enable (lane_compute_enable),
        .shadow_enable (lane_shadow_enable),
        .drain_enable  (lane_drain_enable),
        .a_pixel       (lane_a_pixel),
        .b_main        (lane_b_main),
        .b_shadow      (lane_b_shadow),
        .chain_copy    (lane_chain_copy),
        .sum_first     (lane_sum_first),
        .drain_load    (lane_drain_load),
        .drain_sweep   (lane_sweep),
        .drain_running (lane_drain_running),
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

    // Lane group trace. Every clock edge after reset is one entry: the stall
    // register and the lane strobes as they stood before the edge, and the
    // gated clocks of every lane 1 ns after it (high if the gate opened), with
    // the gates of the feed's row registers and the array's write count. The
    // lane enables keep their reset value for one edge after reset, which
    // counts with the reset edges. The row gate takes reset directly.
    localparam int TRACE = 1 << 18;

    logic [LANES-1:0] compute_clocks;
    logic [LANES-1:0] shadow_clocks;
    logic [LANES-1:0] drain_clocks;

    for (genvar row = 0; row < ROWS; row++) begin : g_probe_row
        for (genvar column = 0; column < 9; column++) begin : g_probe
            assign compute_clocks[9*row+column] = u_array.g_row[row].g_lane[column].u_lane.compute_clk;
            assign shadow_clocks[9*row+column] = u_array.g_row[row].g_lane[column].u_lane.shadow_clk;
            assign drain_clocks[9*row+column] = u_array.g_row[row].g_lane[column].u_lane.drain_clk;
        end
    end

    logic [LANES-1:0] compute_trace [TRACE];
    logic [LANES-1:0] shadow_trace [TRACE];
    logic [LANES-1:0] drain_trace [TRACE];
    logic             stall_trace [TRACE];
    logic             first_trace [TRACE];
    logic             load_trace [TRACE];
    logic             row_trace [TRACE];
    logic             write_trace [TRACE];
    int               a_reads [PASSES];
    int               b_reads [PASSES];
    int               read_pass;
    int               trace_length;
    int               reset_edges;
    int               reset_open_edges;
    int               row_reset_edges;
    int               row_reset_open_edges;
    logic             reset_before;

    initial begin
        reset_before = 1'b0;
        read_pass = 0;
        for (int pass = 0; pass < PASSES; pass++) begin
            a_reads[pass] = 0;
            b_reads[pass] = 0;
        end
        trace_length = 0;
        reset_edges = 0;
        reset_open_edges = 0;
        row_reset_edges = 0;
        row_reset_open_edges = 0;
    end

    always @(posedge clk) begin
        logic in_reset;
        logic stalled;
        logic first;
        logic load;
        logic a_read;
        logic b_read;
        in_reset = reset;
        a_read = wina_ren;
        b_read = winb_ren;
        stalled = stall_q;
        first = lane_sum_first;
        load = lane_drain_load;
        #1;
        if (in_reset || reset_before) begin
            reset_edges++;
            if (&compute_clocks === 1'b1 && &shadow_clocks === 1'b1 && &drain_clocks === 1'b1 && u_array.write_clk === 1'b1) begin
                reset_open_edges++;
            end
            if (in_reset) begin
                row_reset_edges++;
                if (u_feed.row_clk === 1'b1) row_reset_open_edges++;
            end
        end else if (trace_length < TRACE) begin
            compute_trace[trace_length] = compute_clocks;
            shadow_trace[trace_length] = shadow_clocks;
            drain_trace[trace_length] = drain_clocks;
            stall_trace[trace_length] = stalled;
            first_trace[trace_length] = first;
            load_trace[trace_length] = load;
            row_trace[trace_length] = u_feed.row_clk;
            write_trace[trace_length] = u_array.write_clk;
            trace_length++;
            if (read_pass < PASSES) begin
                a_reads[read_pass] += int'(a_read);
                b_reads[read_pass] += int'(b_read);
            end
        end
        reset_before = in_reset;
    end

    // Windows of the lane groups, counted in edges that no stall holds
    // back (ticks). A sweep with its first sum at tick f and its drain load
    // at f + 256 opens the compute gates for ticks f - 2 to f + 255, the
    // shadow gates for the nine ticks before each row's chain copy at
    // f - 2 + 16 i, and the drain gates and the write count's gate for the
    // load and 27 shifts. The row registers load at every row boundary,
    // ticks f + 9 + 16 i, also while the array is idle.
    localparam int SWEEP_TICKS = 256;
    localparam int COMPUTE_BEFORE = 2;
    localparam int SHADOW_LOADS = 9;
    localparam int DRAIN_EDGES = 28;
    localparam int ROW_AFTER_FIRST = 9;
    localparam int A_READS = 3 * 16 * 2;
    localparam int B_READS = 3 * 16 * ROWS * 3;

    int   tick_edge [TRACE];
    logic expect_compute [TRACE];
    logic expect_shadow [TRACE];
    logic expect_drain [TRACE];
    int   pass_end_edge [PASSES];
    int   group_errors;

    task automatic group_error(input string message);
        group_errors++;
        if (group_errors <= 20) begin
            $display("LANE GROUPS: %s", message);
        end
    endtask

    task automatic mark(ref logic window [TRACE], input int from, input int last, input int ticks);
        int tick;
        tick = from;
        while (tick <= last) begin
            if (tick >= 0 && tick < ticks) window[tick] = 1'b1;
            tick++;
        end
    endtask

    // Length of the run of open gates (lane 0) that starts at a tick
    function automatic int run_length(input int group, input int from, input int ticks);
        int tick;
        tick = from;
        while (tick < ticks) begin
            logic open;
            case (group)
                0: open = compute_trace[tick_edge[tick]][0];
                1: open = shadow_trace[tick_edge[tick]][0];
                default: open = drain_trace[tick_edge[tick]][0];
            endcase
            if (!open) break;
            tick++;
        end
        return tick - from;
    endfunction

    task automatic check_lane_groups();
        int ticks;
        int edge_index;
        int tick;
        int sweeps;
        int drains;
        int compute_edges;
        int shadow_edges;
        int drain_edges;
        int stalled_edges;
        int compute_runs;
        int longest_run;
        int shadow_runs;
        int drain_runs;
        int stall_compute;
        int stall_shadow;
        int stall_drain;
        int pass;
        int row_phase;
        int row_edges;
        int write_edges;
        group_errors = 0;

        // Ticks, and no gated edge while stalled
        ticks = 0;
        stalled_edges = 0;
        edge_index = 0;
        while (edge_index < trace_length) begin
            if (stall_trace[edge_index]) begin
                stalled_edges++;
                if (compute_trace[edge_index] != '0 || shadow_trace[edge_index] != '0 || drain_trace[edge_index] != '0
                    || row_trace[edge_index] || write_trace[edge_index]) begin
                    group_error($sformatf("gated edge while stalled at edge %0d", edge_index));
                end
            end else begin
                tick_edge[ticks] = edge_index;
                expect_compute[ticks] = 1'b0;
                expect_shadow[ticks] = 1'b0;
                expect_drain[ticks] = 1'b0;
                ticks++;
            end
            edge_index++;
        end

        // Expected windows from the strobes
        sweeps = 0;
        drains = 0;
        tick = 0;
        while (tick < ticks) begin
            if (first_trace[tick_edge[tick]]) begin
                sweeps++;
                if (tick + SWEEP_TICKS >= ticks || !load_trace[tick_edge[tick + SWEEP_TICKS]]) begin
                    group_error($sformatf("sweep at tick %0d without its drain load %0d ticks later", tick, SWEEP_TICKS));
                end
                mark(expect_compute, tick - COMPUTE_BEFORE, tick + SWEEP_TICKS - 1, ticks);
                for (int row = 0; row < 16; row++) begin
                    mark(expect_shadow, tick - COMPUTE_BEFORE + 16 * row - SHADOW_LOADS, tick - COMPUTE_BEFORE + 16 * row - 1, ticks);
                end
            end
            if (load_trace[tick_edge[tick]]) begin
                drains++;
                mark(expect_drain, tick, tick + DRAIN_EDGES - 1, ticks);
            end
            tick++;
        end

        // Row registers: one edge in 16, in step with the first sweep
        row_phase = -1;
        tick = 0;
        while (tick < ticks && row_phase < 0) begin
            if (first_trace[tick_edge[tick]]) row_phase = (tick + ROW_AFTER_FIRST) % 16;
            tick++;
        end
        if (row_phase < 0) group_error("no sweep");
        row_edges = 0;
        write_edges = 0;
        tick = 0;
        while (tick < ticks) begin
            edge_index = tick_edge[tick];
            if (row_trace[edge_index] != (tick % 16 == row_phase)) begin
                group_error($sformatf("row gate %b at tick %0d, expected %b", row_trace[edge_index], tick, tick % 16 == row_phase));
            end
            if (write_trace[edge_index] != expect_drain[tick]) begin
                group_error($sformatf("write count gate %b at tick %0d, expected %b", write_trace[edge_index], tick, expect_drain[tick]));
            end
            row_edges += int'(row_trace[edge_index]);
            write_edges += int'(write_trace[edge_index]);
            tick++;
        end

        // Every lane against the windows, tick by tick
        compute_edges = 0;
        shadow_edges = 0;
        drain_edges = 0;
        tick = 0;
        while (tick < ticks) begin
            edge_index = tick_edge[tick];
            if (compute_trace[edge_index] != {LANES{expect_compute[tick]}}) begin
                group_error($sformatf("compute gates %b at tick %0d, expected %b", compute_trace[edge_index], tick, expect_compute[tick]));
            end
            if (shadow_trace[edge_index] != {LANES{expect_shadow[tick]}}) begin
                group_error($sformatf("shadow gates %b at tick %0d, expected %b", shadow_trace[edge_index], tick, expect_shadow[tick]));
            end
            if (drain_trace[edge_index] != {LANES{expect_drain[tick]}}) begin
                group_error($sformatf("drain gates %b at tick %0d, expected %b", drain_trace[edge_index], tick, expect_drain[tick]));
            end
            compute_edges += int'(compute_trace[edge_index][0]);
            shadow_edges += int'(shadow_trace[edge_index][0]);
            drain_edges += int'(drain_trace[edge_index][0]);
            tick++;
        end

        // Runs of open gates: n back-to-back sweeps take 256 n + 2 compute
        // edges, every row nine shadow loads, every drain 28 edges
        compute_runs = 0;
        longest_run = 0;
        shadow_runs = 0;
        drain_runs = 0;
        tick = 0;
        while (tick < ticks) begin
            int length;
            length = run_length(0, tick, ticks);
            if (length > 0) begin
                int in_run;
                in_run = 0;
                for (int k = tick; k < tick + length; k++) in_run += int'(first_trace[tick_edge[k]]);
                compute_runs++;
                if (in_run > longest_run) longest_run = in_run;
                if (length != SWEEP_TICKS * in_run + COMPUTE_BEFORE) begin
                    group_error($sformatf("compute run of %0d edges at tick %0d holds %0d sweeps", length, tick, in_run));
                end
                tick += length;
            end else begin
                tick++;
            end
        end
        tick = 0;
        while (tick < ticks) begin
            int length;
            length = run_length(1, tick, ticks);
            if (length > 0) begin
                shadow_runs++;
                if (length != SHADOW_LOADS) group_error($sformatf("shadow run of %0d edges at tick %0d", length, tick));
                tick += length;
            end else begin
                tick++;
            end
        end
        tick = 0;
        while (tick < ticks) begin
            int length;
            length = run_length(2, tick, ticks);
            if (length > 0) begin
                drain_runs++;
                if (length != DRAIN_EDGES) group_error($sformatf("drain run of %0d edges at tick %0d", length, tick));
                tick += length;
            end else begin
                tick++;
            end
        end

        // Stalls inside each group's window
        stall_compute = 0;
        stall_shadow = 0;
        stall_drain = 0;
        tick = 1;
        while (tick < ticks) begin
            int held;
            held = tick_edge[tick] - tick_edge[tick - 1] - 1;
            if (expect_compute[tick - 1] && expect_compute[tick]) stall_compute += held;
            if (expect_shadow[tick - 1] && expect_shadow[tick]) stall_shadow += held;
            if (expect_drain[tick - 1] && expect_drain[tick]) stall_drain += held;
            tick++;
        end

        // Barriers: the last drain of a pass runs out, then no gate opens
        // until the next pass
        for (pass = 0; pass < PASSES; pass++) begin
            int last_load;
            int quiet;
            last_load = -1;
            quiet = 0;
            tick = 0;
            while (tick < ticks && tick_edge[tick] < pass_end_edge[pass]) begin
                if (load_trace[tick_edge[tick]]) last_load = tick;
                tick++;
            end
            if (last_load < 0) begin
                group_error($sformatf("no drain load in pass %0d", pass));
            end else begin
                int compute_tail;
                compute_tail = 0;
                tick = last_load - SWEEP_TICKS - COMPUTE_BEFORE;
                while (tick < last_load + DRAIN_EDGES && tick < ticks) begin
                    if (tick >= 0) compute_tail += int'(compute_trace[tick_edge[tick]][0]);
                    tick++;
                end
                tick = last_load + DRAIN_EDGES;
                while (tick + COMPUTE_BEFORE < ticks && !first_trace[tick_edge[tick + COMPUTE_BEFORE]]) begin
                    if (compute_trace[tick_edge[tick]] != '0 || drain_trace[tick_edge[tick]] != '0) begin
                        group_error($sformatf("compute or drain gate open at tick %0d after the last drain of pass %0d", tick, pass));
                    end
                    quiet++;
                    tick++;
                end
                $display("lane groups, barrier of pass %0d: last sweep %0d compute edges, last drain %0d edges, then %0d ticks without compute or drain edges",
                         pass, compute_tail, run_length(2, last_load, ticks), quiet);
                if (compute_tail != SWEEP_TICKS + COMPUTE_BEFORE || run_length(2, last_load, ticks) != DRAIN_EDGES) begin
                    group_error($sformatf("barrier of pass %0d out of its windows", pass));
                end
            end
        end

        $display("lane groups: %0d edges traced, %0d stalled, %0d sweeps, %0d drains", trace_length, stalled_edges, sweeps, drains);
        $display("lane groups, compute: %0d edges in %0d runs of 256 n + 2 for n sweeps back to back, longest n = %0d", compute_edges, compute_runs, longest_run);
        $display("lane groups, shadow: %0d edges in %0d rows of nine", shadow_edges, shadow_runs);
        $display("lane groups, drain: %0d edges in %0d drains of 28", drain_edges, drain_runs);
        $display("lane groups, row registers: %0d edges in %0d ticks; write count: %0d edges", row_edges, ticks, write_edges);
        for (pass = 0; pass < PASSES; pass++) begin
            $display("window buffer reads, pass %0d: A %0d, B %0d, per vector A %0d, B %0d", pass, a_reads[pass], b_reads[pass],
                     a_reads[pass] / 49, b_reads[pass] / 49);
            if (a_reads[pass] != 49 * A_READS || b_reads[pass] != 49 * B_READS) begin
                group_error($sformatf("pass %0d: reads other than %0d A and %0d B per vector", pass, A_READS, B_READS));
            end
        end
        if (write_edges != DRAIN_EDGES * drains) group_error($sformatf("%0d write count edges for %0d drains", write_edges, drains));
        $display("lane groups, stalled edges inside the windows: compute %0d, shadow %0d, drain %0d, each without a gated edge",
                 stall_compute, stall_shadow, stall_drain);
        $display("lane groups, reset: %0d of %0d edges with every lane gate open, row gate open on %0d of %0d",
                 reset_open_edges, reset_edges, row_reset_open_edges, row_reset_edges);
        if (trace_length >= TRACE) group_error("trace full");
        if (shadow_runs != 16 * sweeps) group_error($sformatf("%0d shadow rows for %0d sweeps", shadow_runs, sweeps));
        if (drain_runs != drains || drains != sweeps) group_error($sformatf("%0d drain runs for %0d drains", drain_runs, drains));
        if (stall_compute == 0 || stall_shadow == 0 || stall_drain == 0) group_error("a group window never met a stall");
        if (reset_open_edges != reset_edges - 1 || row_reset_open_edges != row_reset_edges - 1) group_error("gates closed during reset");
        $display("lane groups: %0d errors", group_errors);
    endtask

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
            pass_end_edge[pass] = trace_length;
            read_pass++;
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
        check_lane_groups();
        if (errors != 0 || sums_checked != PASSES * 49 * 81 || plane_stalls == 0 || plane_full_early != 0 || group_errors != 0) begin
            $fatal(1, "array_tb: FAILED");
        end
        $display("array_tb: PASSED");
        $finish;
    end

endmodule

`timescale 1ns / 1ps

// Unit test of the register block, the DMA port and the sequencer
module control_tb;

    // Clocks: axi_clk rises with every other rising edge of clk
    logic clk;
    logic axi_clk;

    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #3.635;
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #3.635;
            clk = 1'b0;
        end
    end

    // Ports and connections
    logic             rst_n;
    logic             axi_rst_n;
    logic             test_mode;
    logic             scan_en = 1'b0;
    logic             reset_early;
    logic             reset;
    logic             axi_reset_early;
    logic             axi_reset;

    logic [7:0]       s_axi_awaddr;
    logic             s_axi_awvalid;
    logic             s_axi_awready;
    logic [31:0]      s_axi_wdata;
    logic [3:0]       s_axi_wstrb;
    logic             s_axi_wvalid;
    logic             s_axi_wready;
    logic [1:0]       s_axi_bresp;
    logic             s_axi_bvalid;
    logic             s_axi_bready;
    logic [7:0]       s_axi_araddr;
    logic             s_axi_arvalid;
    logic             s_axi_arready;
    logic [31:0]      s_axi_rdata;
    logic [1:0]       s_axi_rresp;
    logic             s_axi_rvalid;
    logic             s_axi_rready;

    logic             dma_valid;
    logic [9:0]       dma_addr;
    logic [63:0]      dma_data;
    logic             dma_last;
    logic             dma_ready;

    logic             cfg_enable;
    logic [1:0]       cfg_passes;
    logic             cmd_clear;
    logic             axi_in_reset;
    logic             busy;
    logic             field_valid;
    logic             clear_pending;
    logic [1:0]       pass_index;
    logic             dma_error;
    logic             out_done;
    logic             outlier;
    logic             stall_resampler;
    logic             stall_plane;
    logic             stall_output;
    logic             irq;
    logic             test_pair_done;
    logic             test_dma_error;
    logic [5:0]       event_pulse = 6'b0;

    logic             tile_full;
    logic             tile_take;
    logic             tile_release;
    logic [3:0]       res_bank_ren;
    logic [3:0][7:0]  res_bank_addr;
    logic [3:0]       bank_men;
    logic [3:0]       bank_wen;
    logic [3:0]       bank_ren;
    logic [3:0][7:0]  bank_addr;
    logic [63:0]      bank_din;
    logic [3:0][63:0] bank_dout;

    logic             pass_start;
    logic             pass_token;
    logic             pred_zero;
    logic             pred_region;
    logic             res_pass_done;
    logic             peak_pass_done;
    logic             val_start;
    logic             val_done;
    logic             out_start;
    logic             out_region;
    logic             out_busy;
    logic             dst_region;

    // Units under test
    kpiv_reset_sync u_core_reset (
        .clk         (clk),
        .reset_n     (rst_n),
        .test_mode   (test_mode),
        .reset_early (reset_early),
        .reset       (reset)
    );

    kpiv_reset_sync u_axi_reset (
        .clk         (axi_clk),
        .reset_n     (axi_rst_n),
        .test_mode   (test_mode),
        .reset_early (axi_reset_early),
        .reset       (axi_reset)
    );

    kpiv_axi_regs u_regs (
        .axi_clk         (axi_clk),
        .axi_reset_early (axi_reset_early),
        .axi_reset       (axi_reset),
        .clk             (clk),
        .reset           (reset),
        .scan_en          (scan_en),
        .s_axi_awaddr    (s_axi_awaddr),
        .s_axi_awvalid   (s_axi_awvalid),
        .s_axi_awready   (s_axi_awready),
        .s_axi_wdata     (s_axi_wdata),
        .s_axi_wstrb     (s_axi_wstrb),
        .s_axi_wvalid    (s_axi_wvalid),
        .s_axi_wready    (s_axi_wready),
        .s_axi_bresp     (s_axi_bresp),
        .s_axi_bvalid    (s_axi_bvalid),
        .s_axi_bready    (s_axi_bready),
        .s_axi_araddr    (s_axi_araddr),
        .s_axi_arvalid   (s_axi_arvalid),
        .s_axi_arready   (s_axi_arready),
        .s_axi_rdata     (s_axi_rdata),
        .s_axi_rresp     (s_axi_rresp),
        .s_axi_rvalid    (s_axi_rvalid),
        .s_axi_rready    (s_axi_rready),
        .cfg_enable      (cfg_enable),
        .cfg_passes      (cfg_passes),
        .cmd_clear       (cmd_clear),
        .axi_in_reset    (axi_in_reset),
        .busy            (busy),
        .field_valid     (field_valid),
        .clear_pending   (clear_pending),
        .pass_index      (pass_index),
        .pair_done       (out_done | test_pair_done | event_pulse[0]),
        .dma_error       (dma_error | test_dma_error | event_pulse[1]),
        .outlier         (outlier | event_pulse[2]),
        .stall_resampler (stall_resampler | event_pulse[3]),
        .stall_plane     (stall_plane | event_pulse[4]),
        .stall_output    (stall_output | event_pulse[5]),
        .irq             (irq)
    );

    kpiv_dma_port u_dma (
        .clk           (clk),
        .reset_early   (reset_early),
        .reset         (reset),
        .scan_en        (scan_en),
        .dma_valid     (dma_valid),
        .dma_addr      (dma_addr),
        .dma_data      (dma_data),
        .dma_last      (dma_last),
        .dma_ready     (dma_ready),
        .tile_full     (tile_full),
        .tile_take     (tile_take),
        .tile_release  (tile_release),
        .dma_error     (dma_error),
        .res_bank_ren  (res_bank_ren),
        .res_bank_addr (res_bank_addr),
        .bank_men      (bank_men),
        .bank_wen      (bank_wen),
        .bank_ren      (bank_ren),
        .bank_addr     (bank_addr),
        .bank_din      (bank_din)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        kpiv_sram_256x64 u_sram (
            .clk  (clk),
            .men  (bank_men[bank]),
            .wen  (bank_wen[bank]),
            .ren  (bank_ren[bank]),
            .addr (bank_addr[bank]),
            .din  (bank_din),
            .dout (bank_dout[bank])
        );
    end

    kpiv_sequencer u_sequencer (
        .clk            (clk),
        .reset          (reset),
        .cfg_enable     (cfg_enable),
        .cfg_passes     (cfg_passes),
        .cmd_clear      (cmd_clear),
        .axi_in_reset   (axi_in_reset),
        .busy           (busy),
        .field_valid    (field_valid),
        .clear_pending  (clear_pending),
        .pass_index     (pass_index),
        .tile_full      (tile_full),
        .tile_take      (tile_take),
        .tile_release   (tile_release),
        .pass_start     (pass_start),
        .pass_token     (pass_token),
        .pred_zero      (pred_zero),
        .pred_region    (pred_region),
        .res_pass_done  (res_pass_done),
        .peak_pass_done (peak_pass_done),
        .val_start      (val_start),
        .val_done       (val_done),
        .out_start      (out_start),
        .out_region     (out_region),
        .out_busy       (out_busy),
        .out_done       (out_done),
        .dst_region     (dst_region)
    );

    localparam int SEQUENCER_PASS_RUN = 2;

    // Results
    int passed = 0;
    int failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL at %0t: %s", $time, what);
        end
    endtask

    // Stand-ins and checkers start once the core logic has been in reset
    bit reset_done = 1'b0;

    always @(posedge clk) begin
        if (reset === 1'b1) begin
            reset_done <= 1'b1;
        end
    end

    // Settings of the stand-ins
    bit check_banks = 0;
    int res_delay_min = 0;
    int res_delay_max = 0;
    int val_delay_max = 0;
    int stream_cycles = 0;

    // Resampler stand-in: reads back the whole tile in the first pass
    typedef logic [63:0] bank_image_t [4][256];
    bank_image_t bank_model;
    int  res_phase = 0;
    int  res_count = 0;
    int  bank_words_checked = 0;
    int  bank_words_wrong = 0;

    always @(posedge clk) begin
        res_pass_done <= 1'b0;
        if (reset !== 1'b0 || !reset_done) begin
            res_phase <= 0;
            res_bank_ren <= 4'b0000;
        end else begin
            case (res_phase)
                0: begin
                    if (pass_start) begin
                        res_count <= 0;
                        if (check_banks && pass_index == 2'd0) begin
                            res_phase <= 1;
                        end else begin
                            res_phase <= 2;
                            res_count <= $urandom_range(res_delay_max, res_delay_min);
                        end
                    end
                end
                1: begin
                    res_bank_ren <= 4'b0000;
                    if (res_count < 256) begin
                        res_bank_ren <= 4'b1111;
                        for (int bank = 0; bank < 4; bank++) begin
                            res_bank_addr[bank] <= 8'(res_count);
                        end
                    end
                    if (res_count >= 2) begin
                        for (int bank = 0; bank < 4; bank++) begin
                            bank_words_checked++;
                            if (bank_dout[bank] !== bank_model[bank][res_count - 2]) begin
                                bank_words_wrong++;
                            end
                        end
                    end
                    res_count <= res_count + 1;
                    if (res_count == 257) begin
                        res_phase <= 0;
                        res_pass_done <= 1'b1;
                    end
                end
                default: begin
                    if (res_count == 0) begin
                        res_phase <= 0;
                        res_pass_done <= 1'b1;
                    end else begin
                        res_count <= res_count - 1;
                    end
                end
            endcase
        end
    end

    // Peak unit stand-in
    bit peak_armed = 0;
    int peak_count = 0;

    always @(posedge clk) begin
        peak_pass_done <= 1'b0;
        if (reset !== 1'b0 || !reset_done) begin
            peak_armed <= 1'b0;
        end else if (res_pass_done) begin
            peak_armed <= 1'b1;
            peak_count <= $urandom_range(20, 0);
        end else if (peak_armed) begin
            if (peak_count == 0) begin
                peak_armed <= 1'b0;
                peak_pass_done <= 1'b1;
            end else begin
                peak_count <= peak_count - 1;
            end
        end
    end

    // Validator stand-in
    bit val_armed = 0;
    int val_count = 0;
    int outliers_sent = 0;
    int val_conflicts = 0;

    always @(posedge clk) begin
        val_done <= 1'b0;
        outlier <= 1'b0;
        if (reset !== 1'b0 || !reset_done) begin
            val_armed <= 1'b0;
        end else if (val_start) begin
            if (out_busy && out_region == dst_region) begin
                val_conflicts++;
            end
            val_armed <= 1'b1;
            val_count <= $urandom_range(val_delay_max, 4);
        end else if (val_armed) begin
            if (val_count == 0) begin
                val_armed <= 1'b0;
                val_done <= 1'b1;
            end else begin
                val_count <= val_count - 1;
                if ($urandom_range(3, 0) == 0) begin
                    outlier <= 1'b1;
                    outliers_sent++;
                end
            end
        end
    end

    // Output stage stand-in
    int  out_count = 0;
    int  out_starts_while_busy = 0;

    always @(posedge clk) begin
        out_done <= 1'b0;
        if (reset !== 1'b0 || !reset_done) begin
            out_busy <= 1'b0;
        end else if (out_start) begin
            if (out_busy) begin
                out_starts_while_busy++;
            end
            out_busy <= 1'b1;
            out_count <= stream_cycles;
        end else if (out_busy) begin
            if (out_count == 0) begin
                out_busy <= 1'b0;
                out_done <= 1'b1;
            end else begin
                out_count <= out_count - 1;
            end
        end
    end

    // Sequencer scoreboard
    bit       model_field_valid = 0;
    bit       model_final_region = 0;
    bit       model_clear = 0;
    bit       in_pair = 0;
    bit       expect_zero = 0;
    bit       expect_pred = 0;
    bit       expect_dst = 0;
    int       expect_passes = 0;
    int       passes_seen = 0;
    int       pairs_started = 0;
    int       pairs_streamed = 0;
    int       zero_passes = 0;
    int       sequence_errors = 0;
    logic [1:0] cfg_passes_before;
    int       interlock_cycles = 0;

    task automatic sequence_check(input bit condition, input string what);
        if (!condition) begin
            sequence_errors++;
            $display("FAIL at %0t: sequencer %s", $time, what);
        end
    endtask

    always @(posedge clk) begin
        if (reset !== 1'b0 || !reset_done) begin
            model_field_valid = 1'b0;
            model_final_region = 1'b0;
            model_clear = 1'b0;
            in_pair = 1'b0;
        end else begin
            if (tile_take) begin
                sequence_check(!in_pair, "tile taken during a pair");
                sequence_check(cfg_enable, "pair started while disabled");
                in_pair = 1'b1;
                expect_zero = !model_field_valid || model_clear;
                model_clear = 1'b0;
                expect_passes = int'(cfg_passes_before) + 1;
                expect_pred = model_final_region;
                expect_dst = !model_final_region;
                passes_seen = 0;
                pairs_started++;
            end

            sequence_check(clear_pending == model_clear, "clear pending");

            if (pass_start) begin
                sequence_check(in_pair, "pass outside a pair");
                if (passes_seen > 0) begin
                    expect_pred = expect_dst;
                    expect_dst = !expect_dst;
                end
                sequence_check(pass_index == 2'(passes_seen), "pass index");
                sequence_check(pred_zero == (passes_seen == 0 ? expect_zero : 1'b0), "pred_zero");
                sequence_check(pred_region == expect_pred, "pred_region");
                sequence_check(dst_region == expect_dst, "dst_region");
                if (pred_zero) begin
                    zero_passes++;
                end
                passes_seen++;
            end

            if (val_start) begin
                sequence_check(passes_seen > 0 && dst_region == expect_dst, "validation region");
            end

            if (tile_release) begin
                sequence_check(passes_seen == expect_passes, "tile released before the last pass");
            end

            if (out_start) begin
                sequence_check(in_pair, "stream outside a pair");
                sequence_check(passes_seen == expect_passes, "pass count");
                sequence_check(out_region == expect_dst, "stream region");
                sequence_check(field_valid, "field valid at the stream start");
                model_final_region = expect_dst;
                model_field_valid = 1'b1;
                in_pair = 1'b0;
                pairs_streamed++;
            end

            if (cmd_clear) begin
                model_clear = 1'b1;
            end

            sequence_check(busy == in_pair, "busy");
            if (int'(u_sequencer.state_q) == SEQUENCER_PASS_RUN && u_sequencer.res_done_q
                    && u_sequencer.peak_done_q && u_sequencer.region_in_stream) begin
                interlock_cycles++;
            end
        end
        cfg_passes_before = cfg_passes;
    end

    // Reset timing checker: no ready or valid output of a domain is high
    // from edge n+3 after the reset input is first sampled low up to edge
    // m+3 after it is first sampled high.
    int core_low_edges = 0;
    int core_high_edges = 0;
    bit core_reset_seen = 0;
    int axi_low_edges = 0;
    int axi_high_edges = 0;
    bit axi_reset_seen = 0;
    int reset_rule_errors = 0;
    int dma_takes_at_reset_edges[8] = '{default: 0};
    bit release_seen = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            core_low_edges++;
            core_high_edges = 0;
            core_reset_seen = 1'b1;
        end else if (core_high_edges < 1000) begin
            core_high_edges++;
            core_low_edges = 0;
        end
        if ((!rst_n && core_low_edges >= 4) || (rst_n && core_reset_seen && core_high_edges <= 4)) begin
            if (reset_done && dma_ready !== 1'b0) begin
                reset_rule_errors++;
                $display("FAIL at %0t: dma_ready high inside the core reset window", $time);
            end
        end
        if (!rst_n && core_low_edges <= 8 && dma_valid && dma_ready) begin
            dma_takes_at_reset_edges[core_low_edges - 1]++;
        end

        // dma_ready follows the tile state
        if (reset_done && dma_ready && (tile_full || u_dma.busy_q)) begin
            reset_rule_errors++;
            $display("FAIL at %0t: dma_ready high while the tile is held", $time);
        end
        if (reset_done && release_seen && !reset && !dma_ready) begin
            reset_rule_errors++;
            $display("FAIL at %0t: dma_ready low in the cycle after the release", $time);
        end
        release_seen = tile_release && !reset;

        // Bank port and tile handshake rules
        if (reset_done && reset === 1'b0) begin
            if ((bank_wen & bank_ren) != 4'b0000 || bank_men != (bank_wen | bank_ren)) begin
                reset_rule_errors++;
                $display("FAIL at %0t: bank enables", $time);
            end
            if ((tile_take && !tile_full) || (tile_release && !u_dma.busy_q)) begin
                reset_rule_errors++;
                $display("FAIL at %0t: tile take or release in the wrong tile state", $time);
            end
        end
    end

    // No pair start is decided after the AXI ready outputs have fallen
    realtime axi_closed_time;
    int      clear_pulses = 0;

    always @(posedge clk) begin
        if (reset_done && cmd_clear === 1'b1) begin
            clear_pulses++;
        end
        if (reset_done && tile_take === 1'b1 && ($realtime - 7.27ns) > axi_closed_time + 0.1ns) begin
            reset_rule_errors++;
            $display("FAIL at %0t: pair started inside the AXI reset window", $time);
        end
    end

    always @(posedge axi_clk) begin
        if (!axi_rst_n && axi_low_edges == 2) begin
            axi_closed_time = $realtime;
        end
        if (axi_rst_n && axi_high_edges >= 4) begin
            axi_closed_time = 1s;
        end
    end

    always @(posedge axi_clk) begin
        if (!axi_rst_n) begin
            axi_low_edges++;
            axi_high_edges = 0;
            axi_reset_seen = 1'b1;
        end else if (axi_high_edges < 1000) begin
            axi_high_edges++;
            axi_low_edges = 0;
        end
        if ((!axi_rst_n && axi_low_edges >= 4) || (axi_rst_n && axi_reset_seen && axi_high_edges <= 4)) begin
            if (s_axi_awready || s_axi_wready || s_axi_bvalid || s_axi_arready || s_axi_rvalid) begin
                reset_rule_errors++;
                $display("FAIL at %0t: AXI ready or valid high inside the AXI reset window", $time);
            end
        end
    end

    // AXI master
    task automatic axi_idle();
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_rready = 1'b1;
        s_axi_awaddr = 8'd0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_araddr = 8'd0;
    endtask

    int write_take_time = 0;
    int read_take_time = 0;

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe);
        s_axi_awaddr = address;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do begin
            @(posedge axi_clk);
        end while (!s_axi_awready);
        write_take_time = int'($time);
        check(s_axi_wready, "wready with awready");
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        do begin
            @(posedge axi_clk);
        end while (!(s_axi_bvalid && s_axi_bready));
        check(s_axi_bresp == 2'b00, "write response OKAY");
        #1;
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do begin
            @(posedge axi_clk);
        end while (!s_axi_arready);
        read_take_time = int'($time);
        #1;
        s_axi_arvalid = 1'b0;
        do begin
            @(posedge axi_clk);
        end while (!(s_axi_rvalid && s_axi_rready));
        data = s_axi_rdata;
        check(s_axi_rresp == 2'b00, "read response OKAY");
        #1;
    endtask

    // OUTLIER (IRQ_STATUS bit 3) follows the validator's replaced vectors,
    // which this bench does not model, so only bits 0 to 2 are compared there
    task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        axi_read(address, data);
        if (address == 8'h10)
            data[3] = expected[3];
        check(data === expected, $sformatf("%s: read 0x%08x, expected 0x%08x", what, data, expected));
    endtask

    task automatic axi_sync();
        @(posedge axi_clk);
        #1;
    endtask

    // Register offsets
    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] CTRL = 8'h04;
    localparam logic [7:0] COMMAND = 8'h08;
    localparam logic [7:0] STATUS = 8'h0C;
    localparam logic [7:0] IRQ_STATUS = 8'h10;
    localparam logic [7:0] IRQ_ENABLE = 8'h14;
    localparam logic [7:0] PAIR_COUNT = 8'h18;
    localparam logic [7:0] OUTLIER_COUNT = 8'h1C;
    localparam logic [7:0] STALL_RESAMPLER = 8'h20;
    localparam logic [7:0] STALL_PLANE = 8'h24;
    localparam logic [7:0] STALL_OUTPUT = 8'h28;

    // DMA master
    int beats_taken = 0;

    task automatic dma_idle();
        dma_valid = 1'b0;
        dma_last = 1'b0;
        dma_addr = 10'd0;
        dma_data = 64'd0;
    endtask

    task automatic dma_beat(input logic [9:0] address, input logic [63:0] data, input bit last);
        dma_addr = address;
        dma_data = data;
        dma_last = last;
        dma_valid = 1'b1;
        do begin
            @(posedge clk);
        end while (!dma_ready);
        bank_model[{address[9], address[3]}][{address[8:4], address[2:0]}] = data;
        beats_taken++;
        #1;
        dma_valid = 1'b0;
        dma_last = 1'b0;
    endtask

    // Sends a pair of the given beat count in random address order and
    // checks dma_ready and dma_error right after the beat with dma_last.
    task automatic send_pair(input int beats);
        int order[1024];
        int swap;
        int position;
        for (int word = 0; word < 1024; word++) begin
            order[word] = word;
        end
        for (int word = 1023; word > 0; word--) begin
            position = $urandom_range(word, 0);
            swap = order[word];
            order[word] = order[position];
            order[position] = swap;
        end
        for (int beat = 0; beat < beats; beat++) begin
            if ($urandom_range(5, 0) == 0) begin
                repeat ($urandom_range(3, 1)) @(posedge clk);
                #1;
            end
            dma_beat(10'(order[beat % 1024]), {$urandom, $urandom}, beat == beats - 1);
        end
        @(posedge clk);
        check(dma_ready == (beats != 1024), $sformatf("dma_ready after a pair of %0d beats", beats));
        check(dma_error == (beats != 1024), $sformatf("dma_error after a pair of %0d beats", beats));
        #1;
    endtask

    task automatic wait_streamed(input int count);
        int cycles;
        cycles = 0;
        while (pairs_streamed < count && cycles < 200000) begin
            @(posedge clk);
            cycles++;
        end
        check(pairs_streamed >= count, $sformatf("%0d pairs streamed", count));
        // Let the stand-in stream finish
        while (out_busy && cycles < 400000) begin
            @(posedge clk);
            cycles++;
        end
        #1;
    endtask

    task automatic wait_pass(input int pass);
        int cycles;
        cycles = 0;
        while (!(busy && pass_index == 2'(pass) && int'(u_sequencer.state_q) == SEQUENCER_PASS_RUN) && cycles < 200000) begin
            @(posedge clk);
            cycles++;
        end
        #1;
    endtask

    // Stall flag stimulus
    int stall_counts[3] = '{default: 0};
    bit stall_drive = 0;

    always @(posedge clk) begin
        stall_resampler <= 1'b0;
        stall_plane <= 1'b0;
        stall_output <= 1'b0;
        if (stall_drive) begin
            stall_resampler <= $urandom_range(1, 0) == 1;
            stall_plane <= $urandom_range(3, 0) == 1;
            stall_output <= $urandom_range(2, 0) == 1;
        end
        if (!reset) begin
            stall_counts[0] += int'(stall_resampler);
            stall_counts[1] += int'(stall_plane);
            stall_counts[2] += int'(stall_output);
        end else begin
            stall_counts = '{0, 0, 0};
        end
    end

    // Counter inputs in the order pair_done, dma_error, outlier and the
    // stall causes resampler, plane and output
    localparam int EVENTS = 6;

    // Event stimulus: pulses at random cycles until each input has had the
    // asked total
    int pulses_asked[EVENTS] = '{default: 0};
    int pulses_given[EVENTS] = '{default: 0};

    always @(posedge clk) begin
        for (int index = 0; index < EVENTS; index++) begin
            event_pulse[index] <= 1'b0;
            if (pulses_given[index] < pulses_asked[index] && $urandom_range(1, 0) == 1) begin
                event_pulse[index] <= 1'b1;
                pulses_given[index] <= pulses_given[index] + 1;
            end
        end
    end

    // Reference counts of the inputs as the register block sees them
    logic [31:0] event_count[EVENTS] = '{default: 32'd0};
    logic [EVENTS-1:0] event_inputs;

    assign event_inputs = {u_regs.stall_output, u_regs.stall_plane, u_regs.stall_resampler,
                           u_regs.outlier, u_regs.dma_error, u_regs.pair_done};

    always @(posedge clk) begin
        for (int index = 0; index < EVENTS; index++) begin
            if (reset !== 1'b0) begin
                event_count[index] <= 32'd0;
            end else if (event_inputs[index] === 1'b1) begin
                event_count[index] <= event_count[index] + 32'd1;
            end
        end
    end

    // Reads the five counter words and compares every bit
    task automatic counter_words_match(input string what, output bit match);
        logic [7:0]  address[5] = '{PAIR_COUNT, OUTLIER_COUNT, STALL_RESAMPLER, STALL_PLANE, STALL_OUTPUT};
        string       name[5] = '{"PAIR_COUNT", "OUTLIER_COUNT", "STALL_RESAMPLER", "STALL_PLANE", "STALL_OUTPUT"};
        logic [31:0] expected[5];
        logic [31:0] word_data;
        expected = '{{event_count[1][15:0], event_count[0][15:0]}, event_count[2], event_count[3], event_count[4],
                     event_count[5]};
        match = 1'b1;
        for (int word = 0; word < 5; word++) begin
            axi_read(address[word], word_data);
            check(word_data === expected[word], $sformatf("%s at %s: read 0x%08x, expected 0x%08x", name[word], what,
                                                          word_data, expected[word]));
            if (word_data !== expected[word]) begin
                match = 1'b0;
                return;
            end
        end
    endtask

    // Test sequence
    logic [31:0] data;
    logic [31:0] read_back;
    int          time_write = 0;
    int          time_read = 0;
    int          pairs_before = 0;
    int          starts_before = 0;
    int          test_pulses = 0;
    int          zero_before = 0;
    int          dropped_before = 0;
    bit          hold_case = 0;

    initial begin
        test_mode = 1'b0;
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        check_banks = 1'b1;
        res_delay_max = 60;
        val_delay_max = 40;
        stream_cycles = 60;
        stall_drive = 1'b0;
        test_pair_done = 1'b0;
        test_dma_error = 1'b0;
        axi_closed_time = 1s;
        res_delay_min = 0;
        axi_idle();
        dma_idle();
        repeat (6) @(posedge axi_clk);
        #1;
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        repeat (6) @(posedge axi_clk);
        #1;

        // No control output is unknown after the resets
        check(!$isunknown({dma_ready, tile_full, tile_take, tile_release, dma_error, bank_men, bank_wen, bank_ren}),
              "DMA port control outputs known after reset");
        check(!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                           s_axi_rresp, s_axi_rdata, irq, cfg_enable, cfg_passes, cmd_clear, axi_in_reset}),
              "register block outputs known after reset");
        check(!$isunknown({busy, field_valid, clear_pending, pass_index, pass_start, pass_token, pred_zero, pred_region,
                           val_start, out_start, out_region, dst_region}),
              "sequencer outputs known after reset");

        // Reset values and the register map
        expect_read(ID, 32'h4B504956, "ID");
        expect_read(CTRL, 32'h20, "CTRL reset");
        expect_read(COMMAND, 32'h0, "COMMAND reads 0");
        expect_read(STATUS, 32'h0, "STATUS reset");
        expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
        expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
        expect_read(PAIR_COUNT, 32'h0, "PAIR_COUNT reset");
        expect_read(OUTLIER_COUNT, 32'h0, "OUTLIER_COUNT reset");
        expect_read(STALL_RESAMPLER, 32'h0, "STALL_RESAMPLER reset");
        expect_read(STALL_PLANE, 32'h0, "STALL_PLANE reset");
        expect_read(STALL_OUTPUT, 32'h0, "STALL_OUTPUT reset");
        expect_read(8'h2C, 32'h0, "unlisted 0x2C");
        expect_read(8'hFC, 32'h0, "unlisted 0xFC");
        expect_read(8'h0B, 32'h0, "COMMAND reads 0 through an unaligned address");
        check(irq == 1'b0, "irq low after reset");

        // Byte strobes and read-only registers
        axi_write(CTRL, 32'hFFFF_FFFF, 4'b1110);
        expect_read(CTRL, 32'h20, "CTRL with byte 0 off");
        axi_write(CTRL, 32'hFFFF_FFFF, 4'b0001);
        expect_read(CTRL, 32'h31, "CTRL with byte 0 on");
        check(cfg_enable == 1'b1 && cfg_passes == 2'd3, "configuration outputs");
        axi_write(8'h05, 32'h0000_0010, 4'b1111);
        expect_read(CTRL, 32'h10, "CTRL through an unaligned address");
        axi_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
        expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE with byte 0 off");
        axi_write(IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001);
        expect_read(IRQ_ENABLE, 32'hF, "IRQ_ENABLE with byte 0 on");
        axi_write(IRQ_ENABLE, 32'h0, 4'b1111);
        axi_write(ID, 32'h1234_5678, 4'b1111);
        expect_read(ID, 32'h4B504956, "ID ignores writes");
        axi_write(STATUS, 32'hFFFF_FFFF, 4'b1111);
        axi_write(PAIR_COUNT, 32'hFFFF_FFFF, 4'b1111);
        axi_write(8'h30, 32'hFFFF_FFFF, 4'b1111);
        expect_read(STATUS, 32'h0, "STATUS ignores writes");
        expect_read(PAIR_COUNT, 32'h0, "PAIR_COUNT ignores writes");
        expect_read(8'h30, 32'h0, "unlisted address ignores writes");
        axi_write(COMMAND, 32'hFFFF_FFFE, 4'b1111);
        axi_write(COMMAND, 32'hFFFF_FFFF, 4'b1110);
        repeat (2) axi_sync();
        expect_read(STATUS, 32'h0, "COMMAND without CLEAR in an enabled byte");

        // Read and write of one register at the same edge
        axi_write(CTRL, 32'h20, 4'b1111);
        fork
            axi_write(CTRL, 32'h11, 4'b1111);
            axi_read(CTRL, read_back);
        join
        check(write_take_time == read_take_time, "CTRL write and read taken at the same edge");
        check(read_back == 32'h20, "read at the write's edge returns the old CTRL");
        expect_read(CTRL, 32'h11, "CTRL after the write");
        fork
            axi_write(IRQ_ENABLE, 32'h5, 4'b0001);
            axi_read(IRQ_ENABLE, read_back);
        join
        check(write_take_time == read_take_time && read_back == 32'h0, "old IRQ_ENABLE at the write's edge");
        fork
            axi_write(CTRL, 32'h20, 4'b0001);
            axi_read(STATUS, read_back);
        join
        check(write_take_time == read_take_time && read_back == 32'h0, "write and read of two registers at one edge");
        axi_write(IRQ_ENABLE, 32'h0, 4'b0001);

        // Response back-pressure
        s_axi_bready = 1'b0;
        s_axi_awaddr = CTRL;
        s_axi_wdata = 32'h21;
        s_axi_wstrb = 4'b0001;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do begin
            @(posedge axi_clk);
        end while (!s_axi_awready);
        #1;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = 32'h31;
        repeat (5) begin
            @(posedge axi_clk);
            check(s_axi_bvalid && !s_axi_awready, "bvalid held and no second write taken");
        end
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        axi_sync();
        s_axi_rready = 1'b0;
        s_axi_araddr = CTRL;
        s_axi_arvalid = 1'b1;
        do begin
            @(posedge axi_clk);
        end while (!s_axi_arready);
        #1;
        s_axi_arvalid = 1'b0;
        repeat (4) begin
            @(posedge axi_clk);
            check(s_axi_rvalid && s_axi_rdata == 32'h21, "rvalid and rdata held");
        end
        #1;
        s_axi_rready = 1'b1;
        axi_sync();
        axi_sync();

        // DMA: one full pair, one pass, bank contents read back
        axi_write(CTRL, 32'h01, 4'b0001);
        send_pair(1024);
        wait_streamed(1);
        check(bank_words_checked == 1024 && bank_words_wrong == 0,
              $sformatf("bank contents: %0d words checked, %0d wrong", bank_words_checked, bank_words_wrong));
        expect_read(STATUS, 32'h2, "STATUS after the first pair");
        expect_read(IRQ_STATUS, 32'h1, "PAIR_DONE after the first pair");
        expect_read(PAIR_COUNT, 32'h0000_0001, "one pair streamed");
        check(zero_passes == 1, "first pair starts from a zero field");

        // DMA: dma_ready falls at the last beat and a beat of the next pair waits
        axi_write(CTRL, 32'h00, 4'b0001);
        send_pair(1024);
        dma_addr = 10'd5;
        dma_data = 64'd5;
        dma_valid = 1'b1;
        repeat (40) begin
            @(posedge clk);
            check(!dma_ready && tile_full, "next pair's beat waits while the tile is full");
        end
        #1;
        pairs_before = pairs_streamed;
        starts_before = pairs_started;
        axi_write(CTRL, 32'h21, 4'b0001);
        do begin
            @(posedge clk);
        end while (!dma_ready);
        check(pairs_started == starts_before + 1, "waiting beat taken once the waiting pair is released");
        bank_model[0][5] = 64'd5;
        #1;
        dma_valid = 1'b0;
        // Complete that pair with the other 1023 beats
        for (int word = 0; word < 1024; word++) begin
            if (word != 5) begin
                dma_beat(10'(word), {$urandom, $urandom}, word == 1023);
            end
        end
        wait_streamed(pairs_before + 2);
        check(bank_words_wrong == 0, "bank contents after the waiting beat");

        // DMA: short and long pairs are dropped and the banks stay free
        dropped_before = 0;
        axi_write(IRQ_ENABLE, 32'h2, 4'b0001);
        send_pair(1000);
        expect_read(IRQ_STATUS, 32'h3, "DMA_ERROR after a short pair");
        expect_read(PAIR_COUNT, 32'h0001_0003, "one pair dropped");
        check(irq == 1'b1, "irq for DMA_ERROR");
        send_pair(1030);
        expect_read(PAIR_COUNT, 32'h0002_0003, "two pairs dropped");
        send_pair(1);
        expect_read(PAIR_COUNT, 32'h0003_0003, "a single beat with dma_last is dropped");
        send_pair(1024);
        wait_streamed(4);
        expect_read(PAIR_COUNT, 32'h0003_0004, "a full pair after the dropped ones");
        check(bank_words_wrong == 0, "bank contents after dropped pairs");

        // W1C with byte strobes, and irq
        axi_write(IRQ_STATUS, 32'h3, 4'b1110);
        expect_read(IRQ_STATUS, 32'h3, "W1C with byte 0 off");
        axi_write(IRQ_STATUS, 32'h2, 4'b0001);
        expect_read(IRQ_STATUS, 32'h1, "W1C of DMA_ERROR alone");
        repeat (2) axi_sync();
        check(irq == 1'b0, "irq low once DMA_ERROR is cleared");
        axi_write(IRQ_ENABLE, 32'h1, 4'b0001);
        repeat (2) axi_sync();
        check(irq == 1'b1, "irq for PAIR_DONE");
        fork
            axi_write(IRQ_STATUS, 32'h1, 4'b0001);
            axi_read(IRQ_STATUS, read_back);
        join
        check((read_back & 32'hFFFF_FFF7) == 32'h1, "IRQ_STATUS read at the W1C edge returns the old value");
        expect_read(IRQ_STATUS, 32'h0, "W1C of PAIR_DONE");
        repeat (2) axi_sync();
        check(irq == 1'b0, "irq low after W1C");

        // Core event and W1C at the same edge. The clear reaches the core
        // at the clk edge after the write's edge, the third clk edge after
        // awready rises, so an event there must leave the bit set.
        for (int event_edge = 1; event_edge <= 5; event_edge++) begin
            test_pair_done = 1'b1;
            test_pulses++;
            @(posedge clk);
            #1;
            test_pair_done = 1'b0;
            s_axi_awaddr = IRQ_STATUS;
            s_axi_wdata = 32'h1;
            s_axi_wstrb = 4'b0001;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            do begin
                @(posedge axi_clk);
                #1;
            end while (!s_axi_awready);
            fork
                begin
                    @(posedge axi_clk);
                    #1;
                    s_axi_awvalid = 1'b0;
                    s_axi_wvalid = 1'b0;
                end
                begin
                    repeat (event_edge - 1) @(posedge clk);
                    #1;
                    test_pair_done = 1'b1;
                    test_pulses++;
                    @(posedge clk);
                    if (event_edge == 3) begin
                        check(u_regs.pair_done_clear, "event and W1C meet at one clk edge");
                    end
                    #1;
                    test_pair_done = 1'b0;
                end
            join
            repeat (3) axi_sync();
            expect_read(IRQ_STATUS, {31'd0, event_edge >= 3},
                        $sformatf("PAIR_DONE with the event at clk edge %0d after awready", event_edge));
        end
        axi_write(IRQ_STATUS, 32'h1, 4'b0001);

        // Pass counts 1 to 4, with a STATUS.PASS read inside each pass
        for (int passes = 0; passes < 4; passes++) begin
            pairs_before = pairs_streamed;
            res_delay_min = 200;
            res_delay_max = 400;
            axi_write(CTRL, 32'h1 | (passes << 4), 4'b0001);
            fork
                send_pair(1024);
                begin
                    for (int pass = 0; pass <= passes; pass++) begin
                        wait_pass(pass);
                        expect_read(STATUS, 32'h3 | (pass << 4), $sformatf("STATUS in pass %0d of %0d", pass + 1, passes + 1));
                    end
                end
            join
            wait_streamed(pairs_before + 1);
        end
        res_delay_min = 0;
        res_delay_max = 60;
        check(sequence_errors == 0, "sequencer scoreboard over pass counts 1 to 4");

        // Clear while idle, then a second clear while one is pending
        zero_before = zero_passes;
        axi_write(CTRL, 32'h11, 4'b0001);
        axi_write(COMMAND, 32'h1, 4'b0001);
        repeat (2) axi_sync();
        expect_read(STATUS, 32'h6, "CLEAR_PENDING while idle");
        axi_write(COMMAND, 32'h1, 4'b0001);
        repeat (2) axi_sync();
        expect_read(STATUS, 32'h6, "second CLEAR");
        pairs_before = pairs_streamed;
        send_pair(1024);
        wait_streamed(pairs_before + 1);
        check(zero_passes == zero_before + 1, "pending clear applies to the next pair's pass 1 only");
        expect_read(STATUS, 32'h2, "clear consumed");
        send_pair(1024);
        wait_streamed(pairs_before + 2);
        check(zero_passes == zero_before + 1, "second clear had no further effect");

        // Clear in each pass of a running pair
        axi_write(CTRL, 32'h31, 4'b0001);
        res_delay_min = 200;
        res_delay_max = 300;
        for (int pass = 0; pass < 4; pass++) begin
            zero_before = zero_passes;
            pairs_before = pairs_streamed;
            fork
                send_pair(1024);
                begin
                    wait_pass(pass);
                    axi_write(COMMAND, 32'h1, 4'b0001);
                    repeat (2) axi_sync();
                    expect_read(STATUS, 32'h7 | (pass << 4), $sformatf("CLEAR_PENDING in pass %0d", pass + 1));
                end
            join
            wait_streamed(pairs_before + 1);
            check(zero_passes == zero_before, $sformatf("clear in pass %0d leaves the running pair", pass + 1));
            expect_read(STATUS, 32'h6, "FIELD_VALID set and the clear still pending");
            send_pair(1024);
            wait_streamed(pairs_before + 2);
            check(zero_passes == zero_before + 1, "the next pair starts from a zero field");
        end
        res_delay_min = 0;
        res_delay_max = 60;

        // CLEAR that reaches the sequencer at the edge where a pair starts:
        // that pair takes it and no clear stays pending. The clear reaches
        // the sequencer two clk edges after the COMMAND's AXI edge, and the
        // start follows the dma_last edge by one.
        axi_write(CTRL, 32'h01, 4'b0001);
        zero_before = zero_passes;
        pairs_before = pairs_streamed;
        for (int word = 0; word < 1023; word++) begin
            dma_beat(10'(word), {$urandom, $urandom}, 1'b0);
        end
        s_axi_awaddr = COMMAND;
        s_axi_wdata = 32'h1;
        s_axi_wstrb = 4'b0001;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        do begin
            @(posedge axi_clk);
        end while (!s_axi_awready);
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        dma_beat(10'd1023, {$urandom, $urandom}, 1'b1);
        @(posedge clk);
        check(u_sequencer.pair_start && cmd_clear, "CLEAR and pair start at one edge");
        #1;
        wait_streamed(pairs_before + 1);
        check(zero_passes == zero_before + 1, "the starting pair takes the CLEAR");
        expect_read(STATUS, 32'h2, "no CLEAR left pending");

        // CTRL written while a pair runs
        axi_write(CTRL, 32'h11, 4'b0001);
        pairs_before = pairs_streamed;
        fork
            send_pair(1024);
            begin
                wait_pass(0);
                axi_write(CTRL, 32'h30, 4'b0001);
            end
        join
        wait_streamed(pairs_before + 1);
        send_pair(1024);
        repeat (3000) @(posedge clk);
        check(tile_full && !busy && pairs_streamed == pairs_before + 1, "no pair starts while disabled");
        axi_write(CTRL, 32'h31, 4'b0001);
        wait_streamed(pairs_before + 2);
        check(sequence_errors == 0, "sequencer scoreboard after CTRL changes");

        // Output busy interlock: long streams against short passes
        stream_cycles = 3000;
        res_delay_max = 20;
        check_banks = 1'b0;
        interlock_cycles = 0;
        axi_write(CTRL, 32'h11, 4'b0001);
        pairs_before = pairs_streamed;
        for (int pair = 0; pair < 3; pair++) begin
            send_pair(1024);
        end
        wait_streamed(pairs_before + 3);
        axi_write(CTRL, 32'h01, 4'b0001);
        for (int pair = 0; pair < 3; pair++) begin
            send_pair(1024);
        end
        wait_streamed(pairs_before + 6);
        check(interlock_cycles > 0, $sformatf("validation waited for the stream (%0d cycles)", interlock_cycles));
        check(val_conflicts == 0, "no validation into the region being streamed");
        check(out_starts_while_busy == 0, "no stream start while the output is busy");
        stream_cycles = 60;
        check_banks = 1'b1;

        // Counters
        stall_drive = 1'b1;
        repeat (500) @(posedge clk);
        stall_drive = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        expect_read(STALL_RESAMPLER, stall_counts[0], "STALL_RESAMPLER");
        expect_read(STALL_PLANE, stall_counts[1], "STALL_PLANE");
        expect_read(STALL_OUTPUT, stall_counts[2], "STALL_OUTPUT");
        expect_read(OUTLIER_COUNT, outliers_sent, "OUTLIER_COUNT");
        expect_read(PAIR_COUNT, {16'd3, 16'(pairs_streamed + test_pulses)}, "PAIR_COUNT");

        // Core reset in the middle of a tile, beats offered at every edge
        axi_write(IRQ_ENABLE, 32'h7, 4'b0001);
        axi_write(CTRL, 32'h11, 4'b0001);
        for (int word = 0; word < 500; word++) begin
            dma_beat(10'(word), {$urandom, $urandom}, 1'b0);
        end
        dma_addr = 10'd500;
        dma_valid = 1'b1;
        @(posedge clk);
        #1;
        rst_n = 1'b0;
        dma_takes_at_reset_edges = '{default: 0};
        repeat (8) @(posedge clk);
        #1;
        check(dma_takes_at_reset_edges[0] == 1 && dma_takes_at_reset_edges[1] == 1 && dma_takes_at_reset_edges[2] == 1,
              "beats taken at edges n to n+2");
        check(dma_takes_at_reset_edges[3] == 0 && dma_takes_at_reset_edges[4] == 0, "no beat taken from edge n+3");
        dma_valid = 1'b0;
        repeat (2) axi_sync();
        expect_read(STATUS, 32'h8, "CORE_RESET during the core reset");
        expect_read(CTRL, 32'h11, "CTRL kept through the core reset");
        expect_read(IRQ_ENABLE, 32'h7, "IRQ_ENABLE kept through the core reset");
        expect_read(PAIR_COUNT, 32'h0, "counters cleared by the core reset");
        axi_write(COMMAND, 32'h1, 4'b0001);
        expect_read(IRQ_STATUS, 32'h4, "COMMAND_LOST set by a COMMAND in core reset");
        // Beat offered from before the release: taken at edge m+4
        dma_addr = 10'd0;
        dma_valid = 1'b1;
        dma_last = 1'b0;
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        for (int edge_index = 0; edge_index <= 4; edge_index++) begin
            @(posedge clk);
            check(dma_ready == (edge_index == 4), $sformatf("dma_ready at edge m+%0d after the core reset", edge_index));
        end
        bank_model[0][0] = dma_data;
        #1;
        dma_valid = 1'b0;
        for (int word = 1; word < 1024; word++) begin
            dma_beat(10'(word), {$urandom, $urandom}, word == 1023);
        end
        @(posedge clk);
        check(!dma_error, "the pair after a mid-tile reset is complete");
        #1;
        zero_before = zero_passes;
        wait_streamed(pairs_streamed + 1);
        check(zero_passes == zero_before + 1, "the pair after a core reset starts from a zero field");
        check(bank_words_wrong == 0, "bank contents after the core reset");
        expect_read(IRQ_STATUS, 32'h5, "COMMAND_LOST kept, PAIR_DONE set");
        check(irq, "irq with COMMAND_LOST and PAIR_DONE");
        axi_write(IRQ_STATUS, 32'h4, 4'b0001);
        expect_read(IRQ_STATUS, 32'h1, "W1C of COMMAND_LOST");

        // Core reset in pass 2 abandons the pair
        axi_write(CTRL, 32'h21, 4'b0001);
        pairs_before = pairs_streamed;
        send_pair(1024);
        wait_pass(1);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        #1;
        check(!busy && !field_valid && dma_ready && !tile_full, "core reset abandons the pair");
        check(pairs_streamed == pairs_before, "abandoned pair not streamed");
        zero_before = zero_passes;
        send_pair(1024);
        wait_streamed(pairs_before + 1);
        check(zero_passes == zero_before + 1, "zero field after the abandoned pair");

        // COMMAND right after the core reset and a few cycles later. The
        // AXI side sees the core out of reset two AXI edges late, so the
        // first is reported lost although the core logic already runs.
        for (int delay = 0; delay <= 8; delay += 8) begin
            rst_n = 1'b0;
            repeat (6) @(posedge clk);
            #1;
            rst_n = 1'b1;
            // Valid from the edge at which reset falls, so the write is taken
            // at the second AXI edge after the core logic is released
            do begin
                @(posedge clk);
            end while (u_core_reset.sync_second_q !== 1'b0);
            repeat (delay) @(posedge clk);
            #1;
            clear_pulses = 0;
            axi_write(COMMAND, 32'h1, 4'b0001);
            repeat (2) axi_sync();
            axi_read(STATUS, read_back);
            axi_read(IRQ_STATUS, data);
            if (delay == 0) begin
                check(data[2] && !read_back[2] && clear_pulses == 0, "COMMAND in the CORE_RESET lag dropped and reported");
            end else begin
                check(!data[2] && read_back[2] && clear_pulses == 1, "COMMAND after the CORE_RESET lag applied");
            end
            axi_write(IRQ_STATUS, 32'h7, 4'b0001);
        end
        // Consume the clear so that the scoreboard starts afresh
        send_pair(1024);
        wait_streamed(pairs_streamed + 1);

        // AXI reset alone in mid-access, with a pair running. Every command
        // toggle is 1 first, so that a command made up by the toggles'
        // reset would show.
        axi_write(CTRL, 32'h21, 4'b0001);
        axi_write(IRQ_ENABLE, 32'h1, 4'b0001);
        if (!u_regs.clear_toggle_q) begin
            axi_write(COMMAND, 32'h1, 4'b0001);
        end
        axi_write(IRQ_STATUS, {30'd0, ~u_regs.status_clear_toggle_q}, 4'b0001);
        check(u_regs.clear_toggle_q && u_regs.status_clear_toggle_q == 2'b11, "command toggles at 1");
        pairs_before = pairs_streamed;
        send_pair(1024);
        wait_pass(0);
        test_pair_done = 1'b1;
        test_dma_error = 1'b1;
        @(posedge clk);
        #1;
        test_pair_done = 1'b0;
        test_dma_error = 1'b0;
        repeat (2) axi_sync();
        starts_before = clear_pulses;
        s_axi_awaddr = IRQ_ENABLE;
        s_axi_wdata = 32'h7;
        s_axi_wstrb = 4'b0001;
        s_axi_awvalid = 1'b1;
        s_axi_wvalid = 1'b1;
        s_axi_araddr = CTRL;
        s_axi_arvalid = 1'b1;
        axi_rst_n = 1'b0;
        repeat (5) @(posedge axi_clk);
        #1;
        axi_idle();
        axi_rst_n = 1'b1;
        repeat (5) @(posedge axi_clk);
        #1;
        wait_streamed(pairs_before + 1);
        check(sequence_errors == 0, "pair running through the AXI reset finishes with its passes");
        expect_read(CTRL, 32'h20, "CTRL after the AXI reset");
        expect_read(IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the AXI reset");
        expect_read(IRQ_STATUS, 32'h3, "core-side IRQ_STATUS kept through the AXI reset");
        check(clear_pulses == starts_before, "no CLEAR made up by the AXI reset");
        axi_write(IRQ_STATUS, 32'h2, 4'b0001);
        expect_read(STATUS, 32'h2, "FIELD_VALID kept through the AXI reset");
        send_pair(1024);
        repeat (2000) @(posedge clk);
        check(!busy && tile_full, "no pair starts before ENABLE is written again");
        axi_write(CTRL, 32'h01, 4'b0001);
        wait_streamed(pairs_before + 2);

        // AXI reset asserted in the dma_last cycle: the pair starts before
        // the reset reaches CTRL and runs with the passes it latched
        axi_write(CTRL, 32'h11, 4'b0001);
        pairs_before = pairs_streamed;
        for (int word = 0; word < 1023; word++) begin
            dma_beat(10'(word), {$urandom, $urandom}, 1'b0);
        end
        dma_addr = 10'd1023;
        dma_data = {$urandom, $urandom};
        dma_last = 1'b1;
        dma_valid = 1'b1;
        axi_rst_n = 1'b0;
        do begin
            @(posedge clk);
        end while (!dma_ready);
        bank_model[3][255] = dma_data;
        #1;
        dma_idle();
        repeat (6) @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b1;
        repeat (6) @(posedge axi_clk);
        #1;
        wait_streamed(pairs_before + 1);
        check(sequence_errors == 0, "pair started at the AXI reset runs its latched two passes");

        // dma_last a few cycles into the AXI reset: no start until enabled
        axi_write(CTRL, 32'h11, 4'b0001);
        pairs_before = pairs_streamed;
        starts_before = pairs_started;
        for (int word = 0; word < 1023; word++) begin
            dma_beat(10'(word), {$urandom, $urandom}, 1'b0);
        end
        axi_rst_n = 1'b0;
        repeat (4) @(posedge axi_clk);
        #1;
        dma_beat(10'd1023, {$urandom, $urandom}, 1'b1);
        repeat (6) @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b1;
        repeat (6) @(posedge axi_clk);
        #1;
        check(tile_full && !busy && pairs_started == starts_before, "no start during or after the AXI reset");
        axi_write(CTRL, 32'h31, 4'b0001);
        wait_streamed(pairs_before + 1);
        check(sequence_errors == 0, "pair after the AXI reset runs the passes written after it");

        // dma_last at each clk edge around the AXI reset assertion: a pair
        // starts only if the start was decided before the AXI ports closed
        for (int offset = 0; offset < 10; offset++) begin
            axi_write(CTRL, 32'h01, 4'b0001);
            pairs_before = pairs_streamed;
            starts_before = pairs_started;
            for (int word = 0; word < 1023; word++) begin
                dma_beat(10'(word), {$urandom, $urandom}, 1'b0);
            end
            axi_sync();
            axi_rst_n = 1'b0;
            repeat (offset) @(posedge clk);
            #1;
            dma_beat(10'd1023, {$urandom, $urandom}, 1'b1);
            repeat (8) @(posedge axi_clk);
            #1;
            axi_rst_n = 1'b1;
            repeat (6) @(posedge axi_clk);
            #1;
            $display("NOTE: dma_last %0d clk cycles after axi_rst_n fell: pair %s", offset,
                     pairs_started > starts_before ? "started" : "waits for ENABLE");
            if (pairs_started == starts_before) begin
                axi_write(CTRL, 32'h01, 4'b0001);
            end
            wait_streamed(pairs_before + 1);
        end
        check(sequence_errors == 0, "pairs around the AXI reset");

        // AXI transfers offered at every edge around the AXI reset
        for (int phase = 0; phase < 3; phase++) begin
            axi_write(CTRL, 32'h00, 4'b0001);
            s_axi_awaddr = CTRL;
            s_axi_wdata = 32'h11;
            s_axi_wstrb = 4'b0001;
            s_axi_awvalid = 1'b1;
            s_axi_wvalid = 1'b1;
            s_axi_araddr = ID;
            s_axi_arvalid = 1'b1;
            repeat (4 + phase) @(posedge axi_clk);
            #1;
            axi_rst_n = 1'b0;
            repeat (6) @(posedge axi_clk);
            #1;
            axi_rst_n = 1'b1;
            // Offered through the release: the first write is taken at edge m+4
            for (int edge_index = 0; edge_index < 6; edge_index++) begin
                @(posedge axi_clk);
                if (edge_index < 4) begin
                    check(!s_axi_awready && !s_axi_arready, $sformatf("no AXI ready at edge m+%0d", edge_index));
                end
                if (edge_index == 3) begin
                    check(!u_regs.enable_q && u_regs.passes_q == 2'd2, "write before the AXI reset discarded");
                end else if (edge_index == 4) begin
                    check(s_axi_awready && s_axi_arready, "AXI ready at edge m+4");
                end
            end
            #1;
            axi_idle();
            repeat (3) axi_sync();
            expect_read(CTRL, 32'h11, "write taken in the first cycle after the AXI reset");
        end
        axi_write(CTRL, 32'h20, 4'b0001);

        // Every counter through bits 7, 8, 15 and 16, from a core reset. The
        // inputs count apart by one so that a swapped word shows.
        rst_n = 1'b0;
        repeat (8) @(posedge clk);
        #1;
        rst_n = 1'b1;
        while (reset !== 1'b0) begin
            @(posedge clk);
        end
        repeat (2) @(posedge clk);
        #1;
        begin : counter_bits
            int totals[6];
            bit match;
            totals = '{0, 1, 129, 300, 32900, 65600};
            foreach (totals[step]) begin
                for (int index = 0; index < EVENTS; index++) begin
                    pulses_asked[index] = totals[step] == 0 ? 0 : totals[step] + index;
                end
                while (pulses_given != pulses_asked) begin
                    @(posedge clk);
                end
                repeat (4) @(posedge clk);
                #1;
                for (int index = 0; index < EVENTS; index++) begin
                    check(event_count[index] == 32'(pulses_asked[index]),
                          $sformatf("counter input %0d seen %0d times, not %0d", index, event_count[index],
                                    pulses_asked[index]));
                end
                counter_words_match($sformatf("count %0d", totals[step]), match);
                if (!match) begin
                    break;
                end
            end
        end
        check(reset_rule_errors == 0, "reset timing of every ready and valid output");

        check(sequence_errors == 0, "sequencer scoreboard");
        check(bank_words_wrong == 0, "bank contents");
        check(val_conflicts == 0 && out_starts_while_busy == 0, "output interlock");
        $display("control_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $error("control_tb failed");
        end
        $finish;
    end

    // Watchdog
    initial begin
        #50ms;
        $display("control_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "control_tb timed out");
    end

endmodule

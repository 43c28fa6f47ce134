// Clock gate loads of the register block and the DMA port
module gates_control_tb;

    logic clk = 1'b0;
    logic axi_clk = 1'b0;

    // axi_clk rises with every other rising edge of clk
    always #5 clk = ~clk;
    always @(posedge clk) begin
        axi_clk <= ~axi_clk;
    end

    logic scan_en = 1'b0;
    logic reset_early = 1'b1;
    logic reset = 1'b1;
    logic axi_reset_early = 1'b1;
    logic axi_reset = 1'b1;

    logic [7:0]  s_axi_awaddr = 8'd0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = 32'd0;
    logic [3:0]  s_axi_wstrb = 4'd0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b1;
    logic [7:0]  s_axi_araddr = 8'd0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b1;

    logic       cfg_enable;
    logic [1:0] cfg_passes;
    logic       cmd_clear;
    logic       axi_in_reset;
    logic       irq;
    logic [5:0] events = 6'd0;

    logic             dma_valid = 1'b0;
    logic [9:0]       dma_addr = 10'd0;
    logic [63:0]      dma_data = 64'd0;
    logic             dma_last = 1'b0;
    logic             dma_ready;
    logic             tile_full;
    logic             tile_take = 1'b0;
    logic             tile_release = 1'b0;
    logic             dma_error;
    logic [3:0]       bank_men;
    logic [3:0]       bank_wen;
    logic [3:0]       bank_ren;
    logic [3:0][7:0]  bank_addr;
    logic [63:0]      bank_din;

    kpiv_axi_regs u_regs (
        .axi_clk         (axi_clk),
        .axi_reset_early (axi_reset_early),
        .axi_reset       (axi_reset),
        .clk             (clk),
        .reset           (reset),
        .scan_en         (scan_en),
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
        .busy            (1'b0),
        .field_valid     (1'b0),
        .clear_pending   (1'b0),
        .pass_index      (2'd0),
        .pair_done       (events[0]),
        .dma_error       (events[1]),
        .outlier         (events[2]),
        .stall_resampler (events[3]),
        .stall_plane     (events[4]),
        .stall_output    (events[5]),
        .irq             (irq)
    );

    kpiv_dma_port u_dma (
        .clk           (clk),
        .reset_early   (reset_early),
        .reset         (reset),
        .scan_en       (scan_en),
        .dma_valid     (dma_valid),
        .dma_addr      (dma_addr),
        .dma_data      (dma_data),
        .dma_last      (dma_last),
        .dma_ready     (dma_ready),
        .tile_full     (tile_full),
        .tile_take     (tile_take),
        .tile_release  (tile_release),
        .dma_error     (dma_error),
        .res_bank_ren  (4'd0),
        .res_bank_addr ('0),
        .bank_men      (bank_men),
        .bank_wen      (bank_wen),
        .bank_ren      (bank_ren),
        .bank_addr     (bank_addr),
        .bank_din      (bank_din)
    );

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

    // Loads of each gate outside its domain's reset
    localparam int COUNTERS = 6;
    localparam int READ_DATA = 6;
    localparam int BEAT = 7;
    localparam int BEAT_COUNT = 8;
    localparam int GROUPS = 9;

    localparam string GROUP_NAMES [GROUPS] = '{
        "PAIR_COUNT streamed", "PAIR_COUNT dropped", "OUTLIER_COUNT", "STALL_RESAMPLER", "STALL_PLANE",
        "STALL_OUTPUT", "AXI read data", "DMA beat", "DMA beat count"};

    int loads [GROUPS] = '{default: 0};

    for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter_loads
        always @(posedge u_regs.count_clk[counter]) begin
            if (!reset) begin
                loads[counter]++;
            end
        end
    end

    always @(posedge u_regs.read_clk) begin
        if (!axi_reset) begin
            loads[READ_DATA]++;
        end
    end

    always @(posedge u_dma.beat_clk) begin
        if (!reset) begin
            loads[BEAT]++;
        end
    end

    always @(posedge u_dma.count_clk) begin
        if (!reset) begin
            loads[BEAT_COUNT]++;
        end
    end

    int window_begin [GROUPS];

    task automatic open_window();
        window_begin = loads;
    endtask

    task automatic close_window(input string what, input int expected [GROUPS]);
        for (int group = 0; group < GROUPS; group++) begin
            check(loads[group] - window_begin[group] == expected[group],
                  $sformatf("%s: %s gate opened %0d times, expected %0d", what, GROUP_NAMES[group],
                            loads[group] - window_begin[group], expected[group]));
        end
    endtask

    // AXI master, on the falling edges of axi_clk
    task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
        @(negedge axi_clk);
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        do begin
            @(posedge axi_clk);
        end while (!s_axi_arready);
        @(negedge axi_clk);
        s_axi_arvalid = 1'b0;
        while (!s_axi_rvalid) begin
            @(negedge axi_clk);
        end
        data = s_axi_rdata;
    endtask

    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] PAIR_COUNT = 8'h18;
    localparam logic [7:0] OUTLIER_COUNT = 8'h1C;
    localparam logic [7:0] STALL_RESAMPLER = 8'h20;
    localparam logic [7:0] STALL_PLANE = 8'h24;
    localparam logic [7:0] STALL_OUTPUT = 8'h28;

    // DMA master, on the falling edges of clk. A beat is taken at the rising
    // edge at which dma_ready is high.
    int beats_taken = 0;

    task automatic dma_beat(input logic [9:0] address, input bit last);
        @(negedge clk);
        dma_addr = address;
        dma_data = {$urandom, $urandom};
        dma_last = last;
        dma_valid = 1'b1;
        #1;
        while (!dma_ready) begin
            @(negedge clk);
            #1;
        end
        @(negedge clk);
        beats_taken++;
        dma_valid = 1'b0;
        dma_last = 1'b0;
    endtask

    // A pair of the given length with random gaps between beats
    task automatic send_pair(input int beats);
        for (int beat = 0; beat < beats; beat++) begin
            if ($urandom_range(3, 0) == 0) begin
                repeat ($urandom_range(4, 1)) @(negedge clk);
            end
            dma_beat(10'(beat), beat == beats - 1);
        end
    endtask

    task automatic event_pulses(input int counts [COUNTERS]);
        int left [COUNTERS];
        bit any;
        left = counts;
        do begin
            @(negedge clk);
            any = 0;
            for (int counter = 0; counter < COUNTERS; counter++) begin
                events[counter] = (left[counter] > 0) && ($urandom_range(2, 0) == 0);
                left[counter] -= int'(events[counter]);
                any |= (left[counter] > 0);
            end
        end while (any);
        @(negedge clk);
        events = 6'd0;
    endtask

    task automatic core_reset();
        @(negedge clk);
        reset_early = 1'b1;
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        reset_early = 1'b0;
    endtask

    initial begin
        int          expected [GROUPS];
        int          counts [COUNTERS];
        logic [31:0] word;

        repeat (6) @(negedge clk);
        axi_reset_early = 1'b0;
        axi_reset = 1'b0;
        reset_early = 1'b0;
        reset = 1'b0;
        repeat (4) @(negedge clk);

        // A full pair: one load of the beat registers and of the count per beat
        open_window();
        send_pair(1024);
        repeat (4) @(negedge clk);
        expected = '{default: 0};
        expected[BEAT] = 1024;
        expected[BEAT_COUNT] = 1024;
        close_window("full pair", expected);
        check(tile_full, "full pair taken as a tile");

        // Tile held: the port is stalled with a beat offered at every edge
        open_window();
        @(negedge clk);
        dma_addr = 10'd5;
        dma_valid = 1'b1;
        repeat (50) @(negedge clk);
        dma_valid = 1'b0;
        expected = '{default: 0};
        close_window("stalled port", expected);
        check(!dma_ready, "port stalled while the tile is full");

        @(negedge clk);
        tile_take = 1'b1;
        @(negedge clk);
        tile_take = 1'b0;
        repeat (10) @(negedge clk);
        tile_release = 1'b1;
        @(negedge clk);
        tile_release = 1'b0;
        repeat (3) @(negedge clk);

        // A long pair: the count stops at one pair and clears at the last beat
        open_window();
        send_pair(1030);
        repeat (4) @(negedge clk);
        expected = '{default: 0};
        expected[BEAT] = 1030;
        expected[BEAT_COUNT] = 1025;
        close_window("long pair", expected);
        check(!tile_full, "long pair dropped");

        // Counters: one load per event, read back over AXI
        counts = '{3, 5, 7, 11, 13, 17};
        open_window();
        event_pulses(counts);
        repeat (10) @(negedge clk);
        expected = '{default: 0};
        for (int counter = 0; counter < COUNTERS; counter++) begin
            expected[counter] = counts[counter];
        end
        close_window("counter events", expected);

        open_window();
        axi_read(PAIR_COUNT, word);
        check(word == {16'd5, 16'd3}, $sformatf("PAIR_COUNT 0x%08x", word));
        axi_read(OUTLIER_COUNT, word);
        check(word == 32'd7, $sformatf("OUTLIER_COUNT %0d", word));
        axi_read(STALL_RESAMPLER, word);
        check(word == 32'd11, $sformatf("STALL_RESAMPLER %0d", word));
        axi_read(STALL_PLANE, word);
        check(word == 32'd13, $sformatf("STALL_PLANE %0d", word));
        axi_read(STALL_OUTPUT, word);
        check(word == 32'd17, $sformatf("STALL_OUTPUT %0d", word));
        repeat (10) @(negedge clk);
        expected = '{default: 0};
        expected[READ_DATA] = 5;
        close_window("five reads", expected);

        // Nothing happens: no gate opens
        open_window();
        repeat (200) @(negedge clk);
        expected = '{default: 0};
        close_window("idle", expected);

        // Core reset in the middle of a pair and of the counts. The gated
        // registers must read zero in the first cycle after the reset.
        fork
            begin
                for (int beat = 0; beat < 300; beat++) begin
                    dma_beat(10'(beat), 1'b0);
                end
            end
            begin
                counts = '{100, 100, 100, 100, 100, 100};
                event_pulses(counts);
            end
            begin
                repeat (200) @(negedge clk);
                core_reset();
            end
        join_any
        disable fork;
        events = 6'd0;
        dma_valid = 1'b0;
        dma_last = 1'b0;
        #1;
        check(u_dma.beat_count_q == 11'd0, $sformatf("beat count %0d after the core reset", u_dma.beat_count_q));
        check(u_regs.streamed_count_q == 16'd0 && u_regs.dropped_count_q == 16'd0
              && u_regs.outlier_count_q == 32'd0 && u_regs.stall_resampler_count_q == 32'd0
              && u_regs.stall_plane_count_q == 32'd0 && u_regs.stall_output_count_q == 32'd0,
              "counters zero in the first cycle after the core reset");

        // A full pair after the reset is taken as a tile
        repeat (4) @(negedge clk);
        send_pair(1024);
        repeat (4) @(negedge clk);
        check(tile_full, "full pair after a core reset taken as a tile");

        // AXI reset right after a read: the read data reads zero at the
        // first edge after the reset
        axi_read(ID, word);
        @(negedge axi_clk);
        check(s_axi_rdata != 32'd0, "read data held before the AXI reset");
        axi_reset_early = 1'b1;
        axi_reset = 1'b1;
        @(negedge axi_clk);
        axi_reset = 1'b0;
        axi_reset_early = 1'b0;
        check(s_axi_rdata == 32'd0, $sformatf("read data 0x%08x in the first cycle after the AXI reset", s_axi_rdata));

        $display("gates_control_tb: %0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        #50000000;
        $display("gates_control_tb: %0d passed, %0d failed", passed, failed + 1);
        $fatal(1, "watchdog: the test did not finish");
    end

endmodule

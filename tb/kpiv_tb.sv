`timescale 1ns / 1ps

// Self-checking top-level testbench of the correlation engine
module kpiv_tb;

    // Register map
    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CTRL = 8'h04;
    localparam logic [7:0] REG_COMMAND = 8'h08;
    localparam logic [7:0] REG_STATUS = 8'h0C;
    localparam logic [7:0] REG_IRQ_STATUS = 8'h10;
    localparam logic [7:0] REG_IRQ_ENABLE = 8'h14;
    localparam logic [7:0] REG_PAIR_COUNT = 8'h18;
    localparam logic [7:0] REG_OUTLIER_COUNT = 8'h1C;
    localparam logic [7:0] REG_STALL_RESAMPLER = 8'h20;
    localparam logic [7:0] REG_STALL_PLANE = 8'h24;
    localparam logic [7:0] REG_STALL_OUTPUT = 8'h28;

    localparam logic [31:0] ID_VALUE = 32'h4B50_4956;
    localparam logic [31:0] CTRL_RESET = 32'h0000_0020;
    localparam logic [31:0] CTRL_FIELDS = 32'h0000_0031;

    localparam logic [31:0] BUSY = 32'h1;
    localparam logic [31:0] FIELD_VALID = 32'h2;
    localparam logic [31:0] CLEAR_PENDING = 32'h4;
    localparam logic [31:0] CORE_RESET = 32'h8;
    localparam logic [31:0] STATUS_FLAGS = 32'hF;
    localparam logic [31:0] STATUS_FIELDS = 32'h3F;

    localparam logic [3:0] PAIR_DONE = 4'b0001;
    localparam logic [3:0] DMA_ERROR = 4'b0010;
    localparam logic [3:0] COMMAND_LOST = 4'b0100;
    localparam logic [3:0] OUTLIER = 4'b1000;

    localparam int BEATS = 1024;
    localparam int VECTORS = 49;
    localparam int MAX_PAIRS = 16;
    // Time limits count in passes at the specified 870 cycles per vector;
    // +pass_cycles raises them for the 18-lane build.
    int PASS_CYCLES = 49 * 870;

    localparam int READY_ALWAYS = 0;
    localparam int READY_RANDOM = 1;
    localparam int READY_PATTERN = 2;
    localparam int READY_HOLD = 3;

    // Ports
    logic        clk;
    logic        rst_n;
    logic        axi_clk;
    logic        axi_rst_n;
    logic        dma_valid;
    logic [9:0]  dma_addr;
    logic [63:0] dma_data;
    logic        dma_last;
    logic        dma_ready;
    logic [7:0]  s_axi_awaddr;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [7:0]  s_axi_araddr;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic        vec_valid;
    logic [31:0] vec_data;
    logic        vec_last;
    logic        vec_ready;
    logic        irq;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    kpiv dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .dma_valid     (dma_valid),
        .dma_addr      (dma_addr),
        .dma_data      (dma_data),
        .dma_last      (dma_last),
        .dma_ready     (dma_ready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .vec_valid     (vec_valid),
        .vec_data      (vec_data),
        .vec_last      (vec_last),
        .vec_ready     (vec_ready),
        .irq           (irq),
        .test_mode     (test_mode),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Clocks
    // Both clocks come from one process with blocking assignments, so that at
    // a shared rising edge neither domain sees the other's new values.
    real period_ns = 7.27;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 7.27;
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(period_ns / 2.0);
            clk = 1'b1;
            axi_clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            #(period_ns / 2.0);
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            axi_clk = 1'b0;
        end
    end

    // Edge counters: at a rising edge each reads the number of earlier edges
    int cycle = 0;
    int axi_cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    always @(posedge axi_clk)
        axi_cycle <= axi_cycle + 1;

    // Reporting
    int errors = 0;
    int watchdog_cycles = 200000;
    string test_name = "workload";

    function automatic void finish_run();
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors in +test=%s", errors, test_name);
        $finish;
    endfunction

    function automatic void fail(string message);
        errors++;
        $display("BENCH FAIL [cycle %0d] %s", cycle, message);
        if (errors >= 25)
            finish_run();
    endfunction

    function automatic void note(string message);
        $display("[cycle %0d] %s", cycle, message);
    endfunction

    always @(posedge clk)
        if (cycle > watchdog_cycles) begin
            fail($sformatf("watchdog: +test=%s still running after %0d cycles", test_name, watchdog_cycles));
            finish_run();
        end

    // Case files
    string case_dir = "tests/cases";
    logic [63:0] pair_word [MAX_PAIRS * BEATS];
    logic [31:0] expect_word [MAX_PAIRS * VECTORS];
    logic [31:0] pass_word [4 * MAX_PAIRS * VECTORS];
    logic [31:0] config_word [2 + MAX_PAIRS];
    int loaded_pairs = 0;
    int pair_flags [MAX_PAIRS];
    int pair_passes [MAX_PAIRS];
    int pair_outliers [MAX_PAIRS];
    string pair_label [MAX_PAIRS];

    // Loads a case and returns the index of its first pair
    function automatic int load_case(string name, output int count, output int passes);
        string folder = {case_dir, "/", name};
        int first = loaded_pairs;
        count = 0;
        passes = 0;
        foreach (config_word[index])
            config_word[index] = 32'hDEAD_BEEF;
        $readmemh({folder, "/config.hex"}, config_word);
        count = int'(config_word[0]);
        passes = int'(config_word[1]);
        if (count < 1 || count > MAX_PAIRS - first || passes < 1 || passes > 4) begin
            fail($sformatf("case %s: config.hex missing or out of range (%h %h)", name, config_word[0], config_word[1]));
            finish_run();
            // $finish acts only once this process waits, so return an empty
            // case rather than run the loops below on the bad count
            count = 0;
            return first;
        end

        for (int index = first * BEATS; index < (first + count) * BEATS; index++)
            pair_word[index] = 64'hDEAD_BEEF_DEAD_BEEF;
        for (int index = first * VECTORS; index < (first + count) * VECTORS; index++)
            expect_word[index] = 32'hDEAD_BEEF;
        foreach (pass_word[index])
            pass_word[index] = 32'hDEAD_BEEF;
        $readmemh({folder, "/pairs.hex"}, pair_word, first * BEATS);
        $readmemh({folder, "/expect.hex"}, expect_word, first * VECTORS);
        $readmemh({folder, "/passes.hex"}, pass_word, 0);
        if (pair_word[(first + count) * BEATS - 1] === 64'hDEAD_BEEF_DEAD_BEEF
                || expect_word[(first + count) * VECTORS - 1] === 32'hDEAD_BEEF
                || pass_word[count * passes * VECTORS - 1] === 32'hDEAD_BEEF) begin
            fail($sformatf("case %s: pairs.hex, expect.hex or passes.hex missing or short", name));
            finish_run();
        end

        // Outliers over every pass, for OUTLIER_COUNT
        for (int pair = 0; pair < count; pair++) begin
            pair_flags[first + pair] = int'(config_word[2 + pair]);
            pair_passes[first + pair] = passes;
            pair_label[first + pair] = $sformatf("%s pair %0d", name, pair);
            pair_outliers[first + pair] = 0;
            for (int index = pair * passes * VECTORS; index < (pair + 1) * passes * VECTORS; index++)
                pair_outliers[first + pair] += int'(pass_word[index][24]);
        end
        loaded_pairs = first + count;
        note($sformatf("case %s: %0d pairs, %0d passes", name, count, passes));
        return first;
    endfunction

    // Register model
    logic [31:0] model_ctrl = CTRL_RESET;
    logic [3:0] model_irq_enable = 4'b0000;
    logic [3:0] model_irq_status = 4'b0000;
    int model_streamed = 0;
    int model_dropped = 0;
    int model_outliers = 0;
    bit model_core_in_reset = 1'b0;
    int irq_model_change = 0;

    function automatic void model_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe);
        case ({address[7:2], 2'b00})
            REG_CTRL:
                for (int lane = 0; lane < 4; lane++)
                    if (strobe[lane])
                        model_ctrl[8 * lane +: 8] = data[8 * lane +: 8];
            REG_COMMAND:
                if (strobe[0] && data[0] && model_core_in_reset)
                    model_irq_status |= COMMAND_LOST;
            REG_IRQ_STATUS:
                if (strobe[0])
                    model_irq_status &= ~data[3:0];
            REG_IRQ_ENABLE:
                if (strobe[0])
                    model_irq_enable = data[3:0];
            default: ;
        endcase
        irq_model_change = cycle;
    endfunction

    // Reset tracking, counted in edges of each reset's own clock
    int core_low_edge = -1;
    int core_high_edge = -1;
    logic rst_n_sampled = 1'b1;
    bit core_quiet = 1'b0;
    int core_quiet_since = 0;
    int axi_low_edge = -1;
    int axi_high_edge = -1;
    logic axi_rst_n_sampled = 1'b1;
    bit axi_quiet = 1'b0;
    int axi_quiet_since = 0;
    bit checks_on = 1'b0;

    // DMA and stream bookkeeping
    int beat_count = 0;
    int beats_taken = 0;
    int tiles_complete = 0;
    int tiles_dropped = 0;
    int last_beat_edge = -1;
    int last_drop_edge = -1;
    int ready_fall_edge = -1;
    int tile_ready_rise [$];
    int first_beat_edge = -1;
    bit mark_first_beat = 1'b0;
    int expect_queue [$];
    int stream_index = 0;
    int pairs_streamed = 0;
    int vectors_taken = 0;
    int last_vector_edge = -1;
    int wait_cycles = 0;
    int stall_starts = 0;
    bit stream_waiting = 1'b0;
    logic [31:0] held_data;
    logic held_last;
    int vec_last_edge = -1;
    int nopeak_taken = 0;

    // Core domain monitor
    always @(posedge clk) begin
        if (rst_n !== 1'b1 && rst_n_sampled === 1'b1)
            core_low_edge = cycle;
        if (rst_n === 1'b1 && rst_n_sampled !== 1'b1)
            core_high_edge = cycle;
        rst_n_sampled = rst_n;
        core_quiet = core_low_edge >= 0 && core_high_edge > core_low_edge && cycle > core_high_edge + 3;
        if (!core_quiet)
            core_quiet_since = cycle;

        // Ports closed from edge n+3 to edge m+3
        if (core_low_edge >= 0 && cycle >= core_low_edge + 3
                && (core_high_edge < core_low_edge || cycle <= core_high_edge + 3)) begin
            if (dma_ready !== 1'b0)
                fail($sformatf("dma_ready is %b at edge %0d of a core reset (reset sampled low at %0d, high at %0d)",
                               dma_ready, cycle, core_low_edge, core_high_edge));
            if (vec_valid !== 1'b0)
                fail($sformatf("vec_valid is %b at edge %0d of a core reset (reset sampled low at %0d)",
                               vec_valid, cycle, core_low_edge));
        end

        // Banks are free after a core reset, so the port opens right after edge m+3
        if (core_high_edge > core_low_edge && cycle == core_high_edge + 4 && dma_ready !== 1'b1)
            fail($sformatf("dma_ready is %b at edge m+4 = %0d after a core reset", dma_ready, cycle));

        if (core_quiet && checks_on) begin
            if ($isunknown({dma_ready, vec_valid, irq}))
                fail($sformatf("unknown core output: dma_ready %b vec_valid %b irq %b", dma_ready, vec_valid, irq));
            if (vec_valid === 1'b1 && $isunknown({vec_data, vec_last}))
                fail($sformatf("unknown vector %h last %b", vec_data, vec_last));
        end

        // DMA beats
        if (checks_on && ready_fall_edge == cycle && dma_ready !== 1'b0)
            fail("dma_ready did not fall in the cycle after the dma_last beat of a complete tile");
        if (checks_on && core_quiet && last_drop_edge >= 0 && cycle == last_drop_edge + 1 && dma_ready !== 1'b1)
            fail("dma_ready fell after a dropped tile; the banks are free at once");
        if (checks_on && dma_ready === 1'b1 && tile_ready_rise.size() > 0 && tile_ready_rise[$] < 0)
            tile_ready_rise[$] = cycle;
        if (checks_on && dma_valid === 1'b1 && dma_ready === 1'b1) begin
            beats_taken++;
            beat_count++;
            last_beat_edge = cycle;
            if (mark_first_beat && first_beat_edge < 0)
                first_beat_edge = cycle;
            if (dma_last === 1'b1) begin
                if (beat_count == BEATS) begin
                    tiles_complete++;
                    ready_fall_edge = cycle + 1;
                    tile_ready_rise.push_back(-1);
                end else begin
                    tiles_dropped++;
                    model_dropped++;
                    model_irq_status |= DMA_ERROR;
                    irq_model_change = cycle;
                    last_drop_edge = cycle;
                end
                beat_count = 0;
            end
        end

        // Vector stream
        if (checks_on && core_quiet && stream_waiting
                && (vec_valid !== 1'b1 || vec_data !== held_data || vec_last !== held_last))
            fail($sformatf("vector changed while waiting: held %h last %b, now valid %b data %h last %b",
                           held_data, held_last, vec_valid, vec_data, vec_last));
        if (checks_on && vec_valid === 1'b1 && vec_ready !== 1'b1) begin
            wait_cycles++;
            if (!stream_waiting)
                stall_starts++;
        end
        if (checks_on && vec_valid === 1'b1 && vec_ready === 1'b1)
            take_vector();
        stream_waiting = checks_on && vec_valid === 1'b1 && vec_ready !== 1'b1;
        held_data = vec_data;
        held_last = vec_last;

        // Logic cleared at edge n+3
        if (core_low_edge >= 0 && cycle == core_low_edge + 3) begin
            beat_count = 0;
            ready_fall_edge = -1;
            tile_ready_rise.delete();
            if (stream_index > 0 || expect_queue.size() > 0)
                note($sformatf("core reset: %0d vectors of %s taken, %0d pairs abandoned",
                               stream_index, expect_queue.size() > 0 ? pair_label[expect_queue[0]] : "-",
                               expect_queue.size()));
            expect_queue.delete();
            stream_index = 0;
            stream_waiting = 1'b0;
            model_streamed = 0;
            model_dropped = 0;
            model_outliers = 0;
            model_irq_status &= COMMAND_LOST;
            irq_model_change = cycle;
        end
        if (core_low_edge >= 0 && cycle >= core_low_edge && cycle <= core_low_edge + 3)
            beat_count = 0;

        // Interrupt level once the status model has settled. With OUTLIER
        // enabled and not yet known, only a known enabled bit decides it.
        if (checks_on && core_quiet && axi_quiet && cycle - irq_model_change > 12
                && cycle - core_quiet_since > 12 && 2 * (axi_cycle - axi_quiet_since) > 12
                && (!model_irq_enable[3] || |(model_irq_status[2:0] & model_irq_enable[2:0]) || outlier_known())
                && irq !== |(model_irq_status & model_irq_enable))
            fail($sformatf("irq is %b, IRQ_STATUS model %b and IRQ_ENABLE model %b", irq, model_irq_status,
                           model_irq_enable));
    end

    function automatic void take_vector();
        int pair;
        logic [31:0] expected;
        vectors_taken++;
        last_vector_edge = cycle;
        if (expect_queue.size() == 0) begin
            fail($sformatf("vector %h taken while no pair is expected", vec_data));
            return;
        end
        pair = expect_queue[0];
        if (stream_index == 0 && tile_ready_rise.size() > 0) begin
            if (tile_ready_rise[0] < 0)
                fail($sformatf("%s: stream started before dma_ready rose for the next tile", pair_label[pair]));
            void'(tile_ready_rise.pop_front());
        end
        expected = expect_word[pair * VECTORS + stream_index];
        if (vec_data !== expected)
            fail($sformatf("%s vector %0d: expected %h (U %0d V %0d R %0d NOPEAK %0d), seen %h (U %0d V %0d R %0d NOPEAK %0d index %0d)",
                           pair_label[pair], stream_index, expected, $signed(expected[11:0]),
                           $signed(expected[23:12]), expected[24], expected[31], vec_data,
                           $signed(vec_data[11:0]), $signed(vec_data[23:12]), vec_data[24], vec_data[31],
                           vec_data[30:25]));
        if (vec_data[31] === 1'b1)
            nopeak_taken++;
        if (vec_last !== (stream_index == VECTORS - 1))
            fail($sformatf("%s vector %0d: vec_last is %b", pair_label[pair], stream_index, vec_last));
        stream_index++;
        if (stream_index == VECTORS) begin
            void'(expect_queue.pop_front());
            stream_index = 0;
            pairs_streamed++;
            vec_last_edge = cycle;
            model_streamed = (model_streamed + 1) & 32'hFFFF;
            model_outliers += pair_outliers[pair];
            model_irq_status |= PAIR_DONE;
            if (pair_outliers[pair] > 0)
                model_irq_status |= OUTLIER;
            irq_model_change = cycle;
            note($sformatf("%s streamed", pair_label[pair]));
        end
    endfunction

    // AXI domain monitor
    int writes_open = 0;
    int reads_open = 0;
    bit bresp_waiting = 1'b0;
    bit rresp_waiting = 1'b0;
    logic [31:0] held_rdata;

    always @(posedge axi_clk) begin
        if (axi_rst_n !== 1'b1 && axi_rst_n_sampled === 1'b1)
            axi_low_edge = axi_cycle;
        if (axi_rst_n === 1'b1 && axi_rst_n_sampled !== 1'b1)
            axi_high_edge = axi_cycle;
        axi_rst_n_sampled = axi_rst_n;
        axi_quiet = axi_low_edge >= 0 && axi_high_edge > axi_low_edge && axi_cycle > axi_high_edge + 3;
        if (!axi_quiet)
            axi_quiet_since = axi_cycle;

        if (axi_low_edge >= 0 && axi_cycle >= axi_low_edge + 3
                && (axi_high_edge < axi_low_edge || axi_cycle <= axi_high_edge + 3)) begin
            if ({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b00000)
                fail($sformatf("AXI handshake output high at AXI edge %0d of an AXI reset (sampled low at %0d): awready %b wready %b bvalid %b arready %b rvalid %b",
                               axi_cycle, axi_low_edge, s_axi_awready, s_axi_wready, s_axi_bvalid,
                               s_axi_arready, s_axi_rvalid));
        end

        if (axi_low_edge >= 0 && axi_cycle == axi_low_edge + 3) begin
            model_ctrl = CTRL_RESET;
            model_irq_enable = 4'b0000;
            model_irq_status &= ~COMMAND_LOST;
            irq_model_change = cycle;
        end

        if (!axi_quiet || !checks_on) begin
            writes_open = 0;
            reads_open = 0;
            bresp_waiting = 1'b0;
            rresp_waiting = 1'b0;
        end else begin
            if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
                fail("unknown AXI handshake output");
            if (s_axi_awready !== s_axi_wready)
                fail($sformatf("awready %b and wready %b differ", s_axi_awready, s_axi_wready));
            if (s_axi_awready === 1'b1 && !(s_axi_awvalid === 1'b1 && s_axi_wvalid === 1'b1))
                fail("awready raised before both the write address and the data arrived");
            if (bresp_waiting && s_axi_bvalid !== 1'b1)
                fail("bvalid fell before bready");
            if (rresp_waiting && (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_rdata))
                fail("rvalid fell or rdata changed before rready");
            if (s_axi_bvalid === 1'b1 && writes_open == 0)
                fail("bvalid without a write");
            if (s_axi_rvalid === 1'b1 && reads_open == 0)
                fail("rvalid without a read");
            if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1)
                writes_open++;
            if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
                reads_open++;
            if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1)
                writes_open--;
            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1)
                reads_open--;
            if (writes_open > 1 || reads_open > 1)
                fail("more than one write or read open");
            bresp_waiting = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
            rresp_waiting = s_axi_rvalid === 1'b1 && s_axi_rready !== 1'b1;
            held_rdata = s_axi_rdata;
        end
    end

    // AXI master
    bit write_busy = 1'b0;
    bit read_busy = 1'b0;
    int write_taken_edge = -1;
    int read_taken_edge = -1;
    int write_response_edge = -1;
    int response_delay_percent = 30;

    task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                             input logic [3:0] strobe = 4'hF, input int data_delay = 0);
        int start;
        bit address_taken = 1'b0;
        bit data_taken = 1'b0;
        while (write_busy)
            @(posedge axi_clk);
        write_busy = 1'b1;
        @(posedge axi_clk);
        start = axi_cycle;
        s_axi_awaddr <= address;
        s_axi_wdata <= data;
        s_axi_wstrb <= strobe;
        s_axi_awvalid <= data_delay >= 0;
        s_axi_wvalid <= data_delay <= 0;
        forever begin
            @(posedge axi_clk);
            if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
                address_taken = 1'b1;
                s_axi_awvalid <= 1'b0;
            end
            if (s_axi_wvalid === 1'b1 && s_axi_wready === 1'b1) begin
                data_taken = 1'b1;
                s_axi_wvalid <= 1'b0;
            end
            if (address_taken && data_taken)
                break;
            if (address_taken != data_taken) begin
                fail($sformatf("write to %h: address and data taken at different edges", address));
                break;
            end
            if (axi_cycle - start >= -data_delay)
                s_axi_awvalid <= 1'b1;
            if (axi_cycle - start >= data_delay)
                s_axi_wvalid <= 1'b1;
            if (axi_cycle - start > 100) begin
                fail($sformatf("write to %h not taken in 100 AXI cycles", address));
                finish_run();
            end
        end
        write_taken_edge = axi_cycle;
        model_write(address, data, strobe);

        while ($urandom_range(99) < response_delay_percent)
            @(posedge axi_clk);
        s_axi_bready <= 1'b1;
        forever begin
            @(posedge axi_clk);
            if (s_axi_bvalid === 1'b1)
                break;
            if (axi_cycle - start > 200) begin
                fail($sformatf("write to %h: no response", address));
                finish_run();
            end
        end
        write_response_edge = axi_cycle;
        if (s_axi_bresp !== 2'b00)
            fail($sformatf("write to %h: response %b", address, s_axi_bresp));
        s_axi_bready <= 1'b0;
        write_busy = 1'b0;
    endtask

    task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
        int start;
        while (read_busy)
            @(posedge axi_clk);
        read_busy = 1'b1;
        @(posedge axi_clk);
        start = axi_cycle;
        s_axi_araddr <= address;
        s_axi_arvalid <= 1'b1;
        forever begin
            @(posedge axi_clk);
            if (s_axi_arready === 1'b1)
                break;
            if (axi_cycle - start > 100) begin
                fail($sformatf("read of %h not taken in 100 AXI cycles", address));
                finish_run();
            end
        end
        read_taken_edge = axi_cycle;
        s_axi_arvalid <= 1'b0;

        while ($urandom_range(99) < response_delay_percent)
            @(posedge axi_clk);
        s_axi_rready <= 1'b1;
        forever begin
            @(posedge axi_clk);
            if (s_axi_rvalid === 1'b1)
                break;
            if (axi_cycle - start > 200) begin
                fail($sformatf("read of %h: no data", address));
                finish_run();
            end
        end
        data = s_axi_rdata;
        if (s_axi_rresp !== 2'b00)
            fail($sformatf("read of %h: response %b", address, s_axi_rresp));
        s_axi_rready <= 1'b0;
        read_busy = 1'b0;
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [31:0] expected,
                                   input logic [31:0] mask, input string label);
        logic [31:0] value;
        axi_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, value,
                           expected, mask));
    endtask

    task automatic expect_status(input logic [31:0] expected, input logic [31:0] mask, input string label);
        expect_register(REG_STATUS, expected, mask, label);
    endtask

    // The ports show no replace event, so while a pair with replaced vectors
    // is on its way the model knows OUTLIER only once it is set
    function automatic bit outlier_known();
        if (model_irq_status[3])
            return 1'b1;
        foreach (expect_queue[index])
            if (pair_outliers[expect_queue[index]] > 0)
                return 1'b0;
        return 1'b1;
    endfunction

    function automatic logic [31:0] irq_status_mask();
        return outlier_known() ? 32'hF : 32'h7;
    endfunction

    // Bits 2 to 0 as given, OUTLIER from the model where it knows the bit
    task automatic expect_irq_status(input logic [3:0] expected, input string label);
        expect_register(REG_IRQ_STATUS, {28'd0, expected & ~OUTLIER | model_irq_status & OUTLIER},
                        irq_status_mask(), label);
    endtask

    // Registers that the model predicts
    task automatic check_model_registers(input string label);
        expect_register(REG_CTRL, model_ctrl, CTRL_FIELDS, label);
        expect_register(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, label);
        expect_register(REG_IRQ_STATUS, {28'd0, model_irq_status}, irq_status_mask(), label);
        expect_register(REG_PAIR_COUNT, {model_dropped[15:0], model_streamed[15:0]}, 32'hFFFF_FFFF, label);
        expect_register(REG_OUTLIER_COUNT, model_outliers, 32'hFFFF_FFFF, label);
    endtask

    // Clears the interrupt status bits that are set
    task automatic clear_irq_status();
        axi_write(REG_IRQ_STATUS, 32'hF);
    endtask

    // DMA driver
    int dma_gap_percent = 0;

    // A signal gets at most one nonblocking drive per time step: one
    // simulator was seen to drop the second of two drives of dma_valid made
    // at one edge across a task return. So a beat leaves dma_valid high, and
    // dma_stop ends a burst one edge later.
    task automatic dma_beat(input logic [9:0] address, input logic [63:0] data, input logic last);
        int start;
        if (dma_gap_percent > 0 && $urandom_range(99) < dma_gap_percent) begin
            dma_valid <= 1'b0;
            dma_last <= 1'b0;
            do
                @(posedge clk);
            while ($urandom_range(99) < dma_gap_percent);
        end
        dma_valid <= 1'b1;
        dma_addr <= address;
        dma_data <= data;
        dma_last <= last;
        start = cycle;
        forever begin
            @(posedge clk);
            if (dma_ready === 1'b1)
                break;
            if (cycle - start > 4 * PASS_CYCLES) begin
                fail($sformatf("DMA beat %0d waited %0d cycles for dma_ready", address, cycle - start));
                finish_run();
            end
        end
    endtask

    task automatic dma_stop();
        dma_valid <= 1'b0;
        dma_last <= 1'b0;
        @(posedge clk);
    endtask

    task automatic wait_dma_ready();
        int start = cycle;
        @(posedge clk);
        while (dma_ready !== 1'b1) begin
            @(posedge clk);
            if (cycle - start > 4 * PASS_CYCLES) begin
                fail("dma_ready stayed low");
                finish_run();
            end
        end
    endtask

    // Sends a whole tile pair in address order, or in a random order
    task automatic send_pair(input int pair, input bit expected = 1'b1, input bit shuffled = 1'b0);
        int order [BEATS];
        foreach (order[index])
            order[index] = index;
        if (shuffled)
            order.shuffle();
        if (expected)
            expect_queue.push_back(pair);
        for (int index = 0; index < BEATS; index++)
            dma_beat(order[index][9:0], pair_word[pair * BEATS + order[index]], index == BEATS - 1);
        dma_stop();
    endtask

    // Sends a tile of the given beat count and returns at its dma_last
    task automatic send_short_tile(input int pair, input int count);
        for (int index = 0; index < count; index++)
            dma_beat(index[9:0] % BEATS, pair_word[pair * BEATS + index % BEATS], index == count - 1);
        dma_stop();
    endtask

    task automatic set_passes(input int passes, input bit enable = 1'b1);
        axi_write(REG_CTRL, {26'd0, 2'(passes - 1), 3'b000, enable});
    endtask

    task automatic request_clear();
        axi_write(REG_COMMAND, 32'h1);
    endtask

    // Runs a case's pairs, each sent once the port is free, so that CTRL and
    // COMMAND act on the pair that is sent next
    task automatic run_case(input int first, input int count, input bit clear_first,
                            input bit shuffled = 1'b0);
        for (int pair = first; pair < first + count; pair++) begin
            wait_dma_ready();
            if (pair == first) begin
                set_passes(pair_passes[pair]);
                if (clear_first)
                    request_clear();
            end
            if (pair_flags[pair][0])
                request_clear();
            if (pair_flags[pair][1])
                core_reset_when_idle();
            send_pair(pair, 1'b1, shuffled);
        end
    endtask

    task automatic wait_streamed(input int target, input int limit, input string label);
        int start = cycle;
        while (pairs_streamed < target) begin
            @(posedge clk);
            if (cycle - start > limit) begin
                fail($sformatf("%s: %0d of %0d pairs streamed after %0d cycles (%0d vectors of the current pair, dma_ready %b, vec_valid %b)",
                               label, pairs_streamed, target, limit, stream_index, dma_ready, vec_valid));
                finish_run();
            end
        end
    endtask

    // Core reset pulse of the given length, in clk cycles of rst_n low
    task automatic core_reset(input int length);
        @(posedge clk);
        rst_n <= 1'b0;
        repeat (length)
            @(posedge clk);
        rst_n <= 1'b1;
        repeat (5)
            @(posedge clk);
    endtask

    task automatic core_reset_when_idle();
        wait_streamed(pairs_streamed + expect_queue.size(), 6 * PASS_CYCLES, "before a core reset");
        core_reset(6);
    endtask

    // Vector stream ready
    int ready_mode = READY_ALWAYS;
    int ready_percent = 100;
    int pattern_start = 0;
    int pattern_period = 1;
    int pattern_high = 1;

    always @(posedge clk)
        case (ready_mode)
            READY_RANDOM: vec_ready <= $urandom_range(99) < ready_percent;
            READY_PATTERN: vec_ready <= cycle >= pattern_start && (cycle - pattern_start) % pattern_period < pattern_high;
            READY_HOLD: vec_ready <= 1'b0;
            default: vec_ready <= 1'b1;
        endcase

    // STATUS poller with a per-pass record
    bit polling = 1'b0;
    int poll_edges [$];
    logic [31:0] poll_values [$];

    task automatic poll_status();
        logic [31:0] value;
        logic [31:0] previous = 32'hFFFF_FFFF;
        while (polling) begin
            axi_read(REG_STATUS, value);
            if ((value & (BUSY | 32'h30)) !== (previous & (BUSY | 32'h30))) begin
                poll_edges.push_back(cycle);
                poll_values.push_back(value);
                note($sformatf("STATUS %h: BUSY %0d PASS %0d FIELD_VALID %0d", value, value[0], value[5:4] + 1,
                               value[1]));
            end
            previous = value;
            repeat (64)
                @(posedge clk);
        end
    endtask

    // Prints the passes seen by the poller and returns how many there were
    function automatic int pass_breakdown();
        int pair = -1;
        int passes = 0;
        int open_edge = -1;
        int open_pass = -1;
        for (int index = 0; index < poll_edges.size(); index++) begin
            bit busy = poll_values[index][0];
            int pass = int'(poll_values[index][5:4]);
            if (open_edge >= 0)
                $display("  pair %0d pass %0d: about %0d cycles, %0d per vector", pair, open_pass + 1,
                         poll_edges[index] - open_edge, (poll_edges[index] - open_edge) / VECTORS);
            if (busy) begin
                if (open_edge < 0 || pass <= open_pass)
                    pair++;
                open_edge = poll_edges[index];
                open_pass = pass;
                passes++;
            end else begin
                open_edge = -1;
                open_pass = -1;
            end
        end
        return passes;
    endfunction

    // Tests

    task automatic test_workload();
        int first;
        int count;
        int passes;
        int span;
        int waits;
        int figure;
        logic [31:0] resampler;
        logic [31:0] plane;
        logic [31:0] output_stall;
        int waits_at_start;
        int seen_passes;

        first = load_case("workload", count, passes);
        watchdog_cycles = cycle + (count * passes + 2) * PASS_CYCLES;
        dma_gap_percent = 25;
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        axi_write(REG_IRQ_ENABLE, 32'h1);

        polling = 1'b1;
        fork
            poll_status();
        join_none
        mark_first_beat = 1'b1;
        waits_at_start = wait_cycles;
        run_case(first, count, 1'b0);
        wait_streamed(count, (count * passes + 1) * PASS_CYCLES, "workload");
        polling = 1'b0;

        // Figure
        span = last_vector_edge - first_beat_edge + 1;
        waits = wait_cycles - waits_at_start;
        figure = (span - waits + VECTORS * passes * count - 1) / (VECTORS * passes * count);
        note($sformatf("workload: %0d cycles from the first beat to the last vector, %0d with a vector waiting",
                       span, waits));
        $display("FIGURE cycles_per_vector %0d", figure);
        if (figure > 870)
            fail($sformatf("cycles per vector %0d exceeds 870", figure));

        // Stall causes and passes
        axi_read(REG_STALL_RESAMPLER, resampler);
        axi_read(REG_STALL_PLANE, plane);
        axi_read(REG_STALL_OUTPUT, output_stall);
        $display("stall cycles: resampler %0d, plane %0d, output %0d (%0d cycles with a vector waiting)",
                 resampler, plane, output_stall, wait_cycles);
        if (output_stall > wait_cycles + stall_starts)
            fail($sformatf("STALL_OUTPUT %0d exceeds the %0d cycles with a vector waiting", output_stall, wait_cycles));
        $display("per-pass breakdown from STATUS, polled every 64 cycles:");
        seen_passes = pass_breakdown();
        if (seen_passes != count * passes)
            fail($sformatf("STATUS showed %0d passes, expected %0d", seen_passes, count * passes));

        repeat (20)
            @(posedge clk);
        check_model_registers("after the workload");
        expect_status(FIELD_VALID, STATUS_FLAGS, "after the workload");
    endtask

    task automatic test_passes();
        int two_first;
        int one_first;
        int four_first;
        int count;
        int passes;
        logic [31:0] value;
        int highest;
        bit order_ok;

        two_first = load_case("two_pass", count, passes);
        one_first = load_case("one_pass", count, passes);
        four_first = load_case("four_pass", count, passes);
        watchdog_cycles = cycle + 10 * PASS_CYCLES;
        ready_mode = READY_RANDOM;
        ready_percent = 90;
        dma_gap_percent = 10;

        // Two passes: a barrier deadlock stops the stream
        run_case(two_first, 1, 1'b0);
        wait_streamed(1, 3 * PASS_CYCLES, "two passes (barrier deadlock?)");

        // One pass, PASSES written while the port is free
        run_case(one_first, 1, 1'b1);
        wait_streamed(2, 2 * PASS_CYCLES, "one pass");

        // Four passes with PASS stepping through 0 to 3
        run_case(four_first, 1, 1'b1);
        highest = -1;
        order_ok = 1'b1;
        do begin
            axi_read(REG_STATUS, value);
            if (value[0]) begin
                if (int'(value[5:4]) < highest)
                    order_ok = 1'b0;
                if (int'(value[5:4]) > highest)
                    highest = value[5:4];
            end
            repeat (256)
                @(posedge clk);
        end while (pairs_streamed < 3 && cycle < watchdog_cycles);
        if (!order_ok || highest != 3)
            fail($sformatf("four passes: STATUS.PASS reached %0d, in order %0d", highest, order_ok));
        wait_streamed(3, 5 * PASS_CYCLES, "four passes");

        repeat (20)
            @(posedge clk);
        check_model_registers("after the pass tests");
        expect_status(FIELD_VALID, STATUS_FLAGS, "after the pass tests");
    endtask

    // Holds each stream off while the next pair runs, then lets single
    // vectors through on a step coprime to 256
    task automatic test_stalls();
        int one_first;
        int zero_first;
        int count;
        int passes;
        int order [6];
        int periods [5] = '{37, 29, 41, 53, 23};
        int highs [5] = '{1, 1, 2, 3, 1};
        int holds [5] = '{800, 600, 711, 503, 900};
        logic [31:0] value;
        int hold_start;
        int starts_before;
        int waits_before;

        one_first = load_case("one_pass", count, passes);
        zero_first = load_case("zero_peak", count, passes);
        foreach (order[index])
            order[index] = index % 2 == 0 ? one_first : zero_first;
        watchdog_cycles = cycle + 12 * PASS_CYCLES;
        set_passes(1);
        ready_mode = READY_HOLD;

        fork
            begin
                foreach (order[index]) begin
                    wait_dma_ready();
                    request_clear();
                    send_pair(order[index]);
                end
            end
        join_none

        for (int stream = 0; stream < 5; stream++) begin
            while (!(vec_valid === 1'b1 && pairs_streamed == stream))
                @(posedge clk);
            hold_start = cycle;
            starts_before = stall_starts;
            waits_before = wait_cycles;

            // Hold until this pair has finished and the next one runs. The
            // first pair sets FIELD_VALID at its end, which tells the two
            // apart; later ones wait for the next tile and for the validation
            // tail.
            while (tiles_complete < stream + 2 && cycle - hold_start < 4 * PASS_CYCLES)
                @(posedge clk);
            do begin
                axi_read(REG_STATUS, value);
            end while (!(value[0] === 1'b1 && (stream > 0 || value[1] === 1'b1))
                       && cycle - hold_start < 4 * PASS_CYCLES);
            if (value[0] !== 1'b1)
                fail($sformatf("stream %0d: the next pair never started", stream));
            repeat (holds[stream])
                @(posedge clk);
            note($sformatf("stream %0d held for %0d cycles, the last %0d with the next pair running", stream,
                           cycle - hold_start, holds[stream]));

            pattern_start = cycle + 1;
            pattern_period = periods[stream];
            pattern_high = highs[stream];
            ready_mode = READY_PATTERN;
            while (pairs_streamed == stream)
                @(posedge clk);
            ready_mode = READY_HOLD;
            note($sformatf("stream %0d: %0d stalls started, %0d cycles with a vector waiting, step %0d", stream,
                           stall_starts - starts_before, wait_cycles - waits_before, periods[stream]));
        end
        ready_mode = READY_ALWAYS;
        wait_streamed(6, 2 * PASS_CYCLES, "stalls");

        axi_read(REG_STALL_OUTPUT, value);
        note($sformatf("STALL_OUTPUT %0d, %0d cycles with a vector waiting", value, wait_cycles));
        if (value < 800 || value > wait_cycles + stall_starts)
            fail($sformatf("STALL_OUTPUT %0d outside 800 to %0d", value, wait_cycles + stall_starts));
        repeat (20)
            @(posedge clk);
        check_model_registers("after the stall tests");
    endtask

    task automatic test_edges();
        int edges_first;
        int zero_first;
        int count;
        int passes;
        int edges_count;

        edges_first = load_case("edges", edges_count, passes);
        zero_first = load_case("zero_peak", count, passes);
        watchdog_cycles = cycle + 9 * PASS_CYCLES;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        dma_gap_percent = 5;

        run_case(edges_first, edges_count, 1'b0);
        run_case(zero_first, 1, 1'b1);
        wait_streamed(edges_count + 1, 7 * PASS_CYCLES, "edges");
        repeat (20)
            @(posedge clk);
        check_model_registers("after the edge cases");
    endtask

    // DMA port: any order, dropped tiles, a repeated and a missing address
    task automatic test_dma();
        int first;
        int count;
        int passes;
        int lengths [4] = '{700, 1023, 1025, 1};
        int skipped;

        first = load_case("one_pass", count, passes);
        watchdog_cycles = cycle + 6 * PASS_CYCLES;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        dma_gap_percent = 30;
        axi_write(REG_IRQ_ENABLE, 32'h3);

        // Random address order
        run_case(first, 1, 1'b0, 1'b1);
        wait_streamed(1, 2 * PASS_CYCLES, "shuffled tile");
        clear_irq_status();

        // Tiles of the wrong length are dropped and the port stays open
        dma_gap_percent = 0;
        foreach (lengths[index]) begin
            wait_dma_ready();
            send_short_tile(first, lengths[index]);
            repeat (4)
                @(posedge clk);
            expect_irq_status(DMA_ERROR, $sformatf("tile of %0d beats", lengths[index]));
            expect_register(REG_PAIR_COUNT, {16'(index + 1), 16'd1}, 32'hFFFF_FFFF,
                            $sformatf("tile of %0d beats", lengths[index]));
        end

        // A core event and its W1C at about the same edge
        dma_w1c_sweep(first);

        // The next full tile, with one address twice and another missing; the
        // missing word keeps the value of the earlier tiles
        dma_gap_percent = 20;
        wait_dma_ready();
        request_clear();
        expect_queue.push_back(first);
        skipped = 517;
        for (int index = 0; index < BEATS; index++)
            dma_beat(index == skipped ? 10'd3 : index[9:0], pair_word[first * BEATS + (index == skipped ? 3 : index)],
                     index == BEATS - 1);
        dma_stop();
        wait_streamed(2, 2 * PASS_CYCLES, "tile with a repeated address");
        repeat (20)
            @(posedge clk);
        check_model_registers("after the DMA tests");
    endtask

    // W1C of DMA_ERROR taken before, at and after the edge of a dropped tile's
    // dma_last: the clear never hides an event at the same edge or later
    task automatic dma_w1c_sweep(input int pair);
        int latency;
        int write_edge;
        int drop_edge;
        logic [31:0] value;
        int same_edge = 0;
        int nearest = 1000;
        int farthest = -1000;

        // Write latency in clk cycles, from presentation to acceptance
        @(posedge axi_clk);
        latency = axi_cycle;
        axi_write(REG_IRQ_ENABLE, 32'h1);
        latency = 2 * (write_taken_edge - latency - 1);
        for (int offset = -16; offset <= 8; offset++) begin
            wait_dma_ready();
            @(posedge axi_clk);
            fork
                begin
                    repeat (offset < -latency - 1 ? -offset : 0)
                        @(posedge clk);
                    axi_write(REG_IRQ_STATUS, {28'd0, DMA_ERROR});
                end
                begin
                    repeat (latency + offset + 1 > 0 ? latency + offset + 1 : 0)
                        @(posedge clk);
                    send_short_tile(pair, 1);
                end
            join
            write_edge = 2 * write_taken_edge;
            drop_edge = last_drop_edge;
            repeat (12)
                @(posedge clk);
            axi_read(REG_IRQ_STATUS, value);
            if (write_edge == drop_edge)
                same_edge++;
            nearest = write_edge - drop_edge < nearest ? write_edge - drop_edge : nearest;
            farthest = write_edge - drop_edge > farthest ? write_edge - drop_edge : farthest;
            if (write_edge <= drop_edge && value[1] !== 1'b1)
                fail($sformatf("DMA_ERROR lost: W1C taken at edge %0d, tile dropped at edge %0d", write_edge,
                               drop_edge));
            if (write_edge > drop_edge + 12 && value[1] !== 1'b0)
                fail($sformatf("DMA_ERROR not cleared by a W1C %0d cycles after the drop", write_edge - drop_edge));
            // Where the order is not stated the model takes the DUT's value
            model_irq_status[1] = value[1];
            if (value[1] === 1'b1 && write_edge > drop_edge)
                note($sformatf("W1C taken %0d cycles after the drop left DMA_ERROR set", write_edge - drop_edge));
        end
        note($sformatf("W1C sweep: write edge minus drop edge from %0d to %0d, %0d at the same edge", nearest,
                       farthest, same_edge));
        if (same_edge == 0)
            fail("W1C sweep never took the write at the edge of the dropped tile's last beat");
    endtask

    // Register access, strobes, interrupts, CLEAR and ENABLE while running
    task automatic test_regs();
        int clear_first;
        int straddle_first;
        int clear_count;
        int straddle_count;
        int passes;
        logic [31:0] value;
        logic [31:0] resampler_before;
        logic [31:0] plane;
        int start;
        logic [7:0] read_only [10] = '{REG_ID, REG_STATUS, REG_PAIR_COUNT, REG_OUTLIER_COUNT, REG_STALL_RESAMPLER,
                                       REG_STALL_PLANE, REG_STALL_OUTPUT, 8'h2C, 8'h80, 8'hFC};

        clear_first = load_case("clear", clear_count, passes);
        straddle_first = load_case("straddle", straddle_count, passes);
        watchdog_cycles = cycle + 16 * PASS_CYCLES;
        ready_mode = READY_RANDOM;
        ready_percent = 85;

        // Reset values and unlisted addresses
        expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "reset value of ID");
        expect_register(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "reset value of CTRL");
        expect_register(REG_COMMAND, 0, 32'hFFFF_FFFF, "reset value of COMMAND");
        expect_register(REG_STATUS, 0, 32'hFFFF_FFFF, "reset value of STATUS");
        expect_register(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "reset value of IRQ_STATUS");
        expect_register(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "reset value of IRQ_ENABLE");
        expect_register(REG_PAIR_COUNT, 0, 32'hFFFF_FFFF, "reset value of PAIR_COUNT");
        expect_register(REG_OUTLIER_COUNT, 0, 32'hFFFF_FFFF, "reset value of OUTLIER_COUNT");
        expect_register(REG_STALL_RESAMPLER, 0, 32'hFFFF_FFFF, "reset value of STALL_RESAMPLER");
        expect_register(REG_STALL_PLANE, 0, 32'hFFFF_FFFF, "reset value of STALL_PLANE");
        expect_register(REG_STALL_OUTPUT, 0, 32'hFFFF_FFFF, "reset value of STALL_OUTPUT");
        for (int address = 8'h2C; address <= 8'hFC; address += 4)
            expect_register(8'(address), 0, 32'hFFFF_FFFF, "unlisted address");
        expect_register(8'h03, ID_VALUE, 32'hFFFF_FFFF, "address bits 1:0 ignored");
        expect_register(8'h05, CTRL_RESET, CTRL_FIELDS, "address bits 1:0 ignored");

        // Read-only and unlisted registers ignore writes
        foreach (read_only[index]) begin
            axi_write(read_only[index], 32'hFFFF_FFFF);
            expect_register(read_only[index], read_only[index] == REG_ID ? ID_VALUE : 32'd0, 32'hFFFF_FFFF,
                            "write to a read-only register");
        end
        expect_register(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after writes elsewhere");
        axi_write(REG_COMMAND, 32'hFFFF_FFFE);
        expect_register(REG_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND reads 0");
        expect_status(0, STATUS_FIELDS, "COMMAND without CLEAR");

        // CTRL and IRQ_ENABLE fields and byte strobes
        axi_write(REG_CTRL, 32'hFFFF_FFFF);
        expect_register(REG_CTRL, 32'h31, CTRL_FIELDS, "CTRL all ones");
        axi_read(REG_CTRL, value);
        if (value & ~CTRL_FIELDS)
            note($sformatf("CTRL reads %h after all ones: the specification leaves its other bits open", value));
        axi_write(REG_CTRL, 32'h0000_0000, 4'b1110);
        expect_register(REG_CTRL, 32'h31, CTRL_FIELDS, "CTRL byte 0 not enabled");
        axi_write(REG_CTRL, 32'hFFFF_FF10, 4'b0001);
        expect_register(REG_CTRL, 32'h10, CTRL_FIELDS, "CTRL byte 0 alone");
        axi_write(8'h06, 32'h0000_0021, 4'b0001);
        expect_register(REG_CTRL, 32'h21, CTRL_FIELDS, "CTRL through address 06");
        axi_write(REG_IRQ_ENABLE, 32'h0000_0007, 4'b1110);
        expect_register(REG_IRQ_ENABLE, 0, 32'hF, "IRQ_ENABLE byte 0 not enabled");
        axi_write(REG_IRQ_ENABLE, 32'hFFFF_FF05, 4'b0001);
        expect_register(REG_IRQ_ENABLE, 5, 32'hF, "IRQ_ENABLE byte 0");
        axi_write(REG_IRQ_ENABLE, 32'h0000_0002, 4'b1111, 3);
        expect_register(REG_IRQ_ENABLE, 2, 32'hF, "IRQ_ENABLE, data after address");
        axi_write(REG_IRQ_ENABLE, 32'h0000_0006, 4'b1111, -2);
        expect_register(REG_IRQ_ENABLE, 6, 32'hF, "IRQ_ENABLE, address after data");

        // Read and write of one register at about the same edge
        same_edge_access(REG_IRQ_ENABLE);
        same_edge_access(REG_CTRL);

        // COMMAND strobes and a second CLEAR
        axi_write(REG_COMMAND, 32'h1, 4'b1110);
        expect_status(0, CLEAR_PENDING, "CLEAR with byte 0 not enabled");
        request_clear();
        expect_status(CLEAR_PENDING, STATUS_FIELDS, "CLEAR while idle");
        request_clear();
        expect_status(CLEAR_PENDING, STATUS_FIELDS, "second CLEAR");

        // Interrupt from a dropped tile, masked, then enabled
        axi_write(REG_IRQ_ENABLE, 32'h0);
        wait_dma_ready();
        send_short_tile(clear_first, 3);
        repeat (16)
            @(posedge clk);
        if (irq !== 1'b0)
            fail("irq high with IRQ_ENABLE 0");
        expect_irq_status(DMA_ERROR, "DMA_ERROR masked");
        axi_write(REG_IRQ_ENABLE, 32'h2);
        repeat (16)
            @(posedge clk);
        if (irq !== 1'b1)
            fail("irq low with DMA_ERROR set and enabled");
        axi_write(REG_IRQ_STATUS, 32'h2, 4'b1110);
        expect_irq_status(DMA_ERROR, "W1C with byte 0 not enabled");
        axi_write(REG_IRQ_STATUS, 32'h5);
        expect_irq_status(DMA_ERROR, "W1C of other bits");
        axi_write(REG_IRQ_STATUS, 32'h2);
        expect_irq_status(0, "W1C of DMA_ERROR");
        repeat (16)
            @(posedge clk);
        if (irq !== 1'b0)
            fail("irq high after W1C");

        // The clear case: CLEAR while pair 1 runs; PAIR_DONE raises irq
        axi_write(REG_IRQ_ENABLE, 32'h1);
        set_passes(pair_passes[clear_first]);
        for (int pair = clear_first; pair < clear_first + clear_count; pair++) begin
            wait_dma_ready();
            if (pair_flags[pair][0]) begin
                axi_read(REG_STATUS, value);
                if (value[0] !== 1'b1)
                    fail("clear case: no pair running when CLEAR is written");
                request_clear();
                expect_status(CLEAR_PENDING | BUSY, CLEAR_PENDING | BUSY, "CLEAR while running");
                request_clear();
            end
            send_pair(pair);
            if (pair == clear_first) begin
                while (pairs_streamed == 0) begin
                    if (irq !== 1'b0 && cycle - irq_model_change > 12)
                        fail("irq high before vector 48 of the first pair");
                    @(posedge clk);
                end
                repeat (12)
                    @(posedge clk);
                if (irq !== 1'b1)
                    fail("irq low after PAIR_DONE");
                axi_write(REG_IRQ_STATUS, 32'h1);
                repeat (12)
                    @(posedge clk);
                if (irq !== 1'b0)
                    fail("irq high after the W1C of PAIR_DONE");
            end
        end

        // ENABLE cleared while the last pair runs: it finishes, the next waits
        do
            axi_read(REG_STATUS, value);
        while (!(value[0] === 1'b1 && pairs_streamed == clear_count - 1) && cycle < watchdog_cycles);
        expect_status(BUSY, CLEAR_PENDING | BUSY, "clear consumed at the start of the next pair");
        set_passes(1, 1'b0);
        wait_streamed(clear_count, 3 * PASS_CYCLES, "ENABLE cleared while running");
        expect_status(FIELD_VALID, STATUS_FLAGS, "after the clear case");

        // CLEAR while idle with a valid field, then a pair that must wait.
        // It is the first pair of the straddle case, whose field then grows
        // over its pairs until the last one makes the resampler fall behind
        // the array.
        request_clear();
        expect_status(FIELD_VALID | CLEAR_PENDING, STATUS_FLAGS, "CLEAR while idle");
        wait_dma_ready();
        send_pair(straddle_first);
        start = cycle;
        while (cycle - start < 3000) begin
            if (dma_ready !== 1'b0)
                fail("dma_ready high while a complete tile waits for ENABLE");
            if (vec_valid !== 1'b0)
                fail("vector while ENABLE is 0");
            @(posedge clk);
        end
        expect_status(FIELD_VALID | CLEAR_PENDING, STATUS_FLAGS, "pair waiting for ENABLE");
        axi_read(REG_STALL_RESAMPLER, resampler_before);
        set_passes(pair_passes[straddle_first], 1'b1);
        for (int pair = straddle_first + 1; pair < straddle_first + straddle_count; pair++) begin
            wait_dma_ready();
            send_pair(pair);
        end
        wait_streamed(clear_count + straddle_count, (straddle_count + 1) * PASS_CYCLES, "straddle case after ENABLE");
        repeat (20)
            @(posedge clk);
        check_model_registers("after the straddle case");
        expect_status(FIELD_VALID, STATUS_FLAGS, "after the last pair");

        // Stalls on rows the resampler has not yet written
        axi_read(REG_STALL_RESAMPLER, value);
        axi_read(REG_STALL_PLANE, plane);
        note($sformatf("straddle case: STALL_RESAMPLER %0d before, %0d after; STALL_PLANE %0d", resampler_before,
                       value, plane));
        if (value <= resampler_before)
            fail($sformatf("straddle case: STALL_RESAMPLER stayed at %0d", value));

        // COMMAND while the core is in reset, and what a core reset clears
        axi_write(REG_IRQ_ENABLE, 32'h4);
        @(posedge clk);
        rst_n <= 1'b0;
        do
            axi_read(REG_STATUS, value);
        while (value[3] !== 1'b1 && cycle - core_low_edge < 100);
        if (value[3] !== 1'b1)
            fail("STATUS.CORE_RESET not set during a core reset");
        model_core_in_reset = 1'b1;
        request_clear();
        model_core_in_reset = 1'b0;
        expect_status(CORE_RESET, CORE_RESET, "core still in reset after the COMMAND write");
        expect_irq_status(COMMAND_LOST, "COMMAND during core reset");
        @(posedge clk);
        rst_n <= 1'b1;
        repeat (20)
            @(posedge clk);
        expect_status(0, STATUS_FIELDS, "after a core reset with a dropped CLEAR");
        check_model_registers("after a core reset");
        expect_register(REG_STALL_RESAMPLER, 0, 32'hFFFF_FFFF, "STALL_RESAMPLER after a core reset");
        expect_register(REG_STALL_PLANE, 0, 32'hFFFF_FFFF, "STALL_PLANE after a core reset");
        expect_register(REG_STALL_OUTPUT, 0, 32'hFFFF_FFFF, "STALL_OUTPUT after a core reset");
        clear_irq_status();
    endtask

    // Offers a write and a read of one register at several relative times.
    // A read taken at the write's edge or before returns the old value, and
    // one taken after the write response returns the new value.
    task automatic same_edge_access(input logic [7:0] address);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] value;
        logic [31:0] mask;
        int same = 0;
        mask = address == REG_CTRL ? CTRL_FIELDS : 32'hF;
        for (int offset = -3; offset <= 2; offset++) begin
            axi_read(address, old_value);
            new_value = address == REG_CTRL ? (old_value ^ 32'h30) & CTRL_FIELDS : (old_value ^ 32'h5) & 32'hF;
            @(posedge axi_clk);
            fork
                begin
                    repeat (offset > 0 ? offset : 0)
                        @(posedge axi_clk);
                    axi_write(address, new_value);
                end
                begin
                    repeat (offset < 0 ? -offset : 0)
                        @(posedge axi_clk);
                    axi_read(address, value);
                end
            join
            if (read_taken_edge == write_taken_edge)
                same++;
            if (read_taken_edge <= write_taken_edge && (value & mask) !== (old_value & mask))
                fail($sformatf("register %h read at AXI edge %0d, written at %0d: read %h, expected the old value %h",
                               address, read_taken_edge, write_taken_edge, value, old_value));
            if (read_taken_edge > write_response_edge && (value & mask) !== (new_value & mask))
                fail($sformatf("register %h read at AXI edge %0d, new_value the write response at %0d: read %h, expected %h",
                               address, read_taken_edge, write_response_edge, value, new_value));
        end
        if (same == 0)
            fail($sformatf("register %h: no read taken at the edge of a write", address));
    endtask

    // Resets: each alone in mid traffic, with accesses around them
    task automatic test_resets();
        int one_first;
        int two_first;
        int count;
        int passes;
        logic [31:0] value;
        int reset_edge;
        int streamed;

        one_first = load_case("one_pass", count, passes);
        two_first = load_case("two_pass", count, passes);
        watchdog_cycles = cycle + 10 * PASS_CYCLES;
        ready_mode = READY_RANDOM;
        ready_percent = 80;
        dma_gap_percent = 10;
        axi_write(REG_IRQ_ENABLE, 32'h7);

        // A pair that leaves a valid field
        run_case(one_first, 1, 1'b0);
        wait_streamed(1, 2 * PASS_CYCLES, "first pair");
        clear_irq_status();
        expect_status(FIELD_VALID, STATUS_FLAGS, "first pair");

        // Core reset in the middle of a pass: no vectors for that pair
        wait_dma_ready();
        send_pair(one_first, 1'b0);
        do
            axi_read(REG_STATUS, value);
        while (value[0] !== 1'b1 && cycle < watchdog_cycles);
        repeat (PASS_CYCLES / 3)
            @(posedge clk);
        note("core reset in mid pass");
        core_reset(4);

        // Core reset one cycle after beat 500, with COMMAND during the reset
        for (int index = 0; index <= 500; index++)
            dma_beat(index[9:0], pair_word[one_first * BEATS + index], 1'b0);
        rst_n <= 1'b0;
        note("core reset after beat 500");
        fork
            begin
                for (int index = 501; index < BEATS; index++)
                    dma_beat(index[9:0], pair_word[one_first * BEATS + index], index == BEATS - 1);
                dma_stop();
            end
            begin
                do
                    axi_read(REG_STATUS, value);
                while (value[3] !== 1'b1 && cycle - core_low_edge < 100);
                if (value[3] !== 1'b1)
                    fail("STATUS.CORE_RESET not set during a core reset");
                model_core_in_reset = 1'b1;
                request_clear();
                model_core_in_reset = 1'b0;
                expect_status(CORE_RESET, CORE_RESET | CLEAR_PENDING, "COMMAND during core reset");
                expect_register(REG_CTRL, model_ctrl, CTRL_FIELDS, "CTRL kept by a core reset");
                expect_register(REG_IRQ_ENABLE, 32'h7, 32'hF, "IRQ_ENABLE kept by a core reset");
                @(posedge clk);
                rst_n <= 1'b1;
            end
        join
        repeat (20)
            @(posedge clk);
        expect_status(0, STATUS_FLAGS, "after a core reset");
        check_model_registers("after the dropped tile");
        axi_write(REG_IRQ_STATUS, {28'd0, DMA_ERROR});

        // Next pair from a zero field; core reset during its stream, with DMA
        // beats offered around the reset and the next tile's first beat
        // offered in the first cycle after it
        streamed = pairs_streamed;
        run_case(one_first, 1, 1'b0);
        while (!(stream_index >= 20))
            @(posedge clk);
        set_passes(2);
        ready_mode = READY_ALWAYS;
        dma_valid <= 1'b1;
        dma_addr <= 10'd1000;
        dma_data <= 64'hFFFF_0000_FFFF_0000;
        dma_last <= 1'b0;
        repeat (3)
            @(posedge clk);
        rst_n <= 1'b0;
        note("core reset during the stream");
        repeat (8)
            @(posedge clk);
        rst_n <= 1'b1;
        reset_edge = cycle + 1;
        dma_addr <= 10'd0;
        dma_data <= pair_word[two_first * BEATS];
        while (dma_ready !== 1'b1)
            @(posedge clk);
        if (cycle != reset_edge + 4)
            fail($sformatf("first beat after the core reset taken at m+%0d, expected m+4", cycle - reset_edge));
        if (pairs_streamed != streamed)
            fail("the abandoned stream ended with vec_last");
        expect_queue.push_back(two_first);
        for (int index = 1; index < BEATS; index++)
            dma_beat(index[9:0], pair_word[two_first * BEATS + index], index == BEATS - 1);
        dma_stop();
        ready_mode = READY_RANDOM;

        // AXI reset in mid pass, with a write and a read offered across it
        do
            axi_read(REG_STATUS, value);
        while (value[0] !== 1'b1 && cycle < watchdog_cycles);
        repeat (PASS_CYCLES / 2)
            @(posedge clk);
        axi_reset_with_traffic();
        expect_register(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after an AXI reset");
        expect_register(REG_IRQ_STATUS, 0, 32'h4, "COMMAND_LOST after an AXI reset");
        axi_read(REG_STATUS, value);
        if (value[0] !== 1'b1)
            fail("the running pair stopped at an AXI reset");

        // The pair finishes with its own configuration; CLEAR and PASSES
        // for the next one, whose dma_last meets another AXI reset
        set_passes(1);
        request_clear();
        wait_streamed(streamed + 1, 3 * PASS_CYCLES, "pair across an AXI reset");
        expect_status(FIELD_VALID | CLEAR_PENDING, STATUS_FLAGS, "after the pair across an AXI reset");
        dma_gap_percent = 0;
        expect_queue.push_back(one_first);
        for (int index = 0; index < BEATS; index++) begin
            if (index == BEATS - 1)
                axi_rst_n <= 1'b0;
            dma_beat(index[9:0], pair_word[one_first * BEATS + index], index == BEATS - 1);
        end
        dma_stop();
        note("AXI reset in the dma_last cycle");
        repeat (20)
            @(posedge axi_clk);
        axi_rst_n <= 1'b1;
        repeat (4)
            @(posedge axi_clk);
        axi_read(REG_STATUS, value);
        note($sformatf("STATUS %h after the AXI reset at dma_last", value));
        if (value[0] === 1'b0 && value[2] !== 1'b1)
            fail("pending CLEAR lost at an AXI reset");
        set_passes(1);
        wait_streamed(streamed + 2, 2 * PASS_CYCLES, "pair after an AXI reset at dma_last");

        // Each reset held low for the shortest time allowed
        short_axi_reset();
        short_core_reset(one_first);
        repeat (20)
            @(posedge clk);
        check_model_registers("after the resets");
    endtask

    // AXI reset low for exactly three AXI cycles, with a read of CTRL offered
    // from the first cycle after it, as a master leaving reset with the block
    // would. The AXI monitor checks that every handshake output stays low
    // from edge n+3 to edge m+3.
    task automatic short_axi_reset();
        int release_edge;
        int read_edge = -1;
        logic [31:0] data;
        expect_register(REG_CTRL, 32'h1, CTRL_FIELDS, "CTRL before a three-cycle AXI reset");
        while (read_busy || write_busy)
            @(posedge axi_clk);
        read_busy = 1'b1;
        @(posedge axi_clk);
        axi_rst_n <= 1'b0;
        note("three-cycle AXI reset");
        repeat (3)
            @(posedge axi_clk);
        axi_rst_n <= 1'b1;
        s_axi_araddr <= REG_CTRL;
        s_axi_arvalid <= 1'b1;
        s_axi_rready <= 1'b1;
        release_edge = axi_cycle + 1;

        forever begin
            @(posedge axi_clk);
            if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
                read_edge = axi_cycle;
                s_axi_arvalid <= 1'b0;
            end else if (read_edge >= 0 && s_axi_rvalid === 1'b1) begin
                break;
            end
            if (axi_cycle - release_edge > 50) begin
                fail("three-cycle AXI reset: read of CTRL not answered in 50 AXI cycles");
                finish_run();
            end
        end
        data = s_axi_rdata;
        s_axi_rready <= 1'b0;
        read_busy = 1'b0;

        if (axi_high_edge - axi_low_edge != 3 || axi_high_edge != release_edge)
            fail($sformatf("three-cycle AXI reset: reset sampled low at %0d and high at %0d, expected %0d and %0d",
                           axi_low_edge, axi_high_edge, release_edge - 3, release_edge));
        if (read_edge < release_edge + 4)
            fail($sformatf("three-cycle AXI reset: read taken at m+%0d, before m+4", read_edge - release_edge));
        if ((data & CTRL_FIELDS) !== (CTRL_RESET & CTRL_FIELDS) || s_axi_rresp !== 2'b00)
            fail($sformatf("three-cycle AXI reset: CTRL read %h response %b, expected %h", data, s_axi_rresp,
                           CTRL_RESET));
        note($sformatf("three-cycle AXI reset: read taken at m+%0d, CTRL %h", read_edge - release_edge, data));
    endtask

    // Core reset low for exactly three cycles in the middle of a tile, with
    // the next pair's first beat offered from the first cycle after it, as a
    // master leaving reset with the block would. That beat is taken at m+4,
    // and the pair streams from a zero field.
    task automatic short_core_reset(input int pair);
        int release_edge;
        int streamed = pairs_streamed;
        dma_gap_percent = 0;
        wait_dma_ready();
        set_passes(pair_passes[pair]);
        for (int index = 0; index < 300; index++)
            dma_beat(index[9:0], pair_word[pair * BEATS + index], 1'b0);
        dma_valid <= 1'b0;
        rst_n <= 1'b0;
        note("three-cycle core reset after beat 299");
        repeat (3)
            @(posedge clk);
        rst_n <= 1'b1;
        release_edge = cycle + 1;

        // First beat
        dma_beat(10'd0, pair_word[pair * BEATS], 1'b0);
        if (core_high_edge - core_low_edge != 3 || core_high_edge != release_edge)
            fail($sformatf("three-cycle core reset: reset sampled low at %0d and high at %0d, expected %0d and %0d",
                           core_low_edge, core_high_edge, release_edge - 3, release_edge));
        if (cycle != release_edge + 4)
            fail($sformatf("three-cycle core reset: first beat taken at m+%0d, expected m+4", cycle - release_edge));
        expect_queue.push_back(pair);

        for (int index = 1; index < BEATS; index++)
            dma_beat(index[9:0], pair_word[pair * BEATS + index], index == BEATS - 1);
        dma_stop();
        wait_streamed(streamed + 1, 2 * PASS_CYCLES, "pair after a three-cycle core reset");
    endtask

    // AXI reset with a write and a read offered at every edge around it
    task automatic axi_reset_with_traffic(input logic [7:0] write_address = REG_IRQ_ENABLE,
                                          input logic [31:0] write_data = 32'h5,
                                          input logic [7:0] read_address = REG_ID,
                                          input logic [31:0] read_expected = ID_VALUE,
                                          input logic [31:0] read_mask = 32'hFFFF_FFFF,
                                          input string label = "AXI reset in mid pass");
        int release_edge;
        int write_edge = -1;
        int read_edge = -1;
        bit write_response = 1'b0;
        bit read_response = 1'b0;
        while (write_busy || read_busy)
            @(posedge axi_clk);
        write_busy = 1'b1;
        read_busy = 1'b1;
        @(posedge axi_clk);
        s_axi_awaddr <= write_address;
        s_axi_wdata <= write_data;
        s_axi_wstrb <= 4'hF;
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        s_axi_araddr <= read_address;
        s_axi_arvalid <= 1'b1;
        s_axi_bready <= 1'b0;
        s_axi_rready <= 1'b0;
        axi_rst_n <= 1'b0;
        note(label);

        // A write or read taken before the outputs close gets no response
        repeat (10) begin
            @(posedge axi_clk);
            if (s_axi_awready === 1'b1)
                s_axi_awvalid <= 1'b0;
            if (s_axi_wready === 1'b1)
                s_axi_wvalid <= 1'b0;
            if (s_axi_arready === 1'b1)
                s_axi_arvalid <= 1'b0;
        end
        @(posedge axi_clk);
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        s_axi_arvalid <= 1'b1;
        axi_rst_n <= 1'b1;
        release_edge = axi_cycle + 1;
        while (write_edge < 0 || read_edge < 0) begin
            @(posedge axi_clk);
            if (s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) begin
                write_edge = axi_cycle;
                s_axi_awvalid <= 1'b0;
                s_axi_wvalid <= 1'b0;
                s_axi_bready <= 1'b1;
            end
            if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
                read_edge = axi_cycle;
                s_axi_arvalid <= 1'b0;
                s_axi_rready <= 1'b1;
            end
            if (axi_cycle - release_edge > 50) begin
                fail("no AXI access taken after the AXI reset");
                finish_run();
            end
        end
        if (write_edge < release_edge + 4 || read_edge < release_edge + 4)
            fail($sformatf("AXI access taken at m+%0d and m+%0d, before m+4", write_edge - release_edge,
                           read_edge - release_edge));
        note($sformatf("after the AXI reset: write taken at m+%0d, read at m+%0d", write_edge - release_edge,
                       read_edge - release_edge));
        model_write(write_address, write_data, 4'hF);
        while (!(write_response && read_response)) begin
            @(posedge axi_clk);
            if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
                write_response = 1'b1;
                s_axi_bready <= 1'b0;
            end
            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
                read_response = 1'b1;
                if ((s_axi_rdata & read_mask) !== (read_expected & read_mask))
                    fail($sformatf("read of %h in the first cycle after the AXI reset returned %h, expected %h under mask %h",
                                   read_address, s_axi_rdata, read_expected, read_mask));
                s_axi_rready <= 1'b0;
            end
            if (axi_cycle - release_edge > 80) begin
                fail("no AXI response after the AXI reset");
                finish_run();
            end
        end
        write_busy = 1'b0;
        read_busy = 1'b0;
    endtask

    // OUTLIER interrupt bit

    // The run's register accesses go through one write and one read process.
    // The simulator copies a task into each of its call sites, and every
    // copied nonblocking drive is checked at every evaluation, so accesses
    // called from many places would slow the other runs down as well.
    event write_request;
    event write_done;
    event read_request;
    event read_done;
    logic [7:0] request_write_address;
    logic [31:0] request_write_data;
    logic [3:0] request_strobe;
    logic [7:0] request_read_address;
    logic [31:0] read_result;

    task automatic start_register_agents();
        fork
            forever begin
                @(write_request);
                axi_write(request_write_address, request_write_data, request_strobe);
                -> write_done;
            end
            forever begin
                @(read_request);
                axi_read(request_read_address, read_result);
                -> read_done;
            end
        join_none
        @(posedge clk);
    endtask

    task automatic agent_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
        request_write_address = address;
        request_write_data = data;
        request_strobe = strobe;
        -> write_request;
        @(write_done);
    endtask

    task automatic agent_read(input logic [7:0] address, output logic [31:0] data);
        request_read_address = address;
        -> read_request;
        @(read_done);
        data = read_result;
    endtask

    task automatic agent_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string label);
        logic [31:0] value;
        agent_read(address, value);
        if ((value & mask) !== (expected & mask))
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, value,
                           expected, mask));
    endtask

    // The clk edge at which the design last raised or dropped irq, one
    // before the edge that first samples the new level
    logic irq_sampled = 1'b0;
    int irq_rise_edge = -1;
    int irq_fall_edge = -1;

    always @(posedge clk) begin
        if (irq === 1'b1 && irq_sampled !== 1'b1)
            irq_rise_edge = cycle - 1;
        if (irq === 1'b0 && irq_sampled === 1'b1)
            irq_fall_edge = cycle - 1;
        irq_sampled = irq;
    end

    // Writes a register while no core event is due. irq must take the level
    // given at the clk edge after the transfer, or hold it if it had it.
    task automatic write_check_irq(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   input logic level, input string label);
        logic level_before = irq_sampled;
        int rise_before = irq_rise_edge;
        int fall_before = irq_fall_edge;
        int transfer;
        int changed;
        agent_write(address, data, strobe);
        transfer = 2 * write_taken_edge;
        repeat (6)
            @(posedge clk);
        changed = level ? irq_rise_edge : irq_fall_edge;
        if (irq_sampled !== level)
            fail($sformatf("%s: irq is %b after the write of %h to %h, expected %b", label, irq_sampled, data, address,
                           level));
        else if (level_before !== level && changed != transfer + 1)
            fail($sformatf("%s: irq changed at edge %0d, expected %0d, one clk cycle after the transfer at %0d",
                           label, changed, transfer + 1, transfer));
        else if (level_before === level && (irq_rise_edge != rise_before || irq_fall_edge != fall_before))
            fail($sformatf("%s: irq left %b and came back after the write of %h to %h", label, level, data,
                           address));
    endtask

    // W1C of status bits with byte 0 enabled, where they alone raise irq.
    // The core takes the clear one cycle before irq falls; returns that delay
    // after the transfer and the delay from this call's AXI edge to the
    // transfer, both in clk cycles.
    task automatic clear_latency(input logic [3:0] bits, input string label, output int latency,
                                 output int write_latency);
        int fall_before = irq_fall_edge;
        int call_edge;
        int transfer;
        latency = -1;
        write_latency = -1;
        @(posedge axi_clk);
        call_edge = cycle;
        agent_write(REG_IRQ_STATUS, {28'd0, bits}, 4'b0001);
        transfer = 2 * write_taken_edge;
        write_latency = transfer - call_edge;
        repeat (16)
            @(posedge clk);
        if (irq_sampled !== 1'b0 || irq_fall_edge == fall_before)
            fail($sformatf("W1C of %s: irq is %b 16 cycles after the transfer at edge %0d", label, irq_sampled,
                           transfer));
        else
            latency = irq_fall_edge - 1 - transfer;
        note($sformatf("W1C of %s: transfer at edge %0d, taken by the core %0d cycles later", label, transfer,
                       latency));
    endtask

    // A read offered from this AXI edge with rready already high; the caller
    // holds read_busy
    task automatic read_offered_now(input logic [7:0] address, output logic [31:0] data, output int taken_edge);
        int start = axi_cycle;
        taken_edge = -1;
        s_axi_araddr <= address;
        s_axi_arvalid <= 1'b1;
        s_axi_rready <= 1'b1;
        forever begin
            @(posedge axi_clk);
            if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
                taken_edge = axi_cycle;
                s_axi_arvalid <= 1'b0;
            end else if (taken_edge >= 0 && s_axi_rvalid === 1'b1) begin
                break;
            end
            if (axi_cycle - start > 50) begin
                fail($sformatf("read of %h not answered in 50 AXI cycles", address));
                finish_run();
            end
        end
        data = s_axi_rdata;
        s_axi_rready <= 1'b0;
    endtask

    // W1C of OUTLIER that the core takes at the given clk edge. The write
    // starts on the AXI edge that lies write_latency + latency cycles before.
    task automatic timed_outlier_clear(input int core_edge, input int latency, input int write_latency,
                                       input string label);
        int call_edge = core_edge - latency - write_latency;
        if (call_edge <= cycle || call_edge % 2 != 0) begin
            fail($sformatf("%s: a W1C for edge %0d would start at edge %0d, at edge %0d on an AXI edge", label,
                           core_edge, call_edge, cycle));
            return;
        end
        do
            @(posedge axi_clk);
        while (cycle < call_edge);
        agent_write(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'b0001);
        if (2 * write_taken_edge + latency != core_edge)
            fail($sformatf("%s: W1C transfer at edge %0d reaches the core at %0d, not at %0d", label,
                           2 * write_taken_edge, 2 * write_taken_edge + latency, core_edge));
    endtask

    // Core reset while a pair is processing, with CLEAR written while it
    // holds and a read of IRQ_STATUS offered in the first AXI cycle after
    // rst_n rises. The reset ends at an edge of the given parity.
    task automatic core_reset_with_accesses(input int release_parity, input string label);
        logic [31:0] value;
        int taken_edge;
        int streamed = pairs_streamed;
        int vectors = vectors_taken;
        @(posedge clk);
        rst_n <= 1'b0;
        note(label);
        do
            agent_read(REG_STATUS, value);
        while (value[3] !== 1'b1 && cycle - core_low_edge < 100);
        if (value[3] !== 1'b1)
            fail($sformatf("%s: STATUS.CORE_RESET not set", label));
        model_core_in_reset = 1'b1;
        agent_write(REG_COMMAND, 32'h1);
        model_core_in_reset = 1'b0;
        agent_expect(REG_IRQ_STATUS, {28'd0, COMMAND_LOST}, 32'hF, {label, ", IRQ_STATUS in reset"});
        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, {label, ", IRQ_ENABLE in reset"});
        if (irq_sampled !== 1'b0 || irq_fall_edge < core_low_edge || irq_fall_edge > core_low_edge + 3)
            fail($sformatf("%s: reset sampled low at edge %0d, irq %b, last fell at edge %0d", label, core_low_edge,
                           irq_sampled, irq_fall_edge));

        // Release
        while (read_busy)
            @(posedge axi_clk);
        read_busy = 1'b1;
        @(posedge clk);
        if ((cycle + 1) % 2 != release_parity)
            @(posedge clk);
        rst_n <= 1'b1;
        if (cycle % 2 != 0)
            @(posedge axi_clk);
        read_offered_now(REG_IRQ_STATUS, value, taken_edge);
        read_busy = 1'b0;
        note($sformatf("%s: reset sampled high at edge %0d, IRQ_STATUS read taken at edge %0d", label,
                       core_high_edge, 2 * taken_edge));
        if ((value & 32'hF) !== {28'd0, COMMAND_LOST})
            fail($sformatf("%s: IRQ_STATUS %h in the first cycle after the reset, expected %h", label, value,
                           COMMAND_LOST));
        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, {label, ", IRQ_ENABLE after"});
        repeat (20)
            @(posedge clk);
        if (irq_sampled !== 1'b0 || irq_rise_edge > irq_fall_edge)
            fail($sformatf("%s: irq %b after the reset, last rose at edge %0d", label, irq_sampled, irq_rise_edge));
        if (pairs_streamed != streamed || vectors_taken != vectors)
            fail($sformatf("%s: vectors taken around the reset, so the pair was no longer processing", label));
        agent_expect(REG_CTRL, model_ctrl, CTRL_FIELDS, {label, ", after"});
        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, {label, ", after"});
        agent_expect(REG_IRQ_STATUS, {28'd0, model_irq_status}, irq_status_mask(), {label, ", after"});
        agent_expect(REG_PAIR_COUNT, {model_dropped[15:0], model_streamed[15:0]}, 32'hFFFF_FFFF, {label, ", after"});
        agent_expect(REG_OUTLIER_COUNT, model_outliers, 32'hFFFF_FFFF, {label, ", after"});
        agent_expect(REG_STATUS, 0, STATUS_FLAGS, {label, ", after"});
    endtask

    // Registers that the model predicts, read through the agent
    task automatic agent_check_model_registers(input string label);
        agent_expect(REG_CTRL, model_ctrl, CTRL_FIELDS, label);
        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, label);
        agent_expect(REG_IRQ_STATUS, {28'd0, model_irq_status}, irq_status_mask(), label);
        agent_expect(REG_PAIR_COUNT, {model_dropped[15:0], model_streamed[15:0]}, 32'hFFFF_FFFF, label);
        agent_expect(REG_OUTLIER_COUNT, model_outliers, 32'hFFFF_FFFF, label);
    endtask

    // AXI reset alone with OUTLIER set and enabled and no replace event due.
    // OUTLIER must read 1 in the first cycle after the reset, after IRQ_ENABLE
    // bit 3 is written again, and 40 clk cycles later, with irq high throughout.
    task automatic outlier_kept_by_axi_reset(input int passes, input string label);
        logic [31:0] expected = {28'd0, model_irq_status & ~COMMAND_LOST};
        int fall_before;
        if (irq_sampled !== 1'b1 || !model_irq_status[3] || !model_irq_enable[3])
            fail($sformatf("%s: irq %b, IRQ_STATUS model %b and IRQ_ENABLE model %b before the reset, expected OUTLIER set and enabled",
                           label, irq_sampled, model_irq_status, model_irq_enable));
        axi_reset_with_traffic(REG_CTRL, {26'd0, 2'(passes - 1), 3'b000, 1'b1}, REG_IRQ_STATUS, expected, 32'hF,
                               label);
        if (irq_sampled !== 1'b0 || irq_fall_edge != 2 * (axi_low_edge + 3) + 1)
            fail($sformatf("%s: irq %b, fell at edge %0d, expected at %0d, one clk cycle after IRQ_ENABLE is cleared",
                           label, irq_sampled, irq_fall_edge, 2 * (axi_low_edge + 3) + 1));
        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b1, {label, ", IRQ_ENABLE OUTLIER after the reset"});
        agent_expect(REG_IRQ_STATUS, expected, 32'hF, {label, ", IRQ_STATUS after the reset"});
        fall_before = irq_fall_edge;
        repeat (40)
            @(posedge clk);
        if (irq_sampled !== 1'b1 || irq_fall_edge != fall_before)
            fail($sformatf("%s: irq %b 40 cycles later, last fell at edge %0d, reset sampled high at AXI edge %0d",
                           label, irq_sampled, irq_fall_edge, axi_high_edge));
        agent_expect(REG_IRQ_STATUS, expected, 32'hF, {label, ", IRQ_STATUS 40 cycles later"});
        note($sformatf("%s: OUTLIER kept, reset sampled high at AXI edge %0d", label, axi_high_edge));
    endtask

    // Set by the first pass and by a later one, W1C and its strobe, IRQ_ENABLE
    // bit 3 with and without the other bits, an event and a clear that the
    // core takes at one edge, each reset alone with OUTLIER set, and an AXI
    // reset after an odd and after an even count of OUTLIER clears
    task automatic test_outlier_irq();
        int first;
        int count;
        int passes;
        int first_pass_outliers = 0;
        logic [31:0] value;
        int tile_edge;
        int event_edges [$];
        string spacing = "";
        int clear_latencies [$];
        int error_latency = -1;
        int latency = -1;
        int write_latency = -1;
        int unused;
        bit second_pass = 1'b0;
        int seen;
        int start;
        int event_parity;
        int release_parity;
        int first_edge;
        int target;
        int falls;
        int streamed;
        int outlier_latency;

        first = load_case("two_pass", count, passes);
        for (int index = 0; index < VECTORS; index++)
            first_pass_outliers += int'(pass_word[index][24]);
        if (first_pass_outliers < 4 || pair_outliers[first] == first_pass_outliers)
            fail($sformatf("case two_pass: %0d replaced vectors in the first pass and %0d in all, expected 4 or more in the first and some in the second",
                           first_pass_outliers, pair_outliers[first]));
        watchdog_cycles = cycle + 4 * PASS_CYCLES;
        ready_mode = READY_ALWAYS;
        dma_gap_percent = 0;
        response_delay_percent = 0;
        start_register_agents();

        // IRQ_ENABLE bit 3 and its byte strobe
        agent_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
        agent_expect(REG_IRQ_ENABLE, 0, 32'hF, "IRQ_ENABLE all ones, byte 0 not enabled");
        agent_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001);
        agent_expect(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE all ones in byte 0");
        agent_write(REG_IRQ_ENABLE, 32'h0);
        agent_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS before the first pair");

        // Clear delay of a core-side bit, DMA_ERROR from a dropped tile
        send_short_tile(first, 3);
        repeat (4)
            @(posedge clk);
        write_check_irq(REG_IRQ_ENABLE, 32'hA, 4'hF, 1'b1, "IRQ_ENABLE DMA_ERROR and OUTLIER with DMA_ERROR set");
        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b0, "IRQ_ENABLE OUTLIER alone with DMA_ERROR set");
        write_check_irq(REG_IRQ_ENABLE, 32'h2, 4'hF, 1'b1, "IRQ_ENABLE DMA_ERROR alone");
        clear_latency(DMA_ERROR, "DMA_ERROR", error_latency, unused);
        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b0, "IRQ_ENABLE OUTLIER alone");
        agent_expect(REG_IRQ_STATUS, 0, 32'hF, "IRQ_STATUS after the W1C of DMA_ERROR");

        // First pair. Each rise of irq in its first pass is a replace event
        // after a cleared OUTLIER; the bit is cleared again at once, which
        // gives the clear delay and the spacing of the events.
        agent_write(REG_CTRL, {26'd0, 2'(passes - 1), 3'b000, 1'b1});
        send_pair(first);
        tile_edge = last_beat_edge;
        fork
            begin
                do
                    agent_read(REG_STATUS, value);
                while (!(value[0] === 1'b1 && value[5:4] === 2'd1) && vec_valid !== 1'b1);
                second_pass = 1'b1;
            end
            begin
                seen = irq_rise_edge;
                while (!second_pass) begin
                    @(posedge clk);
                    if (irq_rise_edge != seen) begin
                        seen = irq_rise_edge;
                        event_edges.push_back(irq_rise_edge - 1);
                        falls = irq_fall_edge;
                        @(posedge axi_clk);
                        start = cycle;
                        agent_write(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'b0001);
                        write_latency = 2 * write_taken_edge - start;
                        while (irq_fall_edge == falls && cycle < 2 * write_taken_edge + 16)
                            @(posedge clk);
                        clear_latencies.push_back(irq_fall_edge == falls ? -1 : irq_fall_edge - 1 - 2 * write_taken_edge);
                    end
                end
            end
        join
        foreach (event_edges[index])
            spacing = {spacing, $sformatf(" %0d", event_edges[index] - event_edges[0])};
        if (event_edges.size() == 0)
            fail("first pass: irq did not rise with IRQ_ENABLE 8, so OUTLIER was not set");
        else
            note($sformatf("first pass: %0d replace events seen by irq, the first at edge %0d, %0d cycles after the tile's last beat, then at +%s",
                           event_edges.size(), event_edges[0], event_edges[0] - tile_edge, spacing));
        foreach (clear_latencies[index])
            if (clear_latencies[index] != error_latency)
                fail($sformatf("first pass: W1C of OUTLIER after event %0d taken by the core %0d cycles after the transfer, DMA_ERROR's %0d",
                               index, clear_latencies[index], error_latency));
        latency = error_latency;
        note($sformatf("first pass: %0d W1Cs of OUTLIER, each taken by the core %0d cycles after its transfer",
                       clear_latencies.size(), latency));
        agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF,
                        "OUTLIER_COUNT at the start of the second pass");
        agent_expect(REG_IRQ_STATUS, 0, 32'hF, "IRQ_STATUS after the W1C of each first-pass event");

        // Second pass: OUTLIER is set again, and a core reset follows while
        // the pair is still processing. A W1C reaches the core only on edges
        // of one parity, and this design's replace events keep the phase of
        // the edge that released the core reset, so the reset ends on the
        // parity that puts the next pair's events on those edges.
        seen = irq_rise_edge;
        while (irq_rise_edge == seen && vec_valid !== 1'b1)
            @(posedge clk);
        if (irq_rise_edge == seen)
            fail("second pass: irq did not rise before the stream, so OUTLIER was not set");
        else
            note($sformatf("second pass: replace event at edge %0d", irq_rise_edge - 1));
        event_parity = (latency + write_latency) % 2;
        release_parity = event_edges.size() == 0 ? 0 : (event_parity + event_edges[0] - core_high_edge) % 2;
        if (release_parity < 0)
            release_parity += 2;
        core_reset_with_accesses(release_parity, "core reset in the second pass with OUTLIER set");

        // Second run of the pair. Clears that the core takes at the edge of
        // its second event (OUTLIER set), two cycles after its third, and at
        // the edge of its fourth (OUTLIER clear): the events keep the bit.
        send_pair(first);
        start = cycle;
        seen = irq_rise_edge;
        while (irq_rise_edge == seen && cycle - start < 2 * PASS_CYCLES)
            @(posedge clk);
        first_edge = irq_rise_edge - 1;
        if (irq_rise_edge == seen || event_edges.size() < 4) begin
            fail($sformatf("second run: %0d events known and irq rose at edge %0d, so no clear can be aligned",
                           event_edges.size(), irq_rise_edge));
        end else if ((first_edge - event_parity) % 2 != 0) begin
            fail($sformatf("second run: first event at edge %0d, where no W1C can reach the core with delay %0d",
                           first_edge, latency));
        end else begin
            target = first_edge + event_edges[1] - event_edges[0];
            falls = irq_fall_edge;
            timed_outlier_clear(target, latency, write_latency, "clear at an event with OUTLIER set");
            while (cycle < target + 4)
                @(posedge clk);
            if (irq_fall_edge != falls || irq_sampled !== 1'b1)
                fail($sformatf("event and W1C taken at edge %0d with OUTLIER set: irq fell at edge %0d", target,
                               irq_fall_edge));
            target = first_edge + event_edges[2] - event_edges[0] + 2;
            timed_outlier_clear(target, latency, write_latency, "clear two cycles after an event");
            while (cycle < target + 4)
                @(posedge clk);
            if (irq_fall_edge != target + 1)
                fail($sformatf("W1C taken at edge %0d, two cycles after an event: irq fell at edge %0d, expected %0d",
                               target, irq_fall_edge, target + 1));
            target = first_edge + event_edges[3] - event_edges[0];
            timed_outlier_clear(target, latency, write_latency, "clear at an event with OUTLIER clear");
            while (cycle < target + 4)
                @(posedge clk);
            if (irq_rise_edge != target + 1)
                fail($sformatf("event and W1C taken at edge %0d with OUTLIER clear: irq rose at edge %0d, expected %0d",
                               target, irq_rise_edge, target + 1));
            else
                note($sformatf("events and W1C taken at edges %0d and %0d: OUTLIER kept both times",
                               first_edge + event_edges[1] - event_edges[0], target));
        end

        // Register checks between the first and the second pass, where no
        // replace event falls
        do
            agent_read(REG_STATUS, value);
        while (!(value[0] === 1'b1 && value[5:4] === 2'd1) && vec_valid !== 1'b1);
        agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF, "second run, OUTLIER_COUNT");
        agent_read(REG_IRQ_STATUS, value);
        model_irq_status[3] = value[3];
        agent_expect(REG_IRQ_STATUS, {28'd0, COMMAND_LOST | OUTLIER}, 32'hF, "second run, IRQ_STATUS");
        write_check_irq(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110, 1'b1, "W1C of all ones, byte 0 not enabled");
        agent_expect(REG_IRQ_STATUS, {28'd0, COMMAND_LOST | OUTLIER}, 32'hF,
                        "W1C of all ones, byte 0 not enabled");
        write_check_irq(REG_IRQ_ENABLE, 32'hC, 4'hF, 1'b1, "IRQ_ENABLE COMMAND_LOST and OUTLIER");
        write_check_irq(REG_IRQ_ENABLE, 32'h4, 4'hF, 1'b1, "IRQ_ENABLE COMMAND_LOST alone");
        write_check_irq(REG_IRQ_ENABLE, 32'h3, 4'hF, 1'b0, "IRQ_ENABLE PAIR_DONE and DMA_ERROR");
        write_check_irq(REG_IRQ_ENABLE, 32'hF, 4'hF, 1'b1, "IRQ_ENABLE all bits");
        write_check_irq(REG_IRQ_STATUS, 32'hFFFF_FFF7, 4'hF, 1'b1, "W1C of every bit but OUTLIER");
        agent_expect(REG_IRQ_STATUS, {28'd0, OUTLIER}, 32'hF, "W1C of every bit but OUTLIER");
        write_check_irq(REG_IRQ_ENABLE, 32'h7, 4'hF, 1'b0, "IRQ_ENABLE bits 2 to 0 with OUTLIER set");
        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b1, "IRQ_ENABLE OUTLIER alone");

        // AXI reset alone while the pair runs, with a write of CTRL and a read
        // of IRQ_STATUS offered in the first cycle after it
        axi_reset_with_traffic(REG_CTRL, {26'd0, 2'(passes - 1), 3'b000, 1'b1}, REG_IRQ_STATUS, {28'd0, OUTLIER},
                               32'hF, "AXI reset with OUTLIER set and enabled");
        if (irq_sampled !== 1'b0 || irq_fall_edge != 2 * (axi_low_edge + 3) + 1)
            fail($sformatf("AXI reset: irq %b, fell at edge %0d, expected at %0d, one clk cycle after IRQ_ENABLE is cleared",
                           irq_sampled, irq_fall_edge, 2 * (axi_low_edge + 3) + 1));
        agent_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after an AXI reset");
        agent_expect(REG_IRQ_STATUS, {28'd0, OUTLIER}, 32'hF, "OUTLIER kept by an AXI reset");
        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b1, "IRQ_ENABLE OUTLIER after an AXI reset");
        agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF,
                        "OUTLIER_COUNT after the register checks, so no event fell among them");
        agent_read(REG_STATUS, value);
        if (!(value[0] === 1'b1 && value[5:4] === 2'd1))
            fail($sformatf("STATUS %h after the register checks, expected the second pass running", value));

        // The pair is abandoned by a second core reset
        core_reset_with_accesses(release_parity, "core reset in the second pass after an AXI reset");

        // Third run of the pair, with an AXI reset after one W1C of OUTLIER
        // since the previous AXI reset and then after two. The reset has one
        // call site, since each copy of its bus drives slows every run.
        watchdog_cycles = cycle + 3 * PASS_CYCLES;
        streamed = pairs_streamed;
        for (int clears = 1; clears <= 2; clears++) begin
            if (clears == 1) begin
                // One W1C, then OUTLIER set by the first pass
                write_check_irq(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'hF, 1'b0,
                                "W1C of OUTLIER, one since the AXI reset");
                send_pair(first);
                do
                    agent_read(REG_STATUS, value);
                while (!(value[0] === 1'b1 && value[5:4] === 2'd1) && vec_valid !== 1'b1);
                agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF, "third run, OUTLIER_COUNT");
                agent_expect(REG_IRQ_STATUS, {28'd0, model_irq_status | OUTLIER}, 32'hF, "third run, IRQ_STATUS");
                model_irq_status |= OUTLIER;
                irq_model_change = cycle;
            end else begin
                // Two W1Cs, then OUTLIER set again by the second pass
                clear_latency(OUTLIER, "OUTLIER after an AXI reset", outlier_latency, unused);
                if (outlier_latency != error_latency)
                    fail($sformatf("W1C of OUTLIER after an AXI reset taken by the core %0d cycles after the transfer, DMA_ERROR's %0d",
                                   outlier_latency, error_latency));
                write_check_irq(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'hF, 1'b0,
                                "W1C of OUTLIER, two since the AXI reset");
                agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF,
                             "OUTLIER_COUNT after the two W1Cs, so no event fell among the third run's checks");
                agent_read(REG_STATUS, value);
                if (!(value[0] === 1'b1 && value[5:4] === 2'd1))
                    fail($sformatf("STATUS %h after the third run's checks, expected the second pass running", value));
                wait_streamed(streamed + 1, 2 * PASS_CYCLES, "third run");
                repeat (20)
                    @(posedge clk);
                agent_check_model_registers("third run, streamed");
            end
            outlier_kept_by_axi_reset(passes,
                                      $sformatf("AXI reset after %s W1C of OUTLIER", clears == 1 ? "one" : "two"));
        end
        agent_check_model_registers("third run, after the AXI resets");
    endtask

    // Flat planes

    // Fails a case whose expected stream has no NOPEAK vector, as a case from
    // the release 1.1 generator would have, so that a stale case folder fails
    function automatic void expect_nopeak(input int first, input int count, input string name);
        int found = 0;
        for (int index = first * VECTORS; index < (first + count) * VECTORS; index++)
            found += int'(expect_word[index][31]);
        if (found == 0)
            fail($sformatf("case %s: no vector of expect.hex has NOPEAK (bit 31) set", name));
        note($sformatf("case %s: %0d of %0d expected vectors with NOPEAK", name, found, count * VECTORS));
    endfunction

    // Blank and uniform tiles, planes flat but for one value, a partly flat
    // tile. Each case starts after a clear, and the flat-but-one case resets
    // the core before its second pair.
    task automatic test_flat();
        string names [4] = '{"blank", "uniform_tile", "flat_but_one", "partly_flat"};
        int first [4];
        int counts [4];
        int passes;
        int total = 0;
        int total_passes = 0;

        foreach (names[index]) begin
            first[index] = load_case(names[index], counts[index], passes);
            expect_nopeak(first[index], counts[index], names[index]);
            total += counts[index];
            total_passes += counts[index] * passes;
        end
        watchdog_cycles = cycle + (total_passes + 4) * PASS_CYCLES;
        ready_mode = READY_RANDOM;
        ready_percent = 75;
        dma_gap_percent = 10;
        axi_write(REG_IRQ_ENABLE, 32'h1);

        foreach (names[index])
            run_case(first[index], counts[index], 1'b1);
        wait_streamed(total, (total_passes + 2) * PASS_CYCLES, "flat cases");
        repeat (20)
            @(posedge clk);
        check_model_registers("after the flat cases");
        expect_status(FIELD_VALID, STATUS_FLAGS, "after the flat cases");
        note($sformatf("flat cases: %0d vectors taken with NOPEAK", nopeak_taken));
    endtask

    // Two passes a pair: a flow, a uniform tile on the carried field, a flow
    // from that field, and a blank pair after a clear
    task automatic test_flat_sequence();
        int first;
        int count;
        int passes;

        first = load_case("flat_sequence", count, passes);
        expect_nopeak(first, count, "flat_sequence");
        watchdog_cycles = cycle + (count * passes + 3) * PASS_CYCLES;
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        dma_gap_percent = 20;

        run_case(first, count, 1'b0);
        wait_streamed(count, (count * passes + 1) * PASS_CYCLES, "flat sequence");
        repeat (20)
            @(posedge clk);
        check_model_registers("after the flat sequence");
        expect_status(FIELD_VALID, STATUS_FLAGS, "after the flat sequence");
        note($sformatf("flat sequence: %0d vectors taken with NOPEAK", nopeak_taken));
    endtask

    // Main sequence
    // An always block rather than initial, so that the tasks' nonblocking
    // drives stay nonblocking in every simulator; finish_run ends the run.
    int seed = 1;

    always begin
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        dma_valid = 1'b0;
        dma_addr = 10'd0;
        dma_data = 64'd0;
        dma_last = 1'b0;
        s_axi_awaddr = 8'd0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'd0;
        s_axi_wstrb = 4'd0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = 8'd0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        vec_ready = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 8'd0;

        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("pass_cycles=%d", PASS_CYCLES));
        void'($value$plusargs("cases=%s", case_dir));
        if ($value$plusargs("seed=%d", seed))
            void'($urandom(seed));
        note($sformatf("+test=%s +seed=%0d, clk period %0.3f ns", test_name, seed, period_ns));

        // Both resets together at first; outputs are judged once they have acted
        repeat (16)
            @(posedge clk);
        rst_n <= 1'b1;
        axi_rst_n <= 1'b1;
        repeat (10)
            @(posedge clk);
        checks_on = 1'b1;

        case (test_name)
            "workload": test_workload();
            "passes": test_passes();
            "stalls": test_stalls();
            "edges": test_edges();
            "dma": test_dma();
            "regs": test_regs();
            "resets": test_resets();
            "flat": test_flat();
            "flat_sequence": test_flat_sequence();
            "outlier_irq": test_outlier_irq();
            default: fail($sformatf("unknown +test=%s", test_name));
        endcase

        repeat (50)
            @(posedge clk);
        if (expect_queue.size() != 0 || stream_index != 0)
            fail($sformatf("%0d pairs still expected at the end", expect_queue.size()));
        note($sformatf("%0d pairs streamed, %0d vectors, %0d beats", pairs_streamed, vectors_taken, beats_taken));
        finish_run();
    end

endmodule

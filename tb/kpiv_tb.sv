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

    localparam logic [2:0] PAIR_DONE = 3'b001;
    localparam logic [2:0] DMA_ERROR = 3'b010;
    localparam logic [2:0] COMMAND_LOST = 3'b100;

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
    logic [2:0] model_irq_enable = 3'b000;
    logic [2:0] model_irq_status = 3'b000;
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
                    model_irq_status &= ~data[2:0];
            REG_IRQ_ENABLE:
                if (strobe[0])
                    model_irq_enable = data[2:0];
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

        // Interrupt level once the status model has settled
        if (checks_on && core_quiet && axi_quiet && cycle - irq_model_change > 12
                && cycle - core_quiet_since > 12 && 2 * (axi_cycle - axi_quiet_since) > 12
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
            fail($sformatf("%s vector %0d: expected %h (U %0d V %0d R %0d), seen %h (U %0d V %0d R %0d index %0d)",
                           pair_label[pair], stream_index, expected, $signed(expected[11:0]),
                           $signed(expected[23:12]), expected[24], vec_data, $signed(vec_data[11:0]),
                           $signed(vec_data[23:12]), vec_data[24], vec_data[30:25]));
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
            model_irq_enable = 3'b000;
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

    // Registers that the model predicts
    task automatic check_model_registers(input string label);
        expect_register(REG_CTRL, model_ctrl, CTRL_FIELDS, label);
        expect_register(REG_IRQ_ENABLE, {29'd0, model_irq_enable}, 32'h7, label);
        expect_register(REG_IRQ_STATUS, {29'd0, model_irq_status}, 32'h7, label);
        expect_register(REG_PAIR_COUNT, {model_dropped[15:0], model_streamed[15:0]}, 32'hFFFF_FFFF, label);
        expect_register(REG_OUTLIER_COUNT, model_outliers, 32'hFFFF_FFFF, label);
    endtask

    // Clears the interrupt status bits that are set
    task automatic clear_irq_status();
        axi_write(REG_IRQ_STATUS, 32'h7);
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
            expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, $sformatf("tile of %0d beats", lengths[index]));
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
                    axi_write(REG_IRQ_STATUS, {29'd0, DMA_ERROR});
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
        expect_register(REG_IRQ_ENABLE, 0, 32'h7, "IRQ_ENABLE byte 0 not enabled");
        axi_write(REG_IRQ_ENABLE, 32'hFFFF_FF05, 4'b0001);
        expect_register(REG_IRQ_ENABLE, 5, 32'h7, "IRQ_ENABLE byte 0");
        axi_write(REG_IRQ_ENABLE, 32'h0000_0002, 4'b1111, 3);
        expect_register(REG_IRQ_ENABLE, 2, 32'h7, "IRQ_ENABLE, data after address");
        axi_write(REG_IRQ_ENABLE, 32'h0000_0006, 4'b1111, -2);
        expect_register(REG_IRQ_ENABLE, 6, 32'h7, "IRQ_ENABLE, address after data");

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
        expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, "DMA_ERROR masked");
        axi_write(REG_IRQ_ENABLE, 32'h2);
        repeat (16)
            @(posedge clk);
        if (irq !== 1'b1)
            fail("irq low with DMA_ERROR set and enabled");
        axi_write(REG_IRQ_STATUS, 32'h2, 4'b1110);
        expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, "W1C with byte 0 not enabled");
        axi_write(REG_IRQ_STATUS, 32'h5);
        expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, "W1C of other bits");
        axi_write(REG_IRQ_STATUS, 32'h2);
        expect_register(REG_IRQ_STATUS, 0, 32'h7, "W1C of DMA_ERROR");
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
        expect_register(REG_IRQ_STATUS, COMMAND_LOST, 32'h7, "COMMAND during core reset");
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
        mask = address == REG_CTRL ? CTRL_FIELDS : 32'h7;
        for (int offset = -3; offset <= 2; offset++) begin
            axi_read(address, old_value);
            new_value = address == REG_CTRL ? (old_value ^ 32'h30) & CTRL_FIELDS : (old_value ^ 32'h5) & 32'h7;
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
                expect_register(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE kept by a core reset");
                @(posedge clk);
                rst_n <= 1'b1;
            end
        join
        repeat (20)
            @(posedge clk);
        expect_status(0, STATUS_FLAGS, "after a core reset");
        check_model_registers("after the dropped tile");
        axi_write(REG_IRQ_STATUS, {29'd0, DMA_ERROR});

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
        repeat (20)
            @(posedge clk);
        check_model_registers("after the resets");
    endtask

    // AXI reset with a write and a read offered at every edge around it
    task automatic axi_reset_with_traffic();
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
        s_axi_awaddr <= REG_IRQ_ENABLE;
        s_axi_wdata <= 32'h5;
        s_axi_wstrb <= 4'hF;
        s_axi_awvalid <= 1'b1;
        s_axi_wvalid <= 1'b1;
        s_axi_araddr <= REG_ID;
        s_axi_arvalid <= 1'b1;
        s_axi_bready <= 1'b0;
        s_axi_rready <= 1'b0;
        axi_rst_n <= 1'b0;
        note("AXI reset in mid pass");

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
        model_write(REG_IRQ_ENABLE, 32'h5, 4'hF);
        while (!(write_response && read_response)) begin
            @(posedge axi_clk);
            if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
                write_response = 1'b1;
                s_axi_bready <= 1'b0;
            end
            if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
                read_response = 1'b1;
                if (s_axi_rdata !== ID_VALUE)
                    fail($sformatf("read of ID after the AXI reset returned %h", s_axi_rdata));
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

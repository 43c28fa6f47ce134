// Unit test of the resampler against windows from the reference model
`timescale 1ns / 1ps

module resampler_tb;

    localparam int MAX_CASES = 16;
    localparam int A_WORDS = 49 * 32;
    localparam int B_WORDS = 49 * 72;

    logic clk = 1'b0;
    logic reset = 1'b1;

    always #3.635 clk = ~clk;

    // Case data
    string       case_dir;
    logic [31:0] case_count [1];
    logic [31:0] config_words [MAX_CASES * 6];
    logic [63:0] bank_words [MAX_CASES * 1024];
    logic [31:0] field_words [MAX_CASES * 256];
    logic [63:0] expect_a [MAX_CASES * A_WORDS];
    logic [63:0] expect_b [MAX_CASES * B_WORDS];
    logic [31:0] count_words [MAX_CASES * 6];

    // Device
    logic             pass_start = 1'b0;
    logic             pred_zero = 1'b0;
    logic             pred_region = 1'b0;
    logic             pass_done;
    logic             fm_req;
    logic [7:0]       fm_addr;
    logic             fm_gnt;
    logic [31:0]      fm_rdata;
    logic             fm_rvalid;
    logic [3:0]       bank_ren;
    logic [3:0][7:0]  bank_addr;
    logic [3:0][63:0] bank_dout;
    logic             wa_req;
    logic [7:0]       wa_addr;
    logic [63:0]      wa_data;
    logic             wa_gnt;
    logic             wb_req;
    logic [7:0]       wb_addr;
    logic [63:0]      wb_data;
    logic             wb_gnt;
    logic [5:0]       res_window;
    logic [4:0]       res_rows_a;
    logic [4:0]       res_rows_b;
    logic [5:0]       feed_window;

    kpiv_resampler dut (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (1'b0),
        .pass_start  (pass_start),
        .pred_zero   (pred_zero),
        .pred_region (pred_region),
        .pass_done   (pass_done),
        .fm_req      (fm_req),
        .fm_addr     (fm_addr),
        .fm_gnt      (fm_gnt),
        .fm_rdata    (fm_rdata),
        .fm_rvalid   (fm_rvalid),
        .bank_ren    (bank_ren),
        .bank_addr   (bank_addr),
        .bank_dout   (bank_dout),
        .wa_req      (wa_req),
        .wa_addr     (wa_addr),
        .wa_data     (wa_data),
        .wa_gnt      (wa_gnt),
        .wb_req      (wb_req),
        .wb_addr     (wb_addr),
        .wb_data     (wb_data),
        .wb_gnt      (wb_gnt),
        .res_window  (res_window),
        .res_rows_a  (res_rows_a),
        .res_rows_b  (res_rows_b),
        .feed_window (feed_window)
    );

    // Tile banks, loaded through their ports between passes
    logic        loading = 1'b0;
    logic [3:0]  load_bank = 4'd0;
    logic [7:0]  load_addr = 8'd0;
    logic [63:0] load_data = 64'd0;

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        kpiv_sram_256x64 u_sram (
            .clk  (clk),
            .men  (loading ? load_bank[bank] : bank_ren[bank]),
            .wen  (loading & load_bank[bank]),
            .ren  (~loading & bank_ren[bank]),
            .addr (loading ? load_addr : bank_addr[bank]),
            .din  (load_data),
            .dout (bank_dout[bank])
        );
    end

    // Field memory behind an arbiter that refuses some cycles
    int          refuse_fm = 0;
    int          refuse_a = 0;
    int          refuse_b = 0;
    int          pace = 0;
    logic        fm_allow = 1'b1;
    logic        field_load = 1'b0;
    logic [7:0]  field_load_addr = 8'd0;
    logic [31:0] field_load_data = 32'd0;
    logic [31:0] field_dout;
    logic        fm_pending = 1'b0;

    assign fm_gnt = fm_req & fm_allow & ~field_load;

    kpiv_sram_256x32 u_field (
        .clk  (clk),
        .men  (field_load | fm_gnt),
        .wen  (field_load),
        .ren  (fm_gnt),
        .addr (field_load ? field_load_addr : fm_addr),
        .din  (field_load_data),
        .dout (field_dout)
    );

    // Read data is noise outside the valid cycle
    always @(posedge clk) begin
        fm_allow <= $urandom_range(99) >= refuse_fm;
        fm_pending <= fm_gnt;
        fm_rvalid <= fm_pending;
        fm_rdata <= fm_pending ? field_dout : $urandom;
    end

    // Window buffers that refuse some cycles
    logic wa_allow = 1'b1;
    logic wb_allow = 1'b1;

    assign wa_gnt = wa_req & wa_allow;
    assign wb_gnt = wb_req & wb_allow;

    always @(posedge clk) begin
        wa_allow <= $urandom_range(99) >= refuse_a;
        wb_allow <= $urandom_range(99) >= refuse_b;
    end

    // Array stand-in: follows the resampler, or holds each window a random time
    logic [5:0] feed_q = 6'd0;
    int         feed_hold = 0;

    always @(posedge clk) begin
        if (pass_start) begin
            feed_q <= 6'd0;
            feed_hold <= $urandom_range(1200);
        end else if (pace == 0) begin
            feed_q <= (res_window > 6'd48) ? 6'd48 : res_window;
        end else if (feed_hold > 0) begin
            feed_hold <= feed_hold - 1;
        end else if (res_window > feed_q && feed_q < 6'd48) begin
            feed_q <= feed_q + 6'd1;
            feed_hold <= $urandom_range(1200);
        end
    end

    assign feed_window = feed_q;

    // Checks of every granted word
    int    case_index = 0;
    int    errors = 0;
    int    granted_a = 0;
    int    granted_b = 0;
    int    done_pulses = 0;
    int    field_reads = 0;
    int    second_reads_a = 0;
    int    second_reads_b = 0;
    int    cycle = 0;
    int    a_done_cycle [49];
    int    b_done_cycle [49];
    logic  checking = 1'b0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR case %0d cycle %0d: %s", case_index, cycle, message);
        end
    endtask

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (checking && wa_req && wa_gnt) begin
            int window;
            int word;
            window = granted_a / 32;
            word = granted_a % 32;
            if (granted_a >= A_WORDS) begin
                fail("A word after the last window");
            end else begin
                if (wa_addr !== 8'((window % 2) * 32 + word)) begin
                    fail($sformatf("A window %0d word %0d address %0d", window, word, wa_addr));
                end
                if (wa_data !== expect_a[case_index * A_WORDS + granted_a]) begin
                    fail($sformatf("A window %0d word %0d data %016x expected %016x",
                                   window, word, wa_data, expect_a[case_index * A_WORDS + granted_a]));
                end
                if (window >= int'(feed_window) + 2) begin
                    fail($sformatf("A window %0d written while the array reads %0d", window, feed_window));
                end
                if (word == 31) begin
                    a_done_cycle[window] <= cycle;
                end
            end
            granted_a <= granted_a + 1;
        end
        if (checking && wb_req && wb_gnt) begin
            int window;
            int word;
            window = granted_b / 72;
            word = granted_b % 72;
            if (granted_b >= B_WORDS) begin
                fail("B word after the last window");
            end else begin
                if (wb_addr !== 8'((window % 2) * 72 + word)) begin
                    fail($sformatf("B window %0d word %0d address %0d", window, word, wb_addr));
                end
                if (wb_data !== expect_b[case_index * B_WORDS + granted_b]) begin
                    fail($sformatf("B window %0d word %0d data %016x expected %016x",
                                   window, word, wb_data, expect_b[case_index * B_WORDS + granted_b]));
                end
                if (window >= int'(feed_window) + 2) begin
                    fail($sformatf("B window %0d written while the array reads %0d", window, feed_window));
                end
                if (word == 71) begin
                    b_done_cycle[window] <= cycle;
                end
            end
            granted_b <= granted_b + 1;
        end
        if (checking && fm_gnt) begin
            field_reads <= field_reads + 1;
            if (pred_zero) begin
                fail("field memory read with a zero predictor");
            end
            if (fm_addr < 8'(64 * pred_region) || fm_addr >= 8'(64 * pred_region + 49)) begin
                fail($sformatf("field memory read at %02x", fm_addr));
            end
        end
        if (checking && pass_done) begin
            done_pulses <= done_pulses + 1;
        end
        if (checking && dut.u_channel_a.issue && !dut.u_channel_a.complete) begin
            second_reads_a <= second_reads_a + 1;
        end
        if (checking && dut.u_channel_b.issue && !dut.u_channel_b.complete) begin
            second_reads_b <= second_reads_b + 1;
        end
    end

    // Clock gate loads, counted on the gated clocks over the pass, in the
    // cycles after pass_done (barrier) and in the cycles where a slow array
    // holds the resampler (stall). Each channel has 19 places, channel B's
    // entries 2 and 3 stay empty.
    localparam int CHANNEL_GROUPS = 19;
    localparam int FIELD_FIRST = 2 * CHANNEL_GROUPS;
    localparam int WALK = FIELD_FIRST + 6;
    localparam int RANGE = WALK + 1;
    localparam int NODE_FIRST = RANGE + 1;
    localparam int GROUPS = NODE_FIRST + 25;

    logic [GROUPS-1:0] gate_clk;
    string             gate_name [GROUPS];
    int                gate_loads [GROUPS];
    int                gate_barrier [GROUPS];
    int                gate_stall [GROUPS];
    int                gate_expect [GROUPS];

    assign gate_clk[0] = dut.u_channel_a.g_entry[0].entry_clk;
    assign gate_clk[1] = dut.u_channel_a.g_entry[1].entry_clk;
    assign gate_clk[2] = dut.u_channel_a.g_entry[2].entry_clk;
    assign gate_clk[3] = dut.u_channel_a.g_entry[3].entry_clk;
    assign gate_clk[4] = dut.u_channel_a.g_bank[0].address_clk;
    assign gate_clk[5] = dut.u_channel_a.g_bank[1].address_clk;
    assign gate_clk[6] = dut.u_channel_a.g_tag[0].tag_clk;
    assign gate_clk[7] = dut.u_channel_a.g_tag[1].tag_clk;
    assign gate_clk[8] = dut.u_channel_a.g_tag[2].tag_clk;
    assign gate_clk[9] = dut.u_channel_a.g_capture[0].capture_clk;
    assign gate_clk[10] = dut.u_channel_a.g_capture[1].capture_clk;
    assign gate_clk[11] = dut.u_channel_a.first_clk;
    assign gate_clk[12] = dut.u_channel_a.second_clk;
    assign gate_clk[13] = dut.u_channel_a.line_clk;
    assign gate_clk[14] = dut.u_channel_a.base_clk;
    assign gate_clk[15] = dut.u_channel_a.assembly_clk;
    assign gate_clk[16] = dut.u_channel_a.head_clk;
    assign gate_clk[17] = dut.u_channel_a.tail_clk;
    assign gate_clk[18] = dut.u_channel_a.progress_clk;
    assign gate_clk[19] = dut.u_channel_b.g_entry[0].entry_clk;
    assign gate_clk[20] = dut.u_channel_b.g_entry[1].entry_clk;
    assign gate_clk[21] = 1'b0;
    assign gate_clk[22] = 1'b0;
    assign gate_clk[23] = dut.u_channel_b.g_bank[0].address_clk;
    assign gate_clk[24] = dut.u_channel_b.g_bank[1].address_clk;
    assign gate_clk[25] = dut.u_channel_b.g_tag[0].tag_clk;
    assign gate_clk[26] = dut.u_channel_b.g_tag[1].tag_clk;
    assign gate_clk[27] = dut.u_channel_b.g_tag[2].tag_clk;
    assign gate_clk[28] = dut.u_channel_b.g_capture[0].capture_clk;
    assign gate_clk[29] = dut.u_channel_b.g_capture[1].capture_clk;
    assign gate_clk[30] = dut.u_channel_b.first_clk;
    assign gate_clk[31] = dut.u_channel_b.second_clk;
    assign gate_clk[32] = dut.u_channel_b.line_clk;
    assign gate_clk[33] = dut.u_channel_b.base_clk;
    assign gate_clk[34] = dut.u_channel_b.assembly_clk;
    assign gate_clk[35] = dut.u_channel_b.head_clk;
    assign gate_clk[36] = dut.u_channel_b.tail_clk;
    assign gate_clk[37] = dut.u_channel_b.progress_clk;
    assign gate_clk[FIELD_FIRST] = dut.u_field.scan_clk;
    assign gate_clk[FIELD_FIRST + 1] = dut.u_field.s1_clk;
    assign gate_clk[FIELD_FIRST + 2] = dut.u_field.s2_clk;
    assign gate_clk[FIELD_FIRST + 3] = dut.u_field.s3_clk;
    assign gate_clk[FIELD_FIRST + 4] = dut.u_field.s4_clk;
    assign gate_clk[FIELD_FIRST + 5] = dut.u_field.s5_clk;
    assign gate_clk[WALK] = dut.u_cache.walk_clk;
    assign gate_clk[RANGE] = dut.u_cache.range_clk;

    for (genvar row = 0; row < 5; row++) begin : g_node_row
        for (genvar column = 0; column < 5; column++) begin : g_node_column
            assign gate_clk[NODE_FIRST + 5 * row + column] = dut.u_cache.g_row[row].g_column[column].node_clk;
        end
    end

    string channel_groups [CHANNEL_GROUPS] = '{"entry 0", "entry 1", "entry 2", "entry 3", "address even",
                                              "address odd", "tag 0", "tag 1", "tag 2", "capture even",
                                              "capture odd", "first taps", "second taps", "line", "base",
                                              "assembly", "head", "tail", "progress"};

    initial begin
        for (int g = 0; g < CHANNEL_GROUPS; g++) begin
            gate_name[g] = {"channel A ", channel_groups[g]};
            gate_name[CHANNEL_GROUPS + g] = {"channel B ", channel_groups[g]};
        end
        gate_name[FIELD_FIRST] = "field scan counters";
        for (int stage = 1; stage <= 5; stage++) begin
            gate_name[FIELD_FIRST + stage] = $sformatf("field stage %0d", stage);
        end
        gate_name[WALK] = "cache read address";
        gate_name[RANGE] = "cache node range";
        for (int node = 0; node < 25; node++) begin
            gate_name[NODE_FIRST + node] = $sformatf("cache node row %0d column %0d", node / 5, node % 5);
        end
    end

    // A stall is counted from the 16th cycle in which the resampler has
    // finished every window that the array allows and no field read is out
    logic stalled = 1'b0;
    logic held;
    logic barrier = 1'b0;
    int   stall_run = 0;
    int   stall_cycles = 0;
    int   all_stall_cycles = 0;
    int   barrier_cycles = 0;

    assign held = checking && pace != 0 && res_window == feed_q + 6'd2 && !fm_req && !fm_pending && !fm_rvalid;

    always @(negedge clk) begin
        stall_run <= held ? stall_run + 1 : 0;
        stalled <= held && stall_run >= 15;
    end

    always @(posedge clk) begin
        if (stalled) begin
            stall_cycles <= stall_cycles + 1;
            all_stall_cycles <= all_stall_cycles + 1;
        end
        if (checking && barrier) begin
            barrier_cycles <= barrier_cycles + 1;
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_gate_count
        always @(posedge gate_clk[g]) begin
            if (checking) begin
                gate_loads[g] <= gate_loads[g] + 1;
                if (barrier) begin
                    gate_barrier[g] <= gate_barrier[g] + 1;
                end
                if (stalled) begin
                    gate_stall[g] <= gate_stall[g] + 1;
                end
            end
        end
    end

    // Reference of the two-word output queues: a word goes through the tail
    // when the head is still taken after this cycle's grant
    int tail_words_a = 0;
    int tail_words_b = 0;
    int queue_a = 0;
    int queue_b = 0;
    int bank_reads [4];

    always @(posedge clk) begin
        if (checking) begin
            if (dut.u_channel_a.word_in && (queue_a - int'(wa_req && wa_gnt)) >= 1) begin
                tail_words_a <= tail_words_a + 1;
            end
            if (dut.u_channel_b.word_in && (queue_b - int'(wb_req && wb_gnt)) >= 1) begin
                tail_words_b <= tail_words_b + 1;
            end
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_ren[bank]) begin
                    bank_reads[bank] <= bank_reads[bank] + 1;
                end
            end
        end
        queue_a <= queue_a + int'(dut.u_channel_a.word_in) - int'(wa_req && wa_gnt);
        queue_b <= queue_b + int'(dut.u_channel_b.word_in) - int'(wb_req && wb_gnt);
    end

    // Cache row shifts of a window: one at every pixel row whose next row lies in the next grid row
    function automatic int grid_row(input int pixel);
        int clamped;
        clamped = (pixel < 8) ? 8 : (pixel > 56) ? 56 : pixel;
        return (clamped - 8) / 8;
    endfunction

    function automatic int window_shifts(input int k);
        int shifts;
        shifts = 0;
        for (int y = 0; y < 24; y++) begin
            if (grid_row(8 * (k / 7) + y - 3) != grid_row(8 * (k / 7) + y - 4)) begin
                shifts++;
            end
        end
        return shifts;
    endfunction

    task automatic check_gates(input int index);
        int shifts;
        int node_loads;
        int node_expect;
        int matched;

        shifts = 0;
        for (int k = 0; k < 49; k++) begin
            shifts += window_shifts(k);
        end

        // Per channel: samples, words, straddled samples and the reads of the
        // even and odd bank from the case data
        for (int c = 0; c < 2; c++) begin
            int first;
            int samples;
            int words;
            int straddles;
            int reads_even;
            int reads_odd;
            int depth;
            first = c * CHANNEL_GROUPS;
            samples = (c == 0) ? 49 * 256 : 49 * 576;
            words = (c == 0) ? 49 * 32 : 49 * 72;
            depth = (c == 0) ? 4 : 2;
            straddles = count_words[index * 6 + c];
            reads_even = count_words[index * 6 + 2 + 2 * c];
            reads_odd = count_words[index * 6 + 3 + 2 * c];
            for (int e = 0; e < 4; e++) begin
                gate_expect[first + e] = (e < depth) ? samples / depth : 0;
            end
            gate_expect[first + 4] = reads_even;
            gate_expect[first + 5] = reads_odd;
            for (int stage = 0; stage < 3; stage++) begin
                gate_expect[first + 6 + stage] = samples + straddles;
            end
            gate_expect[first + 9] = reads_even;
            gate_expect[first + 10] = reads_odd;
            for (int g = 11; g < 16; g++) begin
                gate_expect[first + g] = samples;
            end
            gate_expect[first + 16] = words;
            gate_expect[first + 17] = (c == 0) ? tail_words_a : tail_words_b;
            gate_expect[first + 18] = words + 1;
        end
        gate_expect[FIELD_FIRST] = 49 * 577;
        for (int stage = 1; stage <= 5; stage++) begin
            gate_expect[FIELD_FIRST + stage] = 49 * 576;
        end
        gate_expect[WALK] = 49 + field_reads;
        gate_expect[RANGE] = 49;

        // Bank reads at the ports against the reference
        for (int bank = 0; bank < 4; bank++) begin
            if (bank_reads[bank] != count_words[index * 6 + 2 + bank]) begin
                fail($sformatf("bank %0d read %0d times, expected %0d", bank, bank_reads[bank],
                               count_words[index * 6 + 2 + bank]));
            end
        end

        // Nodes: each field read is stored once, and rows 0 to 3 take every row shift
        node_loads = 0;
        for (int node = 0; node < 25; node++) begin
            node_loads += gate_loads[NODE_FIRST + node];
        end
        node_expect = field_reads + 20 * shifts;
        if (node_loads != node_expect) begin
            fail($sformatf("cache nodes: %0d loads in the pass, expected %0d", node_loads, node_expect));
        end

        matched = 0;
        for (int g = 0; g < GROUPS; g++) begin
            if (gate_barrier[g] != 0) begin
                fail($sformatf("%s: %0d loads after pass_done", gate_name[g], gate_barrier[g]));
            end
            if (gate_stall[g] != 0) begin
                fail($sformatf("%s: %0d loads while the array holds the resampler", gate_name[g], gate_stall[g]));
            end
            if (g < NODE_FIRST) begin
                if (gate_loads[g] != gate_expect[g]) begin
                    fail($sformatf("%s: %0d loads in the pass, expected %0d", gate_name[g], gate_loads[g],
                                   gate_expect[g]));
                end else begin
                    matched++;
                end
            end
        end
        if (barrier_cycles < 100) begin
            fail($sformatf("only %0d cycles after pass_done", barrier_cycles));
        end
        $display("case %0d: %0d gate groups and the nodes as expected, no load in %0d stall cycles and %0d cycles after pass_done, bank reads %0d %0d %0d %0d, tail words %0d %0d",
                 index, matched, stall_cycles, barrier_cycles, bank_reads[0], bank_reads[1], bank_reads[2],
                 bank_reads[3], tail_words_a, tail_words_b);
    endtask

    // Requests hold their address and data until granted
    logic        held_fm = 1'b0;
    logic [7:0]  held_fm_addr;
    logic        held_a = 1'b0;
    logic [7:0]  held_a_addr;
    logic [63:0] held_a_data;
    logic        held_b = 1'b0;
    logic [7:0]  held_b_addr;
    logic [63:0] held_b_data;

    always @(posedge clk) begin
        held_fm <= fm_req & ~fm_gnt;
        held_fm_addr <= fm_addr;
        held_a <= wa_req & ~wa_gnt;
        held_a_addr <= wa_addr;
        held_a_data <= wa_data;
        held_b <= wb_req & ~wb_gnt;
        held_b_addr <= wb_addr;
        held_b_data <= wb_data;
        if (checking && held_fm && (fm_req !== 1'b1 || fm_addr !== held_fm_addr)) begin
            fail("field memory request dropped or changed before its grant");
        end
        if (checking && held_a && (wa_req !== 1'b1 || wa_addr !== held_a_addr || wa_data !== held_a_data)) begin
            fail("A write dropped or changed before its grant");
        end
        if (checking && held_b && (wb_req !== 1'b1 || wb_addr !== held_b_addr || wb_data !== held_b_data)) begin
            fail("B write dropped or changed before its grant");
        end
    end

    // Progress never runs ahead of the granted words
    always @(posedge clk) begin
        if (checking && !pass_start) begin
            if (res_window > 6'd49 || res_rows_a > 5'd16 || res_rows_b > 5'd24) begin
                fail($sformatf("progress out of range: window %0d rows %0d %0d", res_window, res_rows_a, res_rows_b));
            end else if (res_window == 6'd49) begin
                if (granted_a != A_WORDS || granted_b != B_WORDS) begin
                    fail("progress shows the pass written errors_at_start its last word");
                end
            end else begin
                if (int'(res_window) * 32 + int'(res_rows_a) * 2 > granted_a) begin
                    fail($sformatf("A progress window %0d rows %0d ahead of %0d words", res_window, res_rows_a, granted_a));
                end
                if (int'(res_window) * 72 + int'(res_rows_b) * 3 > granted_b) begin
                    fail($sformatf("B progress window %0d rows %0d ahead of %0d words", res_window, res_rows_b, granted_b));
                end
            end
        end
    end

    task automatic load_case(input int index);
        @(negedge clk);
        loading = 1'b1;
        field_load = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
            for (int addr = 0; addr < 256; addr++) begin
                load_bank = 4'(1 << bank);
                load_addr = 8'(addr);
                load_data = bank_words[index * 1024 + bank * 256 + addr];
                field_load_addr = 8'(addr);
                field_load_data = field_words[index * 256 + addr];
                @(negedge clk);
            end
        end
        loading = 1'b0;
        field_load = 1'b0;
        load_bank = 4'd0;
    endtask

    task automatic run_case(input int index);
        int start_cycle;
        int timeout;
        int a_sum;
        int b_sum;
        int a_worst;
        int b_worst;
        int errors_at_start;

        errors_at_start = errors;
        pred_zero = config_words[index * 6][0];
        pred_region = config_words[index * 6 + 1][0];
        refuse_fm = config_words[index * 6 + 2];
        refuse_a = config_words[index * 6 + 3];
        refuse_b = config_words[index * 6 + 4];
        pace = config_words[index * 6 + 5];
        load_case(index);
        granted_a = 0;
        granted_b = 0;
        done_pulses = 0;
        field_reads = 0;
        second_reads_a = 0;
        second_reads_b = 0;
        for (int g = 0; g < GROUPS; g++) begin
            gate_loads[g] = 0;
            gate_barrier[g] = 0;
            gate_stall[g] = 0;
        end
        for (int bank = 0; bank < 4; bank++) begin
            bank_reads[bank] = 0;
        end
        tail_words_a = 0;
        tail_words_b = 0;
        stall_cycles = 0;
        barrier_cycles = 0;
        case_index = index;
        @(negedge clk);
        pass_start = 1'b1;
        checking = 1'b1;
        @(negedge clk);
        pass_start = 1'b0;
        start_cycle = cycle;
        timeout = 0;
        while (!pass_done && timeout < 200000) begin
            @(negedge clk);
            timeout++;
        end
        if (!pass_done) begin
            fail("no pass_done");
        end
        barrier = 1'b1;
        repeat (200) @(negedge clk);
        checking = 1'b0;
        barrier = 1'b0;
        if (granted_a != A_WORDS || granted_b != B_WORDS) begin
            fail($sformatf("%0d A words and %0d B words written", granted_a, granted_b));
        end
        if (done_pulses != 1) begin
            fail($sformatf("%0d pass_done pulses", done_pulses));
        end
        if (res_window != 6'd49) begin
            fail($sformatf("res_window %0d after the pass", res_window));
        end
        check_gates(index);

        a_sum = 0;
        b_sum = 0;
        a_worst = 0;
        b_worst = 0;
        for (int k = 1; k < 49; k++) begin
            a_sum += a_done_cycle[k] - a_done_cycle[k - 1];
            b_sum += b_done_cycle[k] - b_done_cycle[k - 1];
            a_worst = (a_done_cycle[k] - a_done_cycle[k - 1] > a_worst) ? a_done_cycle[k] - a_done_cycle[k - 1] : a_worst;
            b_worst = (b_done_cycle[k] - b_done_cycle[k - 1] > b_worst) ? b_done_cycle[k] - b_done_cycle[k - 1] : b_worst;
        end
        $display("case %0d: %s, pass %0d cycles, window 0 done A %0d B %0d, per window A %0d (worst %0d) B %0d (worst %0d), second reads A %0d B %0d, field reads %0d, refusals %0d/%0d/%0d%%, %s array",
                 index, (errors == errors_at_start) ? "pass" : "FAIL", cycle - start_cycle,
                 a_done_cycle[0] - start_cycle, b_done_cycle[0] - start_cycle,
                 a_sum / 48, a_worst, b_sum / 48, b_worst, second_reads_a, second_reads_b,
                 field_reads, refuse_fm, refuse_a, refuse_b, (pace != 0) ? "slow" : "fast");
    endtask

    initial begin
        int cases;
        int failed;
        if (!$value$plusargs("cases=%s", case_dir)) begin
            case_dir = "cases";
        end
        $readmemh({case_dir, "/cases.hex"}, case_count);
        if ($isunknown(case_count[0]) || case_count[0] == 0 || case_count[0] > MAX_CASES) begin
            $fatal(1, "no cases in %s", case_dir);
        end
        cases = case_count[0];
        $readmemh({case_dir, "/config.hex"}, config_words, 0, cases * 6 - 1);
        $readmemh({case_dir, "/banks.hex"}, bank_words, 0, cases * 1024 - 1);
        $readmemh({case_dir, "/field.hex"}, field_words, 0, cases * 256 - 1);
        $readmemh({case_dir, "/expect_a.hex"}, expect_a, 0, cases * A_WORDS - 1);
        $readmemh({case_dir, "/expect_b.hex"}, expect_b, 0, cases * B_WORDS - 1);
        $readmemh({case_dir, "/counts.hex"}, count_words, 0, cases * 6 - 1);
        if ($isunknown(config_words[cases * 6 - 1]) || $isunknown(bank_words[cases * 1024 - 1])
            || $isunknown(field_words[cases * 256 - 1]) || $isunknown(expect_a[cases * A_WORDS - 1])
            || $isunknown(expect_b[cases * B_WORDS - 1]) || $isunknown(count_words[cases * 6 - 1])) begin
            $fatal(1, "case data missing in %s", case_dir);
        end

        repeat (5) @(negedge clk);
        reset = 1'b0;
        repeat (5) @(negedge clk);

        failed = 0;
        for (int index = 0; index < cases; index++) begin
            int errors_at_start;
            errors_at_start = errors;
            run_case(index);
            if (errors != errors_at_start) begin
                failed++;
            end
        end
        if (all_stall_cycles == 0) begin
            errors++;
            failed++;
            $display("ERROR: no case has a cycle in which the slow array holds the resampler");
        end
        $display("resampler_tb: %0d passed, %0d failed", cases - failed, failed);
        if (failed != 0) begin
            $error("resampler unit test failed");
        end
        $finish;
    end

endmodule

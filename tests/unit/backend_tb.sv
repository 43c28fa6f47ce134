// Unit test of the back end: peak unit, validator, field arbiter, vector stream
module backend_tb;

    localparam int POINTS = 49;
    localparam int PLANE = 81;
    localparam int PASSES = 4;
    localparam int VALIDATOR_FIELDS = 16;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    logic reset_early;
    logic reset;
    logic scan_en = 1'b0;

    // Reference data
    logic [15:0] config_words [PASSES];
    logic [23:0] planes [PASSES * POINTS * PLANE];
    logic [31:0] predictor_words [POINTS];
    logic [31:0] raw_words [PASSES * POINTS];
    logic [31:0] field_words [PASSES * POINTS];
    logic [31:0] stream_words [PASSES * POINTS];
    logic [7:0]  outlier_counts [PASSES];
    logic [31:0] pass_predictor [PASSES * POINTS];
    logic [6:0]  peak_n [PASSES * POINTS];
    logic [1:0]  plane_class [PASSES * POINTS];
    logic [31:0] validator_raw [VALIDATOR_FIELDS * POINTS];
    logic [31:0] validator_field [VALIDATOR_FIELDS * POINTS];
    logic [7:0]  validator_outliers [VALIDATOR_FIELDS];
    logic [7:0]  log_table [64];

    int errors = 0;
    int checks = 0;
    longint cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Units under test
    logic        pass_start;
    logic        pred_zero;
    logic        pred_region;
    logic        peak_pass_done;
    logic [5:0]  planes_done;
    logic [5:0]  planes_freed;
    logic        plane_rd_req;
    logic [7:0]  plane_rd_addr;
    logic        plane_rd_gnt;
    logic [31:0] plane_dout;

    logic        val_start;
    logic        dst_region;
    logic        val_done;
    logic        outlier;

    logic        out_start;
    logic        out_region;
    logic        out_busy;
    logic        out_done;
    logic        vec_valid;
    logic [31:0] vec_data;
    logic        vec_last;
    logic        vec_ready;

    logic [3:0]       fm_req;
    logic [3:0]       fm_we;
    logic [3:0][7:0]  fm_addr;
    logic [3:0][31:0] fm_wdata;
    logic [3:0]       fm_gnt;
    logic [31:0]      fm_rdata;
    logic [3:0]       fm_rvalid;
    logic             field_men;
    logic             field_wen;
    logic             field_ren;
    logic [7:0]       field_addr;
    logic [31:0]      field_din;
    logic [31:0]      field_dout;

    logic        plane_men;
    logic        plane_wen;
    logic        plane_ren;
    logic [7:0]  plane_addr;
    logic [31:0] plane_din;

    kpiv_field_arbiter u_field_arbiter (
        .clk       (clk),
        .reset     (reset),
        .scan_en    (scan_en),
        .req       (fm_req),
        .we        (fm_we),
        .addr      (fm_addr),
        .wdata     (fm_wdata),
        .gnt       (fm_gnt),
        .rdata     (fm_rdata),
        .rvalid    (fm_rvalid),
        .sram_men  (field_men),
        .sram_wen  (field_wen),
        .sram_ren  (field_ren),
        .sram_addr (field_addr),
        .sram_din  (field_din),
        .sram_dout (field_dout)
    );

    kpiv_sram_256x32 u_field_sram (
        .clk  (clk),
        .men  (field_men),
        .wen  (field_wen),
        .ren  (field_ren),
        .addr (field_addr),
        .din  (field_din),
        .dout (field_dout)
    );

    kpiv_sram_256x32 u_plane_sram (
        .clk  (clk),
        .men  (plane_men),
        .wen  (plane_wen),
        .ren  (plane_ren),
        .addr (plane_addr),
        .din  (plane_din),
        .dout (plane_dout)
    );

    kpiv_peak u_peak (
        .clk           (clk),
        .reset         (reset),
        .scan_en        (scan_en),
        .pass_start    (pass_start),
        .pred_zero     (pred_zero),
        .pred_region   (pred_region),
        .planes_done   (planes_done),
        .planes_freed  (planes_freed),
        .plane_rd_req  (plane_rd_req),
        .plane_rd_addr (plane_rd_addr),
        .plane_rd_gnt  (plane_rd_gnt),
        .plane_dout    (plane_dout),
        .fm_req        (fm_req[1]),
        .fm_we         (fm_we[1]),
        .fm_addr       (fm_addr[1]),
        .fm_wdata      (fm_wdata[1]),
        .fm_gnt        (fm_gnt[1]),
        .fm_rdata      (fm_rdata),
        .fm_rvalid     (fm_rvalid[1]),
        .pass_done     (peak_pass_done)
    );

    kpiv_validator u_validator (
        .clk        (clk),
        .reset      (reset),
        .scan_en     (scan_en),
        .start      (val_start),
        .dst_region (dst_region),
        .done       (val_done),
        .outlier    (outlier),
        .fm_req     (fm_req[0]),
        .fm_we      (fm_we[0]),
        .fm_addr    (fm_addr[0]),
        .fm_wdata   (fm_wdata[0]),
        .fm_gnt     (fm_gnt[0]),
        .fm_rdata   (fm_rdata),
        .fm_rvalid  (fm_rvalid[0])
    );

    kpiv_vector_out u_vector_out (
        .clk         (clk),
        .reset_early (reset_early),
        .reset       (reset),
        .scan_en      (scan_en),
        .start       (out_start),
        .region      (out_region),
        .busy        (out_busy),
        .done        (out_done),
        .fm_req      (fm_req[3]),
        .fm_addr     (fm_addr[3]),
        .fm_gnt      (fm_gnt[3]),
        .fm_rdata    (fm_rdata),
        .fm_rvalid   (fm_rvalid[3]),
        .vec_valid   (vec_valid),
        .vec_data    (vec_data),
        .vec_last    (vec_last),
        .vec_ready   (vec_ready)
    );

    assign fm_we[3] = 1'b0;
    assign fm_wdata[3] = 32'd0;

    // Log table against the model's
    logic [5:0] rom_mantissa;
    logic [7:0] rom_fraction;

    kpiv_log_rom u_log_rom (
        .mantissa (rom_mantissa),
        .fraction (rom_fraction)
    );

    // Stand-in array: owns the plane buffer port, the peak unit reads in the gaps
    logic        array_write = 1'b0;
    logic [7:0]  array_addr = 8'd0;
    logic [23:0] array_data = 24'd0;

    assign plane_rd_gnt = plane_rd_req & ~array_write;
    assign plane_men = array_write | plane_rd_req;
    assign plane_wen = array_write;
    assign plane_ren = ~array_write & plane_rd_req;
    assign plane_addr = array_write ? array_addr : plane_rd_addr;
    assign plane_din = {8'd0, array_data};

    task automatic run_array(input int pass, input int gaps);
        for (int k = 0; k < POINTS; k++) begin
            while (k - int'(planes_freed) >= 3) begin
                @(negedge clk);
            end
            for (int n = 0; n < PLANE; n++) begin
                while (gaps > 0 && $urandom_range(3, 0) < gaps) begin
                    @(negedge clk);
                end
                array_write = 1'b1;
                array_addr = 8'((k % 3) * PLANE + n);
                array_data = planes[(pass * POINTS + k) * PLANE + n];
                @(negedge clk);
                array_write = 1'b0;
            end
            planes_done = 6'(k + 1);
        end
    endtask

    // Peak of each plane, seen at the plane buffer: the last four reads of a
    // plane before it is freed are the neighbours of its peak n. They are
    // compared as a set and by plane, not by cycle.
    localparam logic [1:0] WITH_PEAK = 2'd0;
    localparam logic [1:0] FLAT = 2'd1;
    localparam logic [1:0] FLAT_BUT_ONE = 2'd2;

    int         pass_index = 0;
    logic [7:0] plane_reads [$];
    logic [5:0] freed_seen = 6'd0;
    int         class_seen [3] = '{0, 0, 0};

    task automatic check_peak_reads(input int k);
        int         index;
        int         n;
        logic [7:0] centre;
        logic [7:0] expected [4];
        bit         found;
        index = pass_index * POINTS + k;
        n = (plane_class[index] == FLAT) ? 40 : int'(peak_n[index]);
        centre = 8'((k % 3) * PLANE + n);
        expected = '{centre - 8'd1, centre + 8'd1, centre - 8'd9, centre + 8'd9};
        class_seen[plane_class[index]]++;
        checks++;
        if (plane_reads.size() < 4) begin
            $error("pass %0d point %0d: %0d plane reads before the plane was freed", pass_index, k,
                   plane_reads.size());
            errors++;
            return;
        end
        foreach (expected[e]) begin
            found = 0;
            for (int r = plane_reads.size() - 4; r < plane_reads.size(); r++) begin
                found |= (plane_reads[r] == expected[e]);
            end
            if (!found) begin
                $error("pass %0d point %0d: %sneighbour reads %02x %02x %02x %02x, expected those of n = %0d",
                       pass_index, k, plane_class[index] == FLAT ? "flat plane, " : "",
                       plane_reads[plane_reads.size() - 4], plane_reads[plane_reads.size() - 3],
                       plane_reads[plane_reads.size() - 2], plane_reads[plane_reads.size() - 1], n);
                errors++;
                break;
            end
        end
    endtask

    // A new pass or a core reset sets planes_freed back to zero
    always @(negedge clk) begin
        if (planes_freed != freed_seen) begin
            if (planes_freed == freed_seen + 6'd1) begin
                check_peak_reads(int'(freed_seen));
            end
            freed_seen = planes_freed;
            plane_reads.delete();
        end
        if (plane_rd_req && plane_rd_gnt) begin
            plane_reads.push_back(plane_rd_addr);
        end
    end

    // Plane buffer protection: no write into a plane the peak unit still holds
    always @(negedge clk) begin
        if (array_write && planes_done - planes_freed >= 3) begin
            $error("array writes a plane that is not free");
            errors++;
        end
    end

    // Test client on port 2, with a shadow of the field memory
    logic        tb_req = 1'b0;
    logic        tb_we = 1'b0;
    logic [7:0]  tb_addr = 8'd0;
    logic [31:0] tb_wdata = 32'd0;
    logic [31:0] shadow [256];
    logic        shadow_valid [256];
    bit          noise_enable = 0;
    bit          noise_idle = 1;

    assign fm_req[2] = tb_req;
    assign fm_we[2] = tb_we;
    assign fm_addr[2] = tb_addr;
    assign fm_wdata[2] = tb_wdata;

    initial begin
        for (int address = 0; address < 256; address++) begin
            shadow_valid[address] = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (field_men && field_wen) begin
            shadow[field_addr] <= field_din;
            shadow_valid[field_addr] <= 1'b1;
        end
    end

    // One access, requested from a falling edge and held until granted
    task automatic field_access(input bit write, input logic [7:0] address,
                                input logic [31:0] data, output logic [31:0] value);
        logic [31:0] expected;
        logic        known;
        @(negedge clk);
        tb_req = 1'b1;
        tb_we = write;
        tb_addr = address;
        tb_wdata = data;
        #1;
        while (!fm_gnt[2]) begin
            @(negedge clk);
            #1;
        end
        expected = shadow[address];
        known = shadow_valid[address];
        @(negedge clk);
        tb_req = 1'b0;
        #1;
        if (fm_rvalid[2]) begin
            $error("port 2 read data one cycle early");
            errors++;
        end
        value = 32'd0;
        if (!write) begin
            @(negedge clk);
            if (!fm_rvalid[2]) begin
                $error("port 2 read data not valid two cycles after the grant");
                errors++;
            end
            value = fm_rdata;
            if (known && value !== expected) begin
                $error("port 2 read of %02x gave %08x, memory holds %08x", address, value, expected);
                errors++;
            end
        end
    endtask

    // Background reads on port 2 while the units run
    initial begin
        logic [31:0] value;
        forever begin
            @(negedge clk);
            if (noise_enable && $urandom_range(3, 0) == 0) begin
                noise_idle = 0;
                field_access(1'b0, 8'($urandom_range(255, 0)), 32'd0, value);
                noise_idle = 1;
            end
        end
    end

    task automatic quiet_port;
        noise_enable = 0;
        while (!noise_idle) begin
            @(negedge clk);
        end
    endtask

    logic [31:0] words_read [POINTS];

    task automatic check_words(input string what, input logic [7:0] base,
                               input logic [31:0] expected [POINTS]);
        logic [31:0] value;
        int wrong;
        wrong = 0;
        for (int k = 0; k < POINTS; k++) begin
            field_access(1'b0, base + 8'(k), 32'd0, value);
            words_read[k] = value;
            checks++;
            if (value !== expected[k]) begin
                if (wrong < 8) begin
                    $error("%s word %0d: %08x, expected %08x", what, k, value, expected[k]);
                end
                wrong++;
            end
        end
        errors += wrong;
        $display("%s: %0d of %0d words match", what, POINTS - wrong, POINTS);
    endtask

    // Raw words against the plane classes: NOPEAK on flat planes alone, and a
    // flat plane's vector is its predictor
    task automatic check_flat_words(input int pass);
        int index;
        for (int k = 0; k < POINTS; k++) begin
            index = pass * POINTS + k;
            checks++;
            if (words_read[k][25] !== (plane_class[index] == FLAT)) begin
                $error("pass %0d point %0d: raw word %08x has NOPEAK %b on a %s", pass, k, words_read[k],
                       words_read[k][25], plane_class[index] == FLAT ? "flat plane"
                       : plane_class[index] == FLAT_BUT_ONE ? "plane flat but for one value" : "plane with a peak");
                errors++;
            end
            if (plane_class[index] == FLAT && words_read[k][23:0] !== pass_predictor[index][23:0]) begin
                $error("pass %0d point %0d: flat plane gave U %0d V %0d, predictor U %0d V %0d", pass, k,
                       $signed(words_read[k][11:0]), $signed(words_read[k][23:12]),
                       $signed(pass_predictor[index][11:0]), $signed(pass_predictor[index][23:12]));
                errors++;
            end
        end
    endtask

    // Stream monitor
    logic [31:0] stream_expect [POINTS];
    logic [31:0] stream_field [POINTS];
    int          nopeak_beats [2] = '{0, 0};
    int          beat = 0;
    int          ready_percent = 100;
    bit          held = 0;
    logic [31:0] held_data;
    logic        held_last;

    bit reset_seen = 0;

    always @(negedge clk) begin
        reset_seen <= reset_early;
    end

    always @(negedge clk) begin
        if (!reset_early) begin
            if (held && (!vec_valid || vec_data !== held_data || vec_last !== held_last)) begin
                $error("stream word changed while not accepted");
                errors++;
            end
            vec_ready = ($urandom_range(99, 0) < ready_percent);
            held = vec_valid && !vec_ready;
            held_data = vec_data;
            held_last = vec_last;
            if (vec_valid && vec_ready) begin
                checks++;
                if (beat >= POINTS || vec_data !== stream_expect[beat]) begin
                    $error("stream beat %0d: %08x, expected %08x", beat, vec_data,
                           beat < POINTS ? stream_expect[beat] : 32'hx);
                    errors++;
                end
                if (beat < POINTS && vec_data[31] !== stream_field[beat][25]) begin
                    $error("stream beat %0d: NOPEAK (bit 31) %b, field word %08x", beat, vec_data[31],
                           stream_field[beat]);
                    errors++;
                end
                if (beat < POINTS) begin
                    nopeak_beats[stream_field[beat][25]]++;
                end
                if (vec_last !== (beat == POINTS - 1)) begin
                    $error("stream beat %0d: vec_last %b", beat, vec_last);
                    errors++;
                end
                beat++;
            end
        end else begin
            held = 0;
            if (reset_seen && (vec_valid || vec_last)) begin
                $error("stream active during reset");
                errors++;
            end
        end
    end

    int outliers_seen = 0;
    int refused_peak = 0;
    int refused_stream = 0;
    int refused_plane = 0;

    always @(posedge clk) begin
        if (fm_req[1] && !fm_gnt[1]) begin
            refused_peak <= refused_peak + 1;
        end
        if (fm_req[3] && !fm_gnt[3]) begin
            refused_stream <= refused_stream + 1;
        end
        if (plane_rd_req && !plane_rd_gnt) begin
            refused_plane <= refused_plane + 1;
        end
    end

    always @(posedge clk) begin
        if (outlier) begin
            outliers_seen <= outliers_seen + 1;
        end
    end

    task automatic start_stream(input bit region, input logic [31:0] words [POINTS],
                                input logic [31:0] fields [POINTS], input int percent);
        stream_expect = words;
        stream_field = fields;
        beat = 0;
        ready_percent = percent;
        @(negedge clk);
        out_start = 1'b1;
        out_region = region;
        @(negedge clk);
        out_start = 1'b0;
        if (!out_busy) begin
            $error("stream not busy after start");
            errors++;
        end
    endtask

    task automatic wait_stream(output longint cycles);
        longint begin_cycle;
        begin_cycle = cycle;
        while (out_busy) begin
            @(negedge clk);
        end
        cycles = cycle - begin_cycle;
        if (beat != POINTS) begin
            $error("stream ended after %0d beats", beat);
            errors++;
        end
    endtask

    // Validator runs during a peak pass take the field memory from the other
    // clients; they write the pass's own destination, which is validated again later.
    bit peak_running = 0;
    bit contention_busy = 0;

    task automatic contend_with_validator(input bit region);
        contention_busy = 1;
        for (int run = 0; run < 3; run++) begin
            repeat ($urandom_range(2500, 100)) @(negedge clk);
            if (peak_running) begin
                val_start = 1'b1;
                dst_region = region;
                @(negedge clk);
                val_start = 1'b0;
                while (!val_done) begin
                    @(negedge clk);
                end
            end
        end
        contention_busy = 0;
    endtask

    int own_flags [2][2] = '{'{0, 0}, '{0, 0}};

    task automatic run_validator(input bit region, input string what, input logic [31:0] raw [POINTS],
                                 input logic [31:0] expected [POINTS], input int outliers);
        longint begin_cycle;
        int      outliers_before;
        outliers_before = outliers_seen;
        @(negedge clk);
        val_start = 1'b1;
        dst_region = region;
        begin_cycle = cycle;
        @(negedge clk);
        val_start = 1'b0;
        while (!val_done) begin
            @(negedge clk);
        end
        $display("%s: validator took %0d cycles", what, cycle - begin_cycle);
        @(negedge clk);
        checks++;
        if (outliers_seen - outliers_before != outliers) begin
            $error("%s: %0d outlier pulses, expected %0d", what, outliers_seen - outliers_before, outliers);
            errors++;
        end
        check_words(what, region ? 8'h40 : 8'h00, expected);
        for (int k = 0; k < POINTS; k++) begin
            checks++;
            if (words_read[k][25] !== raw[k][25]) begin
                $error("%s word %0d: NOPEAK %b, REPLACED %b, raw word %08x", what, k, words_read[k][25],
                       words_read[k][24], raw[k]);
                errors++;
            end else if (!$isunknown(words_read[k][25:24])) begin
                own_flags[words_read[k][24]][words_read[k][25]]++;
            end
        end
    endtask

    initial begin
        string       data;
        logic [31:0] value;
        logic [31:0] expected [POINTS];
        logic [31:0] fields [POINTS];
        logic [31:0] raw [POINTS];
        longint      cycles;
        longint      pass_begin;
        longint      last_plane;

        if (!$value$plusargs("data=%s", data)) begin
            data = ".";
        end
        $readmemh({data, "/config.hex"}, config_words);
        $readmemh({data, "/planes.hex"}, planes);
        $readmemh({data, "/predictor.hex"}, predictor_words);
        $readmemh({data, "/raw.hex"}, raw_words);
        $readmemh({data, "/field.hex"}, field_words);
        $readmemh({data, "/stream.hex"}, stream_words);
        $readmemh({data, "/outliers.hex"}, outlier_counts);
        $readmemh({data, "/pass_predictor.hex"}, pass_predictor);
        $readmemh({data, "/peak.hex"}, peak_n);
        $readmemh({data, "/plane_class.hex"}, plane_class);
        $readmemh({data, "/val_raw.hex"}, validator_raw);
        $readmemh({data, "/val_field.hex"}, validator_field);
        $readmemh({data, "/val_outliers.hex"}, validator_outliers);
        $readmemh({data, "/log_table.hex"}, log_table);
        if ($isunknown(log_table[63]) || $isunknown(validator_outliers[VALIDATOR_FIELDS - 1])
            || $isunknown(planes[PASSES * POINTS * PLANE - 1]) || $isunknown(plane_class[PASSES * POINTS - 1])
            || $isunknown(peak_n[PASSES * POINTS - 1]) || $isunknown(pass_predictor[PASSES * POINTS - 1])) begin
            $fatal(1, "reference data missing in %s", data);
        end

        pass_start = 1'b0;
        pred_zero = 1'b0;
        pred_region = 1'b0;
        planes_done = 6'd0;
        val_start = 1'b0;
        dst_region = 1'b0;
        out_start = 1'b0;
        out_region = 1'b0;
        vec_ready = 1'b0;
        reset_early = 1'b1;
        reset = 1'b1;
        repeat (4) @(negedge clk);
        reset = 1'b0;
        reset_early = 1'b0;

        // Log table
        for (int m = 0; m < 64; m++) begin
            rom_mantissa = 6'(m);
            #1;
            checks++;
            if (rom_fraction !== log_table[m]) begin
                $error("log table entry %0d: %0d, expected %0d", m, rom_fraction, log_table[m]);
                errors++;
            end
        end

        // Predictor of the first pass in region 1
        for (int k = 0; k < POINTS; k++) begin
            field_access(1'b1, 8'h40 + 8'(k), predictor_words[k], value);
        end

        for (int pass = 0; pass < PASSES; pass++) begin
            logic zero;
            logic source;
            logic target;
            int   gaps;
            zero = config_words[pass][12];
            source = config_words[pass][8];
            target = config_words[pass][4];
            gaps = int'(config_words[pass][3:0]);

            @(negedge clk);
            pass_index = pass;
            pass_start = 1'b1;
            pred_zero = zero;
            pred_region = source;
            planes_done = 6'd0;
            pass_begin = cycle;
            @(negedge clk);
            pass_start = 1'b0;
            fork
                run_array(pass, gaps);
            join_none
            if (pass > 0) begin
                for (int k = 0; k < POINTS; k++) begin
                    expected[k] = stream_words[(pass - 1) * POINTS + k];
                    fields[k] = field_words[(pass - 1) * POINTS + k];
                end
                start_stream(config_words[pass - 1][4], expected, fields, 60);
            end
            noise_enable = 1;
            peak_running = 1;
            fork
                contend_with_validator(target);
            join_none
            while (!peak_pass_done) begin
                @(negedge clk);
                if (planes_done == 6'd49 && last_plane < pass_begin) begin
                    last_plane = cycle;
                end
            end
            $display("pass %0d: peak unit done %0d cycles after the pass start, %0d after the last plane",
                     pass, cycle - pass_begin, cycle - last_plane);
            peak_running = 0;
            quiet_port();
            while (contention_busy) begin
                @(negedge clk);
            end
            for (int k = 0; k < POINTS; k++) begin
                expected[k] = raw_words[pass * POINTS + k];
            end
            check_words($sformatf("pass %0d raw field", pass), 8'h80, expected);
            check_flat_words(pass);
            raw = words_read;

            if (pass > 0) begin
                wait_stream(cycles);
                $display("pass %0d: stream of pass %0d done", pass, pass - 1);
            end
            for (int k = 0; k < POINTS; k++) begin
                expected[k] = field_words[pass * POINTS + k];
            end
            run_validator(target, $sformatf("pass %0d validated field", pass), raw, expected,
                          int'(outlier_counts[pass]));
        end

        // Stream of the last pass at full rate
        for (int k = 0; k < POINTS; k++) begin
            expected[k] = stream_words[(PASSES - 1) * POINTS + k];
            fields[k] = field_words[(PASSES - 1) * POINTS + k];
        end
        start_stream(config_words[PASSES - 1][4], expected, fields, 100);
        wait_stream(cycles);
        $display("stream at full rate: 49 vectors in %0d cycles from start", cycles + 1);
        checks++;
        if (cycles > 55) begin
            $error("stream too slow at full rate");
            errors++;
        end

        // Validator alone on prepared raw fields
        for (int field = 0; field < VALIDATOR_FIELDS; field++) begin
            for (int k = 0; k < POINTS; k++) begin
                field_access(1'b1, 8'h80 + 8'(k), validator_raw[field * POINTS + k], value);
                raw[k] = validator_raw[field * POINTS + k];
                expected[k] = validator_field[field * POINTS + k];
            end
            run_validator(field[0], $sformatf("validator field %0d", field), raw, expected,
                          int'(validator_outliers[field]));
        end

        // Core reset in the middle of a stream of the last field, then a whole stream
        for (int k = 0; k < POINTS; k++) begin
            fields[k] = validator_field[(VALIDATOR_FIELDS - 1) * POINTS + k];
            expected[k] = {fields[k][25], 6'(k), fields[k][24:0]};
        end
        start_stream(1'b1, expected, fields, 50);
        while (beat < 20) begin
            @(negedge clk);
        end
        reset_early = 1'b1;
        @(negedge clk);
        reset = 1'b1;
        repeat (3) @(negedge clk);
        reset = 1'b0;
        reset_early = 1'b0;
        checks++;
        if (out_busy || vec_valid) begin
            $error("stream still active after a core reset");
            errors++;
        end
        repeat (5) @(negedge clk);
        start_stream(1'b1, expected, fields, 50);
        wait_stream(cycles);
        $display("stream after a core reset: %0d beats", beat);

        repeat (10) @(negedge clk);
        $display("requests held for a later cycle: peak %0d, stream %0d, plane reads %0d",
                 refused_peak, refused_stream, refused_plane);
        checks++;
        if (refused_peak == 0 || refused_stream == 0 || refused_plane == 0) begin
            $error("a held request was never exercised");
            errors++;
        end

        // Every flat case and flag value must have been exercised
        $display("planes checked at the plane buffer: %0d with a peak, %0d flat, %0d flat but for one value",
                 class_seen[WITH_PEAK], class_seen[FLAT], class_seen[FLAT_BUT_ONE]);
        $display("validated words: kept %0d without NOPEAK, %0d with, replaced %0d without, %0d with",
                 own_flags[0][0], own_flags[0][1], own_flags[1][0], own_flags[1][1]);
        $display("stream beats: %0d without NOPEAK, %0d with", nopeak_beats[0], nopeak_beats[1]);
        checks++;
        if (class_seen[WITH_PEAK] == 0 || class_seen[FLAT] == 0 || class_seen[FLAT_BUT_ONE] == 0
            || own_flags[0][0] == 0 || own_flags[0][1] == 0 || own_flags[1][0] == 0 || own_flags[1][1] == 0
            || nopeak_beats[0] == 0 || nopeak_beats[1] == 0) begin
            $error("a plane class or NOPEAK value was never exercised");
            errors++;
        end
        check_loads();
        if (errors == 0) begin
            $display("PASS: %0d checks", checks);
        end else begin
            $display("FAIL: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    // Clock gate loads. Every gated clock's rising edges outside reset are
    // counted and checked against the events seen at the units' ports: per
    // vector of the peak unit, per validation, per stream, and none while a
    // unit waits.
    localparam int VALIDATOR_RUN = 0;
    localparam int VALIDATOR_PHASE = 1;
    localparam int VALIDATOR_RESULT = 5;
    localparam int PEAK_PLANE = 6;
    localparam int PEAK_SCAN = 7;
    localparam int PEAK_READ = 8;
    localparam int PEAK_LOG = 9;
    localparam int PEAK_ENTRY = 10;
    localparam int PEAK_FIT = 15;
    localparam int PEAK_DIVIDE = 16;
    localparam int PEAK_PREDICTOR = 17;
    localparam int PEAK_ADDRESS = 18;
    localparam int PEAK_WORD = 19;
    localparam int PEAK_WINDOW = 20;
    localparam int STREAM_QUEUE = 21;
    localparam int STREAM_ADDRESS = 22;
    localparam int ARBITER_DATA = 23;
    localparam int GROUPS = 24;

    localparam string GROUP_NAMES [GROUPS] = '{
        "validator run", "validator phase 0", "validator phase 1", "validator phase 2", "validator phase 3",
        "validator result", "peak plane word", "peak scan", "peak plane read", "peak log input",
        "peak log entry 0", "peak log entry 1", "peak log entry 2", "peak log entry 3", "peak log entry 4",
        "peak fit terms", "peak divider", "peak predictor", "peak field address", "peak field word",
        "peak window", "stream queue and word", "stream address", "arbiter read data"};

    int loads [GROUPS];
    logic [GROUPS-1:0] gated;

    initial begin
        foreach (loads[group]) begin
            loads[group] = 0;
        end
    end

    assign gated = {u_field_arbiter.data_clk, u_vector_out.address_clk, u_vector_out.queue_clk,
                    u_peak.window_clk, u_peak.word_clk, u_peak.address_clk, u_peak.predictor_clk,
                    u_peak.divide_clk, u_peak.fit_clk, u_peak.entry_clk, u_peak.log_clk,
                    u_peak.read_clk, u_peak.scan_clk, u_peak.plane_clk,
                    u_validator.result_clk, u_validator.phase_3_clk, u_validator.phase_2_clk,
                    u_validator.phase_1_clk, u_validator.phase_0_clk, u_validator.run_clk};

    for (genvar group = 0; group < GROUPS; group++) begin : g_load_count
        always @(posedge gated[group]) begin
            if (!reset) begin
                loads[group]++;
            end
        end
    end

    int  load_errors = 0;
    int  vectors_counted = 0;
    int  validations_counted = 0;
    int  streams_counted = 0;
    int  peak_waits = 0;
    int  validator_idle = 0;
    int  stream_holds = 0;

    function automatic void compare_loads(input string what, input int first, input int last,
                                          input int begin_count [GROUPS], input int expected [GROUPS]);
        for (int group = first; group <= last; group++) begin
            checks++;
            if (loads[group] - begin_count[group] != expected[group]) begin
                if (load_errors < 20) begin
                    $error("%s: %s gate opened %0d times, expected %0d", what, GROUP_NAMES[group],
                           loads[group] - begin_count[group], expected[group]);
                end
                load_errors++;
                errors++;
            end
        end
    endfunction

    // Peak unit: a vector runs from the pass start or the previous raw write
    // to its own raw write, and no peak gate opens while the unit waits for
    // the vector's plane. Checks of one edge are made at the next falling edge.
    int  peak_begin [GROUPS];
    int  peak_before [GROUPS];
    bit  peak_open = 0;
    bit  peak_starting = 0;
    bit  peak_close = 0;
    bit  peak_wait_pending = 0;
    int  peak_vector = 0;
    bit  peak_zero = 0;

    always @(negedge clk) begin
        #1;
        if (peak_wait_pending) begin
            for (int group = PEAK_PLANE; group <= PEAK_WINDOW; group++) begin
                if (loads[group] != peak_before[group]) begin
                    $error("pass %0d vector %0d: %s gate opened while waiting for the plane", pass_index,
                           peak_vector, GROUP_NAMES[group]);
                    errors++;
                end
            end
            peak_wait_pending = 0;
        end
        if (peak_starting) begin
            peak_open = 1;
            peak_vector = 0;
            peak_begin = loads;
            peak_starting = 0;
        end
        if (peak_close) begin
            int expected [GROUPS];
            expected = '{default: 0};
            expected[PEAK_PLANE] = 85;
            expected[PEAK_SCAN] = 82;
            expected[PEAK_READ] = 89;
            expected[PEAK_LOG] = 5;
            for (int entry = 0; entry < 5; entry++) begin
                expected[PEAK_ENTRY + entry] = 1;
            end
            expected[PEAK_FIT] = 2;
            expected[PEAK_DIVIDE] = 10;
            expected[PEAK_PREDICTOR] = peak_zero ? 1 : 2;
            expected[PEAK_ADDRESS] = peak_zero ? 1 : 2;
            expected[PEAK_WORD] = 1;
            expected[PEAK_WINDOW] = (peak_vector == POINTS - 1) ? 0 : 1;
            compare_loads($sformatf("pass %0d vector %0d", pass_index, peak_vector), PEAK_PLANE, PEAK_WINDOW,
                          peak_begin, expected);
            vectors_counted++;
            peak_close = 0;
            peak_vector++;
            peak_open = (peak_vector < POINTS);
            peak_begin = loads;
        end

        if (reset) begin
            peak_open = 0;
            peak_starting = 0;
            peak_close = 0;
        end else if (pass_start) begin
            peak_open = 0;
            peak_starting = 1;
            peak_zero = pred_zero;
        end else if (peak_open) begin
            if (planes_done <= 6'(peak_vector)) begin
                peak_before = loads;
                peak_wait_pending = 1;
                peak_waits++;
            end else if (fm_req[1] && fm_we[1] && fm_gnt[1]) begin
                peak_close = 1;
            end
        end
    end

    // Validator: a validation from its start to done, and no validator gate
    // opens between validations
    int  validator_begin [GROUPS];
    bit  validator_running = 0;
    bit  validator_idle_pending = 0;

    always @(negedge clk) begin
        #1;
        if (validator_idle_pending) begin
            for (int group = VALIDATOR_RUN; group <= VALIDATOR_RESULT; group++) begin
                if (loads[group] != validator_begin[group]) begin
                    $error("%s gate opened while the validator is idle", GROUP_NAMES[group]);
                    errors++;
                end
            end
            validator_idle_pending = 0;
        end

        if (reset) begin
            validator_running = 0;
        end else if (val_start) begin
            validator_running = 1;
            validator_begin = loads;
        end else if (validator_running && val_done) begin
            int expected [GROUPS];
            expected = '{default: 0};
            expected[VALIDATOR_RUN] = 245;
            expected[VALIDATOR_PHASE] = 61;
            expected[VALIDATOR_PHASE + 1] = 61;
            expected[VALIDATOR_PHASE + 2] = 61;
            expected[VALIDATOR_PHASE + 3] = 62;
            expected[VALIDATOR_RESULT] = 49;
            compare_loads("validation", VALIDATOR_RUN, VALIDATOR_RESULT, validator_begin, expected);
            validations_counted++;
            validator_running = 0;
        end else if (!validator_running) begin
            validator_begin = loads;
            validator_idle_pending = 1;
            validator_idle++;
        end
    end

    // Arbiter: read data is taken once, in the cycle after each read grant
    int  arbiter_expected = 0;
    bit  read_granted_q = 0;

    always @(posedge clk) begin
        if (reset) begin
            read_granted_q <= 1'b0;
        end else begin
            read_granted_q <= |(fm_gnt & ~fm_we);
            arbiter_expected <= arbiter_expected + int'(read_granted_q);
        end
    end

    // Stream: a load of the read address at the start and at each grant, and
    // of the queue and output word while a word is returned or queued. The
    // queue's occupancy is followed from the ports.
    int  stream_begin [GROUPS];
    bit  stream_running = 0;
    int  stream_queue_expected = 0;
    int  stream_occupancy = 0;
    int  stream_grants = 0;

    always @(negedge clk) begin
        bit returned;
        bit output_free;
        bit candidate;
        #1;
        if (reset) begin
            stream_running = 0;
            stream_occupancy = 0;
        end else begin
            if (out_start) begin
                stream_running = 1;
                stream_begin = loads;
                stream_queue_expected = 0;
                stream_grants = 0;
                stream_occupancy = 0;
            end
            returned = fm_rvalid[3];
            output_free = !vec_valid || vec_ready;
            candidate = (stream_occupancy > 0) || returned;
            if (stream_running && candidate) begin
                stream_queue_expected++;
            end
            if (stream_running && fm_req[3] && fm_gnt[3]) begin
                stream_grants++;
            end
            stream_occupancy += int'(returned) - int'(output_free && candidate);
            if (vec_valid && !vec_ready) begin
                stream_holds++;
            end
            if (stream_running && out_done) begin
                int expected [GROUPS];
                expected = '{default: 0};
                expected[STREAM_QUEUE] = stream_queue_expected;
                expected[STREAM_ADDRESS] = 1 + stream_grants;
                compare_loads("stream", STREAM_QUEUE, STREAM_ADDRESS, stream_begin, expected);
                checks++;
                if (stream_grants != POINTS) begin
                    $error("stream: %0d read grants, expected %0d", stream_grants, POINTS);
                    errors++;
                end
                streams_counted++;
                stream_running = 0;
            end
        end
    end

    task automatic check_loads;
        $display("clock gate loads: %0d vectors, %0d validations, %0d streams checked; %0d waiting peak cycles, %0d idle validator cycles, %0d held stream words",
                 vectors_counted, validations_counted, streams_counted, peak_waits, validator_idle, stream_holds);
        checks++;
        if (loads[ARBITER_DATA] != arbiter_expected) begin
            $error("arbiter read data gate opened %0d times for %0d read grants", loads[ARBITER_DATA], arbiter_expected);
            errors++;
        end
        checks++;
        if (vectors_counted < PASSES * POINTS || validations_counted < PASSES + VALIDATOR_FIELDS || streams_counted < 2
            || peak_waits == 0 || validator_idle == 0 || stream_holds == 0) begin
            $error("a load window was never checked");
            errors++;
        end
    endtask

    // Watchdog
    initial begin
        #20000000;
        $fatal(1, "watchdog: the test did not finish");
    end

endmodule

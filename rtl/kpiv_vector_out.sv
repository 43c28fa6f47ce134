// Vector stream: sends the 49 words of a field region with their index and NOPEAK.
//
// Reads run ahead of the stream by up to three words. A returned word goes
// straight into the output register when that is free, and otherwise waits
// in a three-entry queue, so one vector leaves per cycle while vec_ready
// stays high and no returned word is ever lost while it is low.
module kpiv_vector_out (
    input  logic        clk,
    input  logic        reset_early,
    input  logic        reset,
    input  logic        scan_en,

    input  logic        start,
    input  logic        region,
    output logic        busy,
    output logic        done,

    output logic        fm_req,
    output logic [7:0]  fm_addr,
    input  logic        fm_gnt,
    input  logic [31:0] fm_rdata,
    input  logic        fm_rvalid,

    output logic        vec_valid,
    output logic [31:0] vec_data,
    output logic        vec_last,
    input  logic        vec_ready
);

    localparam logic [5:0] LAST_INDEX = 6'd48;
    localparam logic [1:0] AHEAD = 2'd3;

    logic        region_q;
    logic [5:0]  read_index_q;
    logic        reads_left_q;
    logic [1:0]  reserved_q;
    logic [5:0]  out_index_q;
    logic [2:0][24:0] queue_q;
    logic [2:0]       queue_nopeak_q;
    logic [1:0]  count_q;

    // vec_ready arrives late in the cycle, so every next state is prepared
    // twice, for a free and for a held output register, and vec_ready only
    // selects between the two at the register inputs.
    logic        output_free;
    logic        taken;
    logic        last_taken;
    logic        granted;
    logic        candidate_valid;
    logic [24:0] candidate;
    logic        candidate_nopeak;

    assign output_free = ~vec_valid | vec_ready;
    assign taken = vec_valid & vec_ready;
    assign last_taken = taken & vec_last;
    assign granted = fm_req & fm_gnt;
    assign candidate_valid = (count_q != 2'd0) | fm_rvalid;
    assign candidate = (count_q != 2'd0) ? queue_q[0] : fm_rdata[24:0];
    assign candidate_nopeak = (count_q != 2'd0) ? queue_nopeak_q[0] : fm_rdata[25];

    always_ff @(posedge clk) begin
        if (reset) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else begin
            done <= last_taken;
            if (start) begin
                busy <= 1'b1;
            end else if (last_taken) begin
                busy <= 1'b0;
            end
        end
    end

    // Queue of returned words, head in entry 0. NOPEAK has a queue of its
    // own beside the words, so that the words' registers keep their names.
    logic [1:0]       count_free;
    logic [1:0]       count_held;
    logic [2:0][24:0] queue_free;
    logic [2:0][24:0] queue_held;
    logic [2:0]       nopeak_free;
    logic [2:0]       nopeak_held;

    always_comb begin
        queue_held = queue_q;
        nopeak_held = queue_nopeak_q;
        count_held = count_q;
        if (fm_rvalid) begin
            queue_held[count_q] = fm_rdata[24:0];
            nopeak_held[count_q] = fm_rdata[25];
            count_held = count_q + 2'd1;
        end

        queue_free = {queue_q[2], queue_q[2:1]};
        nopeak_free = {queue_nopeak_q[2], queue_nopeak_q[2:1]};
        count_free = count_q;
        if (count_q != 2'd0) begin
            count_free = count_q - 2'd1;
            if (fm_rvalid) begin
                queue_free[count_q - 2'd1] = fm_rdata[24:0];
                nopeak_free[count_q - 2'd1] = fm_rdata[25];
                count_free = count_q;
            end
        end
    end

    // The queue and the output word are clocked only while a word is
    // returned or queued. An empty queue only shifts entries that are never
    // read, which it may skip. vec_ready is left out of the enable because it
    // arrives late, so the output word keeps its multiplexer.
    logic queue_load;
    logic queue_clk;

    assign queue_load = candidate_valid | reset;

    kpiv_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_load),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
        queue_q <= output_free ? queue_free : queue_held;
        queue_nopeak_q <= output_free ? nopeak_free : nopeak_held;
    end

    always_ff @(posedge clk) begin
        if (reset || start) begin
            count_q <= 2'd0;
        end else begin
            count_q <= output_free ? count_free : count_held;
        end
    end

    // Read issue, at most three words reserved ahead of the output register
    logic [1:0] reserved_held;
    logic [1:0] reserved_free;
    logic [5:0] read_index_next;
    logic       reads_left_next;

    assign reserved_held = reserved_q + {1'b0, granted};
    assign reserved_free = reserved_held - {1'b0, candidate_valid};
    assign read_index_next = read_index_q + {5'd0, granted};
    assign reads_left_next = reads_left_q & ~(granted & (read_index_q == LAST_INDEX));

    always_ff @(posedge clk) begin
        if (reset) begin
            fm_req <= 1'b0;
            reads_left_q <= 1'b0;
            reserved_q <= 2'd0;
        end else if (start) begin
            fm_req <= 1'b1;
            reads_left_q <= 1'b1;
            reserved_q <= 2'd0;
        end else begin
            if (output_free) begin
                fm_req <= reads_left_next & (reserved_free < AHEAD);
                reserved_q <= reserved_free;
            end else begin
                fm_req <= reads_left_next & (reserved_held < AHEAD);
                reserved_q <= reserved_held;
            end
            reads_left_q <= reads_left_next;
        end
    end

    // Read address, unchanged between grants
    logic address_load;
    logic address_clk;

    assign address_load = start | granted | reset;

    kpiv_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (address_load),
        .test_enable (scan_en),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (start) begin
            region_q <= region;
            read_index_q <= 6'd0;
            fm_addr <= {1'b0, region, 6'd0};
        end else begin
            read_index_q <= read_index_next;
            fm_addr <= {1'b0, region_q, read_index_next};
        end
    end

    // Output register
    always_ff @(posedge clk) begin
        if (reset_early) begin
            vec_valid <= 1'b0;
            vec_last <= 1'b0;
        end else if (output_free) begin
            vec_valid <= candidate_valid;
            vec_last <= candidate_valid & (out_index_q == LAST_INDEX);
        end
    end

    always_ff @(posedge queue_clk) begin
        if (output_free) begin
            vec_data <= {candidate_nopeak, out_index_q, candidate};
        end
    end

    always_ff @(posedge clk) begin
        if (reset || start) begin
            out_index_q <= 6'd0;
        end else if (output_free && candidate_valid) begin
            out_index_q <= out_index_q + 6'd1;
        end
    end

endmodule

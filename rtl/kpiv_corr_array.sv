// Correlation array: the lanes, their B chains and the drain into the plane buffer.
//
// Lane (r, c) computes displacement dx = c - 4, dy = ROWS * sweep + r - 4.
// When a sweep ends its sums load the drain chain in one cycle and leave it
// through lane 0, one per cycle, into the plane of the window. A window's first
// write waits until the peak unit has freed the plane it reuses.
module kpiv_corr_array #(
    parameter int LANES = 27
) (
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,
    input  logic                    stall_q,
    input  logic                    pass_token,

    input  logic [LANES/3-1:0]      compute_enable,
    input  logic [LANES/3-1:0]      shadow_enable,
    input  logic [LANES/3-1:0]      drain_enable,
    input  logic [LANES/3-1:0][7:0] a_pixel,
    input  logic [LANES/9-1:0][7:0] b_main,
    input  logic [LANES/9-1:0][7:0] b_shadow,
    input  logic                    chain_copy,
    input  logic                    sum_first,
    input  logic                    drain_load,
    input  logic [2:0]              drain_sweep,
    output logic                    drain_running,

    output logic [5:0]              planes_done,
    input  logic [5:0]              planes_freed,
    output logic                    plane_full,
    input  logic                    plane_rd_req,
    input  logic [7:0]              plane_rd_addr,
    output logic                    plane_rd_gnt,
    output logic                    sram_men,
    output logic                    sram_wen,
    output logic                    sram_ren,
    output logic [7:0]              sram_addr,
    output logic [31:0]             sram_din
);

    localparam int ROWS = LANES / 9;
    localparam int SWEEPS = (9 + ROWS - 1) / ROWS;
    localparam int LAST_COUNT = 81 - LANES * (SWEEPS - 1);

    // Lanes, drain chain in plane order
    logic [ROWS-1:0][8:0][7:0] chain_link;
    logic [ROWS-1:0][8:0][7:0] shadow_link;
    logic [LANES:0][23:0]      drain_link;

    assign drain_link[LANES] = 24'd0;

    // Gate enables, one AND of the stall register per leg and group
    logic [LANES/3-1:0] compute_open;
    logic [LANES/3-1:0] shadow_open;
    logic [LANES/3-1:0] drain_open;

    assign compute_open = ~{(LANES/3){stall_q}} & compute_enable;
    assign shadow_open = ~{(LANES/3){stall_q}} & shadow_enable;
    assign drain_open = ~{(LANES/3){stall_q}} & drain_enable;

    for (genvar row = 0; row < ROWS; row++) begin : g_row
        for (genvar column = 0; column < 9; column++) begin : g_lane
            logic [7:0] chain_in;
            logic [7:0] shadow_in;

            if (column == 8) begin : g_end
                assign chain_in = b_main[row];
                assign shadow_in = b_shadow[row];
            end else begin : g_inner
                assign chain_in = chain_link[row][column+1];
                assign shadow_in = shadow_link[row][column+1];
            end

            kpiv_corr_lane u_lane (
                .clk          (clk),
                .scan_en      (scan_en),
                .compute_open (compute_open[3*row+column/3]),
                .shadow_open  (shadow_open[3*row+column/3]),
                .drain_open   (drain_open[3*row+column/3]),
                .a_pixel      (a_pixel[3*row+column/3]),
                .chain_in     (chain_in),
                .shadow_in    (shadow_in),
                .chain_copy   (chain_copy),
                .sum_first    (sum_first),
                .drain_load   (drain_load),
                .drain_in     (drain_link[9*row+column+1]),
                .chain_out    (chain_link[row][column]),
                .shadow_out   (shadow_link[row][column]),
                .drain_out    (drain_link[9*row+column])
            );
        end
    end

    // Drain control
    logic drain_clk;

    kpiv_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (~stall_q),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    logic       token_q;
    logic       token_change;
    logic [5:0] planes_done_q;
    logic [1:0] plane_q;
    logic       write_q;
    logic [4:0] write_left_q;
    logic [7:0] write_addr_q;
    logic       write_last_q;
    logic       first_pending_q;
    logic       last_sweep;
    logic [7:0] plane_base;
    logic [7:0] sweep_base;
    logic       plane_done;

    assign token_change = pass_token ^ token_q;
    assign last_sweep = drain_sweep == 3'(SWEEPS - 1);
    assign plane_base = (plane_q == 2'd0) ? 8'd0 : (plane_q == 2'd1) ? 8'd81 : 8'd162;
    assign sweep_base = 8'(drain_sweep) * 8'(LANES);
    assign plane_done = write_q & write_last_q & (write_left_q == 5'd1);
    assign drain_running = write_q & (write_left_q != 5'd1);

    always_ff @(posedge drain_clk) begin
        token_q <= pass_token;
        if (reset) begin
            planes_done_q <= 6'd0;
            plane_q <= 2'd0;
            write_q <= 1'b0;
            first_pending_q <= 1'b0;
        end else begin
            if (token_change) begin
                planes_done_q <= 6'd0;
                plane_q <= 2'd0;
            end else if (plane_done) begin
                planes_done_q <= planes_done_q + 6'd1;
                plane_q <= (plane_q == 2'd2) ? 2'd0 : plane_q + 2'd1;
            end
            if (drain_load) begin
                write_q <= 1'b1;
                first_pending_q <= drain_sweep == 3'd0;
            end else if (write_q) begin
                write_q <= drain_running;
                first_pending_q <= 1'b0;
            end
        end
    end

    // Write count and address, clocked with the first leg's drain stages,
    // whose gate opens for the drain load and every write
    logic write_clk;

    kpiv_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (drain_open[0]),
        .test_enable (scan_en),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
        if (drain_load) begin
            write_left_q <= last_sweep ? 5'(LAST_COUNT) : 5'(LANES);
            write_addr_q <= plane_base + sweep_base;
            write_last_q <= last_sweep;
        end else begin
            write_left_q <= write_left_q - 5'd1;
            write_addr_q <= write_addr_q + 8'd1;
        end
    end

    // A changed token is shown at once, since the array may sit frozen while
    // the peak unit already starts the new pass.
    assign planes_done = token_change ? 6'd0 : planes_done_q;

    // Raised in the cycle of the drain load, one cycle before the first write
    logic [5:0] planes_held;

    assign planes_held = planes_done_q - planes_freed;
    assign plane_full = ((drain_load & (drain_sweep == 3'd0)) | first_pending_q) & (planes_held >= 6'd3);

    // Plane buffer port: the drain writes first, the peak unit reads otherwise
    logic write_enable;

    assign write_enable = write_q & ~stall_q;
    assign sram_wen = write_enable;
    assign sram_ren = plane_rd_req & ~write_enable;
    assign sram_men = write_enable | plane_rd_req;
    assign sram_addr = write_enable ? write_addr_q : plane_rd_addr;
    assign sram_din = {8'd0, drain_link[0]};
    assign plane_rd_gnt = plane_rd_req & ~write_enable;

    // Checks run on the free clock, so they also see the stalled cycles
    always_ff @(posedge clk) begin
        if (!reset) begin
            assert (!(stall_q && sram_wen))
                else $error("plane write while stalled");
            assert (!(drain_load && write_q))
                else $error("drain chain loaded before it was written out");
            if (write_enable && first_pending_q) begin
                assert (planes_held < 6'd3)
                    else $error("plane of window %0d written before window %0d was freed", planes_done_q, planes_done_q - 6'd3);
            end
            assert (planes_done_q <= 6'd49)
                else $error("more than 49 planes in a pass");
        end
    end

endmodule

// Field cache of the resampler: the 5x5 predictor nodes around one grid point
//
// A fill reads the nodes i-2..i+2, j-2..j+2 that lie inside the grid through
// the field memory client port. Columns are kept in slots relative to the
// grid point, so slot 2 holds column i. Rows are kept from the lowest one
// loaded, and every time the scan's pixel row enters the next grid cell each
// row moves one place toward row 0, so the two node rows of a sample are
// always rows 0 and 1 and only the columns need a select.
module kpiv_field_cache (
    input  logic             clk,
    input  logic             reset,
    input  logic             restart,
    input  logic             scan_en,

    input  logic             fill_start,
    input  logic [2:0]       fill_i,
    input  logic [2:0]       fill_j,
    input  logic             pred_zero,
    input  logic             pred_region,
    output logic             fill_ready,

    output logic             fm_req,
    output logic [7:0]       fm_addr,
    input  logic             fm_gnt,
    input  logic [31:0]      fm_rdata,
    input  logic             fm_rvalid,

    input  logic             shift,
    input  logic [4:0]       pick_i0,
    input  logic [4:0]       pick_i1,
    output logic [23:0]      node_00,
    output logic [23:0]      node_10,
    output logic [23:0]      node_01,
    output logic [23:0]      node_11
);

    logic [4:0][4:0][23:0] node;

    // Node range of the fill
    logic [2:0] low_x;
    logic [2:0] high_x;
    logic [2:0] low_y;
    logic [2:0] high_y;
    logic [7:0] region_base;
    logic [7:0] first_addr;

    assign low_x = (fill_i < 3'd2) ? 3'd0 : fill_i - 3'd2;
    assign high_x = (fill_i > 3'd4) ? 3'd6 : fill_i + 3'd2;
    assign low_y = (fill_j < 3'd2) ? 3'd0 : fill_j - 3'd2;
    assign high_y = (fill_j > 3'd4) ? 3'd6 : fill_j + 3'd2;
    assign region_base = pred_region ? 8'h40 : 8'h00;
    assign first_addr = region_base + {2'd0, low_y, 3'd0} - {5'd0, low_y} + {5'd0, low_x};

    // Request sequence
    logic       req_q;
    logic [7:0] addr_q;
    logic [2:0] node_x_q;
    logic [2:0] node_y_q;
    logic [2:0] low_x_q;
    logic [2:0] high_x_q;
    logic [2:0] high_y_q;
    logic [2:0] row_step_q;
    logic [2:0] centre_i_q;
    logic [2:0] low_y_q;
    logic       granted;
    logic       row_end;

    assign granted = req_q & fm_gnt;
    assign row_end = node_x_q == high_x_q;

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            req_q <= 1'b0;
        end else if (fill_start) begin
            req_q <= ~pred_zero;
        end else if (granted && row_end && node_y_q == high_y_q) begin
            req_q <= 1'b0;
        end
    end

    // Node range, loaded once per fill
    logic range_load;
    logic range_clk;

    assign range_load = reset | fill_start;

    kpiv_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (range_load),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    always_ff @(posedge range_clk) begin
        low_x_q <= low_x;
        high_x_q <= high_x;
        high_y_q <= high_y;
        row_step_q <= 3'd7 - (high_x - low_x);
        centre_i_q <= fill_i;
        low_y_q <= low_y;
    end

    // Read address and node position
    logic walk_load;
    logic walk_clk;

    assign walk_load = reset | fill_start | granted;

    kpiv_clock_gate u_walk_gate (
        .clk         (clk),
        .enable      (walk_load),
        .test_enable (scan_en),
        .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
        if (fill_start) begin
            addr_q <= first_addr;
            node_x_q <= low_x;
            node_y_q <= low_y;
        end else if (row_end) begin
            addr_q <= addr_q + {5'd0, row_step_q};
            node_x_q <= low_x_q;
            node_y_q <= node_y_q + 3'd1;
        end else begin
            addr_q <= addr_q + 8'd1;
            node_x_q <= node_x_q + 3'd1;
        end
    end

    assign fm_req = req_q;
    assign fm_addr = addr_q;

    // Slot of each granted read, two cycles to the response
    logic       pending_valid_q [2];
    logic [2:0] pending_x_q [2];
    logic [2:0] pending_y_q [2];

    always_ff @(posedge clk) begin
        if (reset || restart) begin
            pending_valid_q[0] <= 1'b0;
            pending_valid_q[1] <= 1'b0;
        end else begin
            pending_valid_q[0] <= granted;
            pending_valid_q[1] <= pending_valid_q[0];
        end
    end

    always_ff @(posedge clk) begin
        pending_x_q[0] <= node_x_q - centre_i_q + 3'd2;
        pending_y_q[0] <= node_y_q - low_y_q;
        pending_x_q[1] <= pending_x_q[0];
        pending_y_q[1] <= pending_y_q[0];
    end

    // Storage, one gate per node. A shift takes priority over a returning read.
    logic store;

    assign store = fm_rvalid & pending_valid_q[1] & ~shift;

    for (genvar row = 0; row < 5; row++) begin : g_row
        for (genvar column = 0; column < 5; column++) begin : g_column
            logic        node_load;
            logic        node_clk;
            logic [23:0] node_q;

            assign node_load = reset | shift & (row < 4) | store & (pending_y_q[1] == 3'(row)) & (pending_x_q[1] == 3'(column));

            kpiv_clock_gate u_node_gate (
                .clk         (clk),
                .enable      (node_load),
                .test_enable (scan_en),
                .gated_clk   (node_clk)
            );

            if (row < 4) begin : g_shift
                always_ff @(posedge node_clk) begin
                    node_q <= shift ? node[row + 1][column] : fm_rdata[23:0];
                end
            end else begin : g_top
                always_ff @(posedge node_clk) begin
                    node_q <= fm_rdata[23:0];
                end
            end

            assign node[row][column] = node_q;
        end
    end

    assign fill_ready = ~req_q & ~pending_valid_q[0] & ~pending_valid_q[1];

    // Read ports, columns picked by one-hot selects
    always_comb begin
        node_00 = 24'd0;
        node_10 = 24'd0;
        node_01 = 24'd0;
        node_11 = 24'd0;
        for (int column = 0; column < 5; column++) begin
            node_00 = node_00 | ({24{pick_i0[column]}} & node[0][column]);
            node_10 = node_10 | ({24{pick_i1[column]}} & node[0][column]);
            node_01 = node_01 | ({24{pick_i0[column]}} & node[1][column]);
            node_11 = node_11 | ({24{pick_i1[column]}} & node[1][column]);
        end
    end

endmodule

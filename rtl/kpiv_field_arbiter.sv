// Field memory arbiter.
//
// Four clients share the single port of the field memory with fixed priority
// (validator, peak unit, resampler, output stage), one access per cycle. The
// grant is combinational, so the port is driven in the cycle of the request
// from the client's registers through one multiplexer. Read data is captured
// straight from the macro and flagged to its client two cycles after the grant.
module kpiv_field_arbiter (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    input  logic [3:0]       req,
    input  logic [3:0]       we,
    input  logic [3:0][7:0]  addr,
    input  logic [3:0][31:0] wdata,
    output logic [3:0]       gnt,
    output logic [31:0]      rdata,
    output logic [3:0]       rvalid,

    output logic             sram_men,
    output logic             sram_wen,
    output logic             sram_ren,
    output logic [7:0]       sram_addr,
    output logic [31:0]      sram_din,
    input  logic [31:0]      sram_dout
);

    logic [3:0] read_grant;
    logic [3:0] read_grant_q;

    // Fixed priority
    always_comb begin
        gnt[0] = req[0];
        gnt[1] = req[1] & ~req[0];
        gnt[2] = req[2] & ~(|req[1:0]);
        gnt[3] = req[3] & ~(|req[2:0]);
    end

    // Port multiplexer
    always_comb begin
        sram_wen = 1'b0;
        sram_addr = 8'd0;
        sram_din = 32'd0;
        for (int client = 0; client < 4; client++) begin
            sram_wen |= gnt[client] & we[client];
            sram_addr |= {8{gnt[client]}} & addr[client];
            sram_din |= {32{gnt[client]}} & wdata[client];
        end
    end

    assign sram_men = |req;
    assign sram_ren = (|req) & ~sram_wen;
    assign read_grant = gnt & ~we;

    // Read return
    always_ff @(posedge clk) begin
        if (reset) begin
            read_grant_q <= 4'd0;
            rvalid <= 4'd0;
        end else begin
            read_grant_q <= read_grant;
            rvalid <= read_grant_q;
        end
    end

    // Every client takes rdata only with its rvalid
    logic data_load;
    logic data_clk;

    assign data_load = (|read_grant_q) | reset;

    kpiv_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (data_load),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
        rdata <= sram_dout;
    end

endmodule

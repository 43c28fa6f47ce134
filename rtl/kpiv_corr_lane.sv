// Correlation lane: one displacement, an output-stationary 24-bit sum.
//
// The lane holds one stage of its lane row's B chain and shadow chain, the
// product of the broadcast A pixel with its chain stage, the running sum and
// one stage of the drain chain. The compute registers (chain, product and
// sum), the shadow stage and the drain stage each have a clock gate of their
// own, and each gate's enable already holds the stall register.
module kpiv_corr_lane (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        compute_open,
    input  logic        shadow_open,
    input  logic        drain_open,
    input  logic [7:0]  a_pixel,
    input  logic [7:0]  chain_in,
    input  logic [7:0]  shadow_in,
    input  logic        chain_copy,
    input  logic        sum_first,
    input  logic        drain_load,
    input  logic [23:0] drain_in,
    output logic [7:0]  chain_out,
    output logic [7:0]  shadow_out,
    output logic [23:0] drain_out
);

    // Clock gates
    logic compute_clk;
    logic shadow_clk;
    logic drain_clk;

    kpiv_clock_gate u_compute_gate (
        .clk         (clk),
        .enable      (compute_open),
        .test_enable (scan_en),
        .gated_clk   (compute_clk)
    );

    kpiv_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (shadow_open),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    kpiv_clock_gate u_drain_gate (
        .clk         (clk),
        .enable      (drain_open),
        .test_enable (scan_en),
        .gated_clk   (drain_clk)
    );

    logic [7:0]  chain_q;
    logic [7:0]  shadow_q;
    logic [15:0] product;
    logic [15:0] product_q;
    logic [23:0] sum_q;
    logic [23:0] drain_q;

    // The broadcast pixel comes late, so the product is shallow from it
    kpiv_product u_product (
        .a       (a_pixel),
        .b       (chain_q),
        .product (product)
    );

    // Compute
    always_ff @(posedge compute_clk) begin
        chain_q <= chain_copy ? shadow_q : chain_in;
        product_q <= product;
        sum_q <= sum_first ? 24'(product_q) : sum_q + 24'(product_q);
    end

    // Shadow and drain stages
    always_ff @(posedge shadow_clk) begin
        shadow_q <= shadow_in;
    end

    always_ff @(posedge drain_clk) begin
        drain_q <= drain_load ? sum_q : drain_in;
    end

    assign chain_out = chain_q;
    assign shadow_out = shadow_q;
    assign drain_out = drain_q;

endmodule

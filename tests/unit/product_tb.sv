`timescale 1ns / 1ps

// Exhaustive test of the lane product against the reference a * b
module product_tb;

    logic [7:0]  a;
    logic [7:0]  b;
    logic [15:0] product;

    kpiv_product dut (
        .a       (a),
        .b       (b),
        .product (product)
    );

    int checked;

    // No clock runs, so the simulation ends with this block, and the pass line stays last
    initial begin
        checked = 0;

        for (int pair = 0; pair < 65536; pair++) begin
            {a, b} = 16'(pair);
            #1;
            if (product !== 16'(a) * 16'(b)) begin
                $error("product_tb: %0d x %0d gave %0d, expected %0d", a, b, product, 16'(a) * 16'(b));
                $fatal(1, "product_tb: FAILED");
            end
            checked++;
        end

        if (checked != 65536) $fatal(1, "product_tb: %0d products checked, expected 65536", checked);
        $display("product_tb: %0d products checked", checked);
        $display("product_tb: PASSED");
    end

endmodule

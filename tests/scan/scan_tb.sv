`timescale 1ns / 1ps

// Scan shift through every chain of the stitched netlist
module scan_tb;

    localparam int CHAINS = 8;
    localparam int MARGIN = 96;
    localparam real PERIOD_NS = 40.0;

    // Shift clocks: the tester drives both clock ports in phase
    logic clk;
    logic axi_clk;

    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #(PERIOD_NS / 2);
            clk = ~clk;
            axi_clk = ~axi_clk;
        end
    end

    // Ports
    logic        rst_n;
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

    kpiv dut (.*);

    // Chain lengths from the stitching record
    int length [CHAINS];
    int longest;

    initial begin
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
                $fatal(1, "scan: no length for chain %0d", chain);
            end
            if (length[chain] > longest) longest = length[chain];
        end
    end

    // Pattern: one pseudo-random sequence per chain, so that crossed chains
    // show as well as cut or shortened ones
    bit sent [CHAINS][$];
    logic seen [CHAINS][$];
    logic [31:0] state [CHAINS];

    function automatic logic [31:0] next_state(logic [31:0] value);
        logic [31:0] shifted;
        shifted = value ^ (value << 13);
        shifted = shifted ^ (shifted >> 17);
        return shifted ^ (shifted << 5);
    endfunction

    // Test mode bypasses the reset synchronizers, so both resets stay off
    initial begin
        rst_n = 1'b1;
        axi_rst_n = 1'b1;
        test_mode = 1'b1;
        scan_en = 1'b1;
        scan_in = '0;
        dma_valid = 1'b0;
        dma_addr = '0;
        dma_data = '0;
        dma_last = 1'b0;
        s_axi_awaddr = '0;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = '0;
        s_axi_wstrb = '0;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b0;
        s_axi_araddr = '0;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b0;
        vec_ready = 1'b0;
        for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h9E37_79B9 * (chain + 1);
    end

    // Shift: before edge k each output shows what went in k minus the
    // chain's length edges earlier
    int failures;

    initial begin
        #1;
        failures = 0;
        for (int edge_count = 0; edge_count < longest + MARGIN; edge_count++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain].push_back(scan_out[chain]);
                state[chain] = next_state(state[chain]);
                sent[chain].push_back(state[chain][0]);
                scan_in[chain] = state[chain][0];
            end
            @(posedge clk);
            @(negedge clk);
        end

        // Check by chain, and the delay that the output shows instead
        for (int chain = 0; chain < CHAINS; chain++) begin
            int wrong;
            int found;
            wrong = 0;
            for (int edge_count = length[chain]; edge_count < seen[chain].size(); edge_count++) begin
                if (seen[chain][edge_count] !== sent[chain][edge_count - length[chain]]) wrong++;
            end
            if (wrong == 0) begin
                $display("scan: chain %0d shifts through %0d flip-flops", chain, length[chain]);
            end else begin
                found = -1;
                for (int delay = 1; delay <= longest + MARGIN / 2 && found < 0; delay++) begin
                    int differ;
                    differ = 0;
                    for (int edge_count = delay; edge_count < seen[chain].size(); edge_count++) begin
                        if (seen[chain][edge_count] !== sent[chain][edge_count - delay]) differ++;
                    end
                    if (differ == 0) found = delay;
                end
                if (found > 0) begin
                    $display("scan: chain %0d FAILED: %0d flip-flops expected, the pattern comes out after %0d edges",
                        chain, length[chain], found);
                end else begin
                    $display("scan: chain %0d FAILED: %0d flip-flops expected, %0d of %0d bits wrong, the pattern does not come out",
                        chain, length[chain], wrong, seen[chain].size() - length[chain]);
                end
                failures++;
            end
        end

        if (failures) $fatal(1, "scan: %0d of %0d chains failed", failures, CHAINS);
        $display("SCAN PASS");
        $finish;
    end

endmodule

`timescale 1ns / 1ps

// Control outputs after reset, in four states from an unknown start
module xcheck_tb;

    localparam real CLK_HALF_NS = 3.635;
    localparam int RESET_CYCLES = 16;
    localparam int RUN_CYCLES = 800;
    localparam int WAIT_LIMIT = 64;

    // Reset acts in three edges of the domain's own clock after the edge
    // that first samples it low
    localparam int RESET_ACTS = 3;

    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_STATUS = 8'h0C;
    localparam logic [7:0] REG_IRQ_STATUS = 8'h10;
    localparam logic [7:0] REG_IRQ_ENABLE = 8'h14;

    // Clocks: axi_clk rises with every other rising edge of clk
    logic clk;
    logic axi_clk;

    initial begin
        clk = 1'b0;
        axi_clk = 1'b0;
        forever begin
            #CLK_HALF_NS;
            clk = 1'b1;
            axi_clk = ~axi_clk;
            #CLK_HALF_NS;
            clk = 1'b0;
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

    // Edges of each clock since the start, and the edge at which each reset
    // was first sampled low
    int core_edges;
    int axi_edges;
    int core_reset_edge;
    int axi_reset_edge;

    initial begin
        core_edges = 0;
        axi_edges = 0;
        core_reset_edge = -1;
        axi_reset_edge = -1;
    end

    always @(posedge clk) begin
        core_edges <= core_edges + 1;
        if (rst_n === 1'b0 && core_reset_edge < 0) core_reset_edge <= core_edges + 1;
    end

    always @(posedge axi_clk) begin
        axi_edges <= axi_edges + 1;
        if (axi_rst_n === 1'b0 && axi_reset_edge < 0) axi_reset_edge <= axi_edges + 1;
    end

    // Control outputs, sampled mid-cycle of their own clock from the first
    // edge after the reset has acted
    int core_samples;
    int axi_samples;
    int unknown_samples;

    initial begin
        core_samples = 0;
        axi_samples = 0;
        unknown_samples = 0;
    end

    always @(negedge clk) begin
        if (core_reset_edge > 0 && core_edges >= core_reset_edge + RESET_ACTS) begin
            core_samples++;
            assert (!$isunknown({dma_ready, vec_valid, vec_last, irq})) else begin
                unknown_samples++;
                $error("xcheck: core edge %0d: dma_ready %b vec_valid %b vec_last %b irq %b",
                    core_edges, dma_ready, vec_valid, vec_last, irq);
            end
        end
        if (axi_clk && axi_reset_edge > 0 && axi_edges >= axi_reset_edge + RESET_ACTS) begin
            axi_samples++;
            assert (!$isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid})) else begin
                unknown_samples++;
                $error("xcheck: AXI edge %0d: awready %b wready %b bvalid %b arready %b rvalid %b",
                    axi_edges, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid);
            end
        end
    end

    // AXI accesses, with inputs changed just after the edge
    task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
        int cycles;
        logic taken;
        @(posedge axi_clk);
        #1;
        s_axi_awaddr = address;
        s_axi_awvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = 4'hF;
        s_axi_wvalid = 1'b1;
        s_axi_bready = 1'b1;
        cycles = 0;
        do begin
            @(negedge axi_clk);
            taken = s_axi_awready === 1'b1 && s_axi_wready === 1'b1;
            @(posedge axi_clk);
            cycles++;
        end while (!taken && cycles < WAIT_LIMIT);
        #1;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        do begin
            @(negedge axi_clk);
            taken = s_axi_bvalid === 1'b1;
            @(posedge axi_clk);
            cycles++;
        end while (!taken && cycles < WAIT_LIMIT);
        #1;
        s_axi_bready = 1'b0;
        assert (cycles < WAIT_LIMIT) else $error("xcheck: write to %h not answered", address);
    endtask

    task automatic axi_read(input logic [7:0] address);
        int cycles;
        logic taken;
        @(posedge axi_clk);
        #1;
        s_axi_araddr = address;
        s_axi_arvalid = 1'b1;
        s_axi_rready = 1'b1;
        cycles = 0;
        do begin
            @(negedge axi_clk);
            taken = s_axi_arready === 1'b1;
            @(posedge axi_clk);
            cycles++;
        end while (!taken && cycles < WAIT_LIMIT);
        #1;
        s_axi_arvalid = 1'b0;
        do begin
            @(negedge axi_clk);
            taken = s_axi_rvalid === 1'b1;
            @(posedge axi_clk);
            cycles++;
        end while (!taken && cycles < WAIT_LIMIT);
        #1;
        s_axi_rready = 1'b0;
        assert (cycles < WAIT_LIMIT) else $error("xcheck: read of %h not answered", address);
    endtask

    // DMA beat, offered until taken
    task automatic dma_beat(input logic [9:0] address, input logic last);
        int cycles;
        logic taken;
        @(posedge clk);
        #1;
        dma_valid = 1'b1;
        dma_addr = address;
        dma_data = {8{address[7:0]}};
        dma_last = last;
        cycles = 0;
        do begin
            @(negedge clk);
            taken = dma_ready === 1'b1;
            @(posedge clk);
            cycles++;
        end while (!taken && cycles < WAIT_LIMIT);
        #1;
        dma_valid = 1'b0;
        dma_last = 1'b0;
        assert (cycles < WAIT_LIMIT) else $error("xcheck: DMA beat %0d not taken", address);
    endtask

    // Both resets low from the start and released after their own clock's
    // edge; then a few register accesses and a short pair, which the DMA
    // port drops with an interrupt
    initial begin
        rst_n = 1'b0;
        axi_rst_n = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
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
        vec_ready = 1'b1;

        repeat (RESET_CYCLES) @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge axi_clk);
        #1;
        axi_rst_n = 1'b1;

        repeat (16) @(posedge clk);
        axi_read(REG_ID);
        axi_write(REG_IRQ_ENABLE, 32'h7);
        for (int beat = 0; beat < 4; beat++) dma_beat(10'(beat), beat == 3);
        repeat (16) @(posedge clk);
        axi_read(REG_IRQ_STATUS);
        axi_write(REG_IRQ_STATUS, 32'h7);
        axi_read(REG_STATUS);

        while (core_edges < RUN_CYCLES) @(posedge clk);
        @(negedge clk);
        assert (core_samples > RUN_CYCLES / 2 && axi_samples > RUN_CYCLES / 4)
            else $error("xcheck: too few samples, %0d core and %0d AXI", core_samples, axi_samples);
        $display("xcheck: %0d core and %0d AXI samples, %0d with an unknown control output",
            core_samples, axi_samples, unknown_samples);
        if (unknown_samples == 0) $display("XCHECK PASS");
        $finish;
    end

endmodule

Testbench change for release 2.2, bit 3 OUTLIER of IRQ_STATUS and IRQ_ENABLE.
The register and interrupt models of the bench carry bit 3, and the new run
+test=outlier_irq checks the bit against the sections Clocks and resets and
AXI4-Lite registers of the Kakariki-PIV interface. The bench in tb/ stays
release 2.1's. Apply with patch -p1 at the checkout's root.

--- a/tb/kpiv_tb.sv
+++ b/tb/kpiv_tb.sv
@@ -27,9 +27,10 @@
     localparam logic [31:0] STATUS_FLAGS = 32'hF;
     localparam logic [31:0] STATUS_FIELDS = 32'h3F;
 
-    localparam logic [2:0] PAIR_DONE = 3'b001;
-    localparam logic [2:0] DMA_ERROR = 3'b010;
-    localparam logic [2:0] COMMAND_LOST = 3'b100;
+    localparam logic [3:0] PAIR_DONE = 4'b0001;
+    localparam logic [3:0] DMA_ERROR = 4'b0010;
+    localparam logic [3:0] COMMAND_LOST = 4'b0100;
+    localparam logic [3:0] OUTLIER = 4'b1000;
 
     localparam int BEATS = 1024;
     localparam int VECTORS = 49;
@@ -246,8 +247,8 @@
 
     // Register model
     logic [31:0] model_ctrl = CTRL_RESET;
-    logic [2:0] model_irq_enable = 3'b000;
-    logic [2:0] model_irq_status = 3'b000;
+    logic [3:0] model_irq_enable = 4'b0000;
+    logic [3:0] model_irq_status = 4'b0000;
     int model_streamed = 0;
     int model_dropped = 0;
     int model_outliers = 0;
@@ -265,10 +266,10 @@
                     model_irq_status |= COMMAND_LOST;
             REG_IRQ_STATUS:
                 if (strobe[0])
-                    model_irq_status &= ~data[2:0];
+                    model_irq_status &= ~data[3:0];
             REG_IRQ_ENABLE:
                 if (strobe[0])
-                    model_irq_enable = data[2:0];
+                    model_irq_enable = data[3:0];
             default: ;
         endcase
         irq_model_change = cycle;
@@ -410,9 +411,11 @@
         if (core_low_edge >= 0 && cycle >= core_low_edge && cycle <= core_low_edge + 3)
             beat_count = 0;
 
-        // Interrupt level once the status model has settled
+        // Interrupt level once the status model has settled. With OUTLIER
+        // enabled and not yet known, only a known enabled bit decides it.
         if (checks_on && core_quiet && axi_quiet && cycle - irq_model_change > 12
                 && cycle - core_quiet_since > 12 && 2 * (axi_cycle - axi_quiet_since) > 12
+                && (!model_irq_enable[3] || |(model_irq_status[2:0] & model_irq_enable[2:0]) || outlier_known())
                 && irq !== |(model_irq_status & model_irq_enable))
             fail($sformatf("irq is %b, IRQ_STATUS model %b and IRQ_ENABLE model %b", irq, model_irq_status,
                            model_irq_enable));
@@ -453,6 +456,8 @@
             model_streamed = (model_streamed + 1) & 32'hFFFF;
             model_outliers += pair_outliers[pair];
             model_irq_status |= PAIR_DONE;
+            if (pair_outliers[pair] > 0)
+                model_irq_status |= OUTLIER;
             irq_model_change = cycle;
             note($sformatf("%s streamed", pair_label[pair]));
         end
@@ -485,7 +490,7 @@
 
         if (axi_low_edge >= 0 && axi_cycle == axi_low_edge + 3) begin
             model_ctrl = CTRL_RESET;
-            model_irq_enable = 3'b000;
+            model_irq_enable = 4'b0000;
             model_irq_status &= ~COMMAND_LOST;
             irq_model_change = cycle;
         end
@@ -649,18 +654,39 @@
         expect_register(REG_STATUS, expected, mask, label);
     endtask
 
+    // The ports show no replace event, so while a pair with replaced vectors
+    // is on its way the model knows OUTLIER only once it is set
+    function automatic bit outlier_known();
+        if (model_irq_status[3])
+            return 1'b1;
+        foreach (expect_queue[index])
+            if (pair_outliers[expect_queue[index]] > 0)
+                return 1'b0;
+        return 1'b1;
+    endfunction
+
+    function automatic logic [31:0] irq_status_mask();
+        return outlier_known() ? 32'hF : 32'h7;
+    endfunction
+
+    // Bits 2 to 0 as given, OUTLIER from the model where it knows the bit
+    task automatic expect_irq_status(input logic [3:0] expected, input string label);
+        expect_register(REG_IRQ_STATUS, {28'd0, expected & ~OUTLIER | model_irq_status & OUTLIER},
+                        irq_status_mask(), label);
+    endtask
+
     // Registers that the model predicts
     task automatic check_model_registers(input string label);
         expect_register(REG_CTRL, model_ctrl, CTRL_FIELDS, label);
-        expect_register(REG_IRQ_ENABLE, {29'd0, model_irq_enable}, 32'h7, label);
-        expect_register(REG_IRQ_STATUS, {29'd0, model_irq_status}, 32'h7, label);
+        expect_register(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, label);
+        expect_register(REG_IRQ_STATUS, {28'd0, model_irq_status}, irq_status_mask(), label);
         expect_register(REG_PAIR_COUNT, {model_dropped[15:0], model_streamed[15:0]}, 32'hFFFF_FFFF, label);
         expect_register(REG_OUTLIER_COUNT, model_outliers, 32'hFFFF_FFFF, label);
     endtask
 
     // Clears the interrupt status bits that are set
     task automatic clear_irq_status();
-        axi_write(REG_IRQ_STATUS, 32'h7);
+        axi_write(REG_IRQ_STATUS, 32'hF);
     endtask
 
     // DMA driver
@@ -1093,7 +1119,7 @@
             send_short_tile(first, lengths[index]);
             repeat (4)
                 @(posedge clk);
-            expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, $sformatf("tile of %0d beats", lengths[index]));
+            expect_irq_status(DMA_ERROR, $sformatf("tile of %0d beats", lengths[index]));
             expect_register(REG_PAIR_COUNT, {16'(index + 1), 16'd1}, 32'hFFFF_FFFF,
                             $sformatf("tile of %0d beats", lengths[index]));
         end
@@ -1141,7 +1167,7 @@
                 begin
                     repeat (offset < -latency - 1 ? -offset : 0)
                         @(posedge clk);
-                    axi_write(REG_IRQ_STATUS, {29'd0, DMA_ERROR});
+                    axi_write(REG_IRQ_STATUS, {28'd0, DMA_ERROR});
                 end
                 begin
                     repeat (latency + offset + 1 > 0 ? latency + offset + 1 : 0)
@@ -1235,13 +1261,13 @@
         axi_write(8'h06, 32'h0000_0021, 4'b0001);
         expect_register(REG_CTRL, 32'h21, CTRL_FIELDS, "CTRL through address 06");
         axi_write(REG_IRQ_ENABLE, 32'h0000_0007, 4'b1110);
-        expect_register(REG_IRQ_ENABLE, 0, 32'h7, "IRQ_ENABLE byte 0 not enabled");
+        expect_register(REG_IRQ_ENABLE, 0, 32'hF, "IRQ_ENABLE byte 0 not enabled");
         axi_write(REG_IRQ_ENABLE, 32'hFFFF_FF05, 4'b0001);
-        expect_register(REG_IRQ_ENABLE, 5, 32'h7, "IRQ_ENABLE byte 0");
+        expect_register(REG_IRQ_ENABLE, 5, 32'hF, "IRQ_ENABLE byte 0");
         axi_write(REG_IRQ_ENABLE, 32'h0000_0002, 4'b1111, 3);
-        expect_register(REG_IRQ_ENABLE, 2, 32'h7, "IRQ_ENABLE, data after address");
+        expect_register(REG_IRQ_ENABLE, 2, 32'hF, "IRQ_ENABLE, data after address");
         axi_write(REG_IRQ_ENABLE, 32'h0000_0006, 4'b1111, -2);
-        expect_register(REG_IRQ_ENABLE, 6, 32'h7, "IRQ_ENABLE, address after data");
+        expect_register(REG_IRQ_ENABLE, 6, 32'hF, "IRQ_ENABLE, address after data");
 
         // Read and write of one register at about the same edge
         same_edge_access(REG_IRQ_ENABLE);
@@ -1263,18 +1289,18 @@
             @(posedge clk);
         if (irq !== 1'b0)
             fail("irq high with IRQ_ENABLE 0");
-        expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, "DMA_ERROR masked");
+        expect_irq_status(DMA_ERROR, "DMA_ERROR masked");
         axi_write(REG_IRQ_ENABLE, 32'h2);
         repeat (16)
             @(posedge clk);
         if (irq !== 1'b1)
             fail("irq low with DMA_ERROR set and enabled");
         axi_write(REG_IRQ_STATUS, 32'h2, 4'b1110);
-        expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, "W1C with byte 0 not enabled");
+        expect_irq_status(DMA_ERROR, "W1C with byte 0 not enabled");
         axi_write(REG_IRQ_STATUS, 32'h5);
-        expect_register(REG_IRQ_STATUS, DMA_ERROR, 32'h7, "W1C of other bits");
+        expect_irq_status(DMA_ERROR, "W1C of other bits");
         axi_write(REG_IRQ_STATUS, 32'h2);
-        expect_register(REG_IRQ_STATUS, 0, 32'h7, "W1C of DMA_ERROR");
+        expect_irq_status(0, "W1C of DMA_ERROR");
         repeat (16)
             @(posedge clk);
         if (irq !== 1'b0)
@@ -1371,7 +1397,7 @@
         request_clear();
         model_core_in_reset = 1'b0;
         expect_status(CORE_RESET, CORE_RESET, "core still in reset after the COMMAND write");
-        expect_register(REG_IRQ_STATUS, COMMAND_LOST, 32'h7, "COMMAND during core reset");
+        expect_irq_status(COMMAND_LOST, "COMMAND during core reset");
         @(posedge clk);
         rst_n <= 1'b1;
         repeat (20)
@@ -1393,10 +1419,10 @@
         logic [31:0] value;
         logic [31:0] mask;
         int same = 0;
-        mask = address == REG_CTRL ? CTRL_FIELDS : 32'h7;
+        mask = address == REG_CTRL ? CTRL_FIELDS : 32'hF;
         for (int offset = -3; offset <= 2; offset++) begin
             axi_read(address, old_value);
-            new_value = address == REG_CTRL ? (old_value ^ 32'h30) & CTRL_FIELDS : (old_value ^ 32'h5) & 32'h7;
+            new_value = address == REG_CTRL ? (old_value ^ 32'h30) & CTRL_FIELDS : (old_value ^ 32'h5) & 32'hF;
             @(posedge axi_clk);
             fork
                 begin
@@ -1480,7 +1506,7 @@
                 model_core_in_reset = 1'b0;
                 expect_status(CORE_RESET, CORE_RESET | CLEAR_PENDING, "COMMAND during core reset");
                 expect_register(REG_CTRL, model_ctrl, CTRL_FIELDS, "CTRL kept by a core reset");
-                expect_register(REG_IRQ_ENABLE, 32'h7, 32'h7, "IRQ_ENABLE kept by a core reset");
+                expect_register(REG_IRQ_ENABLE, 32'h7, 32'hF, "IRQ_ENABLE kept by a core reset");
                 @(posedge clk);
                 rst_n <= 1'b1;
             end
@@ -1489,7 +1515,7 @@
             @(posedge clk);
         expect_status(0, STATUS_FLAGS, "after a core reset");
         check_model_registers("after the dropped tile");
-        axi_write(REG_IRQ_STATUS, {29'd0, DMA_ERROR});
+        axi_write(REG_IRQ_STATUS, {28'd0, DMA_ERROR});
 
         // Next pair from a zero field; core reset during its stream, with DMA
         // beats offered around the reset and the next tile's first beat
@@ -1661,7 +1687,12 @@
     endtask
 
     // AXI reset with a write and a read offered at every edge around it
-    task automatic axi_reset_with_traffic();
+    task automatic axi_reset_with_traffic(input logic [7:0] write_address = REG_IRQ_ENABLE,
+                                          input logic [31:0] write_data = 32'h5,
+                                          input logic [7:0] read_address = REG_ID,
+                                          input logic [31:0] read_expected = ID_VALUE,
+                                          input logic [31:0] read_mask = 32'hFFFF_FFFF,
+                                          input string label = "AXI reset in mid pass");
         int release_edge;
         int write_edge = -1;
         int read_edge = -1;
@@ -1672,17 +1703,17 @@
         write_busy = 1'b1;
         read_busy = 1'b1;
         @(posedge axi_clk);
-        s_axi_awaddr <= REG_IRQ_ENABLE;
-        s_axi_wdata <= 32'h5;
+        s_axi_awaddr <= write_address;
+        s_axi_wdata <= write_data;
         s_axi_wstrb <= 4'hF;
         s_axi_awvalid <= 1'b1;
         s_axi_wvalid <= 1'b1;
-        s_axi_araddr <= REG_ID;
+        s_axi_araddr <= read_address;
         s_axi_arvalid <= 1'b1;
         s_axi_bready <= 1'b0;
         s_axi_rready <= 1'b0;
         axi_rst_n <= 1'b0;
-        note("AXI reset in mid pass");
+        note(label);
 
         // A write or read taken before the outputs close gets no response
         repeat (10) begin
@@ -1723,7 +1754,7 @@
                            read_edge - release_edge));
         note($sformatf("after the AXI reset: write taken at m+%0d, read at m+%0d", write_edge - release_edge,
                        read_edge - release_edge));
-        model_write(REG_IRQ_ENABLE, 32'h5, 4'hF);
+        model_write(write_address, write_data, 4'hF);
         while (!(write_response && read_response)) begin
             @(posedge axi_clk);
             if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1) begin
@@ -1732,8 +1763,9 @@
             end
             if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1) begin
                 read_response = 1'b1;
-                if (s_axi_rdata !== ID_VALUE)
-                    fail($sformatf("read of ID after the AXI reset returned %h", s_axi_rdata));
+                if ((s_axi_rdata & read_mask) !== (read_expected & read_mask))
+                    fail($sformatf("read of %h in the first cycle after the AXI reset returned %h, expected %h under mask %h",
+                                   read_address, s_axi_rdata, read_expected, read_mask));
                 s_axi_rready <= 1'b0;
             end
             if (axi_cycle - release_edge > 80) begin
@@ -1745,6 +1777,517 @@
         read_busy = 1'b0;
     endtask
 
+    // OUTLIER interrupt bit
+
+    // The run's register accesses go through one write and one read process.
+    // The simulator copies a task into each of its call sites, and every
+    // copied nonblocking drive is checked at every evaluation, so accesses
+    // called from many places would slow the other runs down as well.
+    event write_request;
+    event write_done;
+    event read_request;
+    event read_done;
+    logic [7:0] request_write_address;
+    logic [31:0] request_write_data;
+    logic [3:0] request_strobe;
+    logic [7:0] request_read_address;
+    logic [31:0] read_result;
+
+    task automatic start_register_agents();
+        fork
+            forever begin
+                @(write_request);
+                axi_write(request_write_address, request_write_data, request_strobe);
+                -> write_done;
+            end
+            forever begin
+                @(read_request);
+                axi_read(request_read_address, read_result);
+                -> read_done;
+            end
+        join_none
+        @(posedge clk);
+    endtask
+
+    task automatic agent_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
+        request_write_address = address;
+        request_write_data = data;
+        request_strobe = strobe;
+        -> write_request;
+        @(write_done);
+    endtask
+
+    task automatic agent_read(input logic [7:0] address, output logic [31:0] data);
+        request_read_address = address;
+        -> read_request;
+        @(read_done);
+        data = read_result;
+    endtask
+
+    task automatic agent_expect(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
+                                input string label);
+        logic [31:0] value;
+        agent_read(address, value);
+        if ((value & mask) !== (expected & mask))
+            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", label, address, value,
+                           expected, mask));
+    endtask
+
+    // The clk edge at which the design last raised or dropped irq, one
+    // before the edge that first samples the new level
+    logic irq_sampled = 1'b0;
+    int irq_rise_edge = -1;
+    int irq_fall_edge = -1;
+
+    always @(posedge clk) begin
+        if (irq === 1'b1 && irq_sampled !== 1'b1)
+            irq_rise_edge = cycle - 1;
+        if (irq === 1'b0 && irq_sampled === 1'b1)
+            irq_fall_edge = cycle - 1;
+        irq_sampled = irq;
+    end
+
+    // Writes a register while no core event is due. irq must take the level
+    // given at the clk edge after the transfer, or hold it if it had it.
+    task automatic write_check_irq(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
+                                   input logic level, input string label);
+        logic level_before = irq_sampled;
+        int rise_before = irq_rise_edge;
+        int fall_before = irq_fall_edge;
+        int transfer;
+        int changed;
+        agent_write(address, data, strobe);
+        transfer = 2 * write_taken_edge;
+        repeat (6)
+            @(posedge clk);
+        changed = level ? irq_rise_edge : irq_fall_edge;
+        if (irq_sampled !== level)
+            fail($sformatf("%s: irq is %b after the write of %h to %h, expected %b", label, irq_sampled, data, address,
+                           level));
+        else if (level_before !== level && changed != transfer + 1)
+            fail($sformatf("%s: irq changed at edge %0d, expected %0d, one clk cycle after the transfer at %0d",
+                           label, changed, transfer + 1, transfer));
+        else if (level_before === level && (irq_rise_edge != rise_before || irq_fall_edge != fall_before))
+            fail($sformatf("%s: irq left %b and came back after the write of %h to %h", label, level, data,
+                           address));
+    endtask
+
+    // W1C of status bits with byte 0 enabled, where they alone raise irq.
+    // The core takes the clear one cycle before irq falls; returns that delay
+    // after the transfer and the delay from this call's AXI edge to the
+    // transfer, both in clk cycles.
+    task automatic clear_latency(input logic [3:0] bits, input string label, output int latency,
+                                 output int write_latency);
+        int fall_before = irq_fall_edge;
+        int call_edge;
+        int transfer;
+        latency = -1;
+        write_latency = -1;
+        @(posedge axi_clk);
+        call_edge = cycle;
+        agent_write(REG_IRQ_STATUS, {28'd0, bits}, 4'b0001);
+        transfer = 2 * write_taken_edge;
+        write_latency = transfer - call_edge;
+        repeat (16)
+            @(posedge clk);
+        if (irq_sampled !== 1'b0 || irq_fall_edge == fall_before)
+            fail($sformatf("W1C of %s: irq is %b 16 cycles after the transfer at edge %0d", label, irq_sampled,
+                           transfer));
+        else
+            latency = irq_fall_edge - 1 - transfer;
+        note($sformatf("W1C of %s: transfer at edge %0d, taken by the core %0d cycles later", label, transfer,
+                       latency));
+    endtask
+
+    // A read offered from this AXI edge with rready already high; the caller
+    // holds read_busy
+    task automatic read_offered_now(input logic [7:0] address, output logic [31:0] data, output int taken_edge);
+        int start = axi_cycle;
+        taken_edge = -1;
+        s_axi_araddr <= address;
+        s_axi_arvalid <= 1'b1;
+        s_axi_rready <= 1'b1;
+        forever begin
+            @(posedge axi_clk);
+            if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
+                taken_edge = axi_cycle;
+                s_axi_arvalid <= 1'b0;
+            end else if (taken_edge >= 0 && s_axi_rvalid === 1'b1) begin
+                break;
+            end
+            if (axi_cycle - start > 50) begin
+                fail($sformatf("read of %h not answered in 50 AXI cycles", address));
+                finish_run();
+            end
+        end
+        data = s_axi_rdata;
+        s_axi_rready <= 1'b0;
+    endtask
+
+    // W1C of OUTLIER that the core takes at the given clk edge. The write
+    // starts on the AXI edge that lies write_latency + latency cycles before.
+    task automatic timed_outlier_clear(input int core_edge, input int latency, input int write_latency,
+                                       input string label);
+        int call_edge = core_edge - latency - write_latency;
+        if (call_edge <= cycle || call_edge % 2 != 0) begin
+            fail($sformatf("%s: a W1C for edge %0d would start at edge %0d, at edge %0d on an AXI edge", label,
+                           core_edge, call_edge, cycle));
+            return;
+        end
+        do
+            @(posedge axi_clk);
+        while (cycle < call_edge);
+        agent_write(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'b0001);
+        if (2 * write_taken_edge + latency != core_edge)
+            fail($sformatf("%s: W1C transfer at edge %0d reaches the core at %0d, not at %0d", label,
+                           2 * write_taken_edge, 2 * write_taken_edge + latency, core_edge));
+    endtask
+
+    // Core reset while a pair is processing, with CLEAR written while it
+    // holds and a read of IRQ_STATUS offered in the first AXI cycle after
+    // rst_n rises. The reset ends at an edge of the given parity.
+    task automatic core_reset_with_accesses(input int release_parity, input string label);
+        logic [31:0] value;
+        int taken_edge;
+        int streamed = pairs_streamed;
+        int vectors = vectors_taken;
+        @(posedge clk);
+        rst_n <= 1'b0;
+        note(label);
+        do
+            agent_read(REG_STATUS, value);
+        while (value[3] !== 1'b1 && cycle - core_low_edge < 100);
+        if (value[3] !== 1'b1)
+            fail($sformatf("%s: STATUS.CORE_RESET not set", label));
+        model_core_in_reset = 1'b1;
+        agent_write(REG_COMMAND, 32'h1);
+        model_core_in_reset = 1'b0;
+        agent_expect(REG_IRQ_STATUS, {28'd0, COMMAND_LOST}, 32'hF, {label, ", IRQ_STATUS in reset"});
+        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, {label, ", IRQ_ENABLE in reset"});
+        if (irq_sampled !== 1'b0 || irq_fall_edge < core_low_edge || irq_fall_edge > core_low_edge + 3)
+            fail($sformatf("%s: reset sampled low at edge %0d, irq %b, last fell at edge %0d", label, core_low_edge,
+                           irq_sampled, irq_fall_edge));
+
+        // Release
+        while (read_busy)
+            @(posedge axi_clk);
+        read_busy = 1'b1;
+        @(posedge clk);
+        if ((cycle + 1) % 2 != release_parity)
+            @(posedge clk);
+        rst_n <= 1'b1;
+        if (cycle % 2 != 0)
+            @(posedge axi_clk);
+        read_offered_now(REG_IRQ_STATUS, value, taken_edge);
+        read_busy = 1'b0;
+        note($sformatf("%s: reset sampled high at edge %0d, IRQ_STATUS read taken at edge %0d", label,
+                       core_high_edge, 2 * taken_edge));
+        if ((value & 32'hF) !== {28'd0, COMMAND_LOST})
+            fail($sformatf("%s: IRQ_STATUS %h in the first cycle after the reset, expected %h", label, value,
+                           COMMAND_LOST));
+        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, {label, ", IRQ_ENABLE after"});
+        repeat (20)
+            @(posedge clk);
+        if (irq_sampled !== 1'b0 || irq_rise_edge > irq_fall_edge)
+            fail($sformatf("%s: irq %b after the reset, last rose at edge %0d", label, irq_sampled, irq_rise_edge));
+        if (pairs_streamed != streamed || vectors_taken != vectors)
+            fail($sformatf("%s: vectors taken around the reset, so the pair was no longer processing", label));
+        agent_expect(REG_CTRL, model_ctrl, CTRL_FIELDS, {label, ", after"});
+        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, {label, ", after"});
+        agent_expect(REG_IRQ_STATUS, {28'd0, model_irq_status}, irq_status_mask(), {label, ", after"});
+        agent_expect(REG_PAIR_COUNT, {model_dropped[15:0], model_streamed[15:0]}, 32'hFFFF_FFFF, {label, ", after"});
+        agent_expect(REG_OUTLIER_COUNT, model_outliers, 32'hFFFF_FFFF, {label, ", after"});
+        agent_expect(REG_STATUS, 0, STATUS_FLAGS, {label, ", after"});
+    endtask
+
+    // Registers that the model predicts, read through the agent
+    task automatic agent_check_model_registers(input string label);
+        agent_expect(REG_CTRL, model_ctrl, CTRL_FIELDS, label);
+        agent_expect(REG_IRQ_ENABLE, {28'd0, model_irq_enable}, 32'hF, label);
+        agent_expect(REG_IRQ_STATUS, {28'd0, model_irq_status}, irq_status_mask(), label);
+        agent_expect(REG_PAIR_COUNT, {model_dropped[15:0], model_streamed[15:0]}, 32'hFFFF_FFFF, label);
+        agent_expect(REG_OUTLIER_COUNT, model_outliers, 32'hFFFF_FFFF, label);
+    endtask
+
+    // AXI reset alone with OUTLIER set and enabled and no replace event due.
+    // OUTLIER must read 1 in the first cycle after the reset, after IRQ_ENABLE
+    // bit 3 is written again, and 40 clk cycles later, with irq high throughout.
+    task automatic outlier_kept_by_axi_reset(input int passes, input string label);
+        logic [31:0] expected = {28'd0, model_irq_status & ~COMMAND_LOST};
+        int fall_before;
+        if (irq_sampled !== 1'b1 || !model_irq_status[3] || !model_irq_enable[3])
+            fail($sformatf("%s: irq %b, IRQ_STATUS model %b and IRQ_ENABLE model %b before the reset, expected OUTLIER set and enabled",
+                           label, irq_sampled, model_irq_status, model_irq_enable));
+        axi_reset_with_traffic(REG_CTRL, {26'd0, 2'(passes - 1), 3'b000, 1'b1}, REG_IRQ_STATUS, expected, 32'hF,
+                               label);
+        if (irq_sampled !== 1'b0 || irq_fall_edge != 2 * (axi_low_edge + 3) + 1)
+            fail($sformatf("%s: irq %b, fell at edge %0d, expected at %0d, one clk cycle after IRQ_ENABLE is cleared",
+                           label, irq_sampled, irq_fall_edge, 2 * (axi_low_edge + 3) + 1));
+        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b1, {label, ", IRQ_ENABLE OUTLIER after the reset"});
+        agent_expect(REG_IRQ_STATUS, expected, 32'hF, {label, ", IRQ_STATUS after the reset"});
+        fall_before = irq_fall_edge;
+        repeat (40)
+            @(posedge clk);
+        if (irq_sampled !== 1'b1 || irq_fall_edge != fall_before)
+            fail($sformatf("%s: irq %b 40 cycles later, last fell at edge %0d, reset sampled high at AXI edge %0d",
+                           label, irq_sampled, irq_fall_edge, axi_high_edge));
+        agent_expect(REG_IRQ_STATUS, expected, 32'hF, {label, ", IRQ_STATUS 40 cycles later"});
+        note($sformatf("%s: OUTLIER kept, reset sampled high at AXI edge %0d", label, axi_high_edge));
+    endtask
+
+    // Set by the first pass and by a later one, W1C and its strobe, IRQ_ENABLE
+    // bit 3 with and without the other bits, an event and a clear that the
+    // core takes at one edge, each reset alone with OUTLIER set, and an AXI
+    // reset after an odd and after an even count of OUTLIER clears
+    task automatic test_outlier_irq();
+        int first;
+        int count;
+        int passes;
+        int first_pass_outliers = 0;
+        logic [31:0] value;
+        int tile_edge;
+        int event_edges [$];
+        string spacing = "";
+        int clear_latencies [$];
+        int error_latency = -1;
+        int latency = -1;
+        int write_latency = -1;
+        int unused;
+        bit second_pass = 1'b0;
+        int seen;
+        int start;
+        int event_parity;
+        int release_parity;
+        int first_edge;
+        int target;
+        int falls;
+        int streamed;
+        int outlier_latency;
+
+        first = load_case("two_pass", count, passes);
+        for (int index = 0; index < VECTORS; index++)
+            first_pass_outliers += int'(pass_word[index][24]);
+        if (first_pass_outliers < 4 || pair_outliers[first] == first_pass_outliers)
+            fail($sformatf("case two_pass: %0d replaced vectors in the first pass and %0d in all, expected 4 or more in the first and some in the second",
+                           first_pass_outliers, pair_outliers[first]));
+        watchdog_cycles = cycle + 4 * PASS_CYCLES;
+        ready_mode = READY_ALWAYS;
+        dma_gap_percent = 0;
+        response_delay_percent = 0;
+        start_register_agents();
+
+        // IRQ_ENABLE bit 3 and its byte strobe
+        agent_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b1110);
+        agent_expect(REG_IRQ_ENABLE, 0, 32'hF, "IRQ_ENABLE all ones, byte 0 not enabled");
+        agent_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, 4'b0001);
+        agent_expect(REG_IRQ_ENABLE, 32'hF, 32'hF, "IRQ_ENABLE all ones in byte 0");
+        agent_write(REG_IRQ_ENABLE, 32'h0);
+        agent_expect(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "IRQ_STATUS before the first pair");
+
+        // Clear delay of a core-side bit, DMA_ERROR from a dropped tile
+        send_short_tile(first, 3);
+        repeat (4)
+            @(posedge clk);
+        write_check_irq(REG_IRQ_ENABLE, 32'hA, 4'hF, 1'b1, "IRQ_ENABLE DMA_ERROR and OUTLIER with DMA_ERROR set");
+        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b0, "IRQ_ENABLE OUTLIER alone with DMA_ERROR set");
+        write_check_irq(REG_IRQ_ENABLE, 32'h2, 4'hF, 1'b1, "IRQ_ENABLE DMA_ERROR alone");
+        clear_latency(DMA_ERROR, "DMA_ERROR", error_latency, unused);
+        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b0, "IRQ_ENABLE OUTLIER alone");
+        agent_expect(REG_IRQ_STATUS, 0, 32'hF, "IRQ_STATUS after the W1C of DMA_ERROR");
+
+        // First pair. Each rise of irq in its first pass is a replace event
+        // after a cleared OUTLIER; the bit is cleared again at once, which
+        // gives the clear delay and the spacing of the events.
+        agent_write(REG_CTRL, {26'd0, 2'(passes - 1), 3'b000, 1'b1});
+        send_pair(first);
+        tile_edge = last_beat_edge;
+        fork
+            begin
+                do
+                    agent_read(REG_STATUS, value);
+                while (!(value[0] === 1'b1 && value[5:4] === 2'd1) && vec_valid !== 1'b1);
+                second_pass = 1'b1;
+            end
+            begin
+                seen = irq_rise_edge;
+                while (!second_pass) begin
+                    @(posedge clk);
+                    if (irq_rise_edge != seen) begin
+                        seen = irq_rise_edge;
+                        event_edges.push_back(irq_rise_edge - 1);
+                        falls = irq_fall_edge;
+                        @(posedge axi_clk);
+                        start = cycle;
+                        agent_write(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'b0001);
+                        write_latency = 2 * write_taken_edge - start;
+                        while (irq_fall_edge == falls && cycle < 2 * write_taken_edge + 16)
+                            @(posedge clk);
+                        clear_latencies.push_back(irq_fall_edge == falls ? -1 : irq_fall_edge - 1 - 2 * write_taken_edge);
+                    end
+                end
+            end
+        join
+        foreach (event_edges[index])
+            spacing = {spacing, $sformatf(" %0d", event_edges[index] - event_edges[0])};
+        if (event_edges.size() == 0)
+            fail("first pass: irq did not rise with IRQ_ENABLE 8, so OUTLIER was not set");
+        else
+            note($sformatf("first pass: %0d replace events seen by irq, the first at edge %0d, %0d cycles after the tile's last beat, then at +%s",
+                           event_edges.size(), event_edges[0], event_edges[0] - tile_edge, spacing));
+        foreach (clear_latencies[index])
+            if (clear_latencies[index] != error_latency)
+                fail($sformatf("first pass: W1C of OUTLIER after event %0d taken by the core %0d cycles after the transfer, DMA_ERROR's %0d",
+                               index, clear_latencies[index], error_latency));
+        latency = error_latency;
+        note($sformatf("first pass: %0d W1Cs of OUTLIER, each taken by the core %0d cycles after its transfer",
+                       clear_latencies.size(), latency));
+        agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF,
+                        "OUTLIER_COUNT at the start of the second pass");
+        agent_expect(REG_IRQ_STATUS, 0, 32'hF, "IRQ_STATUS after the W1C of each first-pass event");
+
+        // Second pass: OUTLIER is set again, and a core reset follows while
+        // the pair is still processing. A W1C reaches the core only on edges
+        // of one parity, and this design's replace events keep the phase of
+        // the edge that released the core reset, so the reset ends on the
+        // parity that puts the next pair's events on those edges.
+        seen = irq_rise_edge;
+        while (irq_rise_edge == seen && vec_valid !== 1'b1)
+            @(posedge clk);
+        if (irq_rise_edge == seen)
+            fail("second pass: irq did not rise before the stream, so OUTLIER was not set");
+        else
+            note($sformatf("second pass: replace event at edge %0d", irq_rise_edge - 1));
+        event_parity = (latency + write_latency) % 2;
+        release_parity = event_edges.size() == 0 ? 0 : (event_parity + event_edges[0] - core_high_edge) % 2;
+        if (release_parity < 0)
+            release_parity += 2;
+        core_reset_with_accesses(release_parity, "core reset in the second pass with OUTLIER set");
+
+        // Second run of the pair. Clears that the core takes at the edge of
+        // its second event (OUTLIER set), two cycles after its third, and at
+        // the edge of its fourth (OUTLIER clear): the events keep the bit.
+        send_pair(first);
+        start = cycle;
+        seen = irq_rise_edge;
+        while (irq_rise_edge == seen && cycle - start < 2 * PASS_CYCLES)
+            @(posedge clk);
+        first_edge = irq_rise_edge - 1;
+        if (irq_rise_edge == seen || event_edges.size() < 4) begin
+            fail($sformatf("second run: %0d events known and irq rose at edge %0d, so no clear can be aligned",
+                           event_edges.size(), irq_rise_edge));
+        end else if ((first_edge - event_parity) % 2 != 0) begin
+            fail($sformatf("second run: first event at edge %0d, where no W1C can reach the core with delay %0d",
+                           first_edge, latency));
+        end else begin
+            target = first_edge + event_edges[1] - event_edges[0];
+            falls = irq_fall_edge;
+            timed_outlier_clear(target, latency, write_latency, "clear at an event with OUTLIER set");
+            while (cycle < target + 4)
+                @(posedge clk);
+            if (irq_fall_edge != falls || irq_sampled !== 1'b1)
+                fail($sformatf("event and W1C taken at edge %0d with OUTLIER set: irq fell at edge %0d", target,
+                               irq_fall_edge));
+            target = first_edge + event_edges[2] - event_edges[0] + 2;
+            timed_outlier_clear(target, latency, write_latency, "clear two cycles after an event");
+            while (cycle < target + 4)
+                @(posedge clk);
+            if (irq_fall_edge != target + 1)
+                fail($sformatf("W1C taken at edge %0d, two cycles after an event: irq fell at edge %0d, expected %0d",
+                               target, irq_fall_edge, target + 1));
+            target = first_edge + event_edges[3] - event_edges[0];
+            timed_outlier_clear(target, latency, write_latency, "clear at an event with OUTLIER clear");
+            while (cycle < target + 4)
+                @(posedge clk);
+            if (irq_rise_edge != target + 1)
+                fail($sformatf("event and W1C taken at edge %0d with OUTLIER clear: irq rose at edge %0d, expected %0d",
+                               target, irq_rise_edge, target + 1));
+            else
+                note($sformatf("events and W1C taken at edges %0d and %0d: OUTLIER kept both times",
+                               first_edge + event_edges[1] - event_edges[0], target));
+        end
+
+        // Register checks between the first and the second pass, where no
+        // replace event falls
+        do
+            agent_read(REG_STATUS, value);
+        while (!(value[0] === 1'b1 && value[5:4] === 2'd1) && vec_valid !== 1'b1);
+        agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF, "second run, OUTLIER_COUNT");
+        agent_read(REG_IRQ_STATUS, value);
+        model_irq_status[3] = value[3];
+        agent_expect(REG_IRQ_STATUS, {28'd0, COMMAND_LOST | OUTLIER}, 32'hF, "second run, IRQ_STATUS");
+        write_check_irq(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b1110, 1'b1, "W1C of all ones, byte 0 not enabled");
+        agent_expect(REG_IRQ_STATUS, {28'd0, COMMAND_LOST | OUTLIER}, 32'hF,
+                        "W1C of all ones, byte 0 not enabled");
+        write_check_irq(REG_IRQ_ENABLE, 32'hC, 4'hF, 1'b1, "IRQ_ENABLE COMMAND_LOST and OUTLIER");
+        write_check_irq(REG_IRQ_ENABLE, 32'h4, 4'hF, 1'b1, "IRQ_ENABLE COMMAND_LOST alone");
+        write_check_irq(REG_IRQ_ENABLE, 32'h3, 4'hF, 1'b0, "IRQ_ENABLE PAIR_DONE and DMA_ERROR");
+        write_check_irq(REG_IRQ_ENABLE, 32'hF, 4'hF, 1'b1, "IRQ_ENABLE all bits");
+        write_check_irq(REG_IRQ_STATUS, 32'hFFFF_FFF7, 4'hF, 1'b1, "W1C of every bit but OUTLIER");
+        agent_expect(REG_IRQ_STATUS, {28'd0, OUTLIER}, 32'hF, "W1C of every bit but OUTLIER");
+        write_check_irq(REG_IRQ_ENABLE, 32'h7, 4'hF, 1'b0, "IRQ_ENABLE bits 2 to 0 with OUTLIER set");
+        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b1, "IRQ_ENABLE OUTLIER alone");
+
+        // AXI reset alone while the pair runs, with a write of CTRL and a read
+        // of IRQ_STATUS offered in the first cycle after it
+        axi_reset_with_traffic(REG_CTRL, {26'd0, 2'(passes - 1), 3'b000, 1'b1}, REG_IRQ_STATUS, {28'd0, OUTLIER},
+                               32'hF, "AXI reset with OUTLIER set and enabled");
+        if (irq_sampled !== 1'b0 || irq_fall_edge != 2 * (axi_low_edge + 3) + 1)
+            fail($sformatf("AXI reset: irq %b, fell at edge %0d, expected at %0d, one clk cycle after IRQ_ENABLE is cleared",
+                           irq_sampled, irq_fall_edge, 2 * (axi_low_edge + 3) + 1));
+        agent_expect(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "IRQ_ENABLE after an AXI reset");
+        agent_expect(REG_IRQ_STATUS, {28'd0, OUTLIER}, 32'hF, "OUTLIER kept by an AXI reset");
+        write_check_irq(REG_IRQ_ENABLE, 32'h8, 4'hF, 1'b1, "IRQ_ENABLE OUTLIER after an AXI reset");
+        agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF,
+                        "OUTLIER_COUNT after the register checks, so no event fell among them");
+        agent_read(REG_STATUS, value);
+        if (!(value[0] === 1'b1 && value[5:4] === 2'd1))
+            fail($sformatf("STATUS %h after the register checks, expected the second pass running", value));
+
+        // The pair is abandoned by a second core reset
+        core_reset_with_accesses(release_parity, "core reset in the second pass after an AXI reset");
+
+        // Third run of the pair, with an AXI reset after one W1C of OUTLIER
+        // since the previous AXI reset and then after two. The reset has one
+        // call site, since each copy of its bus drives slows every run.
+        watchdog_cycles = cycle + 3 * PASS_CYCLES;
+        streamed = pairs_streamed;
+        for (int clears = 1; clears <= 2; clears++) begin
+            if (clears == 1) begin
+                // One W1C, then OUTLIER set by the first pass
+                write_check_irq(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'hF, 1'b0,
+                                "W1C of OUTLIER, one since the AXI reset");
+                send_pair(first);
+                do
+                    agent_read(REG_STATUS, value);
+                while (!(value[0] === 1'b1 && value[5:4] === 2'd1) && vec_valid !== 1'b1);
+                agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF, "third run, OUTLIER_COUNT");
+                agent_expect(REG_IRQ_STATUS, {28'd0, model_irq_status | OUTLIER}, 32'hF, "third run, IRQ_STATUS");
+                model_irq_status |= OUTLIER;
+                irq_model_change = cycle;
+            end else begin
+                // Two W1Cs, then OUTLIER set again by the second pass
+                clear_latency(OUTLIER, "OUTLIER after an AXI reset", outlier_latency, unused);
+                if (outlier_latency != error_latency)
+                    fail($sformatf("W1C of OUTLIER after an AXI reset taken by the core %0d cycles after the transfer, DMA_ERROR's %0d",
+                                   outlier_latency, error_latency));
+                write_check_irq(REG_IRQ_STATUS, {28'd0, OUTLIER}, 4'hF, 1'b0,
+                                "W1C of OUTLIER, two since the AXI reset");
+                agent_expect(REG_OUTLIER_COUNT, first_pass_outliers, 32'hFFFF_FFFF,
+                             "OUTLIER_COUNT after the two W1Cs, so no event fell among the third run's checks");
+                agent_read(REG_STATUS, value);
+                if (!(value[0] === 1'b1 && value[5:4] === 2'd1))
+                    fail($sformatf("STATUS %h after the third run's checks, expected the second pass running", value));
+                wait_streamed(streamed + 1, 2 * PASS_CYCLES, "third run");
+                repeat (20)
+                    @(posedge clk);
+                agent_check_model_registers("third run, streamed");
+            end
+            outlier_kept_by_axi_reset(passes,
+                                      $sformatf("AXI reset after %s W1C of OUTLIER", clears == 1 ? "one" : "two"));
+        end
+        agent_check_model_registers("third run, after the AXI resets");
+    endtask
+
     // Flat planes
 
     // Fails a case whose expected stream has no NOPEAK vector, as a case from
@@ -1866,6 +2409,7 @@
             "resets": test_resets();
             "flat": test_flat();
             "flat_sequence": test_flat_sequence();
+            "outlier_irq": test_outlier_irq();
             default: fail($sformatf("unknown +test=%s", test_name));
         endcase
 

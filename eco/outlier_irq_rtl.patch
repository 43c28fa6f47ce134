Release 2.2: IRQ_STATUS and IRQ_ENABLE bit 3 OUTLIER, applied by make to a copy of
rtl/ under build/eco (patch -p1); release 2.1's rtl/ stays as it is.

--- a/rtl/kpiv_axi_regs.sv
+++ b/rtl/kpiv_axi_regs.sv
@@ -1,5 +1,10 @@
 // AXI4-Lite register block.
 //
+// Release 2.2 adds bit 3 OUTLIER to IRQ_STATUS and IRQ_ENABLE as a
+// metal-only change on release 2.1's layout: the status bit is set by the
+// validator's outlier pulse and built like PAIR_DONE, the enable like bits
+// 0 to 2.
+//
 // The slave, CTRL, IRQ_ENABLE and COMMAND_LOST run on axi_clk. Addresses,
 // write data and strobe are registered at the ports every cycle and used
 // from there at the handshake a cycle later, which AXI's rule that a payload
@@ -85,6 +90,7 @@
     logic [5:0] write_address_q;
     logic       write_strobe_q;
     logic [2:0] write_low_q;
+    logic       write_bit3_q;
     logic [1:0] write_passes_q;
 
     always_ff @(posedge axi_clk) begin
@@ -92,6 +98,7 @@
         write_address_q <= s_axi_awaddr[7:2];
         write_strobe_q <= s_axi_wstrb[0];
         write_low_q <= s_axi_wdata[2:0];
+        write_bit3_q <= s_axi_wdata[3];
         write_passes_q <= s_axi_wdata[5:4];
     end
 
@@ -131,10 +138,11 @@
     logic       command_dropped;
     logic       enable_q;
     logic [1:0] passes_q;
-    logic [2:0] irq_enable_q;
+    logic [3:0] irq_enable_q;
     logic       command_lost_q;
     logic       clear_toggle_q;
     logic [1:0] status_clear_toggle_q;
+    logic       outlier_clear_toggle_q;
 
     assign ctrl_write = write_byte0 & (write_word == CTRL_WORD);
     assign command_write = write_byte0 & (write_word == COMMAND_WORD) & write_low_q[0];
@@ -146,10 +154,11 @@
         if (axi_reset) begin
             enable_q <= 1'b0;
             passes_q <= 2'd2;
-            irq_enable_q <= 3'b000;
+            irq_enable_q <= 4'b0000;
             command_lost_q <= 1'b0;
             clear_toggle_q <= 1'b0;
             status_clear_toggle_q <= 2'b00;
+            outlier_clear_toggle_q <= 1'b0;
         end else begin
             if (ctrl_write) begin
                 enable_q <= write_low_q[0];
@@ -157,7 +166,7 @@
             end
 
             if (irq_enable_write) begin
-                irq_enable_q <= write_low_q;
+                irq_enable_q <= {write_bit3_q, write_low_q};
             end
 
             // A set and a clear at the same edge leave the bit set
@@ -173,6 +182,7 @@
 
             if (irq_status_write) begin
                 status_clear_toggle_q <= status_clear_toggle_q ^ write_low_q[1:0];
+                outlier_clear_toggle_q <= outlier_clear_toggle_q ^ write_bit3_q;
             end
         end
     end
@@ -184,53 +194,58 @@
     // AXI reset, so the seen copies go to 0 with them and any difference
     // is ignored while the AXI side is in reset. The copies follow the
     // toggles through a core reset, which absorbs a command in flight.
-    logic [2:0] toggle;
-    logic [2:0] toggle_seen_q;
-    logic [2:0] toggle_event;
+    logic [3:0] toggle;
+    logic [3:0] toggle_seen_q;
+    logic [3:0] toggle_event;
     logic       clear_event;
     logic       pair_done_clear;
     logic       dma_error_clear;
+    logic       outlier_clear;
 
-    assign toggle = {status_clear_toggle_q, clear_toggle_q};
+    assign toggle = {outlier_clear_toggle_q, status_clear_toggle_q, clear_toggle_q};
 
     always_ff @(posedge clk) begin
         if (axi_reset) begin
-            toggle_seen_q <= 3'b000;
+            toggle_seen_q <= 4'b0000;
         end else begin
             toggle_seen_q <= toggle;
         end
     end
 
-    assign toggle_event = (toggle ^ toggle_seen_q) & {3{~axi_reset}};
+    assign toggle_event = (toggle ^ toggle_seen_q) & {4{~axi_reset}};
     assign clear_event = toggle_event[0];
     assign pair_done_clear = toggle_event[1];
     assign dma_error_clear = toggle_event[2];
+    assign outlier_clear = toggle_event[3];
 
     // Core-side status, counters and interrupt
     logic        cmd_clear_q;
     logic        pair_done_q;
     logic        dma_error_q;
+    logic        outlier_q;
     logic [15:0] streamed_count_q;
     logic [15:0] dropped_count_q;
     logic [31:0] outlier_count_q;
     logic [31:0] stall_resampler_count_q;
     logic [31:0] stall_plane_count_q;
     logic [31:0] stall_output_count_q;
-    logic [2:0]  irq_status;
+    logic [3:0]  irq_status;
     logic        irq_q;
 
-    assign irq_status = {command_lost_q, dma_error_q, pair_done_q};
+    assign irq_status = {outlier_q, command_lost_q, dma_error_q, pair_done_q};
 
     always_ff @(posedge clk) begin
         if (reset) begin
             cmd_clear_q <= 1'b0;
             pair_done_q <= 1'b0;
             dma_error_q <= 1'b0;
+            outlier_q <= 1'b0;
             irq_q <= 1'b0;
         end else begin
             cmd_clear_q <= clear_event;
             pair_done_q <= pair_done | (pair_done_q & ~pair_done_clear);
             dma_error_q <= dma_error | (dma_error_q & ~dma_error_clear);
+            outlier_q <= outlier | (outlier_q & ~outlier_clear);
             irq_q <= |(irq_status & irq_enable_q);
         end
     end
@@ -279,8 +294,8 @@
             ID_WORD:              read_word = BLOCK_ID;
             CTRL_WORD:            read_word = {26'd0, passes_q, 3'd0, enable_q};
             STATUS_WORD:          read_word = {26'd0, pass_index, core_in_reset, clear_pending, field_valid, busy};
-            IRQ_STATUS_WORD:      read_word = {29'd0, irq_status};
-            IRQ_ENABLE_WORD:      read_word = {29'd0, irq_enable_q};
+            IRQ_STATUS_WORD:      read_word = {28'd0, irq_status};
+            IRQ_ENABLE_WORD:      read_word = {28'd0, irq_enable_q};
             PAIR_COUNT_WORD:      read_word = {dropped_count_q, streamed_count_q};
             OUTLIER_COUNT_WORD:   read_word = outlier_count_q;
             STALL_RESAMPLER_WORD: read_word = stall_resampler_count_q;

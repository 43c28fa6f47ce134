--- a/rtl/kpiv_peak.sv
+++ b/rtl/kpiv_peak.sv
@@ -6,6 +6,8 @@
 // log unit, and each axis offset rnd(16 num, den) comes from a four-step
 // restoring divider, since its magnitude never exceeds 8. The raw vector is
 // the predictor plus the peak offset, saturated, written to the raw field.
+// A plane whose 81 values are all equal takes the centre as its peak, so its
+// vector is the predictor, and is flagged NOPEAK.
 module kpiv_peak (
     input  logic        clk,
     input  logic        reset,
@@ -102,6 +104,25 @@
 
     assign scan_landing = return_second_q & ~return_neighbour_second_q;
 
+    // Flat plane: every value equals the first, which best_q holds from the
+    // second landing on for as long as the plane stays flat. A flat plane
+    // takes the centre as its peak at the last landing, so the neighbour
+    // reads and the fit that follow see four equal values and give no offset.
+    logic        flat_q;
+    logic        same_as_first;
+    logic        flat_at_end;
+
+    assign same_as_first = (landed_q == 7'd0) | (plane_q == best_q);
+    assign flat_at_end = flat_q & same_as_first & (landed_q == PLANE_WORDS - 7'd1);
+
+    always_ff @(posedge clk) begin
+        if (state_q == WAIT_PLANE) begin
+            flat_q <= 1'b1;
+        end else if (scan_landing && !same_as_first) begin
+            flat_q <= 1'b0;
+        end
+    end
+
     always_ff @(posedge clk) begin
         if (state_q == WAIT_PLANE) begin
             best_q <= 24'd0;
@@ -112,7 +133,11 @@
             landed_column_q <= 4'd0;
             landed_row_q <= 4'd0;
         end else if (scan_landing) begin
-            if (plane_q > best_q) begin
+            if (flat_at_end) begin
+                best_n_q <= 7'd40;
+                best_column_q <= 4'd4;
+                best_row_q <= 4'd4;
+            end else if (plane_q > best_q) begin
                 best_q <= plane_q;
                 best_n_q <= landed_q;
                 best_column_q <= landed_column_q;
@@ -382,7 +407,7 @@
             fm_req <= 1'b1;
             fm_we <= 1'b1;
             fm_addr <= 8'h80 + {2'b00, window_q};
-            fm_wdata <= {8'd0, vector_v, vector_u};
+            fm_wdata <= {6'd0, flat_q, 1'b0, vector_v, vector_u};
         end else if (fm_gnt) begin
             fm_req <= 1'b0;
         end
--- a/rtl/kpiv_validator.sv
+++ b/rtl/kpiv_validator.sv
@@ -120,12 +120,19 @@
 
     // Window: columns left, centre, right and incoming, rows j-1, j, j+1
     logic [3:0][2:0][23:0] window_q;
+    logic [3:1]            nopeak_q;
 
+    // NOPEAK only of the centre row, which holds the vectors' own words
     always_ff @(posedge clk) begin
         if (running_q && phase_q == 2'd1) begin
             window_q[0] <= window_q[1];
             window_q[1] <= window_q[2];
             window_q[2] <= window_q[3];
+            nopeak_q[1] <= nopeak_q[2];
+            nopeak_q[2] <= nopeak_q[3];
+        end
+        if (running_q && phase_q == 2'd3) begin
+            nopeak_q[3] <= fm_rdata[25] & fm_rvalid;
         end
 
         // Rows outside the field are written as zero
@@ -207,6 +214,7 @@
     logic [7:0][12:0] key_v_q;
     logic [11:0]      own_u_q;
     logic [11:0]      own_v_q;
+    logic             own_nopeak_q;
     logic [1:0]       class_u_q;
     logic [1:0]       class_v_q;
     logic [2:0]       active_q;
@@ -215,6 +223,7 @@
         if (phase_q == 2'd0) begin
             key_u_q <= key_u;
             own_u_q <= window_q[1][1][11:0];
+            own_nopeak_q <= nopeak_q[1];
             class_u_q <= key_class;
         end
         if (phase_q == 2'd1) begin
@@ -388,6 +397,7 @@
     logic [11:0] median_v_q;
     logic [11:0] kept_u_q;
     logic [11:0] kept_v_q;
+    logic        kept_nopeak_q;
 
     always_ff @(posedge clk) begin
         if (phase_q == 2'd0) begin
@@ -396,6 +406,7 @@
             distance_u_q <= own_distance;
             median_u_q <= half_q[11:0];
             kept_u_q <= own_u_q;
+            kept_nopeak_q <= own_nopeak_q;
         end
         if (phase_q == 2'd1) begin
             residual_v_q <= residual;
@@ -413,6 +424,7 @@
     logic [11:0] replace_v_q;
     logic [11:0] keep_u_q;
     logic [11:0] keep_v_q;
+    logic        keep_nopeak_q;
 
     always_ff @(posedge clk) begin
         if (phase_q == 2'd0) begin
@@ -422,6 +434,7 @@
             replace_v_q <= median_v_q;
             keep_u_q <= kept_u_q;
             keep_v_q <= kept_v_q;
+            keep_nopeak_q <= kept_nopeak_q;
         end
     end
 
@@ -445,15 +458,15 @@
         end
     end
 
-    // Result and its write
-    logic [24:0] result_q;
+    // Result and its write. A replaced vector keeps its own NOPEAK.
+    logic [25:0] result_q;
 
     always_ff @(posedge clk) begin
         if (phase_q == 2'd0 && active_q[2]) begin
             if (fails_u_q || fails_v_q) begin
-                result_q <= {1'b1, replace_v_q, replace_u_q};
+                result_q <= {keep_nopeak_q, 1'b1, replace_v_q, replace_u_q};
             end else begin
-                result_q <= {1'b0, keep_v_q, keep_u_q};
+                result_q <= {keep_nopeak_q, 1'b0, keep_v_q, keep_u_q};
             end
         end
     end
@@ -468,7 +481,7 @@
         end
     end
 
-    assign fm_wdata = {7'd0, result_q};
+    assign fm_wdata = {6'd0, result_q};
 
     always_ff @(posedge clk) begin
         if (reset || start) begin
--- a/rtl/kpiv_vector_out.sv
+++ b/rtl/kpiv_vector_out.sv
@@ -1,4 +1,4 @@
-// Vector stream: sends the 49 words of a field region with their index.
+// Vector stream: sends the 49 words of a field region with their index and NOPEAK.
 //
 // Reads run ahead of the stream by up to three words. A returned word goes
 // straight into the output register when that is free, and otherwise waits
@@ -35,6 +35,7 @@
     logic [1:0]  reserved_q;
     logic [5:0]  out_index_q;
     logic [2:0][24:0] queue_q;
+    logic [2:0]       queue_nopeak_q;
     logic [1:0]  count_q;
 
     // vec_ready arrives late in the cycle, so every next state is prepared
@@ -46,6 +47,7 @@
     logic        granted;
     logic        candidate_valid;
     logic [24:0] candidate;
+    logic        candidate_nopeak;
 
     assign output_free = ~vec_valid | vec_ready;
     assign taken = vec_valid & vec_ready;
@@ -53,6 +55,7 @@
     assign granted = fm_req & fm_gnt;
     assign candidate_valid = (count_q != 2'd0) | fm_rvalid;
     assign candidate = (count_q != 2'd0) ? queue_q[0] : fm_rdata[24:0];
+    assign candidate_nopeak = (count_q != 2'd0) ? queue_nopeak_q[0] : fm_rdata[25];
 
     always_ff @(posedge clk) begin
         if (reset) begin
@@ -68,26 +71,33 @@
         end
     end
 
-    // Queue of returned words, head in entry 0
+    // Queue of returned words, head in entry 0. NOPEAK has a queue of its
+    // own beside the words, so that the words' registers keep their names.
     logic [1:0]       count_free;
     logic [1:0]       count_held;
     logic [2:0][24:0] queue_free;
     logic [2:0][24:0] queue_held;
+    logic [2:0]       nopeak_free;
+    logic [2:0]       nopeak_held;
 
     always_comb begin
         queue_held = queue_q;
+        nopeak_held = queue_nopeak_q;
         count_held = count_q;
         if (fm_rvalid) begin
             queue_held[count_q] = fm_rdata[24:0];
+            nopeak_held[count_q] = fm_rdata[25];
             count_held = count_q + 2'd1;
         end
 
         queue_free = {queue_q[2], queue_q[2:1]};
+        nopeak_free = {queue_nopeak_q[2], queue_nopeak_q[2:1]};
         count_free = count_q;
         if (count_q != 2'd0) begin
             count_free = count_q - 2'd1;
             if (fm_rvalid) begin
                 queue_free[count_q - 2'd1] = fm_rdata[24:0];
+                nopeak_free[count_q - 2'd1] = fm_rdata[25];
                 count_free = count_q;
             end
         end
@@ -95,6 +105,7 @@
 
     always_ff @(posedge clk) begin
         queue_q <= output_free ? queue_free : queue_held;
+        queue_nopeak_q <= output_free ? nopeak_free : nopeak_held;
     end
 
     always_ff @(posedge clk) begin
@@ -161,7 +172,7 @@
 
     always_ff @(posedge clk) begin
         if (output_free && candidate_valid) begin
-            vec_data <= {1'b0, out_index_q, candidate};
+            vec_data <= {candidate_nopeak, out_index_q, candidate};
         end
     end
 

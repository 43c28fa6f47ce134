--- a/tb/kpiv_tb.sv
+++ b/tb/kpiv_tb.sv
@@ -183,7 +183,7 @@
         end
 
     // Case files
-    string case_dir = "tests/cases";
+    string case_dir = "build/eco/cases";
     logic [63:0] pair_word [MAX_PAIRS * BEATS];
     logic [31:0] expect_word [MAX_PAIRS * VECTORS];
     logic [31:0] pass_word [4 * MAX_PAIRS * VECTORS];
@@ -208,6 +208,10 @@
         if (count < 1 || count > MAX_PAIRS - first || passes < 1 || passes > 4) begin
             fail($sformatf("case %s: config.hex missing or out of range (%h %h)", name, config_word[0], config_word[1]));
             finish_run();
+            // $finish acts only once this process waits, so return an empty
+            // case rather than run the loops below on the bad count
+            count = 0;
+            return first;
         end
 
         for (int index = first * BEATS; index < (first + count) * BEATS; index++)
@@ -305,6 +309,7 @@
     logic [31:0] held_data;
     logic held_last;
     int vec_last_edge = -1;
+    int nopeak_taken = 0;
 
     // Core domain monitor
     always @(posedge clk) begin
@@ -430,10 +435,13 @@
         end
         expected = expect_word[pair * VECTORS + stream_index];
         if (vec_data !== expected)
-            fail($sformatf("%s vector %0d: expected %h (U %0d V %0d R %0d), seen %h (U %0d V %0d R %0d index %0d)",
+            fail($sformatf("%s vector %0d: expected %h (U %0d V %0d R %0d NOPEAK %0d), seen %h (U %0d V %0d R %0d NOPEAK %0d index %0d)",
                            pair_label[pair], stream_index, expected, $signed(expected[11:0]),
-                           $signed(expected[23:12]), expected[24], vec_data, $signed(vec_data[11:0]),
-                           $signed(vec_data[23:12]), vec_data[24], vec_data[30:25]));
+                           $signed(expected[23:12]), expected[24], expected[31], vec_data,
+                           $signed(vec_data[11:0]), $signed(vec_data[23:12]), vec_data[24], vec_data[31],
+                           vec_data[30:25]));
+        if (vec_data[31] === 1'b1)
+            nopeak_taken++;
         if (vec_last !== (stream_index == VECTORS - 1))
             fail($sformatf("%s vector %0d: vec_last is %b", pair_label[pair], stream_index, vec_last));
         stream_index++;
@@ -1737,6 +1745,75 @@
         read_busy = 1'b0;
     endtask
 
+    // Flat planes
+
+    // Fails a case whose expected stream has no NOPEAK vector, as a case from
+    // the release 1.1 generator would have, so that a stale case folder fails
+    function automatic void expect_nopeak(input int first, input int count, input string name);
+        int found = 0;
+        for (int index = first * VECTORS; index < (first + count) * VECTORS; index++)
+            found += int'(expect_word[index][31]);
+        if (found == 0)
+            fail($sformatf("case %s: no vector of expect.hex has NOPEAK (bit 31) set", name));
+        note($sformatf("case %s: %0d of %0d expected vectors with NOPEAK", name, found, count * VECTORS));
+    endfunction
+
+    // Blank and uniform tiles, planes flat but for one value, a partly flat
+    // tile. Each case starts after a clear, and the flat-but-one case resets
+    // the core before its second pair.
+    task automatic test_flat();
+        string names [4] = '{"blank", "uniform_tile", "flat_but_one", "partly_flat"};
+        int first [4];
+        int counts [4];
+        int passes;
+        int total = 0;
+        int total_passes = 0;
+
+        foreach (names[index]) begin
+            first[index] = load_case(names[index], counts[index], passes);
+            expect_nopeak(first[index], counts[index], names[index]);
+            total += counts[index];
+            total_passes += counts[index] * passes;
+        end
+        watchdog_cycles = cycle + (total_passes + 4) * PASS_CYCLES;
+        ready_mode = READY_RANDOM;
+        ready_percent = 75;
+        dma_gap_percent = 10;
+        axi_write(REG_IRQ_ENABLE, 32'h1);
+
+        foreach (names[index])
+            run_case(first[index], counts[index], 1'b1);
+        wait_streamed(total, (total_passes + 2) * PASS_CYCLES, "flat cases");
+        repeat (20)
+            @(posedge clk);
+        check_model_registers("after the flat cases");
+        expect_status(FIELD_VALID, STATUS_FLAGS, "after the flat cases");
+        note($sformatf("flat cases: %0d vectors taken with NOPEAK", nopeak_taken));
+    endtask
+
+    // Two passes a pair: a flow, a uniform tile on the carried field, a flow
+    // from that field, and a blank pair after a clear
+    task automatic test_flat_sequence();
+        int first;
+        int count;
+        int passes;
+
+        first = load_case("flat_sequence", count, passes);
+        expect_nopeak(first, count, "flat_sequence");
+        watchdog_cycles = cycle + (count * passes + 3) * PASS_CYCLES;
+        ready_mode = READY_RANDOM;
+        ready_percent = 60;
+        dma_gap_percent = 20;
+
+        run_case(first, count, 1'b0);
+        wait_streamed(count, (count * passes + 1) * PASS_CYCLES, "flat sequence");
+        repeat (20)
+            @(posedge clk);
+        check_model_registers("after the flat sequence");
+        expect_status(FIELD_VALID, STATUS_FLAGS, "after the flat sequence");
+        note($sformatf("flat sequence: %0d vectors taken with NOPEAK", nopeak_taken));
+    endtask
+
     // Main sequence
     // An always block rather than initial, so that the tasks' nonblocking
     // drives stay nonblocking in every simulator; finish_run ends the run.
@@ -1787,6 +1864,8 @@
             "dma": test_dma();
             "regs": test_regs();
             "resets": test_resets();
+            "flat": test_flat();
+            "flat_sequence": test_flat_sequence();
             default: fail($sformatf("unknown +test=%s", test_name));
         endcase
 

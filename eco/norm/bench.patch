--- a/tb/nitre_ldpc_tb.sv
+++ b/tb/nitre_ldpc_tb.sv
@@ -149,6 +149,8 @@
   int max_iteration_cycles = 0;
   int max_layer_loop_cycles = 0;
   realtime status_times [$];
+  int scripted_resets = 0;
+  int busy_resets = 0;
 
   // a run ends at its twentieth error, so that a broken design fails in seconds
   function automatic void fail(string message);
@@ -210,10 +212,10 @@
     return 1'b1;
   endfunction
 
-  function automatic void load_cases(string name);
+  function automatic void load_cases(string name, string codewords_file = "codewords");
     int position;
     int codewords;
-    $readmemh("tests/cases/codewords.hex", codeword_store);
+    $readmemh({"tests/cases/", codewords_file, ".hex"}, codeword_store);
     $readmemh({"tests/cases/", name, ".hex"}, script);
     position = 0;
     while (record_kind(position) != RECORD_END && position < SCRIPT_WORDS - 1) begin
@@ -1010,6 +1012,16 @@
     while (epoch == owner && send_packets.size() != 0) @(posedge fab_clk);
   endtask
 
+  // a scripted reset counts as busy when a codeword has all its planes and no output has begun
+  function automatic void count_scripted_reset();
+    bit busy;
+    busy = 1'b0;
+    foreach (in_flight[tag]) if (in_flight[tag].last_plane_time > 0.0) busy = 1'b1;
+    if (m_axis_tvalid || packet_beats.size() != 0) busy = 1'b0;
+    scripted_resets++;
+    if (busy) busy_resets++;
+  endfunction
+
   task automatic run_segment(int number);
     int position;
     int owner;
@@ -1037,12 +1049,14 @@
             CONTROL_DECODER_RESET: begin
               wait_for_sender(owner);
               #(0.37 * fab_period);
+              count_scripted_reset();
               decoder_reset(minimum_reset);
               owner = epoch;
             end
             CONTROL_FABRIC_RESET: begin
               wait_for_sender(owner);
               #(0.37 * fab_period);
+              count_scripted_reset();
               fabric_reset(minimum_reset, 1'b0);
               owner = epoch;
             end
@@ -1322,6 +1336,17 @@
     end
   endfunction
 
+  // every scripted reset must cut a decode, and the restart configuration must move in the first
+  // cycle of s_axis_tready after it
+  task automatic test_norm_resets();
+    test_script();
+    if (scripted_resets == 0) fail("the case file holds no reset");
+    if (busy_resets != scripted_resets) begin
+      fail($sformatf("only %0d of %0d resets came while a codeword was decoding", busy_resets, scripted_resets));
+    end
+    require_first_cycle_transfers(scripted_resets);
+  endtask
+
   task automatic test_backpressure();
     sink_stall_percent = 100;
     sink_stall_cycles = 5000;
@@ -1398,6 +1423,24 @@
         ready_percent = 90;
         watchdog_ns = 100.0e3;
       end
+      "norm_codes": begin
+        load_cases("norm_codes", "norm_codewords");
+        gap_percent = 10;
+        ready_percent = 90;
+        flash_delay = 300;
+        watchdog_ns = 500.0e3;
+      end
+      "norm_steps": begin
+        load_cases("norm_steps", "norm_codewords");
+        gap_percent = 10;
+        ready_percent = 85;
+        flash_delay = 600;
+        watchdog_ns = 300.0e3;
+      end
+      "norm_resets": begin
+        load_cases("norm_resets", "norm_codewords");
+        watchdog_ns = 200.0e3;
+      end
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -1416,6 +1459,7 @@
       "dec_reset": test_decoder_reset();
       "fab_reset": test_fabric_reset();
       "backpressure": test_backpressure();
+      "norm_resets": test_norm_resets();
       default: test_script();
     endcase
     settle(300);

--- a/tb/nitre_ldpc_tb.sv
+++ b/tb/nitre_ldpc_tb.sv
@@ -152,6 +152,8 @@
   realtime status_times [$];
   int other_outcomes = 0;
   int wrong_outcomes = 0;
+  int scripted_resets = 0;
+  int busy_resets = 0;
 
   // a run ends at its twentieth error, so that a broken design fails in seconds
   function automatic void fail(string message);
@@ -213,10 +215,10 @@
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
@@ -1085,6 +1087,16 @@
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
@@ -1112,12 +1124,14 @@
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
@@ -1507,6 +1521,17 @@
     wait_quiet();
   endtask
 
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
@@ -1602,6 +1627,24 @@
         flash_delay = 300;
         watchdog_ns = 200.0e3;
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
@@ -1623,6 +1666,7 @@
       "table_copy": test_table_copy();
       "reset_flags": test_reset_flags();
       "reset_entry": test_reset_entry();
+      "norm_resets": test_norm_resets();
       default: test_script();
     endcase
     settle(300);

diff -ruN a/rtl/nitre_check_state.sv b/rtl/nitre_check_state.sv
--- a/rtl/nitre_check_state.sv
+++ b/rtl/nitre_check_state.sv
@@ -6,6 +6,11 @@
   input  logic                rst,
   input  logic                scan_en,
 
+  // normalization code of the attempt, taken by the copies in the cycle of
+  // norm_load (normalization ECO)
+  input  logic                norm_load,
+  input  logic [1:0]          norm_code,
+
   // old state of the layer being read, from the check-node memory; bit 15
   // of every row is written as 0 and never read
   /* verilator lint_off UNUSEDSIGNAL */
@@ -28,10 +33,6 @@
   output logic [319:0]        r_new
 );
 
-  function automatic logic [3:0] normalize(input logic [3:0] magnitude);
-    return magnitude - {2'b00, magnitude[3:2]};
-  endfunction
-
   // memory word to rows: row 16k+j at bits [16j+14:16j]
   logic [239:0] rdata_rows;
 
@@ -88,6 +89,39 @@
     assign old_state[240*word +: 240] = rows;
   end
 
+  // Both minima of each lane are normalized on their way into the final state,
+  // so the state and the check-node memory hold normalized minima and every old
+  // and new message of the attempt takes them as they are. The old-message and
+  // new-message paths had too little slack for a normalizer behind their index
+  // compare.
+  logic [1:0] lane_code [(LANES + 7) / 8];
+
+  for (genvar copy = 0; copy < (LANES + 7) / 8; copy++) begin : g_code
+    logic [1:0] code_q;
+
+    always_ff @(posedge clk) begin
+      if (norm_load) begin
+        code_q <= norm_code;
+      end
+    end
+
+    assign lane_code[copy] = code_q;
+  end
+
+  logic [15*LANES-1:0] track_normalized;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_track
+    for (genvar minimum = 0; minimum < 2; minimum++) begin : g_minimum
+      nitre_normalize u_normalize (
+        .magnitude  (track_next[15*lane+4*minimum +: 4]),
+        .code       (lane_code[lane / 8]),
+        .normalized (track_normalized[15*lane+4*minimum +: 4])
+      );
+    end
+
+    assign track_normalized[15*lane+8 +: 7] = track_next[15*lane+8 +: 7];
+  end
+
   // final state, one row group at a time
   logic [959:0] final_state;
 
@@ -104,7 +138,7 @@
     );
 
     always_ff @(posedge group_clk) begin
-      rows <= track_next;
+      rows <= track_normalized;
     end
 
     assign final_state[15*LANES*group +: 15*LANES] = rows;
@@ -121,7 +155,7 @@
     logic [4:0]  message;
 
     assign state = final_state[15*row +: 15];
-    assign magnitude = normalize(state[13:8] == new_position ? state[7:4] : state[3:0]);
+    assign magnitude = state[13:8] == new_position ? state[7:4] : state[3:0];
     assign message = state[14] ^ q_signs[row] ? 5'd0 - {1'b0, magnitude} : {1'b0, magnitude};
 
     always_ff @(posedge clk) begin
diff -ruN a/rtl/nitre_config.sv b/rtl/nitre_config.sv
--- a/rtl/nitre_config.sv
+++ b/rtl/nitre_config.sv
@@ -16,7 +16,8 @@
   output logic [279:0] table_entries,
   output logic [17:0]  iteration_limits,
   output logic [1:0]   highest_level,
-  output logic         reestimate_enable
+  output logic         reestimate_enable,
+  output logic [5:0]   norm_codes
 );
 
   localparam int PAGES = 4;
@@ -29,6 +30,7 @@
   logic       config_table;
   logic       config_limit;
   logic       config_policy;
+  logic       config_norm;
   logic [4:0] config_llr;
 
   assign config_page = config_address[5:4];
@@ -37,6 +39,7 @@
   assign config_table = config_valid && config_address[11:6] == 6'd0 && config_entry < 4'd14;
   assign config_limit = config_valid && config_address[11:2] == 10'h040 && config_level != 2'd3;
   assign config_policy = config_valid && config_address == 12'h110;
+  assign config_norm = config_valid && config_address[11:2] == 10'h048 && config_level != 2'd3;
 
   // -16 has no place in the symmetric LLR range, so it is stored as -15
   assign config_llr = (config_value[4:0] == 5'b10000) ? 5'b10001 : config_value[4:0];
@@ -88,9 +91,10 @@
   logic       policy_write;
   logic       policy_clk;
   logic [5:0] limit [3];
+  logic [1:0] norm [3];
   logic [5:0] config_iterations;
 
-  assign policy_write = config_limit || config_policy;
+  assign policy_write = config_limit || config_policy || config_norm;
   assign config_iterations = (config_value[5:0] == 6'd0) ? 6'd1 : config_value[5:0];
 
   nitre_clock_gate u_policy_gate (
@@ -108,6 +112,9 @@
       limit[2] <= 6'd20;
       highest_level <= 2'd2;
       reestimate_enable <= 1'b1;
+      norm[0] <= 2'd0;
+      norm[1] <= 2'd0;
+      norm[2] <= 2'd0;
     end else begin
       if (config_limit) begin
         limit[config_level] <= config_iterations;
@@ -116,9 +123,14 @@
         highest_level <= (config_value[1:0] == 2'd3) ? 2'd2 : config_value[1:0];
         reestimate_enable <= config_value[2];
       end
+      // normalization codes (normalization ECO), on the policy gate
+      if (config_norm) begin
+        norm[config_level] <= config_value[1:0];
+      end
     end
   end
 
   assign iteration_limits = {limit[2], limit[1], limit[0]};
+  assign norm_codes = {norm[2], norm[1], norm[0]};
 
 endmodule
diff -ruN a/rtl/nitre_core.sv b/rtl/nitre_core.sv
--- a/rtl/nitre_core.sv
+++ b/rtl/nitre_core.sv
@@ -10,6 +10,7 @@
   // attempt
   input  logic         start,
   input  logic [5:0]   iter_limit,
+  input  logic [1:0]   norm_code,
   output logic         busy,
   output logic         done,
   output logic         converged,
@@ -209,6 +210,8 @@
     .clk             (clk),
     .rst             (rst),
     .scan_en         (scan_en),
+    .norm_load       (start),
+    .norm_code       (norm_code),
     .cns_rdata       (cns_rdata),
     .stage_load      (stage_load),
     .old_load        (old_load),
diff -ruN a/rtl/nitre_decoder.sv b/rtl/nitre_decoder.sv
--- a/rtl/nitre_decoder.sv
+++ b/rtl/nitre_decoder.sv
@@ -79,6 +79,7 @@
   logic [17:0]  iteration_limits;
   logic [1:0]   highest_level;
   logic         reestimate_enable;
+  logic [5:0]   norm_codes;
 
   nitre_config u_config (
     .clk               (clk),
@@ -95,12 +96,14 @@
     .table_entries     (table_entries),
     .iteration_limits  (iteration_limits),
     .highest_level     (highest_level),
-    .reestimate_enable (reestimate_enable)
+    .reestimate_enable (reestimate_enable),
+    .norm_codes        (norm_codes)
   );
 
   // slots
   logic        core_start;
   logic [5:0]  core_iter_limit;
+  logic [1:0]  core_norm_code;
   logic        core_busy;
   logic        core_done;
   logic        core_converged;
@@ -131,6 +134,7 @@
     .plane_page             (plane_page),
     .table_entries          (table_entries),
     .iteration_limits       (iteration_limits),
+    .norm_codes             (norm_codes),
     .highest_level          (highest_level),
     .reestimate_enable      (reestimate_enable),
     .slot_free              (slot_free),
@@ -142,6 +146,7 @@
     .slot_reestimate        (slot_reestimate),
     .core_start             (core_start),
     .core_iter_limit        (core_iter_limit),
+    .core_norm_code         (core_norm_code),
     .core_busy              (core_busy),
     .core_done              (core_done),
     .core_converged         (core_converged),
@@ -287,6 +292,7 @@
     .scan_en           (scan_en),
     .start             (core_start),
     .iter_limit        (core_iter_limit),
+    .norm_code         (core_norm_code),
     .busy              (core_busy),
     .done              (core_done),
     .converged         (core_converged),
diff -ruN a/rtl/nitre_lane.sv b/rtl/nitre_lane.sv
--- a/rtl/nitre_lane.sv
+++ b/rtl/nitre_lane.sv
@@ -24,10 +24,6 @@
   output logic [14:0]          track_next
 );
 
-  function automatic logic [3:0] normalize(input logic [3:0] magnitude);
-    return magnitude - {2'b00, magnitude[3:2]};
-  endfunction
-
   // old message, signed
   logic [14:0] old_state;
   logic        old_sign;
@@ -37,7 +33,8 @@
 
   assign old_state = old_states[15*old_group +: 15];
   assign old_sign = old_sign_bits[old_group];
-  assign old_magnitude = normalize(old_state[13:8] == old_position ? old_state[7:4] : old_state[3:0]);
+  // the check-node state holds minima already normalized
+  assign old_magnitude = old_state[13:8] == old_position ? old_state[7:4] : old_state[3:0];
 
   always_comb begin
     if (old_zero) begin
diff -ruN a/rtl/nitre_layer_sequencer.sv b/rtl/nitre_layer_sequencer.sv
--- a/rtl/nitre_layer_sequencer.sv
+++ b/rtl/nitre_layer_sequencer.sv
@@ -161,9 +161,79 @@
   logic [7:0] read_column;
   logic [5:0] read_shift;
 
+  // The index reaches 1,023 but the tables end at NUM_CIRCULANTS - 1. The entries past the end,
+  // which the design never reads, are those of the grade's netlist (eco/norm/past_tables.py), so
+  // that this copy synthesizes to the same read descriptors and the ECO keeps those cells.
+  localparam logic [8*(1024 - NUM_CIRCULANTS)-1:0] READ_COLUMN_PAST = {
+    8'd4, 8'd3, 8'd143, 8'd126, 8'd120, 8'd119, 8'd112, 8'd110, 8'd106, 8'd103, 8'd97, 8'd95, 8'd89, 8'd87, 8'd81, 8'd79,
+    8'd74, 8'd69, 8'd64, 8'd60, 8'd59, 8'd54, 8'd48, 8'd46, 8'd40, 8'd35, 8'd29, 8'd142, 8'd34, 8'd5, 8'd26, 8'd21,
+    8'd15, 8'd14, 8'd8, 8'd2, 8'd142, 8'd125, 8'd123, 8'd115, 8'd107, 8'd105, 8'd100, 8'd98, 8'd93, 8'd88, 8'd85, 8'd80,
+    8'd77, 8'd68, 8'd67, 8'd61, 8'd57, 8'd52, 8'd49, 8'd45, 8'd41, 8'd39, 8'd34, 8'd28, 8'd141, 8'd116, 8'd72, 8'd17,
+    8'd136, 8'd60, 8'd121, 8'd116, 8'd99, 8'd34, 8'd221, 8'd90, 8'd91, 8'd78, 8'd75, 8'd67, 8'd65, 8'd125, 8'd58, 8'd53,
+    8'd50, 8'd107, 8'd41, 8'd36, 8'd135, 8'd48, 8'd110, 8'd106, 8'd89, 8'd29, 8'd154, 8'd14, 8'd33, 8'd22, 8'd18, 8'd10,
+    8'd128, 8'd60, 8'd121, 8'd116, 8'd107, 8'd34, 8'd93, 8'd90, 8'd91, 8'd78, 8'd75, 8'd67, 8'd73, 8'd125, 8'd58, 8'd53,
+    8'd58, 8'd107, 8'd41, 8'd36, 8'd143, 8'd48, 8'd110, 8'd106, 8'd81, 8'd29, 8'd26, 8'd14, 8'd33, 8'd22, 8'd146, 8'd10,
+    8'd104, 8'd68, 8'd47, 8'd30, 8'd21, 8'd19, 8'd13, 8'd11, 8'd7, 8'd1, 8'd139, 8'd122, 8'd118, 8'd108, 8'd104, 8'd98,
+    8'd93, 8'd91, 8'd86, 8'd79, 8'd76, 8'd73, 8'd68, 8'd64, 8'd62, 8'd55, 8'd52, 8'd47, 8'd40, 8'd38, 8'd35, 8'd30,
+    8'd138, 8'd127, 8'd113, 8'd100, 8'd45, 8'd9, 8'd27, 8'd20, 8'd16, 8'd12, 8'd4, 8'd0, 8'd138, 8'd127, 8'd121, 8'd113,
+    8'd107, 8'd100, 8'd97, 8'd94, 8'd90, 8'd81, 8'd78, 8'd72, 8'd70, 8'd63, 8'd56, 8'd51, 8'd45, 8'd41, 8'd37, 8'd33,
+    8'd136, 8'd188, 8'd121, 8'd116, 8'd99, 8'd98, 8'd93, 8'd90, 8'd91, 8'd14, 8'd75, 8'd67, 8'd65, 8'd61, 8'd186, 8'd53,
+    8'd58, 8'd107, 8'd41, 8'd36, 8'd143, 8'd112, 8'd110, 8'd106, 8'd81, 8'd93, 8'd26, 8'd14, 8'd33, 8'd86, 8'd18, 8'd10,
+    8'd128, 8'd60, 8'd121, 8'd116, 8'd107, 8'd98, 8'd93, 8'd90, 8'd91, 8'd14, 8'd75, 8'd67, 8'd65, 8'd61, 8'd58, 8'd53,
+    8'd58, 8'd107, 8'd41, 8'd36, 8'd143, 8'd112, 8'd110, 8'd106, 8'd89, 8'd93, 8'd26, 8'd14, 8'd41, 8'd86, 8'd18, 8'd10,
+    8'd50, 8'd44, 8'd135, 8'd123, 8'd87, 8'd65, 8'd59, 8'd38, 8'd33, 8'd25, 8'd10, 8'd2, 8'd42, 8'd31, 8'd22, 8'd16,
+    8'd14, 8'd4, 8'd135, 8'd123, 8'd117, 8'd110, 8'd106, 8'd96, 8'd88, 8'd87, 8'd83, 8'd76, 8'd75, 8'd71, 8'd65, 8'd61,
+    8'd59, 8'd53, 8'd51, 8'd46, 8'd40, 8'd38, 8'd33, 8'd134, 8'd125, 8'd113, 8'd102, 8'd92, 8'd28, 8'd20, 8'd25, 8'd18,
+    8'd15, 8'd10, 8'd7, 8'd2, 8'd134, 8'd125, 8'd115, 8'd113, 8'd111, 8'd105, 8'd102, 8'd99, 8'd92, 8'd91, 8'd84, 8'd80,
+    8'd136, 8'd124, 8'd121, 8'd116, 8'd99, 8'd34, 8'd93, 8'd90, 8'd83, 8'd142, 8'd75, 8'd67, 8'd65, 8'd61, 8'd58, 8'd53,
+    8'd58, 8'd43, 8'd41, 8'd36, 8'd135, 8'd48, 8'd238, 8'd106, 8'd89, 8'd93, 8'd26, 8'd14, 8'd33, 8'd86, 8'd18, 8'd10,
+    8'd136, 8'd124, 8'd121, 8'd116, 8'd107, 8'd34, 8'd93, 8'd90, 8'd83, 8'd142, 8'd75, 8'd67, 8'd73, 8'd125, 8'd58, 8'd53,
+    8'd50, 8'd43, 8'd41, 8'd36, 8'd135, 8'd48, 8'd110, 8'd106, 8'd81, 8'd93, 8'd26, 8'd14, 8'd41, 8'd86, 8'd18, 8'd10,
+    8'd94, 8'd89, 8'd80, 8'd78, 8'd75, 8'd64, 8'd62, 8'd59, 8'd52, 8'd51, 8'd45, 8'd42, 8'd36, 8'd32, 8'd28, 8'd23,
+    8'd131, 8'd119, 8'd85, 8'd69, 8'd21, 8'd18, 8'd15, 8'd11, 8'd6, 8'd1, 8'd131, 8'd123, 8'd111, 8'd110, 8'd105, 8'd100,
+    8'd96, 8'd95, 8'd88, 8'd85, 8'd83, 8'd79, 8'd69, 8'd67, 8'd60, 8'd48, 8'd44, 8'd39, 8'd37, 8'd34, 8'd29, 8'd130,
+    8'd124, 8'd119, 8'd71, 8'd57, 8'd53, 8'd19, 8'd27, 8'd16, 8'd12, 8'd7, 8'd5, 8'd0, 8'd130, 8'd119, 8'd118, 8'd104,
+    8'd128, 8'd124, 8'd121, 8'd116, 8'd99, 8'd98, 8'd93, 8'd90, 8'd83, 8'd14, 8'd75, 8'd67, 8'd65, 8'd61, 8'd58, 8'd53,
+    8'd58, 8'd107, 8'd41, 8'd36, 8'd143, 8'd48, 8'd110, 8'd106, 8'd81, 8'd29, 8'd26, 8'd14, 8'd33, 8'd22, 8'd146, 8'd10
+  };
+  localparam logic [6*(1024 - NUM_CIRCULANTS)-1:0] READ_SHIFT_PAST = {
+    6'd4, 6'd50, 6'd0, 6'd5, 6'd13, 6'd39, 6'd2, 6'd43, 6'd42, 6'd44, 6'd15, 6'd57, 6'd51, 6'd5, 6'd17, 6'd56,
+    6'd49, 6'd15, 6'd53, 6'd0, 6'd47, 6'd7, 6'd26, 6'd10, 6'd39, 6'd38, 6'd2, 6'd0, 6'd18, 6'd12, 6'd46, 6'd7,
+    6'd38, 6'd19, 6'd22, 6'd8, 6'd0, 6'd48, 6'd22, 6'd25, 6'd7, 6'd42, 6'd20, 6'd47, 6'd6, 6'd18, 6'd55, 6'd62,
+    6'd11, 6'd36, 6'd39, 6'd29, 6'd39, 6'd37, 6'd21, 6'd56, 6'd40, 6'd50, 6'd10, 6'd33, 6'd0, 6'd14, 6'd23, 6'd19,
+    6'd39, 6'd2, 6'd22, 6'd13, 6'd34, 6'd50, 6'd10, 6'd46, 6'd63, 6'd6, 6'd56, 6'd55, 6'd57, 6'd5, 6'd1, 6'd12,
+    6'd55, 6'd37, 6'd61, 6'd54, 6'd0, 6'd4, 6'd50, 6'd60, 6'd23, 6'd23, 6'd30, 6'd57, 6'd58, 6'd35, 6'd6, 6'd40,
+    6'd39, 6'd2, 6'd22, 6'd13, 6'd34, 6'd50, 6'd10, 6'd46, 6'd63, 6'd6, 6'd56, 6'd55, 6'd57, 6'd5, 6'd1, 6'd12,
+    6'd55, 6'd37, 6'd61, 6'd54, 6'd0, 6'd4, 6'd50, 6'd60, 6'd23, 6'd23, 6'd30, 6'd57, 6'd58, 6'd35, 6'd6, 6'd40,
+    6'd10, 6'd20, 6'd63, 6'd22, 6'd36, 6'd62, 6'd19, 6'd24, 6'd31, 6'd34, 6'd0, 6'd38, 6'd6, 6'd30, 6'd62, 6'd50,
+    6'd28, 6'd53, 6'd45, 6'd24, 6'd59, 6'd12, 6'd31, 6'd37, 6'd5, 6'd28, 6'd60, 6'd39, 6'd4, 6'd56, 6'd15, 6'd42,
+    6'd0, 6'd63, 6'd50, 6'd16, 6'd54, 6'd40, 6'd33, 6'd41, 6'd32, 6'd31, 6'd25, 6'd58, 6'd0, 6'd54, 6'd9, 6'd56,
+    6'd8, 6'd23, 6'd3, 6'd13, 6'd56, 6'd9, 6'd4, 6'd30, 6'd22, 6'd15, 6'd56, 6'd59, 6'd34, 6'd58, 6'd27, 6'd39,
+    6'd39, 6'd2, 6'd22, 6'd13, 6'd34, 6'd50, 6'd10, 6'd46, 6'd63, 6'd6, 6'd56, 6'd55, 6'd57, 6'd5, 6'd1, 6'd12,
+    6'd55, 6'd37, 6'd61, 6'd54, 6'd0, 6'd4, 6'd50, 6'd60, 6'd23, 6'd23, 6'd30, 6'd57, 6'd58, 6'd35, 6'd6, 6'd40,
+    6'd39, 6'd2, 6'd22, 6'd13, 6'd34, 6'd50, 6'd10, 6'd46, 6'd63, 6'd6, 6'd56, 6'd55, 6'd57, 6'd5, 6'd1, 6'd12,
+    6'd55, 6'd37, 6'd61, 6'd54, 6'd0, 6'd4, 6'd50, 6'd60, 6'd23, 6'd23, 6'd30, 6'd57, 6'd58, 6'd35, 6'd6, 6'd40,
+    6'd44, 6'd28, 6'd0, 6'd58, 6'd58, 6'd42, 6'd48, 6'd4, 6'd53, 6'd23, 6'd6, 6'd37, 6'd6, 6'd8, 6'd14, 6'd61,
+    6'd37, 6'd16, 6'd0, 6'd40, 6'd28, 6'd5, 6'd32, 6'd1, 6'd28, 6'd55, 6'd39, 6'd22, 6'd49, 6'd47, 6'd46, 6'd38,
+    6'd8, 6'd22, 6'd14, 6'd25, 6'd21, 6'd7, 6'd39, 6'd0, 6'd54, 6'd6, 6'd49, 6'd9, 6'd54, 6'd46, 6'd42, 6'd11,
+    6'd17, 6'd51, 6'd55, 6'd52, 6'd0, 6'd23, 6'd57, 6'd1, 6'd30, 6'd40, 6'd50, 6'd27, 6'd19, 6'd11, 6'd56, 6'd58,
+    6'd39, 6'd2, 6'd22, 6'd13, 6'd34, 6'd50, 6'd10, 6'd46, 6'd63, 6'd6, 6'd56, 6'd55, 6'd57, 6'd5, 6'd1, 6'd12,
+    6'd55, 6'd37, 6'd61, 6'd54, 6'd0, 6'd4, 6'd50, 6'd60, 6'd23, 6'd23, 6'd30, 6'd57, 6'd58, 6'd35, 6'd6, 6'd40,
+    6'd39, 6'd2, 6'd22, 6'd13, 6'd34, 6'd50, 6'd10, 6'd46, 6'd63, 6'd6, 6'd56, 6'd55, 6'd57, 6'd5, 6'd1, 6'd12,
+    6'd55, 6'd37, 6'd61, 6'd54, 6'd0, 6'd4, 6'd50, 6'd60, 6'd23, 6'd23, 6'd30, 6'd57, 6'd58, 6'd35, 6'd6, 6'd40,
+    6'd34, 6'd60, 6'd25, 6'd38, 6'd17, 6'd6, 6'd28, 6'd15, 6'd13, 6'd4, 6'd61, 6'd49, 6'd41, 6'd31, 6'd51, 6'd29,
+    6'd0, 6'd43, 6'd17, 6'd14, 6'd18, 6'd55, 6'd33, 6'd39, 6'd48, 6'd17, 6'd0, 6'd2, 6'd31, 6'd20, 6'd3, 6'd49,
+    6'd21, 6'd21, 6'd0, 6'd29, 6'd40, 6'd14, 6'd10, 6'd47, 6'd37, 6'd5, 6'd3, 6'd53, 6'd25, 6'd25, 6'd44, 6'd0,
+    6'd4, 6'd5, 6'd44, 6'd53, 6'd26, 6'd46, 6'd39, 6'd47, 6'd54, 6'd25, 6'd17, 6'd8, 6'd0, 6'd29, 6'd26, 6'd13,
+    6'd39, 6'd2, 6'd22, 6'd13, 6'd34, 6'd50, 6'd10, 6'd46, 6'd63, 6'd6, 6'd56, 6'd55, 6'd57, 6'd5, 6'd1, 6'd12,
+    6'd55, 6'd37, 6'd61, 6'd54, 6'd0, 6'd4, 6'd50, 6'd60, 6'd23, 6'd23, 6'd30, 6'd57, 6'd58, 6'd35, 6'd6, 6'd40
+  };
+  localparam logic [8*1024-1:0] READ_COLUMN_ALL = {READ_COLUMN_PAST, READ_COLUMN};
+  localparam logic [6*1024-1:0] READ_SHIFT_ALL = {READ_SHIFT_PAST, READ_SHIFT};
+
   always_ff @(posedge clk) begin
-    read_column <= READ_COLUMN[8*read_index +: 8];
-    read_shift <= READ_SHIFT[6*read_index +: 6];
+    read_column <= READ_COLUMN_ALL[8*read_index +: 8];
+    read_shift <= READ_SHIFT_ALL[6*read_index +: 6];
   end
 
   // write descriptor
diff -ruN a/rtl/nitre_normalize.sv b/rtl/nitre_normalize.sv
--- a/rtl/nitre_normalize.sv
+++ b/rtl/nitre_normalize.sv
@@ -0,0 +1,35 @@
+// Normalization of a check-message magnitude by the code of the attempt's
+// read level (normalization ECO): every code rounds its factor times the
+// magnitude up.
+//   code 0: 3/4, m - (m >> 2)
+//   code 1: 7/8, m - (m >> 3)
+//   code 2: 5/8, m - ((3m) >> 3)
+//   code 3: 1/2, m - (m >> 1)
+// The module is kept through synthesis, so its input, a minimum of the min
+// tracker, is the boundary of the patch in the routed database.
+module nitre_normalize (
+  input  logic [3:0] magnitude,
+  input  logic [1:0] code,
+  output logic [3:0] normalized
+);
+
+  // 3m; its low three bits fall below the shift
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [5:0] triple;
+  /* verilator lint_on UNUSEDSIGNAL */
+  logic [3:0] cut;
+
+  assign triple = {2'b00, magnitude} + {1'b0, magnitude, 1'b0};
+
+  always_comb begin
+    case (code)
+      2'd0:    cut = {2'b00, magnitude[3:2]};
+      2'd1:    cut = {3'b000, magnitude[3]};
+      2'd2:    cut = {1'b0, triple[5:3]};
+      default: cut = {1'b0, magnitude[3:1]};
+    endcase
+  end
+
+  assign normalized = magnitude - cut;
+
+endmodule
diff -ruN a/rtl/nitre_slot_scheduler.sv b/rtl/nitre_slot_scheduler.sv
--- a/rtl/nitre_slot_scheduler.sv
+++ b/rtl/nitre_slot_scheduler.sv
@@ -11,6 +11,7 @@
 
   input  logic [279:0] table_entries,
   input  logic [17:0]  iteration_limits,
+  input  logic [5:0]   norm_codes,
   input  logic [1:0]   highest_level,
   input  logic         reestimate_enable,
 
@@ -24,6 +25,7 @@
 
   output logic         core_start,
   output logic [5:0]   core_iter_limit,
+  output logic [1:0]   core_norm_code,
   input  logic         core_busy,
   input  logic         core_done,
   input  logic         core_converged,
@@ -66,6 +68,7 @@
   logic [1:0]  page [2];
   logic [69:0] copy_table [2];
   logic [17:0] copy_limits [2];
+  logic [5:0]  copy_codes [2];
   logic [1:0]  copy_highest [2];
 
   logic        decoder_active;
@@ -121,6 +124,7 @@
     logic [1:0]  page_q;
     logic [69:0] table_q;
     logic [17:0] limits_q;
+    logic [5:0]  codes_q;
     logic [1:0]  highest_q;
     logic        reestimate_q;
     logic [38:0] result_q;
@@ -180,6 +184,7 @@
       page_q <= plane_page;
       table_q <= table_entries[70 * plane_page +: 70];
       limits_q <= iteration_limits;
+      codes_q <= norm_codes;
       highest_q <= highest_level;
       reestimate_q <= reestimate_enable;
     end
@@ -203,6 +208,7 @@
     assign page[s] = page_q;
     assign copy_table[s] = table_q;
     assign copy_limits[s] = limits_q;
+    assign copy_codes[s] = codes_q;
     assign copy_highest[s] = highest_q;
 
     assign slot_free[s] = state_q == FREE;
@@ -240,14 +246,19 @@
   end
 
   logic [17:0] start_limits;
+  logic [5:0]  start_codes;
   logic [1:0]  start_level;
 
   assign start_limits = copy_limits[start_pick];
+  assign start_codes = copy_codes[start_pick];
   assign start_level = level[start_pick];
 
   always_ff @(posedge clk) begin
     if (start_now) begin
       core_iter_limit <= (start_level == 2'd2) ? start_limits[17:12] : (start_level == 2'd1) ? start_limits[11:6] : start_limits[5:0];
+      // the attempt's normalization code, registered once per attempt; the
+      // copies beside the lanes and rows load from it with core_start
+      core_norm_code <= (start_level == 2'd2) ? start_codes[5:4] : (start_level == 2'd1) ? start_codes[3:2] : start_codes[1:0];
       init_slot <= start_pick;
       init_level <= start_level;
     end

module nitre_check_state (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // old state of the layer being read, from the check-node memory; bit 15
  // of every row is written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] cns_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         stage_load,
  input  logic         old_load_low,
  input  logic         old_load_middle,
  input  logic         old_load_high,
  output logic [959:0] old_state,

  // final minima of the layer being written back
  input  logic [479:0] track_next,
  input  logic         final_load_low,
  input  logic         final_load_high,
  input  logic [1:0]   cns_word,
  output logic [255:0] cns_wdata,

  // new messages
  input  logic         new_enable,
  input  logic [5:0]   new_position,
  input  logic [63:0]  q_signs,
  output logic [319:0] r_new
);

  function automatic logic [3:0] normalize(input logic [3:0] magnitude);
    return magnitude - {2'b00, magnitude[3:2]};
  endfunction

  // memory word to rows: row 16k+j at bits [16j+14:16j]
  logic [239:0] rdata_rows;

  for (genvar row = 0; row < 16; row++) begin : g_unpack
    assign rdata_rows[15*row +: 15] = cns_rdata[16*row +: 15];
  end

  // clock gates
  logic stage_clk;
  logic old_low_clk;
  logic old_middle_clk;
  logic old_high_clk;
  logic final_low_clk;
  logic final_high_clk;

  nitre_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (stage_load),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  nitre_clock_gate u_old_low_gate (
    .clk     (clk),
    .enable  (old_load_low),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (old_low_clk)
  );

  nitre_clock_gate u_old_middle_gate (
    .clk     (clk),
    .enable  (old_load_middle),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (old_middle_clk)
  );

  nitre_clock_gate u_old_high_gate (
    .clk     (clk),
    .enable  (old_load_high),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (old_high_clk)
  );

  nitre_clock_gate u_final_low_gate (
    .clk     (clk),
    .enable  (final_load_low),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (final_low_clk)
  );

  nitre_clock_gate u_final_high_gate (
    .clk     (clk),
    .enable  (final_load_high),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (final_high_clk)
  );

  // old state, rows 0-15 come through the staging word because four words
  // must reach the layer's rows in three cycles at the layer boundary
  logic [239:0] stage;
  logic [479:0] old_low;
  logic [239:0] old_middle;
  logic [239:0] old_high;

  always_ff @(posedge stage_clk) begin
    stage <= rdata_rows;
  end

  always_ff @(posedge old_low_clk) begin
    old_low <= {rdata_rows, stage};
  end

  always_ff @(posedge old_middle_clk) begin
    old_middle <= rdata_rows;
  end

  always_ff @(posedge old_high_clk) begin
    old_high <= rdata_rows;
  end

  assign old_state = {old_high, old_middle, old_low};

  // final state
  logic [479:0] final_low;
  logic [479:0] final_high;
  logic [959:0] final_state;

  always_ff @(posedge final_low_clk) begin
    final_low <= track_next;
  end

  always_ff @(posedge final_high_clk) begin
    final_high <= track_next;
  end

  assign final_state = {final_high, final_low};

  for (genvar row = 0; row < 16; row++) begin : g_pack
    assign cns_wdata[16*row +: 16] = {1'b0, final_state[15*(16*cns_word+row) +: 15]};
  end

  // new messages, signed
  for (genvar row = 0; row < 64; row++) begin : g_new
    logic [14:0] state;
    logic [3:0]  magnitude;
    logic [4:0]  message;

    assign state = final_state[15*row +: 15];
    assign magnitude = normalize(state[13:8] == new_position ? state[7:4] : state[3:0]);
    assign message = state[14] ^ q_signs[row] ? 5'd0 - {1'b0, magnitude} : {1'b0, magnitude};

    always_ff @(posedge clk) begin
      if (new_enable) begin
        r_new[5*row +: 5] <= message;
      end
    end
  end

endmodule

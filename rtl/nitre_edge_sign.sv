module nitre_edge_sign (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // old signs, four read positions a word
  input  logic [255:0] sign_rdata,
  input  logic         old_load,
  input  logic [1:0]   old_slot,
  output logic [63:0]  old_signs,

  // new signs, packed in read order
  input  logic [63:0]  q_signs,
  input  logic         new_load,
  input  logic [1:0]   new_slot,
  output logic [255:0] sign_wdata
);

  logic old_clk;
  logic [255:0] old_word;

  nitre_clock_gate u_old_gate (
    .clk     (clk),
    .enable  (old_load),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (old_clk)
  );

  always_ff @(posedge old_clk) begin
    old_word <= sign_rdata;
  end

  assign old_signs = old_word[64*old_slot +: 64];

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic slot_clk;
    logic [63:0] signs;

    nitre_clock_gate u_gate (
      .clk     (clk),
      .enable  (new_load && new_slot == slot),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      signs <= q_signs;
    end

    assign sign_wdata[64*slot +: 64] = signs;
  end

endmodule

module nitre_skid_buffer #(
  parameter int WIDTH     = 64,
  parameter bit ZERO_IDLE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             flush,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             advance;
  logic             load_skid;
  logic             clear;
  logic             out_valid_next;
  logic             skid_valid_next;
  logic [WIDTH-1:0] out_data_next;
  logic             skid_gclk;

  assign take = in_valid && in_ready;
  assign advance = !out_valid || out_ready;
  assign load_skid = take && !advance;
  assign clear = rst || flush;

  assign out_valid_next = advance ? skid_valid || take : 1'b1;
  assign skid_valid_next = skid_valid ? !advance : load_skid;

  always_comb begin
    out_data_next = out_data;
    if (advance) begin
      out_data_next = skid_valid ? skid_data : in_data;
    end
    if (ZERO_IDLE && (clear || !out_valid_next)) begin
      out_data_next = '0;
    end
  end

  // handshake state
  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  // output register, cleared with its valid bit where it drives ports
  always_ff @(posedge clk) begin
    out_data <= out_data_next;
  end

  // skid register, loaded only under back-pressure
  nitre_clock_gate u_skid_gate (
    .clk     (clk),
    .enable  (load_skid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_data <= in_data;
  end

  assert property (@(posedge clk) disable iff (rst) !(take && skid_valid));

endmodule

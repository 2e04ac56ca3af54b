module nitre_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // the reset opens the gate, so that gated registers see their reset edge
  logic open_gate;

  assign open_gate = enable | reset;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open_gate),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule

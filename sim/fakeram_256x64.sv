module fakeram_256x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  nitre_sram_model #(.WORDS(256), .BITS(64)) u_model (
    .clk     (clk),
    .ce      (ce_in),
    .we      (we_in),
    .addr    (addr_in),
    .wdata   (wd_in),
    .rdata   (rd_out)
  );

endmodule

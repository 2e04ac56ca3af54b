module fakeram7_64x256 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  nitre_sram_model #(.WORDS(64), .BITS(256)) u_model (
    .clk     (clk),
    .ce      (ce_in),
    .we      (we_in),
    .addr    (addr_in),
    .wdata   (wd_in),
    .rdata   (rd_out)
  );

endmodule

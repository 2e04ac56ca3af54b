module nitre_sram_model #(
  parameter int WORDS = 256,
  parameter int BITS  = 256
) (
  input  logic                     clk,
  input  logic                     ce,
  input  logic                     we,
  input  logic [$clog2(WORDS)-1:0] addr,
  input  logic [BITS-1:0]          wdata,
  output logic [BITS-1:0]          rdata
);

  logic [BITS-1:0] memory [WORDS];

  // the read port is unknown after a write or an idle cycle, so that no
  // user can rely on the macro holding its output
  always_ff @(posedge clk) begin
    if (ce && we) begin
      memory[addr] <= wdata;
      rdata <= 'x;
    end else if (ce) begin
      rdata <= memory[addr];
    end else begin
      rdata <= 'x;
    end
  end

endmodule

module nitre_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // asserted at once, released on the second edge after reset_n rises
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b1;
      stage2 <= 1'b1;
    end else begin
      stage1 <= 1'b0;
      stage2 <= stage1;
    end
  end

  assign rst = stage2;

endmodule

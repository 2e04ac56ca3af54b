module nitre_rotate #(
  parameter int ELEMENT_BITS = 8
) (
  input  logic [64*ELEMENT_BITS-1:0] data_in,
  input  logic [5:0]                 amount,
  output logic [64*ELEMENT_BITS-1:0] data_out
);

  // element r of the output is element (r + amount) mod 64 of the input
  logic [64*ELEMENT_BITS-1:0] stage [7];

  assign stage[0] = data_in;

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int STEP = 1 << level;
    for (genvar element = 0; element < 64; element++) begin : g_element
      localparam int SOURCE = (element + STEP) % 64;
      assign stage[level+1][element*ELEMENT_BITS +: ELEMENT_BITS] = amount[level]
          ? stage[level][SOURCE*ELEMENT_BITS +: ELEMENT_BITS]
          : stage[level][element*ELEMENT_BITS +: ELEMENT_BITS];
    end
  end

  assign data_out = stage[6];

endmodule

module nitre_rotate #(
  parameter int ELEMENT_BITS = 8,
  parameter int OUTPUTS = 64
) (
  input  logic [64*ELEMENT_BITS-1:0]      data_in,
  input  logic [5:0]                      amount,
  output logic [OUTPUTS*ELEMENT_BITS-1:0] data_out
);

  // element r of the output is element (r + amount) mod 64 of the input
  if (OUTPUTS == 64) begin : g_full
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
  end else begin : g_window
    // the largest step goes first, so that each later level only carries
    // the elements that the remaining steps can still reach
    for (genvar level = 5; level >= 0; level--) begin : g_level
      localparam int STEP = 1 << level;
      localparam int WIDTH = OUTPUTS + STEP - 1;

      logic [WIDTH*ELEMENT_BITS-1:0] value;

      for (genvar element = 0; element < WIDTH; element++) begin : g_element
        if (level == 5) begin : g_first
          assign value[element*ELEMENT_BITS +: ELEMENT_BITS] = amount[level]
              ? data_in[((element+STEP)%64)*ELEMENT_BITS +: ELEMENT_BITS]
              : data_in[(element%64)*ELEMENT_BITS +: ELEMENT_BITS];
        end else begin : g_next
          assign value[element*ELEMENT_BITS +: ELEMENT_BITS] = amount[level]
              ? g_level[level+1].value[(element+STEP)*ELEMENT_BITS +: ELEMENT_BITS]
              : g_level[level+1].value[element*ELEMENT_BITS +: ELEMENT_BITS];
        end
      end
    end

    assign data_out = g_level[0].value;
  end

endmodule

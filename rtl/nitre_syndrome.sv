module nitre_syndrome
  import nitre_code_pkg::*;
(
  input  logic       clk,
  input  logic       clear,

  // column about to be written
  input  logic       lookup,
  input  logic [7:0] column,

  // its change vector, applied together with the column's app write
  input  logic [63:0] change,
  input  logic       apply,
  output logic       parity_zero
);

  // circulants of the column
  logic [5:0]  shift [MAX_COLUMN_WEIGHT];
  logic [15:0] layer_hit [MAX_COLUMN_WEIGHT];
  logic [2:0]  weight;

  assign weight = COLUMN_WEIGHT[3*column +: 3];

  for (genvar k = 0; k < MAX_COLUMN_WEIGHT; k++) begin : g_lookup
    logic [3:0] layer;
    logic [9:0] entry;

    assign entry = {column, 2'(k)};
    assign layer = COLUMN_LAYER[4*entry +: 4];

    always_ff @(posedge clk) begin
      if (lookup) begin
        shift[k] <= COLUMN_SHIFT[6*entry +: 6];
        for (int l = 0; l < NUM_LAYERS; l++) begin
          layer_hit[k][l] <= k < weight && layer == 4'(l);
        end
      end
    end
  end

  // change rotated into each circulant's layer
  logic [63:0] rotated [MAX_COLUMN_WEIGHT];

  for (genvar k = 0; k < MAX_COLUMN_WEIGHT; k++) begin : g_rotate
    nitre_rotate #(.ELEMENT_BITS(1)) u_rotate (
      .data_in  (change),
      .amount   (shift[k]),
      .data_out (rotated[k])
    );
  end

  // row parities
  logic [63:0] parity [NUM_LAYERS];
  logic [NUM_LAYERS-1:0] layer_zero;

  for (genvar l = 0; l < NUM_LAYERS; l++) begin : g_layer
    logic [63:0] update;

    always_comb begin
      update = '0;
      for (int k = 0; k < MAX_COLUMN_WEIGHT; k++) begin
        update = update | (layer_hit[k][l] ? rotated[k] : 64'd0);
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        parity[l] <= '0;
      end else if (apply) begin
        parity[l] <= parity[l] ^ update;
      end
    end

    assign layer_zero[l] = parity[l] == 64'd0;
  end

  assign parity_zero = &layer_zero;

endmodule

module nitre_bin_counter (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         clear,
  input  logic         valid,
  input  logic [191:0] planes,
  input  logic [63:0]  decisions,

  output logic [223:0] counts,
  output logic         busy
);

  // class 2b + d counts the bits of bin b with decision d. a column is
  // counted in groups of eight bits, summed, then accumulated, a register
  // stage each, so that timing holds without full adders in the kit
  localparam int CLASSES = 16;
  localparam int GROUPS = 8;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [1:0] pair [4];
    logic [2:0] quad [2];
    for (int k = 0; k < 4; k++) begin
      pair[k] = {1'b0, bits[2 * k]} + {1'b0, bits[2 * k + 1]};
    end
    quad[0] = {1'b0, pair[0]} + {1'b0, pair[1]};
    quad[1] = {1'b0, pair[2]} + {1'b0, pair[3]};
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  logic group_valid;
  logic sum_valid;
  logic group_clk;
  logic sum_clk;
  logic count_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      group_valid <= valid;
      sum_valid <= group_valid;
    end
  end

  nitre_clock_gate u_group_gate (
    .clk     (clk),
    .enable  (valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (group_clk)
  );

  nitre_clock_gate u_sum_gate (
    .clk     (clk),
    .enable  (group_valid),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (sum_clk)
  );

  nitre_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (sum_valid || clear),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  for (genvar c = 0; c < CLASSES; c++) begin : g_class
    logic [3:0]  group_count [GROUPS];
    logic [6:0]  column_count;
    logic [13:0] count;

    // group counts
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [7:0] hit;

      for (genvar j = 0; j < 8; j++) begin : g_bit
        localparam int I = 8 * g + j;
        assign hit[j] = {planes[128 + I], planes[64 + I], planes[I], decisions[I]} == 4'(c);
      end

      always_ff @(posedge group_clk) begin
        group_count[g] <= ones(hit);
      end
    end

    // column count
    logic [4:0] pair_count [4];
    logic [5:0] quad_count [2];

    for (genvar k = 0; k < 4; k++) begin : g_pair
      assign pair_count[k] = {1'b0, group_count[2 * k]} + {1'b0, group_count[2 * k + 1]};
    end

    assign quad_count[0] = {1'b0, pair_count[0]} + {1'b0, pair_count[1]};
    assign quad_count[1] = {1'b0, pair_count[2]} + {1'b0, pair_count[3]};

    always_ff @(posedge sum_clk) begin
      column_count <= {1'b0, quad_count[0]} + {1'b0, quad_count[1]};
    end

    // at most 9,216 bits, so the count never wraps
    always_ff @(posedge count_clk) begin
      if (clear) begin
        count <= 14'd0;
      end else begin
        count <= count + {7'd0, column_count};
      end
    end

    assign counts[14 * c +: 14] = count;
  end

  assign busy = group_valid || sum_valid;

  a_clear_idle: assert property (@(posedge clk) disable iff (rst)
    !clear || (!valid && !busy));

endmodule

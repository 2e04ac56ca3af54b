module nitre_write_path (
  input  logic         clk,

  // q from the layer buffers
  input  logic [511:0] lb_rdata,
  input  logic         q_load,
  output logic [63:0]  q_signs,

  // app = sat(q + r_new)
  input  logic [319:0] r_new,
  input  logic         sum_load,

  // old decisions, from iteration 2 on
  input  logic [63:0]  dec_rdata,
  input  logic         old_load,

  // return rotate and change vector
  input  logic         writeback_load,
  input  logic [5:0]   return_shift,
  input  logic         iteration_one,

  // channel llrs from initialization
  input  logic [319:0] init_llr,
  input  logic         init_load,

  output logic [511:0] app_wdata,
  output logic [63:0]  dec_wdata,
  output logic [63:0]  change
);

  logic [511:0] q;

  always_ff @(posedge clk) begin
    if (q_load) begin
      q <= lb_rdata;
    end
  end

  // the sign of q rides along as the old decision of iteration 1
  logic [575:0] sum;

  for (genvar row = 0; row < 64; row++) begin : g_row
    logic [7:0]        q_row;
    logic [4:0]        r_row;
    logic signed [8:0] total;
    logic [7:0]        saturated;

    assign q_row = q[8*row +: 8];
    assign r_row = r_new[5*row +: 5];
    assign q_signs[row] = q_row[7];
    assign total = $signed({q_row[7], q_row}) + $signed({{4{r_row[4]}}, r_row});

    always_comb begin
      if (total < -9'sd127) begin
        saturated = 8'h81;
      end else if (total > 9'sd127) begin
        saturated = 8'h7f;
      end else begin
        saturated = total[7:0];
      end
    end

    always_ff @(posedge clk) begin
      if (sum_load) begin
        sum[9*row +: 9] <= {q_row[7], saturated};
      end
    end
  end

  logic [63:0] old_decisions;

  always_ff @(posedge clk) begin
    if (old_load) begin
      old_decisions <= dec_rdata;
    end
  end

  // return rotate
  logic [575:0] column_next;

  nitre_rotate #(.ELEMENT_BITS(9)) u_return (
    .data_in  (sum),
    .amount   (return_shift),
    .data_out (column_next)
  );

  // initialization
  logic [319:0] llr;
  logic [511:0] llr_extended;

  always_ff @(posedge clk) begin
    llr <= init_llr;
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_bit
    assign llr_extended[8*bit_index +: 8] = {{3{llr[5*bit_index+4]}}, llr[5*bit_index +: 5]};
  end

  // column to write, and its change vector for the syndrome
  logic [511:0] column_values;
  logic [63:0]  old_signs;

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_column
    assign column_values[8*bit_index +: 8] = column_next[9*bit_index +: 8];
    assign old_signs[bit_index] = column_next[9*bit_index+8];
  end

  // the change vector is formed in the write cycle from registers, and an
  // initialization column counts against all-zero decisions
  logic [63:0] previous;

  always_ff @(posedge clk) begin
    if (writeback_load) begin
      app_wdata <= column_values;
      previous <= iteration_one ? old_signs : old_decisions;
    end else if (init_load) begin
      app_wdata <= llr_extended;
      previous <= '0;
    end
  end

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : g_decision
    assign dec_wdata[bit_index] = app_wdata[8*bit_index+7];
  end

  assign change = dec_wdata ^ previous;

endmodule

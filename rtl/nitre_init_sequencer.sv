module nitre_init_sequencer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic         start_slot,
  input  logic [1:0]   start_level,
  input  logic [69:0]  copy_table,

  output logic         bins_read,
  output logic         bins_slot,
  output logic [7:0]   bins_address,
  input  logic [127:0] bins_data,

  output logic         init_valid,
  input  logic         init_ready,
  output logic [7:0]   init_column,
  output logic [319:0] init_llr,

  output logic         busy,
  output logic [11:0]  cycles
);

  // table of the attempt's level, indexed by bin
  logic       table_clk;
  logic [4:0] level_table [8];
  logic [3:0] table_base;

  assign table_base = (start_level == 2'd2) ? 4'd6 : (start_level == 2'd1) ? 4'd2 : 4'd0;

  nitre_clock_gate u_table_gate (
    .clk     (clk),
    .enable  (start),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (table_clk)
  );

  for (genvar b = 0; b < 8; b++) begin : g_table
    logic [3:0] entry;

    assign entry = table_base + 4'(b);

    always_ff @(posedge table_clk) begin
      level_table[b] <= copy_table[5 * entry +: 5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bins_slot <= 1'b0;
    end else if (start) begin
      bins_slot <= start_slot;
    end
  end

  // read-bin stream
  logic         stall;
  logic         column_valid;
  logic [7:0]   column_index;
  logic [191:0] column_bins;
  logic         counting;
  logic         reader_busy;

  nitre_bin_reader u_reader (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (start),
    .start_level    (start_level),
    .stall          (stall),
    .read           (bins_read),
    .read_address   (bins_address),
    .read_data      (bins_data),
    // verilator lint_off PINCONNECTEMPTY
    // initialization reads no decided data
    .token          (),
    .token_column   (),
    .token_arriving (),
    // verilator lint_on PINCONNECTEMPTY
    .column_valid   (column_valid),
    .column_index   (column_index),
    .column_bins    (column_bins),
    .counting       (counting),
    .busy           (reader_busy)
  );

  // bin to channel LLR
  // the core registers the column at its input, so the mapping drives the
  // port straight from the captured planes
  for (genvar i = 0; i < 64; i++) begin : g_map
    assign init_llr[5 * i +: 5] = level_table[{column_bins[128 + i], column_bins[64 + i], column_bins[i]}];
  end

  assign init_valid = column_valid;
  assign init_column = column_index;
  assign stall = column_valid && !init_ready;

  // initialization length, stalls included
  always_ff @(posedge clk) begin
    if (rst) begin
      cycles <= 12'd0;
    end else if (start) begin
      cycles <= 12'd0;
    end else if (counting && cycles != 12'hfff) begin
      cycles <= cycles + 12'd1;
    end
  end

  assign busy = reader_busy;

endmodule

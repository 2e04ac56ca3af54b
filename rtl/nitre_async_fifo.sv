module nitre_async_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int ADDR = $clog2(DEPTH);

  logic [ADDR:0] wr_binary;
  logic [ADDR:0] wr_binary_next;
  logic [ADDR:0] wr_gray;
  logic [ADDR:0] rd_binary;
  logic [ADDR:0] rd_binary_next;
  logic [ADDR:0] rd_gray;
  logic [ADDR:0] rd_gray_synced;
  logic [ADDR:0] wr_gray_synced;
  logic          write;
  logic          full;
  logic          empty;
  logic          load_out;

  logic [DEPTH-1:0][WIDTH-1:0] words;

  // write side
  nitre_sync #(.WIDTH(ADDR + 1)) u_rd_gray_sync (
    .clk      (wr_clk),
    .data_in  (rd_gray),
    .data_out (rd_gray_synced)
  );

  assign full = wr_gray == {~rd_gray_synced[ADDR:ADDR-1], rd_gray_synced[ADDR-2:0]};
  assign wr_ready = !full && !wr_rst;
  assign write = wr_valid && wr_ready;
  assign wr_binary_next = wr_binary + 1'b1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_binary <= wr_binary_next;
      wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
    end
  end

  // storage words
  for (genvar index = 0; index < DEPTH; index++) begin : g_word
    logic             load;
    logic             gclk;
    logic [WIDTH-1:0] stored;

    assign load = write && wr_binary[ADDR-1:0] == ADDR'(index);

    nitre_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (load),
      .reset   (wr_rst),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      stored <= wr_data;
    end

    assign words[index] = stored;
  end

  // read side
  nitre_sync #(.WIDTH(ADDR + 1)) u_wr_gray_sync (
    .clk      (rd_clk),
    .data_in  (wr_gray),
    .data_out (wr_gray_synced)
  );

  assign empty = rd_gray == wr_gray_synced;
  assign load_out = !empty && (!rd_valid || rd_ready);
  assign rd_binary_next = rd_binary + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_binary <= '0;
      rd_gray <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (load_out) begin
        rd_binary <= rd_binary_next;
        rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
      end
      rd_valid <= load_out || (rd_valid && !rd_ready);
    end
  end

  // a word is read two read-clock edges after its pointer reached the first
  // synchronizer stage, which leaves the bounded crossing delay a full cycle
  always_ff @(posedge rd_clk) begin
    if (load_out) begin
      rd_data <= words[rd_binary[ADDR-1:0]];
    end
  end

  // each gray pointer tracks its binary count, so it steps one bit at a time
  assert property (@(posedge wr_clk) disable iff (wr_rst) wr_gray == (wr_binary ^ (wr_binary >> 1)));
  assert property (@(posedge rd_clk) disable iff (rd_rst) rd_gray == (rd_binary ^ (rd_binary >> 1)));

endmodule

module nitre_ldpc #(
  parameter int LANES = 32
) (
  input  logic        dec_clk,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        dec_rst_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,

  output logic [15:0] sr_data,
  output logic        sr_valid,
  input  logic        sr_ready,

  input  logic        scan_en,
  // the scan chains are stitched to scan_in and scan_out after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  localparam int IN_DEPTH  = 8;
  localparam int OUT_DEPTH = 8;
  localparam int REQ_DEPTH = 4;

  logic        fab_rst;
  logic        fifo_rst;
  logic        dec_rst;
  logic        dec_reset_n;
  logic        decoder_hold;
  logic        decoder_alive;

  logic        fab_in_valid;
  logic        fab_in_ready;
  logic [65:0] fab_in_word;
  logic        dec_in_valid;
  logic        dec_in_ready;
  logic [65:0] dec_in_word;

  logic        dec_out_valid;
  logic        dec_out_ready;
  logic [64:0] dec_out_word;
  logic        fab_out_valid;
  logic        fab_out_ready;
  logic [64:0] fab_out_word;

  logic        dec_req_valid;
  logic        dec_req_ready;
  logic [15:0] dec_req_word;
  logic        fab_req_valid;
  logic        fab_req_ready;
  logic [15:0] fab_req_word;

  // resets
  nitre_reset_sync u_fab_reset_sync (
    .clk     (fab_clk),
    .reset_n (fab_rst_n),
    .rst     (fab_rst)
  );

  // The decoder domain takes the block reset directly and its own reset
  // only as the hold of the fabric side, which rises after the ports stop.
  assign dec_reset_n = fab_rst_n && !decoder_hold;

  nitre_reset_sync u_dec_reset_sync (
    .clk     (dec_clk),
    .reset_n (dec_reset_n),
    .rst     (dec_rst)
  );

  always_ff @(posedge dec_clk) begin
    if (dec_rst) begin
      decoder_alive <= 1'b0;
    end else begin
      decoder_alive <= 1'b1;
    end
  end

  // fabric side
  nitre_fabric_if u_fabric (
    .clk            (fab_clk),
    .rst            (fab_rst),
    .scan_en        (scan_en),
    .dec_rst_n      (dec_rst_n),
    .decoder_alive  (decoder_alive),
    .decoder_hold   (decoder_hold),
    .fifo_rst       (fifo_rst),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .sr_data        (sr_data),
    .sr_valid       (sr_valid),
    .sr_ready       (sr_ready),
    .in_word_valid  (fab_in_valid),
    .in_word_ready  (fab_in_ready),
    .in_word        (fab_in_word),
    .out_word_valid (fab_out_valid),
    .out_word_ready (fab_out_ready),
    .out_word       (fab_out_word),
    .req_word_valid (fab_req_valid),
    .req_word_ready (fab_req_ready),
    .req_word       (fab_req_word)
  );

  // crossings
  nitre_async_fifo #(
    .WIDTH (66),
    .DEPTH (IN_DEPTH)
  ) u_in_fifo (
    .scan_en  (scan_en),
    .wr_clk   (fab_clk),
    .wr_rst   (fifo_rst),
    .wr_valid (fab_in_valid),
    .wr_ready (fab_in_ready),
    .wr_data  (fab_in_word),
    .rd_clk   (dec_clk),
    .rd_rst   (dec_rst),
    .rd_valid (dec_in_valid),
    .rd_ready (dec_in_ready),
    .rd_data  (dec_in_word)
  );

  nitre_async_fifo #(
    .WIDTH (65),
    .DEPTH (OUT_DEPTH)
  ) u_out_fifo (
    .scan_en  (scan_en),
    .wr_clk   (dec_clk),
    .wr_rst   (dec_rst),
    .wr_valid (dec_out_valid),
    .wr_ready (dec_out_ready),
    .wr_data  (dec_out_word),
    .rd_clk   (fab_clk),
    .rd_rst   (fifo_rst),
    .rd_valid (fab_out_valid),
    .rd_ready (fab_out_ready),
    .rd_data  (fab_out_word)
  );

  nitre_async_fifo #(
    .WIDTH (16),
    .DEPTH (REQ_DEPTH)
  ) u_req_fifo (
    .scan_en  (scan_en),
    .wr_clk   (dec_clk),
    .wr_rst   (dec_rst),
    .wr_valid (dec_req_valid),
    .wr_ready (dec_req_ready),
    .wr_data  (dec_req_word),
    .rd_clk   (fab_clk),
    .rd_rst   (fifo_rst),
    .rd_valid (fab_req_valid),
    .rd_ready (fab_req_ready),
    .rd_data  (fab_req_word)
  );

  // decoder domain
  nitre_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk       (dec_clk),
    .rst       (dec_rst),
    .scan_en   (scan_en),
    .in_valid  (dec_in_valid),
    .in_ready  (dec_in_ready),
    .in_word   (dec_in_word),
    .out_valid (dec_out_valid),
    .out_ready (dec_out_ready),
    .out_word  (dec_out_word),
    .req_valid (dec_req_valid),
    .req_ready (dec_req_ready),
    .req_word  (dec_req_word)
  );

  assign scan_out = '0;

endmodule

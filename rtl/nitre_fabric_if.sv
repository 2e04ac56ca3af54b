module nitre_fabric_if (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        dec_rst_n,
  input  logic        decoder_alive,
  output logic        decoder_hold,
  output logic        fifo_rst,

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

  output logic        in_word_valid,
  input  logic        in_word_ready,
  output logic [65:0] in_word,

  input  logic        out_word_valid,
  output logic        out_word_ready,
  input  logic [64:0] out_word,

  input  logic        req_word_valid,
  output logic        req_word_ready,
  input  logic [15:0] req_word
);

  logic dec_rst_n_synced;
  logic decoder_reset;
  logic alive;
  logic running;
  logic run_next;
  logic hold_entry;
  logic stop;

  // decoder reset and alive flag in fab_clk
  nitre_sync #(.WIDTH(1)) u_dec_rst_n_sync (
    .clk      (clk),
    .data_in  (dec_rst_n),
    .data_out (dec_rst_n_synced)
  );

  nitre_sync #(.WIDTH(1)) u_alive_sync (
    .clk      (clk),
    .data_in  (decoder_alive),
    .data_out (alive)
  );

  assign decoder_reset = !dec_rst_n_synced;

  // Reset sequence. The ports stop and the hold rises at the first edge
  // that sees the decoder reset. The hold falls once the reset is gone and
  // the decoder domain has been seen in reset, and the ports restart when it
  // is seen alive again.
  assign hold_entry = running && decoder_reset;
  assign run_next = !rst && !decoder_reset && (running || (!decoder_hold && alive));
  assign stop = !run_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      decoder_hold <= 1'b1;
      running <= 1'b0;
    end else begin
      decoder_hold <= decoder_reset || (decoder_hold && alive);
      running <= run_next;
    end
  end

  // fabric halves of the crossings stay in reset until the decoder is running
  assign fifo_rst = rst || !running;

  // input stream
  nitre_fabric_input u_input (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stop          (stop),
    .hold_entry    (hold_entry),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .word_valid    (in_word_valid),
    .word_ready    (in_word_ready),
    .word          (in_word)
  );

  // output stream
  nitre_fabric_output u_output (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .running       (running),
    .hold_entry    (hold_entry),
    .word_valid    (out_word_valid),
    .word_ready    (out_word_ready),
    .word          (out_word),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // soft-read requests, dropped with the ports at a decoder reset
  nitre_skid_buffer #(
    .WIDTH     (16),
    .ZERO_IDLE (1'b1)
  ) u_request (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (stop),
    .in_valid  (req_word_valid),
    .in_ready  (req_word_ready),
    .in_data   (req_word),
    .out_valid (sr_valid),
    .out_ready (sr_ready),
    .out_data  (sr_data)
  );

  assert property (@(posedge clk) disable iff (rst) !(running && decoder_hold));

endmodule

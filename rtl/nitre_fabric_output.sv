module nitre_fabric_output (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        running,
  input  logic        hold_entry,

  input  logic        word_valid,
  output logic        word_ready,
  input  logic [64:0] word,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast
);

  localparam logic [7:0]  DATA_BEATS     = 8'd128;
  localparam logic [63:0] ABORTED_STATUS = 64'h0000_0000_0100_0000;
  localparam logic [63:0] RESET_STATUS   = 64'h0000_0000_0280_0000;

  logic [7:0]  beat_count;
  logic [7:0]  beat_count_next;
  logic        padding;
  logic        reset_status_owed;
  logic        reset_status_held;
  logic        reset_status_leaves;
  logic        beat_valid;
  logic        beat_ready;
  logic [64:0] beat;
  logic        accept;

  // beat source: padding, then the reset status, then the decoder
  always_comb begin
    beat_valid = 1'b0;
    beat = '0;
    if (padding) begin
      beat_valid = 1'b1;
      if (beat_count == DATA_BEATS) begin
        beat = {1'b1, ABORTED_STATUS};
      end
    end else if (reset_status_owed) begin
      beat_valid = running;
      beat = {1'b1, RESET_STATUS};
    end else begin
      beat_valid = running && word_valid;
      beat = word;
    end
  end

  assign word_ready = beat_ready && running && !padding && !reset_status_owed;
  assign accept = beat_valid && beat_ready;

  // data beats of the open decoded packet, counted as they enter the port
  // stage so that a cut packet is padded to exactly its length
  always_comb begin
    beat_count_next = beat_count;
    if (accept) begin
      beat_count_next = beat[64] ? 8'd0 : beat_count + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      padding <= 1'b0;
      reset_status_owed <= 1'b0;
      reset_status_held <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      padding <= (padding || hold_entry) && beat_count_next != 8'd0;
      // a decoder reset owes a flag unless one is owed, or held in the output
      // stage and has not moved on the port: resets that follow each other
      // before the flag has left give one flag
      reset_status_owed <= (hold_entry && !reset_status_owed
                            && !(reset_status_held && !reset_status_leaves))
                           || (reset_status_owed && !(accept && !padding));
      reset_status_held <= (reset_status_owed && accept && !padding)
                           || (reset_status_held && !reset_status_leaves);
    end
  end

  // the flag moves on the port: the only status beat with event 2
  assign reset_status_leaves = m_axis_tvalid && m_axis_tready && m_axis_tlast
                               && m_axis_tdata[27:24] == RESET_STATUS[27:24];

  nitre_skid_buffer #(
    .WIDTH     (65),
    .ZERO_IDLE (1'b1)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (1'b0),
    .in_valid  (beat_valid),
    .in_ready  (beat_ready),
    .in_data   (beat),
    .out_valid (m_axis_tvalid),
    .out_ready (m_axis_tready),
    .out_data  ({m_axis_tlast, m_axis_tdata})
  );

  // a decoded packet has exactly 128 data beats
  assert property (@(posedge clk) disable iff (rst) beat_count <= DATA_BEATS);
  assert property (@(posedge clk) disable iff (rst)
    !(accept && !padding && !reset_status_owed && beat_count == DATA_BEATS && !beat[64]));

endmodule

module nitre_fabric_input (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        hold_entry,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [65:0] word
);

  logic packet_open;
  logic packet_open_next;
  logic discard;
  logic beat;
  logic keep;

  assign beat = s_axis_tvalid && s_axis_tready;
  assign packet_open_next = beat ? !s_axis_tlast : packet_open;

  // packet state at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_open <= 1'b0;
    end else begin
      packet_open <= packet_open_next;
    end
  end

  // The rest of a packet cut by a decoder reset is taken and dropped. A
  // header beat ends it early and is kept, as the parser would end a
  // malformed packet there.
  always_ff @(posedge clk) begin
    if (rst) begin
      discard <= 1'b0;
    end else if (hold_entry) begin
      discard <= packet_open_next;
    end else if (beat && (s_axis_tlast || s_axis_tuser)) begin
      discard <= 1'b0;
    end
  end

  assign keep = !discard || s_axis_tuser;

  nitre_skid_buffer #(
    .WIDTH     (66),
    .ZERO_IDLE (1'b0)
  ) u_skid (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (stop),
    .in_valid  (s_axis_tvalid && keep),
    .in_ready  (s_axis_tready),
    .in_data   ({s_axis_tuser, s_axis_tlast, s_axis_tdata}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

endmodule

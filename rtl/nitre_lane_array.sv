module nitre_lane_array (
  input  logic           clk,

  // forward rotate
  input  logic [511:0]   app_rdata,
  input  logic           rotate_enable,
  input  logic [5:0]     rotate_shift,

  // old messages
  input  logic           old_enable,
  input  logic           old_half,
  input  logic [5:0]     old_position,
  input  logic           old_zero,
  input  logic [959:0]   old_state,
  input  logic [63:0]    old_signs,

  // q
  input  logic           q_enable,
  input  logic           q_half,
  output logic [511:0]   q_word,
  output logic [63:0]    q_signs,

  // min trackers
  input  logic           track_enable,
  input  logic           track_first,
  input  logic [5:0]     track_position,
  output logic [479:0]   track_next
);

  // column as read, then in row order
  logic [511:0] app_read;
  logic [511:0] rotated_next;
  logic [255:0] rotated_high;
  logic [255:0] lane_app;

  always_ff @(posedge clk) begin
    app_read <= app_rdata;
  end

  nitre_rotate #(.ELEMENT_BITS(8)) u_forward (
    .data_in  (app_read),
    .amount   (rotate_shift),
    .data_out (rotated_next)
  );

  // rows 0-31 go to the lanes at once, rows 32-63 wait a cycle
  always_ff @(posedge clk) begin
    if (rotate_enable) begin
      rotated_high <= rotated_next[511:256];
      lane_app <= rotated_next[255:0];
    end else if (old_half) begin
      lane_app <= rotated_high;
    end
  end

  // lane i serves rows i and i + 32
  for (genvar lane = 0; lane < 32; lane++) begin : g_lane
    logic [7:0] q;
    logic [7:0] q_hold;

    nitre_lane u_lane (
      .clk            (clk),
      .old_enable     (old_enable),
      .old_half       (old_half),
      .old_position   (old_position),
      .old_zero       (old_zero),
      .old_state_low  (old_state[15*lane +: 15]),
      .old_state_high (old_state[15*(lane+32) +: 15]),
      .old_sign_low   (old_signs[lane]),
      .old_sign_high  (old_signs[lane+32]),
      .q_enable       (q_enable),
      .q_half         (q_half),
      .app            (lane_app[8*lane +: 8]),
      .q              (q),
      .q_hold         (q_hold),
      .track_enable   (track_enable),
      .track_first    (track_first),
      .track_position (track_position),
      .track_next     (track_next[15*lane +: 15])
    );

    // layer buffer 0 takes rows 0-31, buffer 1 rows 32-63
    assign q_word[8*lane +: 8] = q_hold;
    assign q_word[256+8*lane +: 8] = q;
    assign q_signs[lane] = q_hold[7];
    assign q_signs[lane+32] = q[7];
  end

endmodule

module nitre_lane_array #(
  parameter int LANES = 32,
  localparam int GROUPS = 64 / LANES,
  localparam int GROUP_BITS = GROUPS > 2 ? 2 : 1
) (
  input  logic                  clk,

  // forward rotate, one row group a cycle
  input  logic [511:0]          app_rdata,
  input  logic                  app_load,
  input  logic                  lane_load,
  input  logic [5:0]            rotate_shift,

  // old messages
  input  logic                  old_enable,
  input  logic [GROUP_BITS-1:0] old_group,
  input  logic [5:0]            old_position,
  input  logic                  old_zero,
  input  logic [959:0]          old_state,
  input  logic [63:0]           old_signs,

  // q, all 64 rows once the last group is done
  input  logic                  q_enable,
  output logic [511:0]          q_word,
  output logic [63:0]           q_signs,

  // min trackers
  input  logic                  track_enable,
  input  logic                  track_first,
  input  logic [5:0]            track_position,
  output logic [15*LANES-1:0]   track_next
);

  // the column stays for the whole slot, and each cycle the rotate picks
  // the next row group out of it
  logic [511:0]       app_read;
  logic [8*LANES-1:0] rotated;
  logic [8*LANES-1:0] lane_app;

  always_ff @(posedge clk) begin
    if (app_load) begin
      app_read <= app_rdata;
    end
  end

  nitre_rotate #(.ELEMENT_BITS(8), .OUTPUTS(LANES)) u_forward (
    .data_in  (app_read),
    .amount   (rotate_shift),
    .data_out (rotated)
  );

  always_ff @(posedge clk) begin
    if (lane_load) begin
      lane_app <= rotated;
    end
  end

  // lane i serves rows i + LANES * group
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [15*GROUPS-1:0] states;
    logic [GROUPS-1:0]    sign_bits;
    logic [8*GROUPS-1:0]  q_rows;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      assign states[15*group +: 15] = old_state[15*(lane+LANES*group) +: 15];
      assign sign_bits[group] = old_signs[lane+LANES*group];
      assign q_word[8*(lane+LANES*group) +: 8] = q_rows[8*group +: 8];
      assign q_signs[lane+LANES*group] = q_rows[8*group+7];
    end

    nitre_lane #(.GROUPS(GROUPS)) u_lane (
      .clk            (clk),
      .old_enable     (old_enable),
      .old_group      (old_group),
      .old_position   (old_position),
      .old_zero       (old_zero),
      .old_states     (states),
      .old_sign_bits  (sign_bits),
      .q_enable       (q_enable),
      .app            (lane_app[8*lane +: 8]),
      .q_rows         (q_rows),
      .track_enable   (track_enable),
      .track_first    (track_first),
      .track_position (track_position),
      .track_next     (track_next[15*lane +: 15])
    );
  end

endmodule

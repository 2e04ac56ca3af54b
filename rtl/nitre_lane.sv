module nitre_lane #(
  parameter int GROUPS = 2,
  localparam int GROUP_BITS = GROUPS > 2 ? 2 : 1
) (
  input  logic                 clk,

  // old message of row group old_group
  input  logic                 old_enable,
  input  logic [GROUP_BITS-1:0] old_group,
  input  logic [5:0]           old_position,
  input  logic                 old_zero,
  input  logic [15*GROUPS-1:0] old_states,
  input  logic [GROUPS-1:0]    old_sign_bits,

  // q = app - r_old, one row group a cycle
  input  logic                 q_enable,
  input  logic [7:0]           app,
  output logic [8*GROUPS-1:0]  q_rows,

  // min tracker
  input  logic                 track_enable,
  input  logic                 track_first,
  input  logic [5:0]           track_position,
  output logic [14:0]          track_next
);

  function automatic logic [3:0] normalize(input logic [3:0] magnitude);
    return magnitude - {2'b00, magnitude[3:2]};
  endfunction

  // old message, signed
  logic [14:0] old_state;
  logic        old_sign;
  logic [3:0]  old_magnitude;
  logic [4:0]  old_message;
  logic [4:0]  r_old;

  assign old_state = old_states[15*old_group +: 15];
  assign old_sign = old_sign_bits[old_group];
  assign old_magnitude = normalize(old_state[13:8] == old_position ? old_state[7:4] : old_state[3:0]);

  always_comb begin
    if (old_zero) begin
      old_message = 5'd0;
    end else if (old_state[14] ^ old_sign) begin
      old_message = 5'd0 - {1'b0, old_magnitude};
    end else begin
      old_message = {1'b0, old_magnitude};
    end
  end

  always_ff @(posedge clk) begin
    if (old_enable) begin
      r_old <= old_message;
    end
  end

  // saturating subtract, the newest row group at the top of q_rows
  logic signed [8:0] difference;
  logic [7:0]        q_next;
  logic [7:0]        q;

  assign difference = $signed({app[7], app}) - $signed({{4{r_old[4]}}, r_old});

  always_comb begin
    if (difference < -9'sd127) begin
      q_next = 8'h81;
    end else if (difference > 9'sd127) begin
      q_next = 8'h7f;
    end else begin
      q_next = difference[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (q_enable) begin
      q_rows <= {q_next, q_rows[8*GROUPS-1:8]};
    end
  end

  assign q = q_rows[8*GROUPS-1 -: 8];

  // min tracker, the rows of the lane in a ring of registers that turns on
  // every update
  logic [14:0] track_ring [GROUPS];
  logic [14:0] track_base;

  // min(|q|, 15) without a full negation: q never reaches -128
  logic        q_large;
  logic [3:0]  magnitude;

  assign q_large = q[7] ? q[6:4] != 3'b111 || q[3:0] == 4'd0 : q[6:4] != 3'd0;
  assign magnitude = q_large ? 4'd15 : q[7] ? 4'd0 - q[3:0] : q[3:0];

  assign track_base = track_first ? {1'b0, 6'd0, 4'd15, 4'd15} : track_ring[GROUPS-1];

  always_comb begin
    track_next = track_base;
    track_next[14] = track_base[14] ^ q[7];
    if (magnitude < track_base[3:0]) begin
      track_next[3:0] = magnitude;
      track_next[7:4] = track_base[3:0];
      track_next[13:8] = track_position;
    end else if (magnitude < track_base[7:4]) begin
      track_next[7:4] = magnitude;
    end
  end

  always_ff @(posedge clk) begin
    if (track_enable) begin
      track_ring[0] <= track_next;
      for (int group = 1; group < GROUPS; group++) begin
        track_ring[group] <= track_ring[group-1];
      end
    end
  end

endmodule

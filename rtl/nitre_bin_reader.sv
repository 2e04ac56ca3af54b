module nitre_bin_reader (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         start,
  input  logic [1:0]   start_level,
  input  logic         stall,

  output logic         read,
  output logic [7:0]   read_address,
  input  logic [127:0] read_data,

  output logic         token,
  output logic [7:0]   token_column,
  output logic         token_arriving,

  output logic         column_valid,
  output logic [7:0]   column_index,
  output logic [191:0] column_bins,

  output logic         counting,
  output logic         busy
);

  // a column pair takes one step per plane, and two at level 0, where the
  // second step only hands over the odd column. the even column follows the
  // pair's last read and the odd one the step after, which at levels 1 and 2
  // is the next pair's first step, or one extra step after the last pair.
  localparam logic [6:0] TAIL_PAIR = 7'd72;

  typedef struct packed {
    logic       read;
    logic [1:0] plane;
    logic [7:0] address;
    logic       token;
    logic       even;
    logic [7:0] column;
  } step_t;

  function automatic step_t step_of(input logic [6:0] pair, input logic [1:0] phase, input logic [1:0] level);
    step_t step;
    logic  tail;
    logic  even;
    logic  odd;

    tail = pair == TAIL_PAIR;
    even = !tail && phase == level;
    odd = (level == 2'd0) ? phase == 2'd1 : (phase == 2'd0 && pair != 7'd0);
    step.read = !tail && (level != 2'd0 || phase == 2'd0);
    step.plane = phase;
    step.address = ((phase == 2'd2) ? 8'd144 : (phase == 2'd1) ? 8'd72 : 8'd0) + {1'b0, pair};
    step.token = even || odd;
    step.even = even;
    if (even) begin
      step.column = {pair, 1'b0};
    end else if (level == 2'd0) begin
      step.column = {pair, 1'b1};
    end else begin
      step.column = {pair - 7'd1, 1'b1};
    end
    return step;
  endfunction

  // step sequence
  logic       active;
  logic [1:0] level;
  logic [6:0] pair;
  logic [1:0] phase;
  logic [1:0] last_phase;
  logic [6:0] next_pair;
  logic [1:0] next_phase;
  logic       finished;
  step_t      current;
  step_t      previous;

  assign last_phase = (level == 2'd2) ? 2'd2 : 2'd1;
  assign next_phase = (phase == last_phase) ? 2'd0 : phase + 2'd1;
  assign next_pair = (phase == last_phase) ? pair + 7'd1 : pair;
  assign finished = (level == 2'd0) ? (pair == TAIL_PAIR - 7'd1 && phase == 2'd1) : pair == TAIL_PAIR;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      level <= 2'd0;
      pair <= 7'd0;
      phase <= 2'd0;
    end else if (start) begin
      active <= 1'b1;
      level <= start_level;
      pair <= 7'd0;
      phase <= 2'd0;
    end else if (active && !stall) begin
      active <= !finished;
      pair <= next_pair;
      phase <= next_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current <= '0;
    end else if (start) begin
      current <= step_of(7'd0, 2'd0, start_level);
    end else if (!stall) begin
      current <= (active && !finished) ? step_of(next_pair, next_phase, level) : '0;
    end
  end

  // the step whose read data is on the bus; it is presented again while
  // stalled because the macro output is lost after the cycle it appears in
  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= '0;
    end else if (!stall) begin
      previous <= current;
    end
  end

  assign read = stall ? previous.read : current.read;
  assign read_address = stall ? previous.address : current.address;
  assign token = stall ? previous.token : current.token;
  assign token_column = stall ? previous.column : current.column;
  assign token_arriving = previous.token;
  assign counting = active && pair != TAIL_PAIR;

  // captured planes
  logic         capture_clk;
  logic         capture;
  logic [127:0] plane0;
  logic [127:0] plane1;
  logic [127:0] plane2;
  logic [63:0]  odd_plane0;
  logic         column_even;

  assign capture = !stall && (previous.read || (column_valid && column_even));

  nitre_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!stall && previous.read) begin
      case (previous.plane)
        2'd0: plane0 <= read_data;
        2'd1: plane1 <= read_data;
        default: plane2 <= read_data;
      endcase
    end
    // the next pair's plane 0 lands in the cycle of the even column
    if (!stall && column_valid && column_even) begin
      odd_plane0 <= plane0[127:64];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      column_valid <= 1'b0;
    end else if (!stall) begin
      column_valid <= previous.token;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      column_even <= previous.even;
      column_index <= previous.column;
    end
  end

  // column bins, planes above the level read as 0
  logic [63:0] bin0;
  logic [63:0] bin1;
  logic [63:0] bin2;

  assign bin0 = column_even ? plane0[63:0] : odd_plane0;
  assign bin1 = (level == 2'd0) ? 64'd0 : column_even ? plane1[63:0] : plane1[127:64];
  assign bin2 = (level != 2'd2) ? 64'd0 : column_even ? plane2[63:0] : plane2[127:64];
  assign column_bins = {bin2, bin1, bin0};

  assign busy = active || previous.token || column_valid;

  a_start_idle: assert property (@(posedge clk) disable iff (rst)
    !start || !busy);
  a_level_legal: assert property (@(posedge clk) disable iff (rst)
    !start || start_level != 2'd3);

endmodule

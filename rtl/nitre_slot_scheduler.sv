module nitre_slot_scheduler (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         plane_done,
  input  logic         plane_slot,
  input  logic [1:0]   plane_index,
  input  logic [11:0]  plane_tag,
  input  logic [1:0]   plane_page,

  input  logic [279:0] table_entries,
  input  logic [17:0]  iteration_limits,
  input  logic [1:0]   highest_level,
  input  logic         reestimate_enable,

  output logic [1:0]   slot_free,
  output logic [1:0]   slot_waiting,
  output logic [23:0]  slot_tag,
  output logic [3:0]   slot_page,
  output logic [3:0]   slot_level,
  output logic [77:0]  slot_result,
  output logic [1:0]   slot_reestimate,

  output logic         core_start,
  output logic [5:0]   core_iter_limit,
  input  logic         core_busy,
  input  logic         core_done,
  input  logic         core_converged,
  input  logic [5:0]   core_iterations,
  input  logic [11:0]  core_iteration_cycles,
  input  logic [7:0]   core_layer_loop_cycles,
  output logic         escalate_release,

  output logic         init_start,
  output logic         init_slot,
  output logic [1:0]   init_level,
  output logic [69:0]  init_table,
  input  logic         init_busy,
  input  logic [11:0]  init_cycles,

  output logic         finish_valid,
  output logic         finish_slot,
  input  logic         finish_take,
  input  logic         finish_free,
  input  logic         finish_reading,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [15:0]  req_word
);

  typedef enum logic [2:0] {
    FREE,
    READY,
    DECODE,
    REQUEST,
    WAIT,
    DONE,
    FINISH
  } slot_state_t;

  slot_state_t state [2];
  logic [1:0]  level [2];
  logic [11:0] tag [2];
  logic [1:0]  page [2];
  logic [69:0] copy_table [2];
  logic [17:0] copy_limits [2];
  logic [1:0]  copy_highest [2];

  logic        decoder_active;
  logic        active_slot;
  logic        finishing_slot;
  logic        request_slot;

  // next decode
  logic [1:0] ready;
  logic       start_now;
  logic       start_pick;

  assign ready[0] = state[0] == READY;
  assign ready[1] = state[1] == READY;
  assign start_now = !decoder_active && !core_busy && !init_busy && |ready;
  assign start_pick = !ready[0];

  // attempt end
  logic escalate;

  assign escalate = !core_converged && level[active_slot] < copy_highest[active_slot];

  // soft-read requests
  logic [1:0] request_pending;
  logic       request_load;
  logic       request_pick;

  for (genvar s = 0; s < 2; s++) begin : g_pending
    assign request_pending[s] = state[s] == REQUEST && !(req_valid && request_slot == s);
  end

  assign request_load = !req_valid && |request_pending;
  assign request_pick = !request_pending[0];

  // finish hand-over
  assign finish_valid = state[0] == DONE || state[1] == DONE;
  assign finish_slot = state[0] != DONE;

  // per-slot state
  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic        hard_done;
    logic        soft_done;
    logic        started;
    logic        ended;
    logic        requested;
    logic        taken;
    logic        freed;
    logic        copy_clk;
    logic        result_clk;
    slot_state_t state_q;
    logic [1:0]  level_q;
    logic [11:0] tag_q;
    logic [1:0]  page_q;
    logic [69:0] table_q;
    logic [17:0] limits_q;
    logic [1:0]  highest_q;
    logic        reestimate_q;
    logic [38:0] result_q;

    assign hard_done = plane_done && plane_slot == s && plane_index == 2'd0;
    assign soft_done = plane_done && plane_slot == s && plane_index != 2'd0;
    assign started = start_now && start_pick == s;
    assign ended = core_done && active_slot == s;
    assign requested = req_valid && req_ready && request_slot == s;
    assign taken = finish_take && finish_slot == s;
    assign freed = finish_free && finishing_slot == s;

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q <= FREE;
        level_q <= 2'd0;
      end else begin
        if (hard_done) begin
          state_q <= READY;
          level_q <= 2'd0;
        end
        if (soft_done) begin
          state_q <= READY;
        end
        if (started) begin
          state_q <= DECODE;
        end
        if (ended) begin
          state_q <= escalate ? REQUEST : DONE;
          if (escalate) begin
            level_q <= level_q + 2'd1;
          end
        end
        if (requested) begin
          state_q <= WAIT;
        end
        if (taken) begin
          state_q <= FINISH;
        end
        if (freed) begin
          state_q <= FREE;
        end
      end
    end

    // copy of the master registers, taken when the hard plane is complete
    nitre_clock_gate u_copy_gate (
      .clk     (clk),
      .enable  (hard_done),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      tag_q <= plane_tag;
      page_q <= plane_page;
      table_q <= table_entries[70 * plane_page +: 70];
      limits_q <= iteration_limits;
      highest_q <= highest_level;
      reestimate_q <= reestimate_enable;
    end

    // results of the last attempt
    nitre_clock_gate u_result_gate (
      .clk     (clk),
      .enable  (ended),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_q <= {core_layer_loop_cycles, core_iteration_cycles, init_cycles, core_converged, core_iterations};
    end

    assign state[s] = state_q;
    assign level[s] = level_q;
    assign tag[s] = tag_q;
    assign page[s] = page_q;
    assign copy_table[s] = table_q;
    assign copy_limits[s] = limits_q;
    assign copy_highest[s] = highest_q;

    assign slot_free[s] = state_q == FREE;
    assign slot_waiting[s] = state_q == WAIT;
    assign slot_tag[12 * s +: 12] = tag_q;
    assign slot_page[2 * s +: 2] = page_q;
    assign slot_level[2 * s +: 2] = level_q;
    assign slot_result[39 * s +: 39] = result_q;
    assign slot_reestimate[s] = reestimate_q;
  end

  // decoder and finish slot
  always_ff @(posedge clk) begin
    if (rst) begin
      decoder_active <= 1'b0;
      active_slot <= 1'b0;
      finishing_slot <= 1'b0;
      core_start <= 1'b0;
      init_start <= 1'b0;
      escalate_release <= 1'b0;
    end else begin
      core_start <= start_now;
      init_start <= start_now;
      escalate_release <= core_done && escalate;
      if (start_now) begin
        decoder_active <= 1'b1;
        active_slot <= start_pick;
      end else if (core_done) begin
        decoder_active <= 1'b0;
      end
      if (finish_take) begin
        finishing_slot <= finish_slot;
      end
    end
  end

  logic [17:0] start_limits;
  logic [1:0]  start_level;

  assign start_limits = copy_limits[start_pick];
  assign start_level = level[start_pick];

  always_ff @(posedge clk) begin
    if (start_now) begin
      core_iter_limit <= (start_level == 2'd2) ? start_limits[17:12] : (start_level == 2'd1) ? start_limits[11:6] : start_limits[5:0];
      init_slot <= start_pick;
      init_level <= start_level;
    end
  end

  assign init_table = copy_table[init_slot];

  // request port
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      request_slot <= 1'b0;
    end else if (req_valid && req_ready) begin
      req_valid <= 1'b0;
    end else if (request_load) begin
      req_valid <= 1'b1;
      request_slot <= request_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      req_word <= {level[request_pick], page[request_pick], tag[request_pick]};
    end
  end

  // checks
  for (genvar s = 0; s < 2; s++) begin : g_check
    a_state_legal: assert property (@(posedge clk) disable iff (rst)
      state[s] inside {FREE, READY, DECODE, REQUEST, WAIT, DONE, FINISH});
    a_hard_plane_free: assert property (@(posedge clk) disable iff (rst)
      !(plane_done && plane_slot == s && plane_index == 2'd0) || state[s] == FREE);
    a_soft_plane_waited: assert property (@(posedge clk) disable iff (rst)
      !(plane_done && plane_slot == s && plane_index != 2'd0) || (state[s] == WAIT && level[s] == plane_index));
    a_decode_is_active: assert property (@(posedge clk) disable iff (rst)
      state[s] != DECODE || (decoder_active && active_slot == s));
    a_level_legal: assert property (@(posedge clk) disable iff (rst)
      level[s] != 2'd3);
  end

  // a slot can only become ready while the decoder serves the other one, so
  // the two never wait together and decodes follow plane completion
  a_one_ready: assert property (@(posedge clk) disable iff (rst)
    !(ready[0] && ready[1]));
  a_one_done: assert property (@(posedge clk) disable iff (rst)
    !(state[0] == DONE && state[1] == DONE));
  a_done_while_active: assert property (@(posedge clk) disable iff (rst)
    !core_done || (decoder_active && state[active_slot] == DECODE && !init_busy));
  a_init_on_decode: assert property (@(posedge clk) disable iff (rst)
    !init_busy || state[init_slot] == DECODE);
  a_finish_on_finishing: assert property (@(posedge clk) disable iff (rst)
    !finish_reading || state[finishing_slot] == FINISH);
  a_take_done: assert property (@(posedge clk) disable iff (rst)
    !finish_take || finish_valid);
  a_free_finishing: assert property (@(posedge clk) disable iff (rst)
    !finish_free || state[finishing_slot] == FINISH);
  // an attempt can only end after the previous finish pass released the decided
  // data, so an escalation never releases it under a running finish pass
  a_done_after_release: assert property (@(posedge clk) disable iff (rst)
    !core_done || !finish_reading);

endmodule

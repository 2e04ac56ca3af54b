module nitre_layer_sequencer
  import nitre_code_pkg::*;
#(
  parameter int LANES = 32,
  localparam int GROUPS = 64 / LANES,
  localparam int GROUP_BITS = GROUPS > 2 ? 2 : 1
) (
  input  logic        clk,
  input  logic        rst,

  // attempt
  input  logic        start,
  input  logic [5:0]  iter_limit,
  input  logic        fin_release,
  output logic        busy,
  output logic        done,
  output logic        converged,
  output logic [5:0]  iterations,
  output logic [11:0] iteration_cycles,
  output logic [7:0]  layer_loop_cycles,

  // initialization columns
  input  logic        init_valid,
  input  logic [7:0]  init_column,
  output logic        init_load,

  // memory ports
  output logic        app_ce,
  output logic        app_we,
  output logic [7:0]  app_addr,
  output logic        lb_ce,
  output logic        lb_we,
  output logic [5:0]  lb_addr,
  output logic        sign_ce,
  output logic        sign_we,
  output logic [7:0]  sign_addr,
  output logic        cns_ce,
  output logic        cns_we,
  output logic [5:0]  cns_addr,
  output logic [1:0]  cns_word,
  output logic        dec_ce,
  output logic        dec_we,
  output logic [7:0]  dec_addr,

  // read pass
  output logic        app_load,
  output logic        lane_load,
  output logic [5:0]  rotate_shift,
  output logic        old_enable,
  output logic [GROUP_BITS-1:0] old_group,
  output logic [5:0]  old_position,
  output logic        old_zero,
  output logic        old_sign_load,
  output logic [1:0]  old_sign_slot,
  output logic        q_enable,
  output logic        track_enable,
  output logic        track_first,
  output logic [5:0]  track_position,
  output logic        new_sign_load,
  output logic [1:0]  new_sign_slot,
  output logic        stage_load,
  output logic [3:0]  old_load,
  output logic [GROUPS-1:0] final_load,

  // write pass
  output logic        wq_load,
  output logic        new_enable,
  output logic [5:0]  new_position,
  output logic        sum_load,
  output logic        old_decision_load,
  output logic        writeback_load,
  output logic [5:0]  return_shift,
  output logic        writeback_iteration_one,

  // syndrome
  output logic        syndrome_clear,
  output logic        syndrome_lookup,
  output logic [7:0]  syndrome_column,
  output logic        syndrome_apply,
  input  logic        parity_zero
);

  localparam int DEGREE = LAYER_DEGREE;
  localparam int LAST = LAYER_DEGREE - 1;

  // a circulant takes GROUPS cycles in each pass; reads are decided in the
  // last cycle of a slot and write-backs in its second, which puts the reads
  // and writes of every memory in different cycles of the slot
  localparam int READ_DECISION = GROUPS - 1;
  localparam int WRITE_DECISION = 1;

  // write order tables
  function automatic logic [8*NUM_CIRCULANTS-1:0] write_column_table();
    logic [8*NUM_CIRCULANTS-1:0] table_bits;
    for (int index = 0; index < NUM_CIRCULANTS; index++) begin
      int base;
      int position;
      base = index - index % DEGREE;
      position = int'(WRITE_POSITION[6*index +: 6]);
      table_bits[8*index +: 8] = READ_COLUMN[8*(base+position) +: 8];
    end
    return table_bits;
  endfunction

  function automatic logic [6*NUM_CIRCULANTS-1:0] write_return_table();
    logic [6*NUM_CIRCULANTS-1:0] table_bits;
    for (int index = 0; index < NUM_CIRCULANTS; index++) begin
      int base;
      int position;
      base = index - index % DEGREE;
      position = int'(WRITE_POSITION[6*index +: 6]);
      table_bits[6*index +: 6] = 6'd0 - READ_SHIFT[6*(base+position) +: 6];
    end
    return table_bits;
  endfunction

  localparam logic [8*NUM_CIRCULANTS-1:0] WRITE_COLUMN = write_column_table();
  localparam logic [6*NUM_CIRCULANTS-1:0] WRITE_RETURN = write_return_table();

  // attempt state
  logic       running;
  logic       done_next;
  logic       fin_hold;
  logic [5:0] limit;
  logic [GROUP_BITS-1:0] phase;
  logic       begin_attempt;

  assign begin_attempt = start && !busy;
  assign running = busy && !done;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  // initialization
  logic       init_stage;
  logic [7:0] init_count;
  logic       init_received;

  assign init_load = init_stage;
  assign init_received = init_count == 8'(NUM_COLUMNS);

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      init_stage <= 1'b0;
    end else begin
      init_stage <= init_valid;
    end
  end

  // read descriptor
  logic [3:0] read_layer;
  logic [5:0] read_position;
  logic [5:0] read_iteration;
  logic [9:0] read_index;
  logic       reads_done;
  logic [7:0] read_column;
  logic [5:0] read_shift;

  always_ff @(posedge clk) begin
    read_column <= READ_COLUMN[8*read_index +: 8];
    read_shift <= READ_SHIFT[6*read_index +: 6];
  end

  // write descriptor
  logic [3:0] write_layer;
  logic [5:0] write_count;
  logic [5:0] write_iteration;
  logic [9:0] write_index;
  logic [5:0] write_position;
  logic [7:0] write_column;
  logic [5:0] write_return;

  always_ff @(posedge clk) begin
    write_position <= WRITE_POSITION[6*write_index +: 6];
    write_column <= WRITE_COLUMN[8*write_index +: 8];
    write_return <= WRITE_RETURN[6*write_index +: 6];
  end

  // scoreboard, free list and entry map
  logic [NUM_COLUMNS-1:0] pending;
  logic [63:0]            free_entries;
  logic [5:0]             free_first;
  logic                   free_any;
  logic [5:0]             entry_map [2][DEGREE];
  logic [1:0]             layers_unwritten;
  logic                   write_start_ready;

  always_ff @(posedge clk) begin
    free_first <= 6'd0;
    for (int entry = 63; entry >= 0; entry--) begin
      if (free_entries[entry]) begin
        free_first <= 6'(entry);
      end
    end
    free_any <= free_entries != 64'd0;
  end

  // commit stage, shared by initialization and write-back
  logic       commit_valid;
  logic       commit_writeback;
  logic [7:0] commit_column;
  logic       commit_first;
  logic       commit_iteration_first;
  logic       commit_arms;
  logic       commit_final;
  logic [5:0] commit_iteration;
  logic       apply;

  assign apply = commit_valid && running;

  // read issue, decided in the cycle before the read
  logic column_pending;
  logic last_read_allowed;
  logic read_go;

  assign column_pending = pending[read_column]
      && !(apply && commit_column == read_column);
  assign last_read_allowed = read_position != 6'(LAST)
      || layers_unwritten == 2'd0
      || (layers_unwritten == 2'd1 && write_count >= 6'(LAST - 1));
  // layer 0 starts once the last column has arrived, so that only the
  // trailing app writes of initialization overlap it; it also waits for the
  // finish pass to release the decided data, which holds the first decision
  // write without stretching a measured iteration or layer loop
  assign read_go = running && phase == GROUP_BITS'(READ_DECISION) && init_received && !fin_hold
      && !reads_done && !column_pending && free_any && last_read_allowed && !init_stage;

  // write issue
  logic       write_go;
  logic [5:0] write_entry;

  assign write_entry = entry_map[write_layer[0]][write_position];
  assign write_go = running && phase == GROUP_BITS'(WRITE_DECISION)
      && layers_unwritten != 2'd0 && (write_count != 6'd0 || write_start_ready);

  // read pipeline, stage n holds the circulant read n cycles ago; requests
  // leave from the stage before the access, so the layer buffer is written
  // GROUPS + 3 cycles after the read, the edge-sign word GROUPS + 5 and the
  // layer's check-node state GROUPS + 4 to GROUPS + 7
  localparam int READ_STAGES = GROUPS + 5;
  localparam int LAST_STAGES = GROUPS + 7;
  localparam int BUFFER_STAGE = GROUPS + 2;
  localparam int SIGN_STAGE = GROUPS + 4;
  localparam int STATE_STAGE = GROUPS + 3;

  logic [READ_STAGES-1:0] read_valid;
  logic [LAST_STAGES-1:0] read_last;
  logic [5:0] read_stage_position [READ_STAGES];
  logic [3:0] read_stage_layer [LAST_STAGES];
  logic [5:0] read_stage_shift [GROUPS+1];
  logic [5:0] read_stage_entry [BUFFER_STAGE+1];
  logic       read_stage_zero [GROUPS+1];
  logic       read_stage_parity;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      read_valid <= '0;
      read_last <= '0;
    end else begin
      read_valid <= {read_valid[READ_STAGES-2:0], read_go};
      read_last <= {read_last[LAST_STAGES-2:0], read_go && read_position == 6'(LAST)};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_position[0] <= read_position;
    read_stage_layer[0] <= read_layer;
    read_stage_shift[0] <= read_shift;
    read_stage_entry[0] <= free_first;
    read_stage_zero[0] <= read_iteration == 6'd1;
    read_stage_parity <= read_iteration[0];
    for (int stage = 1; stage < READ_STAGES; stage++) begin
      read_stage_position[stage] <= read_stage_position[stage-1];
    end
    for (int stage = 1; stage < LAST_STAGES; stage++) begin
      read_stage_layer[stage] <= read_stage_layer[stage-1];
    end
    for (int stage = 1; stage <= GROUPS; stage++) begin
      read_stage_shift[stage] <= read_stage_shift[stage-1];
    end
    for (int stage = 1; stage <= BUFFER_STAGE; stage++) begin
      read_stage_entry[stage] <= read_stage_entry[stage-1];
    end
    for (int stage = 1; stage <= GROUPS; stage++) begin
      read_stage_zero[stage] <= read_stage_zero[stage-1];
    end
  end

  // lane controls, registered from the stage before so that they leave
  // flops ahead of their fanout
  logic [5:0]       shift_next;
  logic             old_next;
  logic [GROUP_BITS-1:0] old_group_next;
  logic [5:0]       old_position_next;
  logic             old_zero_next;
  logic             q_next;
  logic             track_next;
  logic [5:0]       track_position_next;

  always_comb begin
    shift_next = read_stage_shift[1];
    old_next = 1'b0;
    old_group_next = '0;
    old_position_next = read_stage_position[1];
    old_zero_next = read_stage_zero[1];
    q_next = 1'b0;
    track_next = 1'b0;
    track_position_next = read_stage_position[2];
    for (int group = 0; group < GROUPS; group++) begin
      if (read_valid[1+group]) begin
        shift_next = read_stage_shift[1+group] + 6'(LANES * group);
        old_next = 1'b1;
        old_group_next = GROUP_BITS'(group);
        old_position_next = read_stage_position[1+group];
        old_zero_next = read_stage_zero[1+group];
      end
      if (read_valid[2+group]) begin
        q_next = 1'b1;
      end
      if (read_valid[3+group]) begin
        track_next = 1'b1;
        track_position_next = read_stage_position[3+group];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      app_load <= 1'b0;
      lane_load <= 1'b0;
      old_enable <= 1'b0;
      q_enable <= 1'b0;
      track_enable <= 1'b0;
      new_sign_load <= 1'b0;
    end else begin
      app_load <= read_valid[0];
      lane_load <= old_next;
      old_enable <= old_next;
      q_enable <= q_next;
      track_enable <= track_next;
      new_sign_load <= read_valid[BUFFER_STAGE];
    end
    rotate_shift <= shift_next;
    old_group <= old_group_next;
    old_position <= old_position_next;
    old_zero <= old_zero_next;
    track_position <= track_position_next;
    track_first <= track_position_next == 6'd0;
    new_sign_slot <= read_stage_position[BUFFER_STAGE][1:0];
  end

  assign old_sign_load = read_valid[1] && read_stage_position[1][1:0] == 2'd0;
  assign old_sign_slot = old_position[1:0];
  assign final_load = read_last[4 +: GROUPS];

  // each word of the next layer's check-node state is loaded in the cycle
  // after the lanes' last use of its rows; with 32 lanes words 0 and 1 are
  // due in the same cycle, so word 0 is read after position 32 and staged
  logic [3:0] state_read;

  if (GROUPS == 2) begin : g_state_two
    always_ff @(posedge clk) begin
      if (rst || !running) begin
        stage_load <= 1'b0;
      end else begin
        stage_load <= read_valid[1] && read_stage_position[1] == 6'(LAST - 1);
      end
    end

    assign state_read = {read_last[2:0], read_valid[0] && read_stage_position[0] == 6'(LAST - 1)};
    assign old_load = {read_last[4:2], read_last[2]};
  end else begin : g_state_four
    assign stage_load = 1'b0;
    assign state_read = read_last[3:0];
    assign old_load = read_last[5:2];
  end

  // write pipeline
  localparam int WRITE_STAGES = 5;

  logic [WRITE_STAGES-1:0] write_valid;
  logic [5:0] write_stage_position [3];
  logic [7:0] write_stage_column [WRITE_STAGES];
  logic [5:0] write_stage_return [WRITE_STAGES];
  logic       write_stage_zero [WRITE_STAGES];
  logic       write_stage_first [WRITE_STAGES];
  logic       write_stage_iteration_first [WRITE_STAGES];
  logic       write_stage_layer_last [WRITE_STAGES];
  logic [5:0] write_stage_iteration [WRITE_STAGES];

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      write_valid <= '0;
    end else begin
      write_valid <= {write_valid[WRITE_STAGES-2:0], write_go};
    end
  end

  always_ff @(posedge clk) begin
    write_stage_position[0] <= write_position;
    write_stage_column[0] <= write_column;
    write_stage_return[0] <= write_return;
    write_stage_zero[0] <= write_iteration == 6'd1;
    write_stage_first[0] <= write_count == 6'd0;
    write_stage_iteration_first[0] <= write_count == 6'd0 && write_layer == 4'd0;
    write_stage_layer_last[0] <= write_count == 6'(LAST) && write_layer == 4'(NUM_LAYERS - 1);
    write_stage_iteration[0] <= write_iteration;
    for (int stage = 1; stage < 3; stage++) begin
      write_stage_position[stage] <= write_stage_position[stage-1];
    end
    for (int stage = 1; stage < WRITE_STAGES; stage++) begin
      write_stage_column[stage] <= write_stage_column[stage-1];
      write_stage_return[stage] <= write_stage_return[stage-1];
      write_stage_zero[stage] <= write_stage_zero[stage-1];
      write_stage_first[stage] <= write_stage_first[stage-1];
      write_stage_iteration_first[stage] <= write_stage_iteration_first[stage-1];
      write_stage_layer_last[stage] <= write_stage_layer_last[stage-1];
      write_stage_iteration[stage] <= write_stage_iteration[stage-1];
    end
  end

  assign wq_load = write_valid[1];
  assign new_enable = write_valid[2];
  assign new_position = write_stage_position[2];
  assign sum_load = write_valid[3];
  assign old_decision_load = write_valid[3] && !write_stage_zero[3];
  assign writeback_load = write_valid[4];
  assign return_shift = write_stage_return[4];
  assign writeback_iteration_one = write_stage_zero[4];

  // commit stage
  logic commit_next;

  assign commit_next = write_valid[4] || init_stage;
  assign syndrome_lookup = commit_next;

  // the column of the next commit has its own register, so that the
  // syndrome's column table sees no select in front of it
  always_ff @(posedge clk) begin
    syndrome_column <= write_valid[3] ? write_stage_column[3] : init_column;
  end
  assign syndrome_apply = apply;
  assign syndrome_clear = begin_attempt;

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= commit_next;
    end
    commit_writeback <= write_valid[4];
    commit_column <= syndrome_column;
    commit_first <= write_valid[4] && write_stage_first[4];
    commit_iteration_first <= write_valid[4] && write_stage_iteration_first[4];
    commit_arms <= write_valid[4] && write_stage_layer_last[4] && write_stage_zero[4];
    commit_final <= write_valid[4] && write_stage_layer_last[4] && write_stage_iteration[4] == limit;
    commit_iteration <= write_stage_iteration[4];
  end

  // read and write counters
  always_ff @(posedge clk) begin
    if (rst) begin
      read_layer <= 4'd0;
      read_position <= 6'd0;
      read_iteration <= 6'd1;
      read_index <= 10'd0;
      reads_done <= 1'b0;
    end else if (begin_attempt) begin
      read_layer <= 4'd0;
      read_position <= 6'd0;
      read_iteration <= 6'd1;
      read_index <= 10'd0;
      reads_done <= 1'b0;
    end else if (read_go) begin
      if (read_position == 6'(LAST)) begin
        read_position <= 6'd0;
        read_layer <= read_layer + 4'd1;
        if (read_layer == 4'(NUM_LAYERS - 1)) begin
          read_index <= 10'd0;
          read_iteration <= read_iteration + 6'd1;
          reads_done <= read_iteration == limit;
        end else begin
          read_index <= read_index + 10'd1;
        end
      end else begin
        read_position <= read_position + 6'd1;
        read_index <= read_index + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_layer <= 4'd0;
      write_count <= 6'd0;
      write_iteration <= 6'd1;
      write_index <= 10'd0;
    end else if (begin_attempt) begin
      write_layer <= 4'd0;
      write_count <= 6'd0;
      write_iteration <= 6'd1;
      write_index <= 10'd0;
    end else if (write_go) begin
      if (write_count == 6'(LAST)) begin
        write_count <= 6'd0;
        write_layer <= write_layer + 4'd1;
        if (write_layer == 4'(NUM_LAYERS - 1)) begin
          write_index <= 10'd0;
          write_iteration <= write_iteration + 6'd1;
        end else begin
          write_index <= write_index + 10'd1;
        end
      end else begin
        write_count <= write_count + 6'd1;
        write_index <= write_index + 10'd1;
      end
    end
  end

  // scoreboard and free list
  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      free_entries <= '1;
      layers_unwritten <= 2'd0;
      write_start_ready <= 1'b0;
    end else if (begin_attempt) begin
      pending <= '1;
      free_entries <= '1;
      layers_unwritten <= 2'd0;
      write_start_ready <= 1'b0;
    end else begin
      if (apply) begin
        pending[commit_column] <= 1'b0;
      end
      if (read_go) begin
        pending[read_column] <= 1'b1;
        free_entries[free_first] <= 1'b0;
      end
      if (write_go) begin
        free_entries[write_entry] <= 1'b1;
      end
      if (read_go && read_position == 6'(LAST) && !(write_go && write_count == 6'(LAST))) begin
        layers_unwritten <= layers_unwritten + 2'd1;
      end else if (!(read_go && read_position == 6'(LAST)) && write_go && write_count == 6'(LAST)) begin
        layers_unwritten <= layers_unwritten - 2'd1;
      end
      // the first write-back may read the layer buffer GROUPS + 2 cycles
      // after the layer's last read, when the final minima are two cycles
      // from complete
      if (read_last[GROUPS]) begin
        write_start_ready <= 1'b1;
      end else if (write_go && write_count == 6'd0) begin
        write_start_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      entry_map[read_layer[0]][read_position] <= free_first;
    end
  end

  // memory requests, registered one cycle ahead of the access
  logic       app_ce_request;
  logic       app_we_request;
  logic       lb_ce_request;
  logic       lb_we_request;
  logic       sign_ce_request;
  logic       sign_we_request;
  logic       cns_ce_request;
  logic       cns_we_request;
  logic       dec_ce_request;
  logic       dec_we_request;
  logic [7:0] read_sign_word;
  logic [7:0] write_sign_word;
  logic       sign_write_due;

  assign read_sign_word = {read_layer, 3'd0} + {4'd0, read_layer} + {4'd0, read_position[5:2]};
  assign write_sign_word = {read_stage_layer[SIGN_STAGE], 3'd0} + {4'd0, read_stage_layer[SIGN_STAGE]}
      + {4'd0, read_stage_position[SIGN_STAGE][5:2]};
  assign sign_write_due = read_valid[SIGN_STAGE]
      && (read_stage_position[SIGN_STAGE][1:0] == 2'd3 || read_last[SIGN_STAGE]);

  always_ff @(posedge clk) begin
    if (rst || !running) begin
      app_ce_request <= 1'b0;
      app_we_request <= 1'b0;
      lb_ce_request <= 1'b0;
      lb_we_request <= 1'b0;
      sign_ce_request <= 1'b0;
      sign_we_request <= 1'b0;
      cns_ce_request <= 1'b0;
      cns_we_request <= 1'b0;
      dec_ce_request <= 1'b0;
      dec_we_request <= 1'b0;
    end else begin
      app_ce_request <= commit_next || read_go;
      app_we_request <= commit_next;
      lb_ce_request <= read_valid[BUFFER_STAGE] || write_go;
      lb_we_request <= read_valid[BUFFER_STAGE];
      sign_ce_request <= sign_write_due || (read_go && read_position[1:0] == 2'd0);
      sign_we_request <= sign_write_due;
      cns_ce_request <= |state_read || |read_last[STATE_STAGE +: 4];
      cns_we_request <= |read_last[STATE_STAGE +: 4];
      dec_ce_request <= (write_valid[1] && !write_stage_zero[1]) || write_valid[4];
      dec_we_request <= write_valid[4];
    end
  end

  always_ff @(posedge clk) begin
    app_addr <= commit_next ? syndrome_column : read_column;
    lb_addr <= read_valid[BUFFER_STAGE] ? read_stage_entry[BUFFER_STAGE] : write_entry;
    sign_addr <= sign_write_due ? write_sign_word : read_sign_word;
    cns_addr <= {read_stage_layer[0] + 4'd1, 2'd0};
    cns_word <= 2'd0;
    for (int word = 0; word < 4; word++) begin
      if (state_read[word]) begin
        cns_addr <= {read_stage_layer[GROUPS == 2 && word > 0 ? word - 1 : word] + 4'd1, 2'(word)};
      end
      if (read_last[STATE_STAGE+word]) begin
        cns_addr <= {read_stage_layer[STATE_STAGE+word], 2'(word)};
        cns_word <= 2'(word);
      end
    end
    dec_addr <= write_valid[4] ? write_stage_column[4] : write_stage_column[1];
  end

  // a write after the stop never reaches the memories
  assign app_ce = app_ce_request && running;
  assign app_we = app_we_request;
  assign lb_ce = lb_ce_request && running;
  assign lb_we = lb_we_request;
  assign sign_ce = sign_ce_request && running;
  assign sign_we = sign_we_request;
  assign cns_ce = cns_ce_request && running;
  assign cns_we = cns_we_request;
  assign dec_ce = dec_ce_request && running;
  assign dec_we = dec_we_request;

  // stop
  logic       armed;
  logic       final_seen;
  logic [5:0] last_iteration;

  assign done_next = running && ((armed && parity_zero) || final_seen);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      fin_hold <= 1'b0;
      armed <= 1'b0;
      final_seen <= 1'b0;
      limit <= 6'd1;
      last_iteration <= 6'd0;
    end else begin
      done <= done_next;
      if (begin_attempt) begin
        busy <= 1'b1;
        limit <= iter_limit;
        armed <= 1'b0;
        final_seen <= 1'b0;
      end else if (done) begin
        busy <= 1'b0;
      end
      if (done) begin
        fin_hold <= 1'b1;
      end else if (fin_release) begin
        fin_hold <= 1'b0;
      end
      if (apply && commit_writeback) begin
        last_iteration <= commit_iteration;
        armed <= armed || commit_arms;
        final_seen <= commit_final;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= 8'd0;
    end else if (begin_attempt) begin
      init_count <= 8'd0;
    end else if (running && init_valid) begin
      init_count <= init_count + 8'd1;
    end
  end

  // cycle counts
  logic [11:0] iteration_count [2];
  logic [11:0] iteration_snapshot;
  logic [11:0] iteration_longest;
  logic [11:0] iteration_last;
  logic [7:0]  loop_count;
  logic [7:0]  loop_longest;
  logic        iteration_begins;

  assign iteration_begins = read_valid[0] && read_stage_position[0] == 6'd0 && read_stage_layer[0] == 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      iteration_count[0] <= 12'd0;
      iteration_count[1] <= 12'd0;
      iteration_snapshot <= 12'd0;
      iteration_longest <= 12'd0;
      iteration_last <= 12'd0;
      loop_count <= 8'd0;
      loop_longest <= 8'd0;
    end else begin
      for (int parity = 0; parity < 2; parity++) begin
        if (iteration_begins && read_stage_parity == 1'(parity)) begin
          iteration_count[parity] <= 12'd1;
        end else if (iteration_count[parity] != 12'hfff) begin
          iteration_count[parity] <= iteration_count[parity] + 12'd1;
        end
      end
      if (iteration_begins) begin
        iteration_snapshot <= iteration_count[!read_stage_parity];
      end
      if (read_last[0]) begin
        loop_count <= 8'd1;
      end else if (loop_count != 8'hff) begin
        loop_count <= loop_count + 8'd1;
      end
      if (begin_attempt) begin
        iteration_longest <= 12'd0;
        loop_longest <= 8'd0;
      end else if (apply && commit_writeback) begin
        if (commit_iteration_first && commit_iteration != 6'd1
            && iteration_snapshot > iteration_longest) begin
          iteration_longest <= iteration_snapshot;
        end
        if (iteration_count[commit_iteration[0]] != 12'hfff) begin
          iteration_last <= iteration_count[commit_iteration[0]] + 12'd1;
        end else begin
          iteration_last <= 12'hfff;
        end
        if (commit_first && loop_count > loop_longest) begin
          loop_longest <= loop_count;
        end
      end
    end
  end

  // results
  always_ff @(posedge clk) begin
    if (rst) begin
      converged <= 1'b0;
      iterations <= 6'd0;
      iteration_cycles <= 12'd0;
      layer_loop_cycles <= 8'd0;
    end else if (done_next) begin
      converged <= parity_zero;
      iterations <= last_iteration;
      iteration_cycles <= iteration_last > iteration_longest ? iteration_last : iteration_longest;
      layer_loop_cycles <= loop_longest;
    end
  end

  // invariants
  logic read_column_clear;
  logic writeback_column_pending;
  logic freed_entry_free;
  logic first_write_position_last;
  logic sign_collision;
  logic dec_collision;
  logic stray_write;
  logic [7:0] cns_requests;

  assign read_column_clear = !column_pending;
  assign writeback_column_pending = pending[commit_column];
  assign freed_entry_free = free_entries[write_entry];
  assign first_write_position_last = write_count == 6'd0 && write_position == 6'(LAST);
  assign sign_collision = sign_write_due && read_go && read_position[1:0] == 2'd0;
  assign dec_collision = write_valid[1] && !write_stage_zero[1] && write_valid[4];
  assign stray_write = !running && ((app_ce && app_we) || (dec_ce && dec_we) || apply);
  assign cns_requests = {state_read, read_last[STATE_STAGE +: 4]};

  a_read_not_pending: assert property (@(posedge clk) disable iff (rst)
      !read_go || read_column_clear);
  a_writeback_pending: assert property (@(posedge clk) disable iff (rst)
      !(apply && commit_writeback) || writeback_column_pending);
  a_free_underflow: assert property (@(posedge clk) disable iff (rst)
      !read_go || free_entries != 64'd0);
  a_free_overflow: assert property (@(posedge clk) disable iff (rst)
      !write_go || !freed_entry_free);
  a_app_one_access: assert property (@(posedge clk) disable iff (rst)
      !(commit_next && read_go));
  a_lb_one_access: assert property (@(posedge clk) disable iff (rst)
      !(read_valid[BUFFER_STAGE] && write_go));
  a_sign_one_access: assert property (@(posedge clk) disable iff (rst)
      !sign_collision);
  a_cns_one_access: assert property (@(posedge clk) disable iff (rst)
      (cns_requests & (cns_requests - 8'd1)) == 8'd0);
  a_dec_one_access: assert property (@(posedge clk) disable iff (rst)
      !dec_collision);
  a_init_before_writeback: assert property (@(posedge clk) disable iff (rst)
      !(write_valid[4] && init_stage));
  a_no_write_after_stop: assert property (@(posedge clk) disable iff (rst)
      !stray_write);
  a_decisions_released: assert property (@(posedge clk) disable iff (rst)
      !(fin_hold && dec_ce && dec_we));
  a_start_when_idle: assert property (@(posedge clk) disable iff (rst)
      !(start && busy));
  a_limit_given: assert property (@(posedge clk) disable iff (rst)
      !(begin_attempt && iter_limit == 6'd0));
  a_one_layer_loop: assert property (@(posedge clk) disable iff (rst)
      !(read_last[GROUPS] && write_start_ready));
  a_first_write_after_buffer: assert property (@(posedge clk) disable iff (rst)
      !(write_go && first_write_position_last));

endmodule

module nitre_finish_pass (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         done_valid,
  input  logic         done_slot,
  output logic         take,
  output logic         free,
  output logic         reading,
  input  logic [23:0]  slot_tag,
  input  logic [3:0]   slot_page,
  input  logic [3:0]   slot_level,
  input  logic [77:0]  slot_result,
  input  logic [1:0]   slot_reestimate,

  output logic         bins_read,
  output logic         bins_slot,
  output logic [7:0]   bins_address,
  input  logic [127:0] bins_data,

  output logic         fin_read,
  output logic [7:0]   fin_column,
  input  logic [63:0]  fin_decisions,
  output logic         fin_release,

  output logic         update_valid,
  output logic [1:0]   update_page,
  output logic [1:0]   update_level,
  output logic [7:0]   update_mask,
  output logic [39:0]  update_values,

  input  logic         event_valid,
  input  logic [19:0]  event_fields,
  output logic         event_pop,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [64:0]  out_word
);

  localparam logic [7:0] LAST_DATA_COLUMN = 8'd127;
  localparam logic [7:0] LAST_COLUMN = 8'd143;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    COLUMNS,
    DRAIN,
    UPDATE,
    STATUS
  } state_t;

  state_t state;
  logic   stall;
  logic   last_column;
  logic   counter_busy;
  logic   update_busy;
  logic   statistics;

  // codeword being finished
  logic [11:0] tag;
  logic [1:0]  page;
  logic [1:0]  level;
  logic [38:0] result;
  logic        converged;

  assign tag = slot_tag[12 * bins_slot +: 12];
  assign page = slot_page[2 * bins_slot +: 2];
  assign level = slot_level[2 * bins_slot +: 2];
  assign result = slot_result[39 * bins_slot +: 39];
  assign converged = result[6];

  // hand-over and sequence
  assign take = state == IDLE && done_valid;
  assign free = state == STATUS && !stall;
  assign reading = state == SETUP || state == COLUMNS;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      bins_slot <= 1'b0;
      statistics <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (done_valid) begin
            state <= SETUP;
            bins_slot <= done_slot;
          end
        end
        SETUP: begin
          state <= COLUMNS;
          statistics <= converged && slot_reestimate[bins_slot];
        end
        COLUMNS: begin
          if (last_column) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!counter_busy) begin
            state <= statistics ? UPDATE : STATUS;
          end
        end
        UPDATE: begin
          if (!update_busy) begin
            state <= STATUS;
          end
        end
        default: begin
          if (!stall) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // decided data and read bins, one column a cycle
  logic         token_arriving;
  logic         column_valid;
  logic [7:0]   column_index;
  logic [191:0] column_bins;
  logic         column_taken;
  logic         decision_clk;
  logic         decision_load;
  logic [63:0]  decisions;

  nitre_bin_reader u_reader (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (state == SETUP),
    .start_level    (level),
    .stall          (stall),
    .read           (bins_read),
    .read_address   (bins_address),
    .read_data      (bins_data),
    .token          (fin_read),
    .token_column   (fin_column),
    .token_arriving (token_arriving),
    .column_valid   (column_valid),
    .column_index   (column_index),
    .column_bins    (column_bins),
    // verilator lint_off PINCONNECTEMPTY
    // the pass counts no steps and ends on its last column
    .counting       (),
    .busy           ()
    // verilator lint_on PINCONNECTEMPTY
  );

  assign decision_load = !stall && token_arriving;

  nitre_clock_gate u_decision_gate (
    .clk     (clk),
    .enable  (decision_load),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  always_ff @(posedge decision_clk) begin
    decisions <= fin_decisions;
  end

  assign column_taken = column_valid && !stall;
  assign last_column = column_taken && column_index == LAST_COLUMN;

  always_ff @(posedge clk) begin
    if (rst) begin
      fin_release <= 1'b0;
    end else begin
      fin_release <= last_column;
    end
  end

  // statistics and re-estimation
  logic [223:0] counts;

  nitre_bin_counter u_counter (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .clear     (state == SETUP),
    .valid     (column_taken && statistics),
    .planes    (column_bins),
    .decisions (decisions),
    .counts    (counts),
    .busy      (counter_busy)
  );

  nitre_table_update u_update (
    .clk         (clk),
    .rst         (rst),
    .start       (state == DRAIN && !counter_busy && statistics),
    .level       (level),
    .page        (page),
    .counts      (counts),
    .write_valid (update_valid),
    .write_page  (update_page),
    .write_level  (update_level),
    .write_mask   (update_mask),
    .write_values (update_values),
    .busy        (update_busy)
  );

  // output beats
  logic        push;
  logic [64:0] push_word;
  logic [63:0] status_beat;
  logic [63:0] status_only_beat;

  assign status_beat = {4'd0, result[38:31], result[30:19], result[18:7], 4'd0, 1'b0, converged, result[5:0], level, page, tag};
  assign status_only_beat = {36'd0, event_fields[19:16], 1'b1, 7'd0, event_fields[15:0]};

  assign event_pop = state == IDLE && !done_valid && event_valid && !stall;

  always_comb begin
    push = 1'b0;
    push_word = {1'b0, decisions};
    if (state == COLUMNS) begin
      push = column_taken && column_index <= LAST_DATA_COLUMN;
    end else if (state == STATUS) begin
      push = !stall;
      push_word = {1'b1, status_beat};
    end else if (event_pop) begin
      push = 1'b1;
      push_word = {1'b1, status_only_beat};
    end
  end

  // output queue
  // a full queue stalls the whole pass, so the stall is taken from a register
  logic        queue_clk;
  logic [64:0] queue [2];
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  queue_count;
  logic        pop;

  assign pop = out_valid && out_ready;
  assign stall = queue_count == 2'd2;

  nitre_clock_gate u_queue_gate (
    .clk     (clk),
    .enable  (push),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    queue[write_slot] <= push_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      write_slot <= write_slot ^ push;
      read_slot <= read_slot ^ pop;
      queue_count <= queue_count + {1'b0, push} - {1'b0, pop};
    end
  end

  assign out_valid = queue_count != 2'd0;
  assign out_word = queue[read_slot];

  // checks
  a_no_push_when_full: assert property (@(posedge clk) disable iff (rst)
    !push || !stall);
  a_head_kept: assert property (@(posedge clk) disable iff (rst)
    !(push && out_valid) || write_slot != read_slot);
  a_read_only_when_reading: assert property (@(posedge clk) disable iff (rst)
    !fin_read || state == COLUMNS);
  a_bins_only_when_reading: assert property (@(posedge clk) disable iff (rst)
    !bins_read || state == COLUMNS);

endmodule

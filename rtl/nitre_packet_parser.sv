module nitre_packet_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [65:0]  in_word,

  input  logic [1:0]   slot_free,
  input  logic [1:0]   slot_waiting,
  input  logic [23:0]  slot_tag,
  input  logic [3:0]   slot_page,
  input  logic [3:0]   slot_level,

  output logic [1:0]   bins_write,
  output logic [7:0]   bins_address,
  output logic [127:0] bins_data,

  output logic         config_valid,
  output logic [11:0]  config_address,
  output logic [5:0]   config_value,

  output logic         plane_done,
  output logic         plane_slot,
  output logic [1:0]   plane_index,
  output logic [11:0]  plane_tag,
  output logic [1:0]   plane_page,

  output logic         event_valid,
  input  logic         event_pop,
  output logic [19:0]  event_fields
);

  localparam logic [3:0] KIND_PLANE = 4'h1;
  localparam logic [3:0] KIND_CONFIG = 4'h2;
  localparam logic [3:0] EVENT_UNWAITED = 4'd3;
  localparam logic [3:0] EVENT_NO_SLOT = 4'd4;
  localparam logic [3:0] EVENT_MALFORMED = 4'd5;
  localparam logic [3:0] EVENT_NOT_RESTARTED = 4'd6;
  localparam logic [7:0] LAST_BEAT = 8'd143;
  localparam int EVENT_DEPTH = 8;

  typedef enum logic [1:0] {
    IDLE,
    PLANE,
    CONFIG,
    DROP
  } state_t;

  // input beat
  logic        beat_valid;
  logic        beat_user;
  logic        beat_last;
  logic [63:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid && in_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      {beat_user, beat_last, beat_data} <= in_word;
    end
  end

  // header fields
  logic [3:0]  kind;
  logic [11:0] header_tag;
  logic [1:0]  header_page;
  logic [1:0]  header_plane;
  logic        header_restart;

  assign kind = beat_data[63:60];
  assign header_tag = beat_data[11:0];
  assign header_page = beat_data[13:12];
  assign header_plane = beat_data[17:16];
  assign header_restart = beat_data[0];

  // slot lookup
  // a plane completed in the last cycle still shows its slot's old state, so
  // that slot is masked
  logic [1:0] completed;
  logic [1:0] free;
  logic [1:0] slot_match;
  logic       free_pick;
  logic       match_pick;
  logic       slot_found;

  assign completed = plane_done ? (plane_slot ? 2'b10 : 2'b01) : 2'b00;
  assign free = slot_free & ~completed;

  for (genvar s = 0; s < 2; s++) begin : g_match
    // a soft plane goes to the slot that waits for its tag, page type and plane
    assign slot_match[s] = slot_waiting[s] && !completed[s] && slot_tag[12 * s +: 12] == header_tag
                           && slot_page[2 * s +: 2] == header_page && slot_level[2 * s +: 2] == header_plane;
  end

  assign free_pick = !free[0];
  assign match_pick = !slot_match[0];
  assign slot_found = (header_plane == 2'd0) ? |free : |slot_match;

  // packet state
  state_t      state;
  state_t      next_state;
  logic        configured;
  logic        target_slot;
  logic [1:0]  target_plane;
  logic [11:0] target_tag;
  logic [1:0]  target_page;
  logic [7:0]  beat_count;
  logic [7:0]  word_address;

  logic        cut_event;
  logic        beat_event;
  logic [3:0]  beat_event_code;
  logic        beat_event_header;
  logic        take_plane;
  logic        take_data;
  logic        take_config;
  logic        complete;
  logic        restart;

  always_comb begin
    next_state = state;
    cut_event = 1'b0;
    beat_event = 1'b0;
    beat_event_code = EVENT_MALFORMED;
    beat_event_header = 1'b0;
    take_plane = 1'b0;
    take_data = 1'b0;
    take_config = 1'b0;
    complete = 1'b0;
    restart = 1'b0;

    if (beat_valid && beat_user) begin
      // a header inside a packet ends it
      cut_event = (state == PLANE) || (state == CONFIG);

      if (kind == KIND_CONFIG && (configured || header_restart)) begin
        restart = header_restart;
        next_state = beat_last ? IDLE : CONFIG;
      end else if (kind == KIND_PLANE && configured && header_plane != 2'd3 && slot_found) begin
        if (beat_last) begin
          beat_event = 1'b1;
          next_state = IDLE;
        end else begin
          take_plane = 1'b1;
          next_state = PLANE;
        end
      end else begin
        beat_event = 1'b1;
        if (!configured) begin
          beat_event_code = EVENT_NOT_RESTARTED;
          beat_event_header = kind == KIND_PLANE;
        end else if (kind == KIND_PLANE && header_plane != 2'd3) begin
          beat_event_code = (header_plane == 2'd0) ? EVENT_NO_SLOT : EVENT_UNWAITED;
          beat_event_header = 1'b1;
        end
        next_state = beat_last ? IDLE : DROP;
      end
    end else if (beat_valid) begin
      case (state)
        IDLE: begin
          beat_event = 1'b1;
          beat_event_code = configured ? EVENT_MALFORMED : EVENT_NOT_RESTARTED;
          next_state = beat_last ? IDLE : DROP;
        end
        PLANE: begin
          take_data = 1'b1;
          if (beat_count == LAST_BEAT) begin
            complete = beat_last;
            beat_event = !beat_last;
            next_state = beat_last ? IDLE : DROP;
          end else if (beat_last) begin
            beat_event = 1'b1;
            next_state = IDLE;
          end
        end
        CONFIG: begin
          take_config = 1'b1;
          if (beat_last) begin
            next_state = IDLE;
          end
        end
        default: begin
          if (beat_last) begin
            next_state = IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      configured <= 1'b0;
    end else begin
      state <= next_state;
      if (restart) begin
        configured <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_plane) begin
      target_slot <= (header_plane == 2'd0) ? free_pick : match_pick;
      target_plane <= header_plane;
      target_tag <= header_tag;
      target_page <= header_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 8'd0;
      word_address <= 8'd0;
    end else if (take_plane) begin
      beat_count <= 8'd0;
      word_address <= (header_plane == 2'd2) ? 8'd144 : (header_plane == 2'd1) ? 8'd72 : 8'd0;
    end else if (take_data) begin
      beat_count <= beat_count + 8'd1;
      if (beat_count[0]) begin
        word_address <= word_address + 8'd1;
      end
    end
  end

  // read-bin writes, two columns a word
  logic        plane_clk;
  logic [63:0] even_column;
  logic [63:0] odd_column;

  nitre_clock_gate u_plane_gate (
    .clk     (clk),
    .enable  (take_data),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (plane_clk)
  );

  always_ff @(posedge plane_clk) begin
    if (beat_count[0]) begin
      odd_column <= beat_data;
    end else begin
      even_column <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bins_write <= 2'b00;
    end else begin
      bins_write[0] <= take_data && beat_count[0] && !target_slot;
      bins_write[1] <= take_data && beat_count[0] && target_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (take_data && beat_count[0]) begin
      bins_address <= word_address;
    end
  end

  assign bins_data = {odd_column, even_column};

  // configuration writes
  always_ff @(posedge clk) begin
    if (rst) begin
      config_valid <= 1'b0;
    end else begin
      config_valid <= take_config;
    end
  end

  always_ff @(posedge clk) begin
    if (take_config) begin
      config_address <= beat_data[27:16];
      config_value <= beat_data[5:0];
    end
  end

  // plane completion
  always_ff @(posedge clk) begin
    if (rst) begin
      plane_done <= 1'b0;
    end else begin
      plane_done <= complete;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      plane_slot <= target_slot;
      plane_index <= target_plane;
      plane_tag <= target_tag;
      plane_page <= target_page;
    end
  end

  // status-only events, up to two a beat (a cut packet and the header that cut it)
  logic [19:0] first_event;
  logic [19:0] header_event;
  logic        push_first;
  logic        push_second;
  logic        event_clk;
  logic [19:0] event_entry [EVENT_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  event_count;
  logic [3:0]  event_count_next;

  assign header_event = {beat_event_code, beat_event_header ? {header_plane, header_page, header_tag} : 16'd0};
  assign first_event = cut_event ? {EVENT_MALFORMED, 16'd0} : header_event;
  assign push_first = cut_event || beat_event;
  assign push_second = cut_event && beat_event;

  nitre_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (push_first),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (event_clk)
  );

  always_ff @(posedge event_clk) begin
    if (push_first) begin
      event_entry[write_pointer] <= first_event;
    end
    if (push_second) begin
      event_entry[write_pointer + 3'd1] <= header_event;
    end
  end

  assign event_count_next = event_count + {3'd0, push_first} + {3'd0, push_second} - {3'd0, event_pop};

  // two beats can be in flight behind in_ready, each with up to two events
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      event_count <= 4'd0;
      in_ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {2'd0, push_first} + {2'd0, push_second};
      read_pointer <= read_pointer + {2'd0, event_pop};
      event_count <= event_count_next;
      in_ready <= event_count_next <= 4'(EVENT_DEPTH - 4);
    end
  end

  assign event_valid = event_count != 4'd0;
  assign event_fields = event_entry[read_pointer];

  // checks
  a_event_overflow: assert property (@(posedge clk) disable iff (rst)
    event_count_next <= 4'(EVENT_DEPTH));
  a_event_underflow: assert property (@(posedge clk) disable iff (rst)
    !event_pop || event_valid);
  a_plane_slot_waits: assert property (@(posedge clk) disable iff (rst)
    !take_data || (target_plane == 2'd0 ? slot_free[target_slot] : slot_waiting[target_slot]));

endmodule

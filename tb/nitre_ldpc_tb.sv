module nitre_ldpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import nitre_code_pkg::*;

  localparam int SCRIPT_WORDS = 1 << 16;
  localparam int CODEWORD_WORDS = 576;
  localparam int LIBRARY_WORDS = 96 * CODEWORD_WORDS;
  localparam int PLANE_BEATS = 144;
  localparam int DATA_BEATS = 128;
  localparam int FULL_ITERATION = 2 * NUM_CIRCULANTS - 2;
  localparam int LAYER_LOOP_LIMIT = 10;

  // rows 32 to 63 of the last circulant reach the lanes two cycles after its read, and the first
  // write-back can follow no sooner
  localparam int LAYER_LOOP_FLOOR = 3;
  localparam int DECODER_STOP_EDGES = 4;
  localparam int RESTART_SEGMENT = 4;
  localparam int ALONE_MARGIN = 200;

  // case records
  localparam logic [3:0] RECORD_END = 4'd0;
  localparam logic [3:0] RECORD_SEGMENT = 4'd1;
  localparam logic [3:0] RECORD_PLANE = 4'd2;
  localparam logic [3:0] RECORD_RAW = 4'd3;
  localparam logic [3:0] RECORD_CONTROL = 4'd4;
  localparam logic [3:0] RECORD_REQUEST = 4'd5;
  localparam logic [3:0] RECORD_DECODED = 4'd6;
  localparam logic [3:0] RECORD_STATUS = 4'd8;
  localparam logic [3:0] RECORD_EITHER = 4'd9;

  localparam int WAIT_NOW = 0;
  localparam int WAIT_SLOT = 1;
  localparam int WAIT_QUIET = 2;
  localparam int WAIT_REQUESTED = 3;
  localparam int WAIT_ANSWERED = 4;

  localparam int CONTROL_DECODER_RESET = 1;
  localparam int CONTROL_FABRIC_RESET = 2;
  localparam int CONTROL_FLASH_HOLD = 3;
  localparam int CONTROL_FLASH_RELEASE = 4;
  localparam int CONTROL_REQUEST_HOLD = 5;
  localparam int CONTROL_REQUEST_RELEASE = 6;

  // ports
  logic dec_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic dec_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic m_axis_tlast;
  logic [15:0] sr_data;
  logic sr_valid;
  logic sr_ready = 1'b0;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  nitre_ldpc dut (
    .dec_clk       (dec_clk),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .dec_rst_n     (dec_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .sr_data       (sr_data),
    .sr_valid      (sr_valid),
    .sr_ready      (sr_ready),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Each clock's period is a setting: the decoder's comes from +period_ns, which sign-off passes
  // from the first clock of the level's design description, and the fabric's from the bench
  // define FAB_PERIOD_NS in the same description. Without the define the bench stops at once.
`ifdef FAB_PERIOD_NS
  localparam real FAB_PERIOD_NS = `FAB_PERIOD_NS;
`else
  localparam real FAB_PERIOD_NS = 0.0;
  initial begin
    $display("BENCH FAIL: the bench define FAB_PERIOD_NS is not set");
    $fatal(1);
  end
`endif
  // the fabric runs this much slower than its stated period, so that its edges never line up
  // with the decoder's
  localparam real FAB_PERIOD_OFFSET = 1.000707107;

  // run settings
  string test_name = "workload";
  real dec_period = 1.0;
  real fab_period = 1.25;
  real fab_start = 0.3183;
  real minimum_reset = 20.0;
  real watchdog_ns = 2.0e6;
  int gap_percent = 0;
  int ready_percent = 100;
  int sink_stall_percent = 0;
  int sink_stall_cycles = 0;
  int request_ready_percent = 100;
  int request_stall_percent = 0;
  int request_stall_cycles = 0;
  int flash_delay = 0;
  bit late_inputs = 1'b0;
  bit verbose = 1'b0;

  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0) return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // results
  int error_count = 0;
  bit finished = 1'b0;
  int decoded_count = 0;
  int aborted_count = 0;
  int reset_flag_count = 0;
  int status_only_count = 0;
  int max_init_cycles = 0;
  int max_iteration_cycles = 0;
  int max_layer_loop_cycles = 0;
  realtime status_times [$];
  int other_outcomes = 0;
  int wrong_outcomes = 0;

  // a run ends at its twentieth error, so that a broken design fails in seconds
  function automatic void fail(string message);
    if (finished) return;
    error_count++;
    $display("%t ERROR %s", $realtime, message);
    if (error_count >= 20) finish_run();
  endfunction

  function automatic string describe(logic [63:0] status);
    return $sformatf("tag %03h page %0d level %0d iterations %0d converged %0d status_only %0d event %0d init %0d iteration %0d loop %0d",
                     status[11:0], status[13:12], status[15:14], status[21:16], status[22], status[23],
                     status[27:24], status[39:28], status[51:40], status[59:52]);
  endfunction

  // case files
  logic [67:0] script [SCRIPT_WORDS];
  logic [63:0] codeword_store [LIBRARY_WORDS];
  int segment_start [$];

  function automatic logic [3:0] record_kind(int position);
    return script[position][67:64];
  endfunction

  function automatic logic [63:0] record_payload(int position);
    return script[position][63:0];
  endfunction

  function automatic logic [63:0] library_column(int number, int plane, int column);
    return codeword_store[number * CODEWORD_WORDS + PLANE_BEATS * (plane + 1) + column];
  endfunction

  function automatic logic [63:0] sent_column(int number, int column);
    return codeword_store[number * CODEWORD_WORDS + column];
  endfunction

  // parity checks from the code table
  function automatic logic [63:0] rotate_right(logic [63:0] value, int shift);
    logic [127:0] doubled;
    doubled = {value, value};
    return doubled[shift +: 64];
  endfunction

  function automatic bit satisfies_checks(logic [63:0] columns [NUM_COLUMNS]);
    for (int layer = 0; layer < NUM_LAYERS; layer++) begin
      logic [63:0] parity;
      parity = '0;
      for (int position = 0; position < LAYER_DEGREE; position++) begin
        int index;
        int column;
        int shift;
        index = layer * LAYER_DEGREE + position;
        column = int'(READ_COLUMN[8 * index +: 8]);
        shift = int'(READ_SHIFT[6 * index +: 6]);
        parity = parity ^ rotate_right(columns[column], shift);
      end
      if (parity != '0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void load_cases(string name);
    int position;
    int codewords;
    $readmemh("tests/cases/codewords.hex", codeword_store);
    $readmemh({"tests/cases/", name, ".hex"}, script);
    position = 0;
    while (record_kind(position) != RECORD_END && position < SCRIPT_WORDS - 1) begin
      if (record_kind(position) == RECORD_SEGMENT) segment_start.push_back(position + 1);
      position++;
    end
    if (segment_start.size() == 0) fail($sformatf("case file %s holds no segment", name));

    // every codeword the cases name must pass the code's checks
    codewords = 0;
    for (int number = 0; number < LIBRARY_WORDS / CODEWORD_WORDS; number++) begin
      logic [63:0] columns [NUM_COLUMNS];
      bit used;
      used = 1'b0;
      for (int k = 0; k < position; k++) begin
        if (record_kind(k) == RECORD_PLANE && int'(record_payload(k)[31:20]) == number) used = 1'b1;
      end
      if (!used) continue;
      for (int column = 0; column < NUM_COLUMNS; column++) columns[column] = sent_column(number, column);
      if (!satisfies_checks(columns)) fail($sformatf("library codeword %0d breaks a parity check", number));
      codewords++;
    end
    $display("%t cases %s: %0d records, %0d segments, %0d codewords", $realtime, name, position,
             segment_start.size(), codewords);
  endfunction

  // codewords in the block, named by tag and page type
  class Expected;
    int tag;
    int key;
    int library_number;
    bit has_result;
    logic [63:0] status;
    logic [63:0] data [DATA_BEATS];
    bit has_other;
    logic [63:0] other_status;
    logic [63:0] other_data [DATA_BEATS];
    logic [15:0] requests [$];
    realtime last_plane_time;
    bit alone;
  endclass

  function automatic int codeword_key(int tag, int page);
    return (page << 12) | tag;
  endfunction

  Expected in_flight [int];
  int requests_seen [int];
  int soft_planes_sent [int];
  logic [63:0] expected_status [$];

  // outputs that a decoder reset may still let out before its reset flag
  Expected stale_decoded [$];
  logic [63:0] stale_status [$];
  bit reset_flag_due = 1'b0;
  int stale_packets = 0;
  int epoch = 0;

  // sender
  typedef struct packed {
    logic user;
    logic last;
    logic [63:0] data;
  } beat_t;

  typedef struct {
    int length;
    int tag;
    int key;
    bit tracked;
    bit flash;
    bit held;
    int epoch;
    logic [63:0] header;
    bit headed;
  } packet_t;

  beat_t send_beats [$];
  packet_t send_packets [$];
  int beats_sent = 0;

  typedef struct {
    int tag;
    int level;
    int page;
    longint due;
  } answer_t;

  answer_t flash_queue [$];
  bit flash_hold = 1'b0;
  bit request_hold = 1'b0;

  // the last beat of a held plane is shown this many cycles after the 128th data beat of the next
  // decoded packet
  int show_delay = 0;
  longint data_end_cycle = -1;

  // reset state seen at the ports
  bit fabric_stop_pending = 1'b0;
  bit decoder_stop_pending = 1'b0;
  bit fabric_stopped = 1'b0;
  bit decoder_stopped = 1'b0;
  int fabric_release_edges = 0;
  int decoder_release_edges = 0;
  int decoder_stop_edges = 0;
  bit checking = 1'b0;

  // reset points
  int input_points [] = '{0, 1, 2, 40, 77, 143, 144, -1};
  int output_points [] = '{0, 5, 64, 127, 128};

  // receiver
  logic [63:0] packet_beats [$];
  bit sink_hold = 1'b0;
  int sink_stall_left = 0;
  int request_stall_left = 0;
  longint fab_cycle = 0;
  realtime request_rise_time = 0.0;
  longint output_start_cycle = 0;
  int last_packet_cycles = 0;
  realtime last_sink_stall = 0.0;
  bit previous_s_ready = 1'b0;
  bit reset_seen = 1'b0;
  int first_cycle_transfers = 0;
  bit previous_m_valid = 1'b0;
  bit previous_m_ready = 1'b0;
  bit previous_m_last = 1'b0;
  logic [63:0] previous_m_data = '0;
  bit previous_sr_valid = 1'b0;
  bit previous_sr_ready = 1'b0;
  logic [15:0] previous_sr_data = '0;

  function automatic logic [63:0] plane_header(int tag, int page, int plane);
    logic [63:0] header;
    header = '0;
    header[63:60] = 4'h1;
    header[11:0] = tag[11:0];
    header[13:12] = page[1:0];
    header[17:16] = plane[1:0];
    return header;
  endfunction

  function automatic void push_packet(packet_t info);
    info.epoch = epoch;
    send_packets.push_back(info);
  endfunction

  function automatic void queue_plane(int tag, int page, int plane, int number, bit tracked, bit flash,
                                      bit held = 1'b0);
    packet_t info;
    int key;
    key = codeword_key(tag, page);
    info.length = PLANE_BEATS + 1;
    info.tag = tag;
    info.key = key;
    info.tracked = tracked;
    info.flash = flash;
    info.held = held;
    info.header = plane_header(tag, page, plane);
    info.headed = 1'b1;
    if (held) data_end_cycle = -1;
    send_beats.push_back({1'b1, 1'b0, info.header});
    for (int column = 0; column < PLANE_BEATS; column++) begin
      send_beats.push_back({1'b0, column == PLANE_BEATS - 1, library_column(number, plane, column)});
    end
    push_packet(info);
    if (tracked) begin
      Expected entry;
      if (in_flight.exists(key)) fail($sformatf("case reuses tag %03h page %0d while it is in the block", tag, page));
      foreach (in_flight[other]) in_flight[other].alone = 1'b0;
      entry = new();
      entry.alone = in_flight.num() == 0;
      entry.tag = tag;
      entry.key = key;
      entry.library_number = number;
      entry.has_result = 1'b0;
      entry.has_other = 1'b0;
      in_flight[key] = entry;
      requests_seen[tag] = 0;
      soft_planes_sent[tag] = 0;
    end
  endfunction

  // the status a packet earns when it is the first after a reset, or 1 for a restart
  function automatic logic [64:0] before_restart(packet_t info);
    logic [63:0] status;
    status = '0;
    status[23] = 1'b1;
    status[27:24] = 4'd6;
    if (info.headed && info.header[63:60] == 4'h2 && info.header[0]) return {1'b1, 64'h0};
    if (info.headed && info.header[63:60] == 4'h1) begin
      status[11:0] = info.header[11:0];
      status[13:12] = info.header[13:12];
      status[15:14] = info.header[17:16];
    end
    return {1'b0, status};
  endfunction

  // bookkeeping when a reset is asserted
  function automatic void forget_expected(bit keep_stale);
    // a decoder reset before the last one's flag has left keeps what that reset may still let out,
    // since the two give one flag
    if (!(keep_stale && reset_flag_due)) begin
      stale_decoded.delete();
      stale_status.delete();
      stale_packets = 0;
    end
    if (keep_stale) begin
      foreach (in_flight[key]) if (in_flight[key].has_result) stale_decoded.push_back(in_flight[key]);
      foreach (expected_status[k]) stale_status.push_back(expected_status[k]);
    end
    in_flight.delete();
    expected_status.delete();
    requests_seen.delete();
    soft_planes_sent.delete();
    flash_queue.delete();
  endfunction

  function automatic void assert_decoder_reset();
    int keep;
    epoch++;
    forget_expected(1'b1);
    reset_flag_due = 1'b1;

    // the packet at the head of the stream stays valid, as AXI forbids withdrawing it
    keep = send_packets.size() > 0 ? send_packets[0].length - beats_sent : 0;
    while (send_packets.size() > 1) void'(send_packets.pop_back());
    while (send_beats.size() > keep) void'(send_beats.pop_back());
    decoder_stop_pending = 1'b1;
    decoder_stop_edges = 0;
    if (verbose) $display("%t dec_rst_n asserted, head packet at beat %0d", $realtime, beats_sent);
    dec_rst_n = 1'b0;
  endfunction

  function automatic void release_decoder_reset();
    if (verbose) $display("%t dec_rst_n released", $realtime);
    dec_rst_n = 1'b1;
    decoder_release_edges = 2;
  endfunction

  function automatic void assert_fabric_reset(bit with_decoder);
    epoch++;
    forget_expected(1'b0);
    reset_flag_due = 1'b0;
    send_packets.delete();
    send_beats.delete();
    beats_sent = 0;
    packet_beats.delete();
    fabric_stop_pending = 1'b1;
    if (verbose) $display("%t fab_rst_n asserted%s", $realtime, with_decoder ? " with dec_rst_n" : "");
    fab_rst_n = 1'b0;
    if (with_decoder) begin
      decoder_stop_pending = 1'b1;
      decoder_stop_edges = 0;
      dec_rst_n = 1'b0;
    end
  endfunction

  function automatic void release_fabric_reset(bit with_decoder);
    if (verbose) $display("%t fab_rst_n released", $realtime);
    fab_rst_n = 1'b1;
    fabric_release_edges = 2;
    if (with_decoder) release_decoder_reset();
  endfunction

  task automatic decoder_reset(real length);
    assert_decoder_reset();
    #(length);
    release_decoder_reset();
  endtask

  task automatic fabric_reset(real length, bit with_decoder);
    assert_fabric_reset(with_decoder);
    #(length);
    release_fabric_reset(with_decoder);
  endtask

  // input stream
  function automatic void input_transfer();
    beat_t beat;
    packet_t info;
    if (send_beats.size() == 0 || send_packets.size() == 0) begin
      fail("beat taken on s_axis that the sender never offered");
      return;
    end
    if (fabric_stopped || decoder_stopped) begin
      fail($sformatf("beat %0d of a packet taken on s_axis while a reset is in effect", beats_sent));
    end
    beat = send_beats.pop_front();
    beats_sent++;
    info = send_packets[0];
    if (beats_sent < info.length) return;

    void'(send_packets.pop_front());
    beats_sent = 0;
    if (info.epoch != epoch) return;
    if ((info.tracked || info.flash) && in_flight.exists(info.key)) begin
      in_flight[info.key].last_plane_time = $realtime;
      if (info.flash) soft_planes_sent[info.tag] = soft_planes_sent[info.tag] + 1;
    end
  endfunction

  // the head packet after the ports have stopped for a decoder reset
  function automatic void settle_stopped_input();
    logic [64:0] outcome;
    if (send_packets.size() == 0 || send_packets[0].epoch == epoch) return;
    if (beats_sent != 0) return;
    send_packets[0].epoch = epoch;
    send_packets[0].tracked = 1'b0;
    send_packets[0].flash = 1'b0;
    outcome = before_restart(send_packets[0]);
    if (!outcome[64]) expected_status.push_front(outcome[63:0]);
  endfunction

  function automatic bit holding_last_beat();
    if (send_packets.size() == 0 || !send_packets[0].held) return 1'b0;
    if (beats_sent != send_packets[0].length - 1) return 1'b0;
    return data_end_cycle < 0 || fab_cycle < data_end_cycle + show_delay;
  endfunction

  task automatic drive_input(bit moved);
    if (!fab_rst_n) begin
      s_axis_tvalid <= 1'b0;
      return;
    end
    if (s_axis_tvalid && !moved) return;
    if (holding_last_beat()) begin
      s_axis_tvalid <= 1'b0;
      return;
    end
    if (send_beats.size() == 0 || chance(gap_percent)) begin
      s_axis_tvalid <= 1'b0;
      return;
    end
    s_axis_tvalid <= 1'b1;
    s_axis_tuser <= send_beats[0].user;
    s_axis_tlast <= send_beats[0].last;
    s_axis_tdata <= send_beats[0].data;
  endtask

  // output stream
  function automatic void check_cycle_counts(Expected entry, logic [63:0] status);
    int init_cycles;
    int iteration_cycles;
    int loop_cycles;
    int level;
    real elapsed;
    init_cycles = int'(status[39:28]);
    iteration_cycles = int'(status[51:40]);
    loop_cycles = int'(status[59:52]);
    level = int'(status[15:14]);
    if (init_cycles > max_init_cycles) max_init_cycles = init_cycles;
    if (iteration_cycles > max_iteration_cycles) max_iteration_cycles = iteration_cycles;
    if (loop_cycles > max_layer_loop_cycles) max_layer_loop_cycles = loop_cycles;

    if (init_cycles < (level == 2 ? 216 : PLANE_BEATS)) begin
      fail($sformatf("tag %03h: init_cycles %0d is shorter than one column a cycle allows", entry.tag, init_cycles));
    end
    if (iteration_cycles < FULL_ITERATION) begin
      fail($sformatf("tag %03h: iteration_cycles %0d is shorter than %0d circulants at one per two cycles",
                     entry.tag, iteration_cycles, NUM_CIRCULANTS));
    end
    if (loop_cycles < LAYER_LOOP_FLOOR || loop_cycles > LAYER_LOOP_LIMIT) begin
      fail($sformatf("tag %03h: layer_loop_cycles %0d outside %0d to %0d", entry.tag, loop_cycles, LAYER_LOOP_FLOOR,
                     LAYER_LOOP_LIMIT));
    end

    // the last plane, the reported decode and 128 data beats must fit before the status beat
    elapsed = ($realtime - entry.last_plane_time) / dec_period;
    if (elapsed < real'(init_cycles + iteration_cycles) + DATA_BEATS * fab_period / dec_period) begin
      fail($sformatf("tag %03h: status beat %0.1f decoder cycles after the last plane, less than init %0d + iteration %0d + 128 beats",
                     entry.tag, elapsed, init_cycles, iteration_cycles));
    end

    // alone and without back-pressure, the reported counts must also account for most of that time
    if (entry.alone && ready_percent == 100 && sink_stall_percent == 0 && !stalled_since(entry.last_plane_time)) begin
      real bound;
      bound = real'(init_cycles + int'(status[21:16]) * iteration_cycles + ALONE_MARGIN) + DATA_BEATS * fab_period / dec_period;
      if (elapsed > bound) begin
        fail($sformatf("tag %03h: status beat %0.1f decoder cycles after the last plane, more than init %0d + %0d x iteration %0d + 128 beats + %0d",
                       entry.tag, elapsed, init_cycles, status[21:16], iteration_cycles, ALONE_MARGIN));
      end
    end
  endfunction

  function automatic bit stalled_since(realtime start);
    return last_sink_stall > start;
  endfunction

  function automatic bit same_packet(logic [63:0] status, logic [63:0] expected_status,
                                     logic [63:0] expected_data [DATA_BEATS]);
    if (status !== expected_status) return 1'b0;
    for (int k = 0; k < DATA_BEATS; k++) if (packet_beats[k] !== expected_data[k]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic void compare_decoded(Expected entry, logic [63:0] status);
    logic [63:0] columns [NUM_COLUMNS];
    int mismatches;
    int first;

    // a codeword with two legal outcomes is then checked against the one that it sent
    if (entry.has_other) begin
      if (same_packet(status, entry.other_status, entry.other_data)) begin
        entry.status = entry.other_status;
        entry.data = entry.other_data;
        other_outcomes++;
      end else if (!same_packet(status, entry.status, entry.data)) begin
        wrong_outcomes++;
        fail($sformatf("tag %03h: decoded packet matches neither of its two legal outcomes", entry.tag));
      end
    end

    // the cycle fields too, since the schedule fixes every layer at 68 cycles and the loop at 9
    if (status !== entry.status) begin
      fail($sformatf("tag %03h status %s, expected %s", entry.tag, describe(status), describe(entry.status)));
    end
    mismatches = 0;
    first = -1;
    for (int k = 0; k < DATA_BEATS; k++) begin
      if (packet_beats[k] !== entry.data[k]) begin
        mismatches++;
        if (first < 0) first = k;
      end
    end
    if (mismatches != 0) begin
      fail($sformatf("tag %03h: %0d of 128 data beats differ from the model, first column %0d is %016h, expected %016h",
                     entry.tag, mismatches, first, packet_beats[first], entry.data[first]));
    end

    // converged decisions, completed by the parity columns that were sent, must pass every check
    if (status[22]) begin
      for (int column = 0; column < NUM_COLUMNS; column++) begin
        columns[column] = column < DATA_BEATS ? packet_beats[column] : sent_column(entry.library_number, column);
      end
      if (!satisfies_checks(columns)) fail($sformatf("tag %03h is marked converged but breaks a parity check", entry.tag));
    end
    if (entry.requests.size() != 0) begin
      fail($sformatf("tag %03h finished with request %04h still expected", entry.tag, entry.requests[0]));
    end
    check_cycle_counts(entry, status);
  endfunction

  function automatic void aborted_packet(logic [63:0] status);
    bit matched;
    aborted_count++;
    if (!reset_flag_due) begin
      fail("aborted packet without a decoder reset");
      return;
    end
    if (status != (64'd1 << 24)) fail($sformatf("aborted status %016h, only the event may be set", status));
    stale_packets++;
    if (stale_packets > 1) fail("more than one packet closed between a decoder reset and its reset flag");

    // a prefix of some codeword's decisions, then zero padding
    matched = 1'b0;
    foreach (stale_decoded[n]) begin
      int cut;
      bit padded;
      cut = DATA_BEATS;
      for (int k = DATA_BEATS - 1; k >= 0; k--) if (packet_beats[k] !== stale_decoded[n].data[k]) cut = k;
      padded = 1'b1;
      for (int k = cut; k < DATA_BEATS; k++) if (packet_beats[k] != '0) padded = 1'b0;
      if (padded) matched = 1'b1;
    end
    if (!matched) begin
      bit all_zero;
      all_zero = 1'b1;
      for (int k = 0; k < DATA_BEATS; k++) if (packet_beats[k] != '0) all_zero = 1'b0;
      if (!all_zero || stale_decoded.size() != 0) begin
        fail("aborted packet carries data that is neither a codeword's decisions nor zero padding");
      end
    end
  endfunction

  function automatic void decoded_packet();
    logic [63:0] status;
    int key;
    status = packet_beats[DATA_BEATS];
    if (status[27:24] == 4'd1) begin
      aborted_packet(status);
      return;
    end
    if (status[23] || status[27:24] != 4'd0) begin
      fail($sformatf("129-beat packet ends with %s", describe(status)));
      return;
    end
    key = int'(status[13:0]);
    decoded_count++;

    if (reset_flag_due) begin
      int found;
      found = -1;
      foreach (stale_decoded[n]) if (stale_decoded[n].key == key) found = n;
      stale_packets++;
      if (stale_packets > 1) fail("more than one packet closed between a decoder reset and its reset flag");
      if (found < 0) begin
        fail($sformatf("decoded packet %s after a decoder reset", describe(status)));
        return;
      end
      compare_decoded(stale_decoded[found], status);
      stale_decoded.delete(found);
      return;
    end

    if (!in_flight.exists(key)) begin
      fail($sformatf("decoded packet for a codeword not in the block: %s", describe(status)));
      return;
    end
    if (!in_flight[key].has_result) begin
      fail($sformatf("decoded packet before the model finished: %s", describe(status)));
      in_flight.delete(key);
      return;
    end
    if (verbose) $display("%t decoded %s", $realtime, describe(status));
    compare_decoded(in_flight[key], status);
    in_flight.delete(key);
    status_times.push_back($realtime);
  endfunction

  function automatic void status_only_packet(logic [63:0] status);
    status_only_count++;
    if (!status[23]) begin
      fail($sformatf("one-beat packet without status_only: %s", describe(status)));
      return;
    end
    if (status[27:24] == 4'd2) begin
      if (!reset_flag_due) fail("reset flag without a decoder reset");
      if (status != ((64'd1 << 23) | (64'd2 << 24))) fail($sformatf("reset flag %016h, only status_only and the event may be set", status));
      reset_flag_due = 1'b0;
      reset_flag_count++;
      stale_decoded.delete();
      stale_status.delete();
      return;
    end
    if (reset_flag_due) begin
      int found;
      found = -1;
      foreach (stale_status[n]) if (stale_status[n] == status) found = n;
      stale_packets++;
      if (stale_packets > 1) fail("more than one packet closed between a decoder reset and its reset flag");
      if (found < 0) fail($sformatf("status-only packet before the reset flag: %s", describe(status)));
      else stale_status.delete(found);
      return;
    end
    if (expected_status.size() == 0) begin
      fail($sformatf("unexpected status-only packet: %s", describe(status)));
      return;
    end
    if (status !== expected_status[0]) begin
      fail($sformatf("status-only packet %s, expected %s", describe(status), describe(expected_status[0])));
    end
    void'(expected_status.pop_front());
  endfunction

  function automatic void output_beat(logic [63:0] data, logic last);
    int beats;
    packet_beats.push_back(data);
    beats = packet_beats.size();
    if (beats == DATA_BEATS && !last) data_end_cycle = fab_cycle;
    if (beats == 10 && chance(sink_stall_percent)) begin
      sink_stall_left = sink_stall_cycles / 2 + random_below(sink_stall_cycles / 2 + 1);
    end
    if (last) begin
      last_packet_cycles = int'(fab_cycle - output_start_cycle);
      if (beats == 1) status_only_packet(data);
      else if (beats == DATA_BEATS + 1) decoded_packet();
      else fail($sformatf("tlast on beat %0d of an output packet", beats));
      packet_beats.delete();
    end else if (beats == DATA_BEATS + 1) begin
      fail($sformatf("no tlast on beat 129, status word would be %s", describe(data)));
      packet_beats.delete();
    end
  endfunction

  function automatic bit sink_ready();
    if (sink_hold) return 1'b0;
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      return 1'b0;
    end
    return chance(ready_percent);
  endfunction

  // soft-read requests and the flash sequencer
  function automatic void request_taken(logic [15:0] word);
    int tag;
    int key;
    int level;
    tag = int'(word[11:0]);
    key = int'(word[13:0]);
    level = int'(word[15:14]);
    if (level == 0 || level == 3) fail($sformatf("request %04h names level %0d", word, level));
    if (decoder_stop_pending || reset_flag_due) return;
    if (!in_flight.exists(key)) begin
      fail($sformatf("request %04h for a codeword not in the block", word));
      return;
    end
    if (in_flight[key].requests.size() == 0) begin
      fail($sformatf("request %04h that the model does not make", word));
      return;
    end
    if (in_flight[key].requests[0] !== word) begin
      fail($sformatf("request %04h, expected %04h", word, in_flight[key].requests[0]));
    end
    void'(in_flight[key].requests.pop_front());
    requests_seen[tag] = requests_seen[tag] + 1;
    flash_queue.push_back('{tag: tag, level: level, page: int'(word[13:12]), due: fab_cycle + random_below(flash_delay + 1)});
  endfunction

  function automatic bit request_ready();
    if (request_hold) return 1'b0;
    if (request_stall_left > 0) begin
      request_stall_left--;
      return 1'b0;
    end
    return chance(request_ready_percent);
  endfunction

  function automatic void answer_requests();
    answer_t answer;
    int key;
    if (flash_hold || flash_queue.size() == 0 || flash_queue[0].due > fab_cycle) return;
    answer = flash_queue.pop_front();
    key = codeword_key(answer.tag, answer.page);
    if (!in_flight.exists(key)) return;
    queue_plane(answer.tag, answer.page, answer.level, in_flight[key].library_number, 1'b0, 1'b1);
  endfunction

  // port rules
  function automatic void check_ports();
    if (!checking) return;
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, sr_valid})) begin
      fail($sformatf("control output unknown: tready %b tvalid %b tlast %b sr_valid %b",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, sr_valid));
    end
    if (!m_axis_tvalid && (m_axis_tdata != '0 || m_axis_tlast)) begin
      fail($sformatf("m_axis_tdata %016h and tlast %b must read 0 while tvalid is low", m_axis_tdata, m_axis_tlast));
    end
    if (!sr_valid && sr_data != '0) fail($sformatf("sr_data %04h must read 0 while sr_valid is low", sr_data));
    if (fabric_stopped && (s_axis_tready || m_axis_tvalid || m_axis_tlast || sr_valid)) begin
      fail($sformatf("fabric reset: tready %b tvalid %b tlast %b sr_valid %b must be low",
                     s_axis_tready, m_axis_tvalid, m_axis_tlast, sr_valid));
    end
    if (decoder_stopped && (s_axis_tready || sr_valid)) begin
      fail($sformatf("decoder reset: s_axis_tready %b and sr_valid %b must be low", s_axis_tready, sr_valid));
    end
    if (!fabric_stopped && previous_m_valid && !previous_m_ready) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before its beat was taken");
      else if (m_axis_tdata !== previous_m_data || m_axis_tlast !== previous_m_last) fail("m_axis beat changed while it waited for tready");
    end
    if (!fabric_stopped && !decoder_stopped && previous_sr_valid && !previous_sr_ready) begin
      if (!sr_valid) fail("sr_valid fell before the request was taken");
      else if (sr_data !== previous_sr_data) fail("sr_data changed while it waited for sr_ready");
    end
  endfunction

  function automatic void update_reset_state();
    if (fabric_stop_pending) begin
      fabric_stop_pending = 1'b0;
      fabric_stopped = 1'b1;
    end else if (fab_rst_n && fabric_stopped && fabric_release_edges > 0) begin
      fabric_release_edges--;
      if (fabric_release_edges == 0) fabric_stopped = 1'b0;
    end
    // dec_rst_n is seen through a two-stage synchronizer at the second or third edge after it falls and
    // the ports stop at the next, so beats may move at the first four edges and never from the fifth
    if (decoder_stop_pending) begin
      decoder_stop_edges++;
      if (decoder_stop_edges == DECODER_STOP_EDGES) begin
        decoder_stop_pending = 1'b0;
        decoder_stopped = 1'b1;
        settle_stopped_input();
      end
    end else if (dec_rst_n && decoder_stopped && decoder_release_edges > 0) begin
      decoder_release_edges--;
      if (decoder_release_edges == 0) decoder_stopped = 1'b0;
    end
  endfunction

  // idle at the ports for 16 fabric cycles, which the memory checks of tb/nitre_ldpc_probes.sv read
  int quiet_edges = 0;
  bit memory_idle = 1'b0;

  task automatic fabric_edge();
    bit input_moved;
    fab_cycle++;
    quiet_edges = quiet() && fab_rst_n && dec_rst_n ? quiet_edges + 1 : 0;
    memory_idle = quiet_edges >= 16;
    if (fab_cycle == 4) checking = 1'b1;
    check_ports();
    if (m_axis_tvalid && packet_beats.size() == 0 && !(previous_m_valid && !previous_m_ready)) output_start_cycle = fab_cycle;
    if (m_axis_tvalid && !m_axis_tready) last_sink_stall = $realtime;

    // a beat that moves at the first edge of a fabric reset belongs to the stream that the reset cleared
    if (s_axis_tready && !previous_s_ready && reset_seen) begin
      reset_seen = 1'b0;
      if (s_axis_tvalid) first_cycle_transfers++;
    end
    input_moved = s_axis_tvalid && s_axis_tready;
    if (input_moved && !fabric_stop_pending) input_transfer();
    if (checking && !fabric_stopped && !fabric_stop_pending) begin
      if (m_axis_tvalid && m_axis_tready) output_beat(m_axis_tdata, m_axis_tlast);
      if (sr_valid && sr_ready) request_taken(sr_data);
    end

    update_reset_state();
    answer_requests();

    if (sr_valid && !previous_sr_valid) begin
      request_rise_time = $realtime;
      if (chance(request_stall_percent)) begin
        request_stall_left = request_stall_cycles / 2 + random_below(request_stall_cycles / 2 + 1);
      end
    end
    previous_s_ready = s_axis_tready;
    if (fabric_stopped || decoder_stopped) reset_seen = 1'b1;
    previous_m_valid = m_axis_tvalid;
    previous_m_ready = m_axis_tready;
    previous_m_last = m_axis_tlast;
    previous_m_data = m_axis_tdata;
    previous_sr_valid = sr_valid;
    previous_sr_ready = sr_ready;
    previous_sr_data = sr_data;

    drive_input(input_moved);
    m_axis_tready <= sink_ready();
    sr_ready <= request_ready();
    if (late_inputs) begin
      fork
        disturb_inputs();
      join_none
    end
  endtask

  // late inputs
  // The data and both readies are inverted from 0.1 to 0.7 of the fabric period, over the falling
  // edge, and settle 0.3 of a period before the rising edge. A register or clock-gate latch that
  // samples them anywhere but at the rising edge takes a wrong beat or loses one.
  task automatic disturb_inputs();
    logic [63:0] data;
    logic sink;
    logic request;
    #(0.1 * fab_period);
    data = s_axis_tdata;
    sink = m_axis_tready;
    request = sr_ready;
    s_axis_tdata = ~data;
    m_axis_tready = ~sink;
    sr_ready = ~request;
    #(0.6 * fab_period);
    s_axis_tdata = data;
    m_axis_tready = sink;
    sr_ready = request;
  endtask

  always @(posedge fab_clk) fabric_edge();

  // clocks
  task automatic run_dec_clock();
    forever begin
      #(dec_period / 2.0);
      dec_clk = ~dec_clk;
    end
  endtask

  // the fabric clock's edges are placed from its start, so the phase against dec_clk drifts without repeating
  task automatic run_fab_clock();
    longint edges;
    real next;
    edges = 0;
    #(fab_start);
    forever begin
      fab_clk = ~fab_clk;
      edges++;
      next = fab_start + real'(edges) * fab_period / 2.0;
      #(next - $realtime);
    end
  endtask

  // script
  function automatic bit quiet();
    return in_flight.num() == 0 && expected_status.size() == 0 && !reset_flag_due && flash_queue.size() == 0
           && send_packets.size() == 0 && packet_beats.size() == 0 && !decoder_stopped && !fabric_stopped;
  endfunction

  function automatic bit condition_holds(int mode, int tag, int count);
    case (mode)
      WAIT_NOW: return 1'b1;
      WAIT_SLOT: return in_flight.num() < 2;
      WAIT_QUIET: return quiet();
      WAIT_REQUESTED: return requests_seen.exists(tag) && requests_seen[tag] >= count;
      WAIT_ANSWERED: return soft_planes_sent.exists(tag) && soft_planes_sent[tag] >= count;
      default: begin
        fail($sformatf("case file names wait %0d", mode));
        return 1'b1;
      end
    endcase
  endfunction

  task automatic wait_before(logic [63:0] payload, int owner);
    while (epoch == owner && !condition_holds(int'(payload[35:32]), int'(payload[47:36]), int'(payload[51:48]))) begin
      @(posedge fab_clk);
    end
    repeat (16 * int'(payload[63:52])) @(posedge fab_clk);
  endtask

  function automatic int take_expected(int position);
    while (1) begin
      logic [3:0] kind;
      logic [63:0] payload;
      int key;
      kind = record_kind(position);
      payload = record_payload(position);
      key = int'(payload[13:0]);
      if (kind != RECORD_REQUEST && kind != RECORD_DECODED && kind != RECORD_EITHER && kind != RECORD_STATUS) begin
        return position;
      end
      if (kind == RECORD_STATUS) begin
        expected_status.push_back(payload);
        position++;
        continue;
      end
      if (!in_flight.exists(key)) begin
        fail($sformatf("case record %0d expects tag %03h page %0d, which is not in the block", position, payload[11:0],
                       payload[13:12]));
        position += kind == RECORD_REQUEST ? 1 : DATA_BEATS + 1;
        continue;
      end
      if (kind == RECORD_REQUEST) begin
        in_flight[key].requests.push_back(payload[15:0]);
        position++;
        continue;
      end
      if (kind == RECORD_EITHER) begin
        in_flight[key].other_status = payload;
        for (int k = 0; k < DATA_BEATS; k++) in_flight[key].other_data[k] = record_payload(position + 1 + k);
        in_flight[key].has_other = 1'b1;
        position += DATA_BEATS + 1;
        continue;
      end
      in_flight[key].status = payload;
      for (int k = 0; k < DATA_BEATS; k++) in_flight[key].data[k] = record_payload(position + 1 + k);
      in_flight[key].has_result = 1'b1;
      position += DATA_BEATS + 1;
    end
  endfunction

  function automatic void queue_raw(int position, int length);
    packet_t info;
    info.length = length;
    info.tag = 0;
    info.tracked = 1'b0;
    info.flash = 1'b0;
    info.header = record_payload(position);
    info.headed = record_kind(position)[1];
    for (int k = 0; k < length; k++) begin
      logic [3:0] kind;
      kind = record_kind(position + k);
      send_beats.push_back({kind[1], kind[0], record_payload(position + k)});
    end
    push_packet(info);
  endfunction

  task automatic wait_for_sender(int owner);
    while (epoch == owner && send_packets.size() != 0) @(posedge fab_clk);
  endtask

  task automatic run_segment(int number);
    int position;
    int owner;
    position = segment_start[number];
    owner = epoch;
    while (record_kind(position) != RECORD_END && record_kind(position) != RECORD_SEGMENT) begin
      logic [3:0] kind;
      logic [63:0] payload;
      kind = record_kind(position);
      payload = record_payload(position);
      wait_before(payload, owner);
      if (epoch != owner) return;
      case (kind)
        RECORD_PLANE: begin
          queue_plane(int'(payload[11:0]), int'(payload[13:12]), int'(payload[17:16]), int'(payload[31:20]),
                      payload[18], 1'b0, payload[19]);
          position++;
        end
        RECORD_RAW: begin
          queue_raw(position + 1, int'(payload[15:0]));
          position += 1 + int'(payload[15:0]);
        end
        RECORD_CONTROL: begin
          case (int'(payload[7:0]))
            CONTROL_DECODER_RESET: begin
              wait_for_sender(owner);
              #(0.37 * fab_period);
              decoder_reset(minimum_reset);
              owner = epoch;
            end
            CONTROL_FABRIC_RESET: begin
              wait_for_sender(owner);
              #(0.37 * fab_period);
              fabric_reset(minimum_reset, 1'b0);
              owner = epoch;
            end
            CONTROL_FLASH_HOLD: flash_hold = 1'b1;
            CONTROL_FLASH_RELEASE: flash_hold = 1'b0;
            CONTROL_REQUEST_HOLD: request_hold = 1'b1;
            CONTROL_REQUEST_RELEASE: request_hold = 1'b0;
            default: fail($sformatf("case file names control %0d", payload[7:0]));
          endcase
          position++;
        end
        default: begin
          fail($sformatf("case record %0d has kind %0d", position, kind));
          position++;
        end
      endcase
      position = take_expected(position);
    end
    while (epoch == owner && !quiet()) @(posedge fab_clk);
  endtask

  task automatic wait_quiet();
    while (!quiet()) @(posedge fab_clk);
  endtask

  // end of a run
  function automatic void report_outstanding();
    foreach (in_flight[tag]) begin
      fail($sformatf("tag %03h never finished (%0d requests still expected)", tag, in_flight[tag].requests.size()));
    end
    foreach (expected_status[k]) fail($sformatf("status-only packet never came: %s", describe(expected_status[k])));
    if (reset_flag_due) fail("the reset flag never came");
    if (send_packets.size() != 0) fail($sformatf("%0d input packets never taken", send_packets.size()));
  endfunction

  function automatic void finish_run();
    if (finished) return;
    report_outstanding();
    $display("%t %s: %0d decoded, %0d aborted, %0d status-only, %0d reset flags, %0d first-cycle transfers, %0d errors",
             $realtime, test_name, decoded_count, aborted_count, status_only_count, reset_flag_count,
             first_cycle_transfers, error_count);
    if (decoded_count > 0) begin
      $display("FIGURE init_cycles %0d", max_init_cycles);
      $display("FIGURE iteration_cycles %0d", max_iteration_cycles);
      $display("FIGURE layer_loop_cycles %0d", max_layer_loop_cycles);
    end
    finished = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  task automatic watchdog();
    #(watchdog_ns);
    fail($sformatf("watchdog: %s still running after %0.0f ns", test_name, watchdog_ns));
    finish_run();
  endtask

  task automatic settle(int cycles);
    repeat (cycles) @(posedge fab_clk);
  endtask

  // both resets fall before the first clock edge, so that the synchronizers see an edge from any start state
  task automatic power_up();
    #0.1;
    assert_fabric_reset(1'b1);
    #(minimum_reset);
    release_fabric_reset(1'b1);
    settle(8);
  endtask

  // tests
  task automatic test_script();
    power_up();
    for (int number = 0; number < segment_start.size(); number++) run_segment(number);
    wait_quiet();
  endtask

  // steady state is timed between status beats, from the third on, so that both slots are full
  task automatic test_workload();
    real cycles;
    int count;
    test_script();
    count = status_times.size();
    if (count < 6) begin
      fail($sformatf("workload decoded %0d codewords, too few for a steady state", count));
      return;
    end
    cycles = (status_times[count - 1] - status_times[2]) / real'(count - 3) / dec_period;
    $display("FIGURE hard2_cycles %0d", int'(cycles + 0.5));
  endtask

  task automatic wait_output_start(int owner);
    while (!(epoch == owner && quiet_before_output() && m_axis_tvalid)) @(posedge fab_clk);
  endtask

  function automatic bit quiet_before_output();
    return !reset_flag_due && expected_status.size() == 0 && packet_beats.size() == 0 && in_flight.num() > 0
           && !decoder_stopped && !fabric_stopped;
  endfunction

  task automatic wait_input_beats(int tag, int beats);
    while (!(send_packets.size() > 0 && send_packets[0].tag == tag && send_packets[0].epoch == epoch
             && beats_sent >= beats)) @(posedge fab_clk);
  endtask

  function automatic real phase(int point);
    case (point % 3)
      0: return fab_period - 0.005;
      1: return 0.41 * fab_period;
      default: return 0.07;
    endcase
  endfunction

  // a hard plane offered during the reset is held valid until it is taken, and must then be dropped
  // the sender offers its next packets once the ports have stopped, so that they are the first after the reset
  task automatic decoder_reset_point(int segment, real offset, bit held);
    realtime start;
    #(offset);
    start = $realtime;
    assert_decoder_reset();
    while (!decoder_stopped) @(posedge fab_clk);
    if (held) begin
      queue_plane(12'h7F0, 3, 0, segment_library(2), 1'b0, 1'b0);
      expected_status.push_back(before_restart(send_packets[send_packets.size() - 1])[63:0]);
    end
    fork
      run_segment(segment);
    join_none
    #(start + minimum_reset - $realtime);
    release_decoder_reset();
  endtask

  function automatic int segment_library(int segment);
    int position;
    position = segment_start[segment];
    while (record_kind(position) != RECORD_PLANE) position++;
    return int'(record_payload(position)[31:20]);
  endfunction

  task automatic test_decoder_reset();
    int owner;
    int packet_cycles;
    power_up();

    // every cycle of one output packet, and past its end
    run_segment(0);
    packet_cycles = last_packet_cycles;
    if (verbose) $display("%t decoded packet took %0d fabric cycles", $realtime, packet_cycles);
    fork
      run_segment(0);
    join_none
    for (int point = 0; point <= packet_cycles + 2; point++) begin
      owner = epoch;
      wait_output_start(owner);
      settle(point);
      decoder_reset_point(0, phase(point), point % 4 == 1);
    end

    // across an input packet while the other codeword decodes
    foreach (input_points[n]) begin
      owner = epoch;
      while (epoch == owner && !quiet()) @(posedge fab_clk);
      fork
        run_segment(1);
      join_none
      if (input_points[n] < 0) wait_plane_sent(12'h721, epoch);
      else wait_input_beats(12'h721, input_points[n]);
      decoder_reset_point(2, phase(n), n % 2 == 0);
      wait_quiet();
    end

    // during an output packet while the other codeword decodes
    foreach (output_points[n]) begin
      wait_quiet();
      fork
        run_segment(1);
      join_none
      owner = epoch;
      wait_output_start(owner);
      settle(output_points[n]);
      decoder_reset_point(2, phase(n + 1), 1'b0);
    end
    wait_quiet();
    run_segment(0);
    require_first_cycle_transfers(packet_cycles + 3 + input_points.size() + output_points.size());
  endtask

  task automatic fabric_reset_point(bit with_decoder, real offset, bit held, int segment);
    #(offset);
    assert_fabric_reset(with_decoder);
    if (held) begin
      queue_plane(12'h7F0, 3, 0, segment_library(2), 1'b0, 1'b0);
      expected_status.push_back(before_restart(send_packets[send_packets.size() - 1])[63:0]);
    end
    fork
      run_segment(segment);
    join_none
    #(minimum_reset);
    release_fabric_reset(with_decoder);
  endtask

  task automatic reset_point(int kind, real offset, bit held, int segment);
    if (kind == 0) fabric_reset_point(1'b0, offset, held, segment);
    else if (kind == 1) fabric_reset_point(1'b1, offset, held, segment);
    else decoder_reset_point(segment, offset, held);
  endtask

  function automatic bit plane_sent(int tag);
    foreach (in_flight[key]) if (in_flight[key].tag == tag && in_flight[key].last_plane_time > 0.0) return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_plane_sent(int tag, int owner);
    while (!(epoch == owner && plane_sent(tag))) @(posedge fab_clk);
  endtask

  task automatic start_segment(int number, output int owner);
    wait_quiet();
    owner = epoch;
    fork
      run_segment(number);
    join_none
    @(posedge fab_clk);
  endtask

  // resets of each kind land in every phase of both clocks while words cross
  task automatic test_fabric_reset();
    int owner;
    real request_delay;
    real plane_end;
    power_up();

    // the soft-read request's time after its hard plane, without a reset
    start_segment(3, owner);
    wait_plane_sent(12'h730, owner);
    plane_end = in_flight[12'h730].last_plane_time;
    while (request_rise_time < plane_end) @(posedge fab_clk);
    request_delay = request_rise_time - plane_end;

    for (int kind = 0; kind < 3; kind++) begin
      for (int point = 0; point < 12; point++) begin
        real offset;
        offset = 0.05 + 0.137 * real'(point);

        // input crossing, during the hard plane
        start_segment(0, owner);
        wait_input_beats(12'h710, 40 + point);
        reset_point(kind, offset, point % 3 == 0, RESTART_SEGMENT);

        // output crossing, during the decoded packet
        start_segment(0, owner);
        wait_output_start(owner);
        settle(20 + 7 * point);
        reset_point(kind, offset, point % 3 == 1, RESTART_SEGMENT);

        // a whole decode after every few resets
        if (point % 4 == 3) begin
          start_segment(0, owner);
          wait_quiet();
        end
      end

      // request crossing, from before the request is seen until after it is taken
      for (int point = 0; point < 8; point++) begin
        start_segment(3, owner);
        wait_plane_sent(12'h730, owner);
        plane_end = in_flight[12'h730].last_plane_time;
        #(plane_end + request_delay - 2.5 + 0.43 * real'(point) - $realtime);
        reset_point(kind, 0.0, 1'b0, RESTART_SEGMENT);
      end
    end
    start_segment(0, owner);
    wait_quiet();
    require_first_cycle_transfers(3 * (2 * 12 + 8));
  endtask

  function automatic void require_first_cycle_transfers(int count);
    if (first_cycle_transfers < count) begin
      fail($sformatf("only %0d of %0d resets ended with a beat taken in the first cycle of s_axis_tready",
                     first_cycle_transfers, count));
    end
  endfunction

  // The last beat of the held plane is shown 0 to 14 cycles after the 128th data beat of the codeword
  // whose table update it races, and every delay must give one of the two legal outcomes. A fabric
  // cycle is 1.25 to 1.5 decoder cycles, so one sweep can step over the cycle in which the update is
  // written. Each of the four sweeps starts 61 idle fabric cycles later than the one before, which
  // moves the phase of the clocks by about 0.3 decoder cycles at 1.0 ns and 0.6 at 0.833 ns.
  task automatic test_table_copy();
    power_up();
    for (int sweep = 0; sweep < 4; sweep++) begin
      settle(61 * sweep);
      for (int delay = 0; delay < 15; delay++) begin
        int others;
        int wrong;
        string share;
        others = other_outcomes;
        wrong = wrong_outcomes;
        show_delay = delay;
        run_segment(0);
        share = wrong_outcomes > wrong ? "only part" : other_outcomes > others ? "none" : "all";
        $display("%t sweep %0d, show delay %0d: the copy holds %s of the update", $realtime, sweep, delay, share);
      end
    end
  endtask

  // pairs of decoder resets while m_axis_tready is low, the second before the flag of the first has
  // left, with the flag on the port or behind a held data beat
  task automatic test_reset_flags();
    int owner;
    int spacings [] = '{8, 16, 32};
    int first_lengths [] = '{16, 26, 21, 18};
    int second_lengths [] = '{26, 16, 18, 23};
    power_up();
    foreach (spacings[n]) begin
      for (int held = 0; held < 2; held++) begin
        for (int choice = 2 * held; choice < 2 * held + 2; choice++) begin
          int flags;
          start_segment(0, owner);
          sink_hold = 1'b1;
          wait_plane_sent(12'h710, owner);
          if (held) while (!m_axis_tvalid) @(posedge fab_clk);
          else settle(100);
          flags = reset_flag_count;
          #(0.37 * fab_period);
          decoder_reset(real'(first_lengths[choice]) * fab_period);
          settle(spacings[n]);
          #(0.37 * fab_period);
          decoder_reset(real'(second_lengths[choice]) * fab_period);
          settle(300);
          sink_hold = 1'b0;

          // a second flag follows the first one back to back, after the bench is already quiet
          wait_quiet();
          settle(20);
          if (reset_flag_count - flags != 1) begin
            string place;
            place = held ? "behind a held beat" : "on the port";
            fail($sformatf("%0d reset flags for two decoder resets %0d cycles apart, flag %s, expected one",
                           reset_flag_count - flags, spacings[n], place));
          end
        end
      end
    end
    start_segment(0, owner);
    wait_quiet();
  endtask

  // a random point in a fabric cycle, clear of both edges
  function automatic real random_offset();
    return (0.02 + 0.96 * real'(random_below(1000)) / 1000.0) * fab_period;
  endfunction

  // Pairs of decoder resets on an idle block with m_axis_tready low. The second falls 0 to 15 cycles
  // after the first rises, at a random point in the cycle, so that some pairs are seen in the cycle
  // in which the first flag enters the output stage. Every pair must give one flag.
  task automatic test_reset_entry();
    int owner;
    power_up();
    for (int pair = 0; pair < 64; pair++) begin
      int spacing;
      int flags;
      real offset;
      spacing = pair % 16;
      start_segment(RESTART_SEGMENT, owner);
      wait_quiet();
      sink_hold = 1'b1;
      settle(2);
      flags = reset_flag_count;
      #(random_offset());
      decoder_reset(18.0 * fab_period);
      settle(spacing);
      offset = random_offset();
      #(offset);
      decoder_reset(17.0 * fab_period);
      settle(300);
      sink_hold = 1'b0;
      wait_quiet();
      settle(20);
      if (reset_flag_count - flags != 1) begin
        fail($sformatf("%0d reset flags for two decoder resets, the second %0d fab_clk edges and %0.3f ns after the first rose, expected one",
                       reset_flag_count - flags, spacing, offset));
      end
    end
    start_segment(0, owner);
    wait_quiet();
  endtask

  task automatic test_backpressure();
    sink_stall_percent = 100;
    sink_stall_cycles = 5000;
    request_stall_percent = 100;
    request_stall_cycles = 6000;
    test_script();
  endtask

  initial begin : main
    int seed;
    $timeformat(-9, 3, " ns", 14);
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      random_state = random_state ^ (64'(seed) * 64'hD1B5_4A32_D192_ED03);
      void'(random_word());
    end
    void'($value$plusargs("period_ns=%f", dec_period));
    verbose = $test$plusargs("verbose");
    fab_period = FAB_PERIOD_NS * FAB_PERIOD_OFFSET;
    fab_start = 0.3183 * dec_period;
    minimum_reset = 16.0 * fab_period;

    case (test_name)
      "workload": begin
        load_cases("workload");
        watchdog_ns = 80.0e3;
      end
      "escalate": begin
        load_cases("escalate");
        gap_percent = 10;
        ready_percent = 85;
        flash_delay = 600;
        watchdog_ns = 120.0e3;
      end
      "config": begin
        load_cases("config");
        gap_percent = 10;
        ready_percent = 90;
        flash_delay = 300;
        watchdog_ns = 200.0e3;
      end
      "guards": begin
        load_cases("guards");
        gap_percent = 5;
        watchdog_ns = 40.0e3;
      end
      "backpressure": begin
        load_cases("backpressure");
        gap_percent = 20;
        ready_percent = 50;
        request_ready_percent = 60;
        flash_delay = 200;
        late_inputs = 1'b1;
        watchdog_ns = 150.0e3;
      end
      "errors": begin
        load_cases("errors");
        gap_percent = 15;
        ready_percent = 70;
        flash_delay = 100;
        watchdog_ns = 100.0e3;
      end
      "dec_reset": begin
        load_cases("resets");
        watchdog_ns = 600.0e3;
      end
      "fab_reset": begin
        load_cases("resets");
        watchdog_ns = 400.0e3;
      end
      "convergence": begin
        load_cases("convergence");
        gap_percent = 10;
        ready_percent = 90;
        watchdog_ns = 100.0e3;
      end
      "table_copy": begin
        load_cases("table_copy");
        watchdog_ns = 600.0e3;
      end
      "reset_flags": begin
        load_cases("resets");
        watchdog_ns = 200.0e3;
      end
      "reset_entry": begin
        load_cases("resets");
        watchdog_ns = 100.0e3;
      end
      "soft_pages": begin
        load_cases("soft_pages");
        gap_percent = 10;
        ready_percent = 90;
        flash_delay = 300;
        watchdog_ns = 200.0e3;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    void'($value$plusargs("watchdog_ns=%f", watchdog_ns));
    fork
      run_dec_clock();
      run_fab_clock();
      watchdog();
    join_none

    case (test_name)
      "workload": test_workload();
      "dec_reset": test_decoder_reset();
      "fab_reset": test_fabric_reset();
      "backpressure": test_backpressure();
      "table_copy": test_table_copy();
      "reset_flags": test_reset_flags();
      "reset_entry": test_reset_entry();
      default: test_script();
    endcase
    settle(300);
    finish_run();
  end

endmodule

module nitre_check_state #(
  parameter int LANES = 32,
  localparam int GROUPS = 64 / LANES
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // old state of the layer being read, from the check-node memory; bit 15
  // of every row is written as 0 and never read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0]        cns_rdata,
  input  logic                stage_load,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]          old_load,
  output logic [959:0]        old_state,

  // final minima of the layer being written back
  input  logic [15*LANES-1:0] track_next,
  input  logic [GROUPS-1:0]   final_load,
  input  logic [1:0]          cns_word,
  output logic [255:0]        cns_wdata,

  // new messages
  input  logic                new_enable,
  input  logic [5:0]          new_position,
  input  logic [63:0]         q_signs,
  output logic [319:0]        r_new
);

  function automatic logic [3:0] normalize(input logic [3:0] magnitude);
    return magnitude - {2'b00, magnitude[3:2]};
  endfunction

  // memory word to rows: row 16k+j at bits [16j+14:16j]
  logic [239:0] rdata_rows;

  for (genvar row = 0; row < 16; row++) begin : g_unpack
    assign rdata_rows[15*row +: 15] = cns_rdata[16*row +: 15];
  end

  // old state, one memory word of 16 rows at a time; with 32 lanes rows
  // 0-15 come through a staging word, because four words must reach the
  // rows in three cycles at the layer boundary
  logic [239:0] word_source [4];

  if (LANES == 32) begin : g_stage
    logic stage_clk;
    logic [239:0] stage;

    nitre_clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_load),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage <= rdata_rows;
    end

    assign word_source[0] = stage;
  end else begin : g_direct
    assign word_source[0] = rdata_rows;
  end

  for (genvar word = 0; word < 4; word++) begin : g_old
    logic word_clk;
    logic [239:0] rows;

    if (word > 0) begin : g_source
      assign word_source[word] = rdata_rows;
    end

    nitre_clock_gate u_gate (
      .clk     (clk),
      .enable  (old_load[word]),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      rows <= word_source[word];
    end

    assign old_state[240*word +: 240] = rows;
  end

  // final state, one row group at a time
  logic [959:0] final_state;

  for (genvar group = 0; group < GROUPS; group++) begin : g_final
    logic group_clk;
    logic [15*LANES-1:0] rows;

    nitre_clock_gate u_gate (
      .clk     (clk),
      .enable  (final_load[group]),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      rows <= track_next;
    end

    assign final_state[15*LANES*group +: 15*LANES] = rows;
  end

  for (genvar row = 0; row < 16; row++) begin : g_pack
    assign cns_wdata[16*row +: 16] = {1'b0, final_state[15*(16*cns_word+row) +: 15]};
  end

  // new messages, signed
  for (genvar row = 0; row < 64; row++) begin : g_new
    logic [14:0] state;
    logic [3:0]  magnitude;
    logic [4:0]  message;

    assign state = final_state[15*row +: 15];
    assign magnitude = normalize(state[13:8] == new_position ? state[7:4] : state[3:0]);
    assign message = state[14] ^ q_signs[row] ? 5'd0 - {1'b0, magnitude} : {1'b0, magnitude};

    always_ff @(posedge clk) begin
      if (new_enable) begin
        r_new[5*row +: 5] <= message;
      end
    end
  end

endmodule

`timescale 1ns / 1ps

module nitre_ldpc_xcheck_tb;

  logic dec_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic dec_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic m_axis_tlast;
  logic [15:0] sr_data;
  logic sr_valid;
  logic sr_ready = 1'b1;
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
    .scan_en       (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Half periods of the clocks: 0.5 and 0.6254 ns at the 1.0 GHz level. +period_ns and
  // +fab_period_ns give another level's periods (the fabric's with the bench's offset of
  // 1.000707, so that the edges never line up).
  real dec_half = 0.5;
  real fab_half = 0.6254;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) dec_half = period / 2.0;
    if ($value$plusargs("fab_period_ns=%f", period)) fab_half = period * 1.000707107 / 2.0;
    $display("four-state check: dec_clk period %0.4f ns, fab_clk period %0.4f ns", 2.0 * dec_half, 2.0 * fab_half);
    fork
      forever #(dec_half) dec_clk = ~dec_clk;
      begin
        #0.3183;
        forever #(fab_half) fab_clk = ~fab_clk;
      end
    join_none
  end

  // control outputs are judged from the fourth fabric edge of the first reset on
  int edges = 0;
  int unknown_edges = 0;
  int beats = 0;
  int decoded = 0;
  int flags = 0;
  logic [63:0] status = '0;

  always @(posedge fab_clk) begin
    edges <= edges + 1;
    if (edges >= 4 && $isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, sr_valid})) begin
      unknown_edges <= unknown_edges + 1;
      $error("control output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b sr_valid %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, sr_valid);
    end
    if (edges >= 4 && m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
      $error("m_axis_tdata unknown on beat %0d: %h", beats, m_axis_tdata);
    end
    if (edges >= 4 && sr_valid === 1'b1 && $isunknown(sr_data)) $error("sr_data unknown: %h", sr_data);
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      beats <= m_axis_tlast === 1'b1 ? 0 : beats + 1;
      if (m_axis_tlast === 1'b1 && beats == 128) begin
        decoded <= decoded + 1;
        status <= m_axis_tdata;
      end else if (m_axis_tlast === 1'b1 && beats == 0 && m_axis_tdata[27:24] == 4'd2) begin
        flags <= flags + 1;
      end else if (m_axis_tlast === 1'b1) begin
        $error("packet of %0d beats ends with %h", beats + 1, m_axis_tdata);
      end
    end
  end

  task automatic send(logic user, logic last, logic [63:0] data);
    @(posedge fab_clk);
    s_axis_tvalid <= 1'b1;
    s_axis_tuser <= user;
    s_axis_tlast <= last;
    s_axis_tdata <= data;
    @(posedge fab_clk);
    while (s_axis_tready !== 1'b1) @(posedge fab_clk);
    s_axis_tvalid <= 1'b0;
  endtask

  initial begin
    // both resets from power-up, then each alone
    #21.0;
    fab_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    #300.0;
    dec_rst_n = 1'b0;
    #21.0;
    dec_rst_n = 1'b1;
    #300.0;
    fab_rst_n = 1'b0;
    #21.0;
    fab_rst_n = 1'b1;
    #300.0;

    // the first codeword after reset is the all-zero one, which converges in its first iteration
    send(1'b1, 1'b0, {4'h2, 59'd0, 1'b1});
    send(1'b0, 1'b1, {36'd0, 12'h110, 16'h0002});
    send(1'b1, 1'b0, {4'h1, 60'h123});
    for (int column = 0; column < 144; column++) send(1'b0, column == 143, 64'd0);
    fork
      begin
        wait (decoded == 1);
      end
      begin
        #20000.0;
        $error("no decoded packet within 20 us");
      end
    join_any
    #20.0;
    if (flags != 1) $error("%0d reset flags after one decoder reset", flags);
    if ($isunknown(status) || status[23:0] != 24'h410123) $error("status beat %h, expected a converged tag 123", status);
    if (unknown_edges == 0) $display("four-state check: no control output unknown after reset");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int MAX_CYCLES = 4096;
  localparam int EXTRA_CYCLES = 256;

  logic dec_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  nitre_ldpc dut (
    .dec_clk(dec_clk),
    .dec_rst_n(1'b1),
    .fab_clk(fab_clk),
    .fab_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(64'd0),
    .s_axis_tvalid(1'b0),
    .s_axis_tlast(1'b0),
    .s_axis_tuser(1'b0),
    .s_axis_tready(),
    .m_axis_tdata(),
    .m_axis_tvalid(),
    .m_axis_tlast(),
    .m_axis_tready(1'b0),
    .sr_data(),
    .sr_valid(),
    .sr_ready(1'b0)
  );

  // both clocks at the shift period of 10 ns
  always #5 dec_clk = ~dec_clk;
  always #5 fab_clk = ~fab_clk;

  function automatic logic pattern(int chain, int cycle);
    logic [31:0] value;
    value = (cycle + 1) * 32'h9E3779B1 ^ (chain + 1) * 32'h85EBCA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[0];
  endfunction

  int lag [CHAINS];
  logic sample [CHAINS][MAX_CYCLES];
  int cycles;
  int failures;

  initial begin
    // cycles from scan_in[N] to scan_out[N] come as +lag_N
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("lag_%0d=%%d", chain), lag[chain])) begin
        $fatal(1, "no +lag_%0d given", chain);
      end
      if (lag[chain] + EXTRA_CYCLES > cycles) begin
        cycles = lag[chain] + EXTRA_CYCLES;
      end
    end
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "chains longer than the bench allows");
    end

    // scan_in changes 1 ns after each rising edge and scan_out is sampled 1 ns before it
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #4;
      for (int chain = 0; chain < CHAINS; chain++) begin
        sample[chain][cycle] = scan_out[chain];
      end
      #2;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, cycle);
      end
      #4;
    end

    // A chain passes when its output is its own input, one way up or inverted, after its lag.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int same;
      int inverted;
      int compared;
      same = 0;
      inverted = 0;
      compared = 0;
      for (int cycle = lag[chain]; cycle < cycles; cycle++) begin
        compared++;
        if (sample[chain][cycle] === pattern(chain, cycle - lag[chain])) begin
          same++;
        end
        if (sample[chain][cycle] === !pattern(chain, cycle - lag[chain])) begin
          inverted++;
        end
      end
      if (same == compared || inverted == compared) begin
        $display("chain %0d: %0d bits after %0d cycles, %s", chain, compared, lag[chain],
                 same == compared ? "true" : "inverted");
      end else begin
        $display("FAIL chain %0d: %0d of %0d bits wrong after %0d cycles", chain,
                 compared - (same > inverted ? same : inverted), compared, lag[chain]);
        failures++;
      end
    end
    if (failures) begin
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    end else begin
      $display("scan shift: all %0d chains shift", CHAINS);
    end
    $finish;
  end

endmodule

// Checks inside the design, compiled with the testbench by tests/bench.sh (PROBES=1) and
// tests/probes.sh. The sign-off bench stays at the ports, so these are not part of it.

module nitre_sequencer_bounds
  import nitre_code_pkg::*;
(
  input logic       clk,
  input logic       rst,
  input logic [9:0] read_index,
  input logic [9:0] write_index,
  input logic [7:0] read_column,
  input logic [7:0] write_column,
  input logic [5:0] write_position,
  input logic [7:0] commit_column,
  input logic       apply
);

  // the table registers hold a legal entry from the second edge after a reset
  logic [1:0] settled = '0;

  always @(posedge clk) begin
    if (rst) settled <= 2'd1;
    else if (settled != 2'd0) settled <= 2'd2;
  end

  // read and write descriptors
  always @(posedge clk) begin
    if (!rst && settled == 2'd2) begin
      if (read_index >= 10'(NUM_CIRCULANTS))
        $error("bounds: read_index %0d past circulant %0d of the read tables", read_index, NUM_CIRCULANTS - 1);
      if (write_index >= 10'(NUM_CIRCULANTS))
        $error("bounds: write_index %0d past circulant %0d of the write tables", write_index, NUM_CIRCULANTS - 1);
      if (read_column >= 8'(NUM_COLUMNS))
        $error("bounds: read_column %0d past column %0d of the scoreboard", read_column, NUM_COLUMNS - 1);
      if (write_column >= 8'(NUM_COLUMNS))
        $error("bounds: write_column %0d past column %0d", write_column, NUM_COLUMNS - 1);
      if (write_position >= 6'(LAYER_DEGREE))
        $error("bounds: write_position %0d past entry %0d of the entry map", write_position, LAYER_DEGREE - 1);
    end
  end

  // scoreboard update of a commit
  always @(posedge clk) begin
    if (!rst && apply && commit_column >= 8'(NUM_COLUMNS))
      $error("bounds: commit_column %0d past column %0d of the scoreboard", commit_column, NUM_COLUMNS - 1);
  end

endmodule

module nitre_syndrome_bounds
  import nitre_code_pkg::*;
(
  input logic       clk,
  input logic       lookup,
  input logic [7:0] column
);

  // column tables, read only in a lookup
  always @(posedge clk) begin
    if (lookup === 1'b1 && column >= 8'(NUM_COLUMNS))
      $error("bounds: syndrome column %0d past column %0d of the column tables", column, NUM_COLUMNS - 1);
  end

endmodule

bind nitre_layer_sequencer nitre_sequencer_bounds u_bounds (
  .clk            (clk),
  .rst            (rst),
  .read_index     (read_index),
  .write_index    (write_index),
  .read_column    (read_column),
  .write_column   (write_column),
  .write_position (write_position),
  .commit_column  (commit_column),
  .apply          (apply)
);

bind nitre_syndrome nitre_syndrome_bounds u_bounds (
  .clk    (clk),
  .lookup (lookup),
  .column (column)
);

// SRAM activity
// Every chip enable must be low while the block holds no codeword and no packet: the testbench has
// been quiet at the ports for 16 fabric cycles, with both resets released.
module nitre_memory_idle (
  input logic       clk,
  input logic       idle,
  input logic [8:0] enables
);

  localparam string NAMES [9] = '{"read bins 0", "read bins 1", "APP bank 0", "APP bank 1", "layer buffer 0",
                                  "layer buffer 1", "edge signs", "check-node state", "decided data"};

  always @(posedge clk) begin
    if (idle) begin
      for (int memory = 0; memory < 9; memory++) begin
        if (enables[memory] !== 1'b0) $error("memory: %s enabled while the block is idle", NAMES[memory]);
      end
    end
  end

endmodule

// faults for the checks above, one a run: +probe_fault=NAME forces one signal out of its range for
// eight decoder cycles during the first decode, or holds one chip enable while the block is idle
module nitre_probe_faults;

  string fault = "";

  initial begin
    if ($value$plusargs("probe_fault=%s", fault)) begin
      wait (nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.busy === 1'b1);
      repeat (400) @(posedge nitre_ldpc_tb.dec_clk);
      $display("%t probe fault %s", $realtime, fault);
      case (fault)
        "read_index": force nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.read_index = 10'd600;
        "write_index": force nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.write_index = 10'd600;
        "read_column": force nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.read_column = 8'd200;
        "write_column": force nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.write_column = 8'd200;
        "write_position": force nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.write_position = 6'd40;
        "commit_column": force nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.commit_column = 8'd200;
        "syndrome_column": force nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.syndrome_column = 8'd200;
        "idle_enable": begin
          wait (nitre_ldpc_tb.memory_idle === 1'b1);
          force nitre_ldpc_tb.dut.u_decoder.u_core.u_dec_ram.ce = 1'b1;
        end
        default: $error("probe fault %s is not known", fault);
      endcase
      repeat (8) @(posedge nitre_ldpc_tb.dec_clk);
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.read_index;
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.write_index;
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.read_column;
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.write_column;
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.write_position;
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.commit_column;
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_sequencer.syndrome_column;
      release nitre_ldpc_tb.dut.u_decoder.u_core.u_dec_ram.ce;
    end
  end

endmodule

bind nitre_ldpc_tb nitre_memory_idle u_memory_idle (
  .clk     (dec_clk),
  .idle    (memory_idle),
  .enables ({dut.u_decoder.u_core.u_dec_ram.ce, dut.u_decoder.u_core.u_cns_ram.ce,
             dut.u_decoder.u_core.u_sign_ram.ce, dut.u_decoder.u_core.u_layer_buf1.ce,
             dut.u_decoder.u_core.u_layer_buf0.ce, dut.u_decoder.u_core.u_app_bank1.ce,
             dut.u_decoder.u_core.u_app_bank0.ce, dut.u_decoder.u_bins1.ce, dut.u_decoder.u_bins0.ce})
);

bind nitre_ldpc_tb nitre_probe_faults u_probe_faults ();

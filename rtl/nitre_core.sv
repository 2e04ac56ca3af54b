module nitre_core #(
  parameter int LANES = 32,
  localparam int GROUPS = 64 / LANES,
  localparam int GROUP_BITS = GROUPS > 2 ? 2 : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // attempt
  input  logic         start,
  input  logic [5:0]   iter_limit,
  output logic         busy,
  output logic         done,
  output logic         converged,
  output logic [5:0]   iterations,
  output logic [11:0]  iteration_cycles,
  output logic [7:0]   layer_loop_cycles,

  // initialization
  input  logic         init_valid,
  output logic         init_ready,
  input  logic [7:0]   init_column,
  input  logic [319:0] init_llr,

  // finish pass
  input  logic         fin_read,
  input  logic [7:0]   fin_column,
  output logic [63:0]  fin_decisions,
  input  logic         fin_release
);

  // memory ports
  logic         app_ce;
  logic         app_we;
  logic [7:0]   app_addr;
  logic [511:0] app_wdata;
  logic [511:0] app_rdata;
  logic         lb_ce;
  logic         lb_we;
  logic [5:0]   lb_addr;
  logic [511:0] lb_wdata;
  logic [511:0] lb_rdata;
  logic         sign_ce;
  logic         sign_we;
  logic [7:0]   sign_addr;
  logic [255:0] sign_wdata;
  logic [255:0] sign_rdata;
  logic         cns_ce;
  logic         cns_we;
  logic [5:0]   cns_addr;
  logic [1:0]   cns_word;
  logic [255:0] cns_wdata;
  logic [255:0] cns_rdata;
  logic         dec_ce;
  logic         dec_we;
  logic [7:0]   dec_addr;
  logic [63:0]  dec_wdata;
  logic [63:0]  dec_rdata;

  // read pass controls
  logic         app_load;
  logic         lane_load;
  logic [5:0]   rotate_shift;
  logic         old_enable;
  logic [GROUP_BITS-1:0] old_group;
  logic [5:0]   old_position;
  logic         old_zero;
  logic         old_sign_load;
  logic [1:0]   old_sign_slot;
  logic         q_enable;
  logic         track_enable;
  logic         track_first;
  logic [5:0]   track_position;
  logic         new_sign_load;
  logic [1:0]   new_sign_slot;
  logic         stage_load;
  logic [3:0]   old_load;
  logic [GROUPS-1:0] final_load;

  // write pass controls
  logic         wq_load;
  logic         new_enable;
  logic [5:0]   new_position;
  logic         sum_load;
  logic         old_decision_load;
  logic         writeback_load;
  logic [5:0]   return_shift;
  logic         writeback_iteration_one;
  logic         init_load;
  logic         syndrome_clear;
  logic         syndrome_lookup;
  logic [7:0]   syndrome_column;
  logic         syndrome_apply;
  logic         parity_zero;

  // datapath between units
  logic [959:0] old_state;
  logic [63:0]  old_signs;
  logic [63:0]  q_signs;
  logic [15*LANES-1:0] track_next;
  logic [63:0]  wq_signs;
  logic [319:0] r_new;
  logic [63:0]  change;

  assign init_ready = 1'b1;

  nitre_layer_sequencer #(.LANES(LANES)) u_sequencer (
    .clk                     (clk),
    .rst                     (rst),
    .start                   (start),
    .iter_limit              (iter_limit),
    .fin_release             (fin_release),
    .busy                    (busy),
    .done                    (done),
    .converged               (converged),
    .iterations              (iterations),
    .iteration_cycles        (iteration_cycles),
    .layer_loop_cycles       (layer_loop_cycles),
    .init_valid              (init_valid),
    .init_column             (init_column),
    .init_load               (init_load),
    .app_ce                  (app_ce),
    .app_we                  (app_we),
    .app_addr                (app_addr),
    .lb_ce                   (lb_ce),
    .lb_we                   (lb_we),
    .lb_addr                 (lb_addr),
    .sign_ce                 (sign_ce),
    .sign_we                 (sign_we),
    .sign_addr               (sign_addr),
    .cns_ce                  (cns_ce),
    .cns_we                  (cns_we),
    .cns_addr                (cns_addr),
    .cns_word                (cns_word),
    .dec_ce                  (dec_ce),
    .dec_we                  (dec_we),
    .dec_addr                (dec_addr),
    .app_load                (app_load),
    .lane_load               (lane_load),
    .rotate_shift            (rotate_shift),
    .old_enable              (old_enable),
    .old_group               (old_group),
    .old_position            (old_position),
    .old_zero                (old_zero),
    .old_sign_load           (old_sign_load),
    .old_sign_slot           (old_sign_slot),
    .q_enable                (q_enable),
    .track_enable            (track_enable),
    .track_first             (track_first),
    .track_position          (track_position),
    .new_sign_load           (new_sign_load),
    .new_sign_slot           (new_sign_slot),
    .stage_load              (stage_load),
    .old_load                (old_load),
    .final_load              (final_load),
    .wq_load                 (wq_load),
    .new_enable              (new_enable),
    .new_position            (new_position),
    .sum_load                (sum_load),
    .old_decision_load       (old_decision_load),
    .writeback_load          (writeback_load),
    .return_shift            (return_shift),
    .writeback_iteration_one (writeback_iteration_one),
    .syndrome_clear          (syndrome_clear),
    .syndrome_lookup         (syndrome_lookup),
    .syndrome_column         (syndrome_column),
    .syndrome_apply          (syndrome_apply),
    .parity_zero             (parity_zero)
  );

  // read pass
  nitre_lane_array #(.LANES(LANES)) u_lanes (
    .clk            (clk),
    .app_rdata      (app_rdata),
    .app_load       (app_load),
    .lane_load      (lane_load),
    .rotate_shift   (rotate_shift),
    .old_enable     (old_enable),
    .old_group      (old_group),
    .old_position   (old_position),
    .old_zero       (old_zero),
    .old_state      (old_state),
    .old_signs      (old_signs),
    .q_enable       (q_enable),
    .q_word         (lb_wdata),
    .q_signs        (q_signs),
    .track_enable   (track_enable),
    .track_first    (track_first),
    .track_position (track_position),
    .track_next     (track_next)
  );

  nitre_edge_sign u_edge_sign (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .sign_rdata (sign_rdata),
    .old_load   (old_sign_load),
    .old_slot   (old_sign_slot),
    .old_signs  (old_signs),
    .q_signs    (q_signs),
    .new_load   (new_sign_load),
    .new_slot   (new_sign_slot),
    .sign_wdata (sign_wdata)
  );

  nitre_check_state #(.LANES(LANES)) u_check_state (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cns_rdata       (cns_rdata),
    .stage_load      (stage_load),
    .old_load        (old_load),
    .old_state       (old_state),
    .track_next      (track_next),
    .final_load      (final_load),
    .cns_word        (cns_word),
    .cns_wdata       (cns_wdata),
    .new_enable      (new_enable),
    .new_position    (new_position),
    .q_signs         (wq_signs),
    .r_new           (r_new)
  );

  // write pass
  nitre_write_path u_write_path (
    .clk            (clk),
    .lb_rdata       (lb_rdata),
    .q_load         (wq_load),
    .q_signs        (wq_signs),
    .r_new          (r_new),
    .sum_load       (sum_load),
    .dec_rdata      (dec_rdata),
    .old_load       (old_decision_load),
    .writeback_load (writeback_load),
    .return_shift   (return_shift),
    .iteration_one  (writeback_iteration_one),
    .init_llr       (init_llr),
    .init_load      (init_load),
    .app_wdata      (app_wdata),
    .dec_wdata      (dec_wdata),
    .change         (change)
  );

  nitre_syndrome u_syndrome (
    .clk         (clk),
    .clear       (syndrome_clear),
    .lookup      (syndrome_lookup),
    .column      (syndrome_column),
    .change      (change),
    .apply       (syndrome_apply),
    .parity_zero (parity_zero)
  );

  // memories
  nitre_sram_256x256 u_app_bank0 (
    .clk   (clk),
    .ce    (app_ce),
    .we    (app_we),
    .addr  (app_addr),
    .wdata (app_wdata[255:0]),
    .rdata (app_rdata[255:0])
  );

  nitre_sram_256x256 u_app_bank1 (
    .clk   (clk),
    .ce    (app_ce),
    .we    (app_we),
    .addr  (app_addr),
    .wdata (app_wdata[511:256]),
    .rdata (app_rdata[511:256])
  );

  nitre_sram_64x256 u_layer_buf0 (
    .clk   (clk),
    .ce    (lb_ce),
    .we    (lb_we),
    .addr  (lb_addr),
    .wdata (lb_wdata[255:0]),
    .rdata (lb_rdata[255:0])
  );

  nitre_sram_64x256 u_layer_buf1 (
    .clk   (clk),
    .ce    (lb_ce),
    .we    (lb_we),
    .addr  (lb_addr),
    .wdata (lb_wdata[511:256]),
    .rdata (lb_rdata[511:256])
  );

  nitre_sram_256x256 u_sign_ram (
    .clk   (clk),
    .ce    (sign_ce),
    .we    (sign_we),
    .addr  (sign_addr),
    .wdata (sign_wdata),
    .rdata (sign_rdata)
  );

  nitre_sram_64x256 u_cns_ram (
    .clk   (clk),
    .ce    (cns_ce),
    .we    (cns_we),
    .addr  (cns_addr),
    .wdata (cns_wdata),
    .rdata (cns_rdata)
  );

  // the finish pass reads only while the core holds its decision writes
  nitre_sram_256x64 u_dec_ram (
    .clk   (clk),
    .ce    (dec_ce || fin_read),
    .we    (dec_we && !fin_read),
    .addr  (fin_read ? fin_column : dec_addr),
    .wdata (dec_wdata),
    .rdata (dec_rdata)
  );

  assign fin_decisions = dec_rdata;

  a_dec_one_access: assert property (@(posedge clk) disable iff (rst)
      !(fin_read && dec_ce));
  a_lanes_supported: assert property (@(posedge clk) LANES == 32 || LANES == 16);

endmodule

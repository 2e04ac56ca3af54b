module nitre_decoder #(
  parameter int LANES = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [65:0] in_word,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [64:0] out_word,

  output logic        req_valid,
  input  logic        req_ready,
  output logic [15:0] req_word
);

  // parser
  logic [1:0]   slot_free;
  logic [1:0]   slot_waiting;
  logic [23:0]  slot_tag;
  logic [3:0]   slot_page;
  logic [3:0]   slot_level;
  logic [77:0]  slot_result;
  logic [1:0]   slot_reestimate;
  logic [1:0]   parser_write;
  logic [7:0]   parser_address;
  logic [127:0] parser_data;
  logic         config_valid;
  logic [11:0]  config_address;
  logic [5:0]   config_value;
  logic         plane_done;
  logic         plane_slot;
  logic [1:0]   plane_index;
  logic [11:0]  plane_tag;
  logic [1:0]   plane_page;
  logic         event_valid;
  logic         event_pop;
  logic [19:0]  event_fields;

  nitre_packet_parser u_parser (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_word        (in_word),
    .slot_free      (slot_free),
    .slot_waiting   (slot_waiting),
    .slot_tag       (slot_tag),
    .slot_page      (slot_page),
    .slot_level     (slot_level),
    .bins_write     (parser_write),
    .bins_address   (parser_address),
    .bins_data      (parser_data),
    .config_valid   (config_valid),
    .config_address (config_address),
    .config_value   (config_value),
    .plane_done     (plane_done),
    .plane_slot     (plane_slot),
    .plane_index    (plane_index),
    .plane_tag      (plane_tag),
    .plane_page     (plane_page),
    .event_valid    (event_valid),
    .event_pop      (event_pop),
    .event_fields   (event_fields)
  );

  // master registers
  logic         update_valid;
  logic [1:0]   update_page;
  logic [1:0]   update_level;
  logic [7:0]   update_mask;
  logic [39:0]  update_values;
  logic [279:0] table_entries;
  logic [17:0]  iteration_limits;
  logic [1:0]   highest_level;
  logic         reestimate_enable;

  nitre_config u_config (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .config_valid      (config_valid),
    .config_address    (config_address),
    .config_value      (config_value),
    .update_valid      (update_valid),
    .update_page       (update_page),
    .update_level      (update_level),
    .update_mask       (update_mask),
    .update_values     (update_values),
    .table_entries     (table_entries),
    .iteration_limits  (iteration_limits),
    .highest_level     (highest_level),
    .reestimate_enable (reestimate_enable)
  );

  // slots
  logic        core_start;
  logic [5:0]  core_iter_limit;
  logic        core_busy;
  logic        core_done;
  logic        core_converged;
  logic [5:0]  core_iterations;
  logic [11:0] core_iteration_cycles;
  logic [7:0]  core_layer_loop_cycles;
  logic        escalate_release;
  logic        init_start;
  logic        init_slot;
  logic [1:0]  init_level;
  logic [69:0] init_table;
  logic        init_busy;
  logic [11:0] init_cycles;
  logic        finish_valid;
  logic        finish_slot;
  logic        finish_take;
  logic        finish_free;
  logic        finish_reading;

  nitre_slot_scheduler u_scheduler (
    .clk                    (clk),
    .rst                    (rst),
    .scan_en                (scan_en),
    .plane_done             (plane_done),
    .plane_slot             (plane_slot),
    .plane_index            (plane_index),
    .plane_tag              (plane_tag),
    .plane_page             (plane_page),
    .table_entries          (table_entries),
    .iteration_limits       (iteration_limits),
    .highest_level          (highest_level),
    .reestimate_enable      (reestimate_enable),
    .slot_free              (slot_free),
    .slot_waiting           (slot_waiting),
    .slot_tag               (slot_tag),
    .slot_page              (slot_page),
    .slot_level             (slot_level),
    .slot_result            (slot_result),
    .slot_reestimate        (slot_reestimate),
    .core_start             (core_start),
    .core_iter_limit        (core_iter_limit),
    .core_busy              (core_busy),
    .core_done              (core_done),
    .core_converged         (core_converged),
    .core_iterations        (core_iterations),
    .core_iteration_cycles  (core_iteration_cycles),
    .core_layer_loop_cycles (core_layer_loop_cycles),
    .escalate_release       (escalate_release),
    .init_start             (init_start),
    .init_slot              (init_slot),
    .init_level             (init_level),
    .init_table             (init_table),
    .init_busy              (init_busy),
    .init_cycles            (init_cycles),
    .finish_valid           (finish_valid),
    .finish_slot            (finish_slot),
    .finish_take            (finish_take),
    .finish_free            (finish_free),
    .finish_reading         (finish_reading),
    .req_valid              (req_valid),
    .req_ready              (req_ready),
    .req_word               (req_word)
  );

  // read bins, one memory per slot
  logic         init_read;
  logic         init_read_slot;
  logic [7:0]   init_address;
  logic         finish_read;
  logic         finish_read_slot;
  logic [7:0]   finish_address;
  logic [1:0]   bins_enable;
  logic [1:0]   bins_write;
  logic [7:0]   bins_address [2];
  logic [127:0] bins_rdata [2];

  for (genvar s = 0; s < 2; s++) begin : g_bins
    logic by_parser;
    logic by_init;
    logic by_finish;

    assign by_parser = parser_write[s];
    assign by_init = init_read && init_read_slot == s;
    assign by_finish = finish_read && finish_read_slot == s;
    assign bins_enable[s] = by_parser || by_init || by_finish;
    assign bins_write[s] = by_parser;
    assign bins_address[s] = ({8{by_parser}} & parser_address) | ({8{by_init}} & init_address) | ({8{by_finish}} & finish_address);

    a_one_user: assert property (@(posedge clk) disable iff (rst)
      32'(by_parser) + 32'(by_init) + 32'(by_finish) <= 1);
  end

  nitre_sram_256x128 u_bins0 (
    .clk   (clk),
    .ce    (bins_enable[0]),
    .we    (bins_write[0]),
    .addr  (bins_address[0]),
    .wdata (parser_data),
    .rdata (bins_rdata[0])
  );

  nitre_sram_256x128 u_bins1 (
    .clk   (clk),
    .ce    (bins_enable[1]),
    .we    (bins_write[1]),
    .addr  (bins_address[1]),
    .wdata (parser_data),
    .rdata (bins_rdata[1])
  );

  // initialization
  logic         core_init_valid;
  logic         core_init_ready;
  logic [7:0]   core_init_column;
  logic [319:0] core_init_llr;

  nitre_init_sequencer u_init (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .start        (init_start),
    .start_slot   (init_slot),
    .start_level  (init_level),
    .copy_table   (init_table),
    .bins_read    (init_read),
    .bins_slot    (init_read_slot),
    .bins_address (init_address),
    .bins_data    (bins_rdata[init_read_slot]),
    .init_valid   (core_init_valid),
    .init_ready   (core_init_ready),
    .init_column  (core_init_column),
    .init_llr     (core_init_llr),
    .busy         (init_busy),
    .cycles       (init_cycles)
  );

  // finish pass
  logic        core_fin_read;
  logic [7:0]  core_fin_column;
  logic [63:0] core_fin_decisions;
  logic        finish_release;

  nitre_finish_pass u_finish (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .done_valid      (finish_valid),
    .done_slot       (finish_slot),
    .take            (finish_take),
    .free            (finish_free),
    .reading         (finish_reading),
    .slot_tag        (slot_tag),
    .slot_page       (slot_page),
    .slot_level      (slot_level),
    .slot_result     (slot_result),
    .slot_reestimate (slot_reestimate),
    .bins_read       (finish_read),
    .bins_slot       (finish_read_slot),
    .bins_address    (finish_address),
    .bins_data       (bins_rdata[finish_read_slot]),
    .fin_read        (core_fin_read),
    .fin_column      (core_fin_column),
    .fin_decisions   (core_fin_decisions),
    .fin_release     (finish_release),
    .update_valid    (update_valid),
    .update_page     (update_page),
    .update_level    (update_level),
    .update_mask     (update_mask),
    .update_values   (update_values),
    .event_valid     (event_valid),
    .event_fields    (event_fields),
    .event_pop       (event_pop),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_word        (out_word)
  );

  // decoder core
  nitre_core #(
    .LANES (LANES)
  ) u_core (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .start             (core_start),
    .iter_limit        (core_iter_limit),
    .busy              (core_busy),
    .done              (core_done),
    .converged         (core_converged),
    .iterations        (core_iterations),
    .iteration_cycles  (core_iteration_cycles),
    .layer_loop_cycles (core_layer_loop_cycles),
    .init_valid        (core_init_valid),
    .init_ready        (core_init_ready),
    .init_column       (core_init_column),
    .init_llr          (core_init_llr),
    .fin_read          (core_fin_read),
    .fin_column        (core_fin_column),
    .fin_decisions     (core_fin_decisions),
    .fin_release       (finish_release || escalate_release)
  );

endmodule

module nitre_config (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         config_valid,
  input  logic [11:0]  config_address,
  input  logic [5:0]   config_value,

  input  logic         update_valid,
  input  logic [1:0]   update_page,
  input  logic [1:0]   update_level,
  input  logic [7:0]   update_mask,
  input  logic [39:0]  update_values,

  output logic [279:0] table_entries,
  output logic [17:0]  iteration_limits,
  output logic [1:0]   highest_level,
  output logic         reestimate_enable
);

  localparam int PAGES = 4;
  localparam int ENTRIES = 14;

  // address decode
  logic [1:0] config_page;
  logic [3:0] config_entry;
  logic [1:0] config_level;
  logic       config_table;
  logic       config_limit;
  logic       config_policy;
  logic [4:0] config_llr;

  assign config_page = config_address[5:4];
  assign config_entry = config_address[3:0];
  assign config_level = config_address[1:0];
  assign config_table = config_valid && config_address[11:6] == 6'd0 && config_entry < 4'd14;
  assign config_limit = config_valid && config_address[11:2] == 10'h040 && config_level != 2'd3;
  assign config_policy = config_valid && config_address == 12'h110;

  // -16 has no place in the symmetric LLR range, so it is stored as -15
  assign config_llr = (config_value[4:0] == 5'b10000) ? 5'b10001 : config_value[4:0];

  // table entries, one gate per page type
  for (genvar p = 0; p < PAGES; p++) begin : g_page
    logic page_write;
    logic page_clk;

    assign page_write = (config_table && config_page == p) || (update_valid && update_page == p);

    nitre_clock_gate u_gate (
      .clk     (clk),
      .enable  (page_write),
      .reset   (rst),
      .scan_en (scan_en),
      .gclk    (page_clk)
    );

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      localparam logic [4:0] RESET_LLR = (e % 2 == 1) ? 5'b11001 : 5'b00111;
      // entries 0 and 1 hold level 0, 2 to 5 level 1, 6 to 13 level 2
      localparam logic [1:0] LEVEL = (e < 2) ? 2'd0 : (e < 6) ? 2'd1 : 2'd2;
      localparam int         BIN = (e < 2) ? e : (e < 6) ? e - 2 : e - 6;
      logic       by_config;
      logic       by_update;
      logic [4:0] entry;

      // a configuration write wins over a re-estimation write in the same
      // cycle; a re-estimation writes all entries of its level in one cycle
      assign by_config = config_table && config_page == p && config_entry == e;
      assign by_update = update_valid && update_page == p && update_level == LEVEL && update_mask[BIN];

      always_ff @(posedge page_clk) begin
        if (rst) begin
          entry <= RESET_LLR;
        end else if (by_config) begin
          entry <= config_llr;
        end else if (by_update) begin
          entry <= update_values[5 * BIN +: 5];
        end
      end

      assign table_entries[(p * ENTRIES + e) * 5 +: 5] = entry;
    end
  end

  // iteration limits and policy
  logic       policy_write;
  logic       policy_clk;
  logic [5:0] limit [3];
  logic [5:0] config_iterations;

  assign policy_write = config_limit || config_policy;
  assign config_iterations = (config_value[5:0] == 6'd0) ? 6'd1 : config_value[5:0];

  nitre_clock_gate u_policy_gate (
    .clk     (clk),
    .enable  (policy_write),
    .reset   (rst),
    .scan_en (scan_en),
    .gclk    (policy_clk)
  );

  always_ff @(posedge policy_clk) begin
    if (rst) begin
      limit[0] <= 6'd20;
      limit[1] <= 6'd20;
      limit[2] <= 6'd20;
      highest_level <= 2'd2;
      reestimate_enable <= 1'b1;
    end else begin
      if (config_limit) begin
        limit[config_level] <= config_iterations;
      end
      if (config_policy) begin
        highest_level <= (config_value[1:0] == 2'd3) ? 2'd2 : config_value[1:0];
        reestimate_enable <= config_value[2];
      end
    end
  end

  assign iteration_limits = {limit[2], limit[1], limit[0]};

endmodule

module nitre_table_update (
  input  logic         clk,
  input  logic         rst,

  input  logic         start,
  input  logic [1:0]   level,
  input  logic [1:0]   page,
  input  logic [223:0] counts,

  // the level's new entries, written to the master table in one cycle
  output logic         write_valid,
  output logic [1:0]   write_page,
  output logic [1:0]   write_level,
  output logic [7:0]   write_mask,
  output logic [39:0]  write_values,
  output logic         busy
);

  typedef enum logic [2:0] {
    IDLE,
    SUM,
    SETTLE,
    TOTAL,
    BINS,
    DRAIN,
    COMMIT
  } state_t;

  // base-2 logarithm in eighths: leading one position, then the three bits below it
  function automatic logic [6:0] log_eighths(input logic [13:0] x);
    logic [16:0] padded;
    logic [6:0]  result;
    padded = {x, 3'b000};
    result = 7'd0;
    for (int i = 0; i < 14; i++) begin
      if (x[i]) begin
        result = {4'(i), padded[i +: 3]};
      end
    end
    return result;
  endfunction

  state_t     state;
  logic [2:0] index;
  logic        selected_valid;
  logic        selected_sum;
  logic [2:0]  selected_bin;
  logic [13:0] selected_zeros;
  logic [13:0] selected_ones;
  logic        bin_valid;
  logic [2:0] last_bin;

  assign last_bin = (level == 2'd2) ? 3'd7 : (level == 2'd1) ? 3'd3 : 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      index <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= SUM;
            index <= 3'd0;
          end
        end
        SUM: begin
          index <= index + 3'd1;
          if (index == 3'd7) begin
            state <= SETTLE;
          end
        end
        SETTLE: begin
          state <= TOTAL;
        end
        TOTAL: begin
          state <= BINS;
          index <= 3'd0;
        end
        BINS: begin
          index <= index + 3'd1;
          if (index == last_bin) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!selected_valid && !bin_valid) begin
            state <= COMMIT;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // select the two counts of one bin

  always_ff @(posedge clk) begin
    if (rst) begin
      selected_valid <= 1'b0;
      selected_sum <= 1'b0;
    end else begin
      selected_valid <= state == SUM || state == BINS;
      selected_sum <= state == SUM;
    end
  end

  always_ff @(posedge clk) begin
    selected_bin <= index;
    selected_zeros <= counts[28 * index +: 14];
    selected_ones <= counts[28 * index + 14 +: 14];
  end

  // totals over the level's bins; bins above the level count 0
  logic [13:0] total_zeros;
  logic [13:0] total_ones;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      total_zeros <= 14'd0;
      total_ones <= 14'd0;
    end else if (selected_valid && selected_sum) begin
      total_zeros <= total_zeros + selected_zeros;
      total_ones <= total_ones + selected_ones;
    end
  end

  logic              qualified;
  logic signed [9:0] offset;

  always_ff @(posedge clk) begin
    if (state == TOTAL) begin
      qualified <= total_zeros >= 14'd1024 && total_ones >= 14'd1024;
      offset <= signed'({3'b000, log_eighths(total_ones)}) - signed'({3'b000, log_eighths(total_zeros)}) + 10'sd4;
    end
  end

  // logarithms of one bin
  logic [2:0]  bin;
  logic [6:0]  log_zeros;
  logic [6:0]  log_ones;
  logic        bin_used;
  logic [14:0] bin_total;

  assign bin_total = {1'b0, selected_zeros} + {1'b0, selected_ones};

  always_ff @(posedge clk) begin
    if (rst) begin
      bin_valid <= 1'b0;
    end else begin
      bin_valid <= selected_valid && !selected_sum;
    end
  end

  always_ff @(posedge clk) begin
    bin <= selected_bin;
    log_zeros <= log_eighths(selected_zeros);
    log_ones <= log_eighths(selected_ones);
    bin_used <= bin_total >= 15'd64;
  end

  // new entry, floor division by 8 and clamp to the LLR range
  logic signed [9:0] ratio;
  logic signed [6:0] scaled;
  logic [4:0]        clamped;

  assign ratio = signed'({3'b000, log_zeros}) - signed'({3'b000, log_ones}) + offset;
  assign scaled = 7'(ratio >>> 3);
  assign clamped = (scaled > 7'sd15) ? 5'sd15 : (scaled < -7'sd15) ? -5'sd15 : 5'(scaled);

  // the entries of one update are held and written together, so that a
  // slot's copy of the page type, taken in any one cycle, holds all of the
  // update or none of it
  logic bin_write;

  assign bin_write = bin_valid && qualified && bin_used;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      write_mask <= 8'd0;
    end else if (bin_write) begin
      write_mask[bin] <= 1'b1;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_held
    always_ff @(posedge clk) begin
      if (bin_write && bin == b) begin
        write_values[5 * b +: 5] <= clamped;
      end
    end
  end

  assign write_valid = state == COMMIT && |write_mask;
  assign write_page = page;
  assign write_level = level;

  assign busy = state != IDLE;

  a_start_idle: assert property (@(posedge clk) disable iff (rst)
    !start || state == IDLE);

endmodule

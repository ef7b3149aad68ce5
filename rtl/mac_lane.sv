// Complex multiply-accumulate lane for playback and for the coefficient update.
module mac_lane #(
  parameter int LANES = 1,
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         scan_enable,

  input  logic         play_valid,      // from the sequencer or the previous lane
  input  logic [2:0]   play_column,
  input  logic [2:0]   play_group,
  input  logic         play_final,
  input  logic [31:0]  play_sample,
  input  logic [127:0] coefficient_row,

  output logic         next_valid,
  output logic [2:0]   next_column,
  output logic [2:0]   next_group,
  output logic         next_final,
  output logic [31:0]  next_sample,

  input  logic         update_valid,
  input  logic         update_first,
  input  logic [31:0]  update_error,
  input  logic [31:0]  update_sample,

  output logic         result_valid,
  output logic         result_final,
  output logic [2:0]   result_group,
  output logic [39:0]  accumulator_i,
  output logic [39:0]  accumulator_q
);

  logic         lane_clk;
  logic         lane_enable;
  logic         channel_valid;

  logic [31:0]  operand_a;
  logic [127:0] coefficients;
  logic         valid_0;
  logic         first_0;
  logic         last_0;
  logic         conjugate_0;
  logic         final_0;
  logic [2:0]   group_0;

  logic signed [15:0] a_i;
  logic signed [15:0] a_q;
  logic signed [7:0]  b_i_high;
  logic signed [7:0]  b_q_high;
  logic signed [8:0]  b_i_low;
  logic signed [8:0]  b_q_low;

  logic signed [23:0] product_ii_high;
  logic signed [23:0] product_ii_low;
  logic signed [23:0] product_qq_high;
  logic signed [23:0] product_qq_low;
  logic signed [23:0] product_iq_high;
  logic signed [23:0] product_iq_low;
  logic signed [23:0] product_qi_high;
  logic signed [23:0] product_qi_low;
  logic [32:0]  flip_qq_high;
  logic [32:0]  flip_qq_low;
  logic [32:0]  flip_iq_high;
  logic [32:0]  flip_iq_low;
  logic [32:0]  sum_i_next;
  logic [32:0]  sum_q_next;
  logic         valid_1;
  logic         first_1;
  logic         last_1;
  logic         conjugate_1;
  logic [3:0]   conjugate_copy;   // for qq high, qq low, iq high and iq low
  logic         final_1;
  logic [2:0]   group_1;

  logic signed [32:0] sum_i;
  logic signed [32:0] sum_q;
  logic         valid_2;
  logic         first_2;
  logic         last_2;
  logic         final_2;
  logic [2:0]   group_2;

  // CLOCK GATE
  assign lane_enable = play_valid | update_valid | valid_0 | valid_1 | valid_2 | result_valid | clear;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(scan_enable),
    .gated_clk  (lane_clk)
  );

  // OPERANDS
  // Output INDEX + group * LANES of the playback schedule; past channel 7 the lane idles.
  assign channel_valid = (INDEX + play_group * LANES) < 8;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      valid_0 <= 1'b0;
    end else if (clear) begin
      next_valid <= 1'b0;
      valid_0 <= 1'b0;
    end else begin
      next_valid <= play_valid & ~update_valid;
      valid_0 <= update_valid | (play_valid & channel_valid);
    end
  end

  always_ff @(posedge lane_clk) begin
    next_column <= play_column;
    next_group <= play_group;
    next_final <= play_final;
    group_0 <= play_group;
    final_0 <= play_final;
    if (update_valid) begin
      operand_a <= update_error;
      coefficients[127:96] <= update_sample;
      first_0 <= update_first;
      last_0 <= 1'b0;
      conjugate_0 <= 1'b1;
    end else begin
      operand_a <= play_sample;
      if (play_valid && play_column[1:0] == 2'd0) begin
        coefficients <= coefficient_row;
      end else begin
        coefficients <= {coefficients[95:0], 32'd0};
      end
      first_0 <= play_column == 3'd0;
      last_0 <= play_column == 3'd7;
      conjugate_0 <= 1'b0;
    end
  end

  assign next_sample = operand_a;

  // MULTIPLY
  // Each product is formed as two 16x8 halves so that the partial product
  // tree fits one cycle. The halves are summed with the complex combine.
  assign a_i = operand_a[31:16];
  assign a_q = operand_a[15:0];
  assign b_i_high = coefficients[127:120];
  assign b_i_low = {1'b0, coefficients[119:112]};
  assign b_q_high = coefficients[111:104];
  assign b_q_low = {1'b0, coefficients[103:96]};

  always_ff @(posedge lane_clk) begin
    product_ii_high <= a_i * b_i_high;
    product_ii_low <= a_i * b_i_low;
    product_qq_high <= a_q * b_q_high;
    product_qq_low <= a_q * b_q_low;
    product_iq_high <= a_i * b_q_high;
    product_iq_low <= a_i * b_q_low;
    product_qi_high <= a_q * b_i_high;
    product_qi_low <= a_q * b_i_low;
    first_1 <= first_0;
    last_1 <= last_0;
    conjugate_1 <= conjugate_0;
    final_1 <= final_0;
    group_1 <= group_0;
  end

  // Each product half that may be inverted has its own copy of the conjugate
  // flag, which keeps a fanout tree of over a hundred loads off the adders.
  for (genvar c = 0; c < 4; c++) begin : g_conjugate
    (* keep *) always_ff @(posedge lane_clk) begin
      conjugate_copy[c] <= conjugate_0;
    end
  end

  // COMBINE
  // The conjugate of b is taken by swapping add and subtract, never by
  // negating b_q, because -1.0 has no positive twin. A subtracted product is
  // added inverted with two carries in, one for each half.
  assign flip_qq_high = {33{~conjugate_copy[0]}};
  assign flip_qq_low = {33{~conjugate_copy[1]}};
  assign flip_iq_high = {33{conjugate_copy[2]}};
  assign flip_iq_low = {33{conjugate_copy[3]}};

  assign sum_i_next = {product_ii_high[23], product_ii_high, 8'b0} + 33'(product_ii_low)
                    + ({product_qq_high[23], product_qq_high, 8'b0} ^ flip_qq_high) + (33'(product_qq_low) ^ flip_qq_low)
                    + {31'b0, ~conjugate_1, 1'b0};
  assign sum_q_next = {product_qi_high[23], product_qi_high, 8'b0} + 33'(product_qi_low)
                    + ({product_iq_high[23], product_iq_high, 8'b0} ^ flip_iq_high) + (33'(product_iq_low) ^ flip_iq_low)
                    + {31'b0, conjugate_1, 1'b0};

  always_ff @(posedge lane_clk) begin
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
    first_2 <= first_1;
    last_2 <= last_1;
    final_2 <= final_1;
    group_2 <= group_1;
  end

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      result_valid <= 1'b0;
    end else if (clear) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_1 <= valid_0;
      valid_2 <= valid_1;
      result_valid <= valid_2 & last_2;
    end
  end

  // ACCUMULATE
  always_ff @(posedge lane_clk) begin
    if (valid_2) begin
      if (first_2) begin
        accumulator_i <= 40'(sum_i);
        accumulator_q <= 40'(sum_q);
      end else begin
        accumulator_i <= accumulator_i + 40'(sum_i);
        accumulator_q <= accumulator_q + 40'(sum_q);
      end
      result_final <= final_2;
      result_group <= group_2;
    end
  end

endmodule

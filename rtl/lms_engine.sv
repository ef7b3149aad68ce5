// Block LMS re-estimation of the played matrix into its other copy, using the lanes.
module lms_engine #(
  parameter int ENV_DEPTH = 2048,
  parameter int LANES = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 scan_enable,

  input  logic                 accept,
  input  logic                 capture_enable,
  input  logic                 update_enable,
  input  logic [1:0]           matrix_select,
  input  logic                 playing,
  input  logic [7:0]           capture_count,

  input  logic [$clog2(ENV_DEPTH)-1:0] env_start,
  input  logic [$clog2(ENV_DEPTH):0]   env_length,
  input  logic [15:0]          repeat_count,
  input  logic [23:0]          capture_first,
  input  logic [15:0]          capture_stride,
  input  logic [3:0]           step_shift,
  input  logic [255:0]         loop_correction,
  input  logic [3:0]           active_copy,

  input  logic                 cancel,
  input  logic                 pending_cancelled,
  input  logic                 bist_busy,
  input  logic                 clear_error_count,
  input  logic                 clear_coefficient_count,

  input  logic [255:0]         envelope_read_data,
  input  logic [127:0]         capture_read_data,
  input  logic [255:0]         coefficient_read_data,
  input  logic [LANES*40-1:0]  accumulator_i,
  input  logic [LANES*40-1:0]  accumulator_q,

  output logic [3:0]           envelope_request,   // one bit an envelope RAM
  output logic [$clog2(ENV_DEPTH)-1:0] envelope_address,
  output logic                 capture_request,
  output logic [8:0]           capture_row,
  output logic                 coefficient_request,
  output logic [1:0]           coefficient_ram,
  output logic                 coefficient_write,
  output logic [5:0]           coefficient_row,
  output logic [63:0]          coefficient_data,
  output logic [63:0]          coefficient_mask,

  output logic                 update_valid,
  output logic                 update_first,
  output logic [31:0]          update_error,
  output logic [LANES*32-1:0]  update_sample,

  output logic                 busy,
  output logic [1:0]           matrix,
  output logic [4:0]           status,
  output logic [15:0]          cycles,
  output logic [15:0]          error_saturations,
  output logic [15:0]          coefficient_saturations,
  output logic                 update_done,
  output logic                 update_rejected
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int ADDRESS_WIDTH = $clog2(ENV_DEPTH);

  typedef enum logic [2:0] {
    IDLE,
    WAIT,
    DIVIDE,
    STREAM,
    DRAIN,
    UPDATE,
    FINISH
  } state_t;

  state_t       state;
  logic         running;
  logic [15:0]  armed_repeat;
  logic         lms_clk;
  logic         lms_enable;
  logic         stop;
  logic         arm;
  logic         pass_start;
  logic [15:0]  pass_cycles;

  logic [3:0]   slot;
  logic         slot_free;
  logic [ADDRESS_WIDTH-1:0] length_m1;
  logic [ADDRESS_WIDTH:0]   length;
  logic [15:0]  stride;
  logic [24:0]  last_index;
  logic [1:0]   divide_phase;
  logic [4:0]   divide_count;
  logic [24:0]  divide_work;
  logic [ADDRESS_WIDTH-1:0] divide_remainder;
  logic [ADDRESS_WIDTH:0]   divide_partial;
  logic         divide_fits;
  logic [ADDRESS_WIDTH-1:0] first_offset;
  logic [ADDRESS_WIDTH-1:0] stride_offset;
  logic [2:0]   row;
  logic [2:0]   pipeline_row;
  logic [2:0]   group;
  logic [7:0]   sample;
  logic [ADDRESS_WIDTH-1:0] position;
  logic [ADDRESS_WIDTH:0]   position_sum;
  logic         issue;
  logic [3:0]   envelope_select;
  logic [3:0]   drain_count;

  logic [1:0]   lane;
  logic [2:0]   update_step;
  logic [3:0]   column;
  logic         active_bank;
  logic [47:0]  rounded_sum;
  logic signed [24:0] delta_i;
  logic signed [24:0] delta_q;
  logic [31:0]  old_coefficient;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic         saturate_i;
  logic         saturate_q;
  logic [31:0]  new_coefficient;
  logic [39:0]  lane_accumulator_i;
  logic [39:0]  lane_accumulator_q;
  logic [47:0]  rounding;

  logic         error_saturated;
  logic         coefficient_saturated;
  logic [1:0]   error_flags;
  logic         error_flags_valid;
  logic [1:0]   coefficient_flags;
  logic         coefficient_flags_valid;

  logic [2:0]   issued;
  logic [2:0]   issued_first;
  logic         valid_a;
  logic         valid_b;
  logic         valid_c;
  logic         valid_d;
  logic         first_a;
  logic         first_b;
  logic         first_c;
  logic         first_d;

  logic [31:0]  own_sample;
  logic [31:0]  forward;
  logic [31:0]  reflected;
  logic [31:0]  correction;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;
  logic signed [7:0]  correction_i_high;
  logic signed [7:0]  correction_q_high;
  logic signed [8:0]  correction_i_low;
  logic signed [8:0]  correction_q_low;
  logic signed [24:0] product_ii_high;
  logic signed [24:0] product_ii_low;
  logic signed [24:0] product_qq_high;
  logic signed [24:0] product_qq_low;
  logic signed [24:0] product_iq_high;
  logic signed [24:0] product_iq_low;
  logic signed [24:0] product_qi_high;
  logic signed [24:0] product_qi_low;
  logic signed [34:0] loop_i;
  logic signed [34:0] loop_q;
  logic signed [20:0] scaled_i;
  logic signed [20:0] scaled_q;
  logic signed [21:0] error_i;
  logic signed [21:0] error_q;
  logic         error_overflow_i;
  logic         error_overflow_q;
  logic [31:0]  own_sample_a;
  logic [31:0]  own_sample_b;
  logic [31:0]  own_sample_c;
  logic [31:0]  own_sample_d;
  logic [31:0]  column_sample [4][LANES];

  // CONTROL
  assign running = (state == DIVIDE) | (state == STREAM) | (state == DRAIN) | (state == UPDATE) | (state == FINISH);
  assign busy = state != IDLE;
  // A cancel ends a pass that waits for its captures as well as a running one. A BIST run ends a waiting pass
  // in WAIT below, without a status.
  assign stop = (running & (cancel | bist_busy)) | ((state == WAIT) & cancel);
  assign arm = accept & capture_enable & update_enable;
  assign pass_start = (state == WAIT) & ~playing & capture_count[7] & ~bist_busy & ~accept & ~clear;
  assign slot_free = slot != 4'd15;
  assign length_m1 = ADDRESS_WIDTH'(env_length - 1'b1);
  assign length = (ADDRESS_WIDTH + 1)'(length_m1) + 1'b1;
  assign stride = (capture_stride == '0) ? 16'd1 : capture_stride;
  assign last_index = 25'(capture_first) + {2'b0, stride, 7'b0} - 25'(stride);

  assign lms_enable = busy | accept | clear | clear_error_count | clear_coefficient_count
                    | (|issued) | valid_a | valid_b | valid_c | valid_d | update_valid
                    | update_done | update_rejected | pending_cancelled;

  clock_gate u_gate (
    .clk        (clk),
    .enable     (lms_enable),
    .test_enable(scan_enable),
    .gated_clk  (lms_clk)
  );

  // DIVIDER
  // Restoring division by the window length gives the first play offset, the
  // stride offset and the repeat of the last captured vector.
  assign divide_partial = {divide_remainder, divide_work[24]};
  assign divide_fits = divide_partial >= length;

  // PASS SEQUENCE
  assign position_sum = (ADDRESS_WIDTH + 1)'(position) + (ADDRESS_WIDTH + 1)'(stride_offset);
  assign issue = (state == STREAM) & slot_free;

  always_ff @(posedge lms_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      matrix <= '0;
      status <= '0;
      cycles <= '0;
      update_done <= 1'b0;
      update_rejected <= 1'b0;
      slot <= '0;
      row <= '0;
      group <= '0;
      envelope_select <= select_envelopes(3'd0, 3'd0);
      sample <= '0;
      drain_count <= '0;
      lane <= '0;
      column <= '0;
      update_step <= '0;
      active_bank <= 1'b0;
    end else if (clear) begin
      state <= IDLE;
      status <= '0;
      cycles <= '0;
      update_done <= 1'b0;
      update_rejected <= 1'b0;
    end else if (accept) begin
      if (arm) begin
        state <= WAIT;
      end else begin
        state <= IDLE;
      end
      matrix <= matrix_select;
      update_done <= 1'b0;
      update_rejected <= 1'b0;
      if (busy) begin
        status <= 5'b00010;
      end else if (pending_cancelled) begin
        status[2] <= 1'b1;
      end
    end else if (stop) begin
      state <= IDLE;
      status <= 5'b00100;
      update_done <= 1'b0;
      update_rejected <= 1'b0;
    end else begin
      update_done <= 1'b0;
      update_rejected <= 1'b0;
      slot <= slot + 4'd1;
      case (state)
        WAIT: begin
          if (bist_busy) begin
            state <= IDLE;
          end else if (pass_start) begin
            state <= DIVIDE;
            status <= '0;
            slot <= 4'd1;
            active_bank <= active_copy[matrix];
            row <= '0;
            group <= '0;
            envelope_select <= select_envelopes(3'd0, 3'd0);
          end
        end
        DIVIDE: begin
          if (divide_count == 5'd24 && divide_phase >= 2'd2) begin
            if ({divide_work[23:0], divide_fits} > 25'(armed_repeat)) begin
              state <= IDLE;
              status <= 5'b11000;
              update_rejected <= 1'b1;
            end else begin
              state <= STREAM;
              sample <= '0;
            end
          end
        end
        STREAM: begin
          if (issue) begin
            sample <= sample + 8'd1;
            if (sample == 8'd127) begin
              state <= DRAIN;
              drain_count <= '0;
            end
          end
        end
        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'd12) begin
            state <= UPDATE;
            lane <= '0;
            column <= 4'(group * LANES);
            update_step <= '0;
          end
        end
        UPDATE: begin
          case (update_step)
            3'd0: begin
              if (slot_free) begin
                update_step <= 3'd1;
              end
            end
            3'd5: begin
              if (slot_free) begin
                update_step <= '0;
                if (32'(lane) == LANES - 1 || column == 4'd7) begin
                  lane <= '0;
                  sample <= '0;
                  if (32'(group) == GROUPS - 1) begin
                    group <= '0;
                    row <= row + 3'd1;
                    envelope_select <= select_envelopes(row + 3'd1, 3'd0);
                    if (row == 3'd7) begin
                      state <= FINISH;
                    end else begin
                      state <= STREAM;
                    end
                  end else begin
                    group <= group + 3'd1;
                    envelope_select <= select_envelopes(row, group + 3'd1);
                    state <= STREAM;
                  end
                end else begin
                  lane <= lane + 2'd1;
                  column <= column + 4'd1;
                end
              end
            end
            default: begin
              update_step <= update_step + 3'd1;
            end
          endcase
        end
        FINISH: begin
          state <= IDLE;
          cycles <= pass_cycles;
          if (capture_count == 8'd128 && !error_saturated && !coefficient_saturated) begin
            status <= 5'b00001;
            update_done <= 1'b1;
          end else begin
            status <= 5'b01001;
            update_rejected <= 1'b1;
          end
        end
        default: begin
          slot <= '0;
          // a ring write that cancels this pass's pending update is recorded with its outcome
          if (pending_cancelled) begin
            status[2] <= 1'b1;
          end
        end
      endcase
    end
  end

  // DIVISION, PLAY POSITION AND PASS LENGTH
  // These registers stay out of the priority of clear, accept and stop above, so
  // that the soft reset and a ring write's cancel do not reach their inputs. A
  // pass that ends early leaves them behind, and the next pass starts them again
  // in WAIT. The position is only read while the pass streams, and the length
  // only when the pass completes.
  always_ff @(posedge lms_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_repeat <= '0;
      pass_cycles <= '0;
      divide_phase <= '0;
      divide_count <= '0;
      divide_work <= '0;
      divide_remainder <= '0;
      first_offset <= '0;
      stride_offset <= '0;
      position <= '0;
    end else begin
      // The swap rule bounds the play index by the vectors that the arming pulse played, so REPEAT is taken at
      // the acceptance that arms the pass; the host may write it for the next pulse while the pass waits or runs.
      if (arm) begin
        armed_repeat <= repeat_count;
      end

      if (state == DIVIDE) begin
        divide_work <= {divide_work[23:0], divide_fits};
        divide_remainder <= divide_fits ? ADDRESS_WIDTH'(divide_partial - length) : divide_partial[ADDRESS_WIDTH-1:0];
        divide_count <= divide_count + 5'd1;
        if (divide_count == 5'd24) begin
          divide_count <= '0;
          divide_remainder <= '0;
          divide_phase <= divide_phase + 2'd1;
          if (divide_phase == 2'd0) begin
            first_offset <= divide_fits ? ADDRESS_WIDTH'(divide_partial - length) : divide_partial[ADDRESS_WIDTH-1:0];
            divide_work <= 25'(stride);
          end else if (divide_phase == 2'd1) begin
            stride_offset <= divide_fits ? ADDRESS_WIDTH'(divide_partial - length) : divide_partial[ADDRESS_WIDTH-1:0];
            divide_work <= last_index;
          end
        end
      end else begin
        divide_phase <= '0;
        divide_count <= '0;
        divide_work <= 25'(capture_first);
        divide_remainder <= '0;
      end

      if (pass_start) begin
        pass_cycles <= 16'd1;
      end else if (running && pass_cycles != 16'hffff) begin
        pass_cycles <= pass_cycles + 16'd1;
      end

      if (state != STREAM) begin
        position <= first_offset;
      end else if (slot_free) begin
        position <= position_sum >= length ? ADDRESS_WIDTH'(position_sum - length) : position_sum[ADDRESS_WIDTH-1:0];
      end
    end
  end

  // MEMORY REQUESTS
  // Only the envelope RAMs that hold the row's own sample and the lanes' columns
  // are enabled. The other read registers keep their last word, which no stage reads.
  // The selection is a register, loaded with each new row and group.
  assign envelope_request = issue ? envelope_select : 4'b0;
  assign envelope_address = env_start + position;
  assign capture_request = issue;
  assign capture_row = {sample[6:0], row[2:1]};

  assign coefficient_request = (state == UPDATE) & slot_free & ((update_step == 3'd0) | (update_step == 3'd5));
  assign coefficient_write = update_step == 3'd5;
  assign coefficient_ram = {coefficient_write ? ~active_bank : active_bank, column[1]};
  assign coefficient_row = {matrix, row, column[2]};
  assign coefficient_data = {new_coefficient, new_coefficient};
  assign coefficient_mask = column[0] ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_0000_0000;

  // ERROR PIPELINE
  always_ff @(posedge lms_clk or negedge rst_n) begin
    if (!rst_n) begin
      issued <= '0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      update_valid <= 1'b0;
    end else if (clear | accept | stop) begin
      issued <= '0;
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
      valid_d <= 1'b0;
      update_valid <= 1'b0;
    end else begin
      issued <= {issued[1:0], issue};
      valid_a <= issued[2];
      valid_b <= valid_a;
      valid_c <= valid_b;
      valid_d <= valid_c;
      update_valid <= valid_d;
    end
  end

  // The error pipeline selects on its own copy of the row, a cycle behind. A
  // new row starts after the drain, and its first words reach these selects
  // three cycles after its first issue.
  always_ff @(posedge lms_clk) begin
    pipeline_row <= row;
  end

  assign own_sample = envelope_read_data[255 - 32 * pipeline_row -: 32];
  assign forward = capture_read_data[127 - 32 * pipeline_row[0] -: 32];
  assign reflected = capture_read_data[63 - 32 * pipeline_row[0] -: 32];
  assign correction_i_high = correction[31:24];
  assign correction_i_low = {1'b0, correction[23:16]};
  assign correction_q_high = correction[15:8];
  assign correction_q_low = {1'b0, correction[7:0]};

  // The loop correction of the row is held in a register, keeping the select
  // out of the multiplier stage.
  always_ff @(posedge lms_clk) begin
    correction <= loop_correction[255 - 32 * pipeline_row -: 32];
  end

  always_ff @(posedge lms_clk) begin
    issued_first <= {issued_first[1:0], sample == '0};
    first_a <= issued_first[2];
    first_b <= first_a;
    first_c <= first_b;
    first_d <= first_c;
    update_first <= first_d;
  end

  // Difference of the forward and reflected waves, exact in 17 bits.
  always_ff @(posedge lms_clk) begin
    difference_i <= 17'(signed'(forward[31:16])) - 17'(signed'(reflected[31:16]));
    difference_q <= 17'(signed'(forward[15:0])) - 17'(signed'(reflected[15:0]));
    own_sample_a <= own_sample;
  end

  // The products are formed as halves of the correction, as in the lanes.
  always_ff @(posedge lms_clk) begin
    product_ii_high <= correction_i_high * difference_i;
    product_ii_low <= correction_i_low * difference_i;
    product_qq_high <= correction_q_high * difference_q;
    product_qq_low <= correction_q_low * difference_q;
    product_iq_high <= correction_i_high * difference_q;
    product_iq_low <= correction_i_low * difference_q;
    product_qi_high <= correction_q_high * difference_i;
    product_qi_low <= correction_q_low * difference_i;
    own_sample_b <= own_sample_a;
  end

  always_ff @(posedge lms_clk) begin
    loop_i <= {{2{product_ii_high[24]}}, product_ii_high, 8'b0} + 35'(product_ii_low)
            - {{2{product_qq_high[24]}}, product_qq_high, 8'b0} - 35'(product_qq_low);
    loop_q <= {{2{product_iq_high[24]}}, product_iq_high, 8'b0} + 35'(product_iq_low)
            + {{2{product_qi_high[24]}}, product_qi_high, 8'b0} + 35'(product_qi_low);
    own_sample_c <= own_sample_b;
  end

  // Round half up to Q1.15 before the subtraction.
  always_ff @(posedge lms_clk) begin
    scaled_i <= 21'((loop_i + 35'sd8192) >>> 14);
    scaled_q <= 21'((loop_q + 35'sd8192) >>> 14);
    own_sample_d <= own_sample_c;
  end

  assign error_i = 22'(signed'(own_sample_d[31:16])) - 22'(scaled_i);
  assign error_q = 22'(signed'(own_sample_d[15:0])) - 22'(scaled_q);
  assign error_overflow_i = error_i[21:15] != {7{error_i[21]}};
  assign error_overflow_q = error_q[21:15] != {7{error_q[21]}};

  always_ff @(posedge lms_clk) begin
    if (valid_d) begin
      update_error[31:16] <= error_overflow_i ? {error_i[21], {15{~error_i[21]}}} : error_i[15:0];
      update_error[15:0] <= error_overflow_q ? {error_q[21], {15{~error_q[21]}}} : error_q[15:0];
    end
  end

  // Samples of the lanes' columns follow the error pipeline.
  for (genvar l = 0; l < LANES; l++) begin : g_column
    always_ff @(posedge lms_clk) begin
      column_sample[0][l] <= envelope_read_data[255 - 32 * 3'(group * LANES + l) -: 32];
      column_sample[1][l] <= column_sample[0][l];
      column_sample[2][l] <= column_sample[1][l];
      column_sample[3][l] <= column_sample[2][l];
    end
    always_ff @(posedge lms_clk) begin
      update_sample[l*32 +: 32] <= column_sample[3][l];
    end
  end

  // COEFFICIENT UPDATE
  assign lane_accumulator_i = accumulator_i[lane*40 +: 40];
  assign lane_accumulator_q = accumulator_q[lane*40 +: 40];
  assign rounding = 48'd1 << (15 + step_shift);

  always_ff @(posedge lms_clk) begin
    if (update_step == 3'd0) begin
      rounded_sum <= {{8{lane_accumulator_i[39]}}, lane_accumulator_i} + rounding;
    end else if (update_step == 3'd1) begin
      rounded_sum <= {{8{lane_accumulator_q[39]}}, lane_accumulator_q} + rounding;
      delta_i <= 25'(signed'(rounded_sum) >>> (6'd16 + 6'(step_shift)));
    end else if (update_step == 3'd2) begin
      delta_q <= 25'(signed'(rounded_sum) >>> (6'd16 + 6'(step_shift)));
    end
  end

  always_ff @(posedge lms_clk) begin
    if (update_step == 3'd3) begin
      old_coefficient <= coefficient_read_data[255 - 128 * active_bank - 64 * column[1] - 32 * column[0] -: 32];
    end
  end

  assign sum_i = 26'(signed'(old_coefficient[31:16])) + 26'(delta_i);
  assign sum_q = 26'(signed'(old_coefficient[15:0])) + 26'(delta_q);
  assign saturate_i = sum_i[25:15] != {11{sum_i[25]}};
  assign saturate_q = sum_q[25:15] != {11{sum_q[25]}};

  always_ff @(posedge lms_clk) begin
    if (update_step == 3'd4) begin
      new_coefficient[31:16] <= saturate_i ? {sum_i[25], {15{~sum_i[25]}}} : sum_i[15:0];
      new_coefficient[15:0] <= saturate_q ? {sum_q[25], {15{~sum_q[25]}}} : sum_q[15:0];
      coefficient_flags <= {saturate_i, saturate_q};
    end
    if (valid_d) begin
      error_flags <= {error_overflow_i, error_overflow_q};
    end
  end

  always_ff @(posedge lms_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_flags_valid <= 1'b0;
      coefficient_flags_valid <= 1'b0;
    end else begin
      error_flags_valid <= valid_d & running & ~clear;
      coefficient_flags_valid <= (state == UPDATE) & (update_step == 3'd4) & ~clear;
    end
  end

  // SATURATION COUNTS
  always_ff @(posedge lms_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_saturations <= '0;
      coefficient_saturations <= '0;
      error_saturated <= 1'b0;
      coefficient_saturated <= 1'b0;
    end else if (clear | pass_start) begin
      error_saturations <= '0;
      coefficient_saturations <= '0;
      error_saturated <= 1'b0;
      coefficient_saturated <= 1'b0;
    end else begin
      // Errors are formed again for every group of a row, so only the first group counts them.
      if (clear_error_count) begin
        error_saturations <= '0;
      end else if (error_flags_valid && group == '0) begin
        error_saturations <= saturating_add(error_saturations, 2'(error_flags[1]) + 2'(error_flags[0]));
      end
      if (clear_coefficient_count) begin
        coefficient_saturations <= '0;
      end else if (coefficient_flags_valid) begin
        coefficient_saturations <= saturating_add(coefficient_saturations, 2'(coefficient_flags[1]) + 2'(coefficient_flags[0]));
      end
      if (error_flags_valid && error_flags != '0) begin
        error_saturated <= 1'b1;
      end
      if (coefficient_flags_valid && coefficient_flags != '0) begin
        coefficient_saturated <= 1'b1;
      end
    end
  end

  function automatic logic [3:0] select_envelopes(input logic [2:0] select_row, input logic [2:0] select_group);
    logic [3:0] select;
    select = '0;
    select[select_row[2:1]] = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (32'(select_group) * LANES + l < 8) begin
        select[2'((32'(select_group) * LANES + l) / 2)] = 1'b1;
      end
    end
    return select;
  endfunction

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] total;
    total = 17'(count) + 17'(increment);
    return total[16] ? 16'hffff : total[15:0];
  endfunction

endmodule

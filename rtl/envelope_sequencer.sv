// Starts pulses on the trigger and plays the envelope window into the lanes.
module envelope_sequencer #(
  parameter int ENV_DEPTH = 2048,
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clear,
  input  logic         bist_busy,
  input  logic         trigger,            // pad, asynchronous

  input  logic [$clog2(ENV_DEPTH)-1:0] env_start,
  input  logic [$clog2(ENV_DEPTH):0]   env_length,
  input  logic [15:0]  repeat_count,
  input  logic [1:0]   matrix_select,
  input  logic [3:0]   active_copy,
  input  logic [3:0]   swap_pending,       // copies that an acceptance now flips
  input  logic         pulse_end,          // last word of the pulse is on the pins
  input  logic [15:0]  holdoff,            // HOLDOFF, steps of 256 cycles
  input  logic         holdoff_off,        // a write of 0 to HOLDOFF in this cycle

  output logic         accept,
  output logic         trigger_ignored,
  output logic         trigger_in_bist,
  output logic         trigger_holdoff,
  output logic [15:0]  holdoff_left,
  output logic         playing,
  output logic         rf_unblank,

  output logic         envelope_request,
  output logic [$clog2(ENV_DEPTH)-1:0] envelope_address,
  input  logic [255:0] envelope_read_data,

  output logic         coefficient_request,
  output logic [5:0]   coefficient_row,
  output logic         coefficient_copy,

  output logic         play_valid,
  output logic [2:0]   play_column,
  output logic [2:0]   play_group,
  output logic         play_final,
  output logic [31:0]  play_sample
);

  localparam int GROUPS = (8 + LANES - 1) / LANES;
  localparam int VECTOR_CYCLES = 8 * GROUPS;
  localparam int ADDRESS_WIDTH = $clog2(ENV_DEPTH);

  logic         trigger_sync;
  logic         trigger_last;
  logic         trigger_event;
  logic         settling;
  logic [1:0]   matrix;
  logic         issuing;
  logic [5:0]   issue_count;
  logic [ADDRESS_WIDTH-1:0] position;
  logic [15:0]  repeat_index;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [ADDRESS_WIDTH-1:0] length_m1;
  logic         position_last;
  logic         repeat_last;
  logic         vector_final;
  logic [2:0]   requested;
  logic [2:0]   requested_final;
  logic [255:0] vector;

  logic         coefficient_active;
  logic [5:0]   coefficient_count;
  logic [5:0]   coefficient_slot;
  logic [1:0]   coefficient_lane;
  logic [2:0]   coefficient_group;
  logic [3:0]   coefficient_channel;

  logic [5:0]   operand_count;

  logic         holding;
  logic [7:0]   holdoff_prescale;
  logic         interval_start;

  // TRIGGER
  synchronizer #(.WIDTH(1)) u_trigger_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (trigger),
    .q    (trigger_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_last <= 1'b0;
    end else begin
      trigger_last <= trigger_sync;
    end
  end

  // A trigger is taken again only once pulse_active has been low for a cycle, and
  // the holdoff interval that the pulse's end started has run out.
  assign trigger_event = trigger_sync & ~trigger_last;
  assign accept = trigger_event & ~bist_busy & ~playing & ~settling & ~clear & ~holding;
  assign trigger_ignored = trigger_event & ~bist_busy & (playing | settling);
  assign trigger_in_bist = trigger_event & bist_busy;
  assign trigger_holdoff = trigger_event & ~bist_busy & ~playing & ~settling & holding;

  // TRIGGER HOLDOFF
  // Every end of a pulse starts an interval of HOLDOFF steps of 256 cycles: the cycle
  // after the last word (settling), or the cycle in which a soft reset or a BIST run
  // stops a playing pulse. The interval is not cleared by clear: only rst_n and a
  // write of 0 to HOLDOFF end it early. holding is a register, so the guard adds no
  // logic depth in front of accept.
  assign interval_start = settling | (clear & playing);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holding <= 1'b0;
      holdoff_left <= '0;
      holdoff_prescale <= '0;
    end else if (holdoff_off) begin
      holding <= 1'b0;
      holdoff_left <= '0;
      holdoff_prescale <= '0;
    end else if (interval_start) begin
      holding <= holdoff != '0;
      holdoff_left <= holdoff;
      holdoff_prescale <= '0;
    end else if (holding) begin
      holdoff_prescale <= holdoff_prescale + 8'd1;
      if (holdoff_prescale == 8'hff) begin
        holding <= holdoff_left != 16'd1;
        holdoff_left <= holdoff_left - 16'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      playing <= 1'b0;
      settling <= 1'b0;
      rf_unblank <= 1'b0;
      matrix <= '0;
      coefficient_copy <= 1'b0;
    end else if (clear) begin
      playing <= 1'b0;
      settling <= 1'b0;
      rf_unblank <= 1'b0;
    end else begin
      playing <= accept | (playing & ~pulse_end);
      settling <= pulse_end;
      rf_unblank <= accept | (rf_unblank & ~pulse_end);
      if (accept) begin
        matrix <= matrix_select;
        coefficient_copy <= active_copy[matrix_select] ^ swap_pending[matrix_select];
      end
    end
  end

  // ENVELOPE READS
  // Length 0 plays ENV_DEPTH vectors, which the wrap of length - 1 to the address width gives.
  // An acceptance restarts the window at position 0 of repeat 0. It only selects
  // between results formed for both cases, so that it stays off the compares
  // and increments.
  assign length_m1 = ADDRESS_WIDTH'(env_length - 1'b1);
  assign envelope_address = accept ? env_start : address;
  assign position_last = accept ? (length_m1 == '0) : (position == length_m1);
  assign repeat_last = accept ? (repeat_count == '0) : (repeat_index == repeat_count);
  assign vector_final = position_last & repeat_last;
  assign envelope_request = accept | (issuing & issue_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= '0;
      position <= '0;
      repeat_index <= '0;
      address <= '0;
    end else if (clear) begin
      issuing <= 1'b0;
      issue_count <= '0;
    end else begin
      if (accept) begin
        issue_count <= 6'd1;
      end else if (issue_count == 6'(VECTOR_CYCLES - 1)) begin
        issue_count <= '0;
      end else if (issuing) begin
        issue_count <= issue_count + 6'd1;
      end
      if (envelope_request) begin
        issuing <= ~vector_final;
        if (position_last) begin
          position <= '0;
          repeat_index <= accept ? 16'd1 : repeat_index + 16'd1;
          address <= env_start;
        end else begin
          position <= accept ? ADDRESS_WIDTH'(1) : position + ADDRESS_WIDTH'(1);
          repeat_index <= accept ? 16'd0 : repeat_index;
          address <= accept ? env_start + ADDRESS_WIDTH'(1) : address + ADDRESS_WIDTH'(1);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested <= '0;
      requested_final <= '0;
    end else if (clear) begin
      requested <= '0;
      requested_final <= '0;
    end else begin
      requested <= {requested[1:0], envelope_request};
      requested_final <= {requested_final[1:0], vector_final};
    end
  end

  // COEFFICIENT READS
  // Lane l reads its row in slot l of every four cycles, one cycle behind the
  // envelope read, so the row is in the read register as the lane's first
  // sample of the row arrives.
  assign coefficient_slot = requested[0] ? '0 : coefficient_count;
  assign coefficient_lane = coefficient_slot[1:0];
  assign coefficient_group = coefficient_slot[5:3];
  assign coefficient_channel = 4'(coefficient_lane) + 4'(coefficient_group * LANES);
  assign coefficient_request = (requested[0] | coefficient_active) & (32'(coefficient_lane) < LANES) & (coefficient_channel < 4'd8);
  assign coefficient_row = {matrix, coefficient_channel[2:0], coefficient_slot[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coefficient_active <= 1'b0;
      coefficient_count <= '0;
    end else if (clear) begin
      coefficient_active <= 1'b0;
      coefficient_count <= '0;
    end else if (requested[0] | coefficient_active) begin
      coefficient_active <= coefficient_slot != 6'(VECTOR_CYCLES - 1);
      coefficient_count <= coefficient_slot + 6'd1;
    end
  end

  // VECTOR REGISTER AND SAMPLE SELECT
  always_ff @(posedge clk) begin
    if (requested[2]) begin
      vector <= envelope_read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      play_valid <= 1'b0;
      play_final <= 1'b0;
      operand_count <= '0;
    end else if (clear) begin
      play_valid <= 1'b0;
      play_final <= 1'b0;
      operand_count <= '0;
    end else if (requested[2]) begin
      play_valid <= 1'b1;
      play_final <= requested_final[2];
      operand_count <= '0;
    end else if (play_valid) begin
      play_valid <= operand_count != 6'(VECTOR_CYCLES - 1);
      operand_count <= operand_count + 6'd1;
    end
  end

  assign play_column = operand_count[2:0];
  assign play_group = operand_count[5:3];
  assign play_sample = vector[255 - 32 * play_column -: 32];

endmodule

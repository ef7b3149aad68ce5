// Core side of the ring: register map, memory windows and update bookkeeping.
module control_registers #(
  parameter int ENV_DEPTH = 2048,
  parameter int LANES = 1
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_enable,
  input  logic          bist_busy,
  input  logic          bist_coefficients,  // a BIST run whose mask holds a coefficient RAM
  input  logic          core_req,
  input  logic          core_write,
  input  logic [15:0]   core_addr,
  input  logic [31:0]   core_wdata,
  output logic          core_ack,
  output logic [31:0]   core_rdata,
  output logic [1:0]    core_status,
  output logic          capture_enable,
  output logic          update_enable,
  output logic [1:0]    matrix_select,
  output logic [$clog2(ENV_DEPTH)-1:0] env_start,
  output logic [$clog2(ENV_DEPTH):0]   env_length,
  output logic [15:0]   repeat_count,
  output logic [23:0]   capture_first,
  output logic [15:0]   capture_stride,
  output logic [3:0]    lms_step,
  output logic [255:0]  loop_correction,
  output logic [5:0]    soft_reset,       // sequencer, lanes, capture, LMS, envelope RAMs, coefficient RAMs
  output logic [3:0]    active_copy,
  output logic [3:0]    swap_pending,     // copies that an acceptance in this cycle flips
  input  logic          accept,
  input  logic          trigger_ignored,
  input  logic          trigger_in_bist,
  input  logic          trigger_holdoff_event,
  input  logic [15:0]   holdoff_left,
  output logic [15:0]   holdoff,
  output logic          holdoff_off,
  input  logic          output_saturated,
  input  logic          capture_overrun,
  input  logic          capture_short_end,
  input  logic          update_done,
  input  logic          update_rejected,
  input  logic          pulse_active,
  input  logic          lms_busy,
  input  logic [1:0]    lms_matrix,
  input  logic [7:0]    capture_count,
  input  logic [15:0]   lms_cycles,
  input  logic [4:0]    lms_status,
  input  logic [15:0]   error_saturations,
  input  logic [15:0]   coefficient_saturations,
  output logic          cancel_update,
  output logic          pending_cancelled,
  output logic          clear_error_count,
  output logic          clear_coefficient_count,
  output logic          alarm,
  output logic [9:0]    ram_request,
  output logic          ram_write,
  output logic [$clog2(ENV_DEPTH)-1:0] ram_address,
  output logic [63:0]   ram_data,
  output logic [63:0]   ram_mask,
  input  logic [9:0]    ram_grant,
  input  logic [639:0]  ram_read_data
);

  // Byte 1 is the revision: 02 from release 1.7, which has the trigger holdoff.
  localparam logic [31:0] IDENTITY = 32'h564c_0200 | 32'(LANES);

  localparam int ADDRESS_WIDTH = $clog2(ENV_DEPTH);
  localparam logic [15:0] ENVELOPE_BASE = 16'h4000;

  typedef enum logic [1:0] {
    IDLE,
    MEMORY,
    READ,
    ACKNOWLEDGE
  } state_t;

  state_t       state;
  logic         start;
  logic         is_register;
  logic         is_loop;
  logic         is_holdoff_left;
  logic         holdoff_write;
  logic         trigger_holdoff;
  logic         trigger_holdoff_next;
  logic         is_coefficient;
  logic         is_capture;
  logic         is_envelope;
  logic         is_memory;
  logic         mapped;
  logic         register_write;
  logic         config_write;
  logic         loop_write;
  logic         memory_write;
  logic [3:0]   ram_index;
  logic [ADDRESS_WIDTH-1:0] ram_row;
  logic         coefficient_bank;
  logic [1:0]   coefficient_matrix;
  logic [31:0]  register_data;

  logic [3:0]   selected_ram;
  logic         selected_low;
  logic [1:0]   read_wait;
  logic [63:0]  selected_data;

  logic [2:0]   soft_reset_count;
  logic [2:0]   soft_reset_count_next;
  logic         soft_reset_own;
  logic [6:0]   soft_reset_copy;
  logic [6:0]   sticky;
  logic [6:0]   sticky_events;
  logic [6:0]   sticky_next;
  logic [31:0]  output_saturations;
  logic [3:0]   update_pending;
  logic [3:0]   pending_cancel;
  logic [3:0]   completing;
  logic [3:0]   pending_now;
  logic         sticky_cancel;
  logic         update_aborted;
  logic         status_write;
  logic         capture_short;
  logic         capture_short_next;

  logic         config_clk;
  logic         loop_clk;
  logic         status_clk;
  logic         status_enable;
  logic [31:0]  loop_word [8];

  // ADDRESS DECODE
  assign start = (state == IDLE) & core_req & ~core_ack;
  assign is_register = core_addr[15:4] == 12'h000;
  assign is_loop = core_addr[15:3] == 13'h0002;
  assign is_coefficient = core_addr[15:9] == 7'h08;
  assign is_capture = core_addr[15:11] == 5'h04;
  assign is_envelope = core_addr[15:ADDRESS_WIDTH+3] == ENVELOPE_BASE[15:ADDRESS_WIDTH+3];
  assign is_memory = is_coefficient | is_capture | is_envelope;
  assign is_holdoff_left = core_addr == 16'h0018;
  assign mapped = is_register | is_loop | is_holdoff_left | is_memory;

  assign register_write = start & core_write & ~bist_busy & is_register;
  assign config_write = register_write & ((core_addr[3:0] == 4'h1) | ((core_addr[3:0] >= 4'h3) & (core_addr[3:0] <= 4'h8)));
  assign loop_write = start & core_write & ~bist_busy & is_loop;
  assign memory_write = start & core_write & ~bist_busy & is_memory;

  // Copy 0 of a matrix in the coefficient window is its active copy.
  assign coefficient_matrix = core_addr[7:6];
  assign coefficient_bank = core_addr[8] ^ active_copy[coefficient_matrix];

  always_comb begin
    ram_index = '0;
    ram_row = '0;
    if (is_coefficient) begin
      ram_index = 4'd4 + {2'b0, coefficient_bank, core_addr[1]};
      ram_row = ADDRESS_WIDTH'({core_addr[7:3], core_addr[2]});
    end else if (is_capture) begin
      ram_index = 4'd8 + {3'b0, core_addr[3]};
      ram_row = ADDRESS_WIDTH'({core_addr[10:4], core_addr[2:1]});
    end else begin
      ram_index = {2'b0, core_addr[2:1]};
      ram_row = core_addr[ADDRESS_WIDTH+2:3];
    end
  end

  // REGISTER READ
  always_comb begin
    register_data = '0;
    case (core_addr[3:0])
      4'h0: register_data = IDENTITY;
      4'h1: register_data = {26'b0, matrix_select, 2'b0, update_enable, capture_enable};
      4'h2: register_data = {7'b0, trigger_holdoff, capture_short, sticky, 4'b0, active_copy, update_pending, 1'b0,
                             bist_busy, lms_busy, pulse_active};
      4'h3: register_data = 32'(env_start);
      4'h4: register_data = 32'(env_length);
      4'h5: register_data = {16'b0, repeat_count};
      4'h6: register_data = {8'b0, capture_first};
      4'h7: register_data = {16'b0, capture_stride};
      4'h8: register_data = {28'b0, lms_step};
      4'h9: register_data = output_saturations;
      4'ha: register_data = {16'b0, error_saturations};
      4'hb: register_data = {16'b0, coefficient_saturations};
      4'hc: register_data = {24'b0, capture_count};
      4'hd: register_data = {16'b0, lms_cycles};
      4'he: register_data = {27'b0, lms_status};
      default: register_data = {16'b0, holdoff};
    endcase
    if (is_loop) begin
      register_data = loop_word[core_addr[2:0]];
    end
    if (is_holdoff_left) begin
      register_data = {16'b0, holdoff_left};
    end
  end

  // HANDSHAKE
  assign selected_data = ram_read_data[64 * selected_ram +: 64];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      core_ack <= 1'b0;
      core_rdata <= '0;
      core_status <= '0;
      selected_ram <= '0;
      selected_low <= 1'b0;
      read_wait <= '0;
      ram_write <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            core_rdata <= '0;
            core_status <= 2'd0;
            if (bist_busy) begin
              core_status <= 2'd1;
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end else if (!mapped) begin
              core_status <= 2'd2;
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end else if (is_memory) begin
              selected_ram <= ram_index;
              selected_low <= core_addr[0];
              ram_write <= core_write;
              state <= MEMORY;
            end else begin
              if (!core_write) begin
                core_rdata <= register_data;
              end
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end
          end
        end
        // The grant is registered in the wrapper and arrives one cycle after the access was
        // issued. It is taken ahead of a BIST start in that cycle, because the access is made.
        MEMORY: begin
          if (ram_grant[selected_ram]) begin
            read_wait <= '0;
            if (ram_write) begin
              core_ack <= 1'b1;
              state <= ACKNOWLEDGE;
            end else begin
              state <= READ;
            end
          end else if (bist_busy) begin
            core_status <= 2'd1;
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        // The read register is sure to hold the ring's word for one cycle only, because a
        // functional read may follow the ring access directly.
        READ: begin
          read_wait <= read_wait + 2'd1;
          if (read_wait == 2'd1) begin
            core_rdata <= selected_low ? selected_data[31:0] : selected_data[63:32];
            core_ack <= 1'b1;
            state <= ACKNOWLEDGE;
          end
        end
        default: begin
          if (!core_req) begin
            core_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // MEMORY WINDOW
  always_ff @(posedge clk) begin
    if (start) begin
      ram_address <= ram_row;
      ram_data <= {core_wdata, core_wdata};
      ram_mask <= core_addr[0] ? 64'h0000_0000_ffff_ffff : 64'hffff_ffff_0000_0000;
    end
  end

  for (genvar r = 0; r < 10; r++) begin : g_request
    assign ram_request[r] = (state == MEMORY) & (selected_ram == 4'(r)) & ~bist_busy;
  end

  // CONFIGURATION
  clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write),
    .test_enable(scan_enable),
    .gated_clk  (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_enable <= 1'b0;
      update_enable <= 1'b0;
      matrix_select <= '0;
      env_start <= '0;
      env_length <= '0;
      repeat_count <= '0;
      capture_first <= '0;
      capture_stride <= '0;
      lms_step <= '0;
    end else if (config_write) begin
      case (core_addr[3:0])
        4'h1: begin
          capture_enable <= core_wdata[0];
          update_enable <= core_wdata[1];
          matrix_select <= core_wdata[5:4];
        end
        4'h3: env_start <= core_wdata[ADDRESS_WIDTH-1:0];
        4'h4: env_length <= core_wdata[ADDRESS_WIDTH:0];
        4'h5: repeat_count <= core_wdata[15:0];
        4'h6: capture_first <= core_wdata[23:0];
        4'h7: capture_stride <= core_wdata[15:0];
        default: lms_step <= core_wdata[3:0];
      endcase
    end
  end

  clock_gate u_loop_gate (
    .clk        (clk),
    .enable     (loop_write),
    .test_enable(scan_enable),
    .gated_clk  (loop_clk)
  );

  for (genvar i = 0; i < 8; i++) begin : g_loop
    always_ff @(posedge loop_clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_word[i] <= '0;
      end else if (loop_write && core_addr[2:0] == 3'(i)) begin
        loop_word[i] <= core_wdata;
      end
    end
    assign loop_correction[255 - 32 * i -: 32] = loop_word[i];
  end

  // HOLDOFF
  // On the ungated clock, as capture_short. A soft reset leaves it, as it leaves the other settings.
  assign holdoff_write = register_write & (core_addr[3:0] == 4'hf);
  assign holdoff_off = holdoff_write & (core_wdata[15:0] == 16'h0000);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      holdoff <= '0;
    end else if (holdoff_write) begin
      holdoff <= core_wdata[15:0];
    end
  end

  // SOFT RESET
  // The pulse lasts four cycles and never acts in test mode, so scan shifting
  // cannot clear part of a chain. It comes from registers loaded with the next
  // count, one for each group of units, so that no decode and no net across the
  // chip stands in front of the clears. keep stops synthesis merging the copies.
  always_comb begin
    soft_reset_count_next = soft_reset_count;
    if (config_write && core_addr[3:0] == 4'h1 && core_wdata[8] && !test_mode) begin
      soft_reset_count_next = 3'd4;
    end else if (soft_reset_count != '0) begin
      soft_reset_count_next = soft_reset_count - 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_reset_count <= '0;
    end else begin
      soft_reset_count <= soft_reset_count_next;
    end
  end

  for (genvar c = 0; c < 7; c++) begin : g_soft_reset
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        soft_reset_copy[c] <= 1'b0;
      end else begin
        soft_reset_copy[c] <= soft_reset_count_next != '0;
      end
    end
  end

  assign soft_reset = soft_reset_copy[5:0] & {6{~test_mode}};
  assign soft_reset_own = soft_reset_copy[6] & ~test_mode;

  // PENDING UPDATES
  // A pass that completes in this cycle already counts as pending, so a trigger
  // accepted now swaps it in and a ring write now cancels it.
  assign completing = update_done ? 4'(1) << lms_matrix : 4'b0;
  assign pending_now = update_pending | completing;
  assign swap_pending = pending_now & ~pending_cancel;

  // UPDATE CANCELLATION
  // A pass is cancelled from the acceptance that arms it (lms_busy), while it waits for its captures as well as
  // while it runs: every setting and memory in the list below is read by the pass after the arming.
  always_comb begin
    pending_cancel = '0;
    cancel_update = 1'b0;
    if (memory_write && is_coefficient) begin
      pending_cancel[coefficient_matrix] = 1'b1;
      cancel_update = lms_busy & (coefficient_matrix == lms_matrix);
    end
    if (lms_busy && (loop_write || (memory_write && !is_coefficient))) begin
      cancel_update = 1'b1;
    end
    if (lms_busy && register_write && core_addr[3:0] >= 4'h3 && core_addr[3:0] <= 4'h8 && core_addr[3:0] != 4'h5) begin
      cancel_update = 1'b1;
    end
  end

  assign sticky_cancel = cancel_update | (|(pending_cancel & pending_now));
  assign pending_cancelled = pending_cancel[lms_matrix] & pending_now[lms_matrix];
  assign clear_error_count = register_write & (core_addr[3:0] == 4'ha);
  assign clear_coefficient_count = register_write & (core_addr[3:0] == 4'hb);

  // STATUS
  assign update_aborted = accept & lms_busy;
  assign sticky_events = {update_aborted, capture_overrun, output_saturated, sticky_cancel, update_rejected, trigger_in_bist,
                          trigger_ignored};
  assign status_write = register_write && core_addr[3:0] == 4'h2;
  assign sticky_next = status_write ? (sticky & ~core_wdata[22:16]) | sticky_events : sticky | sticky_events;

  // STATUS.capture_short (bit 23) runs on the ungated clock. The event wins over a write of 1 in the same cycle, as
  // for the other bits. status_enable needs no new term: the event comes only with accept, which is in it already.
  assign capture_short_next = ~soft_reset_own & (capture_short_end | (capture_short & ~(status_write & core_wdata[23])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_short <= 1'b0;
    end else begin
      capture_short <= capture_short_next;
    end
  end

  // STATUS.trigger_holdoff (bit 24) follows capture_short. Its event comes without accept, so it opens the status
  // clock for alarm.
  assign trigger_holdoff_next = ~soft_reset_own & (trigger_holdoff_event
                              | (trigger_holdoff & ~(status_write & core_wdata[24])));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trigger_holdoff <= 1'b0;
    end else begin
      trigger_holdoff <= trigger_holdoff_next;
    end
  end

  assign status_enable = soft_reset_own | accept | (|sticky_events) | trigger_holdoff_event | update_done
                       | register_write | memory_write | (bist_coefficients & (|update_pending));

  clock_gate u_status_gate (
    .clk        (clk),
    .enable     (status_enable),
    .test_enable(scan_enable),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky <= '0;
      output_saturations <= '0;
      update_pending <= '0;
      active_copy <= '0;
      alarm <= 1'b0;
    end else if (soft_reset_own) begin
      sticky <= '0;
      output_saturations <= '0;
      update_pending <= '0;
      alarm <= 1'b0;
    end else begin
      sticky <= sticky_next;
      alarm <= (|sticky_next) | capture_short_next | trigger_holdoff_next;

      if (register_write && core_addr[3:0] == 4'h9) begin
        output_saturations <= '0;
      end else if (output_saturated && output_saturations != '1) begin
        output_saturations <= output_saturations + 32'd1;
      end

      // A ring write to a pending matrix in the cycle of acceptance is taken to come
      // first. It cancels that swap, and its copy was already named against the old bit.
      if (accept) begin
        active_copy <= active_copy ^ swap_pending;
        update_pending <= '0;
      end else if (bist_coefficients) begin
        // A run on a coefficient RAM leaves both copies undefined; any other run leaves the pending updates.
        update_pending <= '0;
      end else begin
        update_pending <= swap_pending;
      end
    end
  end

endmodule

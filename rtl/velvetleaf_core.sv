// Pulse synthesizer core with playback, capture, re-estimation, ring registers and memories.
module velvetleaf_core #(
  parameter int ENV_DEPTH = 2048,
  parameter int LANES = 1
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_enable,
  input  logic        trigger,
  input  logic [15:0] capture_data,
  input  logic        capture_strobe,
  input  logic        ring_frame,
  input  logic        ring_din,
  output logic        ring_dout,
  output logic [15:0] sample_data,
  output logic        sample_strobe,
  output logic        pulse_active,
  output logic        alarm,
  output logic        rf_unblank,
  input  logic        bist_request,
  input  logic [9:0]  bist_mask,
  output logic        bist_busy,
  output logic        bist_done,
  output logic [9:0]  bist_fail
);

  localparam int ADDRESS_WIDTH = $clog2(ENV_DEPTH);

  // RESET
  logic         core_rst_n;
  logic [5:0]   soft_reset;
  logic         sequencer_clear;
  logic         playback_clear;
  logic         capture_clear;

  reset_synchronizer u_core_reset (
    .clk       (core_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(core_rst_n)
  );

  // Each group of units takes its own copy of the soft reset.
  assign sequencer_clear = soft_reset[0] | bist_busy;
  assign playback_clear = soft_reset[1] | bist_busy;
  assign capture_clear = soft_reset[2] | bist_busy;

  // RING NODE AND REGISTERS
  logic         core_req;
  logic         core_write;
  logic [15:0]  core_addr;
  logic [31:0]  core_wdata;
  logic         core_ack;
  logic [31:0]  core_rdata;
  logic [1:0]   core_status;
  logic         capture_enable;
  logic         update_enable;
  logic [1:0]   matrix_select;
  logic [ADDRESS_WIDTH-1:0] env_start;
  logic [ADDRESS_WIDTH:0]   env_length;
  logic [15:0]  repeat_count;
  logic [23:0]  capture_first;
  logic [15:0]  capture_stride;
  logic [3:0]   lms_step;
  logic [255:0] loop_correction;
  logic [3:0]   active_copy;
  logic [3:0]   swap_pending;
  logic         cancel_update;
  logic         pending_cancelled;
  logic         clear_error_count;
  logic         clear_coefficient_count;
  logic [9:0]   ring_request;
  logic         ring_write;
  logic [ADDRESS_WIDTH-1:0] ring_address;
  logic [63:0]  ring_data;
  logic [63:0]  ring_mask;
  logic [9:0]   ring_grant;
  logic [639:0] read_data;
  logic         accept;
  logic         trigger_ignored;
  logic         trigger_in_bist;
  logic         trigger_holdoff;
  logic [15:0]  holdoff;
  logic         holdoff_off;
  logic [15:0]  holdoff_left;
  logic         playing;
  logic         output_saturated;
  logic         capture_overrun;
  logic [7:0]   capture_count;
  logic         capture_short_end;
  logic         lms_busy;
  logic [1:0]   lms_matrix;
  logic [4:0]   lms_status;
  logic [15:0]  lms_cycles;
  logic [15:0]  error_saturations;
  logic [15:0]  coefficient_saturations;
  logic         update_done;
  logic         update_rejected;
  logic         bist_coefficients;

  ring_node u_ring_node (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .ring_frame (ring_frame),
    .ring_din   (ring_din),
    .ring_dout  (ring_dout),
    .core_req   (core_req),
    .core_write (core_write),
    .core_addr  (core_addr),
    .core_wdata (core_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata),
    .core_status(core_status)
  );

  control_registers #(.ENV_DEPTH(ENV_DEPTH), .LANES(LANES)) u_registers (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .test_mode              (test_mode),
    .scan_enable            (scan_enable),
    .bist_busy              (bist_busy),
    .bist_coefficients      (bist_coefficients),
    .core_req               (core_req),
    .core_write             (core_write),
    .core_addr              (core_addr),
    .core_wdata             (core_wdata),
    .core_ack               (core_ack),
    .core_rdata             (core_rdata),
    .core_status            (core_status),
    .capture_enable         (capture_enable),
    .update_enable          (update_enable),
    .matrix_select          (matrix_select),
    .env_start              (env_start),
    .env_length             (env_length),
    .repeat_count           (repeat_count),
    .capture_first          (capture_first),
    .capture_stride         (capture_stride),
    .lms_step               (lms_step),
    .loop_correction        (loop_correction),
    .soft_reset             (soft_reset),
    .active_copy            (active_copy),
    .swap_pending           (swap_pending),
    .accept                 (accept),
    .trigger_ignored        (trigger_ignored),
    .trigger_in_bist        (trigger_in_bist),
    .trigger_holdoff_event  (trigger_holdoff),
    .holdoff_left           (holdoff_left),
    .holdoff                (holdoff),
    .holdoff_off            (holdoff_off),
    .output_saturated       (output_saturated),
    .capture_overrun        (capture_overrun),
    .capture_short_end      (capture_short_end),
    .update_done            (update_done),
    .update_rejected        (update_rejected),
    .pulse_active           (pulse_active),
    .lms_busy               (lms_busy),
    .lms_matrix             (lms_matrix),
    .capture_count          (capture_count),
    .lms_cycles             (lms_cycles),
    .lms_status             (lms_status),
    .error_saturations      (error_saturations),
    .coefficient_saturations(coefficient_saturations),
    .cancel_update          (cancel_update),
    .pending_cancelled      (pending_cancelled),
    .clear_error_count      (clear_error_count),
    .clear_coefficient_count(clear_coefficient_count),
    .alarm                  (alarm),
    .ram_request            (ring_request),
    .ram_write              (ring_write),
    .ram_address            (ring_address),
    .ram_data               (ring_data),
    .ram_mask               (ring_mask),
    .ram_grant              (ring_grant),
    .ram_read_data          (read_data)
  );

  // MEMORY BIST
  logic [9:0]   bist_enable;
  logic [9:0]   bist_memory_enable;
  logic [9:0]   bist_write;
  logic [9:0]   bist_read;
  logic [639:0] bist_data;
  logic [639:0] bist_bit_mask;

  // The coefficient and capture macros take the low address bits.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10*ADDRESS_WIDTH-1:0] bist_address;
  /* verilator lint_on UNUSEDSIGNAL */

  memory_bist #(.ENV_DEPTH(ENV_DEPTH)) u_memory_bist (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .scan_enable  (scan_enable),
    .bist_request (bist_request),
    .bist_mask    (bist_mask),
    .bist_busy    (bist_busy),
    .bist_coefficients(bist_coefficients),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .ram_bist_en  (bist_enable),
    .ram_bist_men (bist_memory_enable),
    .ram_bist_wen (bist_write),
    .ram_bist_ren (bist_read),
    .ram_bist_addr(bist_address),
    .ram_bist_din (bist_data),
    .ram_bist_bm  (bist_bit_mask),
    .ram_read_data(read_data)
  );

  // SEQUENCER
  logic         sequencer_envelope_request;
  logic [ADDRESS_WIDTH-1:0] sequencer_envelope_address;
  logic         sequencer_coefficient_request;
  logic [5:0]   sequencer_coefficient_row;
  logic         sequencer_copy;
  logic         pulse_end;
  logic [255:0] envelope_read_data;
  logic [255:0] coefficient_read_data;
  logic [127:0] capture_read_data;
  logic [127:0] coefficient_row;

  assign envelope_read_data = {read_data[0 +: 64], read_data[64 +: 64], read_data[128 +: 64], read_data[192 +: 64]};
  assign coefficient_read_data = {read_data[256 +: 64], read_data[320 +: 64], read_data[384 +: 64], read_data[448 +: 64]};
  assign capture_read_data = {read_data[512 +: 64], read_data[576 +: 64]};
  assign coefficient_row = sequencer_copy ? coefficient_read_data[127:0] : coefficient_read_data[255:128];

  logic         chain_valid [LANES+1];
  logic [2:0]   chain_column [LANES+1];
  logic [2:0]   chain_group [LANES+1];
  logic         chain_final [LANES+1];
  logic [31:0]  chain_sample [LANES+1];

  envelope_sequencer #(.ENV_DEPTH(ENV_DEPTH), .LANES(LANES)) u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .clear              (sequencer_clear),
    .bist_busy          (bist_busy),
    .trigger            (trigger),
    .env_start          (env_start),
    .env_length         (env_length),
    .repeat_count       (repeat_count),
    .matrix_select      (matrix_select),
    .active_copy        (active_copy),
    .swap_pending       (swap_pending),
    .pulse_end          (pulse_end),
    .holdoff            (holdoff),
    .holdoff_off        (holdoff_off),
    .accept             (accept),
    .trigger_ignored    (trigger_ignored),
    .trigger_in_bist    (trigger_in_bist),
    .trigger_holdoff    (trigger_holdoff),
    .holdoff_left       (holdoff_left),
    .playing            (playing),
    .rf_unblank         (rf_unblank),
    .envelope_request   (sequencer_envelope_request),
    .envelope_address   (sequencer_envelope_address),
    .envelope_read_data (envelope_read_data),
    .coefficient_request(sequencer_coefficient_request),
    .coefficient_row    (sequencer_coefficient_row),
    .coefficient_copy   (sequencer_copy),
    .play_valid         (chain_valid[0]),
    .play_column        (chain_column[0]),
    .play_group         (chain_group[0]),
    .play_final         (chain_final[0]),
    .play_sample        (chain_sample[0])
  );

  // LANES
  logic                 update_valid;
  logic                 update_first;
  logic [31:0]          update_error;
  logic [LANES*32-1:0]  update_sample;
  logic [LANES-1:0]     result_valid;
  logic                 result_final [LANES];
  logic [2:0]           result_group [LANES];
  logic [LANES*40-1:0]  accumulator_i;
  logic [LANES*40-1:0]  accumulator_q;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane #(.LANES(LANES), .INDEX(l)) u_lane (
      .clk            (core_clk),
      .rst_n          (core_rst_n),
      .clear          (playback_clear),
      .scan_enable    (scan_enable),
      .play_valid     (chain_valid[l]),
      .play_column    (chain_column[l]),
      .play_group     (chain_group[l]),
      .play_final     (chain_final[l]),
      .play_sample    (chain_sample[l]),
      .coefficient_row(coefficient_row),
      .next_valid     (chain_valid[l+1]),
      .next_column    (chain_column[l+1]),
      .next_group     (chain_group[l+1]),
      .next_final     (chain_final[l+1]),
      .next_sample    (chain_sample[l+1]),
      .update_valid   (update_valid),
      .update_first   (update_first),
      .update_error   (update_error),
      .update_sample  (update_sample[l*32 +: 32]),
      .result_valid   (result_valid[l]),
      .result_final   (result_final[l]),
      .result_group   (result_group[l]),
      .accumulator_i  (accumulator_i[l*40 +: 40]),
      .accumulator_q  (accumulator_q[l*40 +: 40])
    );
  end

  // SERIALIZER AND SAMPLE OUTPUTS
  logic         word_valid;
  logic         word_last;
  logic [15:0]  word_data;
  logic         final_out;
  logic [LANES*27-1:0]  rounded_i;
  logic [LANES*27-1:0]  rounded_q;

  for (genvar l = 0; l < LANES; l++) begin : g_round
    assign rounded_i[l*27 +: 27] = accumulator_i[l*40+13 +: 27];
    assign rounded_q[l*27 +: 27] = accumulator_q[l*40+13 +: 27];
  end

  serializer #(.LANES(LANES)) u_serializer (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .clear        (playback_clear),
    .scan_enable  (scan_enable),
    .result_valid (result_valid),
    .result_final (result_final[0]),
    .result_group (result_group[0]),
    .accumulator_i(rounded_i),
    .accumulator_q(rounded_q),
    .word_valid   (word_valid),
    .word_last    (word_last),
    .word_data    (word_data),
    .saturated    (output_saturated)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_data <= '0;
      sample_strobe <= 1'b0;
      pulse_active <= 1'b0;
      final_out <= 1'b0;
    end else if (playback_clear) begin
      sample_data <= '0;
      sample_strobe <= 1'b0;
      pulse_active <= 1'b0;
      final_out <= 1'b0;
    end else begin
      sample_data <= word_data;
      sample_strobe <= word_valid;
      pulse_active <= word_valid | (pulse_active & ~final_out);
      final_out <= word_last;
    end
  end

  assign pulse_end = final_out;

  // CAPTURE
  logic [15:0]  capture_word;
  logic         capture_word_valid;
  logic         capture_write;
  logic         capture_reflected;
  logic [8:0]   capture_write_row;
  logic [63:0]  capture_write_data;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      capture_word_valid <= 1'b0;
    end else begin
      capture_word_valid <= capture_strobe;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_word <= capture_data;
  end

  capture_deserializer u_capture (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .clear          (capture_clear),
    .scan_enable    (scan_enable),
    .accept         (accept),
    .capture_enable (capture_enable),
    .word_strobe    (capture_word_valid),
    .word_data      (capture_word),
    .write_request  (capture_write),
    .write_reflected(capture_reflected),
    .write_row      (capture_write_row),
    .write_data     (capture_write_data),
    .sample_count   (capture_count),
    .overrun        (capture_overrun),
    .short_end      (capture_short_end)
  );

  // RE-ESTIMATION
  logic [3:0]   lms_envelope_request;
  logic [ADDRESS_WIDTH-1:0] lms_envelope_address;
  logic         lms_capture_request;
  logic [8:0]   lms_capture_row;
  logic         lms_coefficient_request;
  logic [1:0]   lms_coefficient_ram;
  logic         lms_coefficient_write;
  logic [5:0]   lms_coefficient_row;
  logic [63:0]  lms_coefficient_data;
  logic [63:0]  lms_coefficient_mask;

  lms_engine #(.ENV_DEPTH(ENV_DEPTH), .LANES(LANES)) u_lms (
    .clk                    (core_clk),
    .rst_n                  (core_rst_n),
    .clear                  (soft_reset[3]),
    .scan_enable            (scan_enable),
    .accept                 (accept),
    .capture_enable         (capture_enable),
    .update_enable          (update_enable),
    .matrix_select          (matrix_select),
    .playing                (playing),
    .capture_count          (capture_count),
    .env_start              (env_start),
    .env_length             (env_length),
    .repeat_count           (repeat_count),
    .capture_first          (capture_first),
    .capture_stride         (capture_stride),
    .step_shift             (lms_step),
    .loop_correction        (loop_correction),
    .active_copy            (active_copy),
    .cancel                 (cancel_update),
    .pending_cancelled      (pending_cancelled),
    .bist_busy              (bist_busy),
    .clear_error_count      (clear_error_count),
    .clear_coefficient_count(clear_coefficient_count),
    .envelope_read_data     (envelope_read_data),
    .capture_read_data      (capture_read_data),
    .coefficient_read_data  (coefficient_read_data),
    .accumulator_i          (accumulator_i),
    .accumulator_q          (accumulator_q),
    .envelope_request       (lms_envelope_request),
    .envelope_address       (lms_envelope_address),
    .capture_request        (lms_capture_request),
    .capture_row            (lms_capture_row),
    .coefficient_request    (lms_coefficient_request),
    .coefficient_ram        (lms_coefficient_ram),
    .coefficient_write      (lms_coefficient_write),
    .coefficient_row        (lms_coefficient_row),
    .coefficient_data       (lms_coefficient_data),
    .coefficient_mask       (lms_coefficient_mask),
    .update_valid           (update_valid),
    .update_first           (update_first),
    .update_error           (update_error),
    .update_sample          (update_sample),
    .busy                   (lms_busy),
    .matrix                 (lms_matrix),
    .status                 (lms_status),
    .cycles                 (lms_cycles),
    .error_saturations      (error_saturations),
    .coefficient_saturations(coefficient_saturations),
    .update_done            (update_done),
    .update_rejected        (update_rejected)
  );

  // ENVELOPE MEMORIES
  logic [3:0]   envelope_request;
  logic [ADDRESS_WIDTH-1:0] envelope_address;

  assign envelope_request = {4{sequencer_envelope_request}} | lms_envelope_request;
  assign envelope_address = sequencer_envelope_request ? sequencer_envelope_address : lms_envelope_address;

  for (genvar k = 0; k < 4; k++) begin : g_envelope
    envelope_ram #(.ENV_DEPTH(ENV_DEPTH)) u_ram (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .clear             (soft_reset[4]),
      .scan_enable       (scan_enable),
      .bist_busy         (bist_busy),
      .request           (envelope_request[k]),
      .write             (1'b0),
      .address           (envelope_address),
      .write_data        ('0),
      .write_mask        ('0),
      .ring_request      (ring_request[k]),
      .ring_write        (ring_write),
      .ring_address      (ring_address),
      .ring_data         (ring_data),
      .ring_mask         (ring_mask),
      .ring_grant        (ring_grant[k]),
      .read_data         (read_data[64*k +: 64]),
      .bist_enable       (bist_enable[k]),
      .bist_memory_enable(bist_memory_enable[k]),
      .bist_write        (bist_write[k]),
      .bist_read         (bist_read[k]),
      .bist_address      (bist_address[ADDRESS_WIDTH*k +: ADDRESS_WIDTH]),
      .bist_data         (bist_data[64*k +: 64]),
      .bist_mask         (bist_bit_mask[64*k +: 64])
    );
  end

  // COEFFICIENT MEMORIES
  for (genvar c = 0; c < 4; c++) begin : g_coefficient
    logic sequencer_hit;
    logic lms_hit;

    assign sequencer_hit = sequencer_coefficient_request & (sequencer_copy == 1'(c / 2));
    assign lms_hit = lms_coefficient_request & (lms_coefficient_ram == 2'(c));

    coefficient_ram u_ram (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .clear             (soft_reset[5]),
      .scan_enable       (scan_enable),
      .bist_busy         (bist_busy),
      .request           (sequencer_hit | lms_hit),
      .write             (~sequencer_hit & lms_coefficient_write),
      .address           (sequencer_hit ? sequencer_coefficient_row : lms_coefficient_row),
      .write_data        (lms_coefficient_data),
      .write_mask        (lms_coefficient_mask),
      .ring_request      (ring_request[4+c]),
      .ring_write        (ring_write),
      .ring_address      (ring_address[5:0]),
      .ring_data         (ring_data),
      .ring_mask         (ring_mask),
      .ring_grant        (ring_grant[4+c]),
      .read_data         (read_data[64*(4+c) +: 64]),
      .bist_enable       (bist_enable[4+c]),
      .bist_memory_enable(bist_memory_enable[4+c]),
      .bist_write        (bist_write[4+c]),
      .bist_read         (bist_read[4+c]),
      .bist_address      (bist_address[ADDRESS_WIDTH*(4+c) +: 6]),
      .bist_data         (bist_data[64*(4+c) +: 64]),
      .bist_mask         (bist_bit_mask[64*(4+c) +: 64])
    );
  end

  // CAPTURE MEMORIES
  for (genvar c = 0; c < 2; c++) begin : g_capture
    logic capture_hit;

    assign capture_hit = capture_write & (capture_reflected == 1'(c));

    capture_ram u_ram (
      .clk               (core_clk),
      .rst_n             (core_rst_n),
      .clear             (soft_reset[2]),
      .scan_enable       (scan_enable),
      .bist_busy         (bist_busy),
      .request           (capture_hit | lms_capture_request),
      .write             (capture_hit),
      .address           (capture_hit ? capture_write_row : lms_capture_row),
      .write_data        (capture_write_data),
      .write_mask        ('1),
      .ring_request      (ring_request[8+c]),
      .ring_write        (ring_write),
      .ring_address      (ring_address[8:0]),
      .ring_data         (ring_data),
      .ring_mask         (ring_mask),
      .ring_grant        (ring_grant[8+c]),
      .read_data         (read_data[64*(8+c) +: 64]),
      .bist_enable       (bist_enable[8+c]),
      .bist_memory_enable(bist_memory_enable[8+c]),
      .bist_write        (bist_write[8+c]),
      .bist_read         (bist_read[8+c]),
      .bist_address      (bist_address[ADDRESS_WIDTH*(8+c) +: 9]),
      .bist_data         (bist_data[64*(8+c) +: 64]),
      .bist_mask         (bist_bit_mask[64*(8+c) +: 64])
    );
  end

endmodule

`ifndef ENV_DEPTH
`define ENV_DEPTH 2048
`endif
`ifndef VELVETLEAF_TOP
`define VELVETLEAF_TOP velvetleaf
`endif

module velvetleaf_tb;

  // PINS
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        trigger = 1'b0;
  logic        test_mode = 1'b0;
  logic [15:0] capture_data = '0;
  logic        capture_strobe = 1'b0;
  logic        ring_frame = 1'b0;
  logic        ring_din = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         pulse_active;
  wire         alarm;
  wire         rf_unblank;
  wire  [15:0] sample_data;
  wire         sample_strobe;
  wire         fe_clk;
  wire         ring_dout;
  wire         tdo;

  `VELVETLEAF_TOP dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .trigger       (trigger),
    .pulse_active  (pulse_active),
    .alarm         (alarm),
    .rf_unblank    (rf_unblank),
    .sample_data   (sample_data),
    .sample_strobe (sample_strobe),
    .fe_clk        (fe_clk),
    .capture_data  (capture_data),
    .capture_strobe(capture_strobe),
    .ring_clk      (ring_clk),
    .ring_frame    (ring_frame),
    .ring_din      (ring_din),
    .ring_dout     (ring_dout),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .test_mode     (test_mode)
  );

  // REGISTER MAP
  localparam logic [15:0] ID             = 16'h0000;
  localparam logic [15:0] CONTROL        = 16'h0001;
  localparam logic [15:0] STATUS         = 16'h0002;
  localparam logic [15:0] ENV_START      = 16'h0003;
  localparam logic [15:0] ENV_LENGTH     = 16'h0004;
  localparam logic [15:0] REPEAT         = 16'h0005;
  localparam logic [15:0] CAPTURE_FIRST  = 16'h0006;
  localparam logic [15:0] CAPTURE_STRIDE = 16'h0007;
  localparam logic [15:0] LMS_STEP       = 16'h0008;
  localparam logic [15:0] OUT_SAT_COUNT  = 16'h0009;
  localparam logic [15:0] ERR_SAT_COUNT  = 16'h000A;
  localparam logic [15:0] COEF_SAT_COUNT = 16'h000B;
  localparam logic [15:0] CAPTURE_COUNT  = 16'h000C;
  localparam logic [15:0] LMS_CYCLES     = 16'h000D;
  localparam logic [15:0] LMS_STATUS     = 16'h000E;
  localparam logic [15:0] HOLDOFF        = 16'h000F;
  localparam logic [15:0] LOOP_CORR      = 16'h0010;
  localparam logic [15:0] HOLDOFF_LEFT   = 16'h0018;

  localparam logic [7:0] READ = 8'h01;
  localparam logic [7:0] WRITE = 8'h02;
  localparam logic [7:0] OK = 8'h01;
  localparam logic [7:0] BUSY = 8'h03;
  localparam logic [7:0] ERROR = 8'h05;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h2565_0001;

  localparam real RESET_NS = 250.0;   // shortest rst_n the chip is specified for

  // ENVELOPE DEPTH
  localparam int          DEPTH = `ENV_DEPTH;                    // 1024 on Velvetleaf-PTX-1K
  localparam logic [15:0] ENVELOPE_END = 16'(32'h4000 + 8 * DEPTH); // first word past the envelopes
  localparam string       CASES = DEPTH == 2048 ? "tests/cases" : "tests/cases_1k";

  // RUN CONTROL
  string test_name;
  int    seed = 1;
  real   core_period = 11.428;
  int    errors = 0;
  bit    checking = 1'b0;           // outputs are judged only once reset has acted
  bit    ring_idle_check = 1'b1;
  int    lanes = 0;                 // both from ID
  int    vector_cycles = 0;
  int    max_latency = 0;

  // Offsets that vary with +seed come from this generator, so they don't depend on how a
  // simulator seeds $urandom.
  int unsigned random_state = 1;
  function automatic int unsigned random_below(int unsigned limit);
    random_state = random_state * 1664525 + 1013904223;
    return (random_state >> 8) % limit;
  endfunction

  // Launch delays have their own generator, so that the other seeded offsets stay put.
  int unsigned tap_random_state = 1;
  function automatic int unsigned tap_random_below(int unsigned limit);
    tap_random_state = tap_random_state * 1664525 + 1013904223;
    return (tap_random_state >> 8) % limit;
  endfunction

  function automatic void fail(string message);
    if (errors >= 10) return;
    errors++;
    $display("BENCH FAIL %s at %0.1f ns", message, $realtime);
    if (errors >= 10) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void expect_equal(string what, logic [31:0] seen, logic [31:0] expected);
    if (seen !== expected) fail($sformatf("%s: expected %08h, seen %08h", what, expected, seen));
  endfunction

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // A run may lengthen one low phase of ring_clk (ring_stretch_ns) to place its rising edges
  // against the core edges.
  real ring_phase;
  real ring_stretch_ns = 0.0;
  real ring_rise_ns = 0.0;
  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = seed * 7919 + 17;
    tap_random_state = seed * 104729 + 3;
    ring_phase = 1.0 + real'(random_below(4900)) / 100.0;
    #(ring_phase);
    forever begin
      #25.0;
      if (ring_stretch_ns > 0.0) begin
        #(ring_stretch_ns);
        ring_stretch_ns = 0.0;
      end
      ring_clk = 1'b1;
      ring_rise_ns = $realtime;
      #25.0;
      ring_clk = 1'b0;
    end
  end

  initial begin
    #3.0;
    forever #50.0 tck = ~tck;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  real reset_fall_ns = 0.0;
  always @(negedge rst_n) reset_fall_ns = $realtime;

  // WATCHDOG
  initial begin
    #20ms;
    $display("BENCH FAIL watchdog expired in run %s", test_name);
    $finish;
  end

  // CASE FILES
  logic [47:0] load_list [0:1023];
  logic [79:0] check_list [0:1023];
  logic [31:0] play_list [0:8191];
  logic [31:0] capture_list [0:8191];

  function automatic string case_file(string name, string kind);
    return $sformatf("%s/%s.%s.hex", CASES, name, kind);
  endfunction

  task automatic read_case(string name);
    load_list[0] = '0;
    check_list[0] = '0;
    play_list[0] = '0;
    play_list[1] = '0;
    capture_list[0] = '0;
    $readmemh(case_file(name, "load"), load_list);
    $readmemh(case_file(name, "check"), check_list);
    $readmemh(case_file(name, "play"), play_list);
    $readmemh(case_file(name, "capture"), capture_list);
  endtask

  // RING MASTER
  int   ring_low_cycles = 100;
  bit   ring_master_busy = 1'b0;
  bit   ring_gap_override = 1'b0;
  int   ring_bit = -1;             // frame bit sampled at the last rising edge

  always @(posedge ring_clk) begin
    ring_low_cycles <= ring_frame ? 0 : (ring_low_cycles < 1000 ? ring_low_cycles + 1 : ring_low_cycles);
  end

  int ring_edges_after_reset = 0;
  int tck_edges_after_reset = 0;
  always @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) ring_edges_after_reset = 0;
    else ring_edges_after_reset++;
  end
  always @(posedge tck or negedge rst_n) begin
    if (!rst_n) tck_edges_after_reset = 0;
    else tck_edges_after_reset++;
  end

  int ring_idle_cycles = 0;
  always @(negedge ring_clk) begin
    ring_idle_cycles = ring_master_busy ? 0 : ring_idle_cycles + 1;
    if (checking && ring_idle_check && !ring_master_busy && ring_dout !== 1'b0)
      fail($sformatf("ring_dout not 0 outside a frame, %0d cycles after the last one", ring_idle_cycles));
  end

  function automatic logic [87:0] frame(logic [7:0] hop, logic [7:0] command, logic [15:0] address,
                                        logic [31:0] data, logic [15:0] slot = 16'h0, logic [7:0] status = 8'h0);
    return {status, data, slot, address, command, hop};
  endfunction

  // One frame from the master's side. Bits are driven on the falling edge and the node's
  // output is sampled on the falling edge after the one that follows, where a bit shows up
  // two half-periods and one full period later. A frame is dropped while rst_n is low.
  task automatic ring_transfer(input logic [87:0] request, output logic [87:0] response, output bit cut);
    cut = 1'b0;
    response = '0;
    @(negedge ring_clk);
    while (ring_low_cycles < 8 && !ring_gap_override) @(negedge ring_clk);
    ring_master_busy = 1'b1;
    for (int k = 0; k < 90; k++) begin
      if (k > 0) @(negedge ring_clk);
      if (!rst_n) begin
        cut = 1'b1;
        ring_frame = 1'b0;
        ring_din = 1'b0;
        break;
      end
      if (k >= 2) response[k - 2] = ring_dout;
      else if (checking && ring_dout !== 1'b0) fail("ring_dout not 0 before the frame");
      if (k < 88) begin
        ring_frame = 1'b1;
        ring_din = request[k];
      end else begin
        ring_frame = 1'b0;
        ring_din = 1'b0;
      end
      ring_bit = k;
    end
    ring_bit = -1;
    // the idle check on this same edge must still see the last bit as part of the frame
    #1;
    ring_master_busy = 1'b0;
  endtask

  bit last_cut = 1'b0;           // the last access was dropped for rst_n

  task automatic ring_access(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] result, output logic [7:0] status);
    logic [87:0] request;
    logic [87:0] response;
    bit cut;
    request = frame(8'h00, command, address, data, 16'($urandom), 8'h00);
    ring_transfer(request, response, cut);
    result = response[79:48];
    status = response[87:80];
    last_cut = cut;
    if (cut) return;
    if (response[7:0] !== 8'hFF) fail($sformatf("served frame left with hop %02h", response[7:0]));
    if (response[31:8] !== request[31:8])
      fail($sformatf("served frame changed command or address: %06h", response[31:8]));
    if (command == WRITE && result !== data) fail($sformatf("write data changed at %04h", address));
  endtask

  task automatic ring_read(input logic [15:0] address, output logic [31:0] data, input logic [7:0] status_expected = OK);
    logic [7:0] status;
    ring_access(READ, address, 32'($urandom), data, status);
    if (last_cut) return;
    if (status !== status_expected)
      fail($sformatf("read %04h: status %02h, expected %02h", address, status, status_expected));
    if (status_expected == ERROR && data !== 32'h0) fail($sformatf("read %04h with error returned %08h", address, data));
  endtask

  task automatic ring_write(input logic [15:0] address, input logic [31:0] data, input logic [7:0] status_expected = OK);
    logic [31:0] result;
    logic [7:0] status;
    ring_access(WRITE, address, data, result, status);
    if (last_cut) return;
    if (status !== status_expected)
      fail($sformatf("write %04h: status %02h, expected %02h", address, status, status_expected));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("read %04h: expected %08h, seen %08h (mask %08h)", address, expected & mask, data & mask, mask));
    if (address == STATUS && alarm !== |data[24:16])
      fail($sformatf("alarm %b while STATUS is %08h", alarm, data));
  endtask

  task automatic apply_load(string name);
    int count;
    read_case(name);
    count = int'(load_list[0]);
    for (int k = 1; k <= count; k++) ring_write(load_list[k][47:32], load_list[k][31:0]);
  endtask

  task automatic apply_check(string name);
    int count;
    read_case(name);
    count = int'(check_list[0]);
    for (int k = 1; k <= count; k++) expect_read(check_list[k][79:64], check_list[k][31:0], check_list[k][63:32]);
  endtask

  task automatic read_id();
    logic [31:0] id;
    ring_read(ID, id);
    if (id[31:8] !== 24'h564C02 || id[7:0] < 1 || id[7:0] > 3) begin
      fail($sformatf("ID reads %08h", id));
    end else begin
      lanes = int'(id[7:0]);
      vector_cycles = 8 * ((8 + lanes - 1) / lanes);
    end
  endtask

  // TAP MASTER
  // The TAP runs on tck, or on core_clk while test_mode is high.
  wire tap_clock = test_mode ? core_clk : tck;
  real tap_rise_ns = -1000.0;
  real tap_fall_ns = -1000.0;
  always @(posedge tap_clock) tap_rise_ns = $realtime;
  always @(negedge tap_clock) tap_fall_ns = $realtime;

  // tms and tdi are launched by a rising edge and may change anywhere in the 22.5 ns that
  // follow it, so each step drives them at a random point of that window and samples tdo
  // at the next rising edge.
  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    real launch;
    if ($realtime - tap_rise_ns > 20.0) @(posedge tap_clock);
    tap_rise_ns = $realtime;
    if (test_mode) launch = 0.5 + real'(tap_random_below(20)) / 10.0;
    else launch = 0.5 + real'(tap_random_below(200)) / 10.0;
    #(launch);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tap_clock);
    tap_rise_ns = $realtime;
    tdo_value = tdo;
  endtask

  // tdo changes on the falling edge of the TAP clock and at no other time, resets aside
  always @(tdo) begin
    if (checking && rst_n === 1'b1 && $realtime != reset_fall_ns && $realtime != tap_fall_ns)
      fail($sformatf("tdo changed to %b %0.2f ns after a falling edge of the TAP clock", tdo, $realtime - tap_fall_ns));
  end

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // From Run-Test/Idle through a scan back to Run-Test/Idle.
  task automatic tap_scan(input bit instruction, input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    logic bit_out;
    data_out = '0;
    tap_step(1'b1, 1'b0, bit_out);
    if (instruction) tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int k = 0; k < length; k++) begin
      tap_step(k == length - 1, data_in[k], bit_out);
      data_out[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] captured;
    tap_scan(1'b1, 64'(code), 4, captured);
    if (captured[3:0] !== 4'b0001) fail($sformatf("IR captured %04b", captured[3:0]));
  endtask

  task automatic tap_data(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    tap_scan(1'b0, data_in, length, data_out);
  endtask

  task automatic expect_idcode();
    logic [63:0] captured;
    tap_data(64'h0, 32, captured);
    expect_equal("IDCODE", captured[31:0], IDCODE_VALUE);
  endtask

  // SAMPLE BUS RECEIVER
  bit      monitor_on = 1'b1;        // cleared while the outputs are not functional or a pulse is cut
  bit      pulse_armed = 1'b0;
  bit      pulse_started = 1'b0;
  bit      pulse_done = 1'b0;
  bit      rf_seen = 1'b0;
  bit      latency_check = 1'b1;
  int      play_total = 0;
  int      play_listed = 0;
  int      seen_words = 0;
  longint  trigger_cycle = 0;
  longint  vector_start = 0;
  longint  pulse_end_cycle = 0;
  int      steady_interval = 0;
  int      latency = 0;
  real     first_word_ns = 0.0;
  real     last_word_ns = 0.0;
  logic [15:0] seen_list [0:8191];

  always @(negedge core_clk) begin
    bit last_word;
    bit expected_active;
    last_word = 1'b0;
    if (checking && monitor_on) begin
      if (sample_strobe !== 1'b1 && sample_data !== 16'h0)
        fail($sformatf("sample_data %04h without strobe", sample_data));
      if (sample_strobe === 1'b1) begin
        if (!pulse_armed || pulse_done || seen_words >= play_total) begin
          fail($sformatf("unexpected sample word %04h", sample_data));
        end else begin
          if (seen_words < 8192) seen_list[seen_words] = sample_data;
          if (seen_words < play_listed && sample_data !== play_list[seen_words + 2][15:0])
            fail($sformatf("sample word %0d (vector %0d, channel %0d %s): expected %04h, seen %04h",
                           seen_words, seen_words / 16, (seen_words % 16) / 2, seen_words % 2 ? "Q" : "I",
                           play_list[seen_words + 2][15:0], sample_data));
          if (seen_words == 0) begin
            pulse_started = 1'b1;
            first_word_ns = $realtime;
            latency = int'(cycle - trigger_cycle);
            if (latency_check && latency > 32) fail($sformatf("trigger latency %0d cycles", latency));
            if (latency_check && latency > max_latency) max_latency = latency;
          end
          if (seen_words % 16 == 0) begin
            if (seen_words >= 32) begin
              if (int'(cycle - vector_start) != vector_cycles)
                fail($sformatf("vector %0d started %0d cycles after the one before, expected %0d",
                               seen_words / 16, cycle - vector_start, vector_cycles));
              if (int'(cycle - vector_start) > steady_interval) steady_interval = int'(cycle - vector_start);
            end
            vector_start = cycle;
          end
          seen_words++;
          if (seen_words == play_total) begin
            last_word = 1'b1;
            last_word_ns = $realtime;
          end
        end
      end
      expected_active = pulse_armed && pulse_started && !pulse_done;
      if (pulse_active !== expected_active)
        fail($sformatf("pulse_active %b, expected %b (word %0d of %0d)", pulse_active, expected_active, seen_words, play_total));
      if (pulse_armed && !pulse_done) begin
        if (expected_active && rf_unblank !== 1'b1) fail("rf_unblank low during the pulse");
        if (rf_seen && rf_unblank !== 1'b1) fail("rf_unblank fell before the last word");
        if (!rf_seen && rf_unblank === 1'b1) begin
          rf_seen = 1'b1;
          if (cycle - trigger_cycle < 2 || cycle - trigger_cycle > 6)
            fail($sformatf("rf_unblank rose %0d cycles after the trigger", cycle - trigger_cycle));
        end
      end else if (rf_unblank !== 1'b0) begin
        fail("rf_unblank high while no pulse is due");
      end
      if (last_word) begin
        pulse_done = 1'b1;
        pulse_end_cycle = cycle;
      end
    end
  end

  // Outputs that the core drives are 0 once rst_n has been low for a cycle. In test mode sample_data[3:0]
  // carry the scan outputs, whose last flops need not have a reset.
  always @(negedge core_clk) begin
    if (checking && !rst_n && $realtime - reset_fall_ns > core_period) begin
      if (sample_strobe !== 1'b0 || (sample_data & (test_mode ? 16'hFFF0 : 16'hFFFF)) !== 16'h0 || pulse_active !== 1'b0
          || rf_unblank !== 1'b0 || alarm !== 1'b0)
        fail($sformatf("outputs not idle during rst_n: strobe %b data %04h active %b unblank %b alarm %b",
                       sample_strobe, sample_data, pulse_active, rf_unblank, alarm));
    end
  end

  always @(core_clk) begin
    #0.1;
    if (checking && fe_clk !== core_clk) fail("fe_clk does not follow core_clk");
  end

  task automatic arm_pulse(string name);
    read_case(name);
    play_total = int'(play_list[0]);
    play_listed = int'(play_list[1]);
    seen_words = 0;
    pulse_started = 1'b0;
    pulse_done = 1'b0;
    rf_seen = 1'b0;
    steady_interval = 0;
    pulse_armed = 1'b1;
  endtask

  task automatic disarm_pulse();
    pulse_armed = 1'b0;
    pulse_started = 1'b0;
    pulse_done = 1'b0;
    rf_seen = 1'b0;
  endtask

  // Cut pulses end in a state that the bench can't predict, so the receiver looks away
  // until the outputs have settled.
  task automatic resume_monitor();
    repeat (3) @(negedge core_clk);
    disarm_pulse();
    monitor_on = 1'b1;
  endtask

  // TRIGGER
  // The worst phase: the pin rises just after a core_clk edge, so the synchronizer sees it a
  // whole cycle later.
  task automatic raise_trigger(input int high_cycles = 4);
    @(posedge core_clk);
    #0.5;
    trigger_cycle = cycle;
    trigger = 1'b1;
    repeat (high_cycles) @(posedge core_clk);
    #0.5;
    trigger = 1'b0;
  endtask

  task automatic wait_pulse_done();
    int limit;
    limit = (play_total / 16 + 2) * vector_cycles + 400;
    for (int k = 0; k < limit && !pulse_done; k++) @(negedge core_clk);
    if (!pulse_done) fail($sformatf("pulse ended after %0d of %0d words", seen_words, play_total));
    @(negedge core_clk);
  endtask

  // FRONT END CAPTURE
  bit capture_busy = 1'b0;
  int capture_hold = 0;          // idle cycles before the last sample

  task automatic capture_stream();
    int words;
    int delay;
    int period;
    logic [31:0] stream [0:8191];
    capture_busy = 1'b1;
    words = int'(capture_list[0]);
    delay = int'(capture_list[1]);
    period = int'(capture_list[2]);
    for (int k = 0; k < words; k++) stream[k] = capture_list[k + 3];
    for (int n = 0; n < words / 32; n++) begin
      @(negedge core_clk);
      if (n == words / 32 - 1) begin
        for (int k = 0; k < capture_hold; k++) begin
          capture_strobe = 1'b0;
          capture_data = 16'($urandom);
          @(negedge core_clk);
        end
      end
      while (pulse_armed && !(pulse_done || (pulse_started && seen_words >= delay + n * period))) begin
        capture_strobe = 1'b0;
        capture_data = 16'($urandom);
        @(negedge core_clk);
      end
      // a cut pulse ends the stream
      if (!pulse_armed) break;
      for (int w = 0; w < 32; w++) begin
        if (w > 0) @(negedge core_clk);
        capture_strobe = 1'b1;
        capture_data = stream[n * 32 + w][15:0];
      end
    end
    @(negedge core_clk);
    capture_strobe = 1'b0;
    capture_data = 16'h0;
    capture_busy = 1'b0;
  endtask

  // One pulse of a case: captures (if any) start with its first sample word.
  task automatic play_case(string name);
    arm_pulse(name);
    if (capture_list[0] != 0) begin
      fork
        capture_stream();
      join_none
    end
    raise_trigger();
    wait_pulse_done();
    while (capture_busy) @(negedge core_clk);
  endtask

  task automatic wait_lms();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      ring_read(STATUS, status);
      polls++;
    end while (status[1] === 1'b1 && polls < 200);
    if (status[1] !== 1'b0) fail("re-estimation pass still busy");
  endtask

  // pass length for each lane count
  task automatic check_lms_cycles(logic [31:0] length);
    int expected;
    case (lanes)
      1: expected = 10038;
      2: expected = 5249;
      3: expected = 4051;
      default: expected = 0;
    endcase
    if (expected == 0) fail($sformatf("no pass length given for LANES %0d", lanes));
    else if (length !== 32'(expected))
      fail($sformatf("LMS_CYCLES %0d, expected %0d for LANES %0d", length, expected, lanes));
  endtask

  task automatic report_lms_cycles(output logic [31:0] length);
    ring_read(LMS_CYCLES, length);
    $display("FIGURE lms_cycles %0d", length);
    check_lms_cycles(length);
  endtask

  // RESET
  task automatic power_up();
    int extra;
    extra = random_below(100);
    rst_n = 1'b0;
    #(300.0 + real'(extra));
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    repeat (4) @(posedge tck);
    checking = 1'b1;
    read_id();
  endtask

  task automatic pulse_reset(input real width = RESET_NS);
    rst_n = 1'b0;
    #(width);
    rst_n = 1'b1;
  endtask

  // test_mode is static, so it only changes under rst_n. The sample bus is not watched in
  // test mode, because sample_data[3:0] then carry the scan outputs.
  task automatic enter_test_mode();
    monitor_on = 1'b0;
    rst_n = 1'b0;
    #(RESET_NS / 2.0);
    test_mode = 1'b1;
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

  task automatic leave_test_mode();
    rst_n = 1'b0;
    #(RESET_NS / 2.0);
    test_mode = 1'b0;
    #(RESET_NS / 2.0);
    rst_n = 1'b1;
    fork
      ring_after_reset();
      tap_after_reset();
      resume_monitor();
    join
  endtask

  task automatic check_reset_values();
    expect_read(CONTROL, 32'h0);
    expect_read(STATUS, 32'h0, 32'h01FF_0FF7);
    expect_read(ENV_START, 32'h0);
    expect_read(ENV_LENGTH, 32'h0);
    expect_read(REPEAT, 32'h0);
    expect_read(CAPTURE_FIRST, 32'h0);
    expect_read(CAPTURE_STRIDE, 32'h0);
    expect_read(LMS_STEP, 32'h0);
    expect_read(OUT_SAT_COUNT, 32'h0);
    expect_read(CAPTURE_COUNT, 32'h0);
    expect_read(LMS_STATUS, 32'h0);
    expect_read(HOLDOFF, 32'h0);
    expect_read(HOLDOFF_LEFT, 32'h0);
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    apply_load("workload");
    play_case("workload");
    $display("FIGURE vector_cycles %0d", steady_interval);
    $display("FIGURE trigger_latency_cycles %0d", latency);
    $display("FIGURE playback_start_ns %0d", longint'(first_word_ns));
    $display("FIGURE playback_end_ns %0d", longint'(last_word_ns));
    apply_check("workload");
  endtask

  // RUN: PLAYBACK
  task automatic run_playback();
    apply_load("playback");
    for (int m = 0; m < 4; m++) begin
      string name;
      name = $sformatf("playback%0d", m);
      apply_load(name);
      expect_read(OUT_SAT_COUNT, 32'h0);
      expect_read(STATUS, 32'h0, 32'h00FF_0000);
      play_case(name);
      apply_check(name);
    end
    apply_load("playback4");
    play_case("playback4");
    apply_check("playback4");
    if (DEPTH < 2048) begin
      apply_load("playback5");
      play_case("playback5");
      apply_check("playback5");
    end
  endtask

  // RUN: RE-ESTIMATION
  task automatic run_lms();
    logic [31:0] first_length;
    logic [31:0] length;
    real pass_start_ns;

    apply_load("lms1");
    play_case("lms1");
    pass_start_ns = $realtime;
    wait_lms();
    report_lms_cycles(first_length);
    // the first pass's window, for its power
    $display("FIGURE lms_pass_start_ns %0d", longint'(pass_start_ns));
    $display("FIGURE lms_pass_end_ns %0d", longint'(pass_start_ns + real'(first_length) * core_period));
    apply_check("lms1");
    for (int k = 2; k <= 5; k++) begin
      string name;
      name = $sformatf("lms%0d", k);
      apply_load(name);
      play_case(name);
      apply_check(name);
    end

    // a soft reset keeps the active copy and clears the pass outcome
    ring_write(CONTROL, 32'h100);
    expect_read(STATUS, 32'h0000_0400, 32'h00FF_0FF7);
    expect_read(LMS_STATUS, 32'h0);
    expect_read(LMS_CYCLES, 32'h0);

    // Three more passes, each on the copy that the last one swapped in, with the last capture
    // sample late by a different amount. The ring reads the active copy of the matrix under
    // update all through each pass, which must return it unchanged and leave the update exact.
    // Every pass must take as long as the first.
    for (int k = 0; k < 3; k++) begin
      apply_load($sformatf("lms%0d", 6 + 2 * k));
      capture_hold = 300 + 7 * k;
      play_case($sformatf("lms%0d", 6 + 2 * k));
      capture_hold = 0;
      apply_check($sformatf("lms%0d", 6 + 2 * k));
      wait_lms();
      ring_read(LMS_CYCLES, length);
      if (length !== first_length) fail($sformatf("LMS_CYCLES %0d for a pass that took %0d before", length, first_length));
      apply_check($sformatf("lms%0d", 7 + 2 * k));
    end
    apply_load("lms12");
    play_case("lms12");
    apply_check("lms12");
  endtask

  task automatic run_saturation();
    apply_load("saturation1");
    play_case("saturation1");
    wait_lms();
    apply_check("saturation1");
    if (alarm !== 1'b1) fail("alarm low after a rejected update");
    for (int k = 2; k <= 5; k++) begin
      string name;
      name = $sformatf("saturation%0d", k);
      apply_load(name);
      play_case(name);
      if (k == 3 || k == 4) wait_lms();
      apply_check(name);
    end
  endtask

  // RUN: RING ACCESS
  task automatic register_pattern(input logic [15:0] address, input logic [31:0] mask);
    logic [31:0] value;
    value = $urandom;
    ring_write(address, 32'hFFFF_FFFF);
    expect_read(address, mask);
    ring_write(address, value);
    expect_read(address, value & mask);
    ring_write(address, 32'h0);
    expect_read(address, 32'h0);
  endtask

  // Past the depth the envelope window is unmapped. Each word of the ring case is written at
  // its place one depth further up, which must fail and leave the stored word for the final
  // check of run_ring.
  task automatic envelope_beyond_depth();
    logic [15:0] edges [4] = '{ENVELOPE_END, ENVELOPE_END + 16'h7, 16'h7FF8, 16'h7FFF};
    logic [15:0] address;
    logic [31:0] data;
    foreach (edges[k]) begin
      ring_read(edges[k], data, ERROR);
      ring_write(edges[k], 32'hDEAD_BEEF, ERROR);
    end
    read_case("ring");
    for (int k = 1; k <= int'(load_list[0]); k++) begin
      address = load_list[k][47:32];
      if (address < 16'h4000 || address >= ENVELOPE_END) continue;
      ring_write(address + 16'(8 * DEPTH), ~load_list[k][31:0], ERROR);
      ring_read(address + 16'(8 * DEPTH), data, ERROR);
    end
  endtask

  task automatic run_ring();
    logic [15:0] unmapped [12] = '{16'h0019, 16'h0020, 16'h001F, 16'h0100, 16'h0FFF, 16'h1200,
                                   16'h1FFF, 16'h2800, 16'h3FFF, 16'h8000, 16'hC000, 16'hFFFF};
    logic [31:0] data;
    logic [31:0] result;
    logic [7:0] status;
    logic [87:0] request;
    logic [87:0] response;
    logic [31:0] corrections [8];
    bit cut;

    check_reset_values();

    // registers
    ring_write(CONTROL, 32'hFFFF_FEFF);
    expect_read(CONTROL, 32'h33);
    ring_write(CONTROL, 32'h0000_0012);
    expect_read(CONTROL, 32'h12);
    ring_write(CONTROL, 32'h0);
    expect_read(CONTROL, 32'h0);
    register_pattern(ENV_START, 32'(DEPTH - 1));
    register_pattern(ENV_LENGTH, 32'(2 * DEPTH - 1));
    register_pattern(REPEAT, 32'hFFFF);
    register_pattern(CAPTURE_FIRST, 32'hFF_FFFF);
    register_pattern(CAPTURE_STRIDE, 32'hFFFF);
    register_pattern(LMS_STEP, 32'hF);
    register_pattern(HOLDOFF, 32'hFFFF);
    for (int i = 0; i < 8; i++) register_pattern(LOOP_CORR + 16'(i), 32'hFFFF_FFFF);
    for (int i = 0; i < 8; i++) begin
      corrections[i] = $urandom;
      ring_write(LOOP_CORR + 16'(i), corrections[i]);
    end
    ring_write(ENV_START, 32'h5A5);

    // read-only registers keep their value
    ring_write(ID, 32'h0);
    read_id();
    ring_write(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h0);
    ring_write(CAPTURE_COUNT, 32'hFF);
    ring_write(LMS_CYCLES, 32'h1234);
    ring_write(LMS_STATUS, 32'h1F);
    ring_write(HOLDOFF_LEFT, 32'hFFFF);
    expect_read(CAPTURE_COUNT, 32'h0);
    expect_read(LMS_CYCLES, 32'h0);
    expect_read(LMS_STATUS, 32'h0);
    expect_read(HOLDOFF_LEFT, 32'h0);

    // every RAM, at addresses that set each address bit
    apply_load("ring");
    apply_check("ring");

    // unmapped addresses
    foreach (unmapped[k]) begin
      ring_read(unmapped[k], data, ERROR);
      ring_write(unmapped[k], 32'hDEAD_BEEF, ERROR);
    end

    if (DEPTH < 2048) envelope_beyond_depth();

    // commands other than read and write
    foreach (unmapped[k]) begin
      logic [7:0] command;
      if (k >= 4) break;
      command = k == 0 ? 8'h00 : k == 1 ? 8'h03 : k == 2 ? 8'h82 : 8'hFF;
      ring_access(command, ENV_START, 32'h0000_0123, result, status);
      if (status !== ERROR) fail($sformatf("command %02h gave status %02h", command, status));
    end

    // frames for later nodes pass with the hop decremented
    for (int k = 0; k < 4; k++) begin
      logic [7:0] hop;
      hop = k == 0 ? 8'h01 : k == 1 ? 8'h02 : k == 2 ? 8'h80 : 8'hFF;
      request = frame(hop, k[0] ? READ : WRITE, ENV_START, $urandom, 16'($urandom), 8'($urandom));
      ring_transfer(request, response, cut);
      if (response !== {request[87:8], hop - 8'h01})
        fail($sformatf("frame with hop %02h came back as %022h, sent %022h", hop, response, request));
    end

    // nothing above reached a mapped word
    expect_read(ENV_START, 32'h5A5 & 32'(DEPTH - 1));
    for (int i = 0; i < 8; i++) expect_read(LOOP_CORR + 16'(i), corrections[i]);
    apply_check("ring");
  endtask

  // RUN: RESETS
  // A frame whose first bit is sampled on the fourth rising ring_clk edge after rst_n rises is the
  // first one that the node must serve.
  task automatic ring_after_reset(input int edge_of_first_bit = 4);
    logic [87:0] response;
    bit cut;
    if (ring_edges_after_reset > edge_of_first_bit - 1) fail("bench late for the first frame after reset");
    while (ring_edges_after_reset < edge_of_first_bit - 1) begin
      @(posedge ring_clk);
      #0.1;
    end
    ring_gap_override = 1'b1;
    ring_transfer(frame(8'h00, READ, ID, 32'h0), response, cut);
    ring_gap_override = 1'b0;
    if (response[31:0] !== 32'h0000_01FF || response[87:56] !== 32'h0156_4C02)
      fail($sformatf("first frame after reset, sampled from edge %0d after rst_n rose, came back as %022h",
                     edge_of_first_bit, response));
  endtask

  task automatic tap_after_reset();
    logic unused;
    while (tck_edges_after_reset < 2) begin
      @(posedge tck);
      #0.1;
    end
    tap_step(1'b0, 1'b0, unused);
    expect_idcode();
  endtask

  task automatic start_traffic(string name, output bit started);
    arm_pulse(name);
    fork
      capture_stream();
    join_none
    raise_trigger();
    for (int k = 0; k < 40 * vector_cycles && seen_words < 40; k++) @(negedge core_clk);
    started = seen_words >= 40;
    if (!started) fail("pulse did not start");
  endtask

  function automatic void note(string step);
    $display("%0.1f ns: %s", $realtime, step);
  endfunction

  task automatic run_resets();
    // words outside the pulse's capture rows, in the other coefficient copy and in the envelopes
    logic [15:0] kept [6] = '{16'h2640, 16'h27FF, 16'h1100, 16'h11FF, 16'h4000, ENVELOPE_END - 16'h1};
    logic [31:0] data;
    logic [63:0] captured;
    logic unused;
    bit started;

    // rst_n alone, in the middle of a pulse, a capture and a ring read
    note("rst_n alone, in the middle of a pulse, a capture and a ring read");
    apply_load("resets");
    ring_write(CONTROL, 32'h01);
    start_traffic("resets", started);
    fork
      begin
        logic [31:0] lost;
        logic [7:0] status;
        ring_access(READ, ENV_START, 32'h0, lost, status);
      end
      begin
        #(1500.0 + real'(random_below(1000)));
        monitor_on = 1'b0;
        #(real'(random_below(1000)) / 100.0);
        pulse_reset();
      end
    join
    fork
      ring_after_reset();
      tap_after_reset();
      resume_monitor();
    join
    while (capture_busy) @(negedge core_clk);
    check_reset_values();

    // soft reset alone, in the middle of a pulse with a sticky bit set
    note("soft reset alone, in the middle of a pulse with a sticky bit set");
    apply_load("resets");
    foreach (kept[k]) ring_write(kept[k], 32'hC0DE_0000 | 32'(k));
    ring_write(CONTROL, 32'h01);
    start_traffic("resets", started);
    latency_check = 1'b0;
    fork
      begin
        raise_trigger();
        monitor_on = 1'b0;
      end
      ring_write(CONTROL, 32'h101);
    join
    while (capture_busy) @(negedge core_clk);
    latency_check = 1'b1;
    resume_monitor();
    expect_read(CONTROL, 32'h01);
    expect_read(STATUS, 32'h0, 32'h00FF_0FF3);
    expect_read(OUT_SAT_COUNT, 32'h0);
    expect_read(CAPTURE_COUNT, 32'h0);
    play_case("resets");
    apply_check("resets");
    foreach (kept[k]) expect_read(kept[k], 32'hC0DE_0000 | 32'(k));

    // Test-Logic-Reset alone, in the middle of a scan, while a pulse and a read run
    note("Test-Logic-Reset alone, in the middle of a scan, while a pulse and a read run");
    tap_reset();
    tap_instruction(BYPASS);
    ring_write(CONTROL, 32'h00);
    fork
      play_case("resets");
      expect_read(ENV_START, 32'd300);
      begin
        tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        repeat (7) tap_step(1'b0, 1'b1, unused);
        repeat (5) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        expect_idcode();
      end
    join
    // that trigger ended a capture of 20 samples
    expect_read(STATUS, 32'h0080_0000, 32'h00EF_0FF3);

    // soft reset and Test-Logic-Reset together, during a pulse
    note("soft reset and Test-Logic-Reset together, during a pulse");
    tap_instruction(BYPASS);
    start_traffic("resets", started);
    monitor_on = 1'b0;
    fork
      ring_write(CONTROL, 32'h100);
      begin
        repeat (30) tap_step(1'b1, 1'b0, unused);
        tap_step(1'b0, 1'b0, unused);
        expect_idcode();
      end
    join
    while (capture_busy) @(negedge core_clk);
    resume_monitor();
    expect_read(STATUS, 32'h0, 32'h00FF_0FF3);
    play_case("resets");

    // rst_n and Test-Logic-Reset together, then all three with rst_n inside the soft reset
    note("rst_n and Test-Logic-Reset together, then all three with rst_n inside the soft reset");
    tap_instruction(BYPASS);
    fork
      begin
        repeat (3) tap_step(1'b1, 1'b0, unused);
      end
      begin
        @(posedge tck);
        #(20.0);
        pulse_reset();
      end
    join
    fork
      ring_after_reset();
      tap_after_reset();
    join
    check_reset_values();

    apply_load("resets");
    start_traffic("resets", started);
    monitor_on = 1'b0;
    tap_instruction(BYPASS);
    fork
      ring_write(CONTROL, 32'h100);
      begin
        while (ring_bit != 79) @(posedge ring_clk);
        repeat (random_below(8)) @(posedge core_clk);
        #(real'(random_below(1000)) / 100.0);
        pulse_reset();
      end
      begin
        repeat (20) tap_step(1'b1, 1'b0, unused);
      end
    join
    while (capture_busy) @(negedge core_clk);
    resume_monitor();
    read_id();
    tap_step(1'b0, 1'b0, unused);
    expect_idcode();
    check_reset_values();

    // rst_n swept across every core cycle of a ring write's and a ring read's handshake
    note("rst_n swept across every core cycle of a ring write's and a ring read's handshake");
    for (int kind = 0; kind < 2; kind++) begin
      for (int k = 0; k < 40; k++) begin
        fork
          begin
            logic [31:0] lost;
            logic [7:0] status;
            if (kind == 0) ring_access(WRITE, ENV_START, 32'h555, lost, status);
            else ring_access(READ, ENV_START, 32'h0, lost, status);
          end
          begin
            while (ring_bit != (kind == 0 ? 79 : 31)) @(posedge ring_clk);
            repeat (k) @(posedge core_clk);
            #(real'(random_below(1100)) / 100.0);
            pulse_reset();
          end
        join
        ring_after_reset();
        expect_read(ENV_START, 32'h0);
        expect_read(CONTROL, 32'h0);
      end
    end

    // a frame that starts while the ring domain is still in reset is not served
    note("a frame that starts while the ring domain is still in reset is not served");
    pulse_reset();
    ring_gap_override = 1'b1;
    begin
      logic [87:0] response;
      bit cut;
      ring_transfer(frame(8'h00, WRITE, ENV_START, 32'h2AA), response, cut);
      if (response !== '0) fail($sformatf("frame that began in reset came back as %022h", response));
    end
    ring_gap_override = 1'b0;
    expect_read(ENV_START, 32'h0);
  endtask

  // MEMORY DEFECTS
  // With MEMORY_DEFECTS defined and tb/memory_defect.sv compiled in, a memory_defect instance in
  // every SRAM model holds one cell at defect_value while defect_ram names its RAM, in the order
  // of the BIST mask (-1 for none). The sign-off bench has no defects, so every pass then
  // expects clean RAMs.
`ifdef MEMORY_DEFECTS
  localparam bit DEFECTS = 1'b1;
`else
  localparam bit DEFECTS = 1'b0;
`endif
  int          defect_ram = -1;
  logic [10:0] defect_address = '0;
  int          defect_bit = 0;
  logic        defect_value = 1'b0;

  task automatic set_defect(input int ram, input logic [10:0] address, input int bit_index, input logic value);
    defect_address = address;
    defect_bit = bit_index;
    defect_value = value;
    defect_ram = DEFECTS ? ram : -1;
  endtask

  function automatic logic [9:0] defect_fail(input int ram);
    return DEFECTS ? 10'(1) << ram : 10'h000;
  endfunction

  // RUN: BIST
  task automatic bist_start(input logic [9:0] mask = '1);
    logic [63:0] captured;
    tap_instruction(BIST_CTRL);
    tap_data({mask, 1'b1}, 11, captured);
  endtask

  task automatic bist_status(output logic [11:0] status);
    logic [63:0] captured;
    tap_data(64'h0, 12, captured);
    status = captured[11:0];
  endtask

  task automatic bist_full_pass(input logic [9:0] mask = '1, input logic [9:0] failing = '0);
    logic [11:0] status;
    logic [63:0] captured;
    int polls;
    bist_start(mask);
    tap_instruction(BIST_STATUS);
    polls = 0;
    do begin
      #10us;
      bist_status(status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 800);
    if (status[1] !== 1'b1) fail("BIST not done");
    if (status[0] !== 1'b0) fail("BIST busy with done");
    if (status[11:2] !== failing)
      fail($sformatf("BIST fail bits %03h with mask %03h, expected %03h", status[11:2], mask, failing));
    tap_instruction(BIST_CTRL);
    tap_data(64'h0, 11, captured);
    if (captured[10:0] !== {mask, 1'b1}) fail($sformatf("BIST_CTRL captured %03h", captured[10:0]));
    tap_instruction(BIST_STATUS);
    bist_status(status);
    if (status[1:0] !== 2'b00) fail($sformatf("BIST status %03h after run cleared", status));
  endtask

  // Polls BIST_STATUS, which must already be the instruction, until done.
  task automatic bist_wait_done(input realtime interval, output logic [11:0] status);
    int polls;
    polls = 0;
    do begin
      #(interval);
      bist_status(status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 800);
    if (status[1] !== 1'b1) fail("BIST not done");
  endtask

  // Loads run 0 with the mask kept, then goes straight back through Capture-DR and shifts one
  // bit, so that the captured mask bit 0 (set) becomes run: five TAP clocks from the fall of
  // the request to its rise.
  task automatic bist_restart();
    logic [10:0] value;
    logic [10:0] captured;
    logic bit_out;
    value = 11'h7FE;
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    for (int k = 0; k < 11; k++) begin
      tap_step(k == 10, value[k], bit_out);
      captured[k] = bit_out;
    end
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    tap_step(1'b1, 1'b1, bit_out);
    tap_step(1'b1, 1'b0, bit_out);
    tap_step(1'b0, 1'b0, bit_out);
    if (captured !== 11'h7FF) fail($sformatf("BIST_CTRL captured %03h during a run", captured));
  endtask

  task automatic bist_wait_running();
    logic [11:0] status;
    int polls;
    tap_instruction(BIST_STATUS);
    polls = 0;
    do begin
      bist_status(status);
      polls++;
    end while (status[0] !== 1'b1 && polls < 20);
    if (status[0] !== 1'b1) fail("BIST did not start");
  endtask

  task automatic run_bist();
    logic [31:0] data;
    logic [7:0] status;
    logic [11:0] bist;
    logic [63:0] scan;
    int polls;

    // ring, trigger and a full pass
    tap_reset();
    ring_write(ENV_START, 32'h02BC);
    bist_start();
    bist_wait_running();
    ring_read(ENV_START, data, BUSY);
    ring_write(ENV_START, 32'h0123, BUSY);
    ring_write(CONTROL, 32'h0100, BUSY);
    raise_trigger();
    repeat (8) @(posedge core_clk);
    if (alarm !== 1'b1) fail("alarm low after a trigger during BIST");
    polls = 0;
    do begin
      #10us;
      bist_status(bist);
      polls++;
    end while (bist[1] !== 1'b1 && polls < 800);
    if (bist[1] !== 1'b1 || bist[11:2] !== 10'h0) fail($sformatf("BIST status %03h", bist));
    tap_instruction(BIST_CTRL);
    tap_data(64'h0, 11, scan);
    repeat (10) @(posedge core_clk);
    expect_read(ENV_START, 32'h02BC);
    expect_read(STATUS, 32'h0002_0000, 32'h00FF_0FF7);
    ring_write(STATUS, 32'h0002_0000);
    expect_read(STATUS, 32'h0, 32'h00FF_0FF7);

    // rst_n in mid-March, then a full pass
    bist_start();
    bist_wait_running();
    #20us;
    pulse_reset();
    fork
      ring_after_reset();
      tap_after_reset();
    join
    tap_instruction(BIST_STATUS);
    bist_status(bist);
    if (bist[1:0] !== 2'b00) fail($sformatf("BIST status %03h after rst_n", bist));
    set_defect(0, 11'(DEPTH - 1), 63, 1'b0);
    bist_full_pass('1, defect_fail(0));

    // Test-Logic-Reset in mid-March, then a full pass
    bist_start();
    bist_wait_running();
    #20us;
    tap_reset();
    expect_idcode();
    polls = 0;
    do begin
      ring_access(READ, ID, 32'h0, data, status);
      polls++;
    end while (status !== OK && polls < 10);
    if (status !== OK) fail("ring still busy after Test-Logic-Reset ended BIST");
    tap_instruction(BIST_STATUS);
    bist_status(bist);
    if (bist[1:0] !== 2'b00) fail($sformatf("BIST status %03h after Test-Logic-Reset", bist));
    set_defect(1, 11'd0, 0, 1'b1);
    bist_full_pass('1, defect_fail(1));
    expect_read(STATUS, 32'h0, 32'h00FF_0FF7);

    // a stuck cell in each other RAM sets its own fail bit alone
    // An envelope RAM in the mask makes every RAM sweep the envelope depth, so the smaller RAMs
    // are tested without them.
    set_defect(2, 11'(1234 % DEPTH), 17, 1'b1);
    bist_full_pass('1, defect_fail(2));
    set_defect(3, 11'd777, 40, 1'b0);
    bist_full_pass('1, defect_fail(3));
    set_defect(4, 11'd63, 5, 1'b1);
    bist_full_pass(10'h0F0, defect_fail(4));
    set_defect(5, 11'd0, 62, 1'b0);
    bist_full_pass(10'h0F0, defect_fail(5));
    set_defect(6, 11'd31, 33, 1'b1);
    bist_full_pass(10'h0F0, defect_fail(6));
    set_defect(7, 11'd12, 9, 1'b0);
    bist_full_pass(10'h0F0, defect_fail(7));
    set_defect(8, 11'd511, 21, 1'b0);
    bist_full_pass(10'h3F0, defect_fail(8));
    set_defect(9, 11'd300, 50, 1'b1);
    bist_full_pass(10'h3F0, defect_fail(9));
    defect_ram = -1;

    // In test mode the TAP runs on core_clk, so a new request can follow the end of the last
    // one within a few core cycles. Each must start a run of its own. With the defect gone,
    // every fail bit must be clear again.
    enter_test_mode();
    tap_reset();
    bist_start();
    tap_instruction(BIST_STATUS);
    bist_wait_done(2us, bist);
    if (bist !== 12'h002) fail($sformatf("BIST status %03h after a run in test mode", bist));

    // run 0 then run 1, after a completed run and in mid-March
    for (int k = 0; k < 2; k++) begin
      tap_instruction(BIST_CTRL);
      bist_restart();
      tap_instruction(BIST_STATUS);
      bist_status(bist);
      if (bist[1:0] !== 2'b01) fail($sformatf("BIST status %03h just after run 0 and run 1, case %0d", bist, k));
      #20us;
    end
    bist_wait_done(2us, bist);
    if (bist !== 12'h002) fail($sformatf("BIST status %03h after the restarted run", bist));
    tap_instruction(BIST_CTRL);
    tap_data(64'h0, 11, scan);
    leave_test_mode();
  endtask

  // RUN: BIST STOPPED BY RESET
  // rst_n stops a run of both capture RAMs while the second March element sets rows to ones
  // from row 0 upwards. The stop lies half a core cycle from an edge, and rows in the band that
  // the interface leaves open around it are not read.
  localparam int  BIST_CAPTURE_SWEEP = 512;
  localparam real BIST_STOP_CYCLES = 784.5;

  task automatic run_bist_abort();
    int rows [16] = '{0, 1, 2, 3, 64, 127, 128, 129, 131, 132, 200, 255, 256, 257, 385, 511};
    real ones_below;
    real zeros_above;
    logic [11:0] bist;
    logic [15:0] address;

    ones_below = (BIST_STOP_CYCLES - real'(BIST_CAPTURE_SWEEP) - 14.0) / 2.0;
    zeros_above = (BIST_STOP_CYCLES - real'(BIST_CAPTURE_SWEEP) - 12.0) / 2.0;
    tap_reset();
    bist_start(10'h300);
    #(BIST_STOP_CYCLES * core_period);
    pulse_reset();
    fork
      ring_after_reset();
      tap_after_reset();
    join
    tap_instruction(BIST_STATUS);
    bist_status(bist);
    if (bist[1:0] !== 2'b00) fail($sformatf("BIST status %03h after rst_n", bist));

    for (int kind = 0; kind < 2; kind++) begin
      foreach (rows[k]) begin
        address = 16'h2000 + 16'(rows[k] / 4 * 16 + kind * 8 + rows[k] % 4 * 2 + k % 2);
        if (real'(rows[k]) < ones_below) expect_read(address, 32'hFFFF_FFFF);
        else if (real'(rows[k]) > zeros_above) expect_read(address, 32'h0);
        else fail($sformatf("row %0d lies in the open band", rows[k]));
      end
    end
    if (DEPTH < 2048) bist_envelope_stop();
  endtask

  // The same stop on envelope_ram0 alone, whose sweep is the depth, so that the band moves by
  // DEPTH cycles. A sweep of 2048 rows would still be in the first element there.
  localparam real BIST_ENVELOPE_STOP_CYCLES = real'(DEPTH) + 272.5;

  task automatic bist_envelope_stop();
    int rows [20] = '{0, 1, 2, 3, 64, 127, 128, 129, 131, 132, 200, 255, 256, 257, 385, 511, 512, 700,
                      DEPTH - 2, DEPTH - 1};
    real ones_below;
    real zeros_above;
    logic [11:0] bist;

    ones_below = (BIST_ENVELOPE_STOP_CYCLES - real'(DEPTH) - 14.0) / 2.0;
    zeros_above = (BIST_ENVELOPE_STOP_CYCLES - real'(DEPTH) - 12.0) / 2.0;
    tap_reset();
    bist_start(10'h001);
    #(BIST_ENVELOPE_STOP_CYCLES * core_period);
    pulse_reset();
    fork
      ring_after_reset();
      tap_after_reset();
    join
    tap_instruction(BIST_STATUS);
    bist_status(bist);
    if (bist[1:0] !== 2'b00) fail($sformatf("BIST status %03h after rst_n on envelope_ram0", bist));

    foreach (rows[k]) begin
      if (real'(rows[k]) < ones_below) expect_read(envelope_word(rows[k], k % 2), 32'hFFFF_FFFF);
      else if (real'(rows[k]) > zeros_above) expect_read(envelope_word(rows[k], k % 2), 32'h0);
      else fail($sformatf("envelope row %0d lies in the open band", rows[k]));
    end
  endtask

  // RUN: TAP
  task automatic run_tap();
    logic [63:0] captured;
    logic [63:0] preload;
    logic [63:0] second;
    logic [3:0] instructions [3] = '{4'b0101, 4'b1100, BYPASS};
    logic unused;

    // IDCODE straight after reset, and with the IR loaded
    tap_step(1'b0, 1'b0, unused);
    expect_idcode();
    tap_instruction(IDCODE);
    expect_idcode();

    // BYPASS and unused codes are one-bit registers that capture 0
    foreach (instructions[k]) begin
      tap_instruction(instructions[k]);
      tap_data(64'hB5, 9, captured);
      if (captured[8:0] !== 9'h16A) fail($sformatf("bypass of %04b gave %03h", instructions[k], captured[8:0]));
    end

    // SAMPLE/PRELOAD observes every boundary pin
    // rst_n leaves the envelope RAMs undefined, so the one vector played below is loaded first.
    ring_write(ENV_LENGTH, 32'h1);
    for (int k = 0; k < 8; k++) ring_write(16'h4000 + 16'(k), 32'h0);
    tap_instruction(SAMPLE);
    capture_data = 16'hA5C3;
    capture_strobe = 1'b1;
    ring_din = 1'b1;
    preload = 64'h2AA_5A5A_C3C3;
    tap_data(preload, 42, captured);
    if (captured[0] !== 1'b1 || captured[1] !== 1'b0 || captured[4:2] !== 3'b000 || captured[21:5] !== '0 ||
        captured[37:22] !== 16'hA5C3 || captured[38] !== 1'b1 || captured[39] !== 1'b0 ||
        captured[40] !== 1'b1 || captured[41] !== 1'b0)
      fail($sformatf("SAMPLE captured %011h", captured[41:0]));
    capture_data = 16'h5A3C;
    capture_strobe = 1'b0;
    ring_din = 1'b0;
    disarm_pulse();
    play_total = 16;
    play_listed = 0;
    seen_words = 0;
    latency_check = 1'b0;
    pulse_armed = 1'b1;
    trigger = 1'b1;
    trigger_cycle = cycle;
    tap_data(preload, 42, captured);
    if (captured[0] !== 1'b1 || captured[1] !== 1'b1 || captured[37:22] !== 16'h5A3C || captured[38] !== 1'b0 || captured[40] !== 1'b0)
      fail($sformatf("SAMPLE captured %011h", captured[41:0]));
    trigger = 1'b0;
    wait_pulse_done();
    disarm_pulse();
    latency_check = 1'b1;
    capture_data = 16'h0;

    // EXTEST drives the outputs from the update stage, rst_n high
    monitor_on = 1'b0;
    ring_idle_check = 1'b0;
    tap_instruction(EXTEST);
    @(negedge tck);
    if ({ring_dout, sample_strobe, sample_data, rf_unblank, alarm, pulse_active} !==
        {preload[41], preload[21], preload[20:5], preload[4], preload[3], preload[2]})
      fail("EXTEST outputs differ from the preloaded pattern");
    second = ~preload & 64'h3FF_FFFF_FFFF;
    capture_data = 16'h1234;
    tap_data(second, 42, captured);
    if (captured[37:22] !== 16'h1234 || captured[0] !== 1'b1) fail($sformatf("EXTEST captured %011h", captured[41:0]));
    @(negedge tck);
    if ({ring_dout, sample_strobe, sample_data, rf_unblank, alarm, pulse_active} !==
        {second[41], second[21], second[20:5], second[4], second[3], second[2]})
      fail("EXTEST outputs differ from the scanned pattern");
    tap_reset();
    @(negedge tck);
    if ({ring_dout, sample_strobe, sample_data, rf_unblank, alarm, pulse_active} !== '0)
      fail("outputs not functional after Test-Logic-Reset");
    capture_data = 16'h0;
    monitor_on = 1'b1;
    ring_idle_check = 1'b1;
    expect_idcode();

    // ring_frame observed high, then a reset clears the partial frame
    tap_instruction(SAMPLE);
    ring_idle_check = 1'b0;
    @(negedge ring_clk);
    ring_frame = 1'b1;
    tap_data(64'h0, 42, captured);
    ring_frame = 1'b0;
    if (captured[39] !== 1'b1) fail("SAMPLE did not see ring_frame high");
    pulse_reset();
    ring_idle_check = 1'b1;
    ring_after_reset();

    // TEST MODE
    // The TAP runs on core_clk, Test-Logic-Reset keeps the instruction and EXTEST drives no pin.
    enter_test_mode();
    tap_reset();
    expect_idcode();
    tap_instruction(BYPASS);
    tap_reset();
    tap_data(64'hB5, 9, captured);
    if (captured[8:0] !== 9'h16A) fail($sformatf("bypass in test mode after Test-Logic-Reset gave %03h", captured[8:0]));
    tap_instruction(SAMPLE);
    tap_data(preload, 42, captured);
    tap_instruction(EXTEST);
    repeat (4) @(negedge core_clk);
    if ({ring_dout, sample_strobe, sample_data[15:4], rf_unblank, alarm, pulse_active} !== '0)
      fail("EXTEST drove the outputs in test mode");
    leave_test_mode();
    expect_idcode();
  endtask

  // RUN: TRIGGERS
  // Raises the pin just after the edge that is offset cycles after the first trigger's edge.
  task automatic second_trigger(input longint first, input int offset);
    forever begin
      @(posedge core_clk);
      #0.5;
      if (cycle >= first + offset) break;
    end
    trigger = 1'b1;
    repeat (4) @(posedge core_clk);
    #0.5;
    trigger = 1'b0;
  endtask

  task automatic run_triggers();
    longint first_trigger;
    int end_offset;
    logic [31:0] status;

    // the pulse alone, and its length from the trigger
    apply_load("triggers");
    play_case("triggers");
    end_offset = int'(pulse_end_cycle - trigger_cycle);
    expect_read(STATUS, 32'h0, 32'h00FF_0FF3);

    // A sample that stops after the forward words of its first group leaves the reflected row
    // as it was. The forward row may hold the old or the new words.
    for (int i = 0; i < 2; i++) begin
      ring_write(16'h2000 + 16'(i), 32'h0F0F_0000 | 32'(i));
      ring_write(16'h2008 + 16'(i), 32'h7E7E_0000 | 32'(i));
    end
    ring_write(CONTROL, 32'h21);
    arm_pulse("triggers");
    fork
      raise_trigger();
      begin
        wait (pulse_started);
        for (int w = 0; w < 4; w++) begin
          @(negedge core_clk);
          capture_strobe = 1'b1;
          capture_data = 16'hA000 + 16'(w);
        end
        @(negedge core_clk);
        capture_strobe = 1'b0;
        capture_data = 16'h0;
      end
    join
    wait_pulse_done();
    for (int i = 0; i < 2; i++) begin
      logic [31:0] data;
      expect_read(16'h2008 + 16'(i), 32'h7E7E_0000 | 32'(i));
      ring_read(16'h2000 + 16'(i), data);
      if (data !== (32'h0F0F_0000 | 32'(i)) && data !== {16'hA000 + 16'(2 * i), 16'hA001 + 16'(2 * i)})
        fail($sformatf("forward word %0d of a cut sample reads %08h", i, data));
    end
    expect_read(CAPTURE_COUNT, 32'h0);
    ring_write(CONTROL, 32'h20);

    // the next accepted trigger ends that capture of no complete sample
    play_case("triggers");
    expect_read(STATUS, 32'h0080_0000, 32'h00FF_0FF3);
    ring_write(STATUS, 32'h0080_0000);
    expect_read(STATUS, 32'h0, 32'h00FF_0FF3);

    // a trigger during playback is ignored and raises alarm
    arm_pulse("triggers");
    fork
      raise_trigger();
      begin
        @(posedge trigger);
        second_trigger(trigger_cycle, end_offset / 2);
      end
    join
    repeat (8) @(posedge core_clk);
    if (alarm !== 1'b1) fail("alarm low after an ignored trigger");
    wait_pulse_done();
    expect_read(STATUS, 32'h0001_0000, 32'h0083_0FF3);
    ring_write(STATUS, 32'h0);
    ring_write(STATUS, 32'h0002_0000);
    expect_read(STATUS, 32'h0001_0000, 32'h0083_0FF3);
    ring_write(STATUS, 32'h0001_0000);
    expect_read(STATUS, 32'h0, 32'h0083_0FF3);

    // the earliest second event, two cycles after the acceptance and before the first word
    arm_pulse("triggers");
    fork
      raise_trigger(1);
      begin
        @(posedge trigger);
        second_trigger(trigger_cycle, 2);
      end
    join
    wait_pulse_done();
    expect_read(STATUS, 32'h0001_0000, 32'h0083_0FF3);
    ring_write(STATUS, 32'h0001_0000);

    // pulse_active falls on the edge end_offset + 1, and a pin that rises just after edge m
    // makes a synchronized event in the cycle after edge m + 2, which must see pulse_active
    // low in the cycle before: m = end_offset is the first accepted, one earlier is ignored
    arm_pulse("triggers");
    fork
      raise_trigger();
      begin
        @(posedge trigger);
        second_trigger(trigger_cycle, end_offset - 1);
      end
    join
    wait_pulse_done();
    repeat (40) @(negedge core_clk);
    expect_read(STATUS, 32'h0001_0000, 32'h0083_0FF3);
    ring_write(STATUS, 32'h0001_0000);

    // in the first cycle the rule allows and in the one after: accepted, back to back
    for (int k = 0; k < 2; k++) begin
      arm_pulse("triggers");
      fork
        raise_trigger();
        begin
          @(posedge trigger);
          first_trigger = trigger_cycle;
          second_trigger(first_trigger, end_offset + k);
        end
        begin
          wait (pulse_done);
          arm_pulse("triggers");
          trigger_cycle = first_trigger + longint'(end_offset + k);
        end
      join
      wait_pulse_done();
      expect_read(STATUS, 32'h0, 32'h0083_0FF3);
    end

    // a trigger aborts a running pass without a swap
    // The guard's interval from the pulse's end covers the pass, and an event inside it leaves the
    // pass running. A write of 0 then ends the interval for the aborting trigger.
    apply_load("abort1");
    ring_write(HOLDOFF, 32'd64);
    play_case("abort1");
    ring_read(STATUS, status);
    if (status[1] !== 1'b1) fail("no pass running after the captures");
    guard_ignores("event during a pass", 1'b1);
    ring_write(HOLDOFF, 32'h0);
    play_case("abort2");
    $display("FIGURE trigger_latency_cycles %0d", latency);
    apply_check("abort2");

    // The pass armed by that pulse waits for captures, and a trigger is accepted then too. A soft
    // reset first clears the outcome of the aborted pass, so that only this abort can set it.
    ring_write(CONTROL, 32'h133);
    expect_read(LMS_STATUS, 32'h0);
    expect_read(STATUS, 32'h0, 32'h00FF_0000);
    play_case("abort2");
    expect_read(LMS_STATUS, 32'h0);
    // the aborting trigger also ends the pass's capture, which has no sample
    play_case("abort2");
    expect_read(STATUS, 32'h00C0_0000, 32'h00EF_0FF5);
    expect_read(LMS_STATUS, 32'h02, 32'h1F);
    ring_write(CONTROL, 32'h30);
  endtask

  // RUN: SECOND REVIEW
  task automatic run_review();
    logic [31:0] status;
    int count;
    logic [47:0] cancels [0:15];
    string lists [2] = '{"review_cancel", "review_cancel2"};

    apply_load("review1");
    play_case("review1");
    wait_lms();
    apply_check("review1");
    for (int k = 2; k <= 4; k++) begin
      string name;
      name = $sformatf("review%0d", k);
      apply_load(name);
      // the write in review2 and review4 cancels the pending update of the last pass
      if (k != 3) expect_read(LMS_STATUS, 32'h04, 32'h04);
      play_case(name);
      if (k == 3) wait_lms();
      apply_check(name);
    end

    count = 0;
    foreach (lists[m]) begin
      read_case(lists[m]);
      for (int k = 1; k <= int'(load_list[0]); k++) cancels[count++] = load_list[k];
    end
    for (int k = 0; k < count; k++) begin
      apply_load("review5");
      play_case("review5");
      ring_read(STATUS, status);
      if (status[1] !== 1'b1) fail("no pass running after the captures");
      ring_write(cancels[k][47:32], cancels[k][31:0]);
      wait_lms();
      expect_read(LMS_STATUS, 32'h04, 32'h1E);
      expect_read(STATUS, 32'h0008_0000, 32'h00CB_0FF3);
      if (alarm !== 1'b1) fail("alarm low after a cancelled update");
    end

    apply_load("review5");
    play_case("review5");
    ring_read(STATUS, status);
    if (status[1] !== 1'b1) fail("no pass running after the captures");
    apply_load("review6");
    wait_lms();
    apply_check("review6");
    for (int k = 7; k <= 8; k++) begin
      string name;
      name = $sformatf("review%0d", k);
      apply_load(name);
      if (k == 8) play_case(name);
      apply_check(name);
    end
  endtask

  // RUN: PASS END
  // The pass and its pulse repeat the same captures, so every pass takes the same number of
  // cycles from the trigger that armed it. A calibration pass gives that span, and triggers
  // are then placed on the cycles around its end, one per pass.
  localparam int PASS_MATRIX = 1;
  localparam int SWEEP_HALF = 6;
  localparam int ABORTED = 0;
  localparam int SWAPPED = 1;
  localparam int ILLEGAL = 2;

  logic [31:0] chain_words [0:255];

  // Pins are driven just after the edge, so the synchronized event falls in a fixed cycle.
  task automatic trigger_at(input longint target);
    do begin
      @(posedge core_clk);
      #0.5;
    end while (cycle < target);
    if (cycle != target) fail($sformatf("trigger due in cycle %0d raised in %0d", target, cycle));
    trigger_cycle = cycle;
    trigger = 1'b1;
    repeat (4) @(posedge core_clk);
    #0.5;
    trigger = 1'b0;
  endtask

  task automatic arm_chain(input int index, input bit listed);
    $readmemh(case_file($sformatf("pass_end%0d", index), "play"), play_list);
    play_total = int'(play_list[0]);
    play_listed = listed ? int'(play_list[1]) : 0;
    seen_words = 0;
    pulse_started = 1'b0;
    pulse_done = 1'b0;
    rf_seen = 1'b0;
    steady_interval = 0;
    pulse_armed = 1'b1;
  endtask

  // The files hold one window of the chain's matrix, which the pulse repeats.
  task automatic played_chain(input int index, output bit same, input int total = 0);
    int listed;
    $readmemh(case_file($sformatf("pass_end%0d", index), "play"), chain_words);
    listed = int'(chain_words[1]);
    same = listed > 0 && seen_words == (total > 0 ? total : int'(chain_words[0]));
    for (int k = 0; k < seen_words && same; k++)
      if (seen_list[k] !== chain_words[2 + k % listed][15:0]) same = 1'b0;
  endtask

  task automatic run_pass_end();
    longint first;
    longint last;
    longint span;
    logic [31:0] length;
    logic [31:0] status;
    logic [31:0] outcome_bits;
    logic [31:0] cycles;
    bit alarm_seen;
    bit old_words;
    bit new_words;
    int active;
    int result [2 * SWEEP_HALF + 1];
    int switches;
    int switch_offset;
    string name;

    // calibration, with no trigger near the end
    // Its pulse starts a holdoff interval that outlasts the pass and the checks after it.
    apply_load("pass_end");
    ring_write(HOLDOFF, 32'd80);
    arm_pulse("pass_end");
    fork
      capture_stream();
    join_none
    raise_trigger();
    first = trigger_cycle;
    wait_pulse_done();
    while (capture_busy) @(negedge core_clk);
    wait_lms();
    report_lms_cycles(length);
    apply_check("pass_end");
    span = pulse_end_cycle - first + longint'(length);
    $display("pass end: last word %0d cycles after the trigger, LMS_CYCLES %0d, span %0d",
             pulse_end_cycle - first, length, span);

    // an event that the guard ignores swaps nothing in, and a write of 0 ends the interval
    guard_ignores("event with an update pending", 1'b0);
    expect_read(STATUS, 32'h0000_0020, 32'h0000_0FF7);
    ring_read(HOLDOFF_LEFT, status);
    if (status == 32'h0 || status > 32'd80) fail($sformatf("HOLDOFF_LEFT %0d after the pass", status));
    ring_write(HOLDOFF, 32'h0);
    expect_read(HOLDOFF_LEFT, 32'h0);

    // a later trigger swaps the pending update in
    arm_chain(1, 1'b1);
    fork
      capture_stream();
    join_none
    raise_trigger();
    last = trigger_cycle;
    expect_read(STATUS, 32'h0000_0201, 32'h00FF_0FF5);
    expect_read(LMS_STATUS, 32'h01);
    wait_pulse_done();
    while (capture_busy) @(negedge core_clk);
    active = 1;

    // one trigger per pass, from SWEEP_HALF cycles before the estimate to SWEEP_HALF after
    for (int k = 0; k <= 2 * SWEEP_HALF; k++) begin
      int offset;
      offset = k - SWEEP_HALF;
      arm_chain(active, 1'b0);
      fork
        capture_stream();
      join_none
      trigger_at(last + span + offset);
      last = trigger_cycle;
      repeat (40) @(negedge core_clk);
      ring_read(STATUS, status);
      alarm_seen = alarm;
      ring_read(LMS_STATUS, outcome_bits);
      ring_read(LMS_CYCLES, cycles);
      ring_write(STATUS, 32'h00FF_0000);
      wait_pulse_done();
      while (capture_busy) @(negedge core_clk);
      played_chain(active, old_words);
      played_chain(active + 1, new_words);

      if (cycles !== length) fail($sformatf("LMS_CYCLES %0d at offset %0d, %0d before", cycles, offset, length));
      if ((status & 32'h00BF_00F0) !== 32'h0)
        fail($sformatf("STATUS %08h after the trigger at offset %0d", status, offset));
      if (outcome_bits[4:0] === 5'b00010 && status[22] === 1'b1 && alarm_seen === 1'b1 &&
          status[8 + PASS_MATRIX] === active[0] && old_words)
        result[k] = ABORTED;
      else if (outcome_bits[4:0] === 5'b00001 && status[22] === 1'b0 && alarm_seen === 1'b0 &&
               status[8 + PASS_MATRIX] === !active[0] && new_words)
        result[k] = SWAPPED;
      else
        result[k] = ILLEGAL;
      name = result[k] == ABORTED ? "aborted" : result[k] == SWAPPED ? "completed and swapped" : "neither";
      $display("pass end: trigger at offset %0d: %s (LMS_STATUS %02h, STATUS %08h, alarm %b, old words %b, new words %b)",
               offset, name, outcome_bits, status, alarm_seen, old_words, new_words);
      if (result[k] == ILLEGAL)
        fail($sformatf("trigger at offset %0d from the pass end: LMS_STATUS %02h, STATUS %08h, alarm %b, played %s",
                       offset, outcome_bits, status, alarm_seen,
                       old_words ? "the old matrix" : new_words ? "the new matrix" : "neither matrix"));
      if (status[8 + PASS_MATRIX] !== active[0]) active++;
    end

    // every trigger gives one of the two outcomes, and they change exactly once
    switches = 0;
    switch_offset = 0;
    for (int k = 1; k <= 2 * SWEEP_HALF; k++)
      if (result[k] != result[k - 1]) begin
        switches++;
        switch_offset = k - SWEEP_HALF;
      end
    if (result[0] != ABORTED || result[2 * SWEEP_HALF] != SWAPPED || switches != 1)
      fail($sformatf("outcomes over the window do not switch once from aborted to swapped (%0d changes)", switches));
    else
      $display("pass end: the first trigger that completes the pass is at offset %0d", switch_offset);

    // Offset 0 raises the pin LMS_CYCLES edges after the one that put the last word out, which
    // is the pass's reference edge here because the captures end long before the pulse.
    if (switches == 1 && switch_offset != 0)
      fail($sformatf("the pass completes for a trigger at offset %0d, expected 0", switch_offset));

    // the pass armed by the last trigger completes with no trigger near it
    wait_lms();
    expect_read(LMS_STATUS, 32'h01);
    expect_read(STATUS, 32'h0000_0020 | (32'(active[0]) << 9), 32'h00FF_0FF7);
  endtask

  // RUN: RING PHASE
  // Each access starts on the ring_clk edge whose core-side request falls on a chosen cycle of a
  // pulse or pass, so that every case meets the sequencer, the lanes or the LMS engine in every
  // phase of their access pattern. Pulses and passes follow the chain of run pass_end. A pass
  // that reads the ring alone completes, and one that a capture write meets is aborted. An
  // envelope write cancels a pass from the acceptance that arms it, so the envelope writes go in
  // a last, longer pulse that arms none.
  localparam int  PHASE_OFFSET = 100;         // pass cycles before the first request, inside block 0's stream
  localparam int  PHASE_SWEEP = 16;           // the ring's slot comes once in this many cycles
  localparam real RING_PERIOD = 50.0;
  localparam int  PHASE_CASES = 8;
  localparam int  SPARE_VECTOR = 1500 % DEPTH;  // eight vectors outside the pulse's window
  localparam int  WRITE_REPEAT = 79;          // REPEAT of the pulse that takes the envelope writes
  localparam int  ENVELOPE_READ = 0;
  localparam int  ENVELOPE_WRITE = 1;
  localparam int  PLAY_COEFFICIENT_READ = 2;
  localparam int  PLAY_COEFFICIENT_WRITE = 3;
  localparam int  CAPTURE_READ = 4;
  localparam int  PASS_COEFFICIENT_READ = 5;
  localparam int  PASS_COEFFICIENT_WRITE = 6;
  localparam int  CAPTURE_WRITE = 7;

  string       phase_names [PHASE_CASES] = '{"envelope read in a pulse", "envelope write in a pulse",
                                             "coefficient read in a pulse", "coefficient write in a pulse",
                                             "capture read in a pass", "coefficient read in a pass",
                                             "coefficient write in a pass", "capture write in a pass"};
  bit   [63:0] phase_seen [PHASE_CASES];
  int          phase_frames [PHASE_CASES];
  logic [31:0] phase_memory [int];            // expected RAM words by ring address
  longint      phase_span = 0;                // trigger to the pass's reference edge
  longint      pulse_span = 0;                // trigger to the last word of the pulse in progress
  longint      phase_length = 0;              // LMS_CYCLES of an undisturbed pass
  longint      phase_edges = 0;
  real         phase_rise_ns = 0.0;
  longint      read_request = 0;              // core cycle of the edge that samples bit 31
  longint      write_request = 0;             // and bit 79

  always @(posedge core_clk) begin
    phase_edges++;
    phase_rise_ns = $realtime;
  end

  always @(posedge ring_clk) begin
    if (ring_bit == 31) read_request = cycle;
    if (ring_bit == 79) write_request = cycle;
  end

  function automatic logic [15:0] coefficient_word(input int copy, input int matrix, input int i, input int j);
    return 16'(32'h1000 + copy * 256 + matrix * 64 + i * 8 + j);
  endfunction

  function automatic logic [15:0] envelope_word(input int vector, input int i);
    return 16'(32'h4000 + vector * 8 + i);
  endfunction

  function automatic logic [15:0] capture_word(input int n, input int kind, input int i);
    return 16'(32'h2000 + n * 16 + kind * 8 + i);
  endfunction

  // The stored value of a capture word, from the stream in capture_list.
  function automatic logic [31:0] captured(input int n, input int kind, input int i);
    int w;
    w = 3 + n * 32 + (i / 2) * 8 + kind * 4 + (i % 2) * 2;
    return {capture_list[w][15:0], capture_list[w + 1][15:0]};
  endfunction

  function automatic bit phase_write(input int which);
    return which == ENVELOPE_WRITE || which == PLAY_COEFFICIENT_WRITE || which == PASS_COEFFICIENT_WRITE ||
           which == CAPTURE_WRITE;
  endfunction

  function automatic int phase_modulus(input int which);
    return which == ENVELOPE_READ || which == ENVELOPE_WRITE ? vector_cycles : PHASE_SWEEP;
  endfunction

  // Core cycle in which the ring edge that samples frame bit bit_index falls, for a frame whose
  // bit 0 is driven on the falling edge at start_ns. Fraction is the edge's place in that cycle.
  function automatic longint request_cycle(input real start_ns, input int bit_index, output real fraction);
    real position;
    position = (start_ns + RING_PERIOD * bit_index + RING_PERIOD / 2.0 - phase_rise_ns) / core_period;
    fraction = position - $floor(position);
    return phase_edges + longint'($floor(position));
  endfunction

  // Lengthens one low phase of ring_clk so that its rising edges fall fraction of a core cycle
  // after a core_clk rising edge, and returns on the first of them. With core_clk at exactly
  // 10 ns the two clocks are locked 5:1, so this sets the place of every ring edge that follows.
  task automatic align_ring_clock(input real fraction);
    real stretch;
    @(posedge ring_clk);
    stretch = phase_rise_ns + fraction * core_period - ($realtime + RING_PERIOD);
    stretch = stretch - core_period * $floor(stretch / core_period);
    ring_stretch_ns = stretch;
    @(posedge ring_clk);
  endtask

  // Places of a trigger against the two clocks, by case: where its pin rises in the core cycle,
  // and where the ring edges fall in the core cycle before it.
  function automatic real core_fraction(input int phase);
    case (phase % 4)
      0:       return 0.05;
      1:       return 0.35;
      2:       return 0.65;
      default: return 0.95;
    endcase
  endfunction

  function automatic real ring_fraction(input int phase);
    case ((phase + phase / 4) % 4)
      0:       return 0.3;
      1:       return 0.8;
      2:       return 0.55;
      default: return 0.1;
    endcase
  endfunction

  // One access from the next falling edge of ring_clk. A read must return data, and a write
  // stores data as the word's new value.
  task automatic phase_frame(input int which, input logic [15:0] address, input logic [31:0] data,
                             input longint reference, output longint offset);
    logic [31:0] seen;
    longint first;
    longint last;
    int modulus;
    if (phase_write(which)) begin
      ring_write(address, data);
      phase_memory[int'(address)] = data;
      offset = write_request - reference;
    end else begin
      ring_read(address, seen);
      offset = read_request - reference;
      if (seen !== data)
        fail($sformatf("%s at %04h, request %0d cycles in: expected %08h, seen %08h",
                       phase_names[which], address, offset, data, seen));
    end

    // only requests inside the steady part of the pulse or pass count
    first = which < CAPTURE_READ ? 40 : 80;
    last = which < CAPTURE_READ ? pulse_span - 8 : phase_length - 8;
    modulus = phase_modulus(which);
    if (offset >= first && offset <= last) begin
      phase_seen[which][offset % modulus] = 1'b1;
      phase_frames[which]++;
    end
  endtask

  // Waits for the first ring edge whose request lands on residue modulo the case's period,
  // counted from reference. The access is left out if it can't start by latest_ns or its request
  // would land after last_offset.
  task automatic phase_access(input int which, input logic [15:0] address, input logic [31:0] data,
                              input longint reference, input int residue, input real latest_ns,
                              input longint last_offset);
    real fraction;
    longint predicted;
    longint offset;
    int modulus;
    modulus = phase_modulus(which);
    for (int edges = 0; edges < 1000; edges++) begin
      @(negedge ring_clk);
      predicted = request_cycle($realtime + RING_PERIOD, phase_write(which) ? 79 : 31, fraction) - reference;
      if ($realtime + RING_PERIOD > latest_ns || predicted > last_offset) return;
      // clear of the core edges, so that the bench's count and the synchronizer agree
      if (ring_low_cycles >= 7 && fraction > 0.02 && fraction < 0.98 && predicted >= 0 &&
          predicted % modulus == residue) begin
        phase_frame(which, address, data, reference, offset);
        if (offset != predicted)
          fail($sformatf("%s: request %0d cycles in, predicted %0d", phase_names[which], offset, predicted));
        return;
      end
    end
  endtask

  // Each write takes the first ring edge whose request lands in a phase of the vector that no
  // write has met yet, and goes to a word of that phase's own.
  task automatic envelope_writes(input longint reference);
    bit [63:0] done;
    real fraction;
    longint predicted;
    longint offset;
    int phase;
    done = '0;
    for (int edges = 0; edges < 100000 && done != {64{1'b1}} >> (64 - vector_cycles); edges++) begin
      @(negedge ring_clk);
      predicted = request_cycle($realtime + RING_PERIOD, 79, fraction) - reference;
      if (predicted > pulse_span - 8) break;
      phase = int'(predicted % vector_cycles);
      if (ring_low_cycles >= 7 && fraction > 0.02 && fraction < 0.98 && predicted >= 40 && !done[phase]) begin
        phase_frame(ENVELOPE_WRITE, envelope_word(SPARE_VECTOR + phase / 8, phase % 8), $urandom, reference, offset);
        if (offset != predicted)
          fail($sformatf("%s: request %0d cycles in, predicted %0d", phase_names[ENVELOPE_WRITE], offset, predicted));
        done[phase] = 1'b1;
      end
    end
  endtask

  function automatic logic [31:0] expected_word(input logic [15:0] address);
    if (!phase_memory.exists(int'(address))) begin
      fail($sformatf("no expected value for %04h", address));
      return 32'h0;
    end
    return phase_memory[int'(address)];
  endfunction

  task automatic run_ring_phase();
    logic [31:0] data;
    logic [31:0] length;
    logic [15:0] address;
    logic [15:0] written [$];
    longint reference;
    longint target;
    longint offset;
    real start_ns;
    real latest_ns;
    real fraction;
    bit same;
    bit pending;
    bit abort;
    int index;
    int playing_copy;
    int k;
    int n;
    int i;
    int j;

    // setup and an undisturbed pass
    apply_load("pass_end");
    for (int w = 1; w <= int'(load_list[0]); w++)
      if (load_list[w][47:32] >= 16'h1000) phase_memory[int'(load_list[w][47:32])] = load_list[w][31:0];
    foreach (phase_seen[c]) begin
      phase_seen[c] = '0;
      phase_frames[c] = 0;
    end

    // known words in matrices 0, 2 and 3 and in eight vectors outside the window
    for (int copy = 0; copy < 2; copy++)
      for (int matrix = 0; matrix < 4; matrix++)
        for (int w = 0; w < 16; w++) begin
          if (matrix == PASS_MATRIX) continue;
          address = coefficient_word(copy, matrix, w / 8, w % 8);
          data = $urandom;
          ring_write(address, data);
          phase_memory[int'(address)] = data;
        end
    for (int w = 0; w < 64; w++) begin
      address = envelope_word(SPARE_VECTOR + w / 8, w % 8);
      data = $urandom;
      ring_write(address, data);
      phase_memory[int'(address)] = data;
    end

    arm_pulse("pass_end");
    fork
      capture_stream();
    join_none
    raise_trigger();
    wait_pulse_done();
    phase_span = pulse_end_cycle - trigger_cycle;
    pulse_span = phase_span;
    while (capture_busy) @(negedge core_clk);
    wait_lms();
    ring_read(LMS_CYCLES, length);
    check_lms_cycles(length);
    phase_length = length;
    apply_check("pass_end");
    $display("ring phase: last word %0d cycles after the trigger, LMS_CYCLES %0d", phase_span, length);

    index = 1;
    playing_copy = 0;
    pending = 1'b1;
    for (int q = 0; q < 2 * PHASE_SWEEP; q++) begin
      k = q / 2;
      abort = q % 2;
      align_ring_clock(0.1 + 0.05 * real'(q % PHASE_SWEEP));

      // references for the matrix words read below, from the copy that the trigger makes active
      for (int r = 0; r < 3; r++) begin
        i = r == 0 ? q % 8 : (k + 3 * r) % 8;
        j = r == 0 ? (3 * q + 1) % 8 : (5 * k + 2 + r) % 8;
        ring_read(coefficient_word(pending, PASS_MATRIX, i, j), data);
        phase_memory[int'(coefficient_word(0, PASS_MATRIX, i, j))] = data;
      end
      if (pending) playing_copy ^= 1;

      // The ring edge of the pass's first access is chosen first, and the trigger is then placed
      // so that its request lands PHASE_OFFSET + k cycles after the pass's reference edge.
      @(negedge ring_clk);
      for (int e = 1; e < 100000; e++) begin
        start_ns = $realtime + RING_PERIOD * e;
        target = request_cycle(start_ns, abort ? 79 : 31, fraction) - phase_span - (PHASE_OFFSET + k);
        if (fraction > 0.02 && fraction < 0.98 && target >= phase_edges + 40) break;
      end
      arm_chain(index, 1'b1);
      fork
        capture_stream();
      join_none
      trigger_at(target);

      // PULSE
      reference = trigger_cycle;
      latest_ns = start_ns - 96.0 * RING_PERIOD;
      written.delete();
      for (int s = 0; s < 2; s++) begin
        int residue;
        residue = (q % PHASE_SWEEP + PHASE_SWEEP * (2 * (q / PHASE_SWEEP) + s)) % vector_cycles;

        address = envelope_word(600 + (q + 3 * s) % 8, (q + 5 * s) % 8);
        phase_access(ENVELOPE_READ, address, expected_word(address), reference, residue, latest_ns, phase_span);

        residue = (q + 8 * s) % PHASE_SWEEP;
        if (s == 0) address = coefficient_word(0, PASS_MATRIX, q % 8, (3 * q + 1) % 8);
        else address = coefficient_word(playing_copy, 3, (q / 8 + 1) % 2, (q + 3) % 8);
        phase_access(PLAY_COEFFICIENT_READ, address, expected_word(address), reference, residue, latest_ns, phase_span);
        address = coefficient_word(playing_copy, s == 0 ? 0 : 2, (q / 8) % 2, (q + 5 * s) % 8);
        phase_access(PLAY_COEFFICIENT_WRITE, address, $urandom, reference, residue, latest_ns, phase_span);
        written.push_back(address);
      end

      // PASS
      do @(negedge ring_clk);
      while ($realtime + RING_PERIOD < start_ns - 1.0);
      if ($realtime + RING_PERIOD > start_ns + 1.0 || ring_low_cycles < 7)
        fail($sformatf("pulse %0d: the pass's first access missed its ring edge", q));
      reference = trigger_cycle + phase_span;
      n = (5 * k + 60) % 128;
      address = capture_word(n, 0, k % 8);
      if (!abort) phase_frame(CAPTURE_READ, address, captured(n, 0, k % 8), reference, offset);
      else phase_frame(CAPTURE_WRITE, address, ~captured(n, 0, k % 8), reference, offset);
      if (offset != PHASE_OFFSET + k)
        fail($sformatf("pass %0d: first request %0d cycles after the reference edge, due at %0d",
                       q, offset, PHASE_OFFSET + k));

      // A capture write has aborted the pass, so the other cases go in the passes that complete.
      for (int r = 0; r < 2 && !abort; r++) begin
        int residue;
        residue = (k + 8 * r) % PHASE_SWEEP;
        n = (37 * k + 64 * r + 5) % 128;
        i = (k + 3 * r) % 8;
        phase_access(CAPTURE_READ, capture_word(n, 1, i), captured(n, 1, i), reference, residue, 1.0e12,
                     phase_length - 8);
        address = coefficient_word(0, PASS_MATRIX, (k + 3 * (r + 1)) % 8, (5 * k + 3 + r) % 8);
        phase_access(PASS_COEFFICIENT_READ, address, expected_word(address), reference, residue, 1.0e12,
                     phase_length - 8);
        address = coefficient_word(1 - playing_copy, 0, (k + r) % 2, (k + 3) % 8);
        phase_access(PASS_COEFFICIENT_WRITE, address, $urandom, reference, residue, 1.0e12, phase_length - 8);
        written.push_back(address);
        address = coefficient_word(1 - playing_copy, 3, (k + r + 1) % 2, (k + 6) % 8);
        phase_access(PASS_COEFFICIENT_READ, address, expected_word(address), reference, residue, 1.0e12,
                     phase_length - 8);
        address = coefficient_word(playing_copy, 2, (k + r) % 2, (k + 1) % 8);
        phase_access(PASS_COEFFICIENT_WRITE, address, $urandom, reference, residue, 1.0e12, phase_length - 8);
        written.push_back(address);
        n = (11 * k + 50 * r + 9) % 128;
        i = (k + 5 + r) % 8;
        phase_access(CAPTURE_READ, capture_word(n, 0, i), captured(n, 0, i), reference, residue, 1.0e12,
                     phase_length - 8);
      end

      // OUTCOME
      wait_pulse_done();
      while (capture_busy) @(negedge core_clk);
      played_chain(index, same);
      if (!same) fail($sformatf("pulse %0d did not play matrix %0d of the chain", q, index));
      wait_lms();
      if (!abort) begin
        expect_read(LMS_STATUS, 32'h01);
        expect_read(STATUS, 32'h0000_0020 | (32'(playing_copy) << 9), 32'h00FF_0FF7);
        index++;
        pending = 1'b1;
      end else begin
        n = (5 * k + 60) % 128;
        expect_read(LMS_STATUS, 32'h04, 32'h1F);
        expect_read(STATUS, 32'h0008_0000 | (32'(playing_copy) << 9), 32'h00FF_0FF7);
        expect_read(capture_word(n, 0, k % 8), ~captured(n, 0, k % 8));
        expect_read(capture_word(n, 0, (k % 8) ^ 1), captured(n, 0, (k % 8) ^ 1));
        ring_write(STATUS, 32'h0008_0000);
        pending = 1'b0;
      end
      expect_read(LMS_CYCLES, 32'(phase_length));

      // every write landed in its own half of the row
      foreach (written[w]) begin
        expect_read(written[w], expected_word(written[w]));
        expect_read(written[w] ^ 16'h1, expected_word(written[w] ^ 16'h1));
      end
    end

    // ENVELOPE WRITES
    // the last pass was aborted, so this pulse plays the same matrix
    ring_write(CONTROL, 32'(PASS_MATRIX) << 4);
    ring_write(REPEAT, 32'(WRITE_REPEAT));
    arm_chain(index, 1'b1);
    pulse_span = phase_span + longint'((play_listed * (WRITE_REPEAT + 1) - play_total) / 16 * vector_cycles);
    play_total = play_listed * (WRITE_REPEAT + 1);
    raise_trigger();
    envelope_writes(trigger_cycle);
    wait_pulse_done();
    played_chain(index, same, play_total);
    if (!same) fail($sformatf("the last pulse did not play matrix %0d of the chain", index));
    for (int w = 0; w < 64; w++) begin
      address = envelope_word(SPARE_VECTOR + w / 8, w % 8);
      expect_read(address, expected_word(address));
    end

    // every case in every phase
    for (int c = 0; c < PHASE_CASES; c++) begin
      int count;
      count = 0;
      for (int p = 0; p < phase_modulus(c); p++) count += phase_seen[c][p];
      $display("ring phase: %s: %0d accesses, %0d of %0d phases", phase_names[c], phase_frames[c], count,
               phase_modulus(c));
      if (count != phase_modulus(c))
        fail($sformatf("%s met its master in %0d of %0d phases", phase_names[c], count, phase_modulus(c)));
    end
  endtask

  // RUN: CAPTURE SHORT
  // Each pulse plays vector 300 of the triggers case once, and the capture words follow the
  // pulse, while capture stays armed. The pulses for the ignored triggers repeat the vector and
  // take capture words while they play.
  localparam logic [31:0] STICKY = 32'h01FF_0000;
  localparam logic [31:0] TRIGGER_IGNORED = 32'h0001_0000;
  localparam logic [31:0] CAPTURE_OVERRUN = 32'h0020_0000;
  localparam logic [31:0] UPDATE_ABORTED = 32'h0040_0000;
  localparam logic [31:0] CAPTURE_SHORT = 32'h0080_0000;
  localparam int  SWEEP_FIRST = 0;              // trigger edges from the write's bit 79 edge
  localparam int  SWEEP_STEPS = 19;
  localparam int  ALARM_WINDOW = 600;           // core cycles watched from the write's frame
  localparam int  CLEARED = 0;
  localparam int  KEPT = 1;
  localparam int  SET_AGAIN = 2;
  localparam int  UNEXPECTED = 3;
  localparam int  SET_REPEAT = 69;              // REPEAT of the pulses that take the ignored triggers
  localparam int  CLEAR_REPEAT = 169;

  function automatic string outcome_name(input int outcome);
    case (outcome)
      CLEARED:   return "cleared";
      KEPT:      return "kept";
      SET_AGAIN: return "set again";
      default:   return "neither";
    endcase
  endfunction

  task automatic single_vector_pulse(input string label, input bit alarm_expected);
    arm_pulse("triggers");
    play_total = 16;
    play_listed = 16;
    raise_trigger();
    repeat (8) @(posedge core_clk);
    if (alarm !== alarm_expected)
      fail($sformatf("capture_short: %s: alarm %b 8 cycles after the trigger, expected %b", label, alarm, alarm_expected));
    wait_pulse_done();
  endtask

  task automatic send_capture_words(input int words);
    for (int w = 0; w < words; w++) begin
      @(negedge core_clk);
      capture_strobe = 1'b1;
      capture_data = 16'($urandom);
    end
    @(negedge core_clk);
    capture_strobe = 1'b0;
    capture_data = 16'h0;
  endtask

  task automatic check_sticky(input string label, input logic [31:0] expected);
    logic [31:0] status;
    ring_read(STATUS, status);
    if ((status & STICKY) !== expected)
      fail($sformatf("capture_short: %s: STATUS[24:16] %03h, expected %03h (capture_short %b, expected %b)",
                     label, status[24:16], expected[24:16], status[23], expected[23]));
    if (alarm !== |status[24:16])
      fail($sformatf("capture_short: %s: alarm %b with STATUS[24:16] %03h", label, alarm, status[24:16]));
  endtask

  // Vector 300 played repeats+1 times, with every word checked, so that ring accesses and capture
  // words fit between events while it plays. REPEAT goes back to 0 once the pulse is over.
  task automatic start_long_pulse(input string label, input int repeats, input bit alarm_expected);
    ring_write(REPEAT, 32'(repeats));
    arm_pulse("triggers");
    play_total = 16 * (repeats + 1);
    play_listed = play_total;
    for (int k = 16; k < play_total; k++) play_list[k + 2] = play_list[k % 16 + 2];
    raise_trigger();
    repeat (8) @(posedge core_clk);
    if (alarm !== alarm_expected)
      fail($sformatf("capture_short: %s: alarm %b 8 cycles after the trigger, expected %b", label, alarm, alarm_expected));
  endtask

  task automatic end_long_pulse();
    wait_pulse_done();
    ring_write(REPEAT, 32'h0);
  endtask

  task automatic check_capture_count(input string label, input int samples);
    logic [31:0] count;
    ring_read(CAPTURE_COUNT, count);
    if (count !== 32'(samples))
      fail($sformatf("capture_short: %s: CAPTURE_COUNT %0d, expected %0d", label, count, samples));
  endtask

  // The pin rises only while pulse_active is high, and pulse_active must still be high 8 cycles
  // later, past the synchronizer and edge detect, so the event falls inside the ignored window.
  // trigger_cycle stays that of the pulse's own trigger. Each call places the pin's rise at its
  // own phase against core_clk and ring_clk.
  task automatic ignored_trigger(input string label, input bit alarm_before, input int phase);
    align_ring_clock(ring_fraction(phase));
    repeat (1 + phase % 3) @(posedge core_clk);
    #(core_fraction(phase) * core_period);
    if (pulse_active !== 1'b1) fail($sformatf("capture_short: %s: no pulse playing for the ignored trigger", label));
    if (alarm !== alarm_before)
      fail($sformatf("capture_short: %s: alarm %b before the ignored trigger, expected %b", label, alarm, alarm_before));
    trigger = 1'b1;
    $display("capture_short: %s: pin rises %0.2f into a core cycle, %0.1f ns after a ring edge", label,
             ($realtime - phase_rise_ns) / core_period, $realtime - ring_rise_ns);
    repeat (4) @(posedge core_clk);
    #0.5;
    trigger = 1'b0;
    repeat (4) @(posedge core_clk);
    if (pulse_active !== 1'b1) fail($sformatf("capture_short: %s: pulse ended around the ignored trigger", label));
    if (alarm !== 1'b1) fail($sformatf("capture_short: %s: alarm low 8 cycles after the ignored trigger", label));
  endtask

  // A single-vector pulse with a second event from the pin raised just after the edge offset
  // cycles from the pulse's own, as in the triggers run. An accepted second event plays a
  // pulse of its own, which the receiver follows.
  task automatic late_trigger(input int offset, input bit accepted);
    longint first;
    arm_pulse("triggers");
    play_total = 16;
    play_listed = 16;
    fork
      raise_trigger();
      begin
        @(posedge trigger);
        first = trigger_cycle;
        second_trigger(first, offset);
      end
      if (accepted) begin
        wait (pulse_done);
        arm_pulse("triggers");
        play_total = 16;
        play_listed = 16;
        trigger_cycle = first + longint'(offset);
      end
    join
    wait_pulse_done();
  endtask

  // One capture from the pulse that arms it to the pulse that ends it. The ending trigger runs
  // with capture_enable clear, so that capture is disarmed afterwards.
  task automatic end_capture(input string label, input int words, input logic [31:0] control,
                             input logic [31:0] expected);
    int samples;
    samples = words / 32;
    ring_write(CONTROL, control);
    single_vector_pulse({label, ", arming trigger"}, 1'b0);
    ring_write(CONTROL, 32'h20);
    send_capture_words(words);
    expect_read(CAPTURE_COUNT, samples > 255 ? 32'd255 : 32'(samples));
    check_sticky({label, ", before the ending trigger"}, samples > 128 ? CAPTURE_OVERRUN : 32'h0);
    single_vector_pulse({label, ", ending trigger"}, expected != 32'h0);
    check_sticky({label, ", after the ending trigger"}, expected);
  endtask

  // The ring edge for a clearing write: bit 79 sampled 0.52 to 0.6 of a core cycle after a core
  // edge, and every later ring edge of the frame 0.02 core cycles or more from one, so that the
  // write lands the same number of cycles after its bit 79 edge every time. The search starts
  // first_edges ring edges ahead.
  task automatic clear_write_edge(input string label, input int first_edges, output int edges,
                                  output longint predicted, output real fraction);
    real start_ns;
    real edge_fraction;
    bit clear;
    @(negedge ring_clk);
    clear = 1'b0;
    edges = first_edges - 1;
    while (!clear && edges < first_edges + 2000) begin
      edges++;
      start_ns = $realtime + RING_PERIOD * edges;
      predicted = request_cycle(start_ns, 79, fraction);
      clear = fraction > 0.52 && fraction < 0.6;
      for (int b = 79; b < 90; b++) begin
        void'(request_cycle(start_ns, b, edge_fraction));
        if (edge_fraction < 0.02 || edge_fraction > 0.98) clear = 1'b0;
      end
    end
    if (!clear) fail($sformatf("%s: no ring edge clear of the core edges for the write", label));
  endtask

  // A write of 1 to a sticky bit while it is set, against a trigger event raised just after the
  // core edge offset cycles from the one that samples the write's bit 79. For capture_short the
  // event is an accepted trigger on a capture armed with no sample, and for trigger_holdoff an
  // event inside a running holdoff interval, which plays nothing. Alarm is sampled in every
  // cycle from the frame's start. The write makes it fall and the event makes it rise through
  // the same bit, so the two delays to alarm place the event against the write. Delays are -1
  // where alarm shows no such edge.
  task automatic clear_meets_trigger(input string label, input logic [31:0] bit_mask, input bit accepted,
                                     input int offset, output int outcome, output int low_cycles,
                                     output longint write_delay, output longint trigger_delay);
    real fraction;
    longint predicted;
    longint first_cycle;
    logic [31:0] status;
    bit history [ALARM_WINDOW];
    bit set;
    int edges;
    int falls;

    align_ring_clock(0.56);
    clear_write_edge(label, 10, edges, predicted, fraction);

    if (accepted) begin
      arm_pulse("triggers");
      play_total = 16;
      play_listed = 16;
    end else begin
      disarm_pulse();
    end
    fork
      begin
        repeat (edges - 1) @(negedge ring_clk);
        ring_write(STATUS, bit_mask);
      end
      trigger_at(predicted + longint'(offset));
      begin
        repeat (edges - 1) @(negedge ring_clk);
        for (int c = 0; c < ALARM_WINDOW; c++) begin
          @(negedge core_clk);
          if (c == 0) first_cycle = cycle;
          history[c] = alarm;
        end
      end
    join
    if (write_request != predicted)
      fail($sformatf("%s: write's bit 79 sampled in cycle %0d, predicted %0d", label, write_request, predicted));
    if (accepted) wait_pulse_done();
    ring_read(STATUS, status);
    set = (status & bit_mask) != 32'h0;

    falls = 0;
    low_cycles = 0;
    write_delay = -1;
    trigger_delay = -1;
    for (int c = 1; c < ALARM_WINDOW; c++) begin
      if (history[c] !== 1'b1) low_cycles++;
      if (history[c - 1] === 1'b1 && history[c] !== 1'b1) begin
        falls++;
        write_delay = first_cycle + c - predicted;
      end
      if (history[c - 1] !== 1'b1 && history[c] === 1'b1) trigger_delay = first_cycle + c - trigger_cycle;
    end
    if (history[0] !== 1'b1 || (status & STICKY & ~bit_mask) !== 32'h0 || alarm !== set)
      outcome = UNEXPECTED;
    else if (!set && falls == 1 && history[ALARM_WINDOW - 1] === 1'b0)
      outcome = CLEARED;
    else if (set && falls == 0)
      outcome = KEPT;
    else if (set && falls == 1 && history[ALARM_WINDOW - 1] === 1'b1)
      outcome = SET_AGAIN;
    else
      outcome = UNEXPECTED;
    $display("%s: trigger at offset %0d: %s (STATUS %08h, alarm low for %0d cycles, bit 79 edge at %0.2f)",
             label, offset, outcome_name(outcome), status, low_cycles, fraction);
    if (outcome == UNEXPECTED)
      fail($sformatf("%s: trigger at offset %0d from a write of 1 to bit %0d: STATUS %08h, alarm %0d falls, %0d low",
                     label, offset, $clog2(bit_mask), status, falls, low_cycles));
  endtask

  // SAME CYCLE AS THE CLEARING WRITE
  // The pins don't show the core cycle in which the write lands, so the trigger is swept over
  // it one core cycle a step, with every other sticky bit clear. Alarm gives both the write's
  // delay from its bit 79 edge and the trigger's from its pin, which are the same at every
  // step, and their difference is the offset of the event in the write's cycle: offset 9 at
  // 11.428 ns and 10 at 10 ns, so the sweep reaches the same-cycle case itself. The bit must be
  // set when the sweep starts.
  task automatic same_cycle_sweep(input string label, input logic [31:0] bit_mask, input bit accepted,
                                  output int same_offset);
    int outcome [SWEEP_STEPS];
    int low [SWEEP_STEPS];
    longint write_delays [SWEEP_STEPS];
    longint trigger_delays [SWEEP_STEPS];
    longint write_delay;
    longint trigger_delay;
    int bit_index;

    bit_index = $clog2(bit_mask);
    for (int k = 0; k < SWEEP_STEPS; k++) begin
      clear_meets_trigger(label, bit_mask, accepted, SWEEP_FIRST + k, outcome[k], low[k], write_delays[k],
                          trigger_delays[k]);
      // a cleared bit is set again, by a trigger on the armed capture or an event in the interval
      if (outcome[k] != KEPT && outcome[k] != SET_AGAIN) begin
        if (accepted) single_vector_pulse("sweep, trigger that sets the bit again", 1'b1);
        else holdoff_event(cycle + 3, 0);
      end
    end

    // delays and outcomes over the sweep
    write_delay = -1;
    trigger_delay = -1;
    for (int k = 0; k < SWEEP_STEPS; k++) begin
      if (outcome[k] == UNEXPECTED) continue;
      if (write_delays[k] >= 0) begin
        if (write_delay >= 0 && write_delays[k] != write_delay)
          fail($sformatf("%s: alarm fell %0d cycles after the write's bit 79 edge at offset %0d, %0d before",
                         label, write_delays[k], SWEEP_FIRST + k, write_delay));
        write_delay = write_delays[k];
      end
      if (outcome[k] == SET_AGAIN) begin
        if (trigger_delay >= 0 && trigger_delays[k] != trigger_delay)
          fail($sformatf("%s: alarm rose %0d cycles after the trigger at offset %0d, %0d before",
                         label, trigger_delays[k], SWEEP_FIRST + k, trigger_delay));
        trigger_delay = trigger_delays[k];
      end
    end
    same_offset = int'(write_delay - trigger_delay);
    if (write_delay < 0 || trigger_delay < 0 || same_offset <= SWEEP_FIRST ||
        same_offset >= SWEEP_FIRST + SWEEP_STEPS - 1) begin
      fail($sformatf("%s: sweep from offset %0d to %0d misses the write (alarm %0d after the write, %0d after the trigger)",
                     label, SWEEP_FIRST, SWEEP_FIRST + SWEEP_STEPS - 1, write_delay, trigger_delay));
      same_offset = -1;
    end else begin
      $display("%s: the trigger at offset %0d is %s in the cycle of the write of 1 to bit %0d", label, same_offset,
               accepted ? "accepted" : "held off", bit_index);
      for (int k = 0; k < SWEEP_STEPS; k++) begin
        int after;
        int expected;
        after = SWEEP_FIRST + k - same_offset;
        expected = after < 0 ? CLEARED : after == 0 ? KEPT : SET_AGAIN;
        if (after == 0 && outcome[k] != KEPT)
          fail($sformatf("%s: trigger %s in the cycle of the write of 1 to bit %0d (offset %0d): %s", label,
                         accepted ? "accepted" : "held off", bit_index, SWEEP_FIRST + k, outcome_name(outcome[k])));
        else if (outcome[k] != expected || (expected == SET_AGAIN && low[k] != after))
          fail($sformatf("%s: trigger %0d cycles from the write (offset %0d): %s, alarm low %0d cycles, expected %s",
                         label, after, SWEEP_FIRST + k, outcome_name(outcome[k]), low[k], outcome_name(expected)));
      end
    end
  endtask

  task automatic run_capture_short();
    int same_offset;
    int end_offset;

    // setup: one vector a pulse
    apply_load("triggers");
    ring_write(ENV_LENGTH, 32'h1);
    ring_write(REPEAT, 32'h0);
    check_sticky("after rst_n", 32'h0);

    // no complete sample, and writes that leave the bit alone
    end_capture("no complete sample", 0, 32'h21, CAPTURE_SHORT);
    ring_write(STATUS, 32'h0);
    ring_write(STATUS, 32'hFF7F_FFFF);
    check_sticky("no complete sample, after writes of 0 to bit 23", CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);
    check_sticky("no complete sample, after a write of 1 to bit 23", 32'h0);

    // short of 128 complete samples
    end_capture("one sample", 32, 32'h21, CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);
    end_capture("one sample and 31 words", 63, 32'h21, CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);
    end_capture("127 samples", 127 * 32, 32'h21, CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);
    end_capture("127 samples and 31 words", 127 * 32 + 31, 32'h21, CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);
    check_sticky("127 samples, after a write of 1 to bit 23", 32'h0);

    // 128 samples and more
    end_capture("128 samples", 128 * 32, 32'h21, 32'h0);
    end_capture("128 samples and 31 words", 128 * 32 + 31, 32'h21, 32'h0);
    end_capture("129 samples", 129 * 32, 32'h21, CAPTURE_OVERRUN);
    ring_write(STATUS, CAPTURE_OVERRUN);
    check_sticky("129 samples, after a write of 1 to bit 21", 32'h0);

    // capture_enable clear at the trigger before: the words find capture disarmed
    send_capture_words(5 * 32);
    single_vector_pulse("capture disabled, trigger after the words", 1'b0);
    check_sticky("capture disabled at the arming trigger", 32'h0);

    // a pass armed with the capture, which the ending trigger aborts
    end_capture("three samples with an LMS pass armed", 3 * 32, 32'h23, CAPTURE_SHORT | UPDATE_ABORTED);
    expect_read(LMS_STATUS, 32'h02, 32'h1F);
    ring_write(STATUS, CAPTURE_SHORT);
    check_sticky("LMS pass armed, after a write of 1 to bit 23", UPDATE_ABORTED);
    ring_write(STATUS, UPDATE_ABORTED);
    check_sticky("LMS pass armed, after a write of 1 to bit 22", 32'h0);

    // a soft reset ends an armed capture, then clears the bit
    ring_write(CONTROL, 32'h21);
    single_vector_pulse("soft reset, arming trigger", 1'b0);
    send_capture_words(5 * 32);
    expect_read(CAPTURE_COUNT, 32'd5);
    ring_write(CONTROL, 32'h121);
    check_sticky("soft reset during an armed capture", 32'h0);
    expect_read(CONTROL, 32'h21);
    expect_read(CAPTURE_COUNT, 32'h0);
    send_capture_words(5 * 32);
    expect_read(CAPTURE_COUNT, 32'h0);
    single_vector_pulse("first trigger after a soft reset", 1'b0);
    check_sticky("first trigger after a soft reset", 32'h0);
    single_vector_pulse("trigger after a capture with no sample", 1'b1);
    check_sticky("trigger after a capture with no sample", CAPTURE_SHORT);
    ring_write(CONTROL, 32'h120);
    check_sticky("soft reset with capture_short set", 32'h0);
    single_vector_pulse("first trigger after the second soft reset", 1'b0);
    check_sticky("first trigger after the second soft reset", 32'h0);

    // a BIST run ends an armed capture
    // The run covers the capture RAMs alone, so that the envelope and matrix of the pulse stay.
    tap_reset();
    ring_write(CONTROL, 32'h21);
    single_vector_pulse("BIST run, arming trigger", 1'b0);
    send_capture_words(5 * 32);
    expect_read(CAPTURE_COUNT, 32'd5);
    bist_full_pass(10'h300);
    check_sticky("BIST run during an armed capture", 32'h0);
    ring_write(CONTROL, 32'h20);
    single_vector_pulse("first trigger after a BIST run", 1'b0);
    check_sticky("first trigger after a BIST run", 32'h0);

    // SAME CYCLE AS THE CLEARING WRITE
    ring_write(CONTROL, 32'h21);
    single_vector_pulse("sweep, arming trigger", 1'b0);
    single_vector_pulse("sweep, trigger that sets the bit", 1'b1);
    same_cycle_sweep("capture_short", CAPTURE_SHORT, 1'b1, same_offset);
    ring_write(STATUS, CAPTURE_SHORT);
    check_sticky("end of the sweep, after a write of 1 to bit 23", 32'h0);

    // TRIGGERS IGNORED DURING A PULSE
    // An ignored event neither sets nor clears capture_short, and leaves the capture and its word
    // count running. The sweep leaves capture armed with no sample, so the arming trigger of the
    // first pulse sets the bit itself.
    ring_write(CONTROL, 32'h21);
    start_long_pulse("ignored trigger, capture_short set, arming trigger", SET_REPEAT, 1'b1);
    check_sticky("ignored trigger, capture_short set by the arming trigger", CAPTURE_SHORT);
    ignored_trigger("capture_short set, no sample", 1'b1, 0);
    check_sticky("capture_short set, ignored trigger with no sample", CAPTURE_SHORT | TRIGGER_IGNORED);
    send_capture_words(2 * 32 + 16);
    ignored_trigger("capture_short set, two samples and 16 words", 1'b1, 1);
    check_sticky("capture_short set, ignored trigger with two samples and 16 words", CAPTURE_SHORT | TRIGGER_IGNORED);
    ring_write(STATUS, CAPTURE_SHORT | TRIGGER_IGNORED);
    check_sticky("ignored trigger, after a write of 1 to bits 23 and 16", 32'h0);
    send_capture_words(16);
    ignored_trigger("capture_short cleared, three samples", 1'b0, 2);
    check_sticky("capture_short cleared, ignored trigger with three samples", TRIGGER_IGNORED);
    check_capture_count("capture_short cleared, after the ignored trigger with three samples", 3);
    end_long_pulse();

    // the capture runs on after the pulse, and the next accepted trigger ends it short
    ring_write(STATUS, TRIGGER_IGNORED);
    send_capture_words(2 * 32);
    check_capture_count("five samples after the ignored triggers", 5);
    check_sticky("five samples after the ignored triggers", 32'h0);
    ring_write(CONTROL, 32'h20);
    single_vector_pulse("five samples after the ignored triggers, ending trigger", 1'b1);
    check_sticky("five samples after the ignored triggers, ending trigger", CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);

    // capture_short clear, from no sample to 128 samples
    // Each write of 1 clears bit 23 as well, so that a wrong bit from one event does not carry
    // into the checks of the next.
    ring_write(CONTROL, 32'h21);
    start_long_pulse("ignored trigger, capture_short clear, arming trigger", CLEAR_REPEAT, 1'b0);
    check_sticky("ignored trigger, capture_short clear, after the arming trigger", 32'h0);
    ignored_trigger("capture_short clear, no sample", 1'b0, 3);
    check_sticky("capture_short clear, ignored trigger with no sample", TRIGGER_IGNORED);
    check_capture_count("capture_short clear, after the ignored trigger with no sample", 0);
    ring_write(STATUS, CAPTURE_SHORT | TRIGGER_IGNORED);
    send_capture_words(5 * 32 + 16);
    ignored_trigger("capture_short clear, five samples and 16 words", 1'b0, 4);
    send_capture_words(16);
    check_sticky("capture_short clear, ignored trigger with five samples and 16 words", TRIGGER_IGNORED);
    check_capture_count("capture_short clear, after the ignored trigger with five samples and 16 words", 6);
    ring_write(STATUS, CAPTURE_SHORT | TRIGGER_IGNORED);
    send_capture_words(122 * 32);
    check_capture_count("capture_short clear, before the ignored trigger with 128 samples", 128);
    ignored_trigger("capture_short clear, 128 samples", 1'b0, 5);
    check_sticky("capture_short clear, ignored trigger with 128 samples", TRIGGER_IGNORED);
    check_capture_count("capture_short clear, after the ignored trigger with 128 samples", 128);
    end_long_pulse();

    // 128 samples are not short at the next accepted trigger
    ring_write(STATUS, CAPTURE_SHORT | TRIGGER_IGNORED);
    ring_write(CONTROL, 32'h20);
    single_vector_pulse("128 samples after the ignored triggers, ending trigger", 1'b0);
    check_sticky("128 samples after the ignored triggers, ending trigger", 32'h0);

    // the window's last ignored event and its first accepted one, on captures with no sample
    end_offset = int'(pulse_end_cycle - trigger_cycle);
    ring_write(CONTROL, 32'h21);
    late_trigger(end_offset - 1, 1'b0);
    check_sticky("trigger ignored in the last cycle of the window", TRIGGER_IGNORED);
    ring_write(STATUS, CAPTURE_SHORT | TRIGGER_IGNORED);
    ring_write(CONTROL, 32'h20);
    single_vector_pulse("end of the capture that the late trigger left", 1'b1);
    check_sticky("end of the capture that the late trigger left", CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);
    ring_write(CONTROL, 32'h21);
    late_trigger(end_offset, 1'b1);
    check_sticky("trigger accepted in the first cycle after the window", CAPTURE_SHORT);
    ring_write(STATUS, CAPTURE_SHORT);
    check_sticky("after the late triggers, after a write of 1 to bit 23", 32'h0);
  endtask

  // RUN: TRIGGER HOLDOFF
  // Pulses play one vector of the triggers case from a trigger at the worst phase, and each
  // starts an interval from its last word in cycle h. A pin raised just after edge m makes an
  // event in cycle m + 2, as run_triggers times it at the end of a pulse, so every event below
  // falls in a chosen core cycle. holdoff_free is the first cycle that the bench's own account
  // leaves outside an interval.
  localparam logic [31:0] TRIGGER_IN_BIST = 32'h0002_0000;
  localparam logic [31:0] TRIGGER_HOLDOFF = 32'h0100_0000;
  localparam int  STEP = 256;                   // core cycles a step of HOLDOFF
  localparam int  READ_LATENCY = 40;            // a read samples its register within this many cycles of bit 31
  localparam int  SOFT_RESET_LATE = 32;         // a soft reset's clear within this many cycles of bit 79
  localparam int  BIST_START_LATE = 16;         // bist_active within this many cycles of the Update-DR edge
  localparam int  BIST_STEPS = 64;              // an interval longer than a BIST run of the capture RAMs
  localparam int  LONG_REPEAT = 40;             // a pulse that a soft reset or a BIST run stops
  localparam int  EVENT_ACCEPTED = 0;
  localparam int  EVENT_IGNORED = 1;
  localparam int  EVENT_HOLDOFF = 2;
  localparam int  EVENT_IN_BIST = 3;

  int     holdoff_steps = 0;
  longint holdoff_free = 0;
  longint single_end_offset = 0;                // trigger edge to last word of a one-vector pulse

  function automatic string event_name(input int kind);
    case (kind)
      EVENT_ACCEPTED: return "accepted";
      EVENT_IGNORED:  return "trigger_ignored";
      EVENT_HOLDOFF:  return "trigger_holdoff";
      default:        return "trigger_in_bist";
    endcase
  endfunction

  function automatic logic [31:0] event_bit(input int kind);
    case (kind)
      EVENT_ACCEPTED: return 32'h0;
      EVENT_IGNORED:  return TRIGGER_IGNORED;
      EVENT_HOLDOFF:  return TRIGGER_HOLDOFF;
      default:        return TRIGGER_IN_BIST;
    endcase
  endfunction

  // HOLDOFF_LEFT offset cycles after the interval's first cycle.
  function automatic int steps_left(input longint offset, input int steps);
    if (offset < 0 || offset >= longint'(STEP) * longint'(steps)) return 0;
    return steps - int'(offset / STEP);
  endfunction

  task automatic write_holdoff(input int steps);
    ring_write(HOLDOFF, 32'(steps));
    holdoff_steps = steps;
    if (steps == 0) holdoff_free = cycle;
  endtask

  // The pin rises core_fraction(phase) of a cycle after edge event_cycle - 2 and stays high for
  // high_cycles edges.
  task automatic holdoff_event(input longint event_cycle, input int phase, input int high_cycles = 4);
    do begin
      @(posedge core_clk);
      #0.5;
    end while (cycle < event_cycle - 2);
    if (cycle != event_cycle - 2)
      fail($sformatf("holdoff: event due in cycle %0d, pin raised for cycle %0d", event_cycle, cycle + 2));
    if (core_fraction(phase) * core_period > 0.5) #(core_fraction(phase) * core_period - 0.5);
    trigger = 1'b1;
    repeat (high_cycles) @(posedge core_clk);
    #0.5;
    trigger = 1'b0;
  endtask

  task automatic expect_sticky(input string label, input logic [31:0] expected);
    logic [31:0] status;
    ring_read(STATUS, status);
    if ((status & STICKY) !== expected)
      fail($sformatf("holdoff: %s: STATUS[24:16] %03h, expected %03h", label, status[24:16], expected[24:16]));
    if (alarm !== |status[24:16])
      fail($sformatf("holdoff: %s: alarm %b with STATUS[24:16] %03h", label, alarm, status[24:16]));
    if (expected != 32'h0) ring_write(STATUS, expected);
  endtask

  task automatic arm_single();
    arm_pulse("triggers");
    play_total = 16;
    play_listed = 16;
  endtask

  // A one-vector pulse that the guard must accept, once the bench's interval has run out.
  task automatic holdoff_pulse();
    while (cycle + 2 < holdoff_free) @(posedge core_clk);
    arm_single();
    raise_trigger();
    wait_pulse_done();
    holdoff_free = pulse_end_cycle + 2 + longint'(STEP) * longint'(holdoff_steps);
  endtask

  // A pulse and one event offset cycles from its last word, which must do what expected says. An
  // accepted event plays a pulse of its own, which the receiver follows and which starts the
  // next interval. The ring clock takes the case's place against core_clk first.
  task automatic holdoff_case(input string label, input int offset, input int expected, input int phase,
                              input bit check = 1'b1);
    longint h;
    align_ring_clock(ring_fraction(phase));
    while (cycle + 2 < holdoff_free) @(posedge core_clk);
    arm_single();
    raise_trigger();
    h = trigger_cycle + single_end_offset;
    fork
      holdoff_event(h + offset, phase);
      begin
        wait_pulse_done();
        if (pulse_end_cycle != h)
          fail($sformatf("holdoff: %s: last word %0d cycles after the trigger, %0d before", label,
                         pulse_end_cycle - trigger_cycle, single_end_offset));
        if (expected == EVENT_ACCEPTED) begin
          arm_single();
          trigger_cycle = h + offset - 2;
        end
      end
    join
    if (expected == EVENT_ACCEPTED) begin
      wait_pulse_done();
      holdoff_free = pulse_end_cycle + 2 + longint'(STEP) * longint'(holdoff_steps);
    end else begin
      holdoff_free = h + 2 + longint'(STEP) * longint'(holdoff_steps);
    end
    $display("holdoff: %s: HOLDOFF %0d, event in h + %0d, pin %0.2f into a core cycle: %s", label, holdoff_steps,
             offset, core_fraction(phase), event_name(expected));
    if (check) expect_sticky(label, event_bit(expected));
  endtask

  // One event in a cycle still ahead. An accepted one plays a pulse, and the ending of its interval
  // is the bench's to track.
  task automatic timed_event(input string label, input longint event_cycle, input int expected, input int phase,
                             input int high_cycles = 4);
    if (expected == EVENT_ACCEPTED) begin
      arm_single();
      trigger_cycle = event_cycle - 2;
    end
    holdoff_event(event_cycle, phase, high_cycles);
    if (expected == EVENT_ACCEPTED) begin
      wait_pulse_done();
      holdoff_free = pulse_end_cycle + 2 + longint'(STEP) * longint'(holdoff_steps);
    end else begin
      repeat (8) @(posedge core_clk);
    end
    $display("holdoff: %s: event in cycle %0d: %s", label, event_cycle, event_name(expected));
  endtask

  // The end of an interval: a one-cycle event in cycle last, which must be held off, and one in
  // cycle after, which must be accepted. The pulse that it plays is waited for when it is short.
  task automatic interval_end(input string label, input longint last, input longint after, input int phase,
                              input int vectors = 1);
    holdoff_event(last, phase, 1);
    arm_pulse("triggers");
    play_total = 16 * vectors;
    play_listed = play_total;
    for (int k = 16; k < play_total; k++) play_list[k + 2] = play_list[k % 16 + 2];
    trigger_cycle = after - 2;
    holdoff_event(after, phase);
    $display("holdoff: %s: event in cycle %0d held off, in cycle %0d accepted", label, last, after);
    if (vectors == 1) begin
      wait_pulse_done();
      holdoff_free = pulse_end_cycle + 2 + longint'(STEP) * longint'(holdoff_steps);
    end
  endtask

  // One event now, inside an interval that a pulse before has started: it sets bit 24 alone,
  // plays nothing and leaves an LMS pass as it was.
  task automatic guard_ignores(input string label, input bit pass_running);
    logic [31:0] status;
    holdoff_event(cycle + 3, 0);
    repeat (40) @(posedge core_clk);
    ring_read(STATUS, status);
    if ((status & 32'h01C3_0000) !== TRIGGER_HOLDOFF)
      fail($sformatf("holdoff: %s: STATUS %08h, expected trigger_holdoff alone of bits 24, 23, 22, 17 and 16",
                     label, status));
    if (status[1] !== pass_running) fail($sformatf("holdoff: %s: lms_busy %b", label, status[1]));
    ring_write(STATUS, TRIGGER_HOLDOFF);
  endtask

  // Reads HOLDOFF_LEFT from the first ring edge whose request lies in earliest..latest and leaves
  // one value possible: the interval's first cycle lies in first_lo..first_hi, and the core
  // samples the register within READ_LATENCY cycles of the request.
  task automatic expect_left(input string label, input longint first_lo, input longint first_hi, input int steps,
                             input longint earliest, input longint latest);
    real fraction;
    longint predicted;
    logic [31:0] data;
    int late;
    int early;
    for (int edges = 0; edges < 100000; edges++) begin
      @(negedge ring_clk);
      predicted = request_cycle($realtime + RING_PERIOD, 31, fraction);
      if (predicted > latest) break;
      late = steps_left(predicted + READ_LATENCY - first_lo, steps);
      early = steps_left(predicted - first_hi, steps);
      if (ring_low_cycles >= 7 && fraction > 0.02 && fraction < 0.98 && predicted >= earliest && late == early) begin
        ring_read(HOLDOFF_LEFT, data);
        if (read_request != predicted)
          fail($sformatf("holdoff: %s: read request in cycle %0d, predicted %0d", label, read_request, predicted));
        if (data !== 32'(early))
          fail($sformatf("holdoff: %s: HOLDOFF_LEFT %0d, expected %0d (request %0d to %0d cycles into the interval)",
                         label, data, early, predicted - first_hi, predicted - first_lo));
        else
          $display("holdoff: %s: HOLDOFF_LEFT %0d, request %0d cycles into the interval", label, data,
                   predicted - first_lo);
        return;
      end
    end
    fail($sformatf("holdoff: %s: no ring edge for the HOLDOFF_LEFT read in cycles %0d to %0d", label, earliest, latest));
  endtask

  // HOLDOFF_LEFT in one step of an interval, and optionally in a later one, from a pulse played
  // while the reads wait for their ring edges.
  task automatic holdoff_reads(input int steps, input int first_step, input int second_step);
    longint first;
    while (cycle + 2 < holdoff_free) @(posedge core_clk);
    arm_single();
    raise_trigger();
    first = trigger_cycle + single_end_offset + 2;
    fork
      wait_pulse_done();
      begin
        expect_left($sformatf("%0d steps, step %0d", steps, first_step), first, first, steps,
                    first + STEP * first_step, first + STEP * (first_step + 1) - READ_LATENCY - 1);
        if (second_step >= 0)
          expect_left($sformatf("%0d steps, step %0d", steps, second_step), first, first, steps,
                      first + STEP * second_step, first + STEP * (second_step + 1) - READ_LATENCY - 1);
      end
    join
    if (pulse_end_cycle + 2 != first) fail("holdoff: HOLDOFF_LEFT pulse ended off its cycle");
    holdoff_free = first + longint'(STEP) * longint'(steps);
  endtask

  // A write of 0 to HOLDOFF against an event after cycles from the one in which the write lands.
  // Every register write lands the same number of cycles after its bit 79 edge, so the sweep of
  // bit 24 has placed it: same_offset is the pin's offset from that edge for an event in the
  // write's cycle. With starts set, the interval is the one that the pulse's last word starts in
  // the write's own cycle; otherwise one that runs from a pulse before.
  task automatic write_zero_meets_event(input int same_offset, input int after, input bit starts, input int phase);
    longint predicted;
    longint landing;
    real fraction;
    int edges;
    int expected;
    string label;

    if (starts) label = $sformatf("write of 0 as the interval starts, event %0d cycles from its cycle", after);
    else label = $sformatf("write of 0 in a running interval, event %0d cycles from its cycle", after);
    expected = after <= 0 ? EVENT_HOLDOFF : EVENT_ACCEPTED;
    write_holdoff(4);
    if (!starts) holdoff_pulse();
    align_ring_clock(0.56);
    clear_write_edge("holdoff", 10, edges, predicted, fraction);
    landing = predicted + longint'(same_offset) + 2;
    if (!starts && expected == EVENT_ACCEPTED) begin
      arm_single();
      trigger_cycle = landing + longint'(after) - 2;
    end
    fork
      begin
        repeat (edges - 1) @(negedge ring_clk);
        ring_write(HOLDOFF, 32'h0);
        holdoff_steps = 0;
      end
      begin
        if (starts) begin
          arm_single();
          trigger_at(landing - 2 - single_end_offset);
        end
        holdoff_event(landing + longint'(after), phase, 1);
      end
      if (starts) begin
        wait (pulse_started);
        wait_pulse_done();
        if (pulse_end_cycle + 2 != landing) fail($sformatf("holdoff: %s: interval starts off the write's cycle", label));
        if (expected == EVENT_ACCEPTED) begin
          arm_single();
          trigger_cycle = landing + longint'(after) - 2;
        end
      end
    join
    if (write_request != predicted)
      fail($sformatf("holdoff: %s: write's bit 79 sampled in cycle %0d, predicted %0d", label, write_request, predicted));
    if (expected == EVENT_ACCEPTED) wait_pulse_done();
    else repeat (8) @(posedge core_clk);
    holdoff_free = cycle;
    $display("holdoff: %s: %s", label, event_name(expected));
    expect_sticky(label, event_bit(expected));
    expect_read(HOLDOFF_LEFT, 32'h0);
  endtask

  task automatic bist_stop_run(output logic [11:0] bist);
    logic [63:0] scan;
    bist_wait_done(10us, bist);
    if (bist[11:2] !== 10'h0) fail($sformatf("holdoff: BIST fail bits %03h", bist[11:2]));
    tap_instruction(BIST_CTRL);
    tap_data(64'h0, 11, scan);
    repeat (10) @(posedge core_clk);
  endtask

  task automatic run_holdoff();
    longint h;
    longint first;
    longint edge_cycle;
    logic [31:0] data;
    logic [11:0] bist;
    int same_offset;
    int phase;

    // setup: one vector a pulse, capture off, and a soft reset for a capture or pass left armed
    apply_load("triggers");
    ring_write(ENV_LENGTH, 32'h1);
    ring_write(REPEAT, 32'h0);
    ring_write(CONTROL, 32'h120);
    expect_read(HOLDOFF, 32'h0);
    expect_read(HOLDOFF_LEFT, 32'h0);
    holdoff_steps = 0;
    holdoff_free = 0;
    holdoff_pulse();
    single_end_offset = pulse_end_cycle - trigger_cycle;
    expect_sticky("after the first pulse", 32'h0);
    phase = 0;

    // HOLDOFF 0 after another value, as release 1.6: h + 1 ignored, h + 2 accepted back to back
    write_holdoff(3);
    expect_read(HOLDOFF, 32'd3);
    write_holdoff(0);
    holdoff_case("guard off", 1, EVENT_IGNORED, phase++);
    holdoff_case("guard off, back to back", 2, EVENT_ACCEPTED, phase++);
    expect_read(HOLDOFF_LEFT, 32'h0);

    // one step and two: h + 1 ignored, h + 2 to h + 1 + 256N held off, h + 2 + 256N accepted
    for (int steps = 1; steps <= 2; steps++) begin
      write_holdoff(steps);
      holdoff_case("h + 1", 1, EVENT_IGNORED, phase++);
      holdoff_case("first cycle of the interval", 2, EVENT_HOLDOFF, phase++);
      holdoff_case("last cycle of the interval", 1 + STEP * steps, EVENT_HOLDOFF, phase++);
      holdoff_case("first cycle after the interval", 2 + STEP * steps, EVENT_ACCEPTED, phase++);
    end

    // HOLDOFF_LEFT: N from the first cycle for 256 cycles, then one less every 256, then 0
    write_holdoff(3);
    holdoff_reads(3, 0, 2);
    holdoff_reads(3, 1, 3);

    // a write of another value leaves the running interval and sets the next one
    write_holdoff(2);
    holdoff_pulse();
    h = pulse_end_cycle;
    write_holdoff(5);
    if (write_request + SOFT_RESET_LATE >= h + 2 + 2 * STEP) fail("holdoff: the write of 5 came after the interval");
    timed_event("two steps, a write of 5 inside", h + 2 + 2 * STEP, EVENT_ACCEPTED, phase++);
    expect_sticky("two steps, a write of 5 inside", 32'h0);
    h = pulse_end_cycle;
    timed_event("five steps, last cycle", h + 1 + 5 * STEP, EVENT_HOLDOFF, phase++);
    expect_sticky("five steps, last cycle", TRIGGER_HOLDOFF);
    holdoff_case("five steps, first cycle after", 2 + 5 * STEP, EVENT_ACCEPTED, phase++);

    // a write of 0 ends the running interval
    holdoff_case("five steps, before a write of 0", 2, EVENT_HOLDOFF, phase++, 1'b0);
    write_holdoff(0);
    timed_event("five steps, after a write of 0", cycle + 4, EVENT_ACCEPTED, phase++);
    expect_read(HOLDOFF_LEFT, 32'h0);

    // the sticky bit: writes of 0 leave it, a write of 1 clears it, alarm from bit 24 alone
    ring_write(STATUS, 32'h0);
    ring_write(STATUS, 32'hFEFF_FFFF);
    if (alarm !== 1'b1) fail("holdoff: alarm low with trigger_holdoff set");
    expect_sticky("after writes of 0 to bit 24", TRIGGER_HOLDOFF);
    expect_sticky("after a write of 1 to bit 24", 32'h0);

    // An ignored event arms no capture and restarts no word count. The capture that it leaves
    // armed ends short at the next accepted trigger, which the soft reset below clears.
    write_holdoff(4);
    holdoff_pulse();
    ring_write(CONTROL, 32'h21);
    timed_event("capture disarmed", cycle + 4, EVENT_HOLDOFF, phase++);
    send_capture_words(32);
    expect_read(CAPTURE_COUNT, 32'h0);
    expect_sticky("capture disarmed", TRIGGER_HOLDOFF);
    holdoff_pulse();
    send_capture_words(3 * 32);
    expect_read(CAPTURE_COUNT, 32'd3);
    timed_event("armed capture of three samples", cycle + 4, EVENT_HOLDOFF, phase++);
    send_capture_words(2 * 32);
    expect_read(CAPTURE_COUNT, 32'd5);
    expect_sticky("armed capture of three samples", TRIGGER_HOLDOFF);
    ring_write(CONTROL, 32'h20);

    // A soft reset in a running interval leaves it running and clears the bit. The end is then
    // checked with a one-cycle event in the last cycle and another two cycles later.
    write_holdoff(10);
    holdoff_case("ten steps, before a soft reset", 2, EVENT_HOLDOFF, phase++, 1'b0);
    h = pulse_end_cycle;
    ring_write(CONTROL, 32'h120);
    expect_sticky("soft reset in an interval", 32'h0);
    expect_left("ten steps, after a soft reset", h + 2, h + 2, 10, cycle, h + 2 + 10 * STEP - 2 * READ_LATENCY);
    expect_read(HOLDOFF, 32'd10);
    interval_end("ten steps and a soft reset", h + 1 + 10 * STEP, h + 3 + 10 * STEP, phase++);
    expect_sticky("eight steps and a soft reset", TRIGGER_HOLDOFF);

    // a soft reset that stops a pulse starts an interval from its clear
    write_holdoff(3);
    while (cycle + 2 < holdoff_free) @(posedge core_clk);
    start_long_pulse("holdoff, pulse that a soft reset stops", LONG_REPEAT, 1'b0);
    wait (seen_words >= 32);
    monitor_on = 1'b0;
    ring_write(CONTROL, 32'h120);
    edge_cycle = write_request;
    resume_monitor();
    ring_write(REPEAT, 32'h0);
    interval_end("soft reset's interval", edge_cycle + 3 * STEP, edge_cycle + SOFT_RESET_LATE + 3 * STEP + 2, phase++);
    expect_sticky("soft reset's interval", TRIGGER_HOLDOFF);

    // A BIST run in a running interval leaves it running. An event during the run is in BIST,
    // and a write of HOLDOFF is refused.
    write_holdoff(BIST_STEPS);
    tap_reset();
    while (cycle + 2 < holdoff_free) @(posedge core_clk);
    holdoff_pulse();
    h = pulse_end_cycle;
    ring_write(REPEAT, 32'(LONG_REPEAT));
    bist_start(10'h300);
    bist_wait_running();
    ring_write(HOLDOFF, 32'd7, BUSY);
    timed_event("BIST in an interval, during the run", cycle + 4, EVENT_IN_BIST, phase++);
    bist_stop_run(bist);
    expect_sticky("BIST in an interval, event during the run", TRIGGER_IN_BIST);
    timed_event("BIST in an interval, after the run", cycle + 4, EVENT_HOLDOFF, phase++);
    expect_sticky("BIST in an interval, event after the run", TRIGGER_HOLDOFF);
    interval_end("BIST in an interval", h + 1 + BIST_STEPS * STEP, h + 3 + BIST_STEPS * STEP, phase++,
                 LONG_REPEAT + 1);

    // a BIST run that stops that pulse starts an interval from the run
    wait (seen_words >= 32);
    monitor_on = 1'b0;
    bist_start(10'h300);
    edge_cycle = cycle;
    bist_wait_running();
    timed_event("BIST's interval, during the run", cycle + 4, EVENT_IN_BIST, phase++);
    bist_stop_run(bist);
    resume_monitor();
    ring_write(REPEAT, 32'h0);
    expect_read(HOLDOFF, 32'(BIST_STEPS));
    expect_sticky("BIST's interval, the last cycle before and an event during the run", TRIGGER_IN_BIST | TRIGGER_HOLDOFF);
    timed_event("BIST's interval, after the run", cycle + 4, EVENT_HOLDOFF, phase++);
    expect_sticky("BIST's interval, event after the run", TRIGGER_HOLDOFF);
    expect_left("BIST's interval", edge_cycle + 1, edge_cycle + 1 + BIST_START_LATE, BIST_STEPS, cycle,
                edge_cycle + BIST_STEPS * STEP - 2 * READ_LATENCY);
    interval_end("BIST's interval", edge_cycle + BIST_STEPS * STEP, edge_cycle + BIST_START_LATE + BIST_STEPS * STEP + 2,
                 phase++);
    expect_sticky("BIST's interval", TRIGGER_HOLDOFF);

    // the largest HOLDOFF: the count's upper bits without running it out, then a write of 0
    write_holdoff(0);
    write_holdoff(16'hFFFF);
    expect_read(HOLDOFF, 32'hFFFF);
    holdoff_reads(16'hFFFF, 0, 2);
    write_holdoff(0);
    expect_read(HOLDOFF_LEFT, 32'h0);
    write_holdoff(16'hFFFF);
    holdoff_reads(16'hFFFF, 1, -1);

    // the clearing write of bit 24 against an event in the interval, which runs on
    timed_event("bit 24 for the sweep", cycle + 4, EVENT_HOLDOFF, phase++);
    same_cycle_sweep("holdoff", TRIGGER_HOLDOFF, 1'b0, same_offset);
    ring_write(STATUS, TRIGGER_HOLDOFF);
    expect_sticky("end of the sweep, after a write of 1 to bit 24", 32'h0);
    write_holdoff(0);
    timed_event("after a write of 0 to the largest HOLDOFF", cycle + 4, EVENT_ACCEPTED, phase++);
    expect_read(HOLDOFF_LEFT, 32'h0);

    // a write of 0 and an event in its cycle, the one before and the one after
    if (same_offset >= 0) begin
      for (int after = -1; after <= 1; after++) write_zero_meets_event(same_offset, after, 1'b0, phase++);
      for (int after = 0; after <= 1; after++) write_zero_meets_event(same_offset, after, 1'b1, phase++);
    end

    // 0x8000 borrows through every bit
    write_holdoff(16'h8000);
    holdoff_reads(16'h8000, 0, 2);
    write_holdoff(0);
    write_holdoff(16'h8000);
    holdoff_reads(16'h8000, 1, -1);
  endtask

  // rst_n ends a running interval at once and clears HOLDOFF.
  task automatic holdoff_after_reset();
    expect_read(HOLDOFF, 32'h0);
    expect_read(HOLDOFF_LEFT, 32'h0);
    holdoff_steps = 0;
    holdoff_free = 0;
  endtask

  // RUN: LMS UPDATE STATE
  // Matrix 0 takes the cases of a pass that is armed and waits for its captures, and matrix 3
  // those of BIST runs with an update pending. Both pulses play 128 vectors, and the passes
  // take capture samples 0 to 127.
  localparam logic [31:0] STATUS_BITS = 32'h01FF_0FF7;
  localparam logic [31:0] LIVE_BITS = 32'h0000_0FF7;   // sticky bits not judged
  localparam logic [31:0] LMS_BUSY = 32'h0000_0002;
  localparam logic [31:0] UPDATE_CANCELLED = 32'h0008_0000;

  logic [3:0] state_copies = 4'h0;       // active_copy as the cases leave it
  longint     last_sample_edge = 0;      // the core edge that takes the last capture word

  function automatic logic [31:0] state_status(input logic [31:0] bits);
    return bits | (32'(state_copies) << 8);
  endfunction

  function automatic string register_name(input logic [15:0] address);
    case (address)
      STATUS:        return "STATUS";
      REPEAT:        return "REPEAT";
      CAPTURE_COUNT: return "CAPTURE_COUNT";
      LMS_STATUS:    return "LMS_STATUS";
      default:       return $sformatf("%04h", address);
    endcase
  endfunction

  task automatic state_expect(input string label, input logic [15:0] address, input logic [31:0] expected,
                              input logic [31:0] mask = '1);
    logic [31:0] data;
    ring_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: %s expected %08h, seen %08h (mask %08h)", label, register_name(address),
                     expected & mask, data & mask, mask));
    if (address == STATUS && alarm !== |data[24:16])
      fail($sformatf("%s: alarm %b while STATUS is %08h", label, alarm, data));
  endtask

  // One line for a whole check file, with its first wrong word.
  task automatic state_check(input string label, input string name);
    int count;
    int wrong;
    string first;
    logic [31:0] data;
    check_list[0] = '0;
    $readmemh(case_file(name, "check"), check_list);
    count = int'(check_list[0]);
    if (count == 0) fail($sformatf("%s: no checks read from %s", label, case_file(name, "check")));
    wrong = 0;
    for (int k = 1; k <= count; k++) begin
      ring_read(check_list[k][79:64], data);
      if ((data & check_list[k][63:32]) !== check_list[k][31:0]) begin
        if (wrong == 0)
          first = $sformatf("%04h expected %08h, seen %08h", check_list[k][79:64], check_list[k][31:0],
                            data & check_list[k][63:32]);
        wrong++;
      end
    end
    if (wrong > 0) fail($sformatf("%s: %0d of %0d words of %s wrong, first %s", label, wrong, count, name, first));
  endtask

  // Samples of the armed case's stream, back to back.
  task automatic send_samples(input int first, input int count);
    for (int k = 32 * first; k < 32 * (first + count); k++) begin
      @(negedge core_clk);
      capture_strobe = 1'b1;
      capture_data = capture_list[k + 3][15:0];
    end
    last_sample_edge = cycle + 1;
    @(negedge core_clk);
    capture_strobe = 1'b0;
    capture_data = 16'h0;
  endtask

  task automatic state_setup();
    state_copies = 4'h0;
    apply_load("lms_state");
  endtask

  task automatic armed_cancel_case(input string label, input logic [47:0] write, input bit in_pulse,
                                   input int samples_before = 0);
    apply_load("lms_state_arm");
    arm_pulse("lms_state_arm");
    raise_trigger();

    // the write, a quarter into the pulse or once it has ended and samples_before samples are in
    if (in_pulse) begin
      while (seen_words < 16 * 32) @(negedge core_clk);
      ring_write(write[47:32], write[31:0]);
      state_expect(label, STATUS, state_status(UPDATE_CANCELLED | 32'h1), STATUS_BITS);
      wait_pulse_done();
    end else begin
      wait_pulse_done();
      if (samples_before > 0) send_samples(0, samples_before);
      state_expect(label, STATUS, state_status(LMS_BUSY), STATUS_BITS);
      ring_write(write[47:32], write[31:0]);
      state_expect(label, STATUS, state_status(UPDATE_CANCELLED), STATUS_BITS);
    end

    // the captures then start no pass
    send_samples(samples_before, 128 - samples_before);
    wait_lms();
    state_expect(label, LMS_STATUS, 32'h04);
    state_expect(label, STATUS, state_status(UPDATE_CANCELLED), STATUS_BITS);
    state_expect(label, CAPTURE_COUNT, 32'd128);
    state_check(label, "lms_state_arm");
  endtask

  task automatic run_armed_cancel();
    logic [47:0] writes [0:3];
    read_case("lms_state_cancel");
    for (int k = 0; k < 4; k++) writes[k] = load_list[k + 1];
    armed_cancel_case("armed pass, ENV_START written after the pulse", writes[0], 1'b0);
    armed_cancel_case("armed pass, LOOP_CORR written during the pulse", writes[1], 1'b1);
    armed_cancel_case("armed pass, envelope word written during the pulse", writes[2], 1'b1);
    armed_cancel_case("armed pass, other copy written after the pulse", writes[3], 1'b0);
  endtask

  // Each setting is put back before the next case, so that every pulse plays as armed. The
  // capture word goes into sample 17 once 64 samples are in. The write to the active copy comes
  // last and stays.
  task automatic run_armed_cancel_more();
    string labels [0:5] = '{"LMS_STEP", "CAPTURE_FIRST", "CAPTURE_STRIDE", "ENV_LENGTH", "capture word",
                            "active copy"};
    logic [47:0] writes [0:5];
    logic [79:0] words [0:5];
    string label;
    int only;
    if (!$value$plusargs("cancel=%d", only)) only = -1;
    read_case("lms_state_cancel2");
    for (int k = 0; k < 6; k++) begin
      writes[k] = load_list[k + 1];
      words[k] = check_list[k + 1];
    end

    for (int k = 0; k < 6; k++) begin
      if (only >= 0 && k != only) continue;
      label = {"armed pass, ", labels[k], " written after the pulse"};
      apply_load("lms_state_settings");
      armed_cancel_case(label, writes[k], 1'b0, k == 4 ? 64 : 0);
      state_expect(label, words[k][79:64], words[k][31:0], words[k][63:32]);
    end
    if (only < 0 || only == 5) state_check(label, "lms_state_active");
  endtask

  task automatic run_repeat_bound();
    string label;
    int lead_bits;
    longint offset;

    // REPEAT WHILE THE PASS WAITS
    label = "REPEAT 0 written while the pass waits";
    apply_load("lms_state_arm");
    arm_pulse("lms_state_arm");
    raise_trigger();
    wait_pulse_done();
    state_expect(label, STATUS, state_status(LMS_BUSY), STATUS_BITS);
    ring_write(REPEAT, 32'h0);
    state_expect(label, STATUS, state_status(LMS_BUSY), STATUS_BITS);
    send_samples(0, 128);
    wait_lms();
    state_expect(label, STATUS, state_status(32'h10), STATUS_BITS);
    state_check(label, "lms_state_update");

    // REPEAT IN THE DIVISION
    // The last sample starts lead_bits ring bits before the write's bit 79, so that the write
    // reaches the core about 12 cycles into the pass, inside its 75 cycles of division.
    label = "REPEAT 0 written in the division";
    apply_load("lms_state_arm");
    arm_pulse("lms_state_arm");
    raise_trigger();
    wait_pulse_done();
    send_samples(0, 127);
    state_expect(label, STATUS, state_status(LMS_BUSY), STATUS_BITS);
    lead_bits = int'((44.0 * core_period - 25.0) / 50.0);
    fork
      ring_write(REPEAT, 32'h0);
      begin
        wait (ring_bit == 79 - lead_bits);
        send_samples(127, 1);
      end
    join
    offset = write_request - last_sample_edge;
    $display("repeat bound: write request %0d cycles after the edge that took the last capture word", offset);
    if (offset < 2 || offset > 40)
      fail($sformatf("%s: write request %0d cycles after the last capture word, expected 2 to 40", label, offset));
    wait_lms();
    state_expect(label, REPEAT, 32'h0);
    state_expect(label, STATUS, state_status(32'h10), STATUS_BITS);
    state_check(label, "lms_state_update");

    // SWAP
    label = "trigger after the passes with REPEAT 0";
    apply_load("lms_state_swap");
    play_case("lms_state_swap");
    state_copies[0] = 1'b1;
    state_expect(label, STATUS, state_status(32'h0), STATUS_BITS);
    state_check(label, "lms_state_swap");
  endtask

  task automatic run_pending_bist();
    string label;

    tap_reset();

    // COEFFICIENT RAM IN THE MASK
    label = "BIST of coefficient_ram3 with an update pending";
    apply_load("lms_state_bist");
    play_case("lms_state_bist");
    wait_lms();
    state_expect(label, LMS_STATUS, 32'h01);
    state_expect(label, STATUS, state_status(32'h80), STATUS_BITS);
    bist_full_pass(10'h080);
    state_expect(label, STATUS, state_status(32'h0), LIVE_BITS);

    // the pulse plays the active copy, which that run left alone
    label = "trigger after a BIST run that cleared the update";
    play_case("lms_state_bist");
    wait_lms();
    state_expect(label, STATUS, state_status(32'h80), STATUS_BITS);
    state_check(label, "lms_state_bist");

    // NO COEFFICIENT RAM IN THE MASK
    label = "BIST of envelope_ram0, 1 and 3 with an update pending";
    bist_full_pass(10'h00B);
    state_expect(label, STATUS, state_status(32'h80), STATUS_BITS);
    state_expect(label, LMS_STATUS, 32'h01);
    label = "BIST of both capture RAMs with an update pending";
    bist_full_pass(10'h300);
    state_expect(label, STATUS, state_status(32'h80), STATUS_BITS);
    state_expect(label, LMS_STATUS, 32'h01);

    // SWAP
    label = "trigger after BIST runs that kept the update";
    apply_load("lms_state_bist_swap");
    play_case("lms_state_bist_swap");
    state_copies[3] = 1'b1;
    state_expect(label, STATUS, state_status(32'h0), LIVE_BITS);
    state_check(label, "lms_state_bist_swap");
  endtask

  // A run on coefficient_ram0 alone, while matrix 3's update waits in the other copy.
  task automatic run_pending_bist_other_ram();
    string label;
    tap_reset();

    label = "BIST of coefficient_ram0 with matrix 3's update pending";
    apply_load("lms_state_bist");
    play_case("lms_state_bist");
    wait_lms();
    state_check(label, "lms_state_bist");
    state_expect(label, STATUS, state_status(32'h80), STATUS_BITS);
    bist_full_pass(10'h010);
    state_expect(label, STATUS, state_status(32'h0), LIVE_BITS);

    label = "trigger after a BIST run of coefficient_ram0";
    apply_load("lms_state_bist_cleared");
    play_case("lms_state_bist_cleared");
    state_expect(label, STATUS, state_status(32'h0), LIVE_BITS);
    state_check(label, "lms_state_bist_cleared");
  endtask

  // CANCEL AGAINST AN ARMING TRIGGER
  // Pass A is armed by a one-window pulse and waits with no capture sample, while a ring write
  // meets the trigger of pulse B, which arms pass B. The write puts back the value that LOOP_CORR
  // g[3] holds, so pulse B plays as armed and pass B gives the update of lms_state_update. The
  // trigger is swept against the write one core cycle a step. Alarm rises at the first of the
  // two, from update_cancelled for the write and from capture_short for the trigger, so its delay
  // from the write's bit 79 edge gives the delay of each, as in same_cycle_sweep.
  localparam int MEET_FIRST = 4;                // trigger edges from the write's bit 79 edge
  localparam int MEET_STEPS = 12;
  localparam int WRITE_FIRST = 0;
  localparam int SAME_CYCLE = 1;
  localparam int TRIGGER_FIRST = 2;
  localparam int NO_ORDER = 3;

  function automatic string meet_name(input int outcome);
    case (outcome)
      WRITE_FIRST:   return "A cancelled, B completed";
      SAME_CYCLE:    return "A aborted and cancelled, B completed";
      TRIGGER_FIRST: return "A aborted, B cancelled";
      default:       return "neither";
    endcase
  endfunction

  // Every word of a check file, without a failure.
  task automatic words_match(input string name, output bit same);
    logic [31:0] data;
    check_list[0] = '0;
    $readmemh(case_file(name, "check"), check_list);
    same = check_list[0] != '0;
    for (int k = 1; k <= int'(check_list[0]); k++) begin
      ring_read(check_list[k][79:64], data);
      if ((data & check_list[k][63:32]) !== check_list[k][31:0]) same = 1'b0;
    end
  endtask

  task automatic meet_case(input logic [47:0] write, input int offset, output int outcome, output longint rise,
                           output string registers);
    string label;
    real fraction;
    longint predicted;
    longint first_cycle;
    logic [31:0] repeat_count;
    logic [31:0] status_armed;
    logic [31:0] outcome_armed;
    logic [31:0] status_end;
    logic [31:0] outcome_end;
    logic [31:0] samples;
    logic [31:0] sticky_expected;
    bit history [ALARM_WINDOW];
    bit alarm_armed;
    bit update_words;
    bit other_words;
    string copy_words;
    int edges;
    int rises;

    // pass A, armed by a short pulse
    label = $sformatf("cancel meets trigger, offset %0d", offset);
    apply_load("lms_state_arm");
    ring_read(REPEAT, repeat_count);
    apply_load("lms_state_meet");
    arm_pulse("lms_state_meet");
    raise_trigger();
    wait_pulse_done();

    // Pass B bounds its play indices by the REPEAT taken at its acceptance, so pulse B gets the
    // value of lms_state_arm back.
    ring_write(REPEAT, repeat_count);
    state_expect(label, STATUS, state_status(LMS_BUSY), STATUS_BITS);

    // the write against pulse B's trigger
    align_ring_clock(0.56);
    clear_write_edge(label, 10, edges, predicted, fraction);
    arm_pulse("lms_state_arm");
    fork
      begin
        repeat (edges - 1) @(negedge ring_clk);
        ring_write(write[47:32], write[31:0]);
      end
      trigger_at(predicted + longint'(offset));
      begin
        repeat (edges - 1) @(negedge ring_clk);
        for (int c = 0; c < ALARM_WINDOW; c++) begin
          @(negedge core_clk);
          if (c == 0) first_cycle = cycle;
          history[c] = alarm;
        end
      end
    join
    if (write_request != predicted)
      fail($sformatf("%s: write's bit 79 sampled in cycle %0d, predicted %0d", label, write_request, predicted));
    rises = 0;
    rise = -1;
    for (int c = 1; c < ALARM_WINDOW; c++)
      if (history[c - 1] !== 1'b1 && history[c] === 1'b1) begin
        rises++;
        rise = first_cycle + c - predicted;
      end
    if (history[0] !== 1'b0 || history[ALARM_WINDOW - 1] !== 1'b1 || rises != 1) rise = -1;

    // while pulse B plays, then once its captures are in
    ring_read(STATUS, status_armed);
    alarm_armed = alarm;
    ring_read(LMS_STATUS, outcome_armed);
    wait_pulse_done();
    send_samples(0, 128);
    wait_lms();
    ring_read(STATUS, status_end);
    ring_read(LMS_STATUS, outcome_end);
    ring_read(CAPTURE_COUNT, samples);
    update_words = 1'b0;
    other_words = 1'b0;
    if (outcome_end == 32'h01) words_match("lms_state_update", update_words);
    else words_match("lms_state_arm", other_words);

    // outcome from the registers alone
    status_armed &= STATUS_BITS;
    status_end &= STATUS_BITS;
    sticky_expected = UPDATE_CANCELLED | CAPTURE_SHORT;
    if (alarm_armed !== |status_armed[24:16] || alarm !== |status_end[24:16] || samples !== 32'd128)
      outcome = NO_ORDER;
    else if (outcome_armed == 32'h04 && status_armed == state_status(32'h1 | LMS_BUSY | sticky_expected) &&
             outcome_end == 32'h01 && status_end == state_status(32'h10 | sticky_expected) && update_words)
      outcome = WRITE_FIRST;
    else if (outcome_armed == 32'h02 &&
             status_armed == state_status(32'h1 | LMS_BUSY | UPDATE_ABORTED | sticky_expected) &&
             outcome_end == 32'h01 && status_end == state_status(32'h10 | UPDATE_ABORTED | sticky_expected) &&
             update_words)
      outcome = SAME_CYCLE;
    else if (outcome_armed == 32'h04 && status_armed == state_status(32'h1 | UPDATE_ABORTED | sticky_expected) &&
             outcome_end == 32'h04 && status_end == state_status(UPDATE_ABORTED | sticky_expected) && other_words)
      outcome = TRIGGER_FIRST;
    else
      outcome = NO_ORDER;
    copy_words = update_words ? "updated" : other_words ? "kept" : "neither";
    registers = $sformatf("LMS_STATUS %02h then %02h, STATUS %08h then %08h, CAPTURE_COUNT %0d, copy 1 %s",
                          outcome_armed, outcome_end, status_armed, status_end, samples, copy_words);
    $display("cancel meets trigger: trigger at offset %0d: %s, alarm %0d cycles after the write's bit 79 edge (%s)",
             offset, meet_name(outcome), rise, registers);
  endtask

  task automatic run_cancel_meets_trigger();
    int outcome [MEET_STEPS];
    longint rise [MEET_STEPS];
    string registers [MEET_STEPS];
    logic [47:0] write;
    longint write_delay;
    longint trigger_delay;
    longint expected_rise;
    int last;
    int same_offset;

    read_case("lms_state_cancel");
    write = load_list[2];
    for (int k = 0; k < MEET_STEPS; k++)
      meet_case(write, MEET_FIRST + k, outcome[k], rise[k], registers[k]);

    // The trigger's delay comes from the first offset and the write's from the last, and every
    // offset between must show the earlier of the two.
    last = MEET_FIRST + MEET_STEPS - 1;
    trigger_delay = rise[0] - MEET_FIRST;
    write_delay = rise[MEET_STEPS - 1];
    same_offset = int'(write_delay - trigger_delay);
    for (int k = 0; k < MEET_STEPS; k++) begin
      expected_rise = MEET_FIRST + k + trigger_delay;
      if (write_delay < expected_rise) expected_rise = write_delay;
      if (rise[k] != expected_rise)
        fail($sformatf("cancel meets trigger: alarm rose %0d cycles after the write's bit 79 edge at offset %0d, expected %0d",
                       rise[k], MEET_FIRST + k, expected_rise));
    end
    if (rise[0] < 0 || rise[MEET_STEPS - 1] < 0 || same_offset <= MEET_FIRST || same_offset >= last) begin
      fail($sformatf("cancel meets trigger: sweep from offset %0d to %0d misses the write (alarm %0d after the write, %0d after the trigger)",
                     MEET_FIRST, last, write_delay, trigger_delay));
      return;
    end
    $display("cancel meets trigger: the trigger at offset %0d is accepted in the cycle of the LOOP_CORR write",
             same_offset);

    for (int k = 0; k < MEET_STEPS; k++) begin
      int after;
      int expected;
      after = MEET_FIRST + k - same_offset;
      expected = after > 0 ? WRITE_FIRST : after == 0 ? SAME_CYCLE : TRIGGER_FIRST;
      if (outcome[k] != expected)
        fail($sformatf("cancel meets trigger: trigger %0d cycles after the write (offset %0d): %s, expected %s (%s)",
                       after, MEET_FIRST + k, meet_name(outcome[k]), meet_name(expected), registers[k]));
    end
  endtask

  task automatic run_lms_state();
    state_setup();
    run_armed_cancel();
    run_repeat_bound();
    run_pending_bist();
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    power_up();
    case (test_name)
      "workload":   run_workload();
      "playback":   run_playback();
      "lms":        begin run_lms(); power_up(); run_lms_state(); end
      "lms_state":  run_lms_state();
      "armed_cancel": begin state_setup(); run_armed_cancel(); end
      "repeat_bound": begin state_setup(); run_repeat_bound(); end
      "pending_bist": begin state_setup(); run_pending_bist(); end
      "saturation": run_saturation();
      "ring":       begin run_ring(); run_ring_phase(); end
      "ring_phase": run_ring_phase();
      "resets":     run_resets();
      "bist":       begin run_bist(); run_bist_abort(); end
      "bist_abort": run_bist_abort();
      "tap":        run_tap();
      "triggers":   begin run_triggers(); run_holdoff(); power_up(); holdoff_after_reset(); run_capture_short(); end
      "review":     begin
                      run_review();
                      power_up();
                      state_setup();
                      run_armed_cancel_more();
                      run_pending_bist_other_ram();
                      state_setup();
                      run_cancel_meets_trigger();
                    end
      "armed_cancel_more": begin state_setup(); run_armed_cancel_more(); end
      "pending_bist_other_ram": begin state_setup(); run_pending_bist_other_ram(); end
      "cancel_meets_trigger": begin state_setup(); run_cancel_meets_trigger(); end
      "pass_end":   run_pass_end();
      "capture_short": run_capture_short();
      "holdoff":    run_holdoff();
      default:      fail({"unknown run ", test_name});
    endcase
    repeat (100) @(negedge core_clk);
    if (max_latency > 0) $display("FIGURE max_trigger_latency_cycles %0d", max_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in run %s", errors, test_name);
    $finish;
  end

endmodule

`timescale 1ns/1ps

module four_state_reset_tb;

  localparam real CORE_PERIOD = 11.428;
  localparam real RING_PERIOD = 50.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real RESET_LENGTH = 250.0;
  localparam real RUN_LENGTH = 3000.0;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        tck = 1'b0;
  logic        rst_n = 1'b0;
  logic        trigger = 1'b0;
  logic [15:0] capture_data = '0;
  logic        capture_strobe = 1'b0;
  logic        ring_frame = 1'b0;
  logic        ring_din = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        test_mode = 1'b0;

  wire         pulse_active;
  wire         alarm;
  wire         rf_unblank;
  wire  [15:0] sample_data;
  wire         sample_strobe;
  wire         fe_clk;
  wire         ring_dout;
  wire         tdo;

  // DESIGN_TOP is the design file's top module, given by scripts/four_state_reset.py.
  `DESIGN_TOP dut (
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

  // CLOCKS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2) tck = ~tck;

  // OUTPUT WATCH
  localparam int OUTPUTS = 23;

  wire [OUTPUTS-1:0] watched = {fe_clk, sample_data, tdo, ring_dout, sample_strobe, rf_unblank, alarm, pulse_active};

  string names [OUTPUTS];
  real   first_unknown [OUTPUTS];
  int    unknown_samples [OUTPUTS];
  int    samples = 0;

  initial begin
    names[0] = "pulse_active";
    names[1] = "alarm";
    names[2] = "rf_unblank";
    names[3] = "sample_strobe";
    names[4] = "ring_dout";
    names[5] = "tdo";
    for (int bit_index = 0; bit_index < 16; bit_index++)
      names[6 + bit_index] = $sformatf("sample_data[%0d]", bit_index);
    names[22] = "fe_clk";
    for (int k = 0; k < OUTPUTS; k++) begin
      first_unknown[k] = -1.0;
      unknown_samples[k] = 0;
    end
  end

  // RESET AND CHECK
  // Outputs are sampled every 0.5 ns from the release of rst_n, so a short X on any of them is seen.
  initial begin
    #(RESET_LENGTH - 1.0);
    for (int k = 0; k < OUTPUTS; k++)
      if (watched[k] !== 1'b0 && watched[k] !== 1'b1)
        $display("IN_RESET %s %b", names[k], watched[k]);
    #1.0;
    rst_n = 1'b1;
    $display("RELEASE %0.3f", $realtime);

    while ($realtime < RESET_LENGTH + RUN_LENGTH) begin
      samples++;
      for (int k = 0; k < OUTPUTS; k++)
        if (watched[k] !== 1'b0 && watched[k] !== 1'b1) begin
          if (unknown_samples[k] == 0)
            first_unknown[k] = $realtime;
          unknown_samples[k]++;
        end
      #0.5;
    end

    for (int k = 0; k < OUTPUTS; k++)
      $display("OUTPUT %s unknown_samples %0d first_ns %0.3f final %b",
               names[k], unknown_samples[k], first_unknown[k], watched[k]);
    $display("SAMPLES %0d FROM %0.3f TO %0.3f", samples, RESET_LENGTH, $realtime);
    $finish;
  end

endmodule

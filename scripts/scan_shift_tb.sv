`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAX_CYCLES = 1 << 18;

  logic        core_clk = 1'b0;
  logic [15:0] capture_data = '0;
  logic        capture_strobe = 1'b1;   // scan enable

  wire         pulse_active;
  wire         alarm;
  wire         rf_unblank;
  wire  [15:0] sample_data;
  wire         sample_strobe;
  wire         fe_clk;
  wire         ring_dout;
  wire         tdo;

  // The ring and TAP clocks are replaced by core_clk in test mode, so their pins stay low.
  `DESIGN_TOP dut (
    .core_clk      (core_clk),
    .rst_n         (1'b1),
    .trigger       (1'b0),
    .pulse_active  (pulse_active),
    .alarm         (alarm),
    .rf_unblank    (rf_unblank),
    .sample_data   (sample_data),
    .sample_strobe (sample_strobe),
    .fe_clk        (fe_clk),
    .capture_data  (capture_data),
    .capture_strobe(capture_strobe),
    .ring_clk      (1'b0),
    .ring_frame    (1'b0),
    .ring_din      (1'b0),
    .ring_dout     (ring_dout),
    .tck           (1'b0),
    .tms           (1'b0),
    .tdi           (1'b0),
    .tdo           (tdo),
    .test_mode     (1'b1)
  );

  // SHIFT
  // Scan inputs change 5 ns after the falling edge and the outputs are read 5 ns before the rising edge, so the
  // response of cycle n is the chains' state after n rising edges.
  logic [3:0] stimulus [MAX_CYCLES];
  int         cycles;
  string      stimulus_file;
  string      response_file;
  int         response;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("SCAN_ERROR missing +cycles, +stimulus or +response");
      $finish;
    end
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_ERROR %0d cycles exceed %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      capture_data[3:0] = stimulus[cycle];
      #15;
      $fdisplay(response, "%b", sample_data[3:0]);
      #5;
      core_clk = 1'b1;
      #25;
      core_clk = 1'b0;
    end

    $fclose(response);
    $display("SCAN_DONE %0d", cycles);
    $finish;
  end

endmodule

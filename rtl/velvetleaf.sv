`ifndef VELVETLEAF_TOP  // Velvetleaf-PTX chip top with its pad ring, TAP, boundary scan and test muxes.
module velvetleaf #(
`else  // Both names are literal: the chip's netlist records line 2, and sign-off finds a top by its written name.
module velvetleaf_1k #(
`endif
  parameter int ENV_DEPTH = `ifdef ENV_DEPTH `ENV_DEPTH `else 2048 `endif,
  parameter int LANES = 1
) (
  // north
  input  wire        core_clk,
  input  wire        rst_n,
  input  wire        trigger,
  output wire        pulse_active,
  output wire        alarm,
  output wire        rf_unblank,
  // east
  output wire [15:0] sample_data,
  output wire        sample_strobe,
  output wire        fe_clk,
  // south
  input  wire [15:0] capture_data,
  input  wire        capture_strobe,
  // west
  input  wire        ring_clk,
  input  wire        ring_frame,
  input  wire        ring_din,
  output wire        ring_dout,
  input  wire        tck,
  input  wire        tms,
  input  wire        tdi,
  output wire        tdo,
  input  wire        test_mode
);

  // PAD NETS
  logic        core_clk_in;
  logic        rst_n_in;
  logic        trigger_in;
  logic [15:0] capture_data_in;
  logic        capture_strobe_in;
  logic        ring_clk_in;
  logic        ring_frame_in;
  logic        ring_din_in;
  logic        tck_in;
  logic        tms_in;
  logic        tdi_in;
  logic        test_mode_in;
  logic        pulse_active_out;
  logic        alarm_out;
  logic        rf_unblank_out;
  logic [15:0] sample_data_out;
  logic        sample_strobe_out;
  logic        ring_dout_out;
  logic        tdo_out;

  // NORTH PADS
  (* keep *) sg13g2_IOPadVdd pad_vdd_north0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_north0 ();
  sg13g2_IOPadIn pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn pad_trigger (.pad(trigger), .p2c(trigger_in));
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_north ();
  sg13g2_IOPadIn pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  (* keep *) sg13g2_IOPadIOVss pad_iovss_north ();
  sg13g2_IOPadOut16mA pad_pulse_active (.pad(pulse_active), .c2p(pulse_active_out));
  sg13g2_IOPadOut16mA pad_alarm (.pad(alarm), .c2p(alarm_out));
  sg13g2_IOPadOut16mA pad_rf_unblank (.pad(rf_unblank), .c2p(rf_unblank_out));
  (* keep *) sg13g2_IOPadVss pad_vss_north1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_north1 ();

  // EAST PADS
  for (genvar k = 0; k < 16; k++) begin : pad_sample_data
    sg13g2_IOPadOut16mA u_pad (.pad(sample_data[k]), .c2p(sample_data_out[k]));
  end

  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_east ();
  sg13g2_IOPadOut30mA pad_fe_clk (.pad(fe_clk), .c2p(core_clk_in));
  (* keep *) sg13g2_IOPadIOVss pad_iovss_east ();
  sg13g2_IOPadOut16mA pad_sample_strobe (.pad(sample_strobe), .c2p(sample_strobe_out));

  // SOUTH PADS
  (* keep *) sg13g2_IOPadVdd pad_vdd_south0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_south0 ();

  for (genvar k = 0; k < 16; k++) begin : pad_capture_data
    sg13g2_IOPadIn u_pad (.pad(capture_data[k]), .p2c(capture_data_in[k]));
  end

  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_south ();
  sg13g2_IOPadIn pad_capture_strobe (.pad(capture_strobe), .p2c(capture_strobe_in));
  (* keep *) sg13g2_IOPadIOVss pad_iovss_south ();
  (* keep *) sg13g2_IOPadVss pad_vss_south1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_south1 ();

  // WEST PADS
  (* keep *) sg13g2_IOPadVdd pad_vdd_west0 ();
  (* keep *) sg13g2_IOPadVss pad_vss_west0 ();
  sg13g2_IOPadIn pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn pad_tck (.pad(tck), .p2c(tck_in));
  sg13g2_IOPadIn pad_tms (.pad(tms), .p2c(tms_in));
  sg13g2_IOPadIn pad_tdi (.pad(tdi), .p2c(tdi_in));
  sg13g2_IOPadOut16mA pad_tdo (.pad(tdo), .c2p(tdo_out));
  (* keep *) sg13g2_IOPadIOVdd pad_iovdd_west ();
  sg13g2_IOPadIn pad_ring_clk (.pad(ring_clk), .p2c(ring_clk_in));
  (* keep *) sg13g2_IOPadIOVss pad_iovss_west ();
  sg13g2_IOPadIn pad_ring_frame (.pad(ring_frame), .p2c(ring_frame_in));
  sg13g2_IOPadIn pad_ring_din (.pad(ring_din), .p2c(ring_din_in));
  sg13g2_IOPadOut16mA pad_ring_dout (.pad(ring_dout), .c2p(ring_dout_out));
  (* keep *) sg13g2_IOPadVss pad_vss_west1 ();
  (* keep *) sg13g2_IOPadVdd pad_vdd_west1 ();

  // TEST CLOCKS
  // Every flop shifts on core_clk in test mode, so the ring and TAP clocks are muxed here.
  logic ring_clock;
  logic tck_clock;

  clock_mux u_ring_clk_mux (
    .clk0  (ring_clk_in),
    .clk1  (core_clk_in),
    .select(test_mode_in),
    .clk   (ring_clock)
  );

  clock_mux u_tck_mux (
    .clk0  (tck_in),
    .clk1  (core_clk_in),
    .select(test_mode_in),
    .clk   (tck_clock)
  );

  (* keep *) logic scan_enable;

  assign scan_enable = test_mode_in & capture_strobe_in;

  // TAP
  logic       tck_rst_n;
  logic       bsr_capture;
  logic       bsr_shift;
  logic       bsr_update;
  logic       extest;
  logic       bsr_tdo;
  logic       bist_request;
  logic [9:0] bist_mask;
  logic       bist_busy;
  logic       bist_done;
  logic [9:0] bist_fail;

  jtag_tap u_jtag_tap (
    .tck         (tck_clock),
    .rst_n       (rst_n_in),
    .test_mode   (test_mode_in),
    .tms         (tms_in),
    .tdi         (tdi_in),
    .tdo         (tdo_out),
    .tck_rst_n   (tck_rst_n),
    .bsr_capture (bsr_capture),
    .bsr_shift   (bsr_shift),
    .bsr_update  (bsr_update),
    .extest      (extest),
    .bsr_tdo     (bsr_tdo),
    .bist_request(bist_request),
    .bist_mask   (bist_mask),
    .bist_busy   (bist_busy),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  // CORE
  logic        core_pulse_active;
  logic        core_alarm;
  logic        core_rf_unblank;
  logic [15:0] core_sample_data;
  logic        core_sample_strobe;
  logic        core_ring_dout;

  velvetleaf_core #(.ENV_DEPTH(ENV_DEPTH), .LANES(LANES)) u_core (
    .core_clk      (core_clk_in),
    .ring_clk      (ring_clock),
    .rst_n         (rst_n_in),
    .test_mode     (test_mode_in),
    .scan_enable   (scan_enable),
    .trigger       (trigger_in),
    .capture_data  (capture_data_in),
    .capture_strobe(capture_strobe_in),
    .ring_frame    (ring_frame_in),
    .ring_din      (ring_din_in),
    .ring_dout     (core_ring_dout),
    .sample_data   (core_sample_data),
    .sample_strobe (core_sample_strobe),
    .pulse_active  (core_pulse_active),
    .alarm         (core_alarm),
    .rf_unblank    (core_rf_unblank),
    .bist_request  (bist_request),
    .bist_mask     (bist_mask),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // BOUNDARY SCAN
  logic [15:0] scanned_sample_data;

  boundary_scan u_boundary_scan (
    .tck               (tck_clock),
    .tck_rst_n         (tck_rst_n),
    .tdi               (tdi_in),
    .tdo               (bsr_tdo),
    .capture           (bsr_capture),
    .shift             (bsr_shift),
    .update            (bsr_update),
    .extest            (extest),
    .pin_rst_n         (rst_n_in),
    .pin_trigger       (trigger_in),
    .pin_capture_data  (capture_data_in),
    .pin_capture_strobe(capture_strobe_in),
    .pin_ring_frame    (ring_frame_in),
    .pin_ring_din      (ring_din_in),
    .core_pulse_active (core_pulse_active),
    .core_alarm        (core_alarm),
    .core_rf_unblank   (core_rf_unblank),
    .core_sample_data  (core_sample_data),
    .core_sample_strobe(core_sample_strobe),
    .core_ring_dout    (core_ring_dout),
    .pad_pulse_active  (pulse_active_out),
    .pad_alarm         (alarm_out),
    .pad_rf_unblank    (rf_unblank_out),
    .pad_sample_data   (scanned_sample_data),
    .pad_sample_strobe (sample_strobe_out),
    .pad_ring_dout     (ring_dout_out)
  );

  // SCAN OUTPUTS
  // The scan chain ends are tied low here and connected to pin A1 of each mux after scan insertion.
  logic [3:0] scan_out;

  assign scan_out = 4'b0000;

  for (genvar k = 0; k < 4; k++) begin : scan_out_mux
    sg13g2_mux2_2 u_mux (
      .A0(scanned_sample_data[k]),
      .A1(scan_out[k]),
      .S (test_mode_in),
      .X (sample_data_out[k])
    );
  end

  assign sample_data_out[15:4] = scanned_sample_data[15:4];

endmodule

// IEEE 1149.1 test access port with the memory BIST data registers.
module jtag_tap (
  input  logic       tck,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       tms,
  input  logic       tdi,
  output logic       tdo,

  // boundary-scan register control
  output logic       tck_rst_n,
  output logic       bsr_capture,
  output logic       bsr_shift,
  output logic       bsr_update,
  output logic       extest,
  input  logic       bsr_tdo,

  // memory BIST
  output logic       bist_request,
  output logic [9:0] bist_mask,
  input  logic       bist_busy,
  input  logic       bist_done,
  input  logic [9:0] bist_fail
);

  // INSTRUCTIONS
  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE_PRELOAD = 4'b0001;
  localparam logic [3:0] IDCODE = 4'b0010;
  localparam logic [3:0] BIST_CTRL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  localparam logic [31:0] IDCODE_VALUE = 32'h2565_0001;  // version 2: the trigger holdoff (release 1.7)

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  // Without a TRST pin, rst_n is the power-on reset of the TAP.
  reset_synchronizer u_tck_reset (
    .clk       (tck),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_sync(tck_rst_n)
  );

  // STATE MACHINE
  tap_state_t state;
  tap_state_t next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // Test-Logic-Reset clears nothing in test mode, so TAP flops on a scan chain keep their data.
  logic logic_reset;

  assign logic_reset = (state == TEST_LOGIC_RESET) & ~test_mode;

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      ir_shift <= 4'b0001;
      instruction <= IDCODE;
    end else begin
      if (state == CAPTURE_IR) begin
        ir_shift <= 4'b0001;
      end else if (state == SHIFT_IR) begin
        ir_shift <= {tdi, ir_shift[3:1]};
      end

      if (logic_reset) begin
        instruction <= IDCODE;
      end else if (state == UPDATE_IR) begin
        instruction <= ir_shift;
      end
    end
  end

  // BOUNDARY-SCAN CONTROL
  logic bsr_selected;

  assign bsr_selected = (instruction == EXTEST) | (instruction == SAMPLE_PRELOAD);
  assign bsr_capture = bsr_selected & (state == CAPTURE_DR);
  assign bsr_shift = bsr_selected & (state == SHIFT_DR);
  assign bsr_update = bsr_selected & (state == UPDATE_DR);
  assign extest = (instruction == EXTEST) & ~test_mode;

  // BIST STATUS CROSSING
  // Fail bits are sampled only behind the synchronized done, while memory_bist holds them.
  logic bist_busy_sync;
  logic bist_done_sync;

  synchronizer #(.WIDTH(2)) u_bist_sync (
    .clk  (tck),
    .rst_n(tck_rst_n),
    .d    ({bist_done, bist_busy}),
    .q    ({bist_done_sync, bist_busy_sync})
  );

  // DATA REGISTERS
  logic [31:0] dr_shift;
  logic [9:0]  fail_view;

  assign fail_view = bist_done_sync ? bist_fail : 10'd0;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IDCODE: dr_shift <= IDCODE_VALUE;
        BIST_CTRL: dr_shift <= {21'd0, bist_mask, bist_request};
        BIST_STATUS: dr_shift <= {20'd0, fail_view, bist_done_sync, bist_busy_sync};
        default: dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        BIST_CTRL: dr_shift[10:0] <= {tdi, dr_shift[10:1]};
        BIST_STATUS: dr_shift[11:0] <= {tdi, dr_shift[11:1]};
        default: dr_shift[0] <= tdi;
      endcase
    end
  end

  // BIST CONTROL
  // The mask loads only while run is low, so it never moves under a raised request.
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      bist_request <= 1'b0;
      bist_mask <= 10'd0;
    end else if (logic_reset) begin
      bist_request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == BIST_CTRL) begin
      bist_request <= dr_shift[0];
      if (!bist_request) begin
        bist_mask <= dr_shift[10:1];
      end
    end
  end

  // TDO
  logic serial_out;

  always_comb begin
    if (state == SHIFT_IR) begin
      serial_out = ir_shift[0];
    end else if (bsr_selected) begin
      serial_out = bsr_tdo;
    end else begin
      serial_out = dr_shift[0];
    end
  end

  always_ff @(negedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= serial_out & ((state == SHIFT_IR) | (state == SHIFT_DR));
    end
  end

endmodule

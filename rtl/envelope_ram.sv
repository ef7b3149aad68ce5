// Envelope store, one ENV_DEPTH x 64 macro with registered pins and a read register.
`ifndef ENV_DEPTH
`define ENV_DEPTH 2048
`endif
`define ENVELOPE_SRAM_MACRO(depth) RM_IHPSG13_1P_``depth``x64_c2_bm_bist
module envelope_ram #(parameter int ENV_DEPTH = `ENV_DEPTH) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_enable,
  input  logic        bist_busy,
  input  logic        request,          // functional master, served first
  input  logic        write,
  input  logic [$clog2(ENV_DEPTH)-1:0] address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        ring_request,
  input  logic        ring_write,
  input  logic [$clog2(ENV_DEPTH)-1:0] ring_address,
  input  logic [63:0] ring_data,
  input  logic [63:0] ring_mask,
  output logic        ring_grant,
  output logic [63:0] read_data,
  input  logic        bist_enable,
  input  logic        bist_memory_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [$clog2(ENV_DEPTH)-1:0] bist_address,
  input  logic [63:0] bist_data,
  input  logic [63:0] bist_mask
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [$clog2(ENV_DEPTH)-1:0] pin_address;
  logic [63:0] pin_data;
  logic [63:0] pin_mask;
  logic [63:0] macro_data;
  logic        ring_access;
  logic        read_issued;
  logic        read_clk;

  // PORT ARBITRATION
  // The grant to the ring is registered and comes one cycle after the access is issued,
  // to keep the functional masters' requests off the path into control_registers. The
  // request is still high in that cycle and is not served a second time.
  assign ring_access = ring_request & ~request & ~bist_busy & ~ring_grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      ring_grant <= 1'b0;
    end else if (clear) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
      ring_grant <= 1'b0;
    end else begin
      memory_enable <= (request & ~bist_busy) | ring_access;
      write_enable <= request ? write : ring_write;
      read_enable <= request ? ~write : ~ring_write;
      ring_grant <= ring_access;
    end
  end

  always_ff @(posedge clk) begin
    if (request | ring_request) begin
      pin_address <= request ? address : ring_address;
      pin_data <= request ? write_data : ring_data;
      pin_mask <= request ? write_mask : ring_mask;
    end
  end

  // MACRO
  `ENVELOPE_SRAM_MACRO(`ENV_DEPTH) u_macro (
    .A_CLK      (clk),
    .A_MEN      (memory_enable),
    .A_WEN      (write_enable),
    .A_REN      (read_enable),
    .A_ADDR     (pin_address),
    .A_DIN      (pin_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_data),
    .A_BM       (pin_mask),
    .A_BIST_CLK (clk),
    .A_BIST_EN  (bist_enable),
    .A_BIST_MEN (bist_memory_enable),
    .A_BIST_WEN (bist_write),
    .A_BIST_REN (bist_read),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN (bist_data),
    .A_BIST_BM  (bist_mask)
  );

  // READ REGISTER
  // The macro output is up to 9.5 ns late at the slow corner, so it enters this
  // register directly and the load enable is applied through the clock gate.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (memory_enable & read_enable) | (bist_enable & bist_memory_enable & bist_read);
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (read_issued),
    .test_enable(scan_enable),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_data;
  end

  // DEPTH CHECK
  // The macro is named from the text macro ENV_DEPTH and its pins are sized from the parameter, so the two must
  // agree on a depth that the kit builds at 64 bits and that still holds the capture RAMs' BIST sweep. The
  // message spells out both macros because sign-off finds macro models by their names in the RTL text.
  if (ENV_DEPTH != `ENV_DEPTH || (ENV_DEPTH != 2048 && ENV_DEPTH != 1024)) begin : depth_check
    $error("ENV_DEPTH must be 2048 (RM_IHPSG13_1P_2048x64_c2_bm_bist) or 1024 (RM_IHPSG13_1P_1024x64_c2_bm_bist) in both");
  end

endmodule

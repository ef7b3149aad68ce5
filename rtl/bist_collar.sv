// Memory BIST collar that drives one SRAM's BIST port and checks its read register.
module bist_collar #(
  parameter int ADDR_WIDTH = 11,
  parameter int SWEEP_WIDTH = 11
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            selected,
  input  logic            bist_enable,
  input  logic            access,
  input  logic            write,
  input  logic [SWEEP_WIDTH-1:0] address,
  input  logic            data,
  input  logic            clear,
  output logic            ram_bist_en,
  output logic            ram_bist_men,
  output logic            ram_bist_wen,
  output logic            ram_bist_ren,
  output logic [SWEEP_WIDTH-1:0] ram_bist_addr,
  output logic [63:0]     ram_bist_din,
  output logic [63:0]     ram_bist_bm,
  input  logic [63:0]     ram_read_data,
  output logic            fail
);

  logic in_range;
  logic data_pin;
  // Addresses beyond this macro's depth are skipped, so one sweep serves every size.
  if (ADDR_WIDTH < SWEEP_WIDTH) begin : narrow
    assign in_range = address[SWEEP_WIDTH-1:ADDR_WIDTH] == '0;
  end else begin : full
    assign in_range = 1'b1;
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_bist_en <= 1'b0;
      ram_bist_men <= 1'b0;
      ram_bist_wen <= 1'b0;
      ram_bist_ren <= 1'b0;
      ram_bist_addr <= '0;
      data_pin <= 1'b0;
    end else begin
      ram_bist_en <= selected & bist_enable;
      ram_bist_men <= selected & access & in_range;
      ram_bist_wen <= write;
      ram_bist_ren <= ~write;
      ram_bist_addr <= address;
      data_pin <= data;
    end
  end

  assign ram_bist_din = {64{data_pin}};
  assign ram_bist_bm = {64{1'b1}};

  // READ CHECK
  // The read register holds the data one cycle after the macro's read edge.
  logic read_issued;
  logic read_returned;
  logic expect_issued;
  logic expect_returned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      expect_issued <= 1'b0;
      expect_returned <= 1'b0;
    end else begin
      read_issued <= ram_bist_men & ram_bist_ren;
      read_returned <= read_issued;
      expect_issued <= data_pin;
      expect_returned <= expect_issued;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else if (read_returned && ram_read_data != {64{expect_returned}}) begin
      fail <= 1'b1;
    end
  end

endmodule

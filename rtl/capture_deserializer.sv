// Assembles capture bus words into rows of the two capture memories.
module capture_deserializer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        scan_enable,

  input  logic        accept,             // trigger accepted
  input  logic        capture_enable,

  input  logic        word_strobe,        // boundary registers
  input  logic [15:0] word_data,

  output logic        write_request,
  output logic        write_reflected,    // 0: capture_ram0 (f), 1: capture_ram1 (r)
  output logic [8:0]  write_row,
  output logic [63:0] write_data,

  output logic [7:0]  sample_count,
  output logic        overrun,
  output logic        short_end           // an acceptance ends an armed capture of fewer than 128 samples
);

  logic        capture_clk;
  logic        capture_active;
  logic        armed;
  logic [4:0]  word_index;
  logic [47:0] assembly;
  logic        row_complete;

  // CLOCK GATE
  assign capture_active = accept | clear | write_request | overrun | (armed & word_strobe);

  clock_gate u_gate (
    .clk        (clk),
    .enable     (capture_active),
    .test_enable(scan_enable),
    .gated_clk  (capture_clk)
  );

  // SHORT CAPTURE
  // accept already excludes clear (soft reset or BIST), so a capture that those end never counts as short.
  assign short_end = accept & armed & ~sample_count[7];

  // WORD COUNT
  assign row_complete = armed & word_strobe & (word_index[1:0] == 2'd3);

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      word_index <= '0;
      sample_count <= '0;
      overrun <= 1'b0;
      write_request <= 1'b0;
    end else if (clear) begin
      armed <= 1'b0;
      word_index <= '0;
      sample_count <= '0;
      overrun <= 1'b0;
      write_request <= 1'b0;
    end else if (accept) begin
      armed <= capture_enable;
      word_index <= '0;
      sample_count <= '0;
      overrun <= 1'b0;
      write_request <= 1'b0;
    end else begin
      write_request <= row_complete & ~sample_count[7];
      overrun <= armed & word_strobe & (word_index == 5'd31) & sample_count[7];
      if (armed & word_strobe) begin
        word_index <= word_index + 5'd1;
        if (word_index == 5'd31 && sample_count != 8'hff) begin
          sample_count <= sample_count + 8'd1;
        end
      end
    end
  end

  // ROW ASSEMBLY
  always_ff @(posedge capture_clk) begin
    if (armed & word_strobe) begin
      assembly <= {assembly[31:0], word_data};
    end
    if (row_complete) begin
      write_data <= {assembly, word_data};
      write_reflected <= word_index[2];
      write_row <= {sample_count[6:0], word_index[4:3]};
    end
  end

endmodule

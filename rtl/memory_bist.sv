// March C- memory BIST controller for the ten SRAMs, run at speed on core_clk.
module memory_bist #(parameter int ENV_DEPTH = 2048) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_enable,
  input  logic          bist_request,
  input  logic [9:0]    bist_mask,
  output logic          bist_busy,
  output logic          bist_coefficients,  // a run whose mask holds a coefficient RAM is in progress
  output logic          bist_done,
  output logic [9:0]    bist_fail,
  output logic [9:0]    ram_bist_en,
  output logic [9:0]    ram_bist_men,
  output logic [9:0]    ram_bist_wen,
  output logic [9:0]    ram_bist_ren,
  output logic [10*$clog2(ENV_DEPTH)-1:0] ram_bist_addr,
  output logic [639:0]  ram_bist_din,
  output logic [639:0]  ram_bist_bm,
  input  logic [639:0]  ram_read_data
);

  // RAM GROUPS
  localparam logic [9:0] ENVELOPE_RAMS = 10'b00_0000_1111;
  localparam logic [9:0] CAPTURE_RAMS = 10'b11_0000_0000;
  localparam logic [9:0] COEFFICIENT_RAMS = 10'b00_1111_0000;

  localparam int ADDRESS_WIDTH = $clog2(ENV_DEPTH);   // sweep address bits, set by the envelope RAMs
  localparam logic [ADDRESS_WIDTH-1:0] ENVELOPE_LAST = ADDRESS_WIDTH'(ENV_DEPTH - 1);
  localparam logic [ADDRESS_WIDTH-1:0] CAPTURE_LAST = ADDRESS_WIDTH'(511);
  localparam logic [ADDRESS_WIDTH-1:0] COEFFICIENT_LAST = ADDRESS_WIDTH'(63);

  // Enable switching waits, in core cycles.
  localparam logic [2:0] SETTLE_CYCLES = 3'd3;
  localparam logic [2:0] ENABLE_CYCLES = 3'd2;
  localparam logic [2:0] DRAIN_CYCLES = 3'd5;
  localparam logic [2:0] DISABLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    ENABLE,
    MARCH,
    DRAIN,
    DISABLE,
    DONE
  } state_t;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  synchronizer #(.WIDTH(1)) u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (bist_request),
    .q    (request_sync)
  );

  // CLOCK GATE
  state_t state;
  logic   bist_clk;
  logic   clear;

  clock_gate u_clock_gate (
    .clk        (core_clk),
    .enable     (request_sync | clear | (state != IDLE)),
    .test_enable(scan_enable),
    .gated_clk  (bist_clk)
  );

  // SEQUENCER
  logic [9:0]  selected;
  logic [2:0]  wait_count;
  logic        completed;
  logic        background;
  logic [2:0]  element;
  logic        write_phase;
  logic [ADDRESS_WIDTH-1:0] address;
  logic [ADDRESS_WIDTH-1:0] last_address;
  logic        bist_enable;
  logic        access;
  logic        write;
  logic        data;
  logic        element_reads;
  logic        element_writes;
  logic        element_down;
  logic        read_value;
  logic        write_value;
  logic        address_done;
  logic        element_done;

  // March C- elements: w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign element_reads = element != 3'd0;
  assign element_writes = element != 3'd5;
  assign element_down = (element == 3'd3) | (element == 3'd4);
  assign read_value = background ^ ((element == 3'd2) | (element == 3'd4));
  assign write_value = background ^ ((element == 3'd1) | (element == 3'd3));

  // The run leaves the coefficient copies undefined only if its mask holds a coefficient RAM. selected is loaded
  // at the edge that raises bist_busy, so the two agree from the run's first cycle.
  assign bist_coefficients = bist_busy & ((selected & COEFFICIENT_RAMS) != 10'd0);

  assign address_done = ~element_writes | write_phase | ~element_reads;
  assign element_done = address_done & (element_down ? (address == '0) : (address == last_address));

  always_ff @(posedge bist_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
      selected <= 10'd0;
      last_address <= COEFFICIENT_LAST;
      wait_count <= 3'd0;
      completed <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      write_phase <= 1'b0;
      address <= '0;
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_enable <= 1'b0;
      access <= 1'b0;
      write <= 1'b0;
      data <= 1'b0;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;

      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= SETTLE;
            selected <= bist_mask;
            if ((bist_mask & ENVELOPE_RAMS) != 10'd0) begin
              last_address <= ENVELOPE_LAST;
            end else if ((bist_mask & CAPTURE_RAMS) != 10'd0) begin
              last_address <= CAPTURE_LAST;
            end else begin
              last_address <= COEFFICIENT_LAST;
            end
            wait_count <= SETTLE_CYCLES;
            completed <= 1'b0;
            bist_busy <= 1'b1;
            clear <= 1'b1;
          end
        end

        SETTLE: begin
          if (!request_sync) begin
            state <= IDLE;
            bist_busy <= 1'b0;
          end else if (wait_count == 3'd0) begin
            state <= ENABLE;
            bist_enable <= 1'b1;
            wait_count <= ENABLE_CYCLES;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        ENABLE: begin
          if (!request_sync) begin
            state <= DRAIN;
            wait_count <= DRAIN_CYCLES;
          end else if (wait_count == 3'd0) begin
            state <= MARCH;
            background <= 1'b0;
            element <= 3'd0;
            write_phase <= 1'b0;
            address <= '0;
            access <= 1'b1;
            write <= 1'b1;
            data <= 1'b0;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        MARCH: begin
          if (!request_sync) begin
            state <= DRAIN;
            access <= 1'b0;
            wait_count <= DRAIN_CYCLES;
          end else if (element_done && element == 3'd5 && background) begin
            state <= DRAIN;
            access <= 1'b0;
            completed <= 1'b1;
            wait_count <= DRAIN_CYCLES;
          end else begin
            // Issue the next operation from the position reached.
            if (!address_done) begin
              write_phase <= 1'b1;
              write <= 1'b1;
              data <= write_value;
            end else if (!element_done) begin
              write_phase <= 1'b0;
              address <= element_down ? address - ADDRESS_WIDTH'(1) : address + ADDRESS_WIDTH'(1);
              write <= ~element_reads;
              data <= element_reads ? read_value : write_value;
            end else begin
              write_phase <= 1'b0;
              if (element == 3'd5) begin
                background <= 1'b1;
                element <= 3'd0;
                address <= '0;
                write <= 1'b1;
                data <= 1'b1;
              end else begin
                element <= element + 3'd1;
                address <= (element == 3'd2 || element == 3'd3) ? last_address : '0;
                write <= 1'b0;
                data <= background ^ ((element == 3'd1) | (element == 3'd3));
              end
            end
          end
        end

        DRAIN: begin
          if (wait_count == 3'd0) begin
            state <= DISABLE;
            bist_enable <= 1'b0;
            wait_count <= DISABLE_CYCLES;
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        DISABLE: begin
          if (wait_count == 3'd0) begin
            bist_busy <= 1'b0;
            if (completed && request_sync) begin
              state <= DONE;
              bist_done <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end else begin
            wait_count <= wait_count - 3'd1;
          end
        end

        DONE: begin
          if (!request_sync) begin
            state <= IDLE;
            bist_done <= 1'b0;
            clear <= 1'b1;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COLLARS
  // Address widths by RAM: four envelope, four coefficient and two capture RAMs. A conditional stands in for
  // an unpacked array parameter, which Icarus Verilog 13 does not accept.
  for (genvar r = 0; r < 10; r++) begin : collar
    localparam int ADDR_WIDTH = r < 4 ? ADDRESS_WIDTH : r < 8 ? 6 : 9;

    bist_collar #(.ADDR_WIDTH(ADDR_WIDTH), .SWEEP_WIDTH(ADDRESS_WIDTH)) u_collar (
      .clk          (bist_clk),
      .rst_n        (core_rst_n),
      .selected     (selected[r]),
      .bist_enable  (bist_enable),
      .access       (access),
      .write        (write),
      .address      (address),
      .data         (data),
      .clear        (clear),
      .ram_bist_en  (ram_bist_en[r]),
      .ram_bist_men (ram_bist_men[r]),
      .ram_bist_wen (ram_bist_wen[r]),
      .ram_bist_ren (ram_bist_ren[r]),
      .ram_bist_addr(ram_bist_addr[ADDRESS_WIDTH*r +: ADDRESS_WIDTH]),
      .ram_bist_din (ram_bist_din[64*r+63:64*r]),
      .ram_bist_bm  (ram_bist_bm[64*r+63:64*r]),
      .ram_read_data(ram_read_data[64*r+63:64*r]),
      .fail         (bist_fail[r])
    );
  end

endmodule

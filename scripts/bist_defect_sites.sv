// Defect sites as the bench applies them, logged from inside every SRAM model for scripts/bist_defects.py.
module bist_defect_sites #(
  parameter int ADDRESS_BITS = 1
) (
  input logic clock
);

  int active = 0;
  int address = -1;
  int bit_index = -1;

  // The RAM number is read once the defect model has found it from its instance path.
  initial begin
    #1;
    $display("DEFECT_MODEL ram %0d words %0d path %m", SRAM_1P_behavioral_bm_bist.u_defect.ram, 1 << ADDRESS_BITS);
  end

  always @(negedge clock) begin
    if (SRAM_1P_behavioral_bm_bist.u_defect.ram >= 0 && velvetleaf_tb.defect_ram == SRAM_1P_behavioral_bm_bist.u_defect.ram) begin
      if (!active || address != int'(velvetleaf_tb.defect_address) || bit_index != velvetleaf_tb.defect_bit)
        $display("DEFECT_SITE ram %0d address %0d bit %0d words %0d at %0t", SRAM_1P_behavioral_bm_bist.u_defect.ram,
                 int'(velvetleaf_tb.defect_address), velvetleaf_tb.defect_bit, 1 << ADDRESS_BITS, $time);
      active = 1;
      address = int'(velvetleaf_tb.defect_address);
      bit_index = velvetleaf_tb.defect_bit;
    end else begin
      active = 0;
    end
  end

endmodule

bind SRAM_1P_behavioral_bm_bist bist_defect_sites #(.ADDRESS_BITS(P_ADDR_WIDTH)) u_defect_sites (.clock(CLK_MUX));

// ============================================================================
// rhe_bist_cmp.sv : MBIST compare beside one macro
// ============================================================================
// The March C- backgrounds are all-0, all-1 and, in the bitmap macro's mask
// elements, 1 on odd and 0 on even bits, so the expected word is given by
// two bits that the controller broadcasts. The word read is compared here,
// next to the macro, and one mismatch bit goes back to the controller in
// place of the whole word. The controller counts the bit only in the cycle
// after a read of this macro, so the register is not qualified here.

module rhe_bist_cmp #(
  parameter int BITS = 256
) (
  input  logic            clk,
  input  logic            expect_even,
  input  logic            expect_odd,
  input  logic [BITS-1:0] rdata,
  output logic            miss
);

  logic [BITS-1:0] expected;
  logic            differ;

  always_comb begin
    for (int i = 0; i < BITS; i++) begin
      expected[i] = i[0] ? expect_odd : expect_even;
    end
    differ = |(rdata ^ expected);
  end

  always_ff @(posedge clk) begin
    miss <= differ;
  end

endmodule

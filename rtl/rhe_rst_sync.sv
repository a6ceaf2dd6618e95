// ============================================================================
// rhe_rst_sync.sv : reset synchroniser giving a synchronous reset
// ============================================================================

module rhe_rst_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst,
  output logic rst_next
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= arst_n;
    stage2 <= stage1;
  end

  // tester drives the reset directly in test mode
  assign rst = test_mode ? !arst_n : !stage2;

  // one cycle ahead of rst, so port readies fall and rise with it
  assign rst_next = test_mode ? !arst_n : !stage1;

endmodule

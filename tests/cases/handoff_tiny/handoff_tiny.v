// ============================================================================
// handoff_tiny.v : two-register block for the hand-off check tests
// ============================================================================

module handoff_tiny (clk, din, dout);
  input clk;
  input [1:0] din;
  output [1:0] dout;

  wire clk_leaf;
  wire din0_n;
  wire din1_b;
  wire q0_n;
  wire q1_n;

  BUFx4_ASAP7_75t_L clk_root (.A(clk), .Y(clk_leaf));
  INVx1_ASAP7_75t_L din0_inv (.A(din[0]), .Y(din0_n));
  BUFx2_ASAP7_75t_L din1_buf (.A(din[1]), .Y(din1_b));
  DFFHQNx1_ASAP7_75t_L reg0 (.CLK(clk_leaf), .D(din0_n), .QN(q0_n));
  DFFHQNx1_ASAP7_75t_L reg1 (.CLK(clk_leaf), .D(din1_b), .QN(q1_n));
  INVx2_ASAP7_75t_L dout0_inv (.A(q0_n), .Y(dout[0]));
  INVx2_ASAP7_75t_L dout1_inv (.A(q1_n), .Y(dout[1]));
endmodule

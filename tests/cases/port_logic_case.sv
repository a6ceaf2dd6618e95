// ============================================================================
// port_logic_case.sv : test design for scripts/port_logic.py
// ============================================================================

// a_valid meets its register through an AND with the registered ready, as
// a valid input may; a_data meets its registers directly; b_data passes an
// adder before its register, which the check must report.
module port_logic_case (
  input  logic       clk,
  input  logic       a_valid,
  input  logic [3:0] a_data,
  input  logic [3:0] b_data,
  output logic       a_ready,
  output logic [3:0] a_out,
  output logic [3:0] b_out
);

  logic       a_taken;
  logic [3:0] a_held;

  always_ff @(posedge clk) begin
    a_ready <= ~a_taken;
    a_taken <= a_valid && a_ready;
    a_held  <= a_data;
    a_out   <= a_held;
    b_out   <= b_data + 4'd1;
  end

endmodule

// ============================================================================
// fakeram7_256x32.v : behavioural model of the 256x32 single-port macro
// ============================================================================
// A write replaces the word; the kit's own model ORs it into the old word.
// The read word appears after the clock edge and holds while the macro is
// idle. +sram_fault=fakeram7_256x32 sticks bit 0 of word 5 at 1 in every instance.

module fakeram7_256x32 (
  output reg [31:0] rd_out,
  input      [7:0] addr_in,
  input             we_in,
  input      [31:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [31:0] mem [0:255];
  reg         fault;
  reg [255:0] fault_name;

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name))
      fault = (fault_name == "fakeram7_256x32");
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in | {{31{1'b0}}, fault && addr_in == 5};
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule

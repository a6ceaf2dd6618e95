// ============================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 1R1W bit-mask macro
// ============================================================================
// The kit's model has the single-port pins of a fakeram; this one has the
// Liberty and LEF pins. A read of a word written in the same cycle returns
// the old word. +sram_fault=fakeregfile_64x64 sticks bit 0 of word 5 at 1.

module fakeregfile_64x64 (
  output reg [63:0] rdata_out,
  input      [5:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [5:0]  waddr_in,
  input             wen_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             wclk
);

  reg [63:0]  mem [0:63];
  reg         fault;
  reg [255:0] fault_name;

  initial begin
    fault = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name))
      fault = (fault_name == "fakeregfile_64x64");
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) | {63'b0, fault && waddr_in == 5};
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule

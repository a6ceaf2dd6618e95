// ============================================================================
// fakeregfile_64x64.v : behavioural model of the 64x64 1R1W bit-mask macro
// ============================================================================
// The kit's model has the single-port pins of a fakeram; this one has the
// Liberty and LEF pins. A read of a word written in the same cycle returns
// the old word. +sram_fault=fakeregfile_64x64 sticks bit 0 of one word at 1:
// word 5, or the word that +sram_fault_word names. +sram_couple=fakeregfile_64x64
// makes each write of word C + 1 also write word C (C is 100, or
// +sram_couple_word; both words wrap at the macro size).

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
  reg         couple;
  reg [255:0] fault_name;
  reg [255:0] couple_name;
  integer     fault_word;
  integer     couple_word;
  integer     couple_aggressor;

  initial begin
    fault  = 1'b0;
    couple = 1'b0;
    if ($value$plusargs("sram_fault=%s", fault_name))
      fault = (fault_name == "fakeregfile_64x64");
    if ($value$plusargs("sram_couple=%s", couple_name))
      couple = (couple_name == "fakeregfile_64x64");
    if (!$value$plusargs("sram_fault_word=%d", fault_word))
      fault_word = 5;
    if (!$value$plusargs("sram_couple_word=%d", couple_word))
      couple_word = 100;
    couple_aggressor = couple_word + 1;
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) | {63'b0, fault && waddr_in == fault_word[5:0]};
    if (wen_in && couple && waddr_in == couple_aggressor[5:0])
      mem[couple_word[5:0]] <= (mem[couple_word[5:0]] & ~wmask_in) | (wdata_in & wmask_in);
  end

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule

// ============================================================================
// fakeram7_256x32.v : behavioural model of the 256x32 single-port macro
// ============================================================================
// A write replaces the word; the kit's own model ORs it into the old word.
// The read word appears after the clock edge and holds while the macro is
// idle. +sram_fault=fakeram7_256x32 sticks bit 0 of one word at 1 in every
// instance: word 5, or the word that +sram_fault_word names.
// +sram_couple=fakeram7_256x32 makes each write of word C + 1 also write word C
// (C is 100, or +sram_couple_word; both words wrap at the macro size), a
// coupling fault that only a descending March element finds.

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
      fault = (fault_name == "fakeram7_256x32");
    if ($value$plusargs("sram_couple=%s", couple_name))
      couple = (couple_name == "fakeram7_256x32");
    if (!$value$plusargs("sram_fault_word=%d", fault_word))
      fault_word = 5;
    if (!$value$plusargs("sram_couple_word=%d", couple_word))
      couple_word = 100;
    couple_aggressor = couple_word + 1;
  end

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in | {{31{1'b0}}, fault && addr_in == fault_word[7:0]};
    if (ce_in && we_in && couple && addr_in == couple_aggressor[7:0])
      mem[couple_word[7:0]] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule

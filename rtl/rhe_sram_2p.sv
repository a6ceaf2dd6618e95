// ============================================================================
// rhe_sram_2p.sv : 64x64 bit-mask register file with its BIST multiplexer and compare
// ============================================================================

module rhe_sram_2p (
  input  logic        clk,
  input  logic        bist_en,

  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,

  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [5:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  input  logic [63:0] bist_wmask,
  input  logic        bist_expect_even,
  input  logic        bist_expect_odd,
  output logic        bist_miss,

  output logic [63:0] rdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;

  assign macro_ren   = bist_en ? (bist_ce && !bist_we) : ren;
  assign macro_raddr = bist_en ? bist_addr             : raddr;
  assign macro_wen   = bist_en ? (bist_ce && bist_we)  : wen;
  assign macro_waddr = bist_en ? bist_addr             : waddr;
  assign macro_wdata = bist_en ? bist_wdata            : wdata;
  assign macro_wmask = bist_en ? bist_wmask            : wmask;

  // read and write clocks are both the core clock
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  rhe_bist_cmp #(
    .BITS (64)
  ) u_bist_cmp (
    .clk         (clk),
    .expect_even (bist_expect_even),
    .expect_odd  (bist_expect_odd),
    .rdata       (rdata),
    .miss        (bist_miss)
  );

endmodule

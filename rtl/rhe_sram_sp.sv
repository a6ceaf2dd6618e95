// ============================================================================
// rhe_sram_sp.sv : single-port macro with its BIST multiplexer and compare
// ============================================================================

module rhe_sram_sp #(
  parameter int WORDS = 64,
  parameter int BITS  = 256,
  localparam int ABITS = $clog2(WORDS)
) (
  input  logic             clk,
  input  logic             bist_en,

  input  logic             ce,
  input  logic             we,
  input  logic [ABITS-1:0] addr,
  input  logic [BITS-1:0]  wdata,

  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [ABITS-1:0] bist_addr,
  input  logic [BITS-1:0]  bist_wdata,
  input  logic             bist_expect_even,
  input  logic             bist_expect_odd,
  output logic             bist_miss,

  output logic [BITS-1:0]  rdata
);

  logic             macro_ce;
  logic             macro_we;
  logic [ABITS-1:0] macro_addr;
  logic [BITS-1:0]  macro_wdata;

  assign macro_ce    = bist_en ? bist_ce    : ce;
  assign macro_we    = bist_en ? bist_we    : we;
  assign macro_addr  = bist_en ? bist_addr  : addr;
  assign macro_wdata = bist_en ? bist_wdata : wdata;

  if (WORDS == 256 && BITS == 128) begin : g_256x128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_256x32
    fakeram7_256x32 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 64 && BITS == 28) begin : g_64x28
    fakeram7_64x28 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end else if (WORDS == 64 && BITS == 256) begin : g_64x256
    fakeram7_64x256 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (macro_we),
      .addr_in (macro_addr),
      .wd_in   (macro_wdata),
      .rd_out  (rdata)
    );
  end

  rhe_bist_cmp #(
    .BITS (BITS)
  ) u_bist_cmp (
    .clk         (clk),
    .expect_even (bist_expect_even),
    .expect_odd  (bist_expect_odd),
    .rdata       (rdata),
    .miss        (bist_miss)
  );

endmodule

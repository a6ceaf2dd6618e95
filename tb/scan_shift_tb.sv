// ============================================================================
// scan_shift_tb.sv : gate-level shift test of every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // chain_length, chain_inverts, chain_clock and the pattern length
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;

  // The tester drives inputs at the start of a cycle, strobes the outputs
  // at 40% and raises both clocks at 50%.
  localparam real STROBE_NS = 0.4 * PERIOD_NS;
  localparam real RISE_NS   = 0.5 * PERIOD_NS;

  function automatic int longest_chain();
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + EXTRA_BITS;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic       clk       = 1'b0;
  logic       pclk      = 1'b0;
  logic       rst_n     = 1'b1;
  logic       presetn   = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en   = 1'b1;
  logic [7:0] scan_in   = '0;
  wire  [7:0] scan_out;

  // the other ports, held at 0, and the instance
  `include "scan_shift_dut.svh"

  // ==========================================================================
  // Pattern and results
  // ==========================================================================

  logic [31:0] lfsr     [CHAIN_COUNT];
  logic        sent     [CHAIN_COUNT][SHIFT_CYCLES];
  int          compared [CHAIN_COUNT];
  int          failures [CHAIN_COUNT];
  int          first    [CHAIN_COUNT];
  logic        first_expected [CHAIN_COUNT];
  logic        first_seen     [CHAIN_COUNT];

  // Galois LFSR, polynomial x^32 + x^22 + x^2 + x + 1
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  initial begin
    int   total_failures;
    logic expected;

    if (CHAIN_COUNT != $bits(scan_in))
      $fatal(1, "chain list has %0d chains, the design has %0d scan inputs", CHAIN_COUNT, $bits(scan_in));

    $display("scan shift: %0d chains, %0d shift cycles at %0.1f ns on clk and pclk",
             CHAIN_COUNT, SHIFT_CYCLES, PERIOD_NS);
    $display("scan shift: test_mode=%b scan_en=%b rst_n=%b presetn=%b, other inputs 0",
             test_mode, scan_en, rst_n, presetn);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      lfsr[chain]     = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      compared[chain] = 0;
      failures[chain] = 0;
      first[chain]    = -1;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin

      // drive
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        lfsr[chain]        = lfsr_next(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain]     = lfsr[chain][0];
      end

      // strobe: the bit sent CHAIN_LENGTH cycles ago
      #(STROBE_NS);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= chain_length(chain)) begin
          expected = sent[chain][cycle - chain_length(chain)] ^ (chain_inverts(chain) % 2 == 1);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            failures[chain]++;
            if (first[chain] < 0) begin
              first[chain]          = cycle - chain_length(chain);
              first_expected[chain] = expected;
              first_seen[chain]     = scan_out[chain];
            end
          end
        end
      end

      // clock
      #(RISE_NS - STROBE_NS);
      clk  = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS - RISE_NS);
      clk  = 1'b0;
      pclk = 1'b0;
    end

    // ========================================================================
    // Report
    // ========================================================================

    total_failures = 0;
    $display("chain  clock  length  inverts  compared  mismatches  first mismatch");
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      total_failures += failures[chain];
      if (first[chain] < 0)
        $display("%5d  %5s  %6d  %7d  %8d  %10d  none", chain, chain_clock(chain), chain_length(chain),
                 chain_inverts(chain), compared[chain], failures[chain]);
      else
        $display("%5d  %5s  %6d  %7d  %8d  %10d  bit %0d (expected %b, saw %b)", chain, chain_clock(chain),
                 chain_length(chain), chain_inverts(chain), compared[chain], failures[chain], first[chain],
                 first_expected[chain], first_seen[chain]);
      if (compared[chain] == 0)
        total_failures++;
    end

    if (total_failures == 0) begin
      $display("SCAN PASS");
      $finish;
    end
    $display("SCAN FAIL");
    $fatal(1, "%0d mismatches", total_failures);
  end

endmodule

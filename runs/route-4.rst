.. ==========================================================================
.. route-4.rst : pass 3, MBIST compare beside the macros, routed to GDS
.. ==========================================================================

=====================================================
Route run 4: pass 3, from synthesis to a routed GDS
=====================================================

1. What changed
===============

Pass 3 rebuilt the block from synthesis after the RTL change that run
route-3 called for: each macro's wrapper now compares the word it reads
with the expected background and returns one mismatch bit
(``rtl/rhe_bist_cmp.sv``, commit ``109c143``), so the 2,592 read-bus bits
from the macros to the MBIST controller are gone. The floorplan keeps the
outline of the RTL freeze (602 rows, 4,880 sites); the derivation on the new
netlist gives a core of 260.928 x 162.270 um, and the netlist fills 49.9% of
the frozen core. The corrected grid of ``runs/grid-1.rst`` is placed and
routed here for the first time.

Synthesis to global route ran the scripts of ``109c143`` on 6 threads,
detailed routing and both ECO rounds on 12 threads. The first ECO round
ran ``flow/eco.tcl`` of ``c58a11d`` (its log was overwritten by an
interrupted rerun; the figures below were read from it before that), the
second that of ``c1e1dd0``, which adds slew repair, input buffers and the
clock-leaf step; a rebuild from ``c1e1dd0`` runs both rounds with those.

2. Stages
=========

.. table:: Pass-3 stages (slow corner SS, fast FF; estimates before routing)

   ==============  ========  ===========  ==========  ===========================================
   Stage           Cells     SS WNS (ps)  Hold (ps)   Notes
   ==============  ========  ===========  ==========  ===========================================
   synthesis       52,120    --           --          12,225 flip-flops (12,476 at freeze)
   placement       56,201    +55.6        not run     SLVT 0
   clock tree      74,438    +13.3        -25.5 FF    15,927 hold buffers; port-path register
                                                      +63.2 ps SS (limit 50)
   global route    75,124    +14.6        +5.6 FF     0 overflow after 5 rounds; -0.3 ps before
                                                      repair; stage 17 minutes
   detailed route  75,124    -86.5        -19.6 FF    31 rounds, 44.5 minutes; 4 shorts left
   ECO round 1     76,575    -1.0         -12.2 FF    19 resized, 1 cloned, 1,449 hold buffers;
                                                      2 shorts left
   ==============  ========  ===========  ==========  ===========================================

The congestion picture of the clock-tree database (``runs/congestion-3.png``,
``make congestion-map CONG_ODB=build/flow/cts.odb``) has 181 gcells of the
open layers over 90%, against 1,342 in pass 2 (``runs/congestion-2.png``);
the hot spot at the foot of the south channel of bits 511:256 is gone.

Detailed routing read 34,947, 8,947, 7,691, 825, 391, 235, 204, 153, 119
and 82 violations after its first ten rounds and 4 after round 30, where
``ROUTE_END_ITER=30`` ended it (pass 2: 68,149 after the first round and
26,112 after the sixth). ``ROUTE_ACCEPT_VIOLATIONS=1`` let the flow go on,
so that the whole sign-off run could see a routed layout.

The routed timing read -86.5 ps at SS on one path: ``alloc_new[2]`` drives
26.4 fF from its flip-flop's QN at 334.8 ps of slew on the way to
``cam_search_hit``. The ECO round resized 19 cells and cloned one (+0.3 ps
on its own estimate, -1.0 ps once routed and extracted), and added 1,449
hold buffers.

3. ECO round 1
==============

* Port-path registers: the routed clock put 1635 port-path registers
  within +58.3 ps of the mean at SS (limit 50), the five late leaves all
  under ``clkbuf_4_13__f_clk_regs``, which drives eleven leaves over about
  110 um. A copy of that buffer at its place took the five late leaves
  (``flow/port_registers.tcl``); after the round the farthest register read
  +48.9 ps at SS and +48.0 ps at FF.
* The first try stopped in detailed routing with DRT-1231 (no access point
  for ``u_lock.entry_bucket[219]/SE``, on a net no edit had touched); the
  round now routes the nets of the cells beside each changed cell as well
  (7,818 cells, 12,076 nets), and then ran through.
* Its detailed route went from 33,892 violations to 2, both shorts on M3
  at the west edge of ``u_copy.g_bank[1].u_high`` (section 4).

4. The two shorts
=================

Both are read-data nets of ``u_copy.g_bank[1].u_high`` (``rdata[61]`` to
VSS at 207.765, 4.320 um and ``rdata[67]`` to VDD at 208.089, 5.130 um),
on M3. A VDD strap on M5 runs at x = 207.99 to 208.30 um, 3.8 um west of
the macro's pin edge (x = 212.058 um), and the M2-to-M5 via stack at each
rail crossing, one every 0.54 um, puts an M3 and an M4 pad across the
escape routes of the macro's pins. The router did not clear them in 30
rounds, nor the ECO route. The cure is in the grid: no M5 strap with via
stacks within the first microns in front of a macro's pin edge; it needs
the grid, placement and routing again, and is open.

5. Picture
==========

``runs/route-4.png`` (``make layout-picture OUT=runs/route-4.png`` on the
first ECO round's GDS) shows the metal and via layers above the cells: the
eleven macros with the M8 and M9 grid over them, and the signal routing in
the channels and the logic bands.

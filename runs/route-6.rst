.. ==========================================================================
.. route-6.rst : pass 5, synthesis to GDS with the clock edits before routing
.. ==========================================================================

=========================================================
Route run 6: pass 5, from synthesis to a routed GDS
=========================================================

1. What changed
===============

Pass 5 rebuilt the block from synthesis on a new machine, with three
changes to the flow that sign-off run 4 (``runs/signoff-3.rst``) called
for; the RTL is that of pass 4.

* ``flow/pdn.tcl`` adds the own M7 pairs over the macros with own M6 pairs
  (``add_macro_m7_pairs`` of ``flow/supply_eco.tcl``) when it builds the
  grid, so that they stand before the signal routing: three pairs each over
  the tag macro and the bitmap macro, joined by 7 and 10 vias to their own
  M6 straps; the frame macro already had 1.632 um of VDD M7 and got none.
* ``flow/groute.tcl`` makes the port-path driver split and the clock leaf
  moves before its global route, on placement parasitics, so that the
  global route, the repair on its parasitics and the detailed route see
  the clock as it will be. Two tries of placing them after the global route
  stopped: ``repair_design`` refused to start after database edits inside
  the incremental route (EST-0104), and ``insert_buffer`` crashed in the
  detailed placer (``Opendp::pointOffMacro``), so the input buffers stay
  in the ECO round.
* A hold round at the fast corner alone (``flow/eco_hold.tcl``), after
  the ECO round, for the input-port hold misses that sign-off run 5 found
  (section 4).

All stages ran on 12 threads. Synthesis to the clock tree ran the scripts
of commit ``6dfda8b``; the global-route stage those of ``bd6befb``, its
fourth try (the three before it stopped as said above); detailed route
and the ECO round ran ``flow/route.tcl`` and ``flow/eco.tcl`` as they
stand since pass 4 (a later commit moved four of the ECO round's
procedures, unchanged, into ``flow/eco_nets.tcl``); the hold round ran
``flow/eco_hold.tcl`` as first committed.

2. Stages
=========

.. table:: Pass-5 stages (flow estimates; SS and FF corners)

   ==============  ========  ===========  ==============  ===========================================
   Stage           Cells     SS WNS (ps)  Hold (ps)       Notes
   ==============  ========  ===========  ==============  ===========================================
   synthesis       52,131    --           --              the flow's Yosys run
   placement       56,243    --           not run         SLVT 0
   clock tree      73,353    +5.6         +3.8 SS,        14,772 hold buffers; port-path register
                                          -33.6 FF        +66.8 ps SS (limit 50)
   global route    73,961    +8.0         +6.3 SS,        0 overflow; 604 hold buffers; 2 tree
                                          +5.8 FF         buffers split, 47 leaf buffers moved
   detailed route  73,961    -39.5        -25.1 SS,       17 rounds, 34 minutes 28 s; 0 violations
                                          -20.8 FF
   ECO round       74,989    +1.5         +7.4 SS,        1,038 cells new, resized or moved;
                                          +3.3 FF         10,479 nets routed again; 0 violations
   ==============  ========  ===========  ==============  ===========================================

Clock edits before the global route (``build/flow/logs/groute.log``):
the leaves of ``clkbuf_4_12__f_clk_regs`` and ``clkbuf_4_13__f_clk_regs``
with late port-path registers (worst +144.7 ps on the estimate there) went
onto copies of those buffers, and 47 leaf buffers with register clock pins
over 55 ps at SS (421 pins) moved to the middle of their registers, most
of them leaves of ``u_trk.g_slot[*].frame`` that the tree builder had left
40 to 65 um away, beside their clock gates. That estimate takes the
platform's wire RC for clock nets, not the M5 figure with which
``flow/cts.tcl`` builds the tree, and so reads long leaf wires
pessimistically: an earlier try of the stage, on global-route parasitics,
read 6 pins over 55 ps on one buffer. The buffers it moved are the kind
that the extracted pass-3 routing called for (38 in the pass-4 ECO round).

Detailed routing read 46,336, 14,195, 12,955, 1,262, 242 and 74
violations after its first six rounds and none after round 17. The routed
clock put every port-path register within -31.3 and +24.8 ps of the mean
(SS and FF), with a register spread of 91.1 ps at SS.

3. ECO round
============

The round found nothing to do on the clock: no port-path register more
than 40 ps after the mean, no register clock pin over 55 ps at SS, and on
the grid no macro without its own M7 pairs and no router marker, so no
supply via was taken out. It buffered 24 input ports, inserted 8 buffers
for slew, resized 12 cells for setup (11 of them to another threshold
voltage) and inserted 996 hold buffers on 815 endpoints with less than the
6 ps margin; 1,038 cells were new, resized or moved, and their nets with
those of 5,597 cells beside them were routed again. Its detailed route
read 28,493, 3,456, 2,353, 281 and 85 violations after its first five
rounds and none after the eleventh, in 20 minutes 32 s.

4. Hold round at the fast corner
================================

Sign-off run 5 on the ECO round (``runs/signoff-4.rst``) passed every group
but slack: 25 input-port paths missed hold at FF by up to 4.2 ps
(``dram_rd_data_data[49]`` to ``cbeat_data[49]``), where the ECO round had
read +3.3 ps. The port budgets count from the register nearest the mean
clock arrival (``at_mean_arrival``): sign-off, which times one corner at a
time, chose a different register at each corner (``copy_req_new[27]`` at
FF), while the flow's session with both corners loaded chose one register
for both. Loaded with the fast corner alone, the same database read
-3.2 ps on 18 endpoints.

``flow/eco_hold.tcl`` loads the fast corner alone, repairs hold with the
6 ps margin and routes the changed nets again as the ECO round does.
Its first try (run hold-5a) inserted 35 hold buffers on the 244
endpoints below the margin; with the cells that detailed placement moved,
219 cells were new or moved. Its detailed route stopped once with
DRT-1231 (``bwr_data[62]``'s SE pin, beside the edits), and the second
attempt, with that cell's nets routed again too (2,260 nets), read 9,279,
2,122 and 1,532 violations after its first three rounds, one from round
22 to round 30 and none after round 31. Extracted, hold at FF read
-6.4 ps on 46 endpoints, worse than the -3.2 ps on 18 it began with: the
worst path, ``cwr_data[219]`` to ``dram_wr_data[219]``, is a register
path with 78 ps between its launch clock (173.8 ps) and its capture clock
(252.2 ps). The round had also routed the clock nets of the cells beside
its edits again, which can change the arrival at every register on them;
that was the first guess. The second try (run hold-5b) left those clock
nets as they were: the same 35 hold buffers, 2,152 nets routed again
(with ``bwr_data[62]``'s cell given from the start), 8,623 violations
after the first round and none after round 33, in about 70 minutes. It
read -5.8 ps on 38 endpoints at FF, the worst from
``u_dram.wr_skid_data[242]`` to ``dram_wr_data[242]`` (launch clock
185.3 ps, capture 251.4 ps), with ``cwr_data[149]`` to
``dram_wr_data[149]`` next. So the clock nets were not the cause: both
tries leave new misses on the register paths into ``dram_wr_data[*]``,
which the round's repair did not touch, and why is not found. The chain
ends with the ECO round (``ECO_LAST=eco``), and neither try's database
went to sign-off; their databases and logs are not kept in the
repository.

5. Pictures
===========

``runs/route-6.png`` (``make layout-picture OUT=runs/route-6.png``) shows
the metal and via layers above the cells of the pass-5 GDS (ECO round),
and ``runs/congestion-4.png`` (``make congestion-map
CONG_ODB=build/flow/groute.odb``) the global router's usage on the
pass-5 global-route database: 301 gcells of the open layers over 90%,
none over 100%.

.. ==========================================================================
.. route-1.rst : first routing run of sharda_rhe, congestion and clock layers
.. ==========================================================================

==========================================
Route run 1: global route and clock layers
==========================================

The run
=======

``make route`` ran ``flow/route.tcl`` on ``build/flow/cts.odb``: 73,648
cells, 11 macros, 55.5% of the core, after the clock trees and repair of
``flow/cts.tcl``. The stage routes signals on M2 to M7, checks antennas,
routes in detail with 8 threads and extracts parasitics with the platform's
rules for timing at SS and FF.

Cause and fix: global route
===========================

With the platform's layer adjustment of 0.25 (a quarter of every layer kept
back), global routing did not converge. A separate run of two congestion
rounds left 21,571 overflows, 13,568 of them on M4 and 5,442 on M6. They sit
in single gcells, one or two tracks over, beside the macros' M4 pin columns
and along the MBIST read buses (``bist_rdata_*``) that leave every macro
output. The full run was stopped after 14 of its 100 rounds, each round
slower than the one before (45 s by then).

With an adjustment of 0.10, a trial of ten rounds left 38 overflows, and the
stage's own run reached none after 16 rounds, in 7 minutes. The demand is
30% of the derated resources; the table below gives each layer.

::

  [INFO GRT-0096] Final congestion report:
  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              928679        311749           33.57%             0 /  0 /  0
  M3             1260640        520682           41.30%             0 /  0 /  0
  M4              930990        269996           29.00%             0 /  0 /  0
  M5             1068903        283841           26.55%             0 /  0 /  0
  M6             1015044        260654           25.68%             0 /  0 /  0
  M7              644201         93634           14.53%             0 /  0 /  0
  Total          5848457       1740556           29.76%             0 /  0 /  0

Cause and fix: clock layers
===========================

The first complete global route let clock nets use M2 and M3, as the signal
layers do. The tree was built for M5 (19 ohm/um); M2 and M3 have 46 and
36 ohm/um. Timing at global route read -450.2 ps of setup slack at SS. The
stage now routes clock nets on M4 to M7, as the platform does
(``MIN_CLK_ROUTING_LAYER = M4``), which gave -413.5 ps.

The same database with a global route of no congestion rounds reads -22.0 ps
at SS (TNS -32.9 ps), so the rest of the loss comes from the congestion
rounds. A rerun of the full global route in a separate session reproduced
-413.5 ps and showed where: the rounds lengthen wires, and weak drivers then
switch slowly. On the worst path (``u_bkt.match[6]`` to the enable of the
clock gate ``u_bkt.g_line[4].u_icg``) the flop's QN has a slew of 278.8 ps
on 28.5 fF, an AO21x1 412.5 ps on 31.6 fF, and the clock gate
``u_bkt.u_match_icg`` (ICGx1) takes 149.1 ps to its branch's first buffer.

::

  4   77.3   64.3   56.6  255.2 ^ clkbuf_leaf_72_clk/Y (BUFx12_ASAP7_75t_L)
  1    1.4   27.2  149.1  404.3 ^ u_bkt.u_match_icg.u_cell/GCLK (ICGx1_ASAP7_75t_L)
 11   28.5  278.8  168.6  664.8 v u_bkt.match[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
  1   31.6  412.5  204.1 1517.4 ^ _74693_/Y (AO21x1_ASAP7_75t_L)

The stage had no repair between global and detailed routing. It now has one,
on global-route parasitics (design rules, setup, then hold with the 6 ps
margin used after the tree), with the changed nets routed again
incrementally, ahead of the antenna check.

.. table:: Before and after

   ==============================  =======================  =======================
   Figure                          Before                   After
   ==============================  =======================  =======================
   layer adjustment                0.25                     0.10
   overflow                        21,571 after 2 rounds    0 after 16 rounds
   clock layers                    M2 to M7                 M4 to M7
   SS WNS at global route          -450.2 ps                -413.5 ps
   SS TNS at global route          -60,026.1 ps             -60,313.2 ps
   SS hold at global route         -135.3 ps                -98.1 ps
   FF WNS at global route          56.9 ps                  131.9 ps
   FF hold at global route         -160.9 ps                -105.2 ps
   antenna violations              0                        0
   ==============================  =======================  =======================

The ASAP7 technology LEF has no antenna rules, so ``check_antennas`` finds
nothing and ``repair_antennas`` has nothing to do.

Detailed route
==============

The detailed route of this run started from the global route without that
repair. After its first optimisation rounds it still had 58,011, 20,375 and
19,136 violations (rounds 0, 1 and 2, about 12, 15 and 10 minutes each with
8 threads), so it is the guide of the earlier global route and not the
repaired one that is being routed. Its result is not part of this record.

Picture
=======

``runs/route-1.png`` shows ``build/flow/cts.odb``, the database this run
started from, streamed by KLayout with the platform's layer properties: the
placed cells, the eleven macros, the supply grid and the reserved M7 strips.
The signal wires are not in it, since the detailed route did not finish
within this run.

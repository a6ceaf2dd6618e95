.. ==========================================================================
.. route-13.rst : rebuild 9, the third attempt on the data slew limit
.. ==========================================================================

=========================================================
Rebuild 9: a second ECO round for the nets over the limit
=========================================================

1. What was run
===============

``make signoff THREADS=12`` in a fresh clone of commit ``9f92a6a`` with an
empty build folder, from 07:26 UTC. Nothing was carried over from an
earlier build. The runs are place-9i, cts-9i, groute-9i, route-9i, eco-9i,
eco2-9i and vt-9i, and sign-off run 10. The figures below are read from
the stage logs and reports in ``build/flow/`` of that clone
(``logs/*.log``, ``*_clock.rpt``, ``*_paths.rpt``) and, for sign-off, from
``build/signoff/sharda_rhe/report.json``.

The clone was moved to commit ``78fe2b2`` at 08:37 UTC (its reflog),
while the first ECO round's first try ran on the script of ``9f92a6a``;
that commit adds ``flow/slow_nets.tcl`` and the call that the second
round makes to it. The first try stopped with DRT-1231 at 08:39, and
``flow/eco_round.sh`` started the second try, whose database the build
kept, on the script of ``78fe2b2``. The new call is made only by a round
that reads another round's database; in the first round the new commit
only defines the procedures, so the first round ran the same code in
both tries. No stage before the first round reads a changed file. The
second round and every stage after it ran ``78fe2b2``.

2. The cause, and the attempt
=============================

Sign-off run 9 (rebuild 8, ``runs/route-12.rst`` section 5) failed the
electrical check on 53 pins over the SDC's 250 ps at SS. This is the
third attempt on that miss; rebuild 6 (sign-off run 8) missed on 32 pins
for other causes, since fixed. Two nets carried the pins.

* ``net10398``: the first ECO round's setup repair took the buffer
  ``place10397`` out (its first move, ``UnbufferMove``) and hung its 12
  loads on the net before it, which went from 13 loads to 25 and 186.7 um
  of route. ``flow/eco.tcl`` now runs ``repair_timing -setup`` with
  ``-skip_buffer_removal``.
* ``net21782``: the first round's ``repair_design`` hung the 53
  test-enable pins of ``u_trk``'s frame gates on one BUFx24 long-wire
  buffer (``wire21782``). A probe of rebuild 8's swap-stage database read
  the farthest pin at 133 ps on the placement estimate and 366 ps on the
  extraction. Routed, the net was 249.5 um long, 74.5 um on M2 and
  130.1 um on M3, with 14.2 kOhm and 44.6 fF in the SPEF; the estimate
  gave 40.7 fF and, at the platform's 32.3 Ohm/um for signal wires,
  about 7.6 kOhm. Over the whole SPEF the extraction gives 42.4 Ohm per um
  of routed wire (32.1 MOhm over 757,855 um).

The estimate cannot be trusted on such nets, so the second round judges
them on the first round's extraction. Three tries of a second round on
rebuild 8's first-round database (``eco.odb``, ``eco.spef``), each routed
and extracted, with the swap stage's electrical probe on the result:

.. table:: Second-round tries on rebuild 8's first-round database

   ========================================  =================  ================================
   Second round                              Pins over 250 ps   Worst
   ========================================  =================  ================================
   none (sign-off run 9, after the swaps)    53 at SS           366.3 ps at FF, u_trk SE pins
   repair_design alone                       38                 379.0 ps, u_trk SE pins
   nets over the limit split, then repair    16                 349.5 ps, ``_79041_/C1``
   nets over the target split, then repair   0                  --
   ========================================  =================  ================================

``repair_design`` alone judged ``net21782`` short again and added one
buffer. With the nets over the 250 ps limit split, ``repair_design`` took
``net12727`` (17 loads, 123.4 um routed, 238.5 ps on the extraction,
within the limit but over its 225 ps target), left 15 of its loads on
one new buffer, and the extraction read 349.5 ps. With every net of 8 or
more loads over the 225 ps target split first (``net9877``,
``net10398``, ``net12727`` and ``net21782``, two groups each), no pin was
over the limit; that round's extraction read setup -27.7 ps at SS and
hold +7.1 ps at FF, before the swap stage.

``flow/slow_nets.tcl`` cuts the loads of each such net into groups of
nearly equal count by position (recursive bisection across the longer
side) and puts a BUFx8 at each group's centre, fed from the net's driver.
The number of groups k follows from the extracted slews: a group over a
k-th of the area has about 1/sqrt(k) of the path resistance and 1/k of
the capacitance, so its wire slew falls as k^-1.5, and k is the least
integer, at least 2, that brings the worst load's wire slew (its slew
less the driver pin's) under the target's. ``eco2`` is now the default
last round (``ECO_LAST`` in ``flow/backend.mk``); it copies the first
round through when it finds no miss.

3. Placement to the second ECO round
====================================

Synthesis, the grid, scan insertion, placement, the tree stage, global
route and detailed route gave rebuild 8's figures (``runs/route-12.rst``
section 5): 57,164 instances after placement, +51.9 ps of setup at SS; after the tree stage 66,899
cells, 6,873 hold buffers, setup +4.7 ps at SS and hold +3.1 ps at FF;
after global route 67,330 cells (398 hold buffers), +6.1 ps at SS and
+5.7 ps of hold at FF, with no overflow. Layer usage at global route was
M2 30.9%, M3 35.3%, M4 22.8%, M5 15.6%, M6 16.3% and M7 7.0%
(``make congestion-map`` on its ``groute.odb``: no gcell over 100%, 523
of the open layers' gcells over 90%; its gcell table and picture are
byte for byte those of rebuild 8, ``runs/congestion-9h.png``). Detailed route read setup -74.8 ps at SS and hold -22.4 ps at SS
and -9.8 ps at FF on its extraction, with 104 pins over the slew limit.

The first ECO round (eco-9i) buffered 20 inputs and 4 outputs over
225 ps (``redir_rsp_addr[11]`` to ``[14]``, 227.2 to 263.5 ps), put 77
buffers on 51 nets for slew and capacitance, 7 buffers and 22 SLVT swaps
for setup (no buffer removed), and 298 hold buffers. Its first try
stopped with DRT-1231 at ``u_lock.g_entry[19].valid_bit``'s D pin, as on
rebuild 8, and the second try's detailed route was clean after 15 rounds
(34,324, 3,632, 2,343, 423, 184, 81, 45, 35, 34, 31, 29, 29, 2, 2 and 0
markers). It changed 1,055 cells and routed 9,662 nets again. On its
extraction it read setup -36.3 ps at SS, hold +11.5 ps at SS and +3.7 ps
at FF, 68,362 cells, and 44 pins over the slew limit.

The second round (eco2-9i) buffered one output over 225 ps
(``dram_wr_data[196]``, 228.7 ps) and split three nets by position:

.. table:: Nets split by the second round (rebuild 9, ``logs/eco2.log``)

   ============  =====  ==============  ==============  =============
   Net           Loads  Worst (ps)      Driver (ps)     Groups
   ============  =====  ==============  ==============  =============
   net12867      11     235.5           164.4           6 and 5
   net9816       100    251.2           101.5           50 and 50
   net21782      53     353.0           18.5            27 and 26
   ============  =====  ==============  ==============  =============

``net21782`` is the test-enable net of ``u_trk``'s frame gates, as on
rebuild 8. ``repair_design`` then put 3 buffers on 3 nets; the setup
repair resized 11 cells (3 up, 8 to SLVT) for 10 endpoints, and the hold
repair added 32 hold buffers. The round changed 59 cells and routed 882
nets again, clean after 7 rounds (5,401, 440, 248, 53, 13, 13 and 0
markers). On its extraction it read setup -20.1 ps at SS, hold +14.0 ps
at SS and +6.6 ps at FF, with 68,410 cells; the swap stage's electrical
probe (``report_check_types`` on that database and its SPEF) listed no
pin over the slew, capacitance or fanout limits. The marker report was
empty, so the reroute stage copied the database through.

The swap stage (vt-9i) took 29 cells to SLVT for setup, to setup +5.1 ps
at SS and hold +6.6 ps at FF, with no endpoint under the 6 ps hold margin
and no hold buffer swapped to RVT; it read a worst slew slack of +1.7 ps.
Cells by flavour: 68,343 LVT and 67 SLVT.

The clock pin slew rose on rebuild 9: sign-off read 56.3 ps at TT at
``u_trk.g_slot[59].frame[9]$_DFF_P_/CLK`` (run 9: 45.9 ps at
``u_dram.wr_skid_data[77]``). An OpenROAD probe of that pin at the
flow's slow corner read 60.3 ps on the first round's database and 60.2 ps
on the second's, against 39.4 ps on rebuild 8's swap-stage database; the
leaf net from ``clkbuf_2_3__f_u_trk.g_slot[59].frame_clk`` kept its 7
pins and its driver, with 12.2 fF of wire against 14.0 fF on rebuild 8.
The first round, whose edits differ from rebuild 8's since its setup
repair removes no buffer, routed that net again with a different route;
its cause within the router was not traced.

4. Final stage, sign-off runs 10 and 11, and the hand-off
=========================================================

The final stage, the GDS and the views followed without a stop. The views
stage wrote the abstract (9 reserved M7 strips open, 10 M7 obstructions
over 174.8 um of the 263.5 um width; ``check_lef`` passed) and both
corners' timing views. ``make scan-shift`` on the final netlist passed for
all 8 chains (1,571 to 1,907 flops on ``clk``, 57 on ``pclk``;
``runs/release-sims.txt``), and the own checks (vt, util, clock_slow,
clock_fast, tracks) passed. The build took 2 hours 47 minutes from the
start of synthesis to the end of sign-off run 10.

Sign-off run 10 (``signoff`` 1.6d, ``-j 12``, ``--record``) ended
``SIGNOFF FAIL``: 26 checks passed, and the electrical check passed 13 of
its 14 items. The item that failed was the pending row of the slew miss:
nothing failed under it any more, and sign-off asks for such a row to be
removed. Every slew item passed, with no pin over 250 ps at any corner in
either mode.

The row was removed (commit ``a3154e3``), pulled into the same clone, and
``make signoff THREADS=12`` run there again. It built no stage again (the
marker report's order-only prerequisite, ``flow/backend.mk``), ran the
scan-shift simulation (SCAN PASS, the same chains) and the own checks
(all passed), and sign-off run 11, which ended ``SIGNOFF PASS``: 27
checks passed, and lock (no lock folder beside the clone), frozen,
antenna, rebuilt, levels, faults and record were not applicable. Its
figures equal run 10's; only the RTL simulation time differs.

Figures of sign-off run 11, from ``build/signoff/sharda_rhe/report.json``:
setup +5.1 ps at SS (``u_trk.post_slot[2]`` to ``cpl_trk_data[29]``),
hold +6.6 ps at FF (``u_dram.wr_skid_data[261]`` to
``dram_wr_data[261]``) and +14.0 ps at SS in both modes; data slew worst
248.3 ps at SS (``place11701/A``) and 207.8 ps at FF; capacitance worst
9.3 fF of 23.0 at SS; the ``clk`` registers' mean arrival 394.6 ps at SS,
290.8 ps at TT and 232.8 ps at FF, port skew 32.1 ps at SS
(``u_dram.wr_skid_data[453]``), 16.7 ps at TT and 15.5 ps at FF;
clock-pin slew 56.3 ps at TT; power in the throughput run 91.28 mW;
static drop VDD 2.245% (15.7 mV) and VSS 1.875% (13.1 mV), both at the
frame macro; 0 router and DRC violations; 68,410 cells, wire length
758,206 um; 15 of 15 bench runs and 22 of 22 gate-level runs, coverage
99.75% of lines and 99.59% of branches, mutants 29 of 30 and 20 of 20.
The worst path of each mode, corner and check is in ``runs/paths/``, the
IR map in ``runs/ir-map.png`` and the layout in
``runs/route-13-overview.png``. Hold buffers of the build: 6,873 in the
tree stage, 398 at global route, 298 and 32 in the two ECO rounds, 7,601
in all.

``make handoff THREADS=4`` then ran in the same clone, without
``HANDOFF_REBUILD=0``, and built no stage again: it copied the views,
drew the IR map from run 11's ir folder and ran the hand-off checks, all
of which passed (``runs/handoff-checks-release.txt``).

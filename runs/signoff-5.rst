.. ==========================================================================
.. signoff-5.rst : whole sign-off runs 6 and 7, on the pass-7 layouts
.. ==========================================================================

=====================================================
Sign-off runs 6 and 7: the pass-7 layouts, both modes
=====================================================

1. Run 6
========

``make signoff THREADS=12`` (``signoff`` 1.6d, ``-j 12``, ``--record``)
on an uncommitted tree whose flow was that of ``runs/route-8.rst`` before
its corrections: the reroute stage wrote its router's database as it
was, and the swap stage had no slew or capacitance guard. ``signoff/pending``
was empty. The scan-shift simulation (SCAN PASS, 8 chains) and the own
checks (vt, util, clock_slow, clock_fast, tracks) passed. The run ended
``SIGNOFF FAIL``: 24 checks passed; routing, drc, lvs and electrical
failed; frozen, antenna, rebuilt, levels, faults and record were not
applicable.

Timing passed in both modes at every corner: setup +5.1 ps at SS, hold
+0.2 ps at FF (``dram_rd_data_data[168]`` to ``cbeat_data[168]``), the
flow's figures for run vt-7 to the tenth of a picosecond. Clocks passed
(16 of 16).

The failures, and what was found for each:

* routing: 13,928 corner-spacing markers on M2 to M7 and end-of-line,
  keep-out and spacing markers on M3 and M4, where the pass-6 ECO layout
  had one; the run noted that no wire had a patch, and that
  ``extract_parasitics`` drops them. The reroute stage had written its
  database after its extraction: the ECO round's database, written
  before, held 154,473 ``RECT`` patches in its DEF, the reroute's 1,468,
  and 25,533 places held a VIA12 on a VIA23 with no M2 between them.
  Comparing the vias net by net, the router itself had changed 19 nets.
* drc: the same cause; among the judged rules V1.M2.EN.2 (25,007 markers
  in the 92 windows drawn), M3.S.6 (3,066), M2.S.6 (708), V1.S.3 (13),
  M4.S.2 (2) and M2.S.2 (1).
* lvs and drc, gds/wires: 16 M2 pieces of the database missing from the
  GDS. KLayout's DEF reader warned 17 times that it joined paths with
  short first or last segments; the extracted database held every net in
  a compact style (several segments and vias to one path), where the
  router writes one segment or via to each path.
* electrical: two pins, ``_76155_/B2`` and ``_76149_/A``, at 320.7 and
  320.6 ps of slew at SS against the SDC's 320 ps, both on the net of the
  LVT buffer ``place10401``: the swaps had turned some of its loads into
  RVT, whose input capacitance is higher.

The reroute stage now writes its database before the extraction, as the
ECO round does, and the swap stage rejects a swap that lowers the worst
slew or capacitance slack below its floor (``runs/route-8.rst``).

2. Run 7
========

``make signoff THREADS=12`` (``signoff`` 1.6d, ``-j 12``, ``--record``)
with ``signoff/pending`` empty, on the flow as committed with this record:
the chain up to the pass-6 ECO round (eco-6b), the reroute stage writing
its database before the extraction, the swap stage with its slew step and
guard, then the final stage, GDS and views. The scan-shift simulation on
the final netlist passed (SCAN PASS, 8 chains, 1,755 shift cycles), and
so did the own checks (vt, util, clock_slow, clock_fast, tracks). The run
ended ``SIGNOFF PASS``: 28 checks passed; frozen, antenna, rebuilt,
levels, faults and record were not applicable. ``runs/signoff.csv`` holds
the figures it recorded.

.. table:: Sign-off run 7 against run 5

   ===========================  ============================  ============================
   Item                         Run 5 (pass 5)                Run 7 (pass 7)
   ===========================  ============================  ============================
   verdict                      SIGNOFF FAIL (slack)          SIGNOFF PASS
   open nets, shorts, rules     0, 0, 0                       0 of 77,597, 0, 0
   setup, worst at SS           +1.5 ps                       +5.1 ps (``alloc_old[26]`` to
                                                              ``cam_search_hit``)
   setup at TT, FF              --                            +183.7 ps, +250.9 ps
   hold, worst at FF            -4.2 ps, 25 endpoints         +0.2 ps (``dram_rd_data_data
                                                              [168]`` to ``cbeat_data[168]``)
   hold at SS, TT               +7.4 ps, +7.1 ps              +7.7 ps, +7.5 ps
   port-path register spread    31.7 ps at SS (limit 50)      37.2 ps at SS, 35.5 ps at TT,
                                                              34.8 ps at FF (``cbeat_data
                                                              [38]``)
   clock pin slew at TT         40.5 ps                       40.5 ps (limit 60)
   data slew, worst             within 320 ps                 311.7 ps at SS (limit 320)
   IR drop VDD                  2.36%, 16.5 mV                2.36%, 16.5 mV (frame macro)
   IR drop VSS                  2.00%, 14.0 mV                2.01%, 14.1 mV
   power (throughput run, TT)   89.0 mW                       89.1 mW
   cell area                    10,859 um2                    10,872 um2
   instances                    74,989                        75,171
   SLVT share                   15 (0.02%)                    21 of 75,171 (0.03%)
   ===========================  ============================  ============================

DRC (258 rules on 92 of 459 windows; 83,376 markers in 16 rules that
stock blocks break too are not judged), gds/wires and gds/cells (0
missing, 0 differing), lvs (metal and vias traced to the cells' pins;
the kit has no LVS deck), parasitics, gate-level simulation (22 of 22 on
the synthesised and final netlists, MBIST and its fault runs included),
equivalence (666 outputs, 12,225 registers, 1,840 macro inputs), crossings
(8 of 8), bench (15 of 15), coverage (99.75% of lines, 99.59% of
branches), mutants (29 of 30 and 20 of 20; the survivor in
``rtl/rhe_lock.sv`` stays), power, electrical, clocks, ir, sdc, exceptions,
constrained and goals passed. The timing figures are the flow's for run
vt-7 (``runs/route-8.rst``) to the tenth of a picosecond; paths that touch
the macros rest on their typical-only views.

The hold figure at FF leaves 0.2 ps: the 54 endpoints that the swap stage
could not bring to its 6 ps margin (every cell on their paths already RVT
or a flip-flop) are met, but without the margin that the flow keeps for a
top's flat timing.

3. Pictures and paths
=====================

``runs/route-8.png`` (routed layout, ``make layout-picture
OUT=runs/route-8.png``), ``runs/ir-map.png`` (``make ir-map`` on this
run's ir folder) and ``runs/paths/`` (``scripts/worst_paths.py`` on this
run's timing folder) come from run 7. ``runs/congestion-4.png`` is still
the pass-5 global route, which the pass-7 layout descends from.

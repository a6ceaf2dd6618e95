.. ==========================================================================
.. route-14.rst : rebuild 10, the clean rebuild of the final commit
.. ==========================================================================

===================================================
Rebuild 10: one command on a fresh clone of 2549b47
===================================================

1. What was run
===============

``make signoff THREADS=12`` in a fresh clone of commit ``2549b47`` with an
empty build folder and an empty ``HOME``, from 11:36 UTC on 2026-12-25.
Nothing was carried over from an earlier build, and the clone stayed on
that commit to the end (``git status`` clean, no other commit pulled).
The runs are place-9j, cts-9j, groute-9j, route-9j, eco-9j, eco2-9j and
vt-9j, and sign-off run 12. ``make handoff THREADS=4`` followed in the
same clone.

Every flow file that rebuild 9 ran is the same in ``2549b47``: between
``78fe2b2`` and ``2549b47`` only ``signoff/pending`` (the row removed in
``a3154e3``), the records under ``runs/``, the README and ``doc/``
changed. The comparison below was made between the two clones' build
folders, with the lines that carry times, memory or CPU figures left out.

2. Stage by stage against rebuild 9
===================================

The stages finished at these times (their logs' last write): synthesis
11:37, placement 11:42, tree stage 11:51, global route 12:05, detailed
route 12:40 (28 min 47 s elapsed in the router), the first ECO round's
first try 12:59, its second try 13:27, the second ECO round 13:45, the
reroute stage 13:45, the swap stage 13:48, final stage, GDS and views
13:49; the scan-shift simulation 14:05; sign-off run 12 ended at 14:26.
From the start of synthesis to the end of sign-off: 2 hours 50 minutes.

.. table:: Stage logs of rebuild 10 against rebuild 9 (times, memory and CPU lines left out)

   =========================  ================================================
   Log                        Difference
   =========================  ================================================
   synth.log                  the name of ABC's Liberty cache file alone
   floorplan.log, pdn.log     none
   scan.log, stitch.log       none
   place.log                  detailed placement mirrored 21,416 cells
                              (rebuild 9: 21,417) and ended at 538,835.3 um
                              of HPWL (538,835.0 um); the placed database
                              read by the tree stage gave the same tree log
   cts.log, groute.log        none
   route.log                  none
   eco.log.try1               the line number of the DRT-1231 stop in
                              ``flow/eco.tcl`` (272, against 259 in the
                              script of ``9f92a6a``); the same pin,
                              ``u_lock.g_entry[19].valid_bit``'s D pin
   eco.log, eco2.log          none
   reroute.log, vt.log        none
   final.log, gds.log         none
   views*.log                 none
   =========================  ================================================

The final database's DEF (``build/flow/final.def``), the final netlist
and the synthesised netlist are byte for byte rebuild 9's. The GDS has
the same length and differs in 714 bytes, all in the hour, minute and
second fields of its structures' write dates (13:48:51 against 09:30:41);
the ``.odb`` files differ in their bytes too. The scan-shift log
(``build/scan/simulate.log``) is the same: 8 chains, 1,571 to 1,907 flops
on ``clk`` and 57 on ``pclk``, SCAN PASS. The own checks (vt, util,
clock_slow, clock_fast, tracks) passed.

The run figures of place-9j to vt-9j are therefore those of place-9i to
vt-9i (``runs/route-13.rst`` section 3, ``runs/index.rst``).

3. Sign-off run 12 and the hand-off
===================================

Sign-off run 12 (``signoff`` 1.6d, ``-j 12``, ``--record``) ended
``SIGNOFF PASS``: 27 checks passed, and lock (no lock folder beside the
clone), frozen, antenna, rebuilt, levels, faults and record were not
applicable. Every value in its ``report.json`` equals sign-off run 11's
except the checks' run times, the RTL simulation time and the digests of
``final.odb`` and ``final.gds``; ``runs/signoff.csv`` as it wrote it is
byte for byte the committed file, and ``scripts/worst_paths.py`` on its
timing folder wrote the committed ``runs/paths/`` again unchanged. The
gate-level MBIST logs differ only in the clone's path and the simulator's
wall time, so ``runs/release-sims.txt`` holds for both runs.

Figures of sign-off run 12, from
``build/signoff/sharda_rhe/report.json``: setup +5.1 ps at SS
(``u_trk.post_slot[2]`` to ``cpl_trk_data[29]``), hold +6.6 ps at FF
(``u_dram.wr_skid_data[261]`` to ``dram_wr_data[261]``) and +14.0 ps at
SS in both modes; data slew worst 248.3 ps at SS (``place11701/A``);
clock-pin slew 56.3 ps at TT; port skew 32.1 ps at SS, 16.7 ps at TT and
15.5 ps at FF; power in the throughput run 91.28 mW; static drop VDD
2.245% and VSS 1.875%; 0 router and DRC violations; 52,119 logic cells
after synthesis (``synth_cells`` 52,120), 68,410 cells placed, wire
length 758,206 um; 15 of 15 bench runs, 22 of 22 gate-level runs,
coverage 99.75% of lines and 99.59% of branches, mutants 29 of 30 and 20
of 20.

``make handoff THREADS=4`` in the same clone built no stage again and
ran the hand-off checks, all of which passed
(``runs/handoff-checks-release.txt``). Its whole output equals that of
the same command on rebuild 9, once the clone's folder name is set
aside, and the IR map it drew is byte for byte ``runs/ir-map.png``.

4. Pictures
===========

``make congestion-map`` on rebuild 10's ``groute.odb`` wrote a gcell
table and a picture byte for byte those of rebuilds 8 and 9
(``runs/congestion-9h.png``), so no copy was committed.
``make layout-overview LABEL="rebuild 10, sign-off run 12"`` drew
``runs/route-14-overview.png`` from rebuild 10's GDS and LEF; it differs
from ``runs/route-13-overview.png`` in its title line only, as the two
layouts are the same.

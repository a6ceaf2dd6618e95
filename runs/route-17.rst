.. ==========================================================================
.. route-17.rst : rebuilds 15 and 16, the RTL repairs
.. ==========================================================================

==============================================
Rebuilds 15 and 16: the RTL repairs
==============================================

1. What was run
===============

Each rebuild is ``make signoff THREADS=12`` in a fresh clone of one
commit, with an empty build folder, an empty ``HOME`` and the lock folder
beside the clone, with the flow of commit ``7e72a48`` (the release-1.2
clock tree and grid) unchanged.

.. table:: Rebuilds of the RTL repairs

   =========  =========  ===================================================  ============================
   Rebuild    Commit     Change against the build before                      Reached
   =========  =========  ===================================================  ============================
   15         b084d55    BKT_BASE in the bucket tag; completion registers     ECO round 1, stopped: the
                         on ``pclk``; read-out bank guessed after a beat      bench's new run showed the
                         gap; a dropped line keeps its context                read-out still short
   16         815b4d5    read-out oldest frame first, clear of the next       sign-off (section 3)
                         beat's bank from the DRAM port
   =========  =========  ===================================================  ============================

Rebuild 15 ran from 15:07 UTC on 2026-12-26; it reached detailed route
with 0 violations and setup +20.9 ps at SS and hold +6.0 ps at FF after
global route. It was stopped at 16:51 in its first ECO round, once bench
run 12 showed, on its RTL, groups of four at 98.90% (read latency 21) and
97.42% (latency 20) and the sustained copy with completions read at
98.88%: the bank guess still lost a cycle at odd latencies, and a line of
frame N sat behind frame N+2's lower lines of its context
(commit ``815b4d5``).

2. Rebuild 16
=============

Rebuild 16 ran from 16:51 UTC on commit ``815b4d5``. Its clone was moved
to commit ``4e407b4`` at 17:23, during its detailed route: that commit
changes the bench (run 12 prints the copy rate under out-of-order return)
and ``doc/verification.rst`` alone, which no layout stage reads, so the
sign-off run judged the bench of ``4e407b4`` and the layout of
``815b4d5``. The stages, from their logs (SS for setup, FF for hold,
placement estimates up to global route, then the route's extraction):

.. table:: Stages of rebuild 16

   ===========  ==========  ==========  ===========  ============================================
   Stage        Setup, SS   Hold, FF    Cells        Note
   ===========  ==========  ==========  ===========  ============================================
   synthesis    --          --          51,871       cells
   stitch       -7.0 ps     --          58,570       ideal clocks, before repair
   tree         +5.1 ps     +4.9 ps     61,383       1,557 hold buffers (1,189 at port inputs,
                                                     270 register to register, 33 at macro
                                                     inputs, 65 on scan hops); clk mean
                                                     284.4 ps, spread 65.8 ps at SS
   global       +20.7 ps    +6.0 ps     61,444       27 hold buffers; no congested gcell
   route        -67.6 ps    -0.4 ps     61,444       0 violations; clk mean 294.9 ps, spread
                                                     58.3 ps at SS; worst path
                                                     ``alloc_old[2]`` to ``cam_search_hit``
   eco          +8.4 ps     +9.4 ps     62,006       163 hold buffers; 0 violations; clk mean
                                                     294.6 ps
   eco2         +22.2 ps    +9.6 ps     62,037       17 hold buffers; 0 violations; clk mean
                                                     294.4 ps, spread 57.9 ps at SS
   reroute      --          --          62,037       no marker: database copied through
   vt           +22.2 ps    +9.3 ps     62,037       no cell swapped (setup target 20 ps,
                                                     hold 6 ps, slew)
   ===========  ==========  ==========  ===========  ============================================

3. Sign-off run 16
==================

``make signoff`` ran the scan-shift simulation on the final netlist (8
chains, 1,892 shift cycles, ``SCAN PASS``), the own checks, and then the
whole sign-off run with ``--record``, which ended at 19:53 UTC: ``SIGNOFF
PASS sharda_rhe: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record``, with all 17 goals met (``runs/signoff.csv``).

.. table:: Sign-off run 16, selected figures

   ===========================  =============================================
   Figure                       Value
   ===========================  =============================================
   setup, SS                    +22.2 ps (goal 20 ps)
   hold, FF                     +9.3 ps in both modes (goal 6 ps)
   ``clk`` insertion, SS        294.4 ps mean (goal 300 ps); spread 57.9 ps
   port-path registers          26.0 ps at SS, 17.1 ps at FF from the mean
                                (``u_dram.beat_tag[7]``; goal 30 ps)
   clock pin slew, TT           46.6 ps (goal 54 ps)
   data slew, SS                226.0 ps, 0 pins over 250 ps
   clock power                  5.79 mW (goal 6.4 mW)
   power, throughput run        55.97 mW, 36.09 mW of it in the macros
   static drop                  VDD 1.344%, VSS 1.308% (goal 1.8%)
   bench                        16 of 16 runs; copy 99, redirect 100 and 5
   coverage                     lines 99.76%, branches 99.60%
   mutants                      29 of 30 and 20 of 20 caught
   gate-level runs              24 of 24
   crossings                    11 of 11 entries
   instances                    52,579 synthesised, 62,037 placed
   ===========================  =============================================

Bench run 12 in this sign-off run printed the same figures as on the
bench of ``4e407b4`` in Verilator alone: single MOVEs 97.04%, groups of
four 99.22% and 99.23%, the sustained copy with completions read 99.23%,
out-of-order return 99.21% (any ready beat, latency 20 to 30) and 81.01%
(newest first, latency 20 to 60).


4. Hand-off set (release 1.2)
=============================

``make handoff THREADS=4`` ran in the rebuild-16 clone after sign-off run
16, from 20:50 to 20:57 UTC, with the clone moved to commit ``cc71bc4``,
which changes documents alone, and an empty ``HOME``. It built no flow
stage. It wrote the two SDCs, drew the IR map from sign-off run 16's ir
folder (VDD 9.41 mV, 1.344%, at ``wire16620``; VSS 9.15 mV, 1.308%, at
``place14176``), wrote the track shares and a manifest of 13 files
(509,109,011 bytes), and every hand-off check printed PASS: the abstract
matches the layout at 1,442 pins on their edges, the M7 strips are open,
the slow and fast timing views match flat timing within 0.48 ps and
0.22 ps (the largest differences at ``redir_rsp_addr[15]``'s early
clock-to-output), and both SPEFs annotate all 64,474 nets but the 26
inputs without a load. Lines selected from its output are in
``runs/handoff-checks-release.txt``. The worst path of each mode, corner
and check of sign-off run 16 is in ``runs/paths/``, the IR map in
``runs/ir-map.png``, and the scan-shift and MBIST gate-level excerpts in
``runs/release-sims.txt``.

5. Rebuild 17
=============

Rebuild 17 is ``make signoff THREADS=12`` in a fresh clone of commit
``649d7db``, whose layout inputs (``rtl/``, ``flow/``, ``constraints/``,
``scripts/``, ``signoff/``, ``design.json``) are those of ``815b4d5``,
with an empty build folder and an empty ``HOME``, from 20:59 to 23:47 UTC
on 2026-12-26, to show that one command repeats the release layout.

It did not. Synthesis and the tree stage's reports are byte for byte
rebuild 16's, and the tree stage's log differs in one count of mirrored
instances (24,380 against 24,381). The global route stage's path reports
differ by 0.1 to 0.2 ps, the detailed route read 68,906 components
against 68,898 and -89.9 ps of setup at SS against -67.6 ps, and the two
ECO rounds ended at +6.0 ps and +21.3 ps (rebuild 16: +8.4 and +22.2 ps).
Sign-off run 17 read ``SIGNOFF FAIL sharda_rhe (not signed off): 27
passed; failed: electrical``, with all 17 goals met (setup +21.3 ps at SS,
hold +9.6 ps at FF, 55.98 mW, drop 1.348%): three pins over the 250 ps
slew limit in every corner and mode, ``_82489_/A2`` and ``_82488_/A2`` at
326.7 ps and ``place10869/A`` at 325.4 ps at SS, all loads of
``net16746``, which ``wire16746`` (``BUFx16f``, at 125.5, 94.0 um) drives
to loads up to 208.6, 112.1 um. The net was made by placement's repair,
had 7 loads, and read 336 ps at those pins on the first ECO round's
extraction; the second round split only nets of 8 or more loads and left
the rest to ``repair_design``, which judged it on its estimate, and the
swap stage could not swap its driver further.

Commit ``4418abc`` has the second round split every net of two or more
loads that it reads over the target. The rebuild-17 clone was moved to
that commit and ran ``make -o build/flow/eco.odb signoff THREADS=12``:
the first round does not run the changed code (it calls the split only
when it reads an earlier round), so its database was kept, and the second
round and every stage after it ran again.

The second round split ``net16746`` into two groups of 4 and 3 loads, each
with a BUFx8 (``slow nets: 10 nets of 2 or more loads over 225.0 ps``; two
of them under 8 loads) and ended at +22.0 ps at SS and +9.7 ps at FF; the
swap stage found no pin over the slew limit. Sign-off run 18, from
00:45 to 02:11 UTC on 2026-12-27, reads ``SIGNOFF PASS sharda_rhe: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record``, with all 17 goals met: setup +22.0 ps at SS, hold +9.7 ps at FF,
worst data slew 223.7 ps at SS (``place13575/A``), 55.98 mW, drop 1.348%
on VDD and 1.306% on VSS, ``clk`` mean insertion 297.9 ps with a spread
of 57.6 ps, clock power 5.79 mW, port-path registers within 27.9 ps at SS,
62,050 cells. This layout ran two commits and no hand-off set was gathered
from it, so it is not a release.


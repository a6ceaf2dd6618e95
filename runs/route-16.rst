.. ==========================================================================
.. route-16.rst : rebuilds 12 to 14, the release-1.2 flow
.. ==========================================================================

==============================================
Rebuilds 12 to 14: the release-1.2 flow
==============================================

1. What was run
===============

Each rebuild is ``make signoff THREADS=12`` in a fresh clone of one
commit, with an empty build folder, an empty ``HOME`` and the lock folder
beside the clone. Rebuilds 12 and 13 were stopped by hand once their
reports called for a change to the tree stage, so that the next build
could start; neither reached sign-off.

.. table:: Rebuilds of the release-1.2 flow

   =========  =========  ===================================================  ============================
   Rebuild    Commit     Change against the build before                      Reached
   =========  =========  ===================================================  ============================
   11         1e7910b    first build of the H-tree (``runs/route-15.rst``)    ECO round 1, stopped on
                                                                              DRT-1231
   12         7caa038    a repeater on each of the root's four arms; setup    global route, stopped to
                         repaired to a 20 ps margin                           take in the hold buffers
   13         2ef85ed    hold repair with the kit's hold buffers              ECO round 1, stopped to
                         (HB1xp67 to HB4xp67)                                 take in the pin repeater
   14         4059075    a repeater beside the ``clk`` pin                    see section 4
   =========  =========  ===================================================  ============================

2. Rebuild 12
=============

Rebuild 12 ran from 01:22 to 01:59 UTC on 2026-12-26. Its tree stage
read 282.8 ps mean insertion at SS and 179.1 ps at FF, with spreads of
52.5 and 36.6 ps, and added 4,338 hold buffers (3,501 at port inputs).
After the global-route stage's repair setup read +22.4 ps at SS and hold
+6.0 ps at FF, with 194 more hold buffers. Probe t11 (``doc/clock.rst``
section 4) then showed the kit's hold buffers taking the tree stage's
count from 4,229 to 1,455 on release 1.1's placement, so the build was
stopped in its detailed route and rebuild 13 started with them.

3. Rebuild 13
=============

Rebuild 13 ran from 02:00 UTC. Its stages are given in the following
table (SS for setup, FF for hold, placement estimates up to global route,
then the route's extraction).

.. table:: Stages of rebuild 13

   ===========  ==========  ==========  ===========  ============================================
   Stage        Setup, SS   Hold, FF    Instances    Note
   ===========  ==========  ==========  ===========  ============================================
   stitch       +55.4 ps    --          57,757       ideal clocks
   tree         +17.7 ps    +4.2 ps     60,551       1,494 hold buffers (1,181 at port inputs,
                                                     212 register to register, 27 at macro
                                                     inputs, 74 on scan hops)
   global       +27.9 ps    +6.0 ps     60,694       110 hold buffers; no congested gcell
   route        -38.1 ps    -4.1 ps     60,694       0 router violations
   ===========  ==========  ==========  ===========  ============================================

The clock of ``clk`` is given in the following table (``clock_report``,
the registers' arrival midway between early and late).

.. table:: clk in rebuild 13

   =========  ===================  ==================  ======================================
   Stage      Mean, SS / FF (ps)   Spread, SS / FF     Port-path register farthest from the
                                   (ps)                mean, SS / FF (ps)
   =========  ===================  ==================  ======================================
   tree       281.2 / 178.1        51.8 / 36.8         +18.5 / +13.0
   route      303.9 / 191.1        54.6 / 38.3         -22.9 / -16.1
   =========  ===================  ==================  ======================================

The repeaters held the root's arms: on the extraction the level-1 nodes'
inputs had 28 to 31 ps of slew and the root's output to a level-1 output
took 87 to 93 ps (124 to 223 ps of slew and 83.6 to 117 ps in rebuild 11
and probe t9r). The mean still rose 22.7 ps from the tree stage, and the
rise lay ahead of the level-1 nodes, as the following table of one
branch at SS shows (arrival at each pin, estimate at the end of global
route against the route's extraction).

.. table:: One branch of rebuild 13's tree at SS

   ==========================  ==============  ===============
   Pin                         Estimate (ps)   Extraction (ps)
   ==========================  ==============  ===============
   root input                  35.6            48.5
   root output                 77.1            95.7
   arm repeater input          88.7            108.4
   level-1 output              162.4           182.5
   ==========================  ==============  ===============

The port's net was 81.7 um on M7 and read 22.9 fF and 1.44 kohm in the
route's SPEF, driven by the SDC's BUFx4, and reached the root with 114 ps
of slew against 72 ps on the estimate. With a BUFx16f as that net's
driver in the same timing session (``set_driving_cell``, for the
analysis alone), the root's output read 67.7 ps and the level-1 output
154.2 ps. The build was stopped in the first ECO round (at 03:13, during
its second try, the first having stopped on DRT-1231 at
``cwr_data[12]``'s ``SE`` pin) and rebuild 14 started with a BUFx16f
beside the pin (``doc/clock.rst`` section 1.2).

The worst setup path after the route was the CAM compare again,
``alloc_old[20]`` to ``cam_search_hit`` at -38.1 ps, launched at 332.2 ps
and captured at 283.8 ps (10.8 ps of common path given back), through an
``AO21x1`` that drove 18.8 fF with 242 ps of slew; the second was
``u_trk.post_slot[0]`` to ``cpl_trk_data[37]`` at -21.2 ps. No other
endpoint was under 0. The ECO round's repair had found 17 setup
endpoints under its 20 ps margin, 40 nets over the slew target and 417
hold endpoints, and added 153 hold buffers, before it was stopped.

4. Rebuild 14
=============

Rebuild 14 ran from 03:13 UTC. Its stages are given in the following
table.

.. table:: Stages of rebuild 14

   ===========  ==========  ==========  ===========  ============================================
   Stage        Setup, SS   Hold, FF    Instances    Note
   ===========  ==========  ==========  ===========  ============================================
   stitch       +55.4 ps    --          57,757       ideal clocks
   tree         +17.7 ps    +4.2 ps     60,589       1,531 hold buffers (1,218 at port inputs,
                                                     212 register to register, 27 at macro
                                                     inputs, 74 on scan hops)
   global       +22.7 ps    +6.0 ps     60,694       77 hold buffers; no congested gcell
   route        -63.4 ps    -1.8 ps     60,694       0 router violations
   ECO round 1  +31.6 ps    +8.5 ps     61,199       169 hold buffers, 9 setup buffers, 57 cells
                                                     to a faster Vt; second try (DRT-1231 on
                                                     ``cwr_data[12]``'s ``SE`` pin in the first)
   ===========  ==========  ==========  ===========  ============================================

The clock of ``clk`` is given in the following table.

.. table:: clk in rebuild 14

   ===========  ===================  ==================  ======================================
   Stage        Mean, SS / FF (ps)   Spread, SS / FF     Port-path register farthest from the
                                     (ps)                mean, SS / FF (ps)
   ===========  ===================  ==================  ======================================
   tree         283.0 / 183.8        51.8 / 36.8         +18.5 / +13.0
   route        299.3 / 194.7        54.0 / 35.9         -21.0 / -14.8
   ECO round 1  299.0 / 194.6        54.2 / 36.0         -20.8 / -14.7
   ===========  ===================  ==================  ======================================

On the route's extraction the pin repeater took 4.5 ps from the port
with 16 ps of slew, 23.8 ps itself, and its wire to the root 22.5 ps; the
root's input saw 72 ps of slew against 114 ps in rebuild 13, and its
output read 92.8 ps against 95.7 ps. The mean at SS fell 4.6 ps against
rebuild 13, to 299.3 ps. The one setup endpoint under 0 after the route
was the CAM compare again, ``alloc_old[5]`` to ``cam_search_hit``
(-63.4 ps): the flop's ``QN`` drove 23.1 fF (164.7 ps) and an ``INVx4``
50.5 fF, wire that global route's estimate had read lighter (+22.7 ps
there). The first ECO round's setup repair, to its 20 ps margin, took the
17 endpoints under the margin to +31.6 ps on the round's own extraction.
The second round read +31.6 ps, so it repaired only the 15 pins over
the slew target (and added 12 hold buffers); its own route then took
setup to +9.0 ps at SS, on the same CAM compare. The swap stage, whose
setup target was still release 1.1's 5 ps, made no setup swap.

The build ended with sign-off run 14 (``make signoff``'s own run, with
``--record``), at 05:32 UTC. It reads ``SIGNOFF FAIL`` on one item: the
goal ``setup_slack_ns``, 0.009044 ns against at least 0.020. The other
27 checks passed, and every other goal of release 1.2 was met, as the
following table gives.

.. table:: Release-1.2 targets in sign-off run 14

   ==========================================  ===========  ===============================
   Figure                                      Target       Run 14
   ==========================================  ===========  ===============================
   ``clk`` mean insertion at SS                300 ps       299.0 ps
   ``clk`` register spread, SS / FF            90 / 50 ps   54.2 ps (goal) / 36.0 ps
                                                            (second ECO round's report)
   clock network power                         6.4 mW       5.93 mW
   setup at SS                                 +20 ps       +9.0 ps (``alloc_old[3]`` to
                                                            ``cam_search_hit``), missed
   hold at FF, both modes                      +6 ps        +10.0 ps
   hold buffers                                5,000        1,789 (1,531 tree, 77 global
                                                            route, 169 and 12 ECO rounds)
   worst data slew, any corner                 240 ps       224.2 ps at SS (``place8649/A``)
   clock-pin slew at TT                        54 ps        50.4 ps
   port-path registers from the mean           30 ps        20.9 ps at SS, 14.7 ps at FF
   static IR drop at peak, per rail            1.8%         VDD 1.355%, VSS 1.197%
   ==========================================  ===========  ===============================

Power in the throughput run was 56.1 mW (36.1 mW of macros), and the
layout has 61,221 instances. The worst path of each mode, corner and
check in run 14 (``scripts/worst_paths.py`` on the run's timing folder)::

   mode   corner check  slack ns  startpoint -> endpoint
   func   FF     setup    0.2520  cmd_valid -> u_cmd.capture_select[0]$_SDFF_PP1_
   func   FF     hold     0.0100  inval_index[4]$_DFF_P_ -> u_lock.entry_bucket[188]$_DFF_P_
   func   SS     setup    0.0090  alloc_old[3]$_DFF_P_ -> cam_search_hit$_SDFF_PP0_
   func   SS     hold     0.0293  scan_in[4] -> u_trk.g_slot[37].frame[9]$_DFF_P_
   func   TT     setup    0.1759  dram_wr_ready -> dram_wr_data[407]$_DFFE_PP_
   func   TT     hold     0.0176  u_trk.u_redir.r2_addr[33]$_DFF_P_ -> u_trk.u_redir.r1_addr[11]$_DFF_P_
   shift  FF     hold     0.0100  inval_index[4]$_DFF_P_ -> u_lock.entry_bucket[188]$_DFF_P_
   shift  SS     setup    6.8904  rst_n -> u_mbist.u_run_icg.u_cell_leaf2

The goal missed is the one that the swap stage did not aim at. Its setup
target is now 20 ps (``flow/vt.tcl``, commit ``7e72a48``); see section 5.

5. Swap stage to the 20 ps margin
=================================

Commit ``7e72a48`` sets the swap stage's setup target to 20 ps. The
clone of rebuild 14 was moved to that commit and ``make signoff
THREADS=12`` run again in it from 05:33 UTC; make built the swap stage
and every stage after it (final database, GDS, views), since
``flow/vt.tcl`` had changed, and no stage before it. The swap stage
read::

   vt: setup cam_search_hit$_SDFF_PP0_/D                          +9.0 ->  +31.0 ps
   vt: setup: 4 cells to SLVT, 0 endpoints still below 20.0 ps
   vt: hold: 0 endpoints below 6.0 ps at FF

Sign-off run 15, the command's own run with ``--record``, reads
``SIGNOFF PASS sharda_rhe: 28 passed``, with all 17 goals met: setup
+31.0 ps at SS, hold +10.0 ps at FF, and every other figure of section 4
unchanged (the swaps change no wire). This layout is therefore built
from two commits, ``4059075`` up to the last ECO round's reroute stage
and ``7e72a48`` from the swap stage on, and is not the clean rebuild that
release 1.2 asks for; a fresh clone of one commit must repeat it.

6. Routed probe on release 1.1's placement
==========================================

The flow of ``4059075`` was also run at 3 threads from the stitched
database of rebuild 10 (release 1.1's placement) through the route stage
(probe t14r, ``make build/flow/route.odb``, 03:09 to about 06:00 UTC).
Its tree stage added 1,485 hold buffers, global route read +33.4 ps of
setup at SS after repair and hold +6.1 ps at FF, and the route read the
tree at 289.1 ps mean at SS and 187.3 ps at FF, spread 57.7 and 41.7 ps,
against 331.1 ps in probe t9r, the same placement with the root's arms
unbuffered. Setup after that route read -64.8 ps, again on the CAM
compare (``alloc_old[27]`` to ``cam_search_hit``), and -15.9 ps on
``cpl_trk_data[51]``; the probe stopped there, before the ECO rounds.

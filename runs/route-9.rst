.. ==========================================================================
.. route-9.rst : pass 8, tree stage built to the skew plan (probes)
.. ==========================================================================

==========================================
Pass 8: tree stage to the skew plan
==========================================

1. What was run
===============

Pass 8 changes the flow without a clean rebuild yet. Two runs judge it at
the tree stage and at global route; neither reached detailed routing or
sign-off.

* **cts-8p**: ``flow/stitch.tcl`` and ``flow/cts.tcl`` of commit
  ``9d2936b`` on the pass-5 placed database, at 8 threads, in a folder of
  its own (``build/cts_probe``).
* **cts-8** and **groute-8**: ``make place`` and ``make groute``
  ``THREADS=8`` in ``build/flow`` from the synthesised netlist, with the
  working tree of commit ``242d5ba`` (the grid from the measured peak,
  pins placed again clear of the M5 straps at 0.1 um; the 0.124 um of
  the next commit came after this placement, and three pins of it stand
  0.084 um from a strap).

2. Tree stage
=============

The figures below are from ``build/flow/logs/cts.log`` and the clock
reports ``cts_tree_clock.rpt``, ``cts_balanced_clock.rpt`` and
``cts_clock.rpt`` of each run, on placement estimates.

.. table:: Tree stage (placement estimates)

   ===================================  ==============  ==============  ==============
   Figure                               cts-5 (pass 5)  cts-8p          cts-8
   ===================================  ==============  ==============  ==============
   builder's tree: clk spread SS / FF   --              139.7 / 111.1   151.0 / 114.1
   after the stage: spread SS / FF      117.3 / 97.5    121.3 / 98.0    131.7 / 101.3
   insertion mean SS / FF (ps)          351.4 / 209.9   353.1 / 211.1   374.0 / 222.9
   farthest port-path register SS / FF  +66.8 / +63.0   +26.3 / +22.0   +25.6 / +14.4
   hold buffers                         14,772          8,349           7,741
   of them: scan hops                   8,607           118             135
   macro inputs                         379             578             430
   port inputs                          2,772           3,256           3,522
   register to register                 3,014           4,397           3,654
   instances after the stage            73,353          67,196          67,561
   setup at SS after repair (ps)        +5.6            +9.6            +29.0
   hold at FF after repair (ps)         -33.6           +3.7            +1.6
   hold at SS after repair (ps)         +3.8            +10.7           +6.3
   ===================================  ==============  ==============  ==============

The port-path registers sit on 156 leaf buffers of their own (cts-8p);
six tree buffers were split for late leaves in the first round and two
fed from higher up in the second, and 25 to 27 early groups got one or
two BUFx4 delay buffers. The scan hops, the largest class of pass 5, fell
from 8,607 hold buffers to 118 once the chains were stitched in tree
order.

3. Global route
===============

The figures below are from ``build/flow/logs/groute.log`` of groute-8
(``report_figures``, global-routing parasitics) and its last congestion
report.

.. table:: Global route of groute-8 against groute-5 (pass 5)

   ==============================  ===============  ===============
   Figure                          groute-5         groute-8
   ==============================  ===============  ===============
   overflow                        0                0
   setup at SS after repair        +8.0 ps          +4.4 ps
   hold at FF after repair         +5.8 ps          +6.0 ps
   hold at SS after repair         +6.3 ps          +16.3 ps
   cells (runs/route-6.rst)        73,961           67,886
   utilisation of the core         55.4%            54.4%
   ==============================  ===============  ===============

Layer usage after the route: M2 31.0%, M3 35.5%, M4 22.2%, M5 15.8%,
M6 15.4%, M7 6.7%, with no overflow on any layer. Before its repair the
global route read -6.5 ps of setup at SS and -7.5 / -4.0 ps of hold at
SS / FF; ``repair_design`` then inserted 177 buffers on 106 long nets,
and the hold repair lifted FF hold to +6.0 ps, the 6 ps margin, on every
endpoint at this stage.

The stage's clock report (``build/flow/groute_clock.rpt``) is taken before
the global route on placement estimates with the platform's clock wire
resistance (about 51 ohm/um against M5's 19, the figure that the tree
stage builds for), so its spread (204.5 ps at SS) and its farthest
port-path register (+36.1 ps at FF, ``cbeat_data[506]``) read higher than
the tree stage's (131.7 ps, +14.4 ps) on the same tree; the two are not
comparable, and a report on global-routing parasitics was not written.

4. Detailed route, started
==========================

``flow/route.tcl`` of commit ``e239856`` was started on the groute-8
database at 12 threads (``build/flow/logs/route.log``)
and stopped by hand before it finished. Its detailed router's
marker counts after each optimisation round were 37,476, 9,714, 8,634,
1,106, 671, 471, 431, 397 and 372 at 16:15 UTC, about 40 minutes in; in
pass 5 the same stage took 17 rounds and 34 minutes to reach none
(``runs/route-6.rst``). No figure of the routed layout exists for pass 8.

5. What was not run
===================

Finished detailed routing, the ECO round, the reroute and swap stages, the final
stage, views and sign-off were not run on pass 8. The figures above are
estimates of placement and global routing; the clean rebuild
(``make signoff THREADS=12`` from a fresh clone) replaces them.


.. ==========================================================================
.. clock.rst : clock tree plan and results of sharda_rhe
.. ==========================================================================

=====================================
Sharda-RHE clock trees
=====================================

1. Plan
=======

``flow/cts.tcl`` builds the trees of ``clk`` (1.0 ns) and ``pclk`` (10 ns)
on the stitched database ``build/flow/stitched.odb`` and repairs timing at
both corners. The settings and their reasons are listed in the following
table.

.. table:: Tree settings

   ==========================  ====================================  ==============================================
   Setting                     Value                                 Reason
   ==========================  ====================================  ==============================================
   Clock wire estimate         ``set_wire_rc -clock -layer M5``      M5 has 19 ohm/um; the platform's estimate for
                                                                     clock wires is 51 ohm/um
   Buffers                     BUFx12 (root and trunk), BUFx8        LVT, as the Vt plan gives clock buffers
   Levels                      ``-balance_levels``                   branches behind the 311 clock gates get as
                                                                     many levels as the free branches
   Clusters                    16 sinks within 40 um                 spread at FF 85 ps, against 140 ps with the
                                                                     defaults and a wire repair afterwards
   Long wires                  a buffer every 100 um                 keeps them inside the builder's balancing
   Dummy loads                 none                                  the builder's CKINVDC dummies have no layout
                                                                     in the platform's LEFs (CTS-0118)
   Non-default rules           none                                  repair after the tree can stop on them
                                                                     (ODB-0445)
   ==========================  ====================================  ==============================================

The macros' clock pins are not given a tree of their own. The tree builder
would put the eleven macros on a separate macro tree, which clocks them
earlier or later than the registers that feed them. Their pins are taken off
``clk`` before the tree is built. Afterwards each macro gets a buffer of the
same size as the nearest leaf buffer of the free register tree, placed beside
it and driven from that leaf buffer's input, so the macro sees the arrival of
the registers around it and the wire to the macro's pin loads no register
leaf.

Gated and free branches are balanced in two steps. The builder balances the
number of levels. It still left the branches behind clock gates up to 40 ps
early at FF, so the script then measures the mean arrival of each gate's
registers and puts BUFx4 cells (about 12 ps each at FF) ahead of the gate's
clock pin until the branch is within one buffer of the mean of all registers,
in two rounds.

After the tree, the script sets ``::clock_tree_built``, reads
``constraints/func.sdc`` again so that the port budgets count from the
registers' mean arrival, propagates the clocks, and repairs: design rules,
setup, then hold with a margin of 6 ps at both corners (slow: SS cells with
the extraction rules' maximum RC; fast: FF cells). The margin covers the 4 to
6 ps by which a block's hold reads worse in a top's flat timing. The flow
leaves ``scan_en`` free, so the chains' shift paths are timed and repaired
too. Detailed placement follows.

2. Limits
=========

On ASAP7 the registers on port paths must arrive within the larger of 5% of
the period and 30 ps of the mean at every corner: 50 ps for ``clk`` and
500 ps for ``pclk``. ``flow/cts.tcl`` and ``flow/route.tcl`` print, for each
clock and corner, the registers' mean arrival (the insertion delay), the
earliest and latest arrival, and the port-path register farthest from the
mean, into ``build/flow/cts_clock.rpt`` and ``build/flow/route_clock.rpt``.

3. Results
==========

The figures below are from ``make cts`` on the stitched database, with
placement estimates of the wires (``build/flow/logs/cts.log`` and
``build/flow/cts_clock.rpt``). Arrivals are the registers' clock-pin
latencies, midway between early and late, as the port budgets take them.

.. table:: Register clock arrival after the tree

   =====  ======  ===============  ========  ========  ========  ===========================
   Clock  Corner  Registers        Mean      Earliest  Latest    Port-path register farthest
                                                                 from the mean (limit)
   =====  ======  ===============  ========  ========  ========  ===========================
   clk    slow    12,410           350.1 ps  284.4 ps  398.1 ps  +44.2 ps (50 ps)
   clk    fast    12,410           207.3 ps  163.8 ps  252.5 ps  +41.9 ps (50 ps)
   pclk   slow    56               60.9 ps   59.5 ps   61.6 ps   -1.3 ps (500 ps)
   pclk   fast    56               35.8 ps   34.9 ps   36.3 ps   -0.9 ps (500 ps)
   =====  ======  ===============  ========  ========  ========  ===========================

The farthest port-path register of ``clk`` is ``inval_index[4]``, 44 ps
after the mean at SS, inside the limit by 6 ps. OpenROAD's
``report_clock_skew`` gives 256 ps for ``clk`` at SS, because it counts the
clock pins of the clock gates as sinks (``u_dram.u_wr_skid_icg`` at 151 ps);
the spread of the registers alone is 114 ps at SS and 89 ps at FF.

The balancing of gated branches added 41 BUFx4 cells in two rounds, ahead
of 29 gates in the first and 7 in the second. Each macro's buffer stands 4 to 33 um from its clock pin.

.. table:: Slack through the stage (ps)

   ====================================  =======  ========  =======  =======  ========
   Step                                  SS WNS   SS TNS    SS hold  FF WNS   FF hold
   ====================================  =======  ========  =======  =======  ========
   tree built, budgets from ideal clock  -447.2   -3806.3   -417.3   -164.9   -269.7
   budgets from the tree (SDC again)     -73.4    -175.6    -88.3    55.6     -75.2
   after repair                          6.6      0.0       6.6      88.2     -4.1
   ====================================  =======  ========  =======  =======  ========

Hold repair added 15,237 buffers (4.9% of the area), most of them on the
chains' QN-to-SI hops, and left one endpoint short of its margin: the port
path ``lock_release_bucket[4]`` to ``inval_index[4]`` at FF, -4.1 ps. Its
register is the latest of the port-path registers, so the hold budget of 0 ps
at the port leaves the least room there. Cells rose from 58,402 to 73,648 and
the utilisation of the core from 52.9% to 55.5%.

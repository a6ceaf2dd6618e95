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

1.1 Skew plan
-------------

The tree stage builds ``clk`` to the targets below, and every later stage
only reports the clock: the port-path driver split and the leaf moves that
the global-route stage and the ECO round made until pass 7 are made here,
on the tree as built (``flow/cts.tcl``, ``flow/port_leaves.tcl``,
``flow/port_registers.tcl``, ``flow/clock_leaves.tcl``). The figures are
read by ``clock_report`` at each stage (``build/flow/cts_clock.rpt``, and
``cts_tree_clock.rpt`` and ``cts_balanced_clock.rpt`` before and after the
edits of the stage).

.. table:: Skew plan of clk

   ==============================  ==========================  ====================================================
   Target                          Value (SS and FF)           Derivation
   ==============================  ==========================  ====================================================
   port-path registers             within 30 ps of the mean    sign-off allows 50 ps (5% of the period, ASAP7);
                                   after the tree stage,       routing and extraction moved port-path registers
                                   each group aimed at 10 ps   by up to 20 ps between the tree and sign-off in
                                                               passes 5 and 6 (runs/route-6.rst, route-7.rst), so
                                                               30 ps at the tree keeps the limit at sign-off and
                                                               leaves the top's tree the rest of the window
   register arrival spread         no wider than the           the edits of the stage must not widen it; the
                                   builder's own tree on the   builder gave 151.0 ps at SS and 114.1 ps at FF on
                                   same placement              the pass-8 placement, 117 and 97 ps (after gated
                                                               balancing) on the pass-5 placement
   macro clock pins                on the register tree        each macro's buffer is driven from the input of the
                                                               nearest free leaf buffer, so the macro sees the
                                                               arrival of the registers around it
   gated branches                  each gate's registers       the step of one BUFx4 delay buffer ahead of the
                                   within 12 ps of the mean    gate's clock pin (about 12 ps at FF)
                                   at FF
   scan hops                       one leaf, except at a       the chains are stitched again in tree order, so a
                                   leaf boundary               QN-to-SI hop sees no skew inside a leaf
   ==============================  ==========================  ====================================================

The port-path registers of each bus (``cbeat_data[*]`` through the
``dram_rd_data_data`` inputs, ``dram_wr_data[*]``, the command, lock and
redirect registers, and the other port registers; 1,637 registers on
48 pairs of bus and tree net on the placement of the first clean rebuild)
are taken off the builder's leaves and grouped by place, at most 16 within
40 um as the builder clusters, on leaf buffers of their own, placed among
them (``flow/port_leaves.tcl``).

The leaves that are not behind a clock gate (169 of 171 on that placement)
are then fed by port trunks (``flow/port_trunks.tcl``). The leaves of one
bus, at most eight within 60 um, share a trunk buffer placed among them.
The trunk is fed through a repeater every 100 um from a tap: one buffer
beside the driver of a net on the path from the clock port down to the
leaves' old tree net, shared by all trunks fed from that net, so that the
tree net gains one input pin. The tap is chosen by measured arrival. The
first choice predicts each candidate from the trunk's measured offset, the
difference of arrival between the candidate and the present tap, and the
feed's delay per um, fitted over all feeds; it takes the latest candidate
that puts the trunk at least 10 ps early at both corners. Up to four more
rounds raise a trunk still more than 5 ps late by one candidate, so taps
only rise and the rounds end. Two rounds of BUFx4 delay buffers ahead of
each early trunk then take it to within half a buffer of the mean. The
delay buffers load only the end of their own feed, so they do not move
other trunks. A first version that chose every tap by prediction alone,
in every round, did not settle: a shared tap's arrival changed with each
trunk that joined or left it, and one trunk alternated between -18.6 and
+18.6 ps on the same tap (``runs/route-11.rst`` section 2).

A tree buffer whose port leaves are still more than 10 ps late is then
copied at its place for those leaves alone, and fed from one level higher
if all its leaves are late; leaves on a trunk are left to their tap. A
group more than 10 ps early gets BUFx4 delay buffers ahead of its leaf.

The first and last flops of each scan chain meet ``scan_in`` and
``scan_out`` ports and so are port-path registers too. The chains are cut
from the ring of flops in tree order (``flow/scan_chains.tcl``,
``chain_cuts``): each cut is the pair of neighbours within 10 ps of the mean
at both corners that lies nearest the even split, up to an eighth of a
chain away, so chains run from 1,571 to 1,907 flops on rebuild 4's
placement against 1,738 for an even split. With a reach of 2% of a chain,
the cut nearest the mean on that placement ended two chains on
``bwr_data[431]`` and ``bwr_data[434]``, inside the 544 flops of the gated
branch of ``u_bkt.g_line[6].u_icg``, +38.6 ps from the mean at SS; routed,
they read +54.6 ps (``runs/route-11.rst`` section 7). The nearest pair
within 10 ps lay 180 flops away.

Before the trunks, the groups were fed from the tree net above their old
leaves, which is the depth of the mean; on the first clean rebuild's
placement this left the farthest port-path register at +49.0 ps at SS, and
four changes to the later edits did not bring the worst group under
48.5 ps (``runs/route-10.rst`` section 2.1). Feeding late groups from the
net one level up, without a copy, had made them later still (the upper
nets are longer; ``cmd_data`` went from +20 to +32 ps).

1.2 Before and after
--------------------

The table compares the tree stage of pass 5 (``build/flow/logs/cts.log`` of
that pass, the builder's tree with balanced gated branches, chains in
placement order) with the same stage built to the skew plan (port leaves,
chains stitched again by clock leaf, the transition limits of
``doc/plan.rst`` section 5.2) on the same pass-5 stitched database, run at
8 threads as a probe (``build/cts_probe/logs/cts.log``, flow of this
commit). Both read placement estimates.

.. table:: Tree stage before and after the skew plan (placement estimates)

   ================================  =================  =================
   Figure                            pass 5             skew plan (probe)
   ================================  =================  =================
   clk spread, SS / FF               117.3 / 97.5 ps    121.3 / 98.0 ps
   clk insertion (mean), SS / FF     351.4 / 209.9 ps   353.1 / 211.1 ps
   farthest port-path register,      +66.8 / +63.0 ps   +26.3 / +22.0 ps
   SS / FF
   hold buffers                      14,772             8,349
   of them on scan hops              8,607              118
   instances after the stage         73,353             67,196
   setup at SS after repair          +5.6 ps            +9.6 ps
   hold at FF after repair           -33.6 ps           +3.7 ps
   ================================  =================  =================

The hold buffers of the pass-5 tree stage and of the probe were counted by
class with ``flow/hold_classes.tcl`` (pass 5 on its ``cts.odb``: 8,607 scan
hops, 379 macro inputs, 2,772 port inputs, 3,014 register to register;
probe: 118, 578, 3,256 and 4,397). The scan hops were the largest class;
stitched in tree order, a hop joins two flops of one leaf except at a leaf
boundary. The chains' flop-to-flop distance rose from 23,549 um to
50,197 um.

The first clean rebuild of pass 8 (``runs/route-10.rst`` section 2, run
cts-8r) did not meet the plan. On its placement the builder's register
tree came out 50 ps deeper than on that of run cts-8 (mean insertion
415.3 ps at SS against 365.8 ps), and after the stage the farthest
port-path register stood +49.0 ps from the mean at SS and +33.2 ps at FF,
against 30 ps planned; the stage added 14,080 hold buffers (161 on scan
hops, 1,045 at macro inputs, 4,866 at port inputs, 8,008 register to
register). Two rounds of driver splits had already fed eight late groups
from the root net, where they stayed 16 to 38 ps late. Four changes to
those edits (``runs/route-10.rst`` section 2.1) left the worst port group
at 56.8 ps or more, against the rebuild's 48.5 ps, so the edits of this
section cannot reach the plan on such a tree; the tree as built has to
change. The placements of
cts-8 and cts-8r differ only through the pin positions of the grid stage,
and the stage gave the same tree at 3 and at 12 threads.

With the port trunks of section 1.1 and the chain cuts of
``flow/scan_chains.tcl``, the tree stage on the same placement (the third
clean rebuild, ``runs/route-11.rst`` section 4, run cts-9c) gave the
figures of the following table.

.. table:: Tree stage of the first, third and sixth clean rebuilds (placement estimates)

   ====================================  =================  =================  =================
   Figure                                cts-8r             cts-9c             cts-9f
   ====================================  =================  =================  =================
   clk spread, SS / FF                   150.9 / 89.2 ps    125.5 / 73.8 ps    129.4 / 88.5 ps
   clk insertion (mean), SS / FF         432.8 / 259.2 ps   425.4 / 254.1 ps   367.8 / 219.5 ps
   farthest port-path register, SS       +49.0 ps           -34.3 ps           +19.6 ps
   farthest port-path register, FF       +33.2 ps           +13.4 ps           -13.4 ps
   hold buffers                          14,080             8,838              6,873
   instances after the stage             73,929             68,848             66,878
   setup at SS after repair              -0.1 ps            +34.2 ps           +4.7 ps
   hold at FF after repair               +3.9 ps            +3.0 ps            +3.1 ps
   ====================================  =================  =================  =================

Every register of the port groups stood within 20 ps of the mean at both
corners. The farthest port-path register is a chain end,
``u_dram.rd_skid_addr[18]``, behind the clock gate of the read skid
buffer, whose branch the gated balancing leaves 34 ps early at SS while it
is within 12 ps at FF; the plan's 30 ps is missed there by 4.3 ps, inside
the 50 ps of sign-off.

Run cts-9f is the tree stage of the release rebuild (rebuild 6,
``runs/route-12.rst``), on the placement of rebuild 4, with the chain cuts
of section 1.1; its chain ends lie within 9.3 ps of the mean at both
corners. On the extracted route (run route-9f) the ``clk`` registers'
mean arrival was 393.4 ps at SS and 232.4 ps at FF, the spread 157.4 and
87.5 ps, and the farthest port-path register -31.7 ps from the mean at SS
(chain end ``u_dram.wr_skid_data[453]``) and -15.7 ps at FF
(``dram_wr_data[291]``): inside the 50 ps of sign-off, and 1.7 ps outside
the plan's 30 ps at SS.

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

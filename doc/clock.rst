.. ==========================================================================
.. clock.rst : clock tree plan and results of sharda_rhe
.. ==========================================================================

=====================================
Sharda-RHE clock trees
=====================================

1. Clock tree of release 1.2
============================

The ``clk`` tree of release 1.2 is built by the flow's own script
(``flow/clock_tree.tcl``, ``flow/clock_gates.tcl``), not by the tree
builder. Every register and macro clock pin of ``clk`` stands the same
number of cells from the port (seven for a register or a macro
clock pin, six for a clock gate's clock pin, with the repeaters of
section 1.2). The depth follows from the size of
the core and the span of a leaf cluster, and no delay buffer pads any
branch. ``pclk`` (57 registers at 10 ns) keeps the builder's tree.

1.1 Leaf drivers
----------------

A leaf driver is the last cell before a register's clock pin. There are
three kinds, all at one level of the tree.

* Clock gates. The registers behind each ``rhe_icg`` cell are divided into
  the fewest clusters of at most 16 registers within 24 um, by halving the
  set across its longer side in proportion to the clusters on each side.
  The gate is copied once for each cluster beyond the first. Every copy
  takes the gate's enable (``ENA``) and test enable (``SE``, which is
  ``scan_en | test_mode``) from the same nets, drives only its own cluster,
  and is placed at the middle of its registers. The copies are the same
  function as the gate, so the netlist stays equal to the synthesised one.
* Register leaf buffers. The registers on ``clk`` itself (the port-path
  registers, which the plan leaves ungated, and every other ungated
  register) are clustered in the same way, and each cluster gets a leaf
  buffer at the middle of its registers.
* Macro leaf buffers. Each macro clock pin gets a BUFx8 beside the pin, so
  the macros hang on the register tree at the depth of the registers.

Each leaf driver is first sized by its registers, as the following table
gives, and then by its measured delay (section 1.2).

.. table:: First sizes of the leaf drivers

   ======================  ===========  ======================  ====================
   Registers, clock gate   Clock gate   Registers, leaf buffer  Register leaf buffer
   ======================  ===========  ======================  ====================
   1 to 4                  ICGx2        1 to 6                  BUFx4
   5 to 10                 ICGx3        7 to 11                 BUFx6f
   11 to 16                ICGx4        12 to 16                BUFx8
   ======================  ===========  ======================  ====================

The span of 24 um, where the tree builder of release 1.1 used 40 um, keeps
the wire of a cluster short. With 40 um, copies of a slot's frame gate
driving 12 registers over up to 32 by 39 um took 50 to 59 ps at SS on the
release-1.1 placement, against 18 to 31 ps for compact clusters, and that
difference alone was most of the spread that the sizes could not remove
(probe t5, section 4).

1.2 H-tree
----------

The trunk is an H-tree over the core (1.08 to 262.44 um in x, 1.08 to
163.62 um in y). The root buffer stands at the centre of the core and is
fed from the ``clk`` pin at the middle of the north edge, 82 um away. Each
node divides its box into quarters and drives a buffer at the centre of
each quarter that holds a leaf driver. A box whose shorter side is already
within 40 um is halved across its longer side instead. The division stops
when both sides are within 40 um, the span of a leaf cluster, so a leaf
driver is never more than half a box from its tap in either direction.
Every box of one level has the same size, so the wires from a node to its
parts have the same length at every node of that level. The levels are
given in the following table.

.. table:: Levels of the H-tree

   =====  ================  =====  ==========================  =========================
   Level  Box (um)          Boxes  Wire from the node above     Buffer
   =====  ================  =====  ==========================  =========================
   root   261.4 x 162.5     1      82 um from the clk pin      BUFx16f at the centre
   1      130.7 x 81.3      4      65.3 + 40.6 um              BUFx16f at the centre
   2      65.3 x 40.6       16     32.7 + 20.3 um              BUFx16f at the centre, one
                                                                for each 8 taps
   taps   32.7 x 20.3       64     16.3 + 10.2 um to the box   BUFx16f, 16 leaf drivers
                                   centre, then to the tap     at most, at their middle
   =====  ================  =====  ==========================  =========================

The leaf drivers of a last box are shared among taps of at most 16 drivers
each, the fanout of a leaf, split by halving as the clusters are, and each
tap stands at the middle of its drivers. The level-2 node of the box drives
all of its taps, so every tap is at the same depth, whatever the density of
the box. A node drives at most eight cells of the level below: a box
whose parts hold more taps gets one level-2 node for each group of up to
eight, all at the box's centre and fed from its level-1 node, so the depth
stays the same. Without that limit one level-2 node, over the redirect
pipeline, drove 16 taps and was the latest branch on the release-1.1
placement (probe t4). The legaliser moves a node or tap whose centre falls
on a macro to the nearest free site. A register's clock therefore passes seven cells: the pin repeater, root,
arm repeater, level 1, level 2, tap and leaf driver. The tree of release 1.1 passed 10.8 cells on
the mean for an ungated register and 9.7 for a gated one, of which 40% and
29% of the arrival at SS was delay buffers (section 3).

An arm of the tree longer than 60 um, measured centre to centre from a
node to a cell of the level below, gets a repeater (BUFx16f) at its
midpoint, which the legaliser moves to the nearest free site
(``repeat_long_arms`` in ``flow/clock_tree.tcl``). On this die that is
the root's four arms of about 106 um and no other; the arms from level 1
to level 2 are about 53 um. The repeaters were added after the plan was
reviewed, from the routes of rebuild 11 and probe t9r (section 4): the
unbuffered arms reached the level-1 nodes with 124 to 133 ps of slew at
SS in the one route and 198 to 223 ps in the other, with 35 to 38 ps and
62 to 70 ps of wire delay, while the 53 um arms of level 1 took 53 to 63
ps of slew and 11 ps of wire delay. The four repeaters are balanced by
size as a level of their own.

The port's own wire to the root (82 um) is driven by a BUFx16f beside the
``clk`` pin (``pin_repeater``), so that the port's driver (the SDC's
BUFx4) sees only that buffer's input. On rebuild 13's extraction the
port's wire was 22.9 fF and 1.44 kohm, on M7, and took 48.5 ps at SS with
114 ps of slew at the root's input, where the tree stage's estimate gave
35.6 ps and 72 ps. With a BUFx16f as the port's driving cell on the same
extracted net, the root's output read 28 ps earlier (67.7 against
95.7 ps), but that model leaves out the buffer's own delay. As built in
rebuild 14 the pin repeater took 23.8 ps itself, the wire to the root
22.5 ps, and the root's output read 92.8 ps, 2.9 ps earlier than in
rebuild 13; the mean at the route was 4.6 ps lower (``runs/route-16.rst``
section 4). On the tree stage's estimate it adds 1.7 ps to the mean
(probe t14).

BUFx16f is used for the trunk and the taps because it has about a fifth
less delay than BUFx12 at the trunk's loads (39.6 ps against 49.1 ps at
30 fF, 48.3 against 60.4 ps at 60 fF, at SS with 40 ps input slew, from the
kit's Liberty), at twice its input capacitance. The clock wires are
estimated on M5 as before (``set_wire_rc -clock -layer M5``) and routed on
M4 to M7.

On the release-1.1 placement (probe t4, section 4) one register's clock
path read as follows at SS: 35.8 ps from the port to the root's input (the
port's driver and the 82 um wire), 42.9 ps in the root (59.3 fF of load),
81.5 ps to the level-1 output (its 105 um arm and 34.8 fF), 59.6 ps at
level 2 (16 taps, 63.4 fF, 65 ps output slew against the 85 ps limit of
clock nets), 51.5 ps at the tap (12 leaf drivers, 25.2 fF) and 41.0 ps in
the leaf buffer: 312 ps in all. Each cell costs 30 to 60 ps at SS, so the
insertion follows the number of cells, and five is the fewest that reach
about 1,300 leaf drivers with fanouts of at most 16. The arm repeater
replaces the root's long unbuffered arms, whose delay and slew followed
the router's choice of layers, and the pin repeater keeps the port's
weak driver off the 82 um wire to the root.

After the tree is built, each level is balanced by size, from the root
down (``balance_by_size``): every node, tap and leaf driver is tried in
the sizes of its kind (BUFx6f to BUFx16f for the trunk and taps, ICGx1 to
ICGx5 for gates, BUFx4 to BUFx12 for leaf buffers), the timer measures its
output arrival at SS for each, and the size nearest a common target is
kept. The target is the 80th percentile of the level for the trunk and
the taps, and the median of all leaf drivers for the leaves, so that late
leaf drivers get stronger sizes and early ones weaker. A size whose output
slew at SS passes 60 ps (trunk and taps) or 45 ps (leaf drivers) is not
taken, so that the register clock pins stay under 54 ps at TT. No cell is
added. Sizes cannot slow a lightly loaded node much, so a level-2 node with
two taps stays about 17 ps ahead of one with sixteen.

1.3 Modes and corners
---------------------

The tree is the same in both modes. In ``shift`` (``test_mode`` and
``scan_en`` at 1, ``clk`` at 100 MHz) every gate copy is open through its
``SE`` pin, so every register of a chain is clocked. The chains are stitched
again in the order of the tree after it is built, so that a ``QN`` to ``SI``
hop joins two registers of one leaf except at a leaf boundary, and each
chain is cut at registers within 10 ps of the mean at both corners
(``flow/scan_chains.tcl``), as in release 1.1. A hop across a leaf, tap or
level-2 boundary sees the skew between the two leaves, and the hold repair
of the tree stage buffers it (68 scan-hop buffers in probe t4f). The tree has no mode- or
corner-dependent cell: the same seven cells stand on every path at SS and at
FF, so the spread at FF follows from that at SS.

The port budgets are counted from the mean clock arrival of all registers
of the clock (``at_mean_arrival`` in ``constraints/func.sdc``), read again
once the tree is built. The port-path registers have no leaves or trunks of
their own: they stand at the depth of every other register and are
clustered with them by place. In probe t6 the farthest of them stood
+16.9 ps from the mean at SS and +13.6 ps at FF after the tree, against
+61.8 and +55.0 ps for the builder's tree before the edits of release 1.1.

1.4 What the tree stage keeps and removes
-----------------------------------------

The following table lists the machinery of release 1.1's tree stage and
what becomes of it.

.. table:: Tree-stage machinery

   ==============================================  ========  ==================================================
   Machinery                                       Kept      Reason
   ==============================================  ========  ==================================================
   tree builder for ``clk``                        no        its separate trees for gates and registers and its
                                                             latency balancing put up to six delay buffers in
                                                             series on a path (section 3)
   macro clock pins taken off ``clk`` first        yes       they get leaf buffers of their own (section 1.1)
   macro buffers beside the nearest free leaf      no        replaced by the macro leaf buffers
   leaf buffers moved beside their registers       no        every leaf driver is placed among its registers
   (``flow/clock_leaves.tcl``)                               when it is made
   delay buffers ahead of clock gates              no        gated and ungated leaves are at one level
   port leaves, trunks, taps and feeds             no        the port-path registers stand at the common depth;
   (``flow/port_leaves.tcl``,                                the port buffers drew 3.09 mW of the 7.96 mW of
   ``flow/port_trunks.tcl``)                                 clock power in sign-off run 13 (section 3)
   port driver splits                              no        no group is late by construction
   (``split_late_leaf_drivers``)
   chains stitched again by leaf, chain cuts       yes       a hop inside one leaf needs no hold buffer
   repair at both corners, 6 ps hold margin        yes       unchanged
   ==============================================  ========  ==================================================

1.5 Targets
-----------

The targets of release 1.2 are given in the following table. Each is met in
the sign-off run of one clean rebuild; where sign-off measures the figure,
it is also a goal in ``signoff/sharda_rhe.toml``.

.. table:: Clock targets of release 1.2

   ==========================================  ====================  ==================  ====================
   Figure                                      Release 1.1 (run 13)  Release 1.2         Release 1.2 (run 16)
   ==========================================  ====================  ==================  ====================
   ``clk`` mean insertion at SS                394.6 ps              at most 300 ps      294.4 ps
   ``clk`` register spread, SS / FF            156.4 / 86.3 ps       at most 90 / 50 ps  57.9 / 36.6 ps
   clock network power (``clock_power_mw``)    7.96 mW               at most 6.4 mW      5.79 mW
   setup at SS                                 +5.1 ps               at least +20 ps     +22.2 ps
   hold at FF, every endpoint, both modes      +6.6 ps               at least +6 ps      +9.3 ps
   hold buffers                                7,601                 at most 5,000       1,764
   worst data slew, any corner                 248.3 ps              at most 240 ps      226.0 ps
   clock-pin slew at TT                        56.3 ps               at most 54 ps       46.6 ps
   port-path registers from the mean, SS, FF   32.1 / 15.5 ps        at most 30 ps       26.0 / 17.1 ps
   ==========================================  ====================  ==================  ====================

The last column is sign-off run 16 on rebuild 16, the layout of release
1.2 (``runs/route-17.rst``); the FF spread is the own clock check's
(``build/checks/clock_fast.log`` of that build) and the hold buffers are
counted from the stage logs.

Routing and extraction added 27 ps to the mean at SS between the tree
stage and sign-off in release 1.1 (367.8 ps against 394.6 ps), and the
spread grew by the same 27 ps at SS and fell by 2 ps at FF. On that
measure the tree stage aims at 273 ps of insertion and at 63 ps and 48 ps
of spread. The new tree has longer trunk wires than release 1.1's (about
250 um from the port to a leaf), estimated on M5 at the tree stage, so
the increase is a measure taken from another tree; the routed probe of
section 4 measures it for this one.

2. Limits
=========

On ASAP7 the registers on port paths must arrive within the larger of 5% of
the period and 30 ps of the mean at every corner: 50 ps for ``clk`` and
500 ps for ``pclk``. ``flow/cts.tcl`` and ``flow/route.tcl`` print, for each
clock and corner, the registers' mean arrival (the insertion delay), the
earliest and latest arrival, and the port-path register farthest from the
mean, into ``build/flow/cts_clock.rpt`` and ``build/flow/route_clock.rpt``.

3. Tree of release 1.1
======================

The tables of this section are those of the routed tree of release 1.1
(rebuild 10, judged by sign-off run 13), written by
``scripts/clock_levels.tcl`` into ``runs/clock-levels-run13.rst``, which
holds the command that made it.

.. include:: ../runs/clock-levels-run13.rst
   :start-line: 14

4. Probes on the release-1.1 placement
======================================

Each idea was tried at the tree stage on the stitched database of rebuild
10, the placement of release 1.1, in a build folder of its own, at 4
threads, with placement estimates of the wires. A probe of the tree alone
stops after the tree is built (``CTS_STOP`` set), before the scan chains
are stitched again and before repair. The clock figures are the
registers' arrivals midway between early and late (``clock_report``), and
the clock power is an estimate: OpenSTA's ``report_power`` at SS on the
probe's database, every clock net at its clock's rate and inputs at a
toggle rate of 0.1, the ``Clock`` group. It reads 7.98 mW on release 1.1's
tree-stage database, where sign-off run 13 measured 7.96 mW on the routed
tree with the throughput run's activity, so it serves to compare the
probes, not as a sign-off figure. The probes are given in the following
table.

.. table:: Tree-stage probes on the release-1.1 placement

   ==========  ===========================================  ===============  ===============  ================  ==========  ========
   Probe       Tree                                         Insertion, mean  Spread           Port-path         Clock       Hold
                                                            SS / FF (ps)     SS / FF (ps)     register, SS /    power       buffers
                                                                                              FF (ps)           (mW, est.)
   ==========  ===========================================  ===============  ===============  ================  ==========  ========
   cts-9j      release 1.1, builder's tree as built         359.7 / 215.2    154.1 / 102.9    +61.8 / +55.0     --          --
   cts-9j      release 1.1, after the stage's edits         367.8 / 219.5    129.4 / 88.5     +19.6 / -13.4     7.98        6,873
   a1          builder's tree with gate copies (40 um),     273.3 / 167.3    106.4 / 88.7     +41.1 / +41.8     --          --
               gates as macro sinks
   a1, stage   a1 with release 1.1's edits (522 delay       282.0 / 171.6    91.3 / 74.2      +18.9 / +11.8     --          4,867
               buffers ahead of gates)
   a2          a1 with leaf buffers for ungated registers   272.2 / 167.8    103.9 / 86.2     -52.9 / -36.5     --          --
   t3          H-tree halved to 40 um boxes, one tap a box  363.2 / 216.0    156.8 / 93.0     +107.8 / +61.7    --          --
   t4          quartered H-tree, taps of at most 16         285.2 / 183.4    66.6 / 45.3      -22.8 / -14.5     5.12        --
   t4f         t4 through the whole stage                   283.6 / 182.3    67.5 / 46.2      -22.7 / +14.7     5.21        4,053
   t5          t4 balanced by size                          286.1 / 183.8    66.6 / 45.2      -16.1 / +13.3     4.94        --
   t6          t5, clusters within 24 um, ICGx1 allowed     286.3 / 184.1    66.3 / 40.0      +16.9 / +13.6     5.49        --
   t7          t6, nodes of at most 8 taps, sets of 4 not   286.5 / 184.1    70.6 / 39.9      +21.7 / +13.7     --          --
               split for span, trunk slew 60 ps
   t8          t7 with trunk slew 40 ps                     282.8 / 182.6    87.6 / 49.8      +28.1 / +22.0     --          --
   t9          t6, nodes of at most 8 taps (kept)           282.3 / 182.9    57.9 / 38.1      +23.0 / +16.7     --          --
   t10         t9 with a repeater on each arm over 60 um    282.9 / 179.3    58.1 / 38.4      +23.2 / +16.9     --          --
               (kept)
   t10f        t10 through the whole stage                  281.3 / 178.1    57.3 / 36.5      +20.0 / +13.8     --          4,229
   t11         t10f, hold repair with the kit's hold        281.3 / 178.1    57.3 / 36.5      +20.0 / +13.8     --          1,455
               buffers HB1xp67 to HB4xp67 (kept)
   t12         t10 with a repeater at the midpoint of the   289.9 / 184.5    58.1 / 38.4      +23.2 / +16.9     --          --
               port's wire
   t13         t10, trunk and taps balanced to their        284.9 / 179.6    55.8 / 36.2      +19.6 / +14.4     --          --
               earliest arrival, not the 80th percentile
   t14         t10 with a repeater beside the clk pin       284.6 / 185.2    58.1 / 38.4      +23.2 / +16.9     --          --
               (kept)
   ==========  ===========================================  ===============  ===============  ================  ==========  ========

The builder's tree with gate copies (a1, a2) is 86 ps shallower than
release 1.1's, but its spread stays near 100 ps: it clusters the gate
copies and the ungated registers in separate trees, and its tree over the
gate copies left the leaf drivers at the west and east edges up to 60 ps
later than those near the centre (probe a2: leaf-driver inputs at 190 to
270 ps at SS). The edits of release 1.1 then put 522 delay buffers ahead of
gates again. A binary H-tree (t3) takes seven cells down to the boxes and
puts every leaf driver of a box on one tap, up to 122 of them, which made
it deeper and wider than release 1.1's. The quartered H-tree with taps of
at most 16 (t4) reaches every leaf driver through four cells and took the
spread to 66.6 and 45.3 ps. In t4 the spread of the leaf drivers' inputs
came from the number of leaf drivers on a tap (3 to 6 drivers: 232 ps on
the mean at SS, 15 to 16 drivers: 253 ps) and the number of taps under a
level-2 node (2 taps: 229 to 245 ps, 16 taps: 259 ps), and the spread of
the leaf stage itself (18.8 to 58.7 ps at SS) from the cluster wire: the
latest leaf drivers were gate copies of 12 to 15 registers spread over
up to 34 by 39 um. Balancing by size (t5) narrowed the taps' outputs from
44.4 to 29.0 ps but could neither slow the lightest leaf drivers nor
speed the most loaded, and clusters within 24 um (t6) took the FF spread
to 40.0 ps at the cost of 240 more leaf drivers (1,339) and 0.55 mW more
of estimated clock power. Limiting a node to eight taps (t9) took the SS
spread to 57.9 ps. Two other changes were tried with it and dropped:
keeping sets of four registers or fewer whole whatever their span (t7,
t8) left gate copies of a few registers spread over a long wire, up to
342 ps at SS, and letting the trunk cells take 60 ps of slew (t7) let the
balancing pick weaker taps that ended further apart. The most distant registers at SS in t6 are the
few single-register gate copies on light taps (247 to 255 ps) and the
slot frame gates under the level-2 node of the redirect pipeline, which
drives eight taps (308 to 313 ps); 98% of the registers lie within
261.6 and 307.3 ps at SS and 167.3 and 198.7 ps at FF.

Probe t4f ran the whole tree stage and then the global-route stage
(``flow/groute.tcl``): after the repair of the global-route stage it read
setup +43.4 ps at SS and hold +6.0 ps at FF, with 110 more hold buffers
and no congested gcell, where rebuild 10's global-route stage read +6.1 ps
and +5.7 ps. Sign-off's equivalence and structure checks passed on its
netlist with the gate copies (``signoff run --only equiv,structure`` with
a configuration that differs from ``signoff/sharda_rhe.toml`` only in
``[files] odb``: 6 and 7 items).

Rebuild 11 (``runs/route-15.rst``), the first build of the release-1.2
flow from a fresh clone, built the tree on the placement of the new grid
and routed it. Its figures are given in the following table, beside
release 1.1's (rebuild 10) at the same stages.

.. table:: clk through the stages of rebuilds 10 and 11 (SS / FF)

   ======================  ====================  ====================
   Figure                  Rebuild 10            Rebuild 11
   ======================  ====================  ====================
   tree stage, mean        367.8 / 219.5 ps      281.3 / 182.4 ps
   tree stage, spread      129.4 / 88.5 ps       56.3 / 40.1 ps
   route, mean             395.1 / 233.1 ps      298.8 / 191.0 ps
   route, spread           158.0 / 87.1 ps       60.9 / 42.6 ps
   route, port-path        -33.1 / -15.7 ps      -18.3 / -12.8 ps
   register farthest
   hold buffers, tree      6,873                 4,332
   stage
   ======================  ====================  ====================

Routing and extraction added 17.5 ps to the mean at SS and 4.6 ps to the
spread, against 27.3 and 28.6 ps for release 1.1's tree. The build
stopped in the first ECO round, so the tree has not been judged by
sign-off and its clock power has not been measured.

The same flow run from rebuild 10's stitched database (probe t9r,
``runs/route-15.rst`` section 5) routed the tree at 331.1 ps mean at SS,
48.8 ps over its tree stage, with the spread at 58.5 and 42.5 ps. The
difference from rebuild 11 lies almost wholly in the arms from the root
to the level-1 nodes, about 105 um of unbuffered wire each: 83.6 ps from
the root's output to a level-1 output in rebuild 11, 125.3 ps in the
probe, with the other cells of the path within 6 ps of each other. The
mean insertion therefore depends on how the router lays those four arms:
the 300 ps target was met by 1.2 ps in one build and missed by 31.1 ps in
the other, so the arms are the first thing to change. Paths whose registers lie under different
level-1 nodes take the whole difference between the arms and 5% OCV on
both sides (review case CR-4): after the route the CAM compare into
``cam_search_hit`` read -53.9 ps and two ``cpl_trk_data`` bits -30.8 and
-5.4 ps.

Probe t10 adds a repeater at the midpoint of each of the root's four arms
(section 1.2). At the tree stage, on placement estimates, it changes the
figures by less than a picosecond: the estimate puts every clock wire on
M5, where a 106 um arm is short enough. What it changes is the routed
arm, which the route of the next build measures. Probe t10f ran the
whole tree stage with it: 4,229 hold buffers, 3,416 of them at port
inputs, whose minimum input delay of 0 from the mean arrival
(``constraints/func.sdc``) leaves each input short by the hold
uncertainty (10 ps), the 6 ps margin, the register's hold time and the
5% late derate on its clock. Probe t11 let the hold
repair use the kit's hold buffers HB1xp67 to HB4xp67 (``repair_hold``
in ``flow/backend.tcl``), which the platform's ``*xp*`` pattern bars
everywhere else: 1,455 hold buffers (1,138 at port inputs), with the same
setup (+18.7 ps at SS) and hold (+5.1 ps at FF, against +2.3 ps in t10f)
after the stage, and 160 um2 less cell area.

Rebuild 13 (``runs/route-16.rst``) routed the tree of t10 with the hold
buffers of t11 at 303.9 ps mean at SS, 22.7 ps over its tree stage. On
its extraction nearly all of the difference lay ahead of the level-1
nodes: the port's wire to the root took 12.9 ps more than on the
estimate and the root 5.7 ps more, from the 114 ps slew at its input.
Three changes ahead of the root were tried at the tree stage. A repeater
at the midpoint of the port's wire (t12) added 7.0 ps to the estimated
mean. Balancing the trunk and taps to their earliest arrival (t13)
showed that the balancing costs the mean nothing: it added 2.0 ps,
since some weaker sizes are faster at the taps' loads. A repeater beside
the pin (t14) added 1.7 ps on the estimate, and on rebuild 13's
extraction a BUFx16f as the port's driving cell put the root's output
28 ps earlier, so it was kept; built, in rebuild 14, it gained 2.9 ps at
the root's output and 4.6 ps on the routed mean, since the driving-cell
model had left out the buffer's own 23.8 ps.

Rebuild 14 (``runs/route-16.rst`` section 4), with the pin repeater, routed
the tree at 299.3 ps mean at SS and 194.7 ps at FF, spread 54.0 and
35.9 ps, and its sign-off runs 14 and 15 read 299.0 ps, a spread of
54.2 ps at SS, 5.93 mW of clock power, 50.4 ps of clock-pin slew at TT and
the farthest port-path register 20.9 ps from the mean at SS, with 1,789
hold buffers in all. The same flow on release 1.1's placement (probe
t14r, section 6 of that record) routed the tree at 289.1 ps, against
331.1 ps for probe t9r with the arms unbuffered.

5. Tree stage of release 1.1
============================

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

5.1 Skew plan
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

5.2 Before and after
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

With the port trunks of section 5.1 and the chain cuts of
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
of section 5.1; its chain ends lie within 9.3 ps of the mean at both
corners. On the extracted route (run route-9f) the ``clk`` registers'
mean arrival was 393.4 ps at SS and 232.4 ps at FF, the spread 157.4 and
87.5 ps, and the farthest port-path register -31.7 ps from the mean at SS
(chain end ``u_dram.wr_skid_data[453]``) and -15.7 ps at FF
(``dram_wr_data[291]``): inside the 50 ps of sign-off, and 1.7 ps outside
the plan's 30 ps at SS.

5.3 First results
-----------------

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

.. ==========================================================================
.. route-10.rst : pass 8, first clean rebuild (rebuild 1), not finished
.. ==========================================================================

==============================================
Pass 8: first clean rebuild (rebuild 1)
==============================================

1. What was run
===============

``make signoff THREADS=12`` in a fresh clone of commit ``60b1af6`` with an
empty build folder, under ``env -i`` with an empty ``HOME``, started at
16:40 UTC. It ran synthesis, the floorplan, the grid, scan insertion,
placement, stitching, the tree stage and global route, and was still in
detailed routing when the session ended (section 5). No database was carried
over from an earlier pass. Synthesis to the end of global route took 35
minutes.

The runs are named as in ``runs/index.rst``: place-8r, cts-8r, groute-8r
and route-8r. Their logs are ``build/flow/logs/*.log`` of that clone.

2. Tree stage
=============

The figures below are from ``logs/cts.log`` (``report_figures``,
``clock_report`` and ``hold_buffer_classes``), on placement estimates,
beside cts-8 of ``runs/route-9.rst``, which ran the same stage scripts at
8 threads on a placement whose pins came from the grid of commit
``242d5ba`` (0.1 um clear of the M5 straps, where ``60b1af6`` keeps
0.124 um).

.. table:: Tree stage of the clean rebuild against cts-8

   ===================================  ==============  ==============
   Figure                               cts-8           cts-8r
   ===================================  ==============  ==============
   placement: setup at SS (estimate)    +91.5 ps        +81.2 ps
   placement: instances                 57,214          57,157
   builder's tree: clk spread SS / FF   151.0 / 114.1   150.5 / 93.3
   builder's tree: insertion mean SS    365.8 ps        415.3 ps
   register tree, buffers on a path     3 to 4          4
   after the stage: spread SS / FF      131.7 / 101.3   150.9 / 89.2
   insertion mean SS / FF (ps)          374.0 / 222.9   432.8 / 259.2
   farthest port-path register SS / FF  +25.6 / +14.4   +49.0 / +33.2
   hold buffers                         7,741           14,080
   of them: scan hops                   135             161
   macro inputs                         430             1,045
   port inputs                          3,522           4,866
   register to register                 3,654           8,008
   instances after the stage            67,561          73,929
   setup at SS after repair (ps)        +29.0           -0.1
   hold at FF after repair (ps)         +1.6            +3.9
   hold at SS after repair (ps)         +6.3            +2.2
   ===================================  ==============  ==============

The tree missed the skew plan of ``doc/clock.rst`` section 1.1: the
farthest port-path register stood +49.0 ps from the mean at SS
(``u_trk.u_redir.r0_valid``), against 30 ps planned. The builder's own
tree was already 50 ps deeper than on the cts-8 placement (every register
behind four buffers, where cts-8 had three or four), and its port-path
groups came out up to +59.4 ps late. The two rounds of
``split_late_leaf_drivers`` moved twelve and then thirteen tree buffers;
in the second round eight groups were already fed from the root net
(``clknet_0_clk_regs``) and stayed +16 to +38 ps late, so a third round of
the same kind could not have helped. The farthest group after the stage
was 48.5 ps from the mean.

The same stage script on the same stitched database at 3 threads (in a
folder of its own) gave the same tree to the tenth of a picosecond and the
same 14,080 hold buffers: the stage does not depend on the thread count.
The difference from cts-8 comes from its input, the placement, which
differs from cts-8's only through the pin positions of the grid stage.

Where the hold buffers go: each chain of ``hold<N>`` buffers was followed
forward, through up to five logic cells, to the first register or macro
pin, on the tree-stage databases of cts-8 and cts-8r. The largest groups
and their growth are in the following table (a probe script outside the
flow; the counts are those of its first load only).

.. table:: Hold buffers by the register or macro that they lead to

   ====================================  ======  ======
   Destination                           cts-8   cts-8r
   ====================================  ======  ======
   ``cbeat_data[*]`` D pins              2,795   3,810
   bucket data macros (``u_bkt``)        872     1,918
   ``dram_wr_data[*]`` D pins            447     1,150
   tracker macros (``u_trk``)            857     1,104
   ``u_cmd`` registers                   506     744
   ``u_trk`` registers                   229     629
   ``u_lock`` registers                  546     621
   copy buffer macros (``u_copy``)       30      356
   ====================================  ======  ======

The growth is on the port paths (``cbeat_data``, ``dram_wr_data``, whose
registers stood later than planned) and on the macro inputs, whose clock
pins hang on the register tree and so follow its deeper insertion. A fix
at the cause needs a tree whose depth does not jump with small placement
changes, or port-path leaves driven from a level of the tree whose
arrival is near the mean; neither was tried in this session.

3. Global route
===============

.. table:: Global route of the clean rebuild against groute-8

   ==============================  ===============  ===============
   Figure                          groute-8         groute-8r
   ==============================  ===============  ===============
   overflow                        0                0
   setup at SS after repair        +4.4 ps          +1.4 ps
   hold at FF after repair         +6.0 ps          +5.7 ps
   hold at SS after repair         +16.3 ps         +7.9 ps
   hold buffers added              --               1,160
   cells                           67,886           75,119
   utilisation of the core         54.4%            55.7%
   ==============================  ===============  ===============

Layer usage after the route (final congestion report): M2 31.2%, M3 35.6%,
M4 22.6%, M5 16.3%, M6 16.3%, M7 7.6%. The hold buffers of the tree stage
and global route come to 15,240, three more than the 15,237 of pass 7.

``runs/congestion-8.png`` is ``make congestion-map`` on this run's global
route database (``CONG_THREADS=3``): 887 gcells over 90% on the open
layers, none over 100%; the hot spots are the two south channels (M2 to
M4) and the M6 rows over the bitmap and frame macros.

4. Detailed route
=================

``flow/route.tcl`` at 12 threads on the global route database. The markers
after each round are in the following table, with the pass-8 route of
``runs/route-9.rst`` (stopped by hand) for comparison.

.. table:: Detailed-route markers by round

   =====  ==============  ===================  ==================
   Round  route-9 (stop)  route-8r markers     route-8r minutes
   =====  ==============  ===================  ==================
   0      37,476          49,386               9.7
   1      9,714           20,512               9.8
   2      8,634           19,984               7.8
   3      1,106           11,707               13.7
   4      671             10,566               10.9
   5      471             9,819                9.2
   6      431             9,448                9.1
   7      397             9,164                8.9
   8      372             8,513                --
   =====  ==============  ===================  ==================

Pass 5 reached no marker after 17 rounds in 34 minutes. This layout, with
7,233 more cells than groute-8 and the same grid, fell by 3% to 8% a round
after the third.

5. State at the end of the session
==================================

See the last section of this record, written when the session ended.

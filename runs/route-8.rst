.. ==========================================================================
.. route-8.rst : pass 7, a reroute and threshold-voltage swaps after the ECO round
.. ==========================================================================

==============================================================
Route run 8: pass 7, swaps in place of new hold buffers
==============================================================

1. What changed
===============

Pass 6 (``runs/route-7.rst``) left the ECO round of ``flow/eco.tcl`` as
committed at ``1885563`` (run eco-6b) with -4.7 ps of setup at SS on one
endpoint and -8.7 ps of hold at FF on 115. New hold buffers had not
closed it: the detailed router that routed them ripped up clock nets
beside them, and a second round did not converge. A partial sign-off run
on the final layout of eco-6b (``signoff`` 1.6d, stopped after its
routing group, not recorded) also found one routing violation that the
round's router had not reported: ``Corner Spacing/M3: _00536_ and
net11212 at 57.843 39.210 um``.

Pass 7 keeps the chain up to eco-6b (the committed scripts rebuild it
with ``THREADS=12``) and adds two stages after it, neither of which adds
a cell:

* ``flow/reroute.tcl`` destroys the wires of the nets listed in
  ``flow/reroute.txt`` (the two above) and routes them again;
* ``flow/vt.tcl`` swaps cells between threshold-voltage twins in place:
  cells on paths within 5 ps of a setup miss at SS to SLVT, and buffers,
  then AO and OA cells, on paths below the 6 ps hold margin to RVT, as
  long as every setup path through the cell keeps 20 ps. The twins have
  the same size and pin shapes (the stage checks each pair it uses), so
  the placement, the wires and the parasitics stay as routed.

All runs used 12 threads.

2. Reroute
==========

The first try stopped with DRT-1231 on ``u_trk.g_slot[20].id[3]``'s SE
pin, as the second pass-6 round had. The second try
(``flow/eco_round.sh``), with that cell's nets and those of its
neighbours routed again too (25 nets), read 81, 11 and 4 violations after
its first three rounds (the first two about 3 minutes each, over the
whole die) and none after the fourth, in 6 minutes of detailed routing.
Comparing the DEF before and after net by net, the vias of 19 nets moved
(``_00536_`` and ``net11212`` among them, and the clock net
``clknet_2_2__leaf_u_trk.g_slot[20].frame_clk`` of the stopped cell); the
others kept their wires and their 154,462 patches.

The stage's first version wrote its database after ``extract_parasitics``,
which had left every wire without its patches (1,468 left, against
154,473 in the ECO round's database) and in a compact style; sign-off
run 6 failed routing, DRC and LVS on that (``runs/signoff-5.rst``). The
stage now writes the database before the extraction, as the ECO round
does.

.. table:: Flow figures before and after the reroute (extracted)

   ==========  ===========  ===========  ==========  ==========
   Database    SS WNS (ps)  SS hold      FF WNS      FF hold
   ==========  ===========  ===========  ==========  ==========
   eco-6b      -4.7         +7.7         +251.3      -8.7
   reroute-7   -4.7         +7.7         +250.9      -9.0
   ==========  ===========  ===========  ==========  ==========

3. Threshold-voltage swaps
==========================

On the reroute database (run vt-7), with the budgets counted as in the
ECO round (SPEF, SDC, SPEF, ``flow/port_budgets.tcl``):

* slew: two pins on the net of the LVT buffer ``place10401``,
  ``_76155_/B2`` and ``_76149_/A``, read 320.7 and 320.6 ps at SS against
  the SDC's 320 ps already in the ECO round's database (sign-off run 6
  failed electrical on them); the buffer became SLVT, and the worst slew
  slack rose from -0.7 to +8.3 ps;
* setup: three endpoints were below 5 ps at SS; five cells became SLVT
  (``cpl_trk_data[50]`` from -4.7 to +15.0 ps, ``cam_search_hit`` from
  +0.8 to +5.1 ps, ``cpl_trk_data[41]`` from +4.0 to +14.9 ps);
* hold: 347 endpoints were below 6 ps at FF; 879 cells became RVT (766
  BUFx2, 74 OA21x2, 32 AO21x1, 7 OAI21x1). 54 endpoints stayed below
  6 ps, all of them at or above 0 ps, because every cell on their paths
  was already RVT or was a flip-flop; the worst is
  ``dram_rd_data_data[168]`` to ``cbeat_data[168]`` at +0.2 ps, whose
  four hold buffers are RVT.

No swap lowered the worst slew slack below 5 ps or the capacitance slack
below 0.1 fF (12.71 fF before and after).

.. table:: Flow figures after the swaps (vt-7)

   ==========  ===========  ===========  ==========  ==========
   Database    SS WNS (ps)  SS hold      FF WNS      FF hold
   ==========  ===========  ===========  ==========  ==========
   vt-7        +5.1         +7.7         +250.9      +0.2
   ==========  ===========  ===========  ==========  ==========

Cells by flavour after the swaps: LVT 74,271, SLVT 21, RVT 879. Clock
arrivals did not change (port-path registers at most 37.2 ps from the
mean at SS, ``cbeat_data[38]``).

Two earlier tries of the stage ran on eco-6b itself, before the reroute
stage existed. The first took the slack that ``get_property`` gives, in
ps, as seconds, so each endpoint stopped at 0 ps instead of 6 ps, and it
swapped buffers only: eight ``dram_wr_data[*]`` endpoints stayed below
0 ps (-3.6 ps at worst), since their paths held one buffer each, already
RVT. The second, with the units corrected and the AO and OA families
added, read +0.8 ps of setup at SS and +0.5 ps of hold at FF; the setup
target of 5 ps was set after it.

4. Result
=========

The final stage, GDS and views were built from vt-7 and judged by the
whole sign-off run 7, which passed (``runs/signoff-5.rst``): setup +5.1 ps
at SS, hold +0.2 ps at FF, no routing or DRC marker, and no pin over its
slew limit. ``runs/route-8.png`` shows the layout. Sign-off run 6 had
judged the first version of these stages and failed (same record).

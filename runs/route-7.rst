.. ==========================================================================
.. route-7.rst : pass 6, the ECO rounds again on the pass-5 routing
.. ==========================================================================

=============================================================
Route run 7: pass 6, port budgets as sign-off counts them
=============================================================

1. What changed
===============

Sign-off run 5 (``runs/signoff-4.rst``) failed only on hold at FF: 25
input-port paths, ``dram_rd_data_data[*]`` to ``cbeat_data[*]``, by up to
4.2 ps, where the pass-5 ECO round had read +3.3 ps. The port budgets of
``constraints/func.sdc`` count from the register nearest the mean clock
arrival (``at_mean_arrival``), which the SDC picks when it is read. The
ECO round read its SDC before its SPEF, so the pick was made on wire
estimates. A session on the pass-5 ECO database (``make`` with a scratch
script, 4 threads) read:

.. table:: Reference register of the clk port budgets, pass-5 ECO database

   ============================  ==================================  ==================  ==================
   SDC read                      Register                            SS, from the mean   FF, from the mean
   ============================  ==================================  ==================  ==================
   before the SPEF (the round)   ``alloc_id[0]``                     +17.9 ps            +8.3 ps
   after the SPEF                ``u_trk.g_slot[28].frame[14]``      0.0 ps              -0.1 ps
   at SS alone (sign-off)        ``u_dram.credit_owed[5]``           0.0 ps              --
   at FF alone (sign-off)        ``copy_req_new[27]``                --                  0.0 ps
   ============================  ==================================  ==================  ==================

With the SDC read after the SPEF, the session read -4.3 ps of hold at FF;
with the copies of ``flow/port_budgets.tcl`` added (every referenced port
delay counted from the SS and the FF register as well), -4.2 ps on 25
endpoints, which is sign-off run 5's figure. Setup at SS stayed +1.5 ps.
So the flow's session and sign-off agree on this database, and the cause
of the pass-5 miss was the order in which the round read its files; on
this database the register picked with both corners loaded lies within
0.1 ps of each corner's mean once the SPEF is read first.

Changes, in ``flow/eco.tcl`` and ``flow/port_budgets.tcl``:

* the round reads the SPEF, the SDC, and the SPEF again, and then adds
  the copies of ``flow/port_budgets.tcl``;
* the nets of the cells beside the edits are routed again as before, but
  not their clock nets (section 2);
* ``flow/eco_hold.tcl``, the hold round at FF alone, is removed; it too
  read its SDC before its SPEF.

All runs used 12 threads; the first rounds (eco-6a to eco-6c) started
from the pass-5 detailed route (``route.odb`` of ``runs/route-6.rst``),
and the second round (eco2-6) from eco-6b.

2. ECO round, four tries
=========================

.. table:: Pass-6 ECO rounds (flow figures, extracted; SS and FF)

   ==========  ========  ===========  ==============  ==========================================
   Run         Cells     SS WNS (ps)  Hold (ps)       Notes
   ==========  ========  ===========  ==============  ==========================================
   eco-6a      75,171    -4.6         +8.2 SS,        1,178 hold buffers on 1,017 endpoints;
                                      -16.3 FF        11,576 nets routed again; 0 violations
   eco-6b      75,171    -4.7         +7.7 SS,        as eco-6a, with 566 clock nets of the
                                      -8.7 FF         neighbours left; 11,010 nets; 0 violations
   eco-6c      75,171    -4.7         +7.7 SS,        as eco-6b, with 2,190 routed clock nets
                                      -8.7 FF         marked FIXED during the detailed route
   eco2-6      --        --           --              on eco-6b: 420 hold buffers on 337
                                                      endpoints; stopped, 2,544 violations
   ==========  ========  ===========  ==============  ==========================================

The three first rounds made the same edits: no clock edit, no change to the
grid, 24 input buffers, 8 buffers for slew, 12 cells resized for setup and
1,178 hold buffers (996 in pass 5, whose budgets counted from
``alloc_id[0]``). The detailed routes of eco-6a and eco-6b read 29,830
and 28,760 violations after the first round and none after round 17, in
25 and 30 minutes.

Run eco-6a clocked ``cbeat_data[35]`` 21.3 ps later at FF than the pass-5
round had (272.1 ps against 250.8 ps): the net from
``clkbuf_4_1__f_clk_regs`` to its leaf buffers came back from the router
with more load (58.2 fF against 52.8 fF), and the leaf
``clkbuf_leaf_187_clk_regs`` took 70.4 ps from it against 50.3 ps. The
round destroys and routes again every net of the cells beside its edits,
and the clock nets of leaf buffers were among them, so run eco-6b left
the neighbours' clock nets as they were.
It still clocked 320 registers (181 of ``cbeat_data[*]``, 139 of
``dram_wr_data[*]``) more than 5 ps later at FF than the detailed route
had (the pass-5 round: none; at most +3.0 ps), up to +13.5 ps at
``cbeat_data[196]`` and its neighbours. No cell on those
clock nets had changed, and no clock net was among the nets the round
destroyed, yet ``clknet_4_0__leaf_clk_regs`` came back with 24.1 fF
against 16.9 fF in the detailed route's SPEF: the router itself had
ripped it up and routed it again while it repaired the region of the new
hold buffers, where the input-port paths into ``cbeat_data[*]`` each
carry up to seven.

Run eco-6c tried to keep the router off them: a scratch change to
``flow/eco.tcl`` marked the 2,190 routed clock nets that the round did
not destroy as FIXED (``setWireType``) while the detailed router ran, and
ROUTED again after it. The router read the same violation counts after
each of its 17 rounds as in eco-6b, and the round ended with the same
figures to the tenth of a picosecond, so this build's detailed router
does not keep a regular net's FIXED wiring out of its repair. The change
was not kept. The flow has no way yet to keep the router off a routed
clock net; this is listed as a weakness.

A second round on eco-6b (eco2-6, ``make eco2``) found 337 endpoints
below the 6 ps hold margin and inserted 420 hold buffers, one buffer for
slew and one threshold-voltage swap for setup; 422 cells were new,
resized or moved, beside 1,980 others (73 clock nets left as routed).
Its first try stopped with DRT-1231 on ``u_trk.g_slot[20].id[3]``'s SE
pin as its detailed route began; the second, with that cell's nets
routed again too (3,453 nets), read 12,155, 3,972, 3,222, 2,672 and 2,544
violations after its first five rounds, about 8 to 10 minutes a round,
and was stopped 38 minutes in as not converging, like the second round of
pass 4 (``runs/route-5.rst``). Its edits lie in the same region as the
first round's. The chain therefore still ends with the first round
(``ECO_LAST=eco``).

The final stage, GDS and views were built from eco-6b (``make gds
views``), and ``signoff run signoff/sharda_rhe.toml --only slack,clocks
-j 12`` (``signoff`` 1.6d, not recorded, on an uncommitted tree whose
flow scripts are those of commit ``1885563``) timed it: setup at SS
-4.7 ps on 1 of 26,590 endpoints (``u_trk.post_slot[1]`` to
``cpl_trk_data[50]``), hold at FF -8.7 ps on 115 endpoints in each mode
(worst ``dram_rd_data_data[168]`` to ``cbeat_data[168]``), which are the
flow's own figures for eco-6b to the tenth of a picosecond. Its clocks
group passed (16 of 16): port-path registers at most 37.2 ps from the
mean at SS (``cbeat_data[38]``, limit 50; 31.7 ps in sign-off run 5) and
clock pin slew 40.5 ps at TT.
The layout of eco-6b was therefore not taken further, and the pass-5
layout stays the result.

3. Pictures
===========

No picture of pass 6 is committed: its layout was not taken further, and
``runs/route-6.png`` shows the layout that stays the result.

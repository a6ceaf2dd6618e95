.. ==========================================================================
.. route-5.rst : pass 4, ECO rounds again on the pass-3 routing
.. ==========================================================================

=========================================================
Route run 5: pass 4, the ECO stage again on the routing
=========================================================

1. What changed
===============

Pass 4 keeps the pass-3 database up to detailed routing (``route.odb`` of
``runs/route-4.rst``: the RTL, synthesis, floorplan, grid, placement, tree
and routing are unchanged) and runs the ECO stage again with the fixes that
sign-off run 3 called for (``runs/signoff-2.rst``), all in
``flow/eco.tcl`` and ``flow/supply_eco.tcl`` of commit ``ed0fc24``:

* the incremental global route starts before the first edit, so the nets
  of the input buffers are routed (8 were open in run 3);
* the nets at the previous stage's router markers, and those of the cells
  within one row of each marker, are routed again;
* a tree buffer whose leaf buffers all drive late port-path registers is
  fed from one tree level up (not needed in this pass: the first round's
  copy of ``clkbuf_4_13__f_clk_regs`` already brought the farthest
  port-path register to +40.5 ps at SS);
* own M7 pairs over the macros that have own M6 pairs and less M7 over
  them (``u_trk.u_bitmap_ram`` and ``u_bkt.u_tag_ram``), for the 20.1 mV
  that run 3 read at the bitmap macro;
* the supply via stacks (M2 to M5) within two rail pitches of the four M3
  short markers of the routing taken out (42 vias, 14 stacks, on the strap
  pair at x = 207.58 to 208.30 um, y = 1.35 to 5.67 um).

Both rounds ran on 12 threads. The final stage, GDS and views ran the
scripts of ``991ec10``, which reads the first round (``ECO_LAST=eco``,
section 3).

2. ECO round 1
==============

.. table:: Pass-4 ECO round 1 (flow estimates; SS and FF corners)

   ==============  ========  ===========  =============  ===========================================
   Stage           Cells     SS WNS (ps)  Hold (ps)      Notes
   ==============  ========  ===========  =============  ===========================================
   detailed route  75,124    -86.5        -16.3 SS,      pass 3, 4 shorts
                                          -19.6 FF
   ECO round 1     76,612    +3.3         -11.7 SS,      1,536 cells new, resized or moved;
                                          -34.7 FF       15,721 nets routed again; 0 violations
   ==============  ========  ===========  =============  ===========================================

* Port-path registers: five leaves of ``clkbuf_4_13__f_clk_regs`` (worst
  register +58.3 ps at SS) went onto a copy of it; after the round the
  farthest port-path register read +40.5 ps at SS and +39.8 ps at FF
  (limit 50).
* Clock leaves: 319 register clock pins above 55 ps at SS, on 38 leaf
  buffers, which moved to the middle of their registers.
* 22 input ports got a buffer.
* Supply grid: 12 own M7 straps (three pairs over each of the two macros),
  each joined to the macro's own M6 straps (7 or 10 vias) and to the M8
  straps above (5 to 9 vias); 42 vias taken out. ``check_power_grid``
  found every shape of VDD and VSS connected after legalisation. 98 signal
  nets with M7 wires on or within 0.2 um of the new straps, and 72 nets at
  the markers, were routed again.
* Repair: 12 buffers on 9 slew misses, 12 cells resized for setup, 1,453
  hold buffers.
* Detailed route: 40,743 violations after the first of its rounds, then
  3,924, 2,631, 518, 188, 102, 53 and 0 after round 31, in 29 minutes 46
  seconds; the whole round took 41 minutes.

The routed and extracted round reads hold misses of -11.7 ps at SS and
-34.7 ps at FF: the repair ran on the parasitics of the routing before the
round, in which the 38 moved leaf buffers still had their old wires.

3. ECO round 2, stopped
=======================

The second round found 11 register clock pins above 55 ps on 4 leaf
buffers (``clkbuf_4_0__f_clk_regs`` at 92.2 ps after its move in round 1),
split one more late leaf, and repaired the hold misses; 1,012 cells were
new, resized or moved and 9,610 nets were routed again. Its detailed route
read 28,706, 4,733, 3,366, 2,382, 2,137, 2,097 and 2,066 violations after
its first seven rounds (about 6 minutes each; shorts on M2 to M4 and
end-of-line keep-out were most of them), and was stopped there as not
converging. The final stage reads the first round (``ECO_LAST=eco`` in
``flow/backend.mk``), so the hold misses of round 1 stand in this pass.
The stopped round's database and log are not kept in the repository.

4. Picture
==========

``runs/route-5.png`` (``make layout-picture OUT=runs/route-5.png``) shows
the metal and via layers above the cells of the pass-4 GDS.

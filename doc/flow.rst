.. ==========================================================================
.. flow.rst : implementation flow stages, settings and figures
.. ==========================================================================

=====================================
Sharda-RHE implementation flow
=====================================

1. Stages
=========

The block is built by the project's own Yosys and OpenROAD scripts, one
script per stage, each writing a checkpoint under ``build/flow/``. Make
runs the stages in order and reruns a stage only when one of its inputs has
changed; ``make clean-STAGE`` removes a checkpoint and every later one, so a
run can restart from any stage. OpenROAD runs with ``THREADS`` threads in
every stage (8 unless given). The detailed router's result depends on the
thread count, so a layout is rebuilt with the count it was built with: the
runs since pass 5 used ``THREADS=12``.

The stages are listed in the following table.

.. table:: Flow stages

   ===========  ======================  ======================  ==============================
   Target       Script                  Checkpoint              Work
   ===========  ======================  ======================  ==============================
   synth        flow/synth.tcl          synth.v                 RTL to ASAP7 cells, slow corner
   floorplan    flow/floorplan.tcl      floorplan.odb           outline, macros, pins, taps
   pdn          flow/pdn.tcl            pdn.odb                 supply grid from the current
   scan         flow/scan.tcl           scan.odb                scan flip-flops
   place        flow/place.tcl          placed.odb              placement and repair
   ci-place     flow/place.tcl          global_place.odb        global placement only, for CI
   stitch       flow/stitch.tcl         stitched.odb            scan chains by location
   cts          flow/cts.tcl            cts.odb                 clock trees to the skew plan,
                                                                chains by leaf, repair SS, FF
   groute       flow/groute.tcl         groute.odb              global route, repair, antennas
   route        flow/route.tcl          route.odb, route.spef   detailed route, extraction
   eco          flow/eco.tcl            eco.odb, eco.spef       repair round 1 on the routing
   eco2         flow/eco.tcl            eco2.odb, eco2.spef     repair round 2, slow nets split
   reroute      flow/reroute.tcl        reroute.odb, .spef      nets of the ECO router's
                                                                markers again, or a copy
   vt           flow/vt.tcl             vt.odb, vt.spef         Vt swaps for hold and setup
   final        flow/final.tcl          final.odb, final.v      fill, supply check, netlist
   gds          flow/gds.py             final.gds               cells merged by KLayout
   views        flow/views.tcl          views/                  LEF, Liberty SS and FF, SDC
   ===========  ======================  ======================  ==============================

The back end is described in ``doc/clock.rst`` (clock trees) and in the run
records under ``runs/``. ``flow/groute.tcl`` stops the flow before detailed
routing unless global routing left no overflow and the worst setup and hold
slack at both corners is above -50 ps. Each Liberty view is written in an
OpenROAD session that loads only its own corner, since with both loaded the
fast view takes the slow clock-to-output delays.

Since pass 8 every clock edit is made in the tree stage (``doc/clock.rst``,
section 1.1): the port-path registers on leaf buffers of their own, the
split of late port-path drivers (``flow/port_registers.tcl``), the moves
of leaf buffers beside their registers (``flow/clock_leaves.tcl``) and
the balancing of gated branches. The global-route stage and the ECO round
only report the clock. Until pass 7 they made the split and the leaf moves
again, each on other parasitics than the repair that followed.

``flow/eco.tcl`` works on the extracted routing, in two rounds, each routed
and extracted again (``flow/eco_round.sh`` runs a round and tries it again
if the router stops with DRT-1231). A round puts a buffer on each input
port that meets logic directly (``flow/port_registers.tcl``), and runs
``repair_design`` before the setup and hold repair; it reports the clock
but no longer edits it (until pass 7 it also moved leaf buffers and split
late port-path drivers). Setup and hold misses are repaired in the
same round, and every net on a new, resized or moved cell, and every net of the cells beside them (same and adjacent
rows) is routed again, except the neighbours' clock nets. Without the
neighbours, the router stopped with DRT-1231 on a pin whose old wire no
longer met its access points. Their clock nets are left as routed since
pass 6: routed again, the net from ``clkbuf_4_1__f_clk_regs`` to its
leaf buffers came back with 5.4 fF more, and ``cbeat_data[35]`` was
clocked 21 ps later at FF (``runs/route-7.rst`` section 2). The router
can still rip up a routed clock net while it repairs the region of the
edits; nothing in the flow prevents that yet.

The chain goes on from the last round taken, ``ECO_LAST`` in
``flow/backend.mk``, ``eco2`` by default since rebuild 9. The first round
repairs the design rules with ``repair_design``, which buffers a net along
its placement estimate, and that estimate reads long nets of many loads
far short of their extraction. On rebuild 8 the first round hung the 53
test-enable pins of ``u_trk``'s frame gates on one BUFx24 (``wire21782``):
its estimate gave 133 ps at the farthest pin, the routed net was 249.5 um
long (205 um of it on M2 and M3) with 14.2 kOhm and 44.6 fF extracted,
and the pin read 366 ps against the SDC's 250 ps. The second round reads
the first round's extraction, counts the pins over the slew and
capacitance limits as a miss, and splits each net of two or more loads
over the repair's target into groups of nearly equal count by position,
each with a BUFx8 at its centre (``flow/slow_nets.tcl`` derives the number
of groups from the extracted slews); ``repair_design`` then handles the
rest. Until commit ``4418abc`` only nets of 8 or more loads were split:
on rebuild 17 ``repair_design`` left ``net16746`` (7 loads over about
100 um, 336 ps on the first round's extraction) on its estimate, and three
of its loads read 325 to 327 ps at sign-off. A
round that finds no miss copies its input through. ``ECO_LAST=eco`` takes
the first round alone. In pass 4 and pass 6 a second round, which then
repeated the first round's repairs on a larger set of misses, did not
converge (about 2,000 violations after seven rounds, ``runs/route-5.rst``;
2,544 after five, ``runs/route-7.rst``).

Both rounds run ``repair_timing -setup`` with ``-skip_buffer_removal``.
The resizer's first setup move takes buffers out and hangs their loads on
the net before them, judged on the estimate: on rebuild 8 it took
``place10397`` out, ``net10398`` went from 13 to 25 loads, and 24 of them
read up to 339 ps of slew at sign-off.

The port budgets of ``constraints/func.sdc`` count from the register whose
clock arrival lies nearest the mean (``at_mean_arrival``), and the SDC
picks that register when it is read. Sign-off reads the extracted layout
and times one corner at a time, so it takes the register nearest the mean
at each corner. Until pass 5 the ECO round read its SDC before its SPEF,
so the register was picked on wire estimates: on the pass-5 ECO database
that was ``alloc_id[0]``, whose extracted clock arrives 17.9 ps after the
SS mean and 8.3 ps after the FF mean. The round then read +3.3 ps of hold
at FF where sign-off run 5 read -4.2 ps on 25 input-port paths
(``runs/signoff-4.rst``). With the SPEF read first, the same database
read -4.3 ps at FF in the flow, and with the copies below -4.2 ps on 25
endpoints, sign-off's figure (``runs/route-7.rst`` section 1).

Since pass 8 ``flow/route.tcl`` also reads its SPEF, then its SDC, then
the SPEF again, so its report picks the reference register on extracted
arrivals. On the pass-5 routed database this moved the route stage's own
hold figure from -20.8 to -29.5 ps at FF and from -25.1 to -43.2 ps at
SS; the routed layout is the same, only the report changes.

Since pass 6 the round reads the SPEF, then the SDC, then the SPEF again
(the SDC's ``set_load`` is timed only once the SPEF is read after it), and
``flow/port_budgets.tcl`` gives every port delay with a reference
register a copy (``-add_delay``) counted from the register nearest the
mean at each corner alone. The timer keeps the worst of them, which
includes the one that sign-off takes at each corner; the SDC itself is
not changed. The hold round at FF alone that pass 5 tried
(``flow/eco_hold.tcl``, removed) also read its SDC before its SPEF.

After the round, two stages finish the routed database without a new
cell:

* ``flow/reroute.tcl`` destroys the wires of the nets that the last ECO
  round's detailed router named in its own marker report
  (``eco_drc.rpt``, written on the same database) and routes them again
  (incremental global route, then the detailed router); when that report
  lists no marker, the stage copies the database through. An unparsed
  line of the report fails the stage. Until pass 7 the stage read a
  committed list of nets named by a sign-off report on one layout. Like
  the ECO round, it writes its database before ``extract_parasitics``,
  which rewrites every wire it reads without the router's patches (the
  short pieces of metal at vias and line ends): written after it, the
  first pass-7 try held 1,468 patches where the ECO round's database held
  154,473, and sign-off run 6 read thousands of corner-spacing and
  via-enclosure markers (``runs/signoff-5.rst``). When the router stops
  with DRT-1231, ``flow/eco_round.sh`` tries the stage again with the
  pins named in that try's own log.
* ``flow/vt.tcl`` changes the threshold voltage of cells in place. The
  driver of each pin over the slew limit becomes SLVT (the pass-6 ECO
  round left two pins 0.7 ps over the SDC's 320 ps at SS); cells on
  paths within 5 ps of a setup miss at SS become SLVT; buffers, then AO
  and OA cells, on paths below the 6 ps hold margin at any corner become
  RVT, as long as every setup path through the cell keeps 20 ps and the
  worst slew and capacitance slack over the design stay above 5 ps and
  0.1 fF. The
  twins of a swap must have the same size and pin shapes (the stage stops
  otherwise), so placement and wires stay as routed and the round's
  parasitics still hold. A new hold buffer needs a new route, and in
  pass 6 the router that routed 1,178 of them ripped up clock nets beside
  them and clocked 320 registers up to 13.5 ps later
  (``runs/route-7.rst``); a swap moves no clock arrival. The swaps are
  listed in ``build/flow/vt_swaps.rpt``; the RVT views are read only from
  this stage on (``flow/rvt.tcl``), so no earlier stage can place RVT
  cells.

A round starts the incremental global route before its first edit, so that
every net that an edit makes or changes is routed globally at its end (in
pass 3 the input buffers were placed before it started, and their eight
nets were left open). The nets that the previous stage's router marker
report names, and those of the cells within one row of each marker, are
routed again. A tree buffer whose leaf buffers all drive late port-path
registers, so that a copy would change nothing, is fed from the net one
tree level up instead.

The grid stage builds every supply wire that sign-off needs. Each macro
with own M6 pairs (tag, bitmap and frame macros) gets own M7 pairs of
0.544 um there, five or six, from its measured power (``doc/power.rst``
section 5). The ECO round still calls ``add_macro_m7_pairs`` from
``flow/supply_eco.tcl``, which adds three such pairs to any such macro
that has less VDD M7 over it; on a grid built by ``flow/pdn.tcl`` it finds
every macro covered and adds nothing (run on the grid probe of pass 8).
The round's other amendment stays in the round, because it answers a
router marker: it takes out the supply via stacks from M2 to M5 within
two rail pitches of a marker that names a supply net. In pass 3 four M3
shorts lay on such stacks in front of ``u_copy.g_bank[1].u_high``, and the
rails there are then fed by the strap 9.6 um to the west. In pass 7 it
took out none.

Port pins on M5 keep 0.1 um clear of the M5 straps: the grid stage places
the floorplan's pin rows again once its straps exist (``flow/pins.tcl``),
and the floorplan check fails on a pin nearer than that (``pin-straps``).
Until pass 7 83 of the 827 M5 pins of the pass-5 placement stood nearer.

``flow/libraries.tcl`` holds what every OpenROAD stage shares: the kit's
views, the cells that are never placed and the signal layers.
``scripts/check_floorplan.tcl`` runs after ``place`` and ``ci-place``.

2. Constraints
==============

``constraints/func.sdc`` and ``constraints/shift.sdc`` are in ps and fF, as
the kit's Liberty. Both can be read again after clock tree synthesis with
``clock_tree_built`` set to 1, which propagates the clocks and lets
``at_mean_arrival`` name a reference register.

Every input is driven by ``BUFx4_ASAP7_75t_L``. The neighbouring blocks drive
their ports from a register through a buffer of middle strength; x4 stays
within the drive of 8 that sign-off allows and does not hide the input slew
that a weaker cell would give. The loads follow the wire to the next
block, at the platform's 0.17 fF/um plus one input pin of about 0.6 fF:

.. table:: Port loads

   =========================================  =====  ======================================
   Ports                                      Load   Reason
   =========================================  =====  ======================================
   dram_*                                     3 fF   controller abuts the south edge,
                                                     about 10 um of wire
   cmd_*, lock_*, redir_*, apb_*, scan_out    5 fF   front end and APB fabric, about 25 um
                                                     of top-level wire to the next repeater
   =========================================  =====  ======================================

The resets ``rst_n`` and ``presetn`` and the crossings between ``clk`` and
``pclk`` are bounded by ``set_max_delay -ignore_clock_latency`` (one ``clk``
period, or one ``pclk`` period for ``presetn``) and have no hold check.
The resets carry an input delay of 0 only so that their paths are timed.

3. Synthesis
============

* The RTL list is ``design.json``'s, without the macro models; the macros and
  kit cells are black boxes from the kit's Liberty.
* Assertions are removed before synthesis. Kept, they held logic alive that
  drives nothing else: the first synthesis gave 138,642 cells with them and
  50,844 without.
* The stock adder map (``FAx1``, ``HAxp5``) is not used and ``synth`` runs
  without its own ABC pass, as the closing notes advise for ASAP7 at this size;
  ABC maps the logic for 1000 ps against the SS Liberty, LVT only.
* Every flip-flop is ``DFFHQNx1``, which has a scan twin; ``DFFHQx4`` has none.
  SLVT is left to the timing repair, which keeps it under 28% of instances.
* Registers are renamed after the signals they hold (``rename -wire``), so
  paths read in RTL terms.

4. Floorplan
============

The outline is derived from the netlist, each flop counted at the area of
``SDFHx1`` because scan replacement follows: the cells and macros fill 50%
of the core, and the die, including a 1.08 um margin, is 1.6 times as wide
as it is high.

Macros are found by master and by data flow: the script follows each
macro's ``wd_in[0]`` back through up to three register stages to the DRAM
read-data bit that feeds it, which tells the copy buffer's halves apart and
orders the bucket macros by the bits of the line they hold.

* South band: the four 64x256 macros flush with the core's south edge, bits
  255:0 facing channel A at a quarter of the width and bits 511:256 facing
  channel B at three quarters, mirrored (MY) west of a channel so that
  every pin edge faces it.
* Middle band: the four 256x128 macros as facing pairs over the same
  channels; between the pairs the tag macro faces east, and the 64x28 and
  64x64 face west at the top of the band, next to the redirect pipeline.
* The channel is 29.9 um wide: 256 read-data pins at two M5 tracks, a halo
  each side and 1 um. Macros are never turned by 90 degrees.
* Every macro has a 2.16 um halo (eight rows), stored on the instance,
  cut from the rows and covered by a placement blockage.
* Pins: each half's DRAM data in bit order under its channel, read data on
  M5 and write data on M3 at two tracks; the other DRAM ports between the
  halves; command, redirect (with ``clk`` and ``rst_n`` at the middle) and
  lock ports on the north edge; APB, ``pclk``, ``presetn`` and the test
  ports on the west edge.
* M7: vertical routing blockages, one in the middle third of each of nine
  equal pitches, cover one third of the width for the top level.
* Taps every 25 um, inside the kit's 30 um rule.

5. Power grid
=============

The grid is sized in ``flow/pdn.tcl`` from the peak current, following
"Power Planning Commands" (Part II, Chapter 23.2, sections 2 to 8) and
"Lesson 27: Power Network Synthesis": the nets are declared, widths come from
the current, each pair of strap layers is checked to cross, every net is
checked to be connected right after the grid is built, and what was built is
printed. The current is an estimate: 3 mW for each single-port macro and 4 mW for the
bitmap macro (the specification's figures), and 0.6 uW for each standard cell
at 1 GHz, with the cell count of the floorplan taken 1.42 times (the clock
tree, repair and hold buffers brought 51,936 cells to 73,647 in the first
full pass), all times 1.25. The 21 mV allowed (3% of 0.70 V) is shared among
rails (25%), M5 (20%), M6 (15%), M7 (10%) and the M8/M9 mesh from the bumps
(30%).

* A VDD rail feeds the two rows beside it, at the current of full rows where
  cells stand, and a row that ends at a macro halo or the core edge is fed
  from one end. M5's pitch is the longest rail that one strap can feed so
  (drop = i r L^2 / 2), rounded so that whole pitches divide the core.
* M6 is pitched by the same one-ended rule for M5; M5 takes the narrowest
  width for which M6 is no closer than M5.
* M7 carries two pairs in each free part of the reservation pitch, evenly
  spaced across the strips, and none inside a strip. M6-M7 and M8-M9 vias
  use cut pitches of 0.078 and 0.114 um.
* M8 and M9 carry only VDD and VSS, with three straps of each rail under
  every 16 um pad, sized as a sheet fed over the pad for the busiest bump
  (the macros within its area at their estimate, the rest at the logic
  density).
* Each macro gets an odd number of M5 pairs (at least three) over its M4
  supply pins, so that one stands over the middle of its pins; the tag and
  bitmap macros, too dense for the core's M6 pitch, and the 64x28, lower
  than two M6 pitches, get M6 pairs of their own, and the 64x28 also three
  M7 pairs of its own.

The first sizing (rails fed from both ends at the average logic density)
gave a worst drop of 127.7 mV (20.3%) in a scratch analysis; the record is
``runs/grid-1.rst``.

6. Scan and placement
=====================

``flow/scan.tcl`` rebuilds every ``DFFHQNx1`` as ``SDFHx1`` under its own
name (odb swaps only masters of equal pin count). ``SE`` is the
``scan_en`` port; ``SI`` takes the flop's own output until the chains are
stitched after placement, so ``scan_in`` and ``scan_out`` stay as in the RTL.

``flow/place.tcl`` reads ``func.sdc``, in which any object query that
matches nothing stops the run, and stops when ``check_setup`` reports
anything. Global placement is timing and routability driven at a target
density of the cells' share of the rows plus 0.25, which leaves room for
repair, clock and hold buffers. ``repair_design``, detailed placement and
``repair_timing`` follow at the slow corner, and new cells are joined to the
supply nets after each step.

7. Checks
=========

``scripts/check_floorplan.tcl`` reads a placed database and prints, for
each target, what it saw: outline ratio, utilisation of the synthesised
cells and macros, macro legality and orientation, cells inside halos, pin
edges and the DRAM bit order, signal and supply layers, the M7
reservation, the scan flop share, the SLVT share and supply connections.
After global placement (``make ci-place``) halos and rail connections are
not yet judged.

The check has been seen to fail:

* on ``placed.odb`` from the first placement run, in which
  ``repair_design`` had added buffers after the grid's global connection:
  ``FAIL supply 8508 supply pins without a net``; ``flow/place.tcl`` now runs
  ``global_connect`` after each step that adds cells;
* on a copy of ``placed.odb`` with ``dram_wr_data[0]`` moved to the north
  edge: ``FAIL pin-sides ... dram_wr_data[0] on the north edge, not south``
  and ``FAIL pin-order ... 1 out of order``, exit status 1.

8. Figures
==========

The figures below come from ``make place`` on the RTL in ``rtl/`` at the
time of writing, with the logs in ``build/flow/logs/``. They rest on the
typical-only macro views and the estimated grid current, so they are
estimates. The layout picture of that run is ``build/flow/place.png``.

.. table:: Flow figures

   =====================================  ===================================  ==========
   Figure                                 Value                                Stage
   =====================================  ===================================  ==========
   cells after synthesis                  51,948: 12,474 flops, 311 clock      synth
                                          gates, 1 tie cell, no buffers,
                                          11 macros
   core, die                              261.36 x 162.54 um,                  floorplan
                                          263.52 x 164.70 um (1.600)
   utilisation, netlist and placed        50.1%, 51.5%                         check
   instances after placement              56,185, of them 4,249 buffers        place
   worst setup slack, TNS (SS, ideal      +61.7 ps, 0 ps                       place
   clocks)
   SLVT share                             0%                                   place
   grid's share of tracks                 M2 8.7%, M5 4.4%, M6 6.5%,           pdn
                                          M7 5.0%, M8 23.2%, M9 24.6%
   =====================================  ===================================  ==========

The worst path runs from the registered old frame of a bucket entry
(``alloc_old``) through a buffer tree of about 300 ps, which broadcasts it to
the 64 CAM slots, to the compare and the 64-way reduction into
``cam_search_hit``. Next come the completion data (``u_trk.post_slot`` to
``cpl_trk_data``, +72.6 ps) and the bucket's tag compare (``u_bkt.match``,
+104.2 ps). Two runs from the same inputs gave the same figures; a change of
the grid alone moved the worst slack between +21.5 and +61.7 ps, so the
margin before the clock tree is small.

.. ==========================================================================
.. power.rst : bump feed points, grid sizing and the IR map
.. ==========================================================================

=====================================
Sharda-RHE supply feed and IR map
=====================================

1. Bumps over the block
=======================

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch, aligned to
the block's origin. Each copy of the block is placed with its origin on the
100 um lattice of VDD bumps, so the bump at the origin is VDD. The bump at
column i and row j stands at (50 i, 50 j) um and is VDD when i + j is even,
VSS when it is odd. Its pad is 16 um square.

The die of ``build/flow/pdn.odb`` is 263.52 x 164.70 um. Pads in columns 0 to
5 and rows 0 to 3 lie on the die or overlap it, 24 in all, 12 of each rail.
The 15 pads of columns 1 to 5 in rows 1 to 3 lie wholly inside the die. The
pads of row 0 and of column 0 have their centres on the south and west edges,
so only part of each lies over the block.

2. Feed points
==============

``scripts/power_sources.tcl`` finds the supply nets by signal type, takes the
highest routing layer that carries their special wires (M9), and for each pad
selects the straps of the pad's rail whose centre line runs under the pad. No
position of a strap is assumed. Each such strap gets three points on its
centre line: where it crosses the pad's lower edge, the pad's centre row and
the pad's upper edge. Where the strap ends inside the pad, the edge point is
moved to the strap's end.

Three points are used because the pad touches the strap along its whole
16 um. A single point would force the bump's whole current through one node
of the strap, which overstates the drop near the bump. The edges and the
centre lie 8 um apart, and the M8 straps repeat every 5 um, so M8 straps of
the same rail cross under the pad between fed points.

The script fails when a pad that lies wholly inside the die finds no strap of
its rail. A pad that lies partly outside the die and finds no strap is listed
and left out, because the part outside is fed at the level above. The script
prints one row per pad (rail, centre, inside or on the edge, straps, points),
and writes ``signoff/power_sources.toml``, a generated file that holds only
the ``[power]`` table with ``sources.VDD`` and ``sources.VSS``. It is run by
``make power-sources`` (default database ``build/flow/final.odb``, another
with ``ODB=...``). The grid is fixed from the pdn stage on, so every later
database gives the same points.

The following table gives the points found on the grid of ``flow/pdn.tcl``
(``make pdn``, database copied to ``build/power/pdn.odb``).

.. table:: Feed points

   ====  ========  ===========  ==============  ======
   Rail  Pads fed  Pads inside  Pads on edges   Points
   ====  ========  ===========  ==============  ======
   VDD   12 of 12  8            4               89
   VSS   12 of 12  7            5               87
   ====  ========  ===========  ==============  ======

Every pad inside the die finds three M9 straps of its rail, 5 um apart, and
gets nine points. The pads of row 0 get two points on each strap, at
y = 1.071 um (the strap's end) and y = 8.0 um; the pads of column 0 reach
8 um into the die and find the one strap of their rail within it.

3. IR-drop map
==============

``scripts/ir_map.py`` reads every ``NET.voltage.csv`` in the ``ir`` folder of
a sign-off run, one row per supply pin with its position and voltage. The
columns are found by their header names (``X location``, ``Y location``,
``Voltage``, and ``Layer`` and ``Instance`` where present). The script fails
on a missing folder, an empty file, a file with a header and no data, a row
whose field count differs from the header's, or a field that is not a number.
The drop of a pin is the supply minus its voltage on a power net and its
voltage on a ground net. The supply is given with ``--supply`` and defaults
to 0.70 V, the ASAP7 typical corner at which sign-off analyses power unless
its ``[power]`` table names another corner. A voltage beyond the rail's
nominal value stops the script, since it shows a wrong supply.

``make ir-map`` draws the map from ``build/signoff/sharda_rhe/ir`` (another
folder with ``IR_DIR=...``) into ``build/power/ir_map.png``, or into
``runs/ir-map.png`` with ``OUT=runs/ir-map.png``. ``runs/ir-map.png`` is
the map of sign-off run 16, which analysed rebuild 16 (release 1.2) with
each macro counted once. Its worst drops are 9.41 mV (1.344%) on VDD, at
the buffer ``wire16620`` (``BUFx12f``, 157.8, 129.9 um) between the
bitmap and frame macros, and 9.15 mV (1.308%) on VSS, at the buffer ``place14176``
(``BUFx5``, 185.3, 13.5 um) in the channel of bits 511:256. The script
prints the worst drop of each rail in mV and in percent of the supply,
with its position, layer and instance.

The picture is read as follows.

* There is one panel per rail, VDD on the left and VSS on the right, each
  titled with the rail's worst drop in mV and in percent of the supply.
* The black rectangle is the die outline, taken from the run's
  ``layout/final.def``. Without that file the outline is the extent of the
  pins. North is up.
* The die is divided into 2 um tiles, and each tile shows the largest drop of
  any supply pin in it. Grey tiles hold no supply pin, which marks the
  macros and empty channels.
* The colour bar beside each panel runs from 0 mV (dark blue) through cyan,
  green and yellow to red at its top. Its top is the limit or the worst
  drop, whichever is larger, so any red shows drop at or above the limit.
  The limit is ``ir_drop_pct`` of ``signoff/sharda_rhe.limits.toml``
  (2.0% of the supply, 14.0 mV at 0.70 V) unless ``--limit-pct`` gives
  another, and the script fails when it finds neither. The labels are in
  mV.
* A black ring with a white centre marks the worst pin of the rail.

4. Checks of the scripts
========================

``make power-selftest`` runs each script once on a bad input from
``tests/cases/``, where it must fail, and once on a good one, where it must
pass. The cases are listed in the following table.

.. table:: Self-test cases

   ==================  ===================================  ====================================
   Script              Input                                Required result
   ==================  ===================================  ====================================
   power_sources.tcl   ``power_grid_missing_strap.def``:    fails on pad 2,1 (VSS), writes no
                       the VSS strap under pad 2,1 removed  file
   power_sources.tcl   ``power_grid_good.def``              passes, 5 points on each rail
   ir_map.py           ``ir_malformed/``: line 4 of         fails with the line number
                       ``VDD.voltage.csv`` lost a comma
   ir_map.py           an empty folder                      fails
   ir_map.py           ``limits_without_ir.toml``: a        fails, names the limits file
                       limits file with no ``ir_drop_pct``
   ir_map.py           ``ir_good/``                         passes, worst VDD 11.70 mV
   ==================  ===================================  ====================================

5. Grid sized from the peak power
=================================

5.1 Current
-----------

``flow/pdn.tcl`` sizes the grid from the power of the throughput run
(``test=workload``) in sign-off run 7, 89.14 mW in all. The figures, by
macro and by logic region, are in ``runs/power-peak-run7.rst``, which
``scripts/power_table.tcl`` writes from the run's instance power and the
placement of ``build/flow/final.odb``; the grid script holds the same
figures, typed in, because the pdn stage runs long before any sign-off. The
script multiplies them by 1.25 itself.

The drop analysis draws at each macro the power of the macro's Liberty view
in the workload plus the specification's figure (3 mW for each single-port
macro, 4 mW for the bitmap macro). The grid is sized for that sum, 68.1 mW
for the 11 macros. Both parts rest on the kit's typical-only macro views
or on the specification, so every macro figure, and every drop figure
below, is an estimate. The logic draws 21.0 mW, of which 10.2 mW stands in
the two channels of the copy buffer, which hold 5.6% of the core.

Each logic region is given its densest 10 um square. The rails and the
straps of the regions without dense logic are sized for the densest of
those (3.59 uW/um2, north band), and the hot regions (the two channels and
the logic beside the bitmap and frame macros) for the densest of theirs
(6.79 uW/um2). The grid aims at 2.2% at the peak, 15.4 mV, which kept
1.4 mV of the 16.8 mV that sign-off allowed until the limits counted
each macro once.

The macro figures typed into ``flow/pdn.tcl`` are therefore the
specification's figure plus the view's power, so the grid of release 1.1
was sized for the macros counted twice: 68.1 mW of macros and 89.1 mW in
all. Sign-off now counts each macro at the larger of its view's power and
the specification's figure (the view plus ``power.macro_mw`` of the
limits, 0.2 mW for each single-port macro and nothing for the bitmap
macro), and takes 2.0% at the peak as the block's limit, its 2.5% share of
the 3% at 1.25 times peak (``doc/plan.rst`` section 7). Sign-off run 13
analysed release 1.1 on those terms: 59.3 mW at the peak, 36.1 mW of it in
the macros, and 1.630% (11.41 mV) on VDD and 1.354% (9.48 mV) on VSS. The
grid therefore drops 0.57 points less than its own aim of 2.2%, and keeps
0.37 points (2.6 mV) on VDD and 0.65 points (4.5 mV) on VSS below the
limit. Release 1.2 sizes the grid again from the corrected peak.

5.2 Changes from the grid of run 7
----------------------------------

The drop of run 7 was highest in two places. The frame macro's supply pin
read 16.5 mV; the analysis draws the macro's whole current at one point in
the middle of its pins. The rows at the east end of the channel of bits
255:0 read 16.0 mV: the M5 pairs at the core pitch left 5.8 um of rail fed
from one end there, and each M6 strap took the channel's current at single
crossings with M7 straps of 0.16 um. The grid changes as follows.

* Each channel keeps as many M5 pairs as the core pitch gave it (three),
  spread evenly over the rows between the halos, so each row end has
  4.27 um of rail fed from one end.
* The core's M7 straps are 0.544 um wide, not 0.16 um. An M7 strap takes
  the current of its M6 crossings at single points between the M8 straps,
  and at the hot density that asks 0.50 um.
* Every macro with own M6 pairs (tag, bitmap and frame macros) gets own M7
  pairs in the grid stage, five or six of 0.544 um, where
  ``flow/supply_eco.tcl`` used to add three after the grid. The ECO round
  still runs that procedure, and on the new grid it adds nothing.
* The macro grids are sized from the measured macro power. A macro dense
  enough to need own M6 pairs gets its own M7 pairs first, and the own M6
  pitch follows from their step: the longest pitch that the M6 share of
  the drop allows at that step, no longer than keeps the macro's M5 at a
  third of its width, nor than the core's M6 pitch. The bitmap macro's
  own M6 pairs come every 10.112 um (the same formula at the core's M7
  spacing of 14.64 um had given 1.088 um, the closest pitch allowed, and
  the third clean rebuild's detailed route stalled over that macro,
  ``runs/route-11.rst`` section 6), and the tag macro's every 10.752 um
  instead of 2.752 um. The frame macro, lower than two M6 pitches, keeps
  two pairs over its height (2.944 um).

5.3 Track shares
----------------

The 512-bit buses run in the channels on M5 and M6. At the measured
densities the formulas ask more of those layers than run 7's grid had:
M5 straps of 0.408 um instead of 0.312 um, and M6 pairs every 10.15 um
instead of 10.8 um. The grid does not take them. It holds run 7's M5 and
M6 sizes, and the probe below shows the drop that results. The upper mesh
is held in the same way: the sheet formula asks 2.32 um M8 and M9 straps at
the busiest bump, more than the 5 um pitch allows, so they stay at
1.44 um, where the feed points of ``signoff/power_sources.toml`` lie.

The shares in the following table come from ``scripts/check_tracks.tcl``
(whole die) and from the same count restricted to each channel (bits
255:0 at x 51.46 to 81.38 um, bits 511:256 at x 182.14 to 212.06 um, y up
to the buffer macros' top). Run 7 is ``build/flow/final.odb``; the new
grid is the probe database of section 5.4.

.. table:: Grid's share of the tracks

   =====  ==========  ==========  ================  ================  ==================  ==================
   Layer  Run 7, die  New, die    Run 7, 255:0      New, 255:0        Run 7, 511:256      New, 511:256
   =====  ==========  ==========  ================  ================  ==================  ==================
   M2     8.75%       8.75%
   M5     8.79%       8.79%       7.67%             7.67%             7.69%               7.69%
   M6     6.41%       6.76%       6.28%             6.28%             6.28%               6.28%
   M7     4.03%       9.36%       3.24%             8.69%             3.66%               10.17%
   M8     59.94%      59.94%
   M9     60.83%      60.83%
   =====  ==========  ==========  ================  ================  ==================  ==================

The whole-die shares of M1 to M9 are in the following table: sign-off
run 7, from the hand-off set gathered on its final database
(``track_share.txt``, ``runs/handoff-checks-run7.txt``), the grid of
``flow/pdn.tcl`` as built in the first clean rebuild of pass 8
(``scripts/check_tracks.tcl`` on that rebuild's global-route database,
``runs/route-10.rst``; the grid does not change after the grid stage), and
the release run, sign-off run 11 of rebuild 9 (``track_share.txt`` of its
hand-off set, written by ``make handoff`` from ``scripts/check_tracks.tcl``
on its final database, and the tracks check of its own checks).

.. Figures: sign-off run 7 (pass 7); rebuild 1 (commit 60b1af6), global-route database; sign-off run 11 (rebuild 9, commits 9f92a6a and 78fe2b2), build/handoff/track_share.txt and build/checks/tracks.log.

.. table:: Grid's share of the tracks, M1 to M9, whole die

   =====  ==========  ============  ================  ================  ================
   Layer  Direction   Tracks        Sign-off run 7    Rebuild 1 grid    Sign-off run 11
   =====  ==========  ============  ================  ================  ================
   M1     vertical    7,320         16.32%            16.32%            16.32%
   M2     horizontal  4,269         8.75%             8.75%             8.75%
   M3     vertical    7,320         0.73%             0.71%             0.71%
   M4     horizontal  3,431         1.24%             1.24%             1.24%
   M5     vertical    5,490         8.79%             8.79%             8.79%
   M6     horizontal  2,573         6.41%             6.77%             6.31%
   M7     vertical    4,118         4.03%             9.38%             9.31%
   M8     horizontal  2,058         59.94%            59.94%            59.94%
   M9     vertical    3,293         60.83%            60.83%            60.83%
   =====  ==========  ============  ================  ================  ================

M5 is unchanged, and so is M6 in the channels. On the grid of rebuild 1
the M6 share over the die rises by 0.35 points, all of it over the tag and
bitmap macros, whose own M6 pairs are denser. In the release run M6
takes 6.31%, 0.10 points less than in run 7; its own M6 pairs over the
bitmap and tag macros come every 10.112 and 10.752 um (section 5.2, grid
log of rebuild 9). M7 more than doubles in share. M7 is not a bus layer,
but it carries more signal wire than before: run 7 routed 25,035 um of
signal wire on it against 97,578 um on M5, and sign-off run 11 81,914 um
against 127,798 um. The strips left to the top level stay free of supply
wires (33.56% of the M7 track length in both runs).

5.4 Probe on the run-7 layout
-----------------------------

A full rebuild takes about four hours, so the grid was judged on a copy of
the run-7 database. The copy had the special wiring and the block pins of
VDD and VSS removed, ``flow/pdn.tcl`` built its grid on it (with
``FLOW_DIR`` pointing at the copy), and sign-off's ir check ran on the
result with a configuration that differs from ``signoff/sharda_rhe.toml``
only in ``[files] odb``. The check also ran its own power analysis, which
gave 89.0 mW on the new grid and 89.1 mW on run 7's. The routed signal
wires of run 7 stay in the copy and may overlap the new straps; the drop
analysis reads only the supply nets, so they do not change its figures,
but the probe says nothing about whether the new grid routes. The pin step at the end of the grid
stage also places the port pins again in the copy, which the analysis does
not read either.

The probe path was first run on run 7's own grid: the committed
``flow/pdn.tcl`` of run 7, with the floorplan's cell count and cell area
(52,119 cells, 7,790.9 um2) typed in for its per-cell estimate, built on
the same copy. It gave the same special wiring as ``build/flow/final.odb``
(22,903 VDD vias, 3,157 VDD wires) and the same figures as sign-off run 7.

.. table:: Static drop at the peak, per rail

   ===============================  ==================  ==================  ===================================
   Grid                             VDD                 VSS                 Worst point
   ===============================  ==================  ==================  ===================================
   sign-off run 7                   16.49 mV, 2.355%    14.08 mV, 2.012%    VDD: frame macro pin;
                                                                            VSS: channel of bits 255:0
   run 7's grid, probe path         16.49 mV, 2.355%    14.08 mV, 2.012%    the same
   new grid                         15.60 mV, 2.228%    12.50 mV, 1.785%    frame macro pin, both rails
   new grid, own M6 from the own    15.60 mV, 2.228%    13.00 mV, 1.860%    frame macro pin, both rails
   M7 step
   new grid, frame macro's VDD M6   19.09 mV, 2.727%    13.82 mV, 1.974%    frame macro pin, both rails
   over the middle of its pins
   sign-off run 11 (rebuild 9, the  15.72 mV, 2.245%    13.12 mV, 1.875%    frame macro pin, both rails
   grid of ``9f92a6a`` rebuilt)
   sign-off run 13 (rebuild 10,     11.41 mV, 1.630%    9.48 mV, 1.354%     VDD: clock feed buffer at
   each macro counted once)                                                 (137.3, 96.4 um); VSS: channel
                                                                            of bits 511:256
   ===============================  ==================  ==================  ===================================

The last two rows are release runs, not probes. Sign-off run 11 was on
the layout that rebuild 9 built with the grid of commit ``9f92a6a`` from a
clean checkout, with 91.3 mW of power in the throughput run, the macros
counted twice (the ir check of ``build/signoff/sharda_rhe/report.json``).
Its worst point on both rails is the frame macro's pin (154.03, 135.50 um
on VDD, 154.03, 135.12 um on VSS), and VDD misses the aim of 2.2% by 0.045
points (0.3 mV) while it keeps 1.1 mV of the 16.8 mV limit of that time.
Sign-off run 13 analysed the same layout (rebuild 10, byte for byte
rebuild 9's) with 59.3 mW, each macro counted once (section 5.1,
``runs/ir-map.png``). The frame macro's pin is no longer the worst point:
the worst VDD point is a clock feed buffer between the two halves, and
the worst VSS point lies in the channel of bits 511:256.

On the new grid the rows at the east end of the channel of bits 255:0 read
11.5 mV on VDD, where run 7 read 16.0 mV, and the worst logic is the clock
buffer beside the bitmap macro (``clkbuf_macro_1``, 13.3 mV). The frame
macro's pin gains only 0.9 mV and stays the worst point of both rails, so
VDD misses the aim of 2.2% by 0.03 points (0.2 mV) while it keeps 1.2 mV
of the limit.

The row "new grid, own M6 from the own M7 step" is the same probe path on
the grid of ``flow/pdn.tcl`` at commit ``112e9dd`` (``signoff run --only
ir``, 557 s). The worst point of both rails stays the frame macro's pin;
VSS rises by 0.5 mV there, and the cells beside the bitmap macro read at
most 7.91 mV on VDD and 5.81 mV on VSS, against 7.91 and 5.56 mV with the
denser own M6.

The row "new grid, frame macro's VDD M6 over the middle of its pins" was
a try at the frame macro. Its own VDD M6 strap was
placed over the middle of its pins, which left one VDD M6 strap over the
macro where the grid has two. The pin read 19.09 mV, so the M6 straps'
joins to the own M7 pairs count for more than the M5 length to the point
of the load, and the try was not kept. A third VDD M6 strap over the
macro, or a wider M6 there, was not tried.

6. Grid of release 1.2
======================

6.1 Current and aim
-------------------

``flow/pdn.tcl`` of release 1.2 types in the power of sign-off run 13
(``runs/power-peak-run13.rst``, written by ``scripts/power_table.tcl``
from that run's instance power). Each macro counts at the larger of its
view's power in the workload and the specification's figure: 35.5 mW for
the 11 macros, where sign-off draws 36.1 mW, since the locked
``macro_mw`` rounds each single-port macro's rest up to 0.2 mW (0.58 mW in
all, well inside the factor of 1.25). The logic draws 23.2 mW by region.
The grid aims at 1.8% at the peak (12.6 mV, 2.25% at 1.25 times peak),
which keeps 1.4 mV of the block's 14.0 mV.

6.2 Changes from the grid of release 1.1
----------------------------------------

Outside the two channels of the copy buffer the grid keeps the held
sizes of release 1.1 (M5 pairs of 0.312 um every 9.61 um, M6 pairs of
0.288 um every 10.8 um). At the 1.8% aim the core formulas ask for more
(M5 0.600 um every 7.45 um, M6 0.544 um every 9.50 um), because they feed
M5 from one end and add the share of every level at one point; the same
held sizes read 1.63% on VDD at the corrected peak in sign-off run 13, so
they are kept. In the channels, which the 512-bit buses cross on M5 and
M6, the three M5 pairs of each channel are sized by the strap formula at
the channels' density, which asks 0.207 um, but no narrower than the core
pairs. Rebuild 11 built them at 0.216 um, and its first ECO round stopped
on three tries on register pins under those pairs (DRT-1231,
``runs/route-15.rst`` section 3), so they keep 0.312 um, as in release
1.1, whose rebuilds took the channels through both ECO rounds. The M7 formula asks 0.570 um against the widest strap of the
table, 0.544 um, which M7 then takes, and the step prints the 0.08 mV by
which M7 exceeds its share. The frame and tag macros get four own M7
pairs, where they had six and five, and the bitmap macro's own M6 follows
from the new figures (10.752 um from 10.112 um).

6.3 Probes
----------

The grid was judged by the probe path of section 5.4 on the database of
rebuild 10 (sign-off run 13's layout), with the limits of commit
``5f7b02b``: the special wiring and supply pins removed, ``flow/pdn.tcl``
run on the copy at 4 threads, then ``signoff run --only power,ir`` with a
configuration that differs from ``signoff/sharda_rhe.toml`` only in
``[files] odb``. The results are given in the following table.

.. table:: Probes of the grid of release 1.2 (static drop at the peak)

   ===========================================  ==================  ==================  =========================================
   Grid                                         VDD                 VSS                 Worst point
   ===========================================  ==================  ==================  =========================================
   release 1.1, probe path                      11.41 mV, 1.630%    9.48 mV, 1.354%     as sign-off run 13
   two M5 pairs of 0.312 um in each channel     15.74 mV, 2.248%    14.75 mV, 2.107%    VDD: hold buffer at (67.1, 2.4 um);
                                                                                        VSS: (209.8, 30.2 um), both channels
   three M5 pairs of 0.216 um in each channel   11.73 mV, 1.675%    10.26 mV, 1.466%    VDD: port leaf buffer at (70.7, 2.4 um);
   (rebuild 11)                                                                         VSS: hold buffer at (201.0, 2.7 um)
   three M5 pairs of 0.312 um in each channel   11.39 mV, 1.627%    9.48 mV, 1.354%     as sign-off run 13
   (kept)
   ===========================================  ==================  ==================  =========================================

The probe path on release 1.1's own grid gave the figures of sign-off run
13 and the same special wiring as its final database (22,875 VDD vias,
3,156 VDD wires), so the path holds. Two pairs of the old width, which
the rail reach at the channels' density allows (6.40 um against 6.79 um),
raised the channels by about 5 mV: every strap and M5-M6 crossing then
carries half as much current again, and the one-ended rail grows from 4.3
to 6.4 um. Three narrower pairs keep the rail ends at 4.27 um and read
1.675% and 1.466%, inside the aim of 1.8% on both rails; after rebuild 11
the pairs went back to 0.312 um, which read 1.627% and 1.354%, the figures
of release 1.1's grid within 0.003 points (the probe's power was
59.26 mW). The probe keeps
rebuild 10's routed signal wires and placement, so it says nothing about
whether the new grid routes; the release rebuild shows that. The feed
points of ``signoff/power_sources.toml`` are unchanged, since the upper
mesh is.

Rebuild 14 (``runs/route-16.rst``) routed this grid with no router
violation, and sign-off runs 14 and 15 read 1.355% (9.49 mV, at
``hold14732``, 78.9, 14.3 um) on VDD and 1.197% (8.38 mV, at
``place13306``, 185.2, 11.9 um) on VSS, at 56.1 mW of peak power, of which
36.1 mW is the macros'. The logic drew less than in release 1.1 (the
clock tree 5.93 mW against 7.96 mW, and 1,789 hold buffers against
7,601), and the highest drop moved from the clock feed buffer between the
halves to the south band.

Rebuild 16 (``runs/route-17.rst``), the same grid under the RTL repairs,
routed it with no router violation, and sign-off run 16 read 1.344%
(9.41 mV, at ``wire16620``, 157.8, 129.9 um) on VDD and 1.308% (9.15 mV,
at ``place14176``, 185.3, 13.5 um) on VSS, at 55.97 mW of peak power, of
which 36.09 mW is the macros' and 5.79 mW the clock tree's, with 1,764
hold buffers.

6.4 Track shares
----------------

The supply's share of the tracks on each layer, by
``scripts/check_tracks.tcl`` over the whole die, is given in the following
table for release 1.1's grid and the probe of rebuild 11's, with the
channels' pairs at 0.216 um. With the pairs back at 0.312 um the channels'
shares are release 1.1's again.

.. table:: Supply's share of the tracks (whole die)

   =====  ===========  ===========
   Layer  Release 1.1  Rebuild 11
   =====  ===========  ===========
   M1     16.32%       16.32%
   M2     8.75%        8.75%
   M3     0.71%        0.65%
   M4     1.24%        1.17%
   M5     8.79%        8.35%
   M6     6.31%        6.30%
   M7     9.31%        9.16%
   M8     59.94%       59.94%
   M9     60.83%       60.83%
   =====  ===========  ===========

In the channels (up to y = 47.90 um) the grid's share of the M5 tracks
falls from 7.51% to 5.63% under bits 255:0 and from 7.52% to 5.64% under
bits 511:256, and M3 from 1.08% to 0.81%; M6 stays at 6.14%. The M5 pin
positions that the pin step passes over fall from 99 to 81. With straps
of 0.216 um, the kit's via rules give one V4 cut across each rail
crossing where the 0.312 um straps had five, and the grid step adds small
M3 pieces at the crossings; sign-off's DRC of the release rebuild judges
them.

The global router's usage before and after is drawn in
``runs/congestion-9h.png`` (the global-route stage of rebuilds 8 to 10,
release 1.1) and ``runs/congestion-11.png`` (that of rebuild 11, the first
build of the release-1.2 flow), both by ``make congestion-map``. Rebuild 11
also has the new clock tree and 3,900 fewer instances at that stage, so
the change is not the grid's alone. The gcells over 90% of their capacity
are counted in the following table.

.. table:: Gcells over 90% of capacity after global route

   ======  ==========  ==========
   Layer   Rebuild 10  Rebuild 11
   ======  ==========  ==========
   M2      14,186      14,427
   M3      10,419      9,717
   M4      5,733       5,566
   M5      13,297      12,514
   M6      2,817       1,854
   M7      3,496       2,445
   open    523         345
   ======  ==========  ==========

No gcell is over capacity in either. In the two channels (x 51.46 to
81.38 um and 182.14 to 212.06 um, up to y = 47.90 um) the M5 gcells over
90% fall from 1,858 to 1,624 (13%), and elsewhere from 11,439 to 10,890
(5%); on M6 they fall from 76 to 65 in the channels and from 2,741 to
1,789 elsewhere, where the grid is unchanged, so that part of the change
comes from the new tree and its placement.

6.5 Supply vias at router markers
---------------------------------

``flow/supply_eco.tcl`` stays. Its first part adds own M7 pairs to a macro
that has fewer than three; on both grids every macro with own M6 already
has four to six, so it adds nothing. Its second part takes out supply via
stacks only where the detailed router's marker report names VDD or VSS;
on release 1.1 it took out none, and the final reports had no marker. On
the new grid the channel stacks stand at the same centres with narrower
pads and the pins move, so only the release rebuild's route report can
show whether a marker falls on a supply via. The step does nothing where
there is nothing to take out, so it stays as a guard.

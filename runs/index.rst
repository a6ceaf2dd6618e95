.. ==========================================================================
.. index.rst : table of implementation runs
.. ==========================================================================

==================
Sharda-RHE runs
==================

1. Runs
=======

Each run is listed with the stage it reached and its figures, at the SS corner
with the functional constraints. Figures before the clock tree use ideal
clocks and placement parasitics, and all rest on the typical-only macro views,
so they are estimates. A record of each run that decided something is beside
this file.

.. table:: Runs

   ==========  ============  =========  ========  ========  =========  ======  ==========  =============
   Run         Stage         WNS (ps)   TNS (ps)  Hold      Overflow   DRC     Area (um2)  Record
   ==========  ============  =========  ========  ========  =========  ======  ==========  =============
   place-1     placement     +61.7      0         not run   not run    --      21,870      place-1.rst
   cts-1       clock tree    +6.6       0         -4.1 FF   not run    --      55.5% util  doc/clock.rst
   route-1     global route  -413.5     -60,313   -105.2    0          --      --          route-1.rst
   route-2     global route  -54.5      -297      -19.8     0          --      55.5% util  route-2.rst
   place-2     placement     --         --        not run   not run    --      56,201      below
   cts-2       clock tree    +9.1       0         -14.7 FF  not run    --      55.8% util  below
   groute-2    global route  -22.5      -22.5     +4.7 FF   0          --      56.3% util  route-3.rst
   route-3     detail route  --         --        --        --         26,112  --          route-3.rst
   place-3     placement     +55.6      0         not run   not run    --      56,201      route-4.rst
   cts-3       clock tree    +13.3      0         -25.5 FF  not run    --      55.4% util  route-4.rst
   groute-3    global route  +14.6      0         +5.6 FF   0          --      55.6% util  route-4.rst
   route-4     detail route  -86.5      -120.0    -19.6 FF  --         4       55.6% util  route-4.rst
   eco-1       ECO round 1   -1.0       -1.0      -12.2 FF  --         2       55.8% util  route-4.rst
   eco-2       ECO round 2   +3.1       0         -27.1 FF  --         1       55.9% util  signoff-2.rst
   eco-3       ECO round 1   +3.3       0         -34.7 FF  --         0       55.8% util  route-5.rst
   eco-4       ECO round 2   --         --        --        --         2,066   --          route-5.rst
   place-5     placement     --         --        not run   not run    --      56,243      route-6.rst
   cts-5       clock tree    +5.6       0         -33.6 FF  not run    --      73,353      route-6.rst
   groute-5    global route  +8.0       0         +5.8 FF   0          --      55.4% util  route-6.rst
   route-5     detail route  -39.5      -80.8     -25.1 SS  --         0       55.4% util  route-6.rst
   eco-5       ECO round     +1.5       0         +3.3 FF   --         0       55.5% util  route-6.rst
   hold-5a     FF hold       --         --        -6.4 FF   --         0       --          route-6.rst
   hold-5b     FF hold       --         --        -5.8 FF   --         0       --          route-6.rst
   eco-6a      ECO round     -4.6       -4.6      -16.3 FF  --         0       55.6% util  route-7.rst
   eco-6b      ECO round     -4.7       -4.7      -8.7 FF   --         0       55.6% util  route-7.rst
   eco-6c      ECO round     -4.7       -4.7      -8.7 FF   --         0       55.6% util  route-7.rst
   eco2-6      ECO round 2   --         --        --        --         2,544   --          route-7.rst
   reroute-7   reroute       -4.7       -4.7      -9.0 FF   --         0       55.6% util  route-8.rst
   vt-7        Vt swaps      +5.1       0         +0.2 FF   --         0       55.6% util  route-8.rst
   cts-8p      clock tree    +9.6       0         +3.7 FF   not run    --      54.3% util  route-9.rst
   cts-8       clock tree    +29.0      0         +1.6 FF   not run    --      54.4% util  route-9.rst
   groute-8    global route  +4.4       0         +6.0 FF   0          --      54.4% util  route-9.rst
   place-8r    placement     +81.2      0         not run   not run    --      57,157      route-10.rst
   cts-8r      clock tree    -0.1       -0.1      +3.9 FF   not run    --      73,929      route-10.rst
   groute-8r   global route  +1.4       0         +5.7 FF   0          --      55.7% util  route-10.rst
   route-8r    detail route  --         --        --        --         8,219   --          route-10.rst
   cts-9b      clock tree    --         --        --        not run    --      --          route-11.rst
   cts-9c      clock tree    +34.2      0         +3.0 FF   not run    --      68,848      route-11.rst
   groute-9c   global route  +3.7       0         +3.2 FF   0          --      71,137      route-11.rst
   route-9c    detail route  --         --        --        --         22      --          route-11.rst
   place-9d    placement     +51.9      0         not run   not run    --      57,164      route-11.rst
   cts-9d      clock tree    +4.7       0         +3.1 FF   not run    --      66,878      route-11.rst
   groute-9d   global route  +1.0       0         +5.5 FF   0          --      67,291      route-11.rst
   route-9d    detail route  -96.9      --        -11.9 SS  --         0       --          route-11.rst
   eco-9d      ECO round     +0.3       0         +6.0      --         0       --          route-11.rst
   cts-9f      clock tree    +4.7       0         +3.1 FF   not run    --      66,878      route-12.rst
   groute-9f   global route  +7.3       0         +5.6 FF   0          --      67,281      route-12.rst
   route-9f    detail route  -92.8      -770.1    -13.6 SS  --         0       --          route-12.rst
   eco-9f      ECO round     -60.1      -104.0    +2.4 FF   --         0       67,773      route-12.rst
   vt-9f       Vt swaps      +4.7       0         +5.4 FF   --         0       67,773      route-12.rst
   place-9h    placement     +51.9      0         not run   not run    --      57,164      route-12.rst
   cts-9h      clock tree    +4.7       0         +3.1 FF   not run    --      66,899      route-12.rst
   groute-9h   global route  +6.1       0         +5.7 FF   0          --      67,330      route-12.rst
   route-9h    detail route  -74.8      -819.2    -22.4 SS  --         0       --          route-12.rst
   eco-9h      ECO round     -37.7      -186.4    +3.6 FF   --         0       68,361      route-12.rst
   vt-9h       Vt swaps      +5.2       0         +7.0 FF   --         0       68,361      route-12.rst
   place-9i    placement     +51.9      0         not run   not run    --      57,164      route-13.rst
   cts-9i      clock tree    +4.7       0         +3.1 FF   not run    --      66,899      route-13.rst
   groute-9i   global route  +6.1       0         +5.7 FF   0          --      67,330      route-13.rst
   route-9i    detail route  -74.8      -819.2    -22.4 SS  --         0       --          route-13.rst
   eco-9i      ECO round 1   -36.3      -199.3    +3.7 FF   --         0       68,362      route-13.rst
   eco2-9i     ECO round 2   -20.1      -115.1    +6.6 FF   --         0       68,410      route-13.rst
   vt-9i       Vt swaps      +5.1       0         +6.6 FF   --         0       68,410      route-13.rst
   place-9j    placement     +51.9      0         not run   not run    --      57,164      route-14.rst
   cts-9j      clock tree    +4.7       0         +3.1 FF   not run    --      66,899      route-14.rst
   groute-9j   global route  +6.1       0         +5.7 FF   0          --      67,330      route-14.rst
   route-9j    detail route  -74.8      -819.2    -22.4 SS  --         0       --          route-14.rst
   eco-9j      ECO round 1   -36.3      -199.3    +3.7 FF   --         0       68,362      route-14.rst
   eco2-9j     ECO round 2   -20.1      -115.1    +6.6 FF   --         0       68,410      route-14.rst
   vt-9j       Vt swaps      +5.1       0         +6.6 FF   --         0       68,410      route-14.rst
   cts-t4f     clock tree    +17.7      0         +4.3 FF   not run    --      62,804      doc/clock.rst
   groute-t4f  global route  +43.4      0         +6.0 FF   0          --      62,937      doc/clock.rst
   cts-11      clock tree    +4.0       0         +0.8 FF   not run    --      63,387      route-15.rst
   groute-11   global route  +26.6      0         +5.3 FF   0          --      63,434      route-15.rst
   route-11    detail route  -54.7      -54.7     -2.3 FF   --         0       63,434      route-15.rst
   eco-11      ECO round 1   stopped    --        --        --         --      --          route-15.rst
   groute-t9r  global route  +42.7      0         +4.5 FF   0          --      --          route-15.rst
   route-t9r   detail route  -53.9      -99.4     -10.9 FF  --         0       63,659      route-15.rst
   eco-t9r     ECO round 1   -39.8      -39.8     +3.7 FF   --         0       64,472      route-15.rst
   eco2-t9r    ECO round 2   -13.1      -13.1     +10.0 FF  --         0       64,515      route-15.rst
   cts-t10f    clock tree    +18.7      0         +2.3 FF   not run    --      63,286      doc/clock.rst
   cts-t11     clock tree    +18.7      0         +5.1 FF   not run    --      60,512      doc/clock.rst
   cts-12      clock tree    +17.7      0         +4.0 FF   not run    --      63,395      route-16.rst
   groute-12   global route  +22.4      0         +6.0 FF   0          --      63,618      route-16.rst
   cts-13      clock tree    +17.7      0         +4.2 FF   not run    --      60,551      route-16.rst
   groute-13   global route  +27.9      0         +6.0 FF   0          --      60,694      route-16.rst
   route-13    detail route  -38.1      -59.3     -4.1 FF   --         0       60,694      route-16.rst
   eco-13      ECO round 1   stopped    --        --        --         --      --          route-16.rst
   cts-14      clock tree    +17.7      0         +4.2 FF   not run    --      60,589      route-16.rst
   groute-14   global route  +22.7      0         +6.0 FF   0          --      60,694      route-16.rst
   route-14    detail route  -63.4      -63.4     -1.8 FF   --         0       60,694      route-16.rst
   eco-14      ECO round 1   +31.6      0         +8.5 FF   --         0       61,199      route-16.rst
   eco2-14     ECO round 2   +9.0       0         +10.0 FF  --         0       61,221      route-16.rst
   vt-14       Vt swaps      +9.0       0         +10.0 FF  --         0       61,221      route-16.rst
   vt-14b      Vt swaps      +31.0      0         +10.0 FF  --         0       61,221      route-16.rst
   route-t14r  detail route  -64.8      -112.6    -9.2 FF   --         --      60,650      route-16.rst
   groute-15   global route  +20.9      0         +6.0 FF   0          --      60,537      route-17.rst
   cts-16      clock tree    +5.1       0         +4.9 FF   not run    --      61,383      route-17.rst
   groute-16   global route  +20.7      0         +6.0 FF   0          --      61,444      route-17.rst
   route-16    detail route  -67.6      -135.5    -0.4 FF   --         0       61,444      route-17.rst
   eco-16      ECO round 1   +8.4       0         +9.4 FF   --         0       62,006      route-17.rst
   eco2-16     ECO round 2   +22.2      0         +9.6 FF   --         0       62,037      route-17.rst
   vt-16       Vt swaps      +22.2      0         +9.3 FF   --         0       62,037      route-17.rst
   groute-17   global route  +20.8      0         +6.0 FF   0          --      61,452      route-17.rst
   route-17    detail route  -89.9      -158.9    -3.8 FF   --         0       61,452      route-17.rst
   eco-17      ECO round 1   +6.0       0         +9.0 FF   --         0       62,012      route-17.rst
   eco2-17     ECO round 2   +21.3      0         +9.6 FF   --         0       62,047      route-17.rst
   vt-17       Vt swaps      +21.3      0         +9.6 FF   --         0       62,047      route-17.rst
   eco2-17b    ECO round 2   +22.0      0         +9.7 FF   --         0       62,050      route-17.rst
   vt-17b      Vt swaps      +22.0      0         +9.7 FF   --         0       62,050      route-17.rst
   ==========  ============  =========  ========  ========  =========  ======  ==========  =============

Runs cts-9f to vt-9f are rebuild 6 and runs place-9h to vt-9h rebuild 8,
the release run of release 1.0 (``runs/route-12.rst``); sign-off runs 8
and 9 judged them and failed on the electrical check's slew items alone.
Runs place-9i to vt-9i are rebuild 9, with a second ECO round that splits
the nets the first round left over the slew limit (``runs/route-13.rst``);
sign-off run 10 failed only on the pending row that had nothing left
under it, and run 11, with the row removed, reads SIGNOFF PASS. Runs
place-9j to vt-9j are rebuild 10, ``make signoff THREADS=12`` in a fresh
clone of commit ``2549b47``: its stage logs equal rebuild 9's but for
times, and its final DEF is byte for byte rebuild 9's, so its rows repeat
rebuild 9's figures; sign-off run 12, made by the same command, reads
SIGNOFF PASS with every figure of run 11 (``runs/route-14.rst``). That
layout is release 1.1. Sign-off run 13 judged rebuild 10's build again
under the corrected limits of ``5f7b02b`` (each macro counted once, 2.0%
drop at the peak) and reads SIGNOFF PASS: 59.3 mW, 1.630% on VDD and
1.354% on VSS (``runs/signoff-13.rst``).

Runs cts-t4f and groute-t4f are a probe of release 1.2's H-tree on the
stitched database of rebuild 10, in a build folder of its own: the tree
stage with its repair and then the global-route stage, whose repair left
110 more hold buffers. The other tree-stage probes (a1 to t9) built the
tree alone and are tabulated in ``doc/clock.rst`` section 4.

Runs cts-11 to eco-11 are rebuild 11, ``make signoff THREADS=12`` in a
fresh clone of ``1e7910b``, the first build of the release-1.2 flow (the
H-tree and the grid from the corrected peak). Its tree came out of the
route at 298.8 ps mean insertion at SS and 60.9 and 42.6 ps of spread at
SS and FF; the first ECO round stopped on three tries with DRT-1231 on
register pins under the narrowed M5 pairs of the channel of bits 511:256,
and no sign-off run was made (``runs/route-15.rst``). Runs groute-t9r to
eco-t9r are the same flow (commit ``bd7c988``) from rebuild 10's stitched
database, a probe in a clone of its own that stopped after the second
ECO round (``runs/route-15.rst`` section 5). Runs cts-9b to eco-9d are rebuilds 2 to 4
(``runs/route-11.rst``).

Pass 8 (runs cts-8p, cts-8 and groute-8) builds the tree to the skew
plan of ``doc/clock.rst`` section 5.1, stitches the scan chains again by
clock leaf, sizes the grid from the measured peak and places the pins
clear of the M5 straps. Run cts-8p is the new tree stage on the pass-5
placement; cts-8 and groute-8 run from synthesis on the new grid. Hold
buffers at the tree stage fell from 14,772 to 7,741 and the instances
from 73,353 to 67,561; global route met the 6 ps hold margin at FF with
no overflow. Detailed routing and sign-off were not run
(``runs/route-9.rst``).

Runs place-8r to route-8r are the first clean rebuild of pass 8
(``make signoff THREADS=12`` in a fresh clone of ``60b1af6``). Its tree
came out 50 ps deeper than cts-8's on a placement that differs only in
the pin positions, missed the skew plan (+49.0 ps at SS against 30 ps) and
took 14,080 hold buffers; global route met setup and came within 0.3 ps of
the 6 ps hold margin at FF with no overflow, and detailed routing fell
slowly (8,219 markers after ten rounds) and was stopped by hand
(``runs/route-10.rst``). The route-8r figure is the marker count of its
last finished round.

Pass 7 (runs reroute-7 and vt-7) kept the chain up to eco-6b and added
two stages without new cells: the two nets that sign-off's routing check
named on eco-6b routed again (``flow/reroute.tcl``), and threshold-voltage
swaps in place (``flow/vt.tcl``: one slew driver and five setup cells to
SLVT, 879 cells on short paths to RVT). Sign-off run 7 passed on it
(``runs/route-8.rst``, ``runs/signoff-5.rst``); run 6, on the first
version of these stages, failed on patches that the extraction had
dropped and on two pins 0.7 ps over the slew limit.

Pass 6 (runs eco-6a to eco2-6) ran the ECO round again on the pass-5
detailed route, with its SDC read after its SPEF and every port budget
also counted from the register that each corner alone takes
(``flow/port_budgets.tcl``); on the pass-5 ECO database the flow then read
sign-off run 5's -4.2 ps. Run eco-6a routed the neighbours' clock nets
again and clocked ``cbeat_data[*]`` up to 21 ps later; run eco-6b left
them, but the router still ripped up clock nets in the region of the new
hold buffers; marking those nets FIXED during the route (eco-6c) changed
nothing, and a second round (eco2-6) did not converge and was stopped. The
chain goes on from the first round, on which pass 7 built
(``runs/route-7.rst``).

Pass 5 (runs place-5 to hold-5b) rebuilt the block from synthesis on a
new machine, with the macros' own M7 pairs made in the grid stage and the
clock edits made before the global route; the ECO round found nothing to
do on the clock or the grid, and sign-off run 5 failed only on hold at FF
(-4.2 ps on 25 input-port paths; ``runs/route-6.rst``,
``runs/signoff-4.rst``). Runs hold-5a and hold-5b are two tries of the
hold round at the fast corner alone (``flow/eco_hold.tcl``), figures at
FF alone; both ended worse than they began (-3.2 ps), and the chain ends
with the ECO round.

Pass 4 (runs eco-3 and eco-4) ran the ECO stage again on the pass-3
routing with the fixes that sign-off run 3 called for, the supply grid
amendments among them; round 2 (eco-4) did not converge and was stopped
after seven routing rounds, and the final stage reads round 1
(``runs/route-5.rst``, ``runs/signoff-3.rst``).

Pass 3 (runs place-3 to eco-2) rebuilt the block from synthesis after the
RTL change after freeze that run route-3 called for (MBIST compare beside
each macro), with the corrected grid; it is the first pass routed to a GDS
and judged by a whole sign-off run (``runs/route-4.rst``,
``runs/signoff-1.rst``, ``runs/signoff-2.rst``).

Pass 2 (runs place-2 to route-3) rebuilt the flow from synthesis after two
faults found in run route-2's time: the netlist written back from the layout
lacked the RTL's bus ports, and the M7 reservation was one track short of a
third. It ran the scripts of commit ``cbb97b7``, 8 threads, with the grid of
before commit ``0d1422d``. Synthesis gave 51,937 cells; placement 56,201
instances, SLVT on 1; the tree and its repair 75,460 cells (16,852 hold
buffers), SS +9.1 ps and FF hold -14.7 ps, with the port-path register
``inval_index[6]`` 51.1 ps after the mean at SS (limit 50 ps). Global
routing (``flow/groute.tcl``, resistance-aware) took 30 congestion rounds
and 28 minutes to reach no overflow and read -48.5 ps at SS; repair on its
parasitics (637 buffers for slew, 670 for hold) left -22.5 ps on one
endpoint (``dram_wr_ready`` to the write-data registers) and met hold at
both corners, so the stage let detailed routing start. Detailed routing
(route-3) read 68,149, 40,453, 41,792, 29,247, 27,180 and 26,112 violations
after its first six rounds, 11 to 14 minutes each, 97% of them in the south
channel of DRAM bits 511:256 (``runs/route-3.rst``). The scan-shift
simulation passed on the pass-2 clock-tree netlist.

Run cts-1 added 15,237 hold buffers (73,648 cells), mostly on the scan
hops between flip-flops. Run route-1's detailed route was stopped for lack of
time after its seventh round, at 1,729 violations (58,011 after the first), so
no routed figures exist yet. The loss of setup slack at global route comes
from the congestion rounds' longer wires on weak drivers; the same database
routed without congestion rounds reads -22.0 ps (``runs/route-1.rst``). The scan-shift simulation
(``make scan-shift``) passed on the database of run cts-1: 8 chains, 12,466
scan flip-flops, SCAN PASS.

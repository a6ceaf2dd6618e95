.. ==========================================================================
.. integration.rst : integration datasheet of sharda_rhe for the top level
.. ==========================================================================

=============================================
Sharda-RHE integration notes (``sharda_rhe``)
=============================================

1. Design
=========

``sharda_rhe`` is the dedup rehoming engine of one DDR5-8000 channel of the
CXL memory expander. It moves deduplicated 4 KB frames one 64-byte line per
cycle each way at 1.0 GHz and answers host redirect lookups while a frame
moves. The expander has four channels, so the block is hardened once and
placed four times, one copy per channel, beside that channel's DRAM
controller. Its function, ports and registers are specified in
``doc/interface.rst``, and its implementation in ``doc/plan.rst``.

The figures below come from release 1.2, rebuild 16: ``make signoff
THREADS=12`` in a fresh clone of commit ``815b4d5`` with an empty build folder and an empty
``HOME``, from 16:51 to 19:53 UTC on 2026-12-26. The clone was moved to
commit ``4e407b4`` during detailed route; that commit changes only the
bench and one document, which no layout stage reads
(``runs/route-17.rst``). Sign-off run 16, the run that the command made,
reads ``SIGNOFF PASS``: 28 checks passed and all 17 goals were met, and
frozen, antenna, rebuilt, levels, faults and record were not applicable.
The figures are read from that run (``build/signoff/sharda_rhe/``), from
the own checks and the scan-shift simulation of the same command
(``build/checks/``, ``build/scan/``), from the flow logs and views of
rebuild 16 (``build/flow/``) and from its hand-off set (section 2). No file
under ``rtl/``, ``flow/``, ``constraints/``, ``scripts/`` or ``signoff/``,
and not ``design.json``, changed between ``815b4d5`` and ``cc71bc4``, the
commit at which the hand-off set was gathered. The electrical check of
sign-off run 16 found no pin over the SDC's 250 ps transition limit; the
worst data slew is 226.0 ps at SS, on ``_65156_/A1``. Its clocks check read
the worst slew at a register clock pin as 46.6 ps at TT, on
``u_trk.g_slot[11].id[3]$_DFF_P_/CLK``, against a limit of 60 ps and the
goal of 54 ps. Release 1.1 was rebuild 9 and its rebuild 10 of the same
layout, signed off by sign-off runs 11 to 13 (``runs/route-13.rst``,
``runs/route-14.rst``). Each table of figures is preceded by a comment in
the source that names the run it comes from. Figures that rest on the
kit's typical-only SRAM views are estimates (section 11).

2. Hand-off views
=================

``make handoff`` (``flow/handoff.mk``) gathers the views of the final
database into ``build/handoff/``, writes ``MANIFEST.txt`` with the size and
checksum of each file, and runs the hand-off checks of
``doc/handoff_checks.rst`` on them. Each file is listed in the following
table with the target that builds its source. ``make gds views`` builds the
layout and the views from a clean checkout (several hours).

.. table:: Hand-off views in build/handoff/

   ==============================  ======================  ==========  ============================================
   File                            Built by                Corner      Use at the top level
   ==============================  ======================  ==========  ============================================
   ``sharda_rhe.gds``              ``make gds``            none        stream-out; the 11 SRAM macros are empty
                                                                       cells, since the kit has no layout for them
   ``sharda_rhe.lef``              ``make views``          none        placement and routing; M7 obstructed except
                                                                       in the reserved strips (section 5)
   ``sharda_rhe_slow.lib``         ``make views``          SS, 0.63 V  late paths at SS: setup at the top level
                                                           100 C       (library ``sharda_rhe_slow``)
   ``sharda_rhe_slow_early.lib``   ``make views``          SS          early paths at SS (library
                                                                       ``sharda_rhe_slow_early``)
   ``sharda_rhe_fast.lib``         ``make views``          FF          late paths at FF (library
                                                                       ``sharda_rhe_fast``)
   ``sharda_rhe_fast_early.lib``   ``make views``          FF          early paths at FF: hold at the top level
                                                                       (library ``sharda_rhe_fast_early``)
   ``sharda_rhe.v``                ``make views``          none        top-level netlist and simulation; fill and
                                                                       tap cells left out, scan chains stitched
   ``sharda_rhe_slow.spef``        ``make views``          SS          flat timing of the top with the block's
                                                                       wires
   ``sharda_rhe_fast.spef``        ``make views``          FF          as above
   ``sharda_rhe_func.sdc``         ``make handoff``        all         functional budgets and exceptions, with
                                                                       the reference registers written out
   ``sharda_rhe_shift.sdc``        ``make handoff``        all         scan shift at 100 MHz, written out alike
   ``ir_map.png``                  ``make handoff``        TT          peak static drop of each rail
                                   (``make ir-map``)
   ``track_share.txt``             ``make handoff``        none        supply's share of the tracks of M1 to M9
                                   (``check_tracks.tcl``)
   ``MANIFEST.txt``                ``make handoff``        none        file, size and sha256 of each file above
   ==============================  ======================  ==========  ============================================

Each corner's views are written in an OpenROAD session of their own, with
only that corner's cell libraries loaded, because with both loaded the fast
view takes the slow clock-to-output and hides hold misses at the top. A
corner has a late and an early view of the one cell ``sharda_rhe``; the top
reads them as a pair, the late one with ``read_liberty -max`` (or plain
``read_liberty``) and the early one with ``read_liberty -min``. Their input
setup and hold arcs come from OpenSTA's ``write_timing_model``; their
clock-to-output tables are measured in the block's own timing at each load
of the table index, late paths in the late view and early paths in the
early one (``doc/handoff_checks.rst`` section 1). An output pin's
capacitance is 0 in both, since the tables count the block's own net. The
views are written from a copy of ``constraints/func.sdc`` without
``set_driving_cell`` and ``set_load``, because the top gives its own
drivers and loads, and without ``-ignore_clock_latency`` on the reset
budgets: the setup arcs of ``rst_n`` and ``presetn`` count from the clock
pin and so include the block's insertion delay.

ASAP7 has one set of extraction rules, so the slow and fast SPEF hold the
same parasitics, and the two files of rebuild 16 differ only in their date
line. The committed SDCs source ``/opt/signoff/sdc.tcl`` to count port
budgets from the mean clock arrival (section 7). The SDCs of the hand-off
do not need it, because their reference registers are written out.

Every hand-off check passed on rebuild 16. ``make handoff THREADS=4`` ran
in the rebuild's clone after sign-off run 16, with the clone moved to
commit ``cc71bc4`` (documents only). It built no stage again and gathered
13 files (509,109,011 bytes), whose GDS has the checksum of the one that
sign-off run 16 read. The abstract matched the layout at all 1,442 pins,
the timing views matched flat timing within 0.48 ps at SS and 0.22 ps at
FF (late and early clock-to-output included), and both SPEFs annotated
every one of their 64,474 nets but the 26 inputs without a load
(``build/handoff/MANIFEST.txt`` and ``build/handoff/checks/`` of
rebuild 16; lines selected in ``runs/handoff-checks-release.txt``).

3. Placement
============

3.1 Outline and copies
----------------------

The block is a rectangle with the long edge south. Its size is fixed since
RTL freeze (``doc/plan.rst`` section 11) and is a sign-off goal. Its figures
are given in the following table.

.. Figures: sign-off run 16 (rebuild 16, commit 815b4d5), build/signoff/sharda_rhe/report.json, placement check; taps and utilisation from build/checks/util.log of the command that ran sign-off run 16.

.. table:: Outline (sign-off run 16)

   ==============================  =======================================
   Figure                          Value
   ==============================  =======================================
   die                             263.52 x 164.70 um (43,401.7 um2)
   core                            261.36 x 162.54 um, 1.08 um inside
                                   each die edge
   standard-cell instances         62,037, cell area 10,006.7 um2 (taps
                                   and fill left out)
   tap cells                       7,443, 217.0 um2
   macros                          11, 12,515.3 um2
   utilisation of the core         53.5% (cells, taps and macros; fill
                                   left out)
   ==============================  =======================================

Four copies take 4 x 43,401.7 = 173,606.9 um2 of the expander's die.
``runs/route-17-overview.png`` shows the layout of rebuild 16 with M8 and
M9 hidden: the macros, the standard cells by kind, the two south channels
and the reserved M7 strips (``scripts/layout_overview.py`` on
``build/flow/final.gds`` and the hand-off LEF).

3.2 Origin on the bump lattice
------------------------------

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch over the
expander. The bump at (50 i, 50 j) um is VDD when i + j is even. The block's
grid and its IR analysis assume that the block's own origin, the corner at
(0, 0) in its LEF, stands on a VDD bump (``doc/power.rst`` section 1), so
that the bumps over it are those that ``signoff/power_sources.toml`` feeds:
12 pads of each rail in columns 0 to 5 and rows 0 to 3. Every point whose
coordinates are both multiples of 100 um is a VDD bump.

Placed in orientation R0 (N), the origin is the placement point, so the
placement point of each copy must be a VDD bump. The nearest such points
that leave the copies apart are 300 um apart east to west and 200 um apart
north to south, since 263.52 and 164.70 um round up to 300 and 200. Four
copies in a row at (0, 0), (300, 0), (600, 0) and (900, 0) um are one such
placement, with 36.48 um between neighbouring copies.

The orientations are listed in the following table. The checkerboard is
symmetric about every bump, so a mirrored or rotated copy meets the same
pattern when its own origin, which is then another corner, stands on a VDD
bump.

.. table:: Orientations

   ============  =========================  ===========================================
   Orientation   Bump pattern               Other effect
   ============  =========================  ===========================================
   R0 (N)        kept, with the placement   the orientation that sign-off judged
                 point on a VDD bump
   MY (FN)       kept only with the lower   APB and test ports move to the east edge;
                 right corner on a VDD      the M7 strips map onto each other; not
                 bump, that is a placement  analysed
                 point 263.52 um west of
                 one
   MX (FS),      kept only with the own     the DRAM ports move to the north edge,
   R180 (S)      origin on a VDD bump       against the specification's edges
   R90, R270     kept only with the own     the block's vertical M7, M9 and reserved
   and their     origin on a VDD bump       strips would run across the top's layer
   mirrors                                  directions; not usable
   ============  =========================  ===========================================

3.3 Edges and halos
-------------------

The following table gives, at each edge, how far the block's shapes reach
and where the bump pattern stands around it. It is taken from the LEF of
rebuild 16, from ``signoff/power_sources.toml`` and from ``doc/power.rst``.

.. Figures: rebuild 16 (commit 815b4d5), its LEF (build/flow/views/sharda_rhe.lef, byte for byte build/handoff/sharda_rhe.lef), the core margin from build/signoff/sharda_rhe/report.json of sign-off run 16, and signoff/power_sources.toml.

.. table:: Block edges (LEF of rebuild 16)

   ======  ==============  ===============  ==============================================
   Edge    Cells start     M9 straps end    Bump pads of the pattern
   ======  ==============  ===============  ==============================================
   west    1.08 um inside  2.34 um inside   column 0 centred on the edge, each pad
                                            reaching 8 um beyond it
   south   1.08 um inside  1.071 um inside  row 0 centred on the edge, each pad reaching
                                            8 um beyond it
   east    1.08 um inside  2.30 um inside   next column at x = 300 um, its pads from
                                            28.48 um beyond the edge
   north   1.08 um inside  1.071 um inside  next row at y = 200 um, its pads from
                                            27.30 um beyond the edge
   ======  ==============  ===============  ==============================================

The pads of column 0 and row 0 lie half over the block. The block's
analysis fed them only through its own straps, and the outer half of each
is fed by the top's grid (``doc/power.rst`` section 2). The top therefore
keeps a halo of 8 um outside the west and south edges of each copy for its
own M8 and M9 under those half pads. On the east and north edges the
supply needs no halo, since the next pads stand more than 27 um away. Four
copies at a pitch of 300 um leave 36.48 um between neighbours, which holds
the 8 um halo. At every edge the top's wires keep the kit's spacing to the
block's shapes at the distances above. No top-level placement beside the
block has been checked, and the top's own DRC run covers the abutment.

4. Pins
=======

Every signal pin is on a die edge, on M3, M4 or M5, 0.24 um deep. Each bus
is placed in bit order, bit 0 at the west end of a north or south group and
at the south end of a west group. The ports' function is specified in
``doc/interface.rst`` section 2, and the pin groups are listed in the
following table.

.. Figures: rebuild 16 (commit 815b4d5), pin centres in its LEF (build/flow/views/sharda_rhe.lef, byte for byte build/handoff/sharda_rhe.lef); positions passed over from build/flow/logs/pdn.log.

.. table:: Pin groups (LEF of rebuild 16)

   ======  ===========================================  =====  ==================  ======
   Edge    Ports, west to east or                       Layer  Span along the      Pitch
           south to north                                      edge (um)           (um)
   ======  ===========================================  =====  ==================  ======
   south   ``dram_rd_data_data[255:0]``                 M5     54.204 to 81.852    0.096
   south   ``dram_wr_data[255:0]``                      M3     57.249 to 75.609    0.072
   south   ``dram_rd_credit``, ``dram_rd_data_tag``,    M5     127.500 to 137.100  0.096
           ``dram_rd_data_valid``, ``dram_rd_req_*``,
           ``dram_wr_addr``, ``dram_wr_ready``,
           ``dram_wr_valid``
   south   ``dram_rd_data_data[511:256]``               M5     184.860 to 212.220  0.096
   south   ``dram_wr_data[511:256]``                    M3     187.929 to 206.289  0.072
   north   ``cmd_data``, ``cmd_ready``, ``cmd_valid``   M5     57.132 to 78.636    0.192
   north   ``redir_req_*``, ``clk``, ``rst_n``,         M5     124.764 to 139.740  0.192
           ``redir_rsp_*``
   north   ``lock_claim_*``, ``lock_grant_*``,          M5     192.108 to 203.052  0.192
           ``lock_release_*``
   west    ``test_mode``, ``scan_en``, ``scan_in``,     M4     72.588 to 75.852    0.192
           ``scan_out``
   west    ``pclk``, ``presetn``, ``apb_*``             M4     107.004 to 122.748  0.192
   ======  ===========================================  =====  ==================  ======

The M5 rows keep 0.1 um clear of the grid's M5 straps, so a row steps over
the pin positions beside each strap (99 positions in all, grid log of
rebuild 16). Within the spans above this leaves 12 gaps of 1.056 to 1.152
um: three in each half of ``dram_rd_data_data`` and in the ``cmd_*``
group, and one in each of the other M5 groups. The M3 and M4 groups have
no gap.

The read and write data of bits 255:0 lie under the south channel of the
copy buffer's low half, and bits 511:256 under the high half's channel, so
the DRAM controller's 512-bit buses arrive straight from the south. The
controller of each channel is therefore placed against the south edge of
its copy.

5. Layers
=========

Signals use M1 to M7. M8 (horizontal) and M9 (vertical) carry only VDD and
VSS. M7 is vertical, and one third of its width is left to the top level's
north-to-south buses in nine strips, evenly spread, which the LEF leaves
open and the block's own M7 and supply avoid. The block leaves no
horizontal layer to the top. The strips are listed in the following table.

.. Figures: rebuild 16 (commit 815b4d5), check_lef.py in the command that ran sign-off run 16, on its LEF (build/flow/views/sharda_rhe.lef, the hand-off LEF).

.. table:: Reserved M7 strips (LEF of rebuild 16)

   =====  ======================  =====  ======================
   Strip  x (um)                  Strip  x (um)
   =====  ======================  =====  ======================
   0      9.712 to 19.568         5      156.112 to 165.968
   1      38.992 to 48.848        6      185.392 to 195.248
   2      68.272 to 78.128        7      214.672 to 224.528
   3      97.552 to 107.408       8      243.952 to 253.808
   4      126.832 to 136.688
   =====  ======================  =====  ======================

Each strip is 9.856 um wide and runs the whole height, 0 to 164.70 um. The
strips take 88.704 um of the 263.52 um width (33.7%, LEF of rebuild 16),
and 33.56% of the M7 track length (own checks of rebuild 16). ``make
check-lef`` reads every strip open and the rest of M7 obstructed, and the
tracks check finds no signal or supply shape inside a strip. The top's buses
in the strips keep the kit's M7 spacing to the block's M7 at the strip
edges.

The supply's share of each layer's tracks is given in the following table.

.. Figures: tracks check of rebuild 16's own checks (the command that ran sign-off run 16, commit 815b4d5), build/checks/tracks.log; the same table is track_share.txt in the hand-off of rebuild 16.

.. table:: Supply's share of the tracks (rebuild 16, own checks)

   =====  ==========  ======  ======
   Layer  Direction   Tracks  Supply
   =====  ==========  ======  ======
   M1     vertical    7,320   16.32%
   M2     horizontal  4,269   8.75%
   M3     vertical    7,320   0.71%
   M4     horizontal  3,431   1.24%
   M5     vertical    5,490   8.79%
   M6     horizontal  2,573   6.30%
   M7     vertical    4,118   9.16%
   M8     horizontal  2,058   59.94%
   M9     vertical    3,293   60.83%
   =====  ==========  ======  ======

The block's supply pins are its M9 straps, 1.44 um wide and 1.071 to
163.629 um in y: VSS from x = 2.34 um and VDD from x = 4.78 um, each rail
repeating every 5 um (52 straps of each). Under them, 65 M8 straps of
1.44 um (32 VDD, 33 VSS) run east to west (grid log of rebuild 16). A bump
pad (16 um square) wholly over the block therefore lies over three M9
straps of its own rail, and the top connects each pad to those three.
Sign-off fed each such pad at nine points, three along each strap, and
each half pad of column 0 and row 0 at the straps within the die
(``doc/power.rst`` section 2): 89 points of VDD and 87 of VSS over 12 pads
each (sign-off run 16, ir check).

6. Supply
=========

Peak power is the throughput run of the bench (``test=workload``, a
sustained copy at one line per cycle with a redirect lookup every cycle),
measured by sign-off's power check at the typical corner between 960 and
4,856 ns of the run. Each macro counts as the larger of its Liberty view's
power in the workload and the specification's estimate (3 mW for each
single-port macro, 4 mW for the bitmap macro, at 1 GHz). The macro views
are typical-only, so the power and every drop below are estimates. The
figures of one copy are given in the following table.

.. Figures: sign-off run 16 (rebuild 16, commit 815b4d5), power and ir checks (build/signoff/sharda_rhe/report.json, power/instances.tsv, ir/VDD.voltage.csv, ir/VSS.voltage.csv).

.. table:: Power and static IR drop of one copy (sign-off run 16, estimates)

   ==================================  ======================  ======================
   Figure                              VDD                     VSS
   ==================================  ======================  ======================
   power at peak, 0.70 V, TT           55.97 mW                same current
   current at peak                     80.0 mA (computed)      80.0 mA (computed)
   worst drop at peak                  9.41 mV, 1.344%, at     9.15 mV, 1.308%, at
                                       ``wire16620``           ``place14176``
                                       (157.8, 129.9 um)       (185.3, 13.5 um)
   limit at peak                       14.0 mV, 2.0%           14.0 mV, 2.0%
   worst drop at 1.25 x peak           11.76 mV, 1.68%         11.44 mV, 1.63%
   (computed, drop linear in current)
   block's share at 1.25 x peak        17.5 mV, 2.5%           17.5 mV, 2.5%
   top's share at 1.25 x peak          3.5 mV, 0.5%            3.5 mV, 0.5%
   ==================================  ======================  ======================

Sign-off's power check splits the 55.97 mW into 19.88 mW of logic (clock
tree 5.79 mW, registers 6.45 mW, combinational cells 7.63 mW) and
36.09 mW in the 11 macros. The macro part is the views' 34.09 mW and
0.2 mW at each of the ten single-port macros, the rest up to the
specification's 3 mW; the bitmap macro's view draws 5.52 mW, more than the
specification's 4 mW, so it adds nothing. Four copies draw
4 x 55.97 = 223.9 mW (computed) at the analysed peak. This is the figure
for the top's supply plan.

The analysis feeds the block with ideal supplies at the bump points, so it
holds only the block's own drop. The drops of the package, the bumps and
the top's grid add to it, so the specification's 3% at 1.25 times peak is
shared between the levels. The bumps land on the block's own M9, and the
top adds only the bump landing and its metal above M9, so the top keeps
0.5% (3.5 mV at 1.25 times peak) and the block takes 2.5%, which is the
block's limit of 2.0% at the peak. Sign-off run 16 also met the grid's
goal of 1.8% at the peak. At 1.25 times peak the block's worst drop is
1.68% on VDD and 1.63% on VSS (computed), inside its 2.5% by 0.82 and
0.87 points. A top that drops more than 0.5% between the bump and the
block's M9 takes the difference from the block's margin, which is 5.7 mV
on VDD (computed).

The IR map of the peak is ``ir_map.png`` in the hand-off of rebuild 16,
drawn by ``make ir-map`` from the ir folder of sign-off run 16;
``runs/ir-map.png`` is the same picture.
``doc/power.rst`` section 3 explains how to read it.

7. Clocks
=========

``clk`` (1.0 ns) enters on the north edge and ``pclk`` (10 ns, asynchronous
to ``clk``) on the west edge. Each clock has its own tree inside the block,
so the top drives one pin of each per copy. The top balances its tree to
the mean arrival at the block's registers, the insertion delay in the
following table, because the port budgets count from that arrival.

.. Figures: own clock checks of rebuild 16 (the command that ran sign-off run 16, commit 815b4d5; build/checks/clock_slow.log, clock_fast.log, with build/flow/vt.spef), and the clocks check of sign-off run 16 for TT (report.json).

.. table:: Register clock arrival (rebuild 16, sign-off run 16)

   =====  ======  =========  ================  ========  ========  ========
   Clock  Corner  Registers  Insertion (mean)  Earliest  Latest    Spread
   =====  ======  =========  ================  ========  ========  ========
   clk    SS      12,183     294.4 ps          262.5 ps  320.4 ps  57.9 ps
   clk    TT      --         227.5 ps          --        --        --
   clk    FF      12,183     190.1 ps          170.5 ps  207.1 ps  36.6 ps
   pclk   SS      76         67.2 ps           65.9 ps   68.5 ps   2.5 ps
   pclk   TT      --         49.7 ps           --        --        --
   pclk   FF      76         39.5 ps           38.5 ps   40.7 ps   2.2 ps
   =====  ======  =========  ================  ========  ========  ========

The TT means are sign-off's, and no report of the run gives the register
count, the earliest or the latest arrival at TT. The port-path registers
(1,653 on ``clk``) stand within 26.0 ps of the mean at SS, 20.2 ps at TT
and 17.1 ps at FF, all at ``u_dram.beat_tag[7]``, against a limit of
50 ps and the goal of 30 ps, and the 54 on ``pclk`` within 1.3 ps
(sign-off run 16, clocks check). The Liberty views carry the tree as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs on the clock
pins: for ``clk`` 247.8 and 319.4 ps (rising) in ``sharda_rhe_slow`` and
162.1 and 208.4 ps in ``sharda_rhe_fast`` (views of rebuild 16).

The port budgets are the specification's, set in ``constraints/func.sdc``
against the register nearest the mean arrival at each corner. An input must
be stable at the port no later than its budget after the clock edge reaches
the block's registers (the mean arrival), and must not change before that
edge. An output is valid at the port at the latest one budget before the
next such edge, and does not change before the edge. The budgets are given
in the following table.

.. table:: Port budgets, mode func

   ===================================  =====  ===========  ================
   Ports                                Clock  Budget       Hold at the port
   ===================================  =====  ===========  ================
   ``dram_*``                           clk    350 ps       0 ps
   ``cmd_*``, ``lock_*``, ``redir_*``   clk    500 ps       0 ps
   ``apb_*``                            pclk   4.5 ns       0 ps
   ``scan_in[6:0]``, ``scan_out[6:0]``  clk    500 ps       0 ps
   ``scan_in[7]``, ``scan_out[7]``      pclk   4.5 ns       0 ps
   ===================================  =====  ===========  ================

Not every input of the ``clk`` domain is registered at the port:
``dram_rd_data_valid`` and ``dram_rd_data_tag[7:6]`` also select the copy
engine's next buffer read in the same cycle, ``cmd_valid`` steps the
command queue's pointers and count, ``lock_claim_valid`` and
``redir_req_valid`` pass an AND with the registered ready, and the ready
inputs drive load enables (``doc/interface.rst`` section 1,
``doc/checks.rst`` section 8). These paths are timed against their ports'
budgets and meet them in sign-off run 16; ``cmd_valid`` has the least
setup slack of the inputs, +56.6 ps at SS.

``rst_n`` and ``presetn`` are asynchronous, and each meets only the first stage
of its synchroniser. The uncertainty is 30 ps for setup and 10 ps for hold,
with 5% derates on cells and wires and 10% on the macros.

8. Timing margin left to the top
================================

Setup is met at SS with 22.2 ps to spare and hold at FF with 9.3 ps to
spare (sign-off run 16), against its goals of 20 ps and 6 ps. The top's
own timing adds the uncertainty of its tree at each copy and, in flat
timing, reads hold inside a block 4 to 6 ps worse than the block alone
(``signoff help closing``). The block keeps a 6 ps hold margin, and in
sign-off run 16 every endpoint keeps it at every corner. The worst slack
of each check and corner in mode ``func`` is given in the following
table. Mode ``shift`` has the same worst hold at each corner and at least
6,878 ps of setup.

.. Figures: sign-off run 16 (rebuild 16, commit 815b4d5), slack check and timing/func/{SS,TT,FF}/sta.tsv (slack of every endpoint, output ports included); mode shift from timing/shift/{SS,TT,FF}/sta.tsv.

.. table:: Worst slack (sign-off run 16)

   ======  ======  =========  ==========================================================================
   Check   Corner  Slack      Path
   ======  ======  =========  ==========================================================================
   setup   SS      +22.2 ps   ``u_trk.post_slot[1]`` to ``cpl_trk_data[31]``
   setup   TT      +180.6 ps  port ``cmd_valid`` to ``u_cmd.capture_select[0]``
   setup   FF      +248.4 ps  port ``cmd_valid`` to ``u_cmd.capture_select[0]``
   hold    SS      +17.3 ps   port ``scan_in[5]`` to ``u_dram.wr_skid_data[380]`` (scan input)
   hold    TT      +17.4 ps   ``u_trk.g_order[6].entry[1]`` to ``u_trk.g_order[2].entry[1]`` (scan
                              input)
   hold    FF      +9.3 ps    port ``dram_rd_data_data[506]`` to ``cbeat_data[506]``
   ======  ======  =========  ==========================================================================

The endpoints nearest a miss are listed in the following table. At SS, no
endpoint has less than 20 ps of setup slack, and 5 have less than 25 ps:
2 ``cpl_trk_data[*]`` from ``u_trk.post_slot[*]``, the two enable inputs
of the clock gate of lock entry 29 from ``u_lock.g_entry[2].valid_bit``,
and ``cam_search_hit`` from ``alloc_old[1]``. At FF, no endpoint has less
than 6 ps of hold slack, and 5 have less than 10 ps: 1 input-port path
from ``dram_rd_data_data``, 1 register path into a data input of a copy
buffer macro, 1 register path into ``u_dram.wr_skid_data[337]`` and 2 scan
hops (SI inputs).

.. Figures: sign-off run 16 (rebuild 16, commit 815b4d5), timing/func/SS/sta.tsv and timing/func/FF/sta.tsv (slack of every endpoint).

.. table:: Endpoints nearest a miss (sign-off run 16)

   ======  ======  ========  ==============================================================
   Check   Corner  Slack     Endpoint, from
   ======  ======  ========  ==============================================================
   setup   SS      +22.2 ps  ``cpl_trk_data[31]``, from ``u_trk.post_slot[1]``
   setup   SS      +22.2 ps  clock gate enable ``u_lock.g_entry[29].u_icg.u_cell_leaf1/ENA``,
                             from ``u_lock.g_entry[2].valid_bit``
   setup   SS      +22.4 ps  clock gate enable ``u_lock.g_entry[29].u_icg.u_cell/ENA``, from
                             ``u_lock.g_entry[2].valid_bit``
   setup   SS      +23.4 ps  ``cpl_trk_data[33]``, from ``u_trk.post_slot[0]``
   hold    FF      +9.3 ps   ``cbeat_data[506]``, from port ``dram_rd_data_data[506]``
   hold    FF      +9.6 ps   ``wd_in[180]`` of the copy buffer's bank 0, bits 511:256, from
                             ``cbeat_data[436]``
   hold    FF      +9.8 ps   ``u_dram.wr_skid_data[337]``, from ``cwr_data[337]``
   hold    FF      +10.0 ps  ``u_trk.g_slot[10].id[7]`` (scan input), from
                             ``u_trk.g_slot[56].id[5]``
   hold    FF      +10.0 ps  ``u_trk.g_order[34].entry[2]`` (scan input), from
                             ``u_trk.g_order[39].entry[2]``
   ======  ======  ========  ==============================================================

The worst paths in full are in the timing folder of sign-off run 16 (one
``setup.rpt`` and ``hold.rpt`` a mode and corner), and the worst path of
each is in ``runs/paths/`` (``scripts/worst_paths.py`` on that folder).
The margin at the ports, against the budgets of section 7, is given for each port group in the following table,
as the worst slack of the paths that start or end at the group's ports.

.. Figures: sign-off run 16 (rebuild 16, commit 815b4d5), timing/func/SS/sta.tsv and timing/func/FF/sta.tsv, worst slack of the paths from or to each group's ports. sta.tsv keeps the worst path of each endpoint, so an input whose paths are nowhere the worst (dram_rd_data_tag, some apb_* inputs) adds no figure.

.. table:: Slack at the ports against their budgets (sign-off run 16)

   ==========================================  =========  =========  =========  =========
   Ports                                       Input      Input      Output     Output
                                               setup SS   hold FF    setup SS   hold FF
   ==========================================  =========  =========  =========  =========
   ``dram_rd_data_*``                          311.8 ps   9.3 ps     --         --
   ``dram_rd_req_ready``, ``dram_rd_req_*``    216.2 ps   27.2 ps    485.7 ps   24.3 ps
   ``dram_wr_ready``, ``dram_wr_*``            74.6 ps    23.3 ps    390.4 ps   24.8 ps
   ``dram_rd_credit``                          --         --         459.3 ps   58.3 ps
   ``cmd_*``                                   56.6 ps    14.2 ps    342.6 ps   43.9 ps
   ``lock_*``                                  202.2 ps   20.8 ps    311.6 ps   38.6 ps
   ``redir_req_*``                             179.8 ps   14.3 ps    341.5 ps   47.3 ps
   ``redir_rsp_*``                             --         --         262.9 ps   42.2 ps
   ``apb_*``                                   4,858 ps   21.5 ps    5,316 ps   35.0 ps
   ``scan_in[*]``, ``scan_out[*]``             162.3 ps   14.9 ps    147.9 ps   70.5 ps
   ==========================================  =========  =========  =========  =========

The hold margin at the inputs depends on the top's drivers. Sign-off times
the ports with a ``BUFx4_ASAP7_75t_L`` driving each input. The views' own
sessions of rebuild 16, which have no driving cell on the inputs, read
+2.1 ps of worst hold at FF (``build/flow/logs/views_fast.log``) against
sign-off's +9.3 ps, and +15.1 ps of hold and +22.2 ps of setup at SS
(``build/flow/logs/views_slow.log``) against +17.3 ps and +22.2 ps. The
sessions also differ in their extraction and in the reference register
chosen at the mean, and the difference was not traced to one cause. The
top must time the block's inputs with its own drivers.

9. Test
=======

Every flip-flop is a scan flip-flop. The chains are stitched by location
after placement, one clock domain per chain, so no chain needs a lock-up
latch. The chains are listed in the following table.

.. Figures: build/flow/scan_chains_final.txt of rebuild 16 (commit 815b4d5) and the scan-shift simulation (build/scan/simulate.log) of the command that ran sign-off run 16.

.. table:: Scan chains (rebuild 16)

   =====  ==========  ===========  =====  ======  ========================
   Chain  Input       Output       Clock  Length  Data out against data in
   =====  ==========  ===========  =====  ======  ========================
   0      scan_in[0]  scan_out[0]  clk    1,876   same
   1      scan_in[1]  scan_out[1]  clk    1,605   inverted
   2      scan_in[2]  scan_out[2]  clk    1,740   same
   3      scan_in[3]  scan_out[3]  clk    1,742   same
   4      scan_in[4]  scan_out[4]  clk    1,742   same
   5      scan_in[5]  scan_out[5]  clk    1,741   inverted
   6      scan_in[6]  scan_out[6]  clk    1,737   inverted
   7      scan_in[7]  scan_out[7]  pclk   76      same
   =====  ==========  ===========  =====  ======  ========================

The scan flip-flops (``SDFHx1``) have only an inverting output, and each
hop runs from QN to the next SI, so a chain inverts its data when it holds
an odd number of flip-flops. The 12,259 registers are all on
a chain.

In shift mode the tester drives ``clk`` and ``pclk`` at 100 MHz (10 ns)
from one source, with ``test_mode`` and ``scan_en`` at 1
(``constraints/shift.sdc``). The scan ports have 2 ns on each side of the
block, counted from the mean arrival as in section 7. Loading the longest
chain takes 1,876 cycles, 18.76 us. ``test_mode`` bypasses both reset
synchronisers, so the internal resets follow ``rst_n`` and ``presetn``
directly. The scan-shift simulation on the final netlist flushed every
chain in 1,892 cycles with no mismatch (SCAN PASS, rebuild 16, in the
command that ran sign-off run 16). In functional use the top ties ``test_mode`` and
``scan_en`` to 0. No ATPG patterns are part of the hand-off.

Memory BIST runs March C- over all 11 macros, one after another, in the
``clk`` domain. It is started and read through APB (``doc/interface.rst``
section 7.1): ``MBIST_CTRL`` (0x028) starts it when the engine is idle,
``MBIST_STATUS`` (0x02C) gives running, done, a refused start and one fail
flag a macro, and ``MBIST_SEL`` (0x030) with ``MBIST_FAIL`` (0x034) gives a
macro's first failing address. While it runs, ``cmd_ready`` and
``redir_req_ready`` are 0. The bench runs ``mbist`` and ``mbist_fault``
passed on the synthesised and the final netlists in sign-off run 16.

10. Rules for the neighbours
============================

The block relies on the neighbours and on software to keep the rules in the
following table. They are specified in ``doc/interface.rst``, in the section
named in the last column.

.. table:: Rules for the neighbours

   =============  ================================================  ==========
   Neighbour      Rule                                              Section
   =============  ================================================  ==========
   DRAM           reset together with the engine (``rst_n``),       6, 8
   controller,    because the engine forgets held locks, read
   front end      credits and reads in flight; ``rst_n`` lasts at
                  least 64 ``clk`` cycles and 4 ``pclk`` cycles,
                  with both clocks running
   DRAM           send a read beat only while holding a credit;     6
   controller     after reset it holds none, and the engine
                  returns 129, one per cycle
   DRAM           order a write ahead of any later read of the      6
   controller     same line
   front end      write a bucket, and have that write accepted by   4
                  the DRAM controller, before releasing the
                  bucket's lock
   front end      hold a lock for a bounded time                    4
   front end      share a frame up to a count of 254, so that the   3.5
                  engine's extra reference during a move fits in
                  the 8-bit count
   software       name only a free frame as a MOVE's new frame,     3.3, 7
                  and change ``BKT_BASE`` and ``DRAIN_TIME`` only
                  while the engine is idle
   =============  ================================================  ==========

Read data returns with no back-pressure and in any order, with the tag of
its request. A copy beat that returns more than about 120 cycles after its
request holds the copy's later requests, since its landing slot is used
again 128 requests later, so a controller that keeps the copy at the line
rate returns each beat within that time (``doc/interface.rst`` section 6;
README, weaknesses). While the core is in reset every ready and valid output of the
``clk`` domain is 0 and releases are ignored, and the first cycle after the
internal reset accepts transfers on every port, although a completion
register access set up in the first two ``pclk`` cycles after the internal
reset ends may finish with ``apb_pslverr`` and no effect
(``doc/interface.rst`` section 8). A completion register is read on the
``pclk`` side in two cycles, and ``CPL_TAKE`` (0x040) returns the head's
old frame and removes the head in one read (``doc/interface.rst`` section
7). While the eight-entry completion queue is full, finished slots stay
live and a prepare step can keep its bucket's lock, so software takes
completions as they post (``doc/interface.rst`` sections 3.5 and 4).

11. Estimates
=============

The kit ships only typical-corner Liberty for the five SRAM masters, and no
layout. The following figures rest on those views and are estimates.

* The timing of every path that starts or ends at a macro, at SS and FF:
  the typical view is used at every corner with a 10% derate each way. The
  setup path nearest a miss does not touch a macro, but the second hold
  path nearest a miss at FF ends at a copy buffer macro (section 8), and
  the arcs of the Liberty views through the macros rest on these views too.
* The power of the macros (their Liberty views and the specification's
  3 mW and 4 mW at 1 GHz), so the peak power of section 6 and both IR
  drops. In sign-off run 16 the worst drop of VDD is beside the tracker's
  macros, between the bitmap macro and the 64x28 macro, and that of VSS is
  in the south channel of bits 511:256.
* The macros' layout. The GDS holds them as empty cells, and DRC and LVS
  took them as black boxes with the pins of their LEF, so the top's DRC and
  LVS on a real memory layout were not run.

12. What was not run
====================

The following were not run for this hand-off: a placement of the four
copies in a top, the top's flat timing across the copies, an IR analysis
with the package and the top's grid, any orientation other than R0, and an
LVS with devices (the kit has no LVS deck, so sign-off traced the GDS's
metal and vias to the cells' pins). Sign-off's DRC in run 16 ran 258 rules
on 92 of the die's 459 windows and does not judge 15 rules that stock
blocks break too (134,302 markers in those rules).

.. ==========================================================================
.. plan.rst : Sharda-RHE block specification and implementation plan
.. ==========================================================================

=======================================
Sharda-RHE dedup rehoming engine: plan
=======================================

1. Design
=========

``sharda_rhe`` relocates deduplicated 4 KB frames inside one DDR5-8000 channel
of a CXL memory expander, for compaction and wear levelling. Every referrer of
a shared frame reaches it through its fingerprint index entry, so a move
rewrites that entry's frame pointer once. While the 64 lines of a frame are
copied, host reads of the frame are redirected line by line to the old or the
new copy by a per-line valid bitmap. The block is hardened once on ASAP7 and
placed four times, one copy per channel.

The ports, commands, registers, transfer rules and resets are specified in
``doc/interface.rst``. The unit boundaries and internal buses are in
``doc/units.rst``. This document gives the implementation: clocking, pipeline,
memories, floorplan, power grid, test and the budgets that follow from the
requirements.

2. Clocks, resets and modes
===========================

The clocks are listed in the following table.

.. table:: Clocks

   =====  ========  ============  ==================================================
   Clock  Period    Domain        Source and use
   =====  ========  ============  ==================================================
   clk    1.0 ns    core          channel rate: 8,000 MT/s x 8 bytes = 64 GB/s, one
                                  64-byte line per cycle
   pclk   10.0 ns   APB           asynchronous to ``clk``
   =====  ========  ============  ==================================================

Both resets are asserted asynchronously outside the block and synchronised
inside their own domain by ``rhe_rst_sync`` (two flip-flops). Every flip-flop
uses a synchronous reset, because no ASAP7 scan flip-flop has an asynchronous
one. In ``test_mode`` the synchroniser is bypassed, so the tester controls
the reset directly.

There are two modes. In ``func`` the clocks run as above, with ``test_mode``
and ``scan_en`` at 0. In ``shift`` the tester drives ``clk`` and ``pclk`` at
100 MHz (10.0 ns) with ``test_mode`` and ``scan_en`` at 1. No scan chain mixes
the two clock domains, so no lock-up latch is needed.

The block is one level. There is no hardened partition inside it, so flat
timing of the block is the block's own timing, and no separate flat-timing
script is needed at this level.

3. Units and pipeline
=====================

The units are described in ``doc/units.rst``. The MOVE sequence is specified in
``doc/interface.rst`` section 3.3. The cycle counts below are those of the RTL
as written.

3.1 Redirect pipeline
---------------------

A lookup passes five registered stages. The response leaves five cycles after
the lookup is accepted, against a limit of six.

.. table:: Redirect pipeline

   =====  ==================================================================
   Stage  Work
   =====  ==================================================================
   R0     port register of ``redir_req_addr``
   R1     28-bit compare of the frame against every slot's old frame, the
          match vector registered
   R2     encode to a slot index; read the bitmap row and, on a hit, the new
          frame; sample the slot's fresh flag
   R3     macro data; select line ``i``'s bit; staging bypass; choose old or
          new frame
   R4     output register of ``redir_rsp_*``
   =====  ==================================================================

The CAM compare of R1 drives one 28-bit frame to 64 comparators, so the
broadcast and the compare have the whole cycle, and the match vector is
registered before the encoder.

3.2 Copy path
-------------

The buffer holds 128 lines of 512 bits in four 64x256 macros. Lines with line
index bit 0 equal to 0 go to bank 0 and the others to bank 1, and each bank is
a pair of macros (bits 255:0 and 511:256). With in-order arrival, a beat
writes one bank while the write-out reads the other, so a frame streams through
at one line per cycle each way with two frames in the buffer. A beat always
wins its bank, and the write-out picks a line of the other bank.

3.3 Throughput
--------------

The DRAM write port carries one line per cycle. Each MOVE writes 64 copied
lines, and each group step (prepare and commit) writes one bucket line. With
groups of four MOVEs of one bucket the write direction carries 256 copied
lines in 258 cycles, 99.2%, and the read direction, with at most one bucket
fill per group step, 256 lines in at most 258 cycles. A MOVE alone would give
64/66 = 97.0%, under the 99% goal, which is why MOVEs of one bucket are grouped.
The sustained-copy workload of the bench is built of such groups.

4. Memories
===========

The block holds 11 macros of the kit, each behind a wrapper (``rhe_sram_sp``
or ``rhe_sram_2p``) whose multiplexer gives the macro to the BIST controller.
The macros are listed in the following table.

.. table:: Macros

   =====  ==================  =====  ================  ===================================
   Index  Master              Count  Size (um)         Use
   =====  ==================  =====  ================  ===================================
   0-3    fakeram_256x128     4      16.72 x 84.00     bucket entries 2k, 2k+1 in macro k
   4      fakeram7_256x32     1      8.36 x 42.00      bucket tag (base, bits 23:8), parity
   5      fakeram7_64x28      1      14.63 x 6.00      new frame of each slot
   6      fakeregfile_64x64   1      8.36 x 28.00      line bitmaps, 1R1W, bit mask
   7-10   fakeram7_64x256     4      33.25 x 46.80     copy buffer, two banks of two
   =====  ==================  =====  ================  ===================================

The kit ships only Liberty at the typical corner for these masters, and its
read data takes 218 ps after the clock. Every macro input comes from a
flip-flop through at most the BIST multiplexer, and every macro output reaches
a flip-flop through at most one level of selection. Their timing carries a 10%
derate, and every figure that rests on these views is an estimate. The kit's
models either are missing (64x28, 64x256), have other pins than the Liberty
(the register file), or OR a write into the old word; the project's own models
are in ``rtl/macros/``.

The valid bits of the bucket cache are flip-flops, not bits of the tag macro,
so a front-end release clears one in the same cycle, whatever the tag macro
is doing.

5. Timing budget
================

The port budgets are the specification's, counted from the mean clock
arrival at all registers of the port's clock. Every port of the ``clk`` domain is registered
at the port, with no logic on the outside of the register except the load
enables that a ready input drives, so each port path is one flip-flop and its
wires, except the inputs that ``doc/interface.rst`` section 1 lists:
``dram_rd_data_valid`` and bits 7 and 6 of ``dram_rd_data_tag``, which also
select the copy engine's next buffer read in the same cycle, ``cmd_valid``,
which also steps the command queue's pointers and count, and
``lock_claim_valid`` and ``redir_req_valid``, which pass an AND with the
registered ready; each is within its port's budget. The registers on port paths are not clock gated, so their clock arrival
stays near the mean.

.. table:: Port budgets, mode func

   ==================  =========  ========  ==============================================
   Ports               Budget     Clock     Reason
   ==================  =========  ========  ==============================================
   dram_*              350 ps     clk       adjacent DRAM controller
   cmd_*, lock_*,      500 ps     clk       front end, across the block
   redir_*
   apb_*               4.5 ns     pclk      APB fabric
   ==================  =========  ========  ==============================================

Uncertainty is 30 ps for setup and 10 ps for hold. Setup is met at SS (0.63 V,
100 C) with 5% OCV derates, and hold at FF as well.

5.1 Timing levels
-----------------

The block has no hardened partition inside it: it is synthesised, placed and
routed flat. Its flat timing, with the parasitics extracted from its own
layout, is therefore the block's own timing, and no separate flat run across
a hierarchy exists at this level.

5.2 Transition limits
---------------------

Both SDCs set a transition limit for data and one for clock nets, and every
repair of the flow (``repair_design`` after the stitch, the tree, the global
route and in the ECO round) works to them; the kit's Liberty limit of
320 ps stays in force beside them.

.. table:: Transition limits in constraints/func.sdc and constraints/shift.sdc

   =========  ========  ===========================================================
   Nets       Limit     Derivation
   =========  ========  ===========================================================
   data       250 ps    a quarter of the 1,000 ps core period; it lies inside the
                        range over which the kit's delay and constraint tables are
                        characterised (input transition 5 to 320 ps, with table
                        points at 160 and 320 ps), so no delay is taken from the
                        top end of a table
   clock      85 ps     the 60 ps that the block allows at a register clock pin at
                        the typical corner, times 1.45, the ratio of the slow to
                        the typical output transition of BUFx12 in LVT over the
                        loads that the tree drives (1.43 to 1.46 in the kit's
                        tables), rounded down; the flow repairs at the slow
                        corner, where this binds
   =========  ========  ===========================================================

The shift mode runs at 100 MHz, where a quarter of the period would be
2.5 ns, beyond the tables. The same nets are timed in both modes, so the
shift SDC sets the functional figures.

6. Floorplan
============

6.1 Outline
-----------

The outline is a 1.6:1 rectangle with the long edge south, sized for 50%
utilisation at RTL freeze. The area of the cells and macros is taken from the
synthesised netlist, and the core side lengths follow from
``width = 1.6 x height`` and ``width x height = area / 0.5``. The flow script
prints the derivation; ``doc/flow.rst`` gives the figures of each run.

6.2 Placement of macros and pins
--------------------------------

The DRAM controller is on the south edge; the command, lock and redirect ports
are on the north edge, with ``clk`` and ``rst_n`` at its middle; APB and test
ports are on the west edge.

* South band: the copy buffer. Bits 255:0 of both banks face one datapath
  channel, with the macros mirrored so their pin edges face it, and bits
  511:256 face a second channel. The DRAM data pins of each half lie on the
  south edge under their channel, in bit order.
* Middle band: the four 256x128 bucket macros as two facing pairs above the
  two channels, with the tag macro, the bitmap macro and the 64x28 between them.
* North band: flip-flops and logic only: the CAM and the redirect pipeline at
  the middle next to the redirect ports, the lock table and the command queue
  beside their ports.
* West: APB registers, MBIST controller, synchronisers and test ports.

Every macro has its pins on one side edge (M4). Macros are never turned by 90
degrees, and each pin edge faces its logic.

7. Power grid and layers
========================

Signals use M1 to M7. One third of the M7 tracks is left to the top level's
crossing buses: vertical routing blockages on M7, evenly spread, cover one
third of the block's width. M8 (horizontal) and M9 (vertical) carry only VDD
and VSS.

VDD and VSS bumps alternate in a checkerboard on a 50 um pitch over the block,
so each rail's nearest bumps are 71 um apart. The bump array is aligned to the
block's origin, and each copy's origin must lie on the 100 um lattice of VDD
bumps (section 12). Each bump feeds the M9 straps under its pad through several
points across the pad, and those points are the power sources of the IR
analysis.

The grid script works out strap width and pitch from the peak current, in
line with "Power Planning Commands" (Part II, Chapter 23.2, sections 2 to 8):
the supply nets are declared, each layer pair is checked to form a mesh and
each net to be connected right after the grid is built, and what was built is
printed. The specification allows 3% of static drop at 1.25 times peak power,
from the bumps to the cells, and the drops of the levels add. The bumps land
on the block's own M9, so the top adds only the bump landing and its metal
above M9. The top therefore keeps 0.5% and the block takes 2.5% at 1.25 times
peak, which is 2.0% at the peak workload, because static drop is linear in
current. Peak power counts each macro at the larger of its view's power in
the workload and the specification's estimate (3 mW for each single-port
macro, 4 mW for the bitmap macro).

8. Test
=======

Every flip-flop is a scan flip-flop. Chains are stitched by location after
placement, one clock domain per chain: seven ``clk`` chains and one ``pclk``
chain on ``scan_in[7:0]`` and ``scan_out[7:0]``. No chain ends on a
synchroniser's first stage. Clock gates (``rhe_icg``) take ``scan_en |
test_mode`` on their test enable.

The MBIST controller runs March C- over all 11 macros, one after another, and
adds a bit-mask phase for the bitmap macro. Each macro's wrapper compares the
word it reads with the expected background, which the controller sends as
two bits (even and odd bit positions), and returns one registered mismatch
bit (``rtl/rhe_bist_cmp.sv``), so no read bus runs to the controller. It is started and read through APB
(``doc/interface.rst`` section 7.1) and runs in the ``clk`` domain. A start is
accepted only when the engine is idle.

9. Vt plan
==========

Flip-flops and clock buffers are LVT. Logic is mapped to LVT, with SLVT
available to the timing repair. The specification allows SLVT on at most 28%
of the instances, and LVT without limit; it does not name RVT. Since pass 7,
the last stage on the routed database (``flow/vt.tcl``, ``doc/flow.rst``
section 1) turns buffers and AO and OA cells on short paths into their RVT
twins, which are slower at every corner and have the same layout apart from
the implant layers, so that hold misses are repaired without a new cell or a
new wire; it also turns cells on paths near a setup miss into SLVT. No
earlier stage reads the RVT views.

10. Drivers and loads at the ports
==================================

The ports are driven and loaded as set in ``constraints/func.sdc``, with the
reasons given in ``doc/flow.rst``.

11. RTL freeze
==============

The RTL is frozen at commit ``bf79be4``, the last commit that changed
``rtl/``; the runs of the first full pass through layout and sign-off called
for no change to it. Later RTL changes need a reason from a report, a review
or a failing test, named in their commit.

.. table:: RTL changes after freeze

   ==================  ==================================================  ========================================
   Change              Reason                                              Effect
   ==================  ==================================================  ========================================
   ``rhe_rst_sync``:   sign-off crossings on the pass-2 netlist:           the internal resets begin one edge later
   reset register      "stage 1 of 2 (u_rst_sync.stage1) must feed one     (fourth edge) and end one edge later;
   after the two-      flip-flop of its own clock and nothing else, and    area and outline unchanged (two
   stage synchroniser  feeds cmd_ready, lock_claim_ready,                  flip-flops)
                       redir_req_ready and 1 more"
   MBIST compare       detailed route of pass 2 (``runs/route-3.rst``):    no read bus from the 11 macros to the
   beside each macro   24,076 of 24,813 markers in the south channel of    controller (about 1,570 wires, 2,592
   (``rhe_bist_cmp``   bits 511:256; its markers name ``bist_rdata_buf*``  bits); the controller's 256-bit word
   in each wrapper),   nets 6,171 times                                    register and its 11-way select go; the
   one mismatch bit                                                        same run length, and the same
   per macro back                                                          first-failing-address results (bench
                                                                           runs ``mbist`` and ``mbist_fault``)
   Bucket tag holds    bench run 12 (``test=repairs``) on the RTL of       a line filled under one BKT_BASE is a
   ``BKT_BASE``        ``afaf9cb``: after BKT_BASE was changed from 000    miss under another, so a BKT_BASE change
   (``rhe_bkt``)       to 155 and back, the new table's line was not       needs no FLUSH; the tag word uses 27 of
                       filled, and the old table's line was written into   the tag macro's 32 bits (17 before); no
                       the new table                                       macro added
   Copy read-out       bench run 12 on the RTL of ``afaf9cb``: the read-   the next cycle's copy beat (valid, tag
   oldest frame        out guessed the bank of the next copy beat and      bits 7 and 6 from the port) selects
   first and clear     killed the read on a wrong guess; groups of four    among three picks made from registers,
   of the next beat    at read latency 21 and 20 reached 98.90% and        so a read never meets a beat in its
   (``rhe_copy``,      97.37% of the write port, single MOVEs 91.83%,      bank (assertion
   ``rhe_dram``)       against 99% and 64/66                               ``ap_read_clear_of_beat``); lines are
                                                                           read oldest frame first by each slot's
                                                                           owner bit; two port inputs reach logic
                                                                           before a register (section 5)
   Completion          bench run 12 on the RTL of ``afaf9cb``: a           Gray-coded pointers through two-flop
   registers on        sustained copy with every completion read through   synchronisers, entries read under the
   ``pclk``            the handshake reached 34.00% of the write port;     synchronised write pointer, a
   (``rhe_cmd``,       two handshake accesses per completion took 110 to   request/acknowledge clear after a core
   ``rhe_apb``)        120 ns against 64.5 ns per MOVE                     reset; completion registers take two
                                                                           ``pclk`` cycles, and CPL_TAKE (0x040)
                                                                           pops as it reads; three crossing
                                                                           entries in ``signoff/sharda_rhe.toml``
   ==================  ==================================================  ========================================

The three repairs together took the synthesised netlist from 52,120 cells
(sign-off run 13) to 52,579 (sign-off run 16), in the same outline.

The outline is fixed at freeze from the synthesised netlist (``make
floorplan`` on that RTL, ``build/flow/logs/floorplan.log``); from then on
``flow/floorplan.tcl`` keeps it (602 rows, 4,880 sites) and prints the
derivation on the present netlist beside it. Flip-flops are
counted at the area of their scan twin (SDFHx1), which replaces them after
the grid is built.

.. table:: Area and outline at RTL freeze

   ====================================  ======================
   Figure                                Value
   ====================================  ======================
   standard cells (12,474 flip-flops)    8,758.6 um2
   macros (11)                           12,515.3 um2
   total                                 21,273.9 um2
   core at 50% utilisation               42,547.9 um2
   core                                  261.360 x 162.540 um
   die, 1.08 um margin, 1.6:1            263.520 x 164.700 um
   ====================================  ======================

The die's width and height are sign-off goals in ``signoff/sharda_rhe.toml``
from freeze on.

12. Integration notes
=====================

The integration notes for the top level are in ``doc/integration.rst``.

13. Releases
============

Release 1.0 is the layout of rebuild 8: ``make signoff THREADS=12`` in a
fresh clone of commit ``05ba4cb``, whose views stage ran on with the fix
of commit ``1db937b`` (``runs/route-12.rst`` section 5). Its sign-off run,
run 9, reads ``SIGNOFF FAIL`` on the slew items of the electrical check
(53 pins over the SDC's 250 ps at SS) and passes the other 26 checks; it
was released without being signed off.

Release 1.1 is the layout of rebuild 9: ``make signoff THREADS=12`` in a
fresh clone of commit ``9f92a6a``, moved to commit ``78fe2b2`` while its
first ECO round ran, so that the second try of that round and every stage
after it ran ``78fe2b2`` (``runs/route-13.rst`` section 1). Its own sign-off run,
run 10, failed only on the pending row of the slew miss, which had nothing
left under it. With the row removed (commit ``a3154e3``), ``make signoff``
in the same clone built no stage again and sign-off run 11 reads
``SIGNOFF PASS``: no pin over the 250 ps limit (worst 248.3 ps at SS),
setup +5.1 ps at SS and hold +6.6 ps at FF. Release 1.1 is signed off.
Rebuild 10, the same command in a fresh clone of commit ``2549b47`` that
stayed on that commit, built the same layout (its final DEF and netlists
byte for byte rebuild 9's), and its sign-off run, run 12, reads
``SIGNOFF PASS`` with every figure of run 11 (``runs/route-14.rst``).
Sign-off run 13 signed rebuild 10's build again under the limits of commit
``5f7b02b`` (each macro counted once, the block's 2.0% share of the
supply drop at the peak, section 7) with ``--record``. It reads ``SIGNOFF
PASS`` with 28 checks, lock included: 59.3 mW at the peak and a static
drop of 1.630% on VDD and 1.354% on VSS (``runs/signoff-13.rst``).

Release 1.2 changes the clock tree of ``clk`` (``doc/clock.rst`` section 1),
sizes the grid from the corrected peak (``doc/power.rst`` section 6) and
carries the three RTL repairs of section 11. The first build of its flow
to reach sign-off, rebuild 14 (commit ``4059075``), missed the setup goal
alone (+9.0 ps at SS against 20 ps, sign-off run 14,
``runs/route-16.rst``); the same clone, moved to commit ``7e72a48``,
whose swap stage aims at 20 ps, built that stage and those after it again,
and sign-off run 15 read ``SIGNOFF PASS``, but a layout whose stages ran
two flows did not declare the release.

Release 1.2 is the layout of rebuild 16: ``make signoff THREADS=12`` in a
fresh clone of commit ``815b4d5``, moved to ``4e407b4`` during its
detailed route, a commit that changes the bench and one document, which
no layout stage reads, so every stage ran the flow and RTL of
``815b4d5`` (``runs/route-17.rst``). Sign-off run 16 reads ``SIGNOFF
PASS`` with every goal met: setup +22.2 ps at SS, hold +9.3 ps at FF,
``clk`` insertion 294.4 ps. ``make handoff THREADS=4`` in the same clone
built no stage again, and every hand-off check passed
(``runs/handoff-checks-release.txt``, ``doc/integration.rst``).

Rebuild 17, the same command in a fresh clone of commit ``649d7db``
(layout inputs those of ``815b4d5``), did not repeat rebuild 16's layout:
its global route differed by 0.1 to 0.2 ps on the reported paths, and its
sign-off run 17 read ``SIGNOFF FAIL`` on three pins over the 250 ps slew
limit (325 to 327 ps at SS on ``net16746``), every goal met. Commit
``4418abc`` changes the second ECO round for that net (``doc/flow.rst``
section 1); with it the rebuild-17 clone ran the second round and the
stages after it again, and sign-off run 18 reads ``SIGNOFF PASS`` with
every goal met (``runs/route-17.rst`` section 5). Release 1.2 stays the
layout of rebuild 16, built by the flow of ``815b4d5`` to ``5f34837``.


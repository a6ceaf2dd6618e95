.. ==========================================================================
.. checks.rst : own checks of targets that sign-off does not measure
.. ==========================================================================

=====================================
Sharda-RHE own physical checks
=====================================

1. Checks
=========

Sign-off judges timing, port budgets, placement, routing, the power grid and
IR drop. The Vt mix, the outline, the clock insertion delay and the layer
rules of the specification are held by four OpenROAD scripts of the
project, which read any database of the flow by query, and the
registration of the input ports by a Yosys and Python script on the RTL
(section 8). Each script prints
what it measured and one ``ok`` or ``FAIL`` line for each limit, and exits
with a non-zero status on a miss or on any input it cannot read.

The checks and their limits are listed in the following table.

.. table:: Own checks

   ====================  ===========================  ========================================  ======================
   Script                Check                        Limit                                     Source of the limit
   ====================  ===========================  ========================================  ======================
   check_vt.tcl          Vt mix                       SLVT on at most 28% of the instances      specification
   check_util.tcl        outline and utilisation      die 1.6:1, long edge south; frozen        specification,
                                                      netlist 50% of the core                   ``doc/plan.rst`` 6.1
   check_clock.tcl       clock insertion and spread   every register reached by a clock         section 5.2 below
   check_clock.tcl       port-register arrival        the larger of 5% of the period and        ``doc/clock.rst``
                                                      30 ps from the mean arrival               section 2
   check_tracks.tcl      grid's share of tracks,      M8 and M9 carry only the supply; one      specification,
                         supply layers, M7            third of the M7 tracks left free          ``doc/plan.rst`` 7
   port_logic.py         logic between the input      only the inputs that the interface lists  ``doc/interface.rst``
                         ports and their first        reach logic before a register, each       section 1
                         registers (RTL)              within its cone (section 8)
   ====================  ===========================  ========================================  ======================

2. Running the checks
=====================

``make own-checks`` runs the five checks on one database, the clock check
once for each corner, and writes a log of each into ``build/checks/``. It
ends with a line for each check and fails if any check failed. The inputs
are set by the make variables in the following table.

.. table:: Inputs of make own-checks

   ============  ============================  ==============================================
   Variable      Default                       Use
   ============  ============================  ==============================================
   ODB           build/flow/final.odb          the database judged
   FREEZE_ODB    build/freeze/flow/floorplan   the floorplan of the frozen netlist,
                 .odb                          made from the freeze commit ``bf79be4``
   SPEF          none                          parasitics for the clock check; without it
                                               the wires are estimated from placement
   ============  ============================  ==============================================

``make own-checks-selftest`` runs each check on a bad input made from a
hand-written DEF in ``tests/cases/`` and passes only if every check exits
non-zero and prints the expected ``FAIL`` line (section 7). It takes about
ten seconds on two threads, so CI can run it. Every OpenROAD session of the
checks uses two threads.

3. Vt mix
=========

``scripts/check_vt.tcl`` counts the standard-cell instances by the flavour
of their master (``_ASAP7_75t_L``, ``_SL`` and ``_R``) and fails when SLVT
holds more than 28% of them, the specification's limit. LVT and RVT are not
limited. Taps (LEF class ``CORE WELLTAP``), fill (``CORE SPACER``) and
macros are left out of the count. Taps and fill carry no logic and exist
only in LVT here, so counting them would lower the share as the fill grows.
Leaving them out makes the limit harder to meet. (Since pass 7 the final
stage also places RVT and SLVT fill beside cells of those flavours.) The script also prints the
share over all instances, and a cell without a known flavour fails the
check.

On ``build/checks/cts.odb`` (a copy of ``build/flow/cts.odb``, the
clock-tree run of ``doc/clock.rst``), 3 of the 73,648 counted instances are
SLVT (0.00%), and 7,443 taps and 11 macros are left out.

4. Outline and utilisation
==========================

The specification asks for a 1.6:1 rectangle with the long edge south, at
50% utilisation at RTL freeze. The plan (section 6.1) takes the area of the
cells and macros from the synthesised netlist and sizes the core so that
they fill half of it. ``scripts/check_util.tcl`` therefore reads two
databases, the one judged and the floorplan of the frozen netlist
(``FREEZE_ODB``), and checks the following. Since the MBIST change after
freeze (``doc/plan.rst`` section 11) the present netlist is no longer the
frozen one, so ``make own-checks`` synthesises the freeze commit's files
again (``git archive bf79be4``, about a minute) for that floorplan.


* The die is 1.6 times as wide as it is high, within half a site (27 nm)
  over the die height, because the die width is a whole number of sites.
* The die is wider than it is high, so the south edge is a long edge.
* The frozen netlist fills 50% of the judged database's core. Each
  flip-flop of the frozen netlist counts at the area of ``SDFHx1``, the scan
  flip-flop that replaces it, and taps are not part of the netlist. The
  tolerance is the rounding of the outline: half a row over the core height,
  and 1.6 half rows plus half a site over the core width.

The script then prints the utilisation of the judged database, standard
cells, taps and macros over the core with fill left out. That figure grows
after the freeze as scan, the clock tree and repair add cells, and the plan
sets no limit on it, so it is reported and not judged.

The figures from ``build/checks/cts.odb``, with the frozen netlist of a
copy of ``build/flow/floorplan.odb``, are listed in the following table.

.. table:: Outline on the clock-tree database

   ==========================================  ==============================
   Figure                                      Value
   ==========================================  ==============================
   die                                         263.520 x 164.700 um, 1.6000:1
   core                                        261.360 x 162.540 um
   frozen netlist (cells, macros)              21,273.9 um2, 50.08% of the
                                               core (limit 50% +/- 0.09)
   standard cells, taps, macros over the core  25.58%, 0.51%, 29.46%;
                                               55.55% together
   ==========================================  ==============================

5. Clock arrival
================

5.1 Method
----------

``scripts/check_clock.tcl`` loads one corner in each session, the slow
(SS) or the fast (FF) Liberty of the cells with the macros' only view, so
that no figure of one corner can come from the other's Liberty. It reads
``constraints/func.sdc`` with ``clock_tree_built`` set, so the clocks are
propagated. Parasitics come from
``SPEF`` when it is given. ASAP7 has one set of extraction rules, so one
SPEF serves both corners. Without a SPEF the wires are estimated from
placement, the clock nets on M5 as ``flow/cts.tcl`` estimates them, and the
first line of the log says so.

Arrivals are the registers' clock-pin latencies midway between early and
late, as the port budgets take them, measured by ``::clock_arrival::measure``
of the SDC helper. Clock gates and macros are not counted as sinks. For
each clock the script prints the number of registers and the mean, earliest,
latest and spread of their arrival.

5.2 Insertion delay and spread
------------------------------

The specification sets no limit on insertion delay or spread, and their
effect on slack is judged by sign-off's timing. They are reported for the top
level, whose clock tree must allow for the block's insertion delay. The
check judges one rule: every register that has a clock pin must be reached
by a propagated clock. A register that no clock reaches has no latency and
no setup or hold check.

5.3 Registers on port paths
---------------------------

Registers on port paths are found by ``port_path_registers`` of
``flow/backend.tcl``, which traces from every port except the clocks, resets
and test controls through the logic to the first register. On ASAP7 each of
them must arrive within the larger of 5% of the period and 30 ps of its
clock's mean arrival at every corner: 50 ps for ``clk`` and 500 ps for
``pclk`` (``doc/clock.rst`` section 2). The periods are read from the SDC.
The script prints the farthest register and the next three.

5.4 Figures
-----------

The figures from ``build/checks/cts.odb``, with placement estimates (the
database has no SPEF), are listed in the following table. They agree with
``build/flow/cts_clock.rpt`` of the same run.

.. table:: Register clock arrival on the clock-tree database

   =====  ======  =========  ========  ========  ========  ======  ====================================
   Clock  Corner  Registers  Mean      Earliest  Latest    Spread  Port-path register farthest from the
                                                                   mean (limit)
   =====  ======  =========  ========  ========  ========  ======  ====================================
   clk    slow    12,410     350.1 ps  284.4 ps  398.1 ps  113.7   +44.2 ps (50 ps), ``inval_index[4]``
   clk    fast    12,410     207.3 ps  163.8 ps  252.5 ps  88.7    +41.9 ps (50 ps), ``inval_index[4]``
   pclk   slow    56         60.9 ps   59.5 ps   61.6 ps   2.1     -1.3 ps (500 ps), ``apb_prdata[17]``
   pclk   fast    56         35.8 ps   34.9 ps   36.3 ps   1.4     -0.9 ps (500 ps), ``apb_prdata[17]``
   =====  ======  =========  ========  ========  ========  ======  ====================================

All 12,466 register clock pins are reached by ``clk`` or ``pclk`` at both
corners, and 1,636 ``clk`` and 50 ``pclk`` registers lie on port paths.

6. Layers and tracks
====================

6.1 Grid's share of tracks
--------------------------

``scripts/check_tracks.tcl`` finds the supply nets by their signal type and
reports, for each routing layer from M1 to M9, the share of the layer's
track length that their special wires and vias block. A supply shape blocks
a track where a minimum-width wire on the track would come closer to it
than the layer's spacing, so each shape is grown by the spacing and half
the minimum width, the grown shapes are merged, and every track whose centre
line lies inside them counts over the merged length. The share is reported
for the top level and not judged. On ``build/flow/pdn.odb`` the check
gives, to the 0.1% printed, the shares that ``flow/pdn.tcl`` reported when it
built that database.

The shares on ``build/checks/cts.odb`` are listed in the following table.

.. table:: Grid's share of tracks on the clock-tree database

   =====  ==========  ======  =============
   Layer  Direction   Tracks  Share blocked
   =====  ==========  ======  =============
   M1     vertical    7,320   16.32%
   M2     horizontal  4,269   8.75%
   M3     vertical    7,320   0.30%
   M4     horizontal  3,431   0.64%
   M5     vertical    5,490   4.45%
   M6     horizontal  2,573   4.00%
   M7     vertical    4,118   4.94%
   M8     horizontal  2,058   23.26%
   M9     vertical    3,293   24.64%
   =====  ==========  ======  =============

The M1 share comes from the horizontal cell rails across the vertical M1
tracks, and the M3 and M4 shares from the via stacks between the rails and
the M5 straps.

6.2 Limits
----------

The top signal layer (M7) and the top supply layer (M9) are read from
``signoff/sharda_rhe.limits.toml``. The script checks:

* No signal wire, via, special wire or port shape lies on M8 or M9, which
  carry only VDD and VSS (specification).
* Both supply nets have wires on M8 and on M9, as the grid from the bumps
  needs (``doc/plan.rst`` section 7).
* The M7 tracks inside the routing blockages on M7 and clear of every
  supply shape hold at least one third of the M7 track length
  (specification). A track counts where its centre line lies strictly inside
  a strip, because a top-level wire on a strip edge would come too close to
  the block's own M7 wires beside the strip, and a strip shorter than the die
  counts only over its length.
* No signal shape lies on M7 inside a strip.

6.3 Result on the clock-tree database
-------------------------------------

The reservation fails on ``build/checks/cts.odb``::

   FAIL m7-reserved    9 strips hold 33.32% of the M7 track length; 33.32% free of supply wires (at least 33.33%); 0 supply wires inside

Each of the nine strips is 9.792 um wide, 153 track pitches of 64 nm. The
strips repeat every 457.5 pitches, so five of them have both edges on M7
tracks and hold 152 tracks each, and the other four hold 153. That is 1,372
of the 4,118 M7 tracks, where a third needs 1,373. The blockages cover
33.4% of the width, which is why ``scripts/check_floorplan.tcl`` passes
them. A strip one pitch wider (9.856 um) holds at least 153 tracks at any
offset of the tracks, 1,377 in all. The other three limits pass: no
signal shape on M8 or M9, 507 VDD and 520 VSS wires on M8 and 280 and 294
on M9, and no signal shape inside a strip (the database is not yet routed).

7. Bad inputs
=============

Each check has been seen to fail on a bad input. The inputs are
hand-written DEFs in ``tests/cases/``, which ``tests/cases/make_case_odb.tcl``
turns into databases with the kit's LEFs and tracks. Each DEF holds a few
cells and has exactly one fault. The inputs and the line that each check
printed are listed in the following table.

.. table:: Checks on their bad inputs

   ====================  ==============================  ===========================================================
   Check                 Bad input                       Line printed (exit status 1)
   ====================  ==============================  ===========================================================
   Vt mix                ``bad_vt.def``: 4 SLVT of 10    ``FAIL vt SLVT on 4 of 10 instances, 40.00% (at most
                         logic cells, with 2 taps and    28%)``; counted with the taps and fill the share would
                         8 fill cells in LVT             be 20%
   outline               ``bad_util.def``: the cells     ``FAIL utilisation frozen netlist fills 61.06% of this
                         and macro of ``util_freeze``    core (50% within 1.50 points, the rounding to rows and
                         in a core shrunk to 80%, still  sites)``
                         1.6:1
   insertion             ``bad_clock_open.def``: one     ``FAIL clocked 10 of 11 register clock pins reached by
                         register's clock pin on a net   clk, pclk; not reached: core_6/CLK``
                         with no driver
   port registers        ``bad_clock_late.def``: the     ``FAIL port-spread clk: 2 port-path registers, farthest
                         input port register behind      +131.0 ps from the mean at port_in/CLK (limit 50 ps: 5%
                         eight extra BUFx2 cells         of 1000 ps, at least 30)``
   layers                ``bad_tracks.def``: a grid      ``FAIL supply-only 1 signal shapes on M8, M9: stray on
                         with a signal wire on M8        M8``
   Vt twins              a run-time copy of the kit's    ``Error: vt_selftest.tcl, 19 vt: BUFx2_ASAP7_75t_L
                         RVT LEF with the first shape    BUFx2_ASAP7_75t_R differ in size or pin shapes``
                         of pin A of                     (``check_twins`` of ``flow/rvt.tcl``)
                         ``BUFx2_ASAP7_75t_R`` moved
                         by 0.001 um
   pin clearance         ``floorplan_pin_on_strap``:     ``FAIL pin-straps``, 2 pins closer than 0.1 um to an
                         one M5 pin 0.050 um from a      M5 strap (``make own-checks-selftest``); the clear case
                         VDD strap, one over VSS         ``floorplan_pin_clear.def`` passes, nearest 0.112 um
   port logic            ``port_logic_case.sv``: an      ``FAIL port-logic b_data: bit 0 reaches 1 cells before
                         input ``b_data`` that passes    a register and is not allowed to``
                         an adder before its register    (``make port-logic-selftest``); with ``b_data`` allowed
                                                         one cell the same design passes
   ====================  ==============================  ===========================================================

The pin clearance check is part of ``scripts/check_floorplan.tcl`` (the
floorplan check after placement and in CI's early run): no M5 port pin
stands within 0.1 um, edge to edge in x, of an M5 shape of VDD or VSS,
found by query; 0.1 um is the kit's 0.072 um M5 spacing beside a wide wire
plus the 0.024 um wire that leaves the pin, rounded up. On the pass-5
placement it read ``FAIL pin-straps 827 of 1440 port pins on M5 checked
against 158 M5 shapes of VDD and VSS; nearest -0.162 um; 83 closer``.
The hand-off checks (LEF, Liberty and SPEF as a top reads them) and their
bad inputs are described in ``doc/handoff_checks.rst``; CI runs ``make
handoff-selftest``.

The twin check belongs to the swap stage of the flow (``flow/vt.tcl``),
which stops when a pair of threshold-voltage twins differs in size, pin
shapes or obstructions on a routing or cut layer. ``make vt-selftest``,
which CI runs, checks ``BUFx2_ASAP7_75t_L`` against the kit's RVT twin
(15 shapes each, passes) and against the moved copy, written by
``scripts/move_lef_pin.py`` under ``build/`` (fails with the line above).

The clock inputs are timed with ``tests/cases/bad_clock.sdc`` at the slow
corner, because they lack the block's ports. At the fast corner the late
port register is 71.6 ps from the mean and also fails. On
``util_freeze.def`` itself the outline check passes (49.30% within 1.34
points), and ``bad_tracks.def`` without its signal net passes the layer
check, so each bad input fails for its one fault.

8. Logic at the input ports
===========================

``doc/interface.rst`` section 1 says which inputs of the ``clk`` domain
reach logic before a register. ``make port-logic`` holds the RTL to it:
``scripts/port_logic.tcl`` elaborates and flattens the RTL in Yosys, with
registers and their load enables and synchronous resets merged into one
cell and no mapping to the kit, and ``scripts/port_logic.py`` follows each
input bit through the combinational cells to the first registers, memory
write ports, kit cells and macros. It prints, for each input, the bits that
reach logic, the number of word-level cells in the largest cone, the longest
chain of them, and the register pins where the cones end. It fails when an
input that the interface does not list reaches logic, when a listed input
has a larger cone than its allowance or none at all, and when it meets a
cell type it does not know. The clocks, the resets, the test controls and
the APB ports are left out, since they are not covered by the rule.

The allowances in ``flow/checks.mk`` are the cones of the RTL of commit
``815b4d5``, the last that changed ``rtl/``, so a change that lengthens
one is reported and its port path is looked at again. On that RTL the check printed the following cones
(``build/checks/port_logic/port_logic.log``); every other covered input
meets only register D pins or memory write data.

.. table:: Inputs that reach logic before a register (RTL of 815b4d5)

   ======================  =====  =====  ==================================================
   Input                   Cone   Depth  Ends at
   ======================  =====  =====  ==================================================
   ``cmd_valid``           13     8      18 register D pins, 2 synchronous resets (command
                                         queue pointers, count and ``cmd_ready``)
   ``lock_claim_valid``    1      1      1 register D pin (AND with the registered ready)
   ``redir_req_valid``     1      1      1 register D pin and 1 load enable (AND with the
                                         registered ready)
   ``dram_rd_data_valid``  6      4      11 register D pins (the next buffer read)
   ``dram_rd_data_tag``    7      5      28 register D pins; bits 7 and 6 only
   ``dram_rd_req_ready``   4      3      3 load enables, 1 clock-gate enable, 1
                                         synchronous reset
   ``dram_wr_ready``       7      3      5 load enables, 1 clock-gate enable, 2 register
                                         D pins (write-done flags), 1 synchronous reset
   ======================  =====  =====  ==================================================

The check counts cells, not delay: each of these paths is timed by
sign-off against its port's budget.

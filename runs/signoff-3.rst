.. ==========================================================================
.. signoff-3.rst : whole sign-off run 4, on the pass-4 ECO round
.. ==========================================================================

================================================
Sign-off run 4: the pass-4 layout, both modes
================================================

1. What ran
===========

``make signoff THREADS=12`` at commit ``991ec10`` (``signoff`` 1.6d,
``-j 12``, ``--record``): the final stage, GDS and views from the first
ECO round of pass 4 (``runs/route-5.rst``), the scan-shift simulation and
the own checks on the final database, then the whole sign-off run in both
modes, every group. It ended ``SIGNOFF FAIL``: 22 checks passed; routing,
ir, lvs, parasitics and clocks failed and slack was open. ``runs/signoff.csv``
holds the figures it recorded.

Routing, lvs and parasitics failed only because rows of ``signoff/pending``
named misses that no longer occur (``nothing fails under the pending row:
remove the row``): the 8 open nets and the M3 short of run 3 are gone, and
so is the port-path register over 50 ps in clocks. Those rows were removed
and the four groups that had rows, with slack and ir, were run again
(``signoff run --only routing,lvs,parasitics,clocks,slack,ir``, section 3).

2. Figures
==========

.. table:: Sign-off run 4 against run 3

   ===========================  ============================  ============================
   Item                         Run 3 (pass 3, ECO round 2)   Run 4 (pass 4, ECO round 1)
   ===========================  ============================  ============================
   open nets, shorts            8, 1                          0, 0
   setup, worst at SS           +3.1 ps                       +3.3 ps
   hold, worst at FF            -27.1 ps, 226 endpoints       -34.7 ps, 306 endpoints
   hold at SS, TT               -9.8 ps, -21.2 ps             -11.7 ps (3), -27.6 ps (13)
   port-path register spread    +51.2 ps at SS (limit 50)     within the limit
   clock pin slew at TT         72.8 ps, 1 pin                81.8 ps, 5 pins (limit 60)
   IR drop VDD                  2.87% (bitmap macro)          3.29% (bottom rows, x = 209.7)
   IR drop VSS                  2.13%                         2.71% (same rows)
   power                        89.7 mW                       89.7 mW
   cell area                    11,027 um2                    10,977 um2
   scan shift, final netlist    SCAN PASS, 8 chains           SCAN PASS, 8 chains, 1,755 cycles
   own checks                   clock_slow failed             vt, util, clock_slow,
                                                              clock_fast, tracks pass
   ===========================  ============================  ============================

DRC, gate-level simulation (22 of 22, MBIST included), equivalence,
crossings (8 of 8), bench (15 of 15), coverage (99.75% of lines, 99.59% of
branches), mutants (29 of 30 and 20 of 20; the survivor in
``rtl/rhe_lock.sv`` stays), power, electrical, sdc and goals passed.

IR drop: outside the bottom rows between x = 196 and 209.9 um the worst
VDD pin reads 16.5 mV (2.36%, the frame macro) and the bitmap macro
13.1 mV, against 20.1 mV in run 3: the own M7 pairs did what the scratch
analysis said. The via stacks taken out at the four short markers left the
rails of the rows at y = 1.35 to 5.67 um fed only from the strap 9.6 um to
the west, over up to 11.8 um of rail that ends at the macro's halo, and
321 VDD pins and 151 VSS pins there read over the limit (worst 23.0 mV and
19.0 mV). That trade was not foreseen when the stacks were taken out; the
fix is to keep the pin edge's strap clear in the grid itself, with the
port pins placed off the straps, in the next full pass.

Hold: the first round's repair ran on the parasitics from before it moved
38 clock leaf buffers, and the misses are on the scan hops under those
leaves (``runs/paths/``). The second round, which saw them, did not
converge in detailed routing (``runs/route-5.rst`` section 3).

3. Groups run again after the pending update
============================================

With the obsolete rows taken out of ``signoff/pending``, ``signoff run
signoff/sharda_rhe.toml --only routing,lvs,parasitics,clocks,slack,ir -j 8``
(its own ``--out``) on the same database read: routing PASS (6 of 6), lvs
PASS (7 of 7), parasitics PASS (3 of 3); slack, ir and clocks OPEN, each
miss under its pending row (``SIGNOFF PARTIAL``: 3 passed, 3 open). The
whole run was not repeated after the update, so the recorded verdict of
run 4 stays ``SIGNOFF FAIL``, 22 passed.

4. Pictures and paths
=====================

``runs/route-5.png`` (routed layout, ``make layout-picture``),
``runs/ir-map.png`` (``make ir-map`` on this run's ir folder) and
``runs/paths/`` (``scripts/worst_paths.py`` on this run's timing folder)
come from this run.

.. ==========================================================================
.. signoff-4.rst : whole sign-off run 5, on the pass-5 ECO round
.. ==========================================================================

================================================
Sign-off run 5: the pass-5 layout, both modes
================================================

1. What ran
===========

``make signoff THREADS=12`` at commit ``e316651`` (``signoff`` 1.6d,
``-j 12``, ``--record``), with ``signoff/pending`` empty: the final stage,
GDS and views from the pass-5 ECO round (``runs/route-6.rst``, the chain
then ended there), the scan-shift simulation and the own checks on the
final database, then the whole sign-off run in both modes, every group.
It ended ``SIGNOFF FAIL``: 27 checks passed and one failed, slack; frozen,
antenna, rebuilt, levels, faults and record were not applicable.
``runs/signoff.csv`` holds the figures it recorded.

2. Figures
==========

.. table:: Sign-off run 5 against run 4

   ===========================  ============================  ============================
   Item                         Run 4 (pass 4)                Run 5 (pass 5)
   ===========================  ============================  ============================
   open nets, shorts            0, 0                          0, 0
   setup, worst at SS           +3.3 ps                       +1.5 ps
   hold, worst at FF            -34.7 ps, 306 endpoints       -4.2 ps, 25 endpoints
   hold at SS, TT               -11.7 ps, -27.6 ps            +7.4 ps, +7.1 ps
   port-path register spread    within the limit              31.7 ps at SS (limit 50)
   clock pin slew at TT         81.8 ps, 5 pins (limit 60)    40.5 ps, none over
   IR drop VDD                  3.29% (bottom rows)           2.36%, 16.5 mV (frame macro)
   IR drop VSS                  2.71% (same rows)             2.00%, 14.0 mV
   power                        89.7 mW                       89.0 mW
   cell area                    10,977 um2                    10,859 um2
   scan shift, final netlist    SCAN PASS, 8 chains           SCAN PASS, 8 chains, 1,755 cycles
   own checks                   all pass                      vt, util, clock_slow,
                                                              clock_fast, tracks pass
   ===========================  ============================  ============================

DRC (258 rules), routing (0 opens of 77,415 nets, 0 shorts), lvs,
parasitics, gate-level simulation (22 of 22, MBIST included), equivalence
(12,225 registers), crossings (8 of 8), bench (15 of 15), coverage
(99.75% of lines, 99.59% of branches), mutants (29 of 30 and 20 of 20; the
survivor in ``rtl/rhe_lock.sv`` stays), power, electrical, clocks, ir,
sdc and goals passed. The SLVT share is 15 of 74,989 instances (0.02%).

Slack failed on hold at FF alone, in both modes: 25 input-port paths from
``dram_rd_data_data[*]`` to ``cbeat_data[*]`` missed by up to 4.2 ps,
41.1 ps in all. Their budgets count from the register that sign-off
finds nearest the mean clock arrival at that corner
(``copy_req_new[27]`` at FF; another register at SS and at TT), while the
flow's ECO session, with both corners loaded, counts them from one
register chosen for both and read +3.3 ps (``runs/route-6.rst`` section 4).
The worst setup path at SS (+1.5 ps) runs from ``u_trk.post_slot[1]`` to
``cpl_trk_data[50]``.

With the hold row in ``signoff/pending``, ``signoff run
signoff/sharda_rhe.toml --only slack -j 3`` (its own ``--out``) on the
same database read slack OPEN, both misses under the row (``SIGNOFF
PARTIAL``). The whole run was not repeated after the update, so the
recorded verdict of run 5 stays ``SIGNOFF FAIL``, 27 passed.

3. Pictures and paths
=====================

``runs/route-6.png`` (routed layout, ``make layout-picture``),
``runs/congestion-4.png`` (``make congestion-map`` on the pass-5
global-route database: 301 gcells of the open layers over 90%, none over
100%), ``runs/ir-map.png`` (``make ir-map`` on this run's ir folder) and
``runs/paths/`` (``scripts/worst_paths.py`` on this run's timing folder)
come from this run and its databases.

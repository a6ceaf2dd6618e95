.. ==========================================================================
.. review.rst : state of each review finding's cover
.. ==========================================================================

==================================
Sharda-RHE review table and state
==================================

1. State of the covers
======================

Each finding of ``doc/design_review.rst`` is covered by a bench run, an
assertion or a flow report. The following table gives the state of each cover
on the design as it stands. The bench and gate-level figures come from
sign-off run 16, the whole sign-off run of ``make signoff`` on rebuild 16
(``runs/route-17.rst``), which ran every bench run on the RTL and on the
synthesised and final netlists, the latter from four start states each
(``seed1``, ``seed2``, ``seed3`` and all ones). The flow figures come from
the stages and own checks of rebuild 16 (``doc/checks.rst``). Run 16 reads
SIGNOFF PASS. The README names the commit of each run.

.. table:: Review covers

   =====  =======================================  ==========================  ==================================
   Id     Cover                                    State                       Note
   =====  =======================================  ==========================  ==================================
   DR-1   run test=lock; assertions                passes, sign-off run 16     claims one cycle apart, same
          ``bucket_held_once`` in rhe_lock         (RTL and both netlists)     cycle, full table
   DR-2   run test=review                          passes, sign-off run 16     duplicate MOVEs, MOVE onto a
                                                   (RTL and both netlists)     moving frame, remove during copy
   DR-3   runs test=workload, test=review          passes, sign-off run 16     lookups hitting every cycle;
                                                   (RTL and both netlists)     allocation and freeing windows
   DR-4   run test=random +dram=ooo                passes, sign-off run 16     out-of-order return with gaps
                                                   (RTL and both netlists)
   DR-5   run test=cache                           passes, sign-off run 16     release during a fill, engine
                                                   (RTL and both netlists)     claim at once
   DR-6   run test=reset (random power-up state);  passes, sign-off run 16,    the reset run and every other run
          gate-level runs                          on the RTL and on the       pass on both netlists from four
                                                   synthesised and final       start states (24 of 24
                                                   netlists                    gate-level runs)
   DR-7   runs test=mbist, test=reset              passes, sign-off run 16     start while busy refused; MBIST
                                                   (RTL and both netlists)     and its fault run pass on the
                                                                               final netlist
   DR-8   outline check (``check_util.tcl``) and   passes, rebuild 16 own      die 263.52 x 164.70 um, 1.6000:1,
          sign-off's outline goals                 checks and sign-off run 16  long edge south; the frozen
                                                                               netlist fills 50.08% of the core
   DR-9   floorplan report and layout picture      passes, rebuild 16          macros in two bands (south
                                                                               1.08 to 47.88 um, middle 54.36
                                                                               to 138.36 um), north band
                                                                               23.10 um of logic;
                                                                               ``runs/route-17-overview.png``
   DR-10  port-register arrival after the clock    passes, sign-off run 16     farthest port-path register
          tree (sign-off's clocks check, own       and rebuild 16's own        ``u_dram.beat_tag[7]``: 26.0 ps
          clock check)                             checks                      from the mean at SS; 20.2 ps at
                                                                               TT, 17.1 ps at FF (limit 50 ps)
   R2-1   run test=review                          passes, sign-off run 16     count 255 refused, status 3
   R2-2   run test=review; assertion in rhe_redir  passes, sign-off run 16     lookups across a reused slot's
                                                                               first row write
   R2-3   run test=review                          passes, sign-off run 16     status 5, entry cleared
   R2-4   run test=workload                        passes, sign-off run 16     copy rate 99%
   R2-5   ``scripts/check_lef.py`` on the LEF      passes, ``make views`` of   the 9 reserved strips open
                                                   rebuild 16                  (33.7% of the width), the
                                                                               block's own 174.8 um of M7
                                                                               obstructed
   R2-6   run test=reset                           passes, sign-off run 16     ``lock_claim_ready`` and first
                                                                               cycle after reset
   =====  =======================================  ==========================  ==================================

The DR-10 figures are those of sign-off run 16's clocks check on
rebuild 16; after the tree stage the farthest port-path register,
``u_dram.beat_tag[7]``, stood -18.9 ps from the mean at SS and -13.0 ps at
FF (``build/flow/logs/cts.log`` of rebuild 16).

The floorplan figures of DR-9 are those that ``flow/floorplan.tcl`` printed
for the layout of rebuild 16 (``build/flow/logs/floorplan.log``). The M7
figures of R2-5 are those that the views stage and
``scripts/check_lef.py`` printed on the LEF of rebuild 16
(``build/flow/views/sharda_rhe.lef`` against ``build/flow/final.def``), and
the tracks check of rebuild 16's own checks found no supply or signal
shape in the strips.

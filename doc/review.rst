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
on the design as it stands. The bench figures come from
``signoff run signoff/sharda_rhe.toml --only lock,design,bench``; the flow
figures from ``make place``. The README names the commit of each run.

.. table:: Review covers

   =====  =======================================  ==========================  ==================================
   Id     Cover                                    State                       Note
   =====  =======================================  ==========================  ==================================
   DR-1   run test=lock; assertions                passes                      claims one cycle apart, same
          ``bucket_held_once`` in rhe_lock                                     cycle, full table
   DR-2   run test=review                          passes                      duplicate MOVEs, MOVE onto a
                                                                               moving frame, remove during copy
   DR-3   runs test=workload, test=review          passes                      lookups hitting every cycle;
                                                                               allocation and freeing windows
   DR-4   run test=random +dram=ooo                passes                      out-of-order return with gaps
   DR-5   run test=cache                           passes                      release during a fill, engine
                                                                               claim at once
   DR-6   run test=reset (random power-up state)   passes on RTL               gate-level runs not yet made
   DR-7   runs test=mbist, test=reset              passes                      start while busy refused
   DR-8   floorplan report of ``make place``       passes                      outline 1.6:1 from 50%
   DR-9   floorplan report and layout picture      passes                      macros in two bands
   DR-10  port-register skew after clock tree      open                        clock tree not yet built in CI
   R2-1   run test=review                          passes                      count 255 refused, status 3
   R2-2   run test=review; assertion in rhe_redir  passes                      lookups across a reused slot's
                                                                               first row write
   R2-3   run test=review                          passes                      status 5, entry cleared
   R2-4   run test=workload                        passes                      copy rate 99%
   R2-5   ``scripts/check_lef.py`` on the LEF      open                        LEF written by the back end
   R2-6   run test=reset                           passes                      ``lock_claim_ready`` and first
                                                                               cycle after reset
   =====  =======================================  ==========================  ==================================

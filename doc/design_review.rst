.. ==========================================================================
.. design_review.rst : review findings on the plan and their cover
.. ==========================================================================

=============================
Sharda-RHE design review
=============================

1. Method
=========

The plan was reviewed twice by reading, against the requirements, before the
RTL was written. Each finding below gives the failing case, its severity, the
fix now in the specification, and the bench run, assertion or flow report that
covers it. The state column gives what was run on the design as it stands
(section 3 names the commit). The bench runs are described in
``doc/verification.rst``.

2. Findings
===========

2.1 First round
---------------

The first round's findings and their fixes are in the following table.

.. table:: First-round findings

   =====  ========  ==========================================  ==========================================  =======================
   Id     Severity  Failing case                                Fix                                         Cover
   =====  ========  ==========================================  ==========================================  =======================
   DR-1   critical  claims one cycle apart on one bucket, or    claim resolved against the table and the    run test=lock;
                    from both ports in one cycle, both granted  claims being written; two engine entries    assertion in rhe_lock
   DR-2   critical  one frame moved twice, or freed while it    refuse a MOVE whose old or new frame is in  run test=review
                    moves                                       the CAM; engine holds a reference from
                                                                step 1 to step 4; step 4 checks the entry
   DR-3   high      allocation starved of the 64x28 port, and   read the 64x28 only on a hit, staging       runs test=workload,
                    slot reuse racing lookups                   register with bypass, fresh state,          test=review
                                                                quarantine after freeing
   DR-4   high      out-of-order data overwrites a line still   the read tag names the landing slot;        run test=random
                    in use                                      requests only into free slots               (out-of-order seed)
   DR-5   medium    invalidation behind a fill lands late       valid bits in flip-flops, cleared in the    run test=bucket
                                                                release cycle
   DR-6   high      gated banks keep scan or power-up state     reset ORed into the gate enable of every    run test=reset;
                    through reset                               bank with a reset value                     gate-level runs
   DR-7   high      MBIST or reset with reads outstanding       MBIST starts only when idle; controller     runs test=mbist,
                                                                reset with the engine                       test=reset
   DR-8   high      sides in multiples of 50 um against 1.6:1   outline from 1.6:1 and 50%; copies on the   floorplan report
                    at 50%                                      100 um VDD lattice
   DR-9   high      three-band macro stack taller than the      tracker macros in the middle band           floorplan report
                    outline
   DR-10  medium    gated port registers break the port skew    port registers ungated, hold muxes          skew report after
                                                                                                            clock tree synthesis
   =====  ========  ==========================================  ==========================================  =======================

2.2 Second round
----------------

The second round's cases are in the following table.

.. table:: Second-round cases

   ====  ========  ==========================================  ==========================================  =======================
   Id    Severity  Failing case                                Fix                                         Cover
   ====  ========  ==========================================  ==========================================  =======================
   R2-1  high      an entry at count 255 wraps or saturates    the front end shares up to 254; a MOVE      run test=review
                    when the engine adds its reference          that finds 255 is refused (status 3)
   R2-2  high      a lookup in the cycle of a reused slot's    fresh flag sampled in R2 with the bitmap    run test=review;
                    first bitmap write reads the old row and    read and carried to R3                      assertion in rhe_redir
                    answers new
   R2-3  high      the last referrer leaves during a move, so  a commit that leaves the count at 0 clears  run test=review
                    the new frame leaks                         the entry and returns both frames (status
                                                                5)
   R2-4  high      two bucket writes per move cap the copy     MOVEs of one bucket grouped, up to four,    run test=workload
                    rate at 97%                                 one write per group step
   R2-5  high      the LEF obstructs the M7 tracks reserved    the LEF obstructs the block's own two       LEF check at hand-off
                    for the top level                           thirds of M7 and leaves the reserved
                                                                strips open
   R2-6  medium    a claim during the engine's internal reset  ``lock_claim_ready`` low until the          run test=reset
                    is lost; held locks vanish on reset         internal reset ends; the front end is
                                                                reset with the engine
   ====  ========  ==========================================  ==========================================  =======================

3. State
========

The state of each cover on the design as it stands is kept in ``doc/review.rst``.

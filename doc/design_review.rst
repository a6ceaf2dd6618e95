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
   DR-5   medium    invalidation behind a fill lands late       valid bits in flip-flops, cleared in the    run test=cache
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

2.3 Clock tree of release 1.2
-----------------------------

The clock tree of release 1.2 (``doc/clock.rst`` section 1) changes the
clock architecture, so it was reviewed the same way before it was built
into a release: by reading, against the requirements, ``doc/plan.rst`` and
the tree plan alone, working scan shift, ``test_mode``, both corners and
the port budgets through it. Its cases are in the following table. The
cover names the run that shows the fix, or the item that is still open.

.. table:: Cases of the tree of release 1.2

   =====  ========  ==========================================  ==========================================  =========================
   Id     Severity  Failing case                                Fix                                         Cover
   =====  ========  ==========================================  ==========================================  =========================
   CR-1   high      a level-2 node drives 1 to 16 taps, so its  a node drives at most 8 taps, a dense box   tree-stage probes t4,
                    delay and slew follow the density of its    gets one node per 8; every level balanced   t9 (``doc/clock.rst``
                    box                                         by size, measured by the timer; the 16-tap  section 4): level-2
                                                                node had read 65 ps of slew at SS           spread 11.4 ps in t9
   CR-2   medium    box centres of the trunk fall on macros     the legaliser moves a node or tap to the    sign-off run 16
                    and the legaliser moves the buffer          nearest free site; the moved branch is      (rebuild 16): spread
                                                                balanced by size                            57.9 ps at SS
   CR-3   high      no mechanism holds the port-path registers  one mean, that of all registers, in the     sign-off run 16: 26.0
                    within 30 ps; the plan and the clock plan   plan and the SDC (``doc/plan.rst`` section  ps at SS, 17.1 ps at
                    named two different means                   5); the equal depth holds them: +16.9 ps    FF; own clock check
                                                                at SS in probe t6                           passed
   CR-4   medium    the root divides the CAM and redirect       repeaters on the root's arms (CR-12);       sign-off run 16: +22.2
                    logic, so 5% OCV takes about 23 ps on       setup repaired to a 20 ps margin at         ps at SS, +24.8 ps into
                    paths between the halves                    global route, in the ECO rounds and in the  ``cam_search_hit``
                                                                swap stage
   CR-5   medium    580 gate copies add always-toggling clock   clusters of 16 registers; clock power       sign-off run 16: 5.79
                    load, which may cancel the saving           estimated at each probe, measured by        mW against 7.96 mW in
                                                                sign-off on the routed probe                release 1.1
   CR-6   medium    scan hops across leaf boundaries race at    hold repair of the tree stage buffers       rebuild 16: 65 scan-hop
                    FF; the plan claimed no buffers             them; the plan says so                      buffers; scan-shift
                                                                                                            simulation SCAN PASS
   CR-7   medium    leaf drivers sized by register count only;  sizes chosen by measured delay; clusters    probe t6: FF spread 40.0
                    cluster wire and gate type give about       within 24 um instead of 40                  ps at the tree stage
                    20 ps of skew
   CR-8   medium    a gated bank whose enable is low in reset   the synchronised reset is ORed into the     run test=reset (DR-6)
                    never sees its synchronous reset            enable of every gated bank with a reset
                                                                value (``doc/units.rst`` section 1); the
                                                                copies share that enable
   CR-9   low       ``test_mode`` on the gates' test enable     none: the plan makes the test enable        not covered; listed
                    leaves the enable cones untested in         ``scan_en | test_mode``, as the
                    capture                                     architecture gives it
   CR-10  low       gate copies add latches that an             run sign-off's equivalence on a netlist     ``signoff --only
                    equivalence check may not match             with the copies                             equiv,structure`` on
                                                                                                            probe t4f: PASS, 6 and
                                                                                                            7 items
   CR-11  low       wrong or untraceable figures: BUFx16f       figures corrected from the kit's Liberty    ``doc/clock.rst``
                    against BUFx12, trunk loads, cells before   and from the probes' path reports           section 1
                    a gate's clock pin, table ranges
   CR-12  high      found after the review, in the routes of    a repeater at the midpoint of each arm      rebuild 13 route: arms
                    rebuild 11 and probe t9r: the root's four   over 60 um (``doc/clock.rst`` section       reach level 1 with 28
                    unbuffered arms of about 106 um reached     1.2)                                        to 31 ps of slew;
                    level 1 with 124 to 223 ps of slew, and                                                 root to level-1 output
                    the mean moved by 32 ps between two routes                                              87 to 93 ps
                    of the same tree
   =====  ========  ==========================================  ==========================================  =========================

3. State
========

The state of each cover on the design as it stands is kept in ``doc/review.rst``.

.. ==========================================================================
.. verification.rst : reference model, testbench runs and what they check
.. ==========================================================================

===========================================
Sharda-RHE verification (``sharda_rhe_tb``)
===========================================

1. Approach
===========

The testbench drives ``sharda_rhe`` only at its ports and checks every
answer against the rules of ``doc/interface.rst``. The rules are written
twice: once in the Python reference model ``model/rhe_model.py``, which has
its own pytest cases, and once in the testbench scoreboard, which applies them
to the traffic it sees. The testbench never looks inside the design.

The scoreboard applies the rules at run time because several outcomes depend
on an order that only the run decides: which of the engine and the front end
takes a bucket lock first, whether a front-end change lands before or after a
commit, and when a drain ends. DRAM is the reference for bucket contents.
Every bucket write of the engine must equal the prepare or commit step of
interface section 3.3 applied to the line that DRAM held just before the
write, because the engine holds the bucket lock from its read to its write.

The workload run also reads expected results from files that the model
writes. ``model/gen_cases.py`` builds the workload (16 buckets, 64 MOVEs),
runs it through the model and writes the initial buckets, the commands, the
final buckets and the completion of every command into ``tests/cases``. The
testbench loads them with ``$readmemh`` and compares the final DRAM image and
every completion status with them. A pytest case regenerates the files and
fails when the committed copies differ.

2. Reference model
==================

The model covers what the engine does at its ports. The following table lists
its parts and the scoreboard code that applies the same rule.

.. table:: Model rules and their use in the testbench

   ========================  ===================================  ==========================
   Rule                      Model                                Scoreboard
   ========================  ===================================  ==========================
   bucket entry, command     ``encode_bucket``, ``Command``       ``rhe_tb_pkg``
   prepare of a group        ``prepare_group``                    ``fold_prepare``
   commit of a group         ``commit_group``                     ``fold_commit``
   groups of one bucket      ``form_groups``                      largest matching group
   command stream            ``Engine``                           case files (workload)
   redirect answer window    ``redirect_answers``, ``SlotUse``    ``check_answer``
   lock table                ``LockTable``                        ``check_grant``
   read credits              ``CreditCounter``                    ``rhe_tb_dram``
   ========================  ===================================  ==========================

The model's pytest cases (``python3 -m pytest model``) cover each status code,
duplicate MOVEs in a group, a MOVE onto a moving frame, a count of 255, the
last referrer removed during a move, the redirect window around a line write,
a reused slot, the drain, claims one cycle apart and in the same cycle, a full
lock table and the credit limit.

3. Checks
=========

The scoreboard makes the checks below in every run.

.. table:: Scoreboard checks

   ======================  ==================================================================
   Port group              Check
   ======================  ==================================================================
   buckets                 every engine bucket write follows from DRAM by the prepare or
                           commit of the group due; no write while the front end holds the
                           bucket's lock; refused MOVEs write nothing
   copy                    each line of a new frame is written once, with the data of the
                           same line of the old frame; every copy read names a moving frame
                           and a buffer tag; every fill uses tag 128
   DRAM ports              no landing slot requested twice before its data returned; at most
                           129 credits; write address and data held while ready is 0
   redirect                every accepted lookup answered exactly 5 cycles later, in order;
                           while the slot is surely live the answer is exact: ``moved`` with
                           the new frame if the line's write was accepted before the lookup
                           and no line of the slot is accepted in the lookup's cycle, else
                           the old address; no answer from a freed slot;
                           ``redir_req_ready`` 0 only in reset, in MBIST, or for one cycle
                           after 128 cycles of lookups that hit
   lock                    every claim answered 3 cycles later, in order; no grant of a
                           bucket the front end holds or beyond 30 entries; a claim of a
                           bucket that nobody can hold is granted
   completions             one per command, with the status that the model gives, the old
                           and new frames; MOVE completions in allocation order; FLUSH after
                           every earlier command
   reset                   ready and valid outputs low from the fourth ``clk`` edge after
                           ``rst_n`` falls (two synchroniser stages and the output register);
                           ``cmd_ready``, ``lock_claim_ready`` and ``redir_req_ready`` rise in
                           one cycle; transfers offered through reset pass in that cycle; an
                           APB access whose ``apb_pready`` rises 3 or more ``pclk`` cycles
                           after ``rst_n`` falls ends with ``apb_pslverr``
   ======================  ==================================================================

A slot counts as surely live until its commit's bucket write (or its last
line write when the commit wrote nothing) plus the drain time, and as
possibly live until its completion has been read through APB. Because a
group's copy can start before the group's one bucket write, a move counts as
allocated from its first copy read, and its prepare is checked at the write. The
stimulus keeps every outcome decidable: the front end changes a bucket only
while no command of it waits to be prepared, and a MOVE names a frame of
another move only while that move is surely live.

4. Runs
=======

Each run is one entry of the testbench's plusargs. Every run starts with both
resets asserted, a claim, a command and a lookup offered through reset from
the fourth ``clk`` edge on, an APB read during the core reset (which must end
with ``apb_pslverr``), and 64 lookups that must all miss. The design's
outputs are not judged before the reset has reached them, since the random
start state drives them until then.

.. table:: Runs

   ==  ==============================  =====================================================
   #   Plusargs                        What it checks
   ==  ==============================  =====================================================
   1   ``+test=workload``              64 MOVEs in 16 groups of four, in-order controller
                                       with 20-cycle reads, a lookup every cycle; final
                                       buckets and completions against the case files;
                                       the throughput figures
   2   ``+test=random +seed=1``        random MOVE groups, INVALIDATE, FLUSH, bad op codes,
                                       lookups, front-end claims, bucket changes, releases
   3   ``+test=random +seed=2          as run 2, with a controller that returns data out of
       +dram=ooo``                     order, with gaps, and stalls both ready inputs
   4   ``+test=lock``                  front-end claims one cycle apart, a full table; each
                                       front-end entry freed alone (claims one cycle apart
                                       get one grant) and together with entry 0 (both
                                       granted); each released bucket claimed again; claims
                                       0 to 15 cycles after a MOVE's acceptance and after its
                                       last copy write; claims refused while a prepare write
                                       stalls; claims in every cycle against a commit; then
                                       both ports on four buckets
   5   ``+test=cache``                 miss and fill, a hit that reads no fill, INVALIDATE of
                                       a bucket and of its cache index, FLUSH, and a
                                       front-end release at 0 to 44 cycles into another
                                       bucket's fill
   6   ``+test=limits``                34 live slots with the last MOVE's commit held by the
                                       front end until every other MOVE has completed; every
                                       slot busy (drain 255); a controller that holds every
                                       landing slot; 500-cycle write stalls with drain 0; one
                                       tag moved twice with the completion queue full; a full
                                       completion queue
   7   ``+test=reset                   ``rst_n`` alone, ``presetn`` alone and both in
       +verilator+rand+reset+2``       traffic, at the minimum lengths; ``rst_n`` asserted in
                                       each ``pclk`` cycle of an APB read and of a write;
                                       lookups after each reset; random start state; 30
                                       front-end grants of 31 claims after the resets; a
                                       reset in test mode (below)
   8   ``+test=apb``                   every register, reset values, field widths, errors
                                       for read-only and unmapped addresses, access length
                                       of five ``pclk`` cycles through the handshake and
                                       two to the completion registers, ten completions
                                       through ``CPL_*``
   9   ``+test=mbist``                 MBIST start refused during a copy and during a drain,
                                       then a passing MBIST after idle, ports held off while
                                       it runs, the cache empty after it
   10  ``+test=mbist_fault             macro 5 with bit 0 of word 37 stuck at 1 and macro 4
       +sram_fault=fakeram7_64x28      with words 100 and 101 coupled: only their flags are
       +sram_fault_word=37             set; ``MBIST_FAIL`` of macro 5 reads failed at
       +sram_couple=fakeram7_256x32    address 37 (found by an ascending read) and that of
       +sram_couple_word=100``         macro 4 at address 100 (found only by a descending
                                       read)
   11  ``+test=review``                the review cases of section 6, in this order: DR-2,
                                       (c), four groups of four MOVEs with statuses 4, 5
                                       and 0 at each place in the group, (a), (b) over 80
                                       MOVEs with drain 0 so that
                                       slots are reused, then DR-3 with every lookup hitting
                                       a live slot, then lookups of one old frame in every
                                       cycle from before allocation to after freeing
   12  ``+test=repairs``               single MOVEs at 64 copy writes per 66 cycles (a line
                                       refused behind a bucket write); groups of four at
                                       read latency 21, then 20, at 99 per 100 cycles (a
                                       fill's beat in the stream); the same sustained copy
                                       with completions read through ``CPL_ID`` and
                                       ``CPL_TAKE`` back to back, 99 per 100 cycles over
                                       8,000 cycles; ``BKT_BASE`` 000 to 155 and back,
                                       each with a fill and the new table's frame copied;
                                       then the copy rate printed, with no bar, for a
                                       controller that returns any ready beat (latency 20
                                       to 30) and one that returns the newest ready beat
                                       first (latency 20 to 60)
   ==  ==============================  =====================================================

The macro models in ``rtl/macros`` take the faults of run 10 from plusargs.
``+sram_fault=MASTER`` sticks bit 0 of word 5, or of the word that
``+sram_fault_word`` names, at 1 in every instance of that master.
``+sram_couple=MASTER`` makes each write of word C + 1 also write word C, where
C is 100 or the word that ``+sram_couple_word`` names; March C- finds this
fault only in its descending elements. Run 10 uses word 37 so that the
first failing address it checks has address bit 5 set.

The reset run also drives ``test_mode``. With ``test_mode`` 1 the bench
expects the internal reset to follow ``rst_n`` with no synchroniser delay:
two cycles after ``rst_n`` rises, ``cmd_ready``, ``lock_claim_ready`` and
``redir_req_ready`` are 1 and a claim offered then is answered; two cycles
after ``rst_n`` falls, all three are 0. ``doc/interface.rst`` does not yet
state this timing. ``scan_en`` stays 0. Because test mode opens every clock
gate, the run then returns ``test_mode`` to 0 and resets the core normally.

Each run prints what it checked (commands, completions by status, bucket
writes, copy lines, lookups and moved answers, claims and grants, APB
accesses) and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a
run after 400 us of simulated time with ``BENCH FAIL``. The plusarg
``+verbose`` also prints every command, bucket write, fill, claim answer and
completion as the scoreboard sees it.

5. Workload figures
===================

The workload run prints the figures that the limits file holds. The read
rate counts copy reads from the second group's first read to the last read,
and the write rate counts copy writes from the second group's first write to
the last write, so that the read latency at the end does not count against
either direction. ``copy_line_rate_pct`` is the lesser of the two, rounded
down. ``redirect_accept_pct`` counts accepted lookups against offered ones
from the start of the read window to the end of the write window, which is
also the power window (``workload_start_ns`` to ``workload_end_ns``).
``redirect_latency_max_cycles`` is the longest time from a lookup's acceptance
to its answer in the run. The run also prints how many cycles of each window
carried no copy transfer and how many of those went to bucket fills and
bucket writes.

6. Review findings and runs
===========================

The cases of ``doc/model_check.rst`` (section 7) are covered as follows.

.. table:: Model-check cases and runs

   =====  ===============================================================  ====
   Case   Where the bench makes it                                         Run
   =====  ===============================================================  ====
   MC-1   8 MOVEs under 500-cycle write stalls with ``DRAIN_TIME`` 0;      6
          the scoreboard fails a completion that posts before its
          commit's bucket write was accepted
   MC-2   one tag moved from A to N1, then from N1 to N2 once the          6
          first commit is written, ``DRAIN_TIME`` 8 and the completion
          queue full; both statuses 0, completions in allocation order
   MC-3   front-end claims of a commit's bucket in every cycle, each       4
          grant released after 4 cycles; the commit write follows
   MC-4   front-end release of a cached bucket 0 to 44 cycles into         5
          another bucket's fill; the released bucket is read again
   MC-5   prepare write held off (``dram_wr_ready`` 0): four claims        4
          of the bucket refused, then granted once writes flow again
   MC-6   claims one cycle apart on one bucket and on two; the last        4
          free entry claimed by two claims one cycle apart (one
          grant) for each entry; full table with an engine MOVE
   MC-7   last host referrer removed during the copy: status 5,            11
          entry cleared, frames checked in the completion
   MC-8   count 255: status 3, bucket unchanged, no bucket write           11
   MC-9   two MOVEs of one tag in one group: statuses 0 and 2; four        11
          MOVEs of one bucket: one prepare and one commit write
   =====  ===============================================================  ====

The following table maps each review finding and review case to the run that
covers it.

.. table:: Coverage of the review

   ========  ================================================  ==========
   Item      Case                                              Runs
   ========  ================================================  ==========
   DR-1      claims one cycle apart and in one cycle on one    4, 2, 3
             bucket from both ports; full table
   DR-2      duplicate MOVEs of one tag, MOVE onto a moving    11, 2, 3
             frame, front-end remove during the copy
   DR-3      lookups hitting every cycle during back-to-back   11, 1
             MOVEs; lookups around allocation and freeing
   DR-4      out-of-order read data with gaps                  3
   DR-5      front-end release of a cached bucket during a     5
             fill, then an engine claim at once
   DR-6      lookups after reset all miss; random start        7, all
   DR-7      MBIST refused while busy, MBIST after idle        9, 10
   DR-8      floorplan report (not a testbench item)           none
   DR-9      floorplan report (not a testbench item)           none
   DR-10     port-register skew report (not a testbench item)  none
   (a)       count 255 refused with status 3, bucket           11
             unchanged
   (b)       lookup of line 9 in the cycle of a reused slot's  11
             first bitmap write answers old
   (c)       last referrer removed during a move: status 5,    11
             entry cleared
   (d)       throughput with groups of four                    1
   (e)       ``lock_claim_ready`` 0 in reset, a claim in the   all, 7
             first cycle after reset answered
   ========  ================================================  ==========

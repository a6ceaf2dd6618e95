.. ==========================================================================
.. model_check.rst : Murphi models of the lock and MOVE protocol
.. ==========================================================================

=========================================
Sharda-RHE protocol model check
=========================================

1. Models
=========

The ordering rules between the engine and the front end are checked with two
Murphi models, run by rumur (``make model``, ``formal/model.mk``). Both are
written from ``doc/interface.rst`` sections 3 and 4 at the smallest size at
which requests collide, and both keep idle fields undefined so that a state is
not told apart by values that no agent will read.

``formal/protocol.m`` is a message model. Its agents are the front end (one
insert or delete at a time: claim, read the bucket from DRAM, change it, write
it, see the write accepted, release), software (queues MOVEs that name a free
frame), the engine (MOVE steps 1 to 5, groups of up to two MOVEs of one
bucket, refusals with status 1, 2 and 3, commits with status 0, 4 and 5), the
lock table, the DRAM bucket image and the engine's cache line with its valid
bit. Agents talk through channels one message deep. A message that arrives in
a state that does not expect it stops the run with an error.

``formal/lockpipe.m`` is a cycle model of the lock table. One rule is one
``clk`` cycle, taking any front-end claim and release and any engine claim and
release, and advancing every register at once: the port register, the compare
with the table, the resolve and write stage, and the answer register. A claim
accepted in cycle t is compared in t+1, resolved and written in t+2, and
answered in t+3.

The sizes of the models against the design are given in the following table.

.. table:: Model sizes

   ========================  ===============  ==================================
   Item                      Design           Model
   ========================  ===============  ==================================
   buckets                   2^24             2 (protocol), 3 (lockpipe)
   cache lines               256              1, both buckets map to it
   entries per bucket        8                2
   tags                      2^28             3: tags 0 and 1 in bucket 0,
                                              tag 2 in bucket 1
   frames                    2^28             3
   reference count limit     255              3
   tracker slots             64               2
   command queue             4                2
   MOVEs in a group          4                2
   lock table entries        30 + 2           2 + 2 (lockpipe)
   front-end hold time       unbounded        4 cycles (lockpipe)
   ========================  ===============  ==================================

The protocol model starts with tag 0 in frame 0 and a count of 1, 2 or 3 (the
last stands for 255, which only a faulty front end or an earlier DRAM image
gives). A rule that stops all new work can fire at any time, after which the
agents finish what they hold.

2. Properties
=============

The following table lists what each model checks. A rule switch in each model
turns one rule of section 4 off, and ``make model`` runs every model once with
each switch off and requires the counterexample named in section 4.

.. table:: Properties

   ==========  ==========================================================  =========
   Class       Property                                                    Model
   ==========  ==========================================================  =========
   ownership   the front end and the engine never work on one bucket at    protocol
               once, and the lock table names the agent that does
   ownership   no bucket is named by two table entries, and every held     lockpipe
               bucket is in the table under its owner
   data        the engine's bucket step starts from a line equal to DRAM;  protocol
               a valid line equals DRAM unless its bucket's owner is
               writing it
   data        a count equals the host referrers plus the engine's         protocol
               references held from step 1 to step 4; one entry per tag
   order       a frame is handed out exactly while it is referenced: by    protocol
               an entry, a bucket write in flight, a queued or running
               MOVE, or a live slot (old frame, or new frame while
               lookups can still reach it); a frame is never returned
               twice
   deadlock    once new work stops, every state can fire a rule until      protocol
               all agents are idle and every slot is free
   progress    the engine's claim is granted within 4 claims (front end    lockpipe
               holds a lock at most 4 cycles)
   resources   an engine claim is never refused for want of an entry       lockpipe
   ==========  ==========================================================  =========

3. Runs
=======

The figures below were made by ``make model`` on this machine with 4
threads, rumur 2025.02.02, and the verifiers compiled with
``cc -O2 -mcx16``. Each run is limited to 300 s and fails at the limit. The
six runs with one rule switched off each stop at their counterexample, in
under 60 s together, and the whole target takes about 4 minutes.

.. table:: Model runs

   ==================  ==============  ===============  ========  ============
   Run                 States          Rules fired      Time      Result
   ==================  ==============  ===============  ========  ============
   protocol            16,978,678      53,639,426       122 s     no error
   lockpipe            1,273,448       15,053,696       61 s      no error
   ==================  ==============  ===============  ========  ============

4. Findings
===========

Each counterexample below was found by the model, shortened here to the
steps that matter, and led to the rule named with it. Those marked as new are
not yet in ``doc/interface.rst``. Each switch of section 2 reproduces its
finding.

4.1 Drain started before the commit write (new rule)
----------------------------------------------------

Switch ``DRAIN_AFTER_ACCEPT``. MOVE (tag 0, frame 0 to frame 1) copies and
commits with status 0; the commit's bucket write is offered but not yet
accepted. The slot's drain starts at the commit step, ends, and frame 0 is
posted for reuse while DRAM still points tag 0 at frame 0.

Rule: a slot's drain starts only when the commit's bucket write has been
accepted (or, with no write, when the commit step ends).

4.2 Moved frame moved again and freed out of order (new rule)
-------------------------------------------------------------

Switch ``FREE_IN_ORDER``. MOVE 1 (tag 0, frame 0 to frame 1) commits with
status 0 and drains in slot 0, redirecting frame 0 to frame 1. MOVE 2 (tag 0,
frame 1 to frame 2) is accepted, because frame 1 is a new frame and not the
old frame of a live slot. It copies, commits, drains, and slot 1 is freed
first, returning frame 1 for reuse while slot 0 still redirects lookups of
frame 0 to it. The order is allowed because completions of different groups
may post in any order and a slot that waits to post stays live.

Rule: slots are freed, and their completions posted, in allocation order.
A new-frame search at step 1 would also close it, but needs a second CAM.

4.3 Engine starved by one front-end bucket (new rule)
-----------------------------------------------------

Switch ``ENGINE_WAITING``. The front end claims bucket 1 in the same cycle
as the engine and wins the tie. After each of its releases the front end
claims bucket 1 again in the cycle of the engine's retry, one every four
cycles, and wins the tie again, so the engine is refused without end. The two
engine entries do not help, because the table is not full.

Rule: when an engine claim of bucket B is refused, the table marks B; a
front-end claim of a marked bucket is refused, and the mark is cleared when
the engine's claim of B is granted. With the front end holding a lock at most
4 cycles, the engine is granted within 4 claims.

4.4 Release without invalidation (rule kept)
--------------------------------------------

Switch ``RELEASE_INVALIDATES``. The engine fills the line with bucket 1 and
releases; the front end claims bucket 1, inserts tag 2, writes and releases.
The line stays valid with the old image, and the engine's next step on bucket
1 would start from it. This is the case of section 4 of ``doc/interface.rst``
(release clears the valid bit in its cycle).

4.5 Engine released before its write was accepted (rule made explicit)
----------------------------------------------------------------------

Switch ``ENGINE_WAITS_WRITE``. The engine's prepare offers its bucket write
and releases the lock at once; the front end is granted the bucket and reads
DRAM while the engine's write is still in flight, so it would change the image
without the engine's reference. The engine must release a bucket's lock only
after its bucket write has been accepted, as the front end does.

4.6 Claims one cycle apart (rule kept)
--------------------------------------

Switch ``BYPASS_WRITE``. The engine claims bucket 0 and the front end claims
it one cycle later. The front end's claim is compared before the engine's
grant is written, and both are granted. The resolve stage must compare each
claim with the claims written in the previous cycle, by bucket, and must not
take an entry that the previous cycle took.

5. Decisions the specification did not make
===========================================

The models had to fix the points below, and each is a rule or an assumption
that the RTL and testbench must share.

* The claim "being written" is the grant of the previous cycle. The resolve
  stage compares its claim with it by bucket, and takes the first free entry
  of the compare-time snapshot that the previous cycle did not take.
* A release is registered and applied in the next cycle. A claim compared in
  the cycle of its release sees the bucket held and is refused.
* The engine holds at most two locks and has one claim in flight.
* A group takes consecutive MOVEs of its bucket from the queue head while
  its prepare step runs, up to four. A member that passes the checks of
  step 1 waits for a free slot, and the engine holds the bucket's lock while
  it waits. The group's first allocated member leads it; refused members drop
  out of the commit.
* The front end raises a count only while it is below 254, so a count of 255
  is seen only when the DRAM image already holds it (status 3).
* Software names only a free frame as the new frame. The engine does not
  check it against the new frames of live slots.
* After a status 0 commit the entry owns the new frame. If the front end then
  drops the last referrer, it may free that frame while the slot drains; the
  model takes it that lookups made for a removed referrer have ended.
* Status 4 needs an agent that rewrites an entry's frame. The model's front
  end changes only counts and the engine's reference keeps the entry, so
  status 4 is not reached here.

6. What the models leave out
============================

The models do not hold the copy data, the bitmap, the redirect pipeline or
the drain length, so the redirect timing of section 5 of
``doc/interface.rst`` is not checked here. INVALIDATE, FLUSH, MBIST, resets,
APB, read credits, the completion queue's size and the DRAM port arbitration
are left out. The protocol model takes the lock table as atomic, and the cycle
model does not hold the cache valid bits. Groups of three and four MOVEs, more
than two slots, and more than one front-end operation in flight are not
checked. The protocol model forms a group differently from the RTL: it
starts a prepare only when a slot is free, and forms the group when the
prepare starts, from the MOVEs already queued, with a second member only
when a second slot is free. No member of the model waits for a slot while
the engine holds the lock, so that wait, and the lock hold it adds, are not
checked. The first protocol model had four frames and ran past the time
limit (over 36 million states in 300 s), so it was cut to three frames, which
still hold a frame moved twice. Liveness is checked only as the absence of
deadlock once new work stops; rumur's own liveness check over all states
needed more than the limit on its own and was dropped.

7. Cases for the bench
======================

Each finding gives a testbench case, listed in the following table.

.. table:: Bench cases

   =====  ============================================================  =========
   Case   Stimulus and expected outcome                                 Finding
   =====  ============================================================  =========
   MC-1   Commit with ``dram_wr_ready`` held low and ``DRAIN_TIME`` 0:  4.1
          no completion posts until the bucket write is accepted
   MC-2   MOVE tag T from A to N1, then MOVE T from N1 to N2 while      4.2
          slot 1 drains, completion queue full; completions post in
          allocation order and A's slot is freed first
   MC-3   Front end claims the bucket of a MOVE's commit in every       4.3
          cycle; the engine's commit is granted within the bound
   MC-4   Front end releases a cached bucket during a fill, then the    4.4
          engine claims it at once; the engine reads DRAM again
   MC-5   Front end claims the bucket of a prepare with the engine's    4.5
          bucket write stalled; the claim is refused until the write
          is accepted and the engine has released
   MC-6   Claims of one bucket in the same cycle from both ports, and   4.6
          one cycle apart; two claims one cycle apart for the last
          free front-end entry; a full front-end table with an engine
          claim granted
   MC-7   Last host referrer removed during the copy: status 5, entry   2
          cleared, both frames in the completion
   MC-8   MOVE of an entry whose count is 255 in DRAM: status 3 and     2
          the bucket unchanged
   MC-9   Two MOVEs of one bucket queued together: one prepare write    2
          and one commit write; two MOVEs of one tag give status 0
          and status 2
   =====  ============================================================  =========

.. ==========================================================================
.. interface.rst : ports, registers and transfer rules of sharda_rhe
.. ==========================================================================

===========================================
Sharda-RHE block interface (``sharda_rhe``)
===========================================

1. Overview
===========

``sharda_rhe`` moves deduplicated 4 KB frames from an old DRAM frame to a new
one and answers host redirect lookups while a frame moves. A line address is
34 bits: a 28-bit frame number in bits 33:6 and a 6-bit line index in bits
5:0. A frame holds 64 lines of 512 bits.

Every port except the APB and test ports is sampled and driven on the rising
edge of ``clk``. Every data and valid input is registered before it reaches
logic, except the following, each within its port's budget:

* ``dram_rd_data_valid`` and bits 7 and 6 of ``dram_rd_data_tag``, which also
  select the copy engine's next buffer read in the same cycle;
* ``cmd_valid``, which also steps the command queue's pointers and count,
  and so ``cmd_ready``;
* ``lock_claim_valid`` and ``redir_req_valid``, which meet their first
  registers through an AND with the registered ready (for
  ``redir_req_valid``, also the load enable of the address register).

A ready input drives the load enables of the output register it answers
and of the skid entry behind it; ``dram_wr_ready`` also sets the write-done
flags. Every output comes from a flip-flop. A cycle below is one ``clk``
period, and a transfer on a valid/ready port takes place in a cycle in which
both are 1.

2. Ports
========

The ports are listed by edge in the following table. Widths are in bits.

.. table:: Ports

   =====================  ===  =====  =====  ======================================
   Port                   Dir  Width  Edge   Description
   =====================  ===  =====  =====  ======================================
   clk                    in   1      north  core clock, 1.0 GHz
   rst_n                  in   1      north  core reset, active low
   cmd_valid              in   1      north  command offered
   cmd_ready              out  1      north  command accepted when valid is 1
   cmd_data               in   96     north  command word (section 3)
   lock_claim_valid       in   1      north  front-end claim offered
   lock_claim_ready       out  1      north  claim accepted when valid is 1
   lock_claim_bucket      in   24     north  bucket being claimed
   lock_grant_valid       out  1      north  answer to one accepted claim
   lock_grant_ok          out  1      north  1: granted, 0: refused
   lock_release_valid     in   1      north  front-end release
   lock_release_bucket    in   24     north  bucket being released
   redir_req_valid        in   1      north  lookup offered
   redir_req_ready        out  1      north  lookup accepted when valid is 1
   redir_req_addr         in   34     north  line address looked up
   redir_rsp_valid        out  1      north  answer to one accepted lookup
   redir_rsp_addr         out  34     north  line address to use
   redir_rsp_moved        out  1      north  1: the address is in the new frame
   dram_rd_req_valid      out  1      south  read request offered
   dram_rd_req_ready      in   1      south  read request accepted
   dram_rd_req_addr       out  34     south  line address to read
   dram_rd_req_tag        out  8      south  landing slot of the data
   dram_rd_data_valid     in   1      south  read data beat (no back-pressure)
   dram_rd_data_data      in   512    south  line data
   dram_rd_data_tag       in   8      south  landing slot, as requested
   dram_rd_credit         out  1      south  one read credit returned
   dram_wr_valid          out  1      south  write offered
   dram_wr_ready          in   1      south  write accepted when valid is 1
   dram_wr_addr           out  34     south  line address to write
   dram_wr_data           out  512    south  line data
   pclk                   in   1      west   APB clock, 100 MHz, asynchronous
   presetn                in   1      west   APB reset, active low
   apb_psel               in   1      west   APB3 select
   apb_penable            in   1      west   APB3 enable
   apb_pwrite             in   1      west   APB3 write
   apb_paddr              in   12     west   APB3 byte address
   apb_pwdata             in   32     west   APB3 write data
   apb_prdata             out  32     west   APB3 read data
   apb_pready             out  1      west   APB3 ready
   apb_pslverr            out  1      west   APB3 error
   test_mode              in   1      west   1 in every test mode
   scan_en                in   1      west   1 while scan chains shift
   scan_in                in   8      west   scan chain inputs
   scan_out               out  8      west   scan chain outputs
   =====================  ===  =====  =====  ======================================

The scan ports stand in the RTL with ``scan_out`` tied low. Chains are
stitched after synthesis (``doc/plan.rst``, section 8). In functional use
``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is don't-care.

3. Commands
===========

3.1 Command word
----------------

A command is accepted on ``cmd_valid & cmd_ready``. ``cmd_ready`` is 1 when
the four-entry command queue has a free entry, the core is out of reset and
MBIST is not running. Commands are executed in the order accepted, except
that consecutive MOVEs of one bucket share the bucket steps (section 3.3).

.. table:: Command word fields

   ========  ======  ==========================================================
   Bits      Name    Meaning
   ========  ======  ==========================================================
   95:92     op      1 MOVE, 2 FLUSH, 3 INVALIDATE; other codes are refused
   91:84     id      command id, returned in the completion
   83:60     bucket  fingerprint bucket number (MOVE, INVALIDATE)
   59:32     tag     28-bit fingerprint tag (MOVE)
   31:28     --      reserved, ignored
   27:0      frame   new frame number (MOVE)
   ========  ======  ==========================================================

3.2 Buckets in DRAM and in the cache
------------------------------------

Bucket ``b`` is one DRAM line at line address ``{BKT_BASE[9:0], b[23:0]}``.
It holds eight 64-bit entries, entry ``i`` in line bits ``64*i+63 : 64*i``.

.. table:: Bucket entry

   =====  =========  ====================================================
   Bits   Name       Meaning
   =====  =========  ====================================================
   63:36  tag        fingerprint tag
   35:8   frame      frame pointer
   7:0    count      reference count; an entry with count 0 is empty
   =====  =========  ====================================================

The bucket cache holds 256 buckets, direct mapped by ``b[7:0]``. Its tag is
the whole line address, ``BKT_BASE`` included, so a line read under one
``BKT_BASE`` is a miss under another and a change of ``BKT_BASE`` needs no
FLUSH. A line is filled from DRAM on a miss and every change the engine makes is written
through to DRAM in the same bucket step, so DRAM always holds the engine's
latest copy. A line is never written back later. The engine reads and
changes bucket ``b`` only while it holds ``b``'s lock.

3.3 MOVE
--------

A MOVE names a bucket, a tag and a new frame ``N``. It runs in five steps.

1. Prepare. The engine claims the bucket's lock, reads the bucket (from the
   cache, or from DRAM on a miss), and finds the entry whose count is nonzero
   and whose tag equals the command's. That entry's frame is the old frame
   ``A``. The MOVE is refused, with no copy and the bucket unchanged, when:
   the tag is absent (status 1); ``A`` or ``N`` is the old frame of a live
   tracker slot, or ``A`` equals ``N`` (status 2); the entry's count is 255
   (status 3). Where both apply, the status is 2. Otherwise the count is
   raised by one, a tracker slot is allocated, and the bucket is written
   through to DRAM. The lock is released once that write has been accepted
   at the DRAM write port. The engine's extra reference keeps the front end
   from freeing ``A`` while it moves. Software names only a free frame as
   ``N``; the engine does not check it beyond the CAM.
2. Allocate. The slot records ``A`` and ``N`` and is fresh: every lookup of
   ``A`` answers the old address until the slot's first line is written.
3. Copy. The 64 lines of ``A`` are read and written to ``N``, one line per
   cycle each way in steady state. Line ``i``'s bit in the slot's bitmap is set
   when its write is accepted at the DRAM write port.
4. Commit. Once all 64 lines are written, the engine claims the lock again and
   reads the bucket. If an entry still has the tag and frame ``A``, its frame
   becomes ``N`` and its count is lowered by one, and the bucket is written
   through (status 0). If that leaves the count at 0, the entry is cleared to
   all zeros and the status is 5: both ``A`` and ``N`` are then free for
   reuse. If no entry has the tag and ``A``, the bucket is left unchanged and
   the status is 4: ``N`` is returned for reuse and ``A`` keeps its referrers.
   The lock is released once the bucket write has been accepted at the DRAM
   write port.
5. Drain. The drain starts when the commit's bucket write has been accepted
   at the DRAM write port, or at the commit when no write was needed. The slot
   keeps redirecting every line of ``A`` to ``N`` for the drain time
   (``DRAIN_TIME``, section 7). Slots are then freed, and their completions
   posted, in the order in which they were allocated. A freed slot is not reused until every lookup that matched it has
   left the redirect pipeline.

Consecutive MOVEs in the command queue that name the same bucket form a group
of up to four, in queue order, taken from the queue head while the prepare step
runs; a member waits for a free slot. A group's prepare steps run under one lock claim
with one bucket write, and its commit steps run under one claim with one write
once every member has copied. Members are handled one after another within the
step, so a later member sees the changes of an earlier one: two MOVEs of one
tag in one group give one success and one refusal with status 2. A refused
member takes no part in the commit. If no member of a group changes the
bucket, no bucket write is made.

3.4 FLUSH and INVALIDATE
------------------------

INVALIDATE clears the cache's valid bit of bucket ``b`` (whatever bucket the
line holds) and posts its completion with status 0. FLUSH waits until no
tracker slot is live and every earlier command has completed, clears every
valid bit, and posts its completion with status 0. A command with another
op code posts a completion with status 6 and does nothing else.

3.5 Completions
---------------

Each command posts exactly one completion to the eight-entry completion
queue, which is read through APB (section 7) on the ``pclk`` side. A MOVE refused at step 1 posts
at once. A MOVE that reaches step 2 posts when its slot is freed after the
drain, and those completions post in allocation order. When the queue is full,
posting waits, and a slot waiting to post stays live.

Freeing in allocation order matters when one tag moves twice: MOVE 1 takes
``A`` to ``N1`` and, once committed, MOVE 2 may take ``N1`` to ``N2``. If MOVE 2's
slot were freed first, ``N1`` would be returned while MOVE 1's slot still
redirects lookups of ``A`` to ``N1``.

.. table:: Completion status codes

   ======  ===============  ====================================================
   Status  Name             Meaning, and what the frames fields return
   ======  ===============  ====================================================
   0       OK               moved; ``A`` is free for reuse
   1       TAG_ABSENT       refused at step 1; nothing changed
   2       FRAME_BUSY       refused at step 1: ``A`` or ``N`` is moving, or equal
   3       COUNT_FULL       refused at step 1: the count was 255
   4       ENTRY_CHANGED    entry no longer holds tag and ``A``; ``N`` is free
   5       LAST_REF         moved and the entry's count reached 0; ``A`` and
                            ``N`` are both free
   6       BAD_OP           unknown op code
   ======  ===============  ====================================================

For status 1, CPL_OLD reads 0 and CPL_NEW the command's frame. FLUSH,
INVALIDATE and status 6 read 0 in both.

The front end must not share a frame beyond a count of 254, so that the
engine's reference fits. A MOVE that finds 255 is refused (status 3).

4. Lock table
=============

The lock table holds 32 entries, each a bucket number and an owner. Entries
30 and 31 serve only the engine, so front-end claims can fill at most 30.
At most one entry names a given bucket.

A front-end claim is accepted on ``lock_claim_valid & lock_claim_ready``.
``lock_claim_ready`` is 1 whenever the core is out of reset. It falls at the
third rising edge of ``clk`` after ``rst_n`` is asserted, one edge before the
internal reset begins, and rises at the third rising edge after ``rst_n`` is
released, in the first cycle after the internal reset ends. Each
accepted claim gets exactly one answer, ``lock_grant_valid`` with
``lock_grant_ok``, three cycles after it is accepted, and answers come in
claim order. A claim is granted when no entry names the bucket, no claim
granted in the previous cycle names it, a front-end entry is free, and the
bucket is not reserved for the engine (below); otherwise it is refused and the
front end claims again later.

When a front-end claim and an engine claim name the same free bucket in the
same cycle, the front end is granted and the engine retries. Claims one cycle
apart on one bucket never both win: the second is refused, and two claims one
cycle apart never take the same free entry.

When an engine claim of bucket ``B`` is refused, ``B`` is reserved for the
engine: front-end claims of ``B`` are refused, and the engine wins a tie on
``B``, until the engine's claim of ``B`` is granted. The engine is then granted
within two claims of the front end's release of ``B``; before it claims ``B``
again the engine runs any commit step that is ready, so the wait also depends
on those steps' fills and bucket writes. The front end cannot hold off a
commit for longer than it holds the lock. The front end must hold a lock for
a bounded time.

``lock_release_valid`` releases the front end's lock on
``lock_release_bucket``. There is no ready: a release is taken in every cycle
out of reset, and one for a bucket that the front end does not hold changes
no lock. In the same cycle the release clears the cache's valid bit of that
bucket, so a bucket the front end changed is read again from DRAM. The front
end's own write of the bucket must have been accepted by the DRAM controller
before it releases the lock.

The engine's claims do not use the ports. An engine claim is resolved by the
same rules and its answer is not visible outside. The engine holds a bucket's
lock from the grant of its claim until the step's bucket write is accepted at
the DRAM write port, or until the step ends with no write. A prepare step also
holds it while a member waits for a free slot and while a refused member waits
for room in the completion queue, so that hold ends only as earlier slots
drain and software pops completions.

5. Redirect lookups
===================

A lookup is accepted on ``redir_req_valid & redir_req_ready``.
``redir_req_ready`` is 1 whenever the core is out of reset and MBIST is not
running, so one lookup is accepted per cycle. The answer leaves on
``redir_rsp_valid`` exactly five cycles after acceptance, in order, with no
back-pressure.

For a lookup of ``{F, i}``:

* if ``F`` is not the old frame of a live slot, the answer is ``{F, i}`` with
  ``moved`` 0;
* if the slot is fresh, or line ``i``'s bit is clear, the answer is ``{F, i}``
  with ``moved`` 0;
* otherwise the answer is ``{N, i}`` with ``moved`` 1.

Let line ``i``'s write be accepted at the DRAM write port in cycle ``w`` and
the lookup be accepted in cycle ``t``. The lookup answers ``moved`` for line
``i`` only if ``t >= w + 1``, never if ``t <= w``. Lookups accepted up to and
including the cycle in which a slot's first line is accepted answer the old
address for every line, because the fresh flag is sampled with the bitmap read.
A lookup accepted in a cycle in which the DRAM port accepts any line of the
same slot answers the old address, because its bitmap read meets that row's
write. While a frame streams at one line per cycle, its lookups therefore
answer old until the stream pauses or ends. Every such answer is safe, because
frame ``A`` keeps its data until the slot is freed. Outside those cases a
lookup of a live slot answers ``moved`` for every line whose write was
accepted before it.

A lookup that meets a slot's allocation answers the old address or, if the
slot is already in the CAM, still the old address (the slot is fresh). A
lookup that meets a slot's freeing answers from the slot or as unmatched; no
answer ever names a frame of a slot's earlier use.

A new slot's frame ``N`` waits in a two-entry staging register until a cycle
with no CAM hit writes it into the new-frame memory. While both staging
entries are full, allocation waits. Completion posting also needs a cycle
with no CAM hit, to read the slot's new frame. When a staging write or a
completion read has waited 128 cycles behind lookups that hit,
``redir_req_ready`` is 0 for one cycle, which frees the memory two cycles
later. Lookups that do not hit in every cycle never see this pause.

6. DRAM controller ports
========================

Read requests are accepted on ``dram_rd_req_valid & dram_rd_req_ready``. The
tag names the landing slot: 0 to 127 a line of the copy buffer, 128 the bucket
fill register. The engine requests a line only into a free landing slot.

Read data returns on ``dram_rd_data_valid`` with the request's tag, in any
order, with no back-pressure. The copy requests a frame's lines in order,
and line ``i`` lands in the slot that line ``i`` of the frame two queue
entries earlier used, 128 requests before. A copy beat that returns later
than that, counted from its request, therefore holds the copy's read
requests until it has landed and been read out, and the copy falls below
the line rate. The controller sends a beat only while it holds
a read credit. ``dram_rd_credit`` returns one credit in each cycle in which it
is 1. The controller and the engine reset together, with no credit held and no
read in flight. After reset the engine returns one credit for each of its 129
landing slots, one per cycle, and afterwards one each time a landing slot
is freed. The credits held by the controller are counted by the engine and
read in ``RD_CREDITS``; 129 means that every landing slot is free and every
credit is home.

Writes are offered on ``dram_wr_valid`` and accepted on ``dram_wr_valid &
dram_wr_ready``. The address and data hold while valid is 1 and ready is 0.
The controller orders a write ahead of any later read of the same line.

Bucket fills and bucket writes share these ports with the copy. Fills win
over copy reads and bucket writes win over copy writes.

7. APB registers
================

The completion registers (CPL_COUNT, CPL_ID, CPL_OLD, CPL_NEW, CPL_POP and
CPL_TAKE) are read on the ``pclk`` side from the completion queue, which the
core writes across the clock domains: an access to one of them takes two
``pclk`` cycles, with ``apb_pready`` 1 in its first access cycle, also back to
back. The other registers live in the ``clk`` domain and are reached through a
handshake across the clock domains: an access takes five ``pclk`` cycles, six
when it follows another handshake access with no idle cycle (section 8). Accesses to an unmapped address, writes to a read-only
register, and every access made while the core is in reset complete with
``apb_pslverr`` 1 and no effect. An address that is not a multiple of 4 is
unmapped. A read of CPL_POP or MBIST_CTRL returns 0, without ``apb_pslverr``,
and has no effect. The registers are listed in the following table. Offsets
are byte addresses; bits not listed read 0.

.. table:: Register map

   ======  ==============  ====  ===========  ===========================================
   Offset  Name            Type  Reset        Fields
   ======  ==============  ====  ===========  ===========================================
   0x000   ID              RO    0x5248_4501  block identifier and version
   0x004   BKT_BASE        RW    0            [9:0] bucket table line-address bits 33:24
   0x008   DRAIN_TIME      RW    4            [7:0] drain time in units of 16 cycles
   0x00C   STATUS          RO    --           [0] idle, [1] MBIST running, [2] command
                                              queue empty, [14:8] live slots
   0x010   RD_CREDITS      RO    0            [7:0] read credits held by the controller
   0x014   CPL_COUNT       RO    0            [3:0] completions waiting
   0x018   CPL_ID          RO    0            [7:0] id and [11:8] status of the head
   0x01C   CPL_OLD         RO    0            [27:0] old frame of the head
   0x020   CPL_NEW         RO    0            [27:0] new frame of the head
   0x024   CPL_POP         WO    --           any write removes the head
   0x028   MBIST_CTRL      WO    --           [0] start
   0x02C   MBIST_STATUS    RO    0            [0] running, [1] done, [2] start refused,
                                              [26:16] fail flag of macros 10 to 0
   0x030   MBIST_SEL       RW    0            [3:0] macro index for MBIST_FAIL
   0x034   MBIST_FAIL      RO    0            [31] failed, [7:0] first failing address
   0x040   CPL_TAKE        RO    0            [27:0] old frame of the head; the read
                                              removes the head
   ======  ==============  ====  ===========  ===========================================

``idle`` in STATUS is 1 when no tracker slot is live, ``RD_CREDITS`` is 129,
no lock is held by the engine, the command queue is empty, no bucket step is
in progress or waiting, and the copy engine has nothing queued or in flight. Reading the
completion fields with the queue empty returns 0. A pop of an empty queue has
no effect. A completion is counted in CPL_COUNT at most three ``pclk`` cycles
after the core posts it, and a popped entry takes a new completion a few
``clk`` cycles after the pop. Software that reads CPL_ID and CPL_TAKE for each
completion, back to back, takes a completion in 40 ns, within the 64.5 ns of
a MOVE at the full line rate (``doc/plan.rst`` section 3.3), so completions
do not hold back a sustained copy.

A write to BKT_BASE or DRAIN_TIME while a command runs takes effect at a point
of the software's choosing only if it waits for ``idle``: a bucket step or a
drain that has started may use either value. Software changes them while idle.

7.1 Memory BIST
---------------

A write of 1 to ``MBIST_CTRL.start`` starts March C- over all 11 macros, one
after another, when the engine is idle (STATUS ``idle``). Otherwise the start
is refused: ``start refused`` is set, nothing else changes, and the engine
goes on. While MBIST runs, ``cmd_ready`` and ``redir_req_ready`` are 0 and
the lock table still answers the front end. When it ends, ``done`` is set, each
macro's fail flag and first failing address are held until the next start,
and every bucket-cache valid bit is clear.

.. table:: Macro indices

   =====  ===================  ==================================
   Index  Master               Use
   =====  ===================  ==================================
   0-3    fakeram_256x128      bucket entries 2k and 2k+1 in macro k
   4      fakeram7_256x32      bucket tags
   5      fakeram7_64x28       new frame of each slot
   6      fakeregfile_64x64    line bitmaps (1R1W, bit mask)
   7-10   fakeram7_64x256      copy buffer: bank 0 bits 255:0, bank 0
                               bits 511:256, bank 1 bits 255:0, bank 1
                               bits 511:256
   =====  ===================  ==================================

8. Resets
=========

``rst_n`` and ``presetn`` are asserted asynchronously and synchronised inside
their own domains. Both clocks run while either reset is asserted.

.. table:: Reset lengths and effects

   =======  ===========================  ============================================
   Reset    Minimum length               Effect
   =======  ===========================  ============================================
   rst_n    64 ``clk`` cycles and 4      every ``clk``-domain register, including the
            ``pclk`` cycles              lock table, queues, slots, cache valid bits,
                                         credits and the APB registers
   presetn  4 ``pclk`` cycles            the APB side of the handshake only
   =======  ===========================  ============================================

The internal reset of the core begins at the fourth rising edge of ``clk``
after ``rst_n`` is asserted and ends three edges after ``rst_n`` is released.
The APB side's reset likewise begins at the fourth rising edge of ``pclk``
after ``presetn`` is asserted.
``cmd_ready``, ``lock_claim_ready`` and ``redir_req_ready`` fall at the third
rising edge of ``clk`` after ``rst_n`` is asserted, one edge before the
internal reset begins, and rise at the third rising edge after ``rst_n`` is
released, in the first cycle after the internal reset ends.
While the core is in reset, ``lock_grant_valid``, ``redir_rsp_valid``,
``dram_rd_req_valid``, ``dram_wr_valid`` and ``dram_rd_credit`` are 0, releases
are ignored, and APB accesses end with ``apb_pslverr``. An APB access whose
``apb_pready`` rises at the fourth or a later rising edge of ``pclk`` after
``rst_n`` is asserted ends with ``apb_pslverr`` and has no effect. One that
ends at an earlier edge may end normally, and its register access then took
place before the reset. An APB access through the handshake takes five
``pclk`` cycles (``apb_pready`` low for three), or six when it follows another
access through the handshake with no idle cycle, unless the core reset ended
that access; one set up in the first two ``pclk`` cycles after the internal reset
of the core ends can take up to two cycles more. An access to a completion
register takes two ``pclk`` cycles. One set up in the first two ``pclk`` cycles
after the internal reset of the core ends may end with ``apb_pslverr``, and
then has no effect. A core reset clears the
completion queue on both sides: the core raises a request to the APB side,
which clears its read pointer and answers, and the queue takes no completion
until that exchange has ended, a few ``pclk`` cycles after the internal reset
ends; the completion registers read 0 meanwhile. An access interrupted by
``presetn`` may or may not take effect. The first cycle after the internal
reset ends accepts transfers on every port, but a completion register access
may still end with ``apb_pslverr`` as above.

In test mode (``test_mode`` 1) both synchronisers are bypassed: the internal
resets follow ``rst_n`` and ``presetn`` directly, so the tester controls them
from the scan ports' clock.

The DRAM controller and the front end must be reset together with the engine
(``rst_n``): the engine forgets held locks, credits and reads in flight. A
transfer accepted after ``rst_n`` is asserted and before the internal reset
begins may be lost: a claim or a lookup may get no answer, and a command no
completion. The neighbours, reset with the engine, drop it as well.

A core reset does not restore the bucket table. A MOVE cut between its
prepare write and its commit write leaves its entry's count one higher. Its
completion is lost, as is that of a MOVE cut after its commit write, so
software checks the entries of the MOVEs whose completions it has not read.

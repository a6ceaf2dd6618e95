.. ==========================================================================
.. units.rst : unit boundaries and internal handshakes
.. ==========================================================================

======================================
Sharda-RHE unit boundaries and buses
======================================

1. Units
========

``sharda_rhe`` instantiates the units below. Each unit is one module in
``rtl/``, and each macro sits behind ``rhe_sram_sp`` or ``rhe_sram_2p``, whose
multiplexer hands the macro to the BIST controller while ``mbist_active`` is 1.
Every unit takes ``clk``, the synchronous core reset ``rst`` (active high, from
``rhe_rst_sync``) and ``test_en`` (``scan_en | test_mode``) for the test
enable of its ``rhe_icg`` clock gates. A gated register bank with a reset value
has ``rst`` ORed into its gate enable.

.. table:: Units

   ==========  ==========================================================  ===========
   Module      Function                                                    Macros
   ==========  ==========================================================  ===========
   rhe_cmd     four-entry command queue, eight-entry completion queue      none
               (written on ``clk``; read by rhe_apb on ``pclk``)
   rhe_lock    32-entry lock table, front-end and engine claim ports       none
   rhe_bkt     bucket cache, MOVE prepare and commit, FLUSH, INVALIDATE    0 to 4
   rhe_trk     slots, CAM, staging, drain, completions; holds rhe_redir    5, 6
   rhe_redir   redirect pipeline R0 to R4                                  reads 5, 6
   rhe_copy    copy engine and 128-line buffer                             7 to 10
   rhe_dram    DRAM port registers, arbitration, credits, tag routing      none
   rhe_apb     APB3 slave, clock-domain handshake, registers; completion   none
               registers and the queue's read pointer on ``pclk``
   rhe_mbist   March C- controller over the 11 macros                      all, by mux
   ==========  ==========================================================  ===========

2. Buses between units
======================

A ``_valid``/``_ready`` pair transfers in a cycle in which both are 1. A pulse
is one cycle long. Widths are those of ``rtl/sharda_rhe.sv``.

.. table:: Command queue (rhe_cmd to rhe_bkt)

   =================  ==========================================================
   Signal             Meaning
   =================  ==========================================================
   head_valid         the queue's oldest entry is present
   head_op            op code of that entry, bits 95:92 of the command
   head_id, _bucket,  its fields, taken straight from the queue entry
   _tag, _frame
   head_pop           pulse from rhe_bkt: remove the entry (only with head_valid)
   queue_empty        no entry is queued
   =================  ==========================================================

.. table:: Completions (rhe_bkt and rhe_trk to rhe_cmd, rhe_cmd to rhe_apb)

   =================  ==========================================================
   Signal             Meaning
   =================  ==========================================================
   cpl_*_valid/ready  one completion, ``{id[7:0], status[3:0], old[27:0],
                      new[27:0]}`` in ``cpl_*_data[67:0]``, most significant first
   cpl_entries        the eight queue entries (``clk`` registers), entry ``i`` in
                      bits ``68*i+67 : 68*i``; rhe_apb reads the entry that its
                      read pointer names once the write pointer has passed it
   cpl_write_gray     write pointer (four bits, Gray code, ``clk`` register),
                      synchronised into ``pclk`` by rhe_apb
   cpl_read_gray      read pointer (four bits, Gray code, ``pclk`` register),
                      synchronised into ``clk`` by rhe_cmd; an entry is written
                      again only after the read pointer has passed it
   cpl_clear_req      level from rhe_cmd, raised by the core reset: clear the
                      read pointer; falls once acknowledged
   cpl_clear_ack      level from rhe_apb: the read pointer is 0 and the request
                      is seen; the queue takes completions only once the
                      request and the acknowledge have both fallen
   =================  ==========================================================

.. table:: Engine lock port (rhe_bkt and rhe_lock)

   ==================  =========================================================
   Signal              Meaning
   ==================  =========================================================
   eng_claim_valid     pulse with ``eng_claim_bucket``: claim a lock; no new
                       claim until its answer
   eng_grant_valid     pulse three cycles after the claim, with ``eng_grant_ok``
   eng_release_valid   pulse with ``eng_release_bucket``: drop the engine's lock
   eng_lock_held       an engine entry of the table is in use
   inval_valid         pulse with ``inval_index`` (bucket bits 7:0) in the cycle in
                       which a front-end release is applied to the table; the
                       cache clears that valid bit at the same clock edge
   ==================  =========================================================

.. table:: Tracker search, allocation and commit (rhe_bkt and rhe_trk)

   ==================  =========================================================
   Signal              Meaning
   ==================  =========================================================
   cam_search_valid    pulse with ``cam_search_old`` and ``cam_search_new``
   cam_search_hit      in the next cycle: either frame is the old frame of a
                       slot that is allocated and not yet freed
   alloc_valid/ready   allocate a slot for ``alloc_old``, ``alloc_new`` and
                       ``alloc_id``; ``alloc_slot`` names the slot taken in that
                       cycle. The slot is in the CAM and fresh from the next cycle
   copied_valid        pulse with ``copied_slot``: all 64 lines of the slot are
                       written; slots report in allocation order
   commit_valid        pulse with ``commit_slot`` and ``commit_status`` (0, 4 or
                       5): the bucket step 4 of that slot is done; its drain starts
   live_count          slots allocated and not yet freed
   ==================  =========================================================

.. table:: Copy requests and progress (rhe_trk, rhe_copy and rhe_dram)

   ==================  =========================================================
   Signal              Meaning
   ==================  =========================================================
   copy_req_valid/     copy frame ``copy_req_old`` to ``copy_req_new`` for slot
   ready               ``copy_req_slot``; requests run in the order given
   copy_done_valid     pulse with ``copy_done_slot`` once the slot's 64th line
                       write has been accepted at the DRAM port
   wr_done_valid       pulse with ``wr_done_tag = {slot, line}``, one cycle after
                       a copy write was accepted at the DRAM port
   copy_idle           no request queued or in progress
   ==================  =========================================================

.. table:: Copy engine and DRAM ports (rhe_copy and rhe_dram)

   ==================  =========================================================
   Signal              Meaning
   ==================  =========================================================
   crd_valid/ready     read request for line address ``crd_addr`` into buffer
                       line ``crd_tag`` (a free landing slot)
   cbeat_valid         read beat for the buffer, from the port register, with
                       ``cbeat_tag`` and ``cbeat_data``; no back-pressure
   cslot_free          pulse: one buffer line was read out and is free again
   cwr_valid/ready     copy write of ``cwr_data`` to ``cwr_addr``; ``cwr_tag`` is
                       ``{slot, line}`` and comes back on ``wr_done_tag``
   rd_credits          read credits held by the controller (129 when idle)
   ==================  =========================================================

.. table:: Bucket fill and write-through (rhe_bkt and rhe_dram)

   ==================  =========================================================
   Signal              Meaning
   ==================  =========================================================
   fill_req_valid/     read the bucket line ``fill_req_addr`` into landing slot
   ready               128; one fill at a time
   fill_valid          pulse with ``fill_data``: the fill beat, from the port
                       register; the slot is freed and its credit returned
   bwr_valid/ready     write the bucket line ``bwr_data`` to ``bwr_addr``; wins
                       over a copy write in the same cycle; ready means taken by
                       rhe_dram, not yet accepted at the port
   bwr_done            pulse one cycle after the port accepted a bucket write
   bkt_idle            no group is being prepared, copied or committed
   ==================  =========================================================

.. table:: Registers and memory BIST (rhe_apb, rhe_mbist and the units)

   ==================  =========================================================
   Signal              Meaning
   ==================  =========================================================
   bkt_base,           register values in the ``clk`` domain
   drain_time
   mbist_start         pulse from rhe_apb, only when the engine is idle
   mbist_active        BIST owns every macro; ``cmd_ready`` and
                       ``redir_req_ready`` are 0; the cache drops every valid bit
   mbist_done          level: the last run has ended, until the next start
   mbist_fail          fail flag of each macro, by index
   mbist_sel           macro index; ``mbist_sel_failed`` and ``mbist_sel_addr``
                       give that macro's first failing address
   bist_ce             one-hot macro select, by index
   bist_we, _addr,     shared write enable, address (low bits used), data (low
   _wdata, _wmask      bits used) and bit mask (bitmap macro only)
   bist_expect_even,   expected value of the even and odd bits of the word read,
   _odd                registered by rhe_mbist in the cycle the word appears
   bist_miss           one bit per macro, by index: the word read differed from
                       the expected one (rhe_bist_cmp in the macro's wrapper,
                       registered); counted only after a read of that macro
   ==================  =========================================================

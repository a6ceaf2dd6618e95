.. ==========================================================================
.. signoff-2.rst : whole sign-off runs on pass 3 after both ECO rounds
.. ==========================================================================

=================================================
Sign-off runs 2 and 3: configuration fixes, ECO 2
=================================================

1. Run 2: the corrected configuration on ECO round 1
=====================================================

``signoff run signoff/sharda_rhe.toml -j 4 --out build/signoff/run2a`` ran
whole on the same layout as run 1 (``runs/signoff-1.rst``) with the
corrected power workload, shift SDC and scan-port budgets (commit
``776469b``). It ended ``SIGNOFF FAIL`` with 22 checks passed; power,
sdc and the shift-mode crossing holds passed, and ``ir`` ran for the first
time: VDD 2.87% (20.1 mV, limit 2.4%) at the supply pin of
``u_trk.u_bitmap_ram``, VSS 2.13% (14.9 mV). Routing, lvs, slack, clocks
and electrical failed as in run 1.

2. Run 3: ECO round 2, the recorded run
=======================================

``make signoff`` (commit ``e2e2146``; the layout from the flow of ``0b2ce24``) ran the scan-shift simulation, the own checks and the whole
sign-off run with ``--record`` on the layout after the second ECO round.
The round moved 38 clock leaf buffers beside their registers, buffered 22
inputs, ran slew repair and setup and hold repair (758 cells new, resized
or moved), and was tried twice: its first try stopped with DRT-1231 on
``redir_rsp_addr[15]/SI``. After it the flow read +3.1 ps at SS, hold
-9.8 ps at SS and -27.1 ps at FF, and one short.

The run ended ``SIGNOFF FAIL``: 22 checks passed, 6 failed (routing, ir,
lvs, parasitics, slack, clocks), 6 had nothing to judge. Every failure is
a row of ``signoff/pending``.

* electrical now passes (slew and input buffers), and setup is met at every
  corner (+3.1 ps at SS).
* 8 nets that the round created for the input buffers are open
  (``port_buffer_net_*``): routing, lvs and parasitics fail on them. The
  round inserted those buffers before ``global_route -start_incremental``,
  while the tool's ECO order puts every edit after it; the fix is to move
  the edits there and run the round again, which this pass did not do.
* The short at the west edge of ``u_copy.g_bank[1].u_high`` is left
  (``runs/route-4.rst`` section 4).
* Hold misses of up to 27.1 ps at FF on 226 scan hops, which the moved clock
  leaves made later than the round's own estimate.
* Clock pin slew is over 60 ps on 1 of 12,225 pins (88 in run 1), and one
  port-path register is 51.2 ps after the mean at SS (limit 50).
* IR drop as in run 2 (``runs/ir-map.png``).

Figures of run 3 (``runs/signoff.csv``): power 89.7 mW in the throughput
run's window (1,060 to 4,958 ns), cell area 11,027 um2, wire length
729,360 um, setup slack +0.003 ns, hold slack -0.027 ns.

Worst path of each mode, corner and check (``scripts/worst_paths.py
build/signoff/sharda_rhe/timing runs/paths``; each path in
``runs/paths/``):

::

  mode   corner check  slack ns  startpoint -> endpoint
  func   FF     setup    0.2362  u_lock.front_release_bucket[10]$_DFF_P_ -> scan_out[6]
  func   FF     hold    -0.0271  u_trk.g_slot[46].frame[23]$_DFF_P_ -> u_trk.g_slot[61].frame[0]$_DFF_P_
  func   SS     setup    0.0031  alloc_new[2]$_DFF_P_ -> cam_search_hit$_SDFF_PP0_
  func   SS     hold    -0.0098  u_trk.g_slot[46].frame[23]$_DFF_P_ -> u_trk.g_slot[61].frame[0]$_DFF_P_
  func   TT     setup    0.1981  dram_wr_ready -> dram_wr_data[430]$_DFFE_PP_
  func   TT     hold    -0.0212  u_trk.g_slot[46].frame[23]$_DFF_P_ -> u_trk.g_slot[61].frame[0]$_DFF_P_
  shift  FF     setup    7.3865  rst_n -> u_copy.slot_busy[47]$_SDFF_PP0_
  shift  FF     hold    -0.0271  u_trk.g_slot[46].frame[23]$_DFF_P_ -> u_trk.g_slot[61].frame[0]$_DFF_P_
  shift  SS     setup    6.8885  rst_n -> bist_addr[3]$_SDFFE_PP0P_
  shift  SS     hold    -0.0098  u_trk.g_slot[46].frame[23]$_DFF_P_ -> u_trk.g_slot[61].frame[0]$_DFF_P_
  shift  TT     setup    7.2104  rst_n -> bist_addr[3]$_SDFFE_PP0P_
  shift  TT     hold    -0.0212  u_trk.g_slot[46].frame[23]$_DFF_P_ -> u_trk.g_slot[61].frame[0]$_DFF_P_

Scan-shift simulation on this final netlist: 8 chains, 1,755 shift cycles
at 100 MHz, no mismatch, SCAN PASS. Own checks: Vt (SLVT 24 of 77,295
instances, 0.03%), utilisation (the frozen netlist fills 50.08% of the
core), clock at FF and tracks pass; the clock check at SS fails on the
same port-path register (+51.2 ps, limit 50).

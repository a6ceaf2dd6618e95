.. ==========================================================================
.. signoff-1.rst : first whole sign-off run, pass 3 after ECO round 1
.. ==========================================================================

==========================================
Sign-off run 1: the whole run on pass 3
==========================================

``signoff run signoff/sharda_rhe.toml -j 12 --record`` ran whole, both
modes (``func`` and ``shift``) and every group, on the pass-3 layout after
the first ECO round (``runs/route-4.rst``), at commit ``c58a11d``. It took
17 minutes and ended ``SIGNOFF FAIL``: 20 checks passed, 8 failed, 6 had
nothing to judge. ``runs/signoff.csv`` was first written by this run; the
run after the second ECO round (``runs/signoff-2.rst``) wrote it again.

.. table:: Checks of run 1

   ===========  ======  ======  ================================================================
   Check        Result  Items   What failed, and what was done
   ===========  ======  ======  ================================================================
   lock         pass    2/2
   design       pass    14/14
   bench        pass    15/15
   coverage     pass    3/3     lines 99.8%, branches 99.6%
   mutants      pass    2/2     one survivor (``rhe_lock.sv:298``, entry reset)
   gatesim      pass    22/22   every bench run, MBIST included, on the final netlist
   size         pass    2/2
   equiv        pass    6/6     scan held at 0
   rtl          pass    6/6
   structure    pass    7/7
   crossings    pass    8/8     after the shift-mode entry that matched nothing was removed
   placement    pass    4/4
   macros       pass    23/23
   grid         pass    7/7
   routing      fail    4/6     2 shorts on M3 (``runs/route-4.rst`` section 4); open
   power        error   0/1     ``[power] workload`` named the run's test, not the run
                                (``test=workload``); corrected
   ir           error   0/1     follows power
   drc          pass    3/3     92 of 459 windows, as the tool draws them
   lvs          fail    6/7     the same 2 shorts
   corners      pass    11/11
   parasitics   pass    3/3
   slack        fail    28/36   func SS setup -1.0 ps (1 endpoint); func FF hold -17.1 ps
                                (159 endpoints, port inputs to late port-path registers);
                                shift hold -320 ps on ``u_apb.request`` to its synchroniser
                                and scan_out[7] output hold: the shift SDC lacked the
                                crossing and reset bounds of the functional one and timed
                                chain 7's scan ports on clk; corrected, and ECO round 2
   clocks       fail    14/16   clock-pin slew at TT 70.8 ps (limit 60), 88 of 12,225 pins,
                                all on leaves of gated branches placed 50 to 70 um from their
                                registers; ECO round 2 moves those leaf buffers
   electrical   fail    10/13   41 data pins over the 320 ps slew limit (flip-flop outputs on
                                long nets); 21 inputs without a buffer; ECO round 2 runs
                                repair_design and buffers them
   sdc          fail    19/21   no ``[[timing.port]]`` for the scan ports in the functional
                                mode; entries added (0.5 ns, chain 7 4.5 ns)
   constrained  pass    19/19
   exceptions   pass    3/3
   goals        pass    7/7     die 263.52 x 164.70 um
   ===========  ======  ======  ================================================================

Frozen, rebuilt, levels, faults, record and antenna had nothing to judge
(the kit has no antenna rules; no hardened block; no fault or frozen view
listed).

Worst path of each mode, corner and check in this run
(``scripts/worst_paths.py`` on its timing folder, slack in ns):

::

  mode   corner check  slack ns  startpoint -> endpoint
  func   FF     setup    0.2351  u_lock.front_release_bucket[10]$_DFF_P_ -> scan_out[6]
  func   FF     hold    -0.0171  lock_release_bucket[3] -> inval_index[3]$_DFF_P_
  func   SS     setup   -0.0010  alloc_old[1]$_DFF_P_ -> cam_search_hit$_SDFF_PP0_
  func   SS     hold     0.0060  dram_wr_ready -> u_copy.wr_done_valid$_SDFF_PP0_
  func   TT     setup    0.2037  u_lock.front_release_bucket[10]$_DFF_P_ -> scan_out[6]
  func   TT     hold     0.0002  lock_release_bucket[6] -> inval_index[6]$_DFF_P_
  shift  FF     setup    7.5462  rst_n -> u_apb.u_core_reset_sync.stage1$_DFF_P_
  shift  FF     hold    -0.2056  u_apb.request$_SDFF_PP0_ -> u_apb.u_request_sync.stage1$_DFF_P_
  shift  SS     setup    7.1705  rst_n -> u_mbist.u_run_icg.u_cell
  shift  SS     hold    -0.3203  u_apb.request$_SDFF_PP0_ -> u_apb.u_request_sync.stage1$_DFF_P_
  shift  TT     setup    7.4125  rst_n -> u_mbist.u_run_icg.u_cell
  shift  TT     hold    -0.2437  u_apb.request$_SDFF_PP0_ -> u_apb.u_request_sync.stage1$_DFF_P_

The scan-shift simulation on the same final netlist (``make scan-shift
ODB=build/flow/final.odb``) passed: 8 chains (7 of 1,738 or 1,739 clk
flip-flops, one of 57 pclk flip-flops), 1,755 shift cycles at 100 MHz, no
mismatch, SCAN PASS.

.. ==========================================================================
.. route-12.rst : rebuild 6, the release rebuild of the closure pass
.. ==========================================================================

=======================================================
Rebuild 6: one clean rebuild from synthesis to sign-off
=======================================================

1. What was run
===============

``make signoff THREADS=12`` in a fresh clone of commit ``475e702`` with an
empty build folder, under ``env -i`` with an empty ``HOME``, from 01:56
UTC. Nothing was carried over from an earlier build. The runs are
place-9f, cts-9f, groute-9f, route-9f, eco-9f and vt-9f, and sign-off
run 8. The figures below are read from the stage logs and reports in
``build/flow/`` of that clone (``logs/*.log``, ``*_clock.rpt``,
``*_paths.rpt``) and, for sign-off, from
``build/signoff/sharda_rhe/report.json``.

The only change of the flow against rebuild 4 (``runs/route-11.rst``
section 7) is the chain cuts of ``flow/scan_chains.tcl``: each cut is the
pair of neighbours within 10 ps of the mean at both corners nearest the
even split, up to an eighth of a chain away, where rebuild 4 took the pair
nearest the mean within 2% of a chain and ended two chains on
``bwr_data[431]`` and ``bwr_data[434]``, +38.6 ps at SS in the tree stage
and +54.6 ps on the extracted route (``doc/clock.rst`` section 1.1). A
rebuild of ``a9d8828`` (rebuild 5, the flow of rebuild 4 with the ECO
script fix) was started beside it at 01:27 and lowered to the lowest
priority once rebuild 6 started; it repeated rebuild 4's figures to
global route and is not otherwise used here.

2. Placement to detailed route
==============================

Synthesis, the grid, scan insertion and placement are those of rebuild 4:
placement read +51.9 ps of setup at SS on its estimate, with 57,164
instances. The tree stage's figures are in the following table, with
those of rebuild 4 (run cts-9d) beside them.

.. table:: Tree stage of rebuilds 4 and 6 (placement estimates)

   ======================================  =================  =================
   Figure                                  cts-9d             cts-9f
   ======================================  =================  =================
   builder's tree: mean SS / FF            359.7 ps / --      359.7 / 215.2 ps
   builder's tree: spread SS / FF          154.1 / 102.9 ps   154.1 / 102.9 ps
   after the stage: spread SS / FF         129.4 / 88.5 ps    129.4 / 88.5 ps
   after the stage: mean SS / FF           not recorded       367.8 / 219.5 ps
   farthest port-path register, SS         +38.8 ps           +19.6 ps
                                           (``bwr_data``)     (``dram_wr_data``)
   farthest port-path register, FF         +18.5 ps           -13.4 ps
   chain lengths                           not recorded       1,571 to 1,907
   hold buffers                            6,873              6,873
   of them: scan hops                      141                147
   macro inputs                            391                391
   port inputs                             3,286              3,286
   register to register                    3,055              3,049
   setup SS / hold FF after repair         +4.7 / +3.1 ps     +4.7 / +3.1 ps
   instances after the stage               66,878             66,878
   ======================================  =================  =================

The chain ends of cts-9f lie from -9.3 to +7.3 ps from the mean at SS and
from -8.9 to +8.3 ps at FF (``logs/cts.log``, ``scan chains by leaf``).

Global route (groute-9f) had no overflow; its repair added 26 buffers for
design rules and 377 hold buffers, to 67,281 cells, and read +7.3 ps of
setup at SS, hold +9.4 ps at SS and +5.6 ps at FF. Layer usage: M2 30.7%,
M3 35.1%, M4 22.1%, M5 15.5%, M6 15.8%, M7 7.0%. On global-route
estimates the clock report put chain end ``u_dram.wr_skid_data[453]``
+40.9 ps from the mean at SS and +55.9 ps at FF; the extracted route
below reads -31.7 ps and within 15.7 ps for the same register, so the
global-route estimate of that gated branch, whose middle buffer stands
in the south channel at y = 1.5 um, was off by over 70 ps at SS.

Detailed route (route-9f) was clean after round 8: 36,327, 8,377, 7,414,
510, 131, 17, 9, 9 and 0 markers, in about 17 minutes. On its extraction
it read setup -92.8 ps at SS (``alloc_old[26]`` to ``cam_search_hit``,
then four paths from ``u_trk.post_slot[*]`` to ``cpl_trk_data[*]`` at
-51.4 to -75.8 ps), hold -13.6 ps at SS and -4.9 ps at FF (``cbeat_data``
registers into a copy-buffer macro). The ``clk`` registers' mean arrival
was 393.4 ps at SS and 232.4 ps at FF, the spread 157.4 and 87.5 ps, and
the farthest port-path register -31.7 ps at SS (chain end
``u_dram.wr_skid_data[453]``) and -15.7 ps at FF (``dram_wr_data[291]``),
inside the 50 ps of sign-off.

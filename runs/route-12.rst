.. ==========================================================================
.. route-12.rst : rebuilds 6 and 8 of the closure pass
.. ==========================================================================

=========================================================
Rebuilds 6 and 8: clean rebuilds from synthesis to sign-off
=========================================================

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

3. Rebuild 6: ECO round and swaps
=================================

The ECO round (eco-9f) repaired setup on the extracted parasitics of the
route: 37 buffers on 28 nets for slew, 53 cells resized (42 of them to
SLVT twins) and 3 pin swaps for setup, and 435 hold buffers, to +6.0 ps
of hold at FF on its own estimate. It routed 4,876 nets again and its
detailed route was clean after 8 rounds (18,979, 1,783, 1,023, 158, 76,
51, 50, 50 and 0 markers). On its extraction it read setup -60.1 ps at SS,
hold +11.1 ps at SS and +2.4 ps at FF, with 67,773 cells; the reroute
stage had nothing to do. The swap stage (vt-9f) took 34 cells to SLVT for
setup and 29 hold buffers to RVT, and read setup +4.7 ps at SS and hold
+5.4 ps at FF, three scan-hop endpoints staying under the 6 ps margin
(+5.4, +5.6 and +5.9 ps). The farthest port-path register was -31.8 ps at
SS and -15.6 ps at FF.

The swap stage also reported a worst slew slack of -152.9 ps. A probe of
the swap stage's database on its SPEF at both corners
(``report_check_types -max_slew -max_capacitance -max_fanout``) listed 32
pins over the SDC's 250 ps:

* ``scan_out[1]`` to ``scan_out[6]``, 336 to 403 ps. Each chain's last
  flop, which the tree order puts 239 to 287 um from the west edge, drove
  its port through one buffer beside it.
* the inputs of placement buffers fed by buffers that the ECO round had
  added for long wires (``wire21685``, ``wire21688``, BUFx3 in SLVT), up
  to 367 ps. ``read_spef`` does not give the resizer a source of
  parasitics, so the round timed every net it made or changed on a
  wire-load model with no wire (OpenROAD's warning EST-0027); on the
  extracted route those nets were long.
* nets that the round routed again beside its edits, up to 286 ps, and
  the output port ``redir_rsp_addr[12]`` at 260.6 ps, which
  ``repair_design`` does not judge.

Sign-off's electrical check holds every pin to the SDC's limit, so this
database would fail it. Two changes followed, each tried on rebuild 6's
routed database before the next rebuild:

* ``flow/scan_chains.tcl`` (``113c114``): the last QN of each chain feeds
  a BUFx4 repeater beside its flop and one every 100 um to the port,
  where the port's buffer stands. The stitch stage on rebuild 6's
  placement, run as a probe, gave the eight chains one to three
  repeaters each.
* ``flow/eco.tcl`` and ``flow/port_registers.tcl`` (``05ba4cb``): the
  round makes a placement estimate before it reads the SPEF, so that the
  nets it changes are estimated from their placement while the routed
  ones keep their extraction; outputs over 225 ps get a buffer at the
  port (``buffer_slow_outputs``); ``repair_design`` works to 10% inside
  the slew and capacitance limits; and the hold margin is 10 ps, since
  the round's route took back 3.6 ps of its 6 ps. On rebuild 6's routed
  database the first part found the same 28 nets as before and left 8
  pins over the limit in the resizer's own view, against 54 without the
  estimate; with all three, ``repair_design`` buffered 11 outputs and 55
  nets and left none.

Rebuild 7, a fresh clone of ``113c114``, was stopped after 17 minutes, in
global route, when the ECO change was made; it has no figures.

4. Rebuild 6: final stage and sign-off run 8
============================================

The final stage, GDS and views followed without a change (67,773 cells;
the views' hand-off check of the LEF passed). ``make scan-shift`` on the
final netlist passed (SCAN PASS), and the own checks (vt, util,
clock_slow, clock_fast, tracks) passed. Sign-off run 8 (``signoff`` 1.6d,
``-j 12``, ``--record``) ended ``SIGNOFF FAIL``: 26 checks passed,
electrical failed (7 of 13 items), and lock (no lock folder beside the
clone), frozen, antenna, rebuilt, levels, faults and record were not
applicable. The electrical failure was the slew of section 3: 33 pins
over 250 ps at SS in each mode (16 at TT and FF), the worst
``scan_out[3]`` at 357 ps at TT; no capacitance or fanout limit was
broken.

Its other figures, from ``build/signoff/sharda_rhe/report.json``: setup
+4.7 ps at SS, hold +5.4 ps at FF and +11.1 ps at SS (both modes), the
``clk`` registers' mean arrival 393.2 ps at SS, 289.9 ps at TT and
232.3 ps at FF, port skew 31.8 ps, clock-pin slew 47.7 ps at TT, power
in the throughput run 91.17 mW, static drop 15.7 mV (2.245%), 0 router
and DRC violations, wire length 753,473 um. Clocks (16 of 16), routing,
drc, lvs, ir, timing slack (36 of 36) and the bench, coverage, mutant
and gate-level checks passed.

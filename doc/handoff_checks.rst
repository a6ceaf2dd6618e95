.. ==========================================================================
.. handoff_checks.rst : hand-off views and the checks that read them
.. ==========================================================================

=====================================
Sharda-RHE hand-off views and checks
=====================================

1. Hand-off set
===============

``make handoff`` gathers the views of the final database into
``build/handoff/`` and then runs the three checks of section 2 on them.
It depends on the final stages (``final.gds`` and the views rule of
``flow/backend.mk``), so from a clean checkout it builds the chain first.
``make handoff HANDOFF_REBUILD=0`` reads the products already in
``build/flow`` without bringing the chain up to date. No view is committed.

The files of the set are listed in the following table.

.. table:: Hand-off files

   =======================  ==============================================  ==========================================
   File                     Content                                         Written by
   =======================  ==============================================  ==========================================
   sharda_rhe.gds           layout with the kit's cell layouts              ``flow/gds.py`` (copied)
   sharda_rhe.lef           abstract, M7 obstructed outside the 9 strips    ``flow/views.tcl`` (copied)
   sharda_rhe_slow.lib      timing view at SS, library ``sharda_rhe_slow``  ``flow/views.tcl``, a session of its own
   sharda_rhe_fast.lib      timing view at FF, library ``sharda_rhe_fast``  ``flow/views.tcl``, a session of its own
   sharda_rhe.v             netlist without fill and tap cells              ``flow/views.tcl`` (copied)
   sharda_rhe_slow.spef     parasitics for the SS corner                    ``flow/views.tcl`` (copied)
   sharda_rhe_fast.spef     parasitics for the FF corner                    ``flow/views.tcl`` (copied)
   sharda_rhe_func.sdc      functional constraints, written out             ``scripts/handoff_sdc.tcl``
   sharda_rhe_shift.sdc     scan-shift constraints, written out             ``scripts/handoff_sdc.tcl``
   ir_map.png               peak static IR drop of both rails               ``make ir-map`` (``scripts/ir_map.py``)
   track_share.txt          supply grid's share of tracks, M1 to M9         ``scripts/check_tracks.tcl``
   MANIFEST.txt             file, size and sha256 of each file above        ``scripts/handoff_manifest.py``
   =======================  ==============================================  ==========================================

ASAP7 ships one set of extraction rules, with no corner variants. The SPEF
of each corner is therefore extracted from the final database with those
rules, in that corner's own views session, and the two files differ only in
their header. A top that needs corner-specific wire parasitics must scale
them itself.

The two SDC files are the team's constraints read on the hand-off netlist
and its slow SPEF and written out again, so that each port delay names the
register nearest the mean clock arrival as its reference pin and the files
need no helper script. The timing views are written from the functional
SDC without ``set_driving_cell``, because the top gives its own drivers.

The IR map comes from the ir output of the whole sign-off run when there is
one, else from ``signoff run --only ir`` in ``build/handoff/signoff_ir``
(about 20 minutes), since a sign-off run empties its own output folder.

2. Checks
=========

2.1 Abstract against layout
---------------------------

``scripts/handoff_lef.py`` (run by ``$PYTHON_EXE``, which has KLayout's
module) reads the netlist's ports, the LEF, the pin shapes and labels of the
GDS (datatypes 251 and 2 of the kit's layer map) and the port table of
``doc/interface.rst``. Every port must have exactly one LEF pin with one
shape, on the edge that the specification gives, on the layer and at the
place of its GDS pin to within one database unit (0.001 um). The M7
obstructions must cover the block's own width, leave each reserved strip of
the DEF open and leave at least a third of the width open (the part of the
check in ``scripts/check_lef.py``, which ``make views`` also runs). M8 and
M9 must carry only the VDD and VSS pins in the LEF and the GDS labels, and
only the POWER and GROUND special nets in the DEF.

2.2 Timing views against flat timing
------------------------------------

``scripts/handoff_liberty.py`` runs OpenSTA twice for a corner, with
``scripts/handoff_timing.tcl``: once on the netlist, that corner's SPEF and
cell Liberty (flat), and once on a top module that instantiates the view
alone, with the block's port names. Both sessions read the same SDC (the
views' input SDC) with two edits. The derates are left out, because
``write_timing_model`` sets them aside while it characterises and the top
applies its own. Port delays count from the clock edge at the clock port,
because a Liberty cell has no register for ``at_mean_arrival`` to name.

The check compares, port by port, the setup and hold slack at every input,
the late and the early clock-to-output at every output and the load of each
clock pin. The tolerance is 1 ps (1 fF for a clock pin). Both sides are the
same timer on the same netlist, parasitics and cell views, so only the
view's tables separate them. The two-register test block matches within
0.03 ps on setup, hold and late clock-to-output, and 1 ps is a sixth of the
6 ps margin that the flow keeps for a top's flat timing. A view whose
library name is not ``sharda_rhe_slow`` or ``sharda_rhe_fast`` fails. A
port timed on one side only fails.

``write_timing_model`` writes one clock-to-output arc per clock edge, from
the late paths, and the top reads it as the early figure too. The early
comparison therefore fails on any view that it writes: the view is later
than the flat early figure, which hides hold misses at the top.

2.3 SPEF annotation
-------------------

``scripts/handoff_spef.tcl`` reads each corner's SPEF on the hand-off
netlist and counts the unannotated and partly annotated nets
(``report_parasitic_annotation``). A net whose driver reaches no load
carries no parasitics, because the router leaves it without wire; such nets
are listed with that reason. Any other unannotated or partly annotated net
fails.

3. Results on sign-off run 7
============================

The checks ran on the pass-7 results of sign-off run 7 (``build/flow``,
the flow of ``47e26b7``), with the scripts of this checkout on ``b481529``.
Excerpts are in ``runs/handoff-checks-run7.txt``. The results are
summarised in the following table.

.. table:: Hand-off checks on sign-off run 7

   ==================  ======  ==================================================================
   Check               Result  Seen
   ==================  ======  ==================================================================
   abstract            PASS    1,440 ports, each one pin on its edge at its GDS shape; 9 strips
                               open, 88.704 um (33.7%); M8 and M9 carry VDD and VSS only
   views, slow         FAIL    hold at 736 inputs within 0.00 ps; setup within 1 ps except
                               ``rst_n`` (336.3 ps) and ``presetn`` (53.4 ps); clock-to-output
                               late at all 673 outputs 15 to 42 ps over, early up to 54.6 ps over
   views, fast         FAIL    hold within 0.01 ps; setup as at SS (``rst_n`` 209.8 ps); fast
                               clock-to-output carried (``lock_grant_ok`` 320.0 ps against
                               551.3 ps in the slow view), but late up to 19.1 ps and early up to
                               27.1 ps over the flat figures
   SPEF, both corners  PASS    0 partly annotated; 26 unannotated, each an input with no load
                               (``apb_pwdata[31:10]``, ``cmd_data[31:28]``)
   ==================  ======  ==================================================================

The clock pin loads match: ``clk`` 14.82 fF at SS and 15.28 fF at FF,
``pclk`` 3.07 fF and 3.30 fF. The ``rst_n`` and ``presetn`` differences
come from the SDC's ``set_max_delay -ignore_clock_latency`` on those ports:
the view folds the clock latency into its setup arc, which the exception
tells the flat timing to leave out.

The clock-to-output differences have two parts. The view is characterised
with the SDC's output loads (``set_load``) in place but subtracts a self
delay taken at the port's own load, so the driver's load-dependent delay is
counted twice. A view written by OpenSTA from the same netlist and SPEF
without ``set_load`` cut the late differences at SS from 673 ports over
1 ps to 393 and the largest to 25.9 ps (``apb_prdata[30]``, now 25.9 ps
under the flat figure), so a second error remains, which is not
understood. The early figure stays up to 15.1 ps late on that view. Until
the views carry the flat clock-to-output, a top should time this block's
outputs flat (netlist and SPEF) for hold.

4. Self-test
============

``make handoff-selftest`` needs no product of the flow and takes a few
seconds. It uses the two-register block in ``tests/cases/handoff_tiny``
(netlist, hand-written SPEF, SDC, DEF, LEF and port table) and writes its
SS and FF views, one session each, from the kit's LVT Liberty. Each check
must behave as in the following table.

.. table:: Self-test cases

   ========================================  ==================================================
   Input                                     Required result
   ========================================  ==================================================
   handoff_tiny.lef                          abstract check passes
   handoff_lef_moved_pin.lef                 fails: ``dout[1]`` on the north edge, away from
                                             its layout pin
   handoff_lef_m7_closed.lef                 fails: strip 0 obstructed
   SS and FF views of the test block         fail on nothing but the early clock-to-output
                                             (3.37 ps and 1.66 ps over)
   SS view named as the FF view              fails: late clock-to-output 52.1 ps over
   handoff_tiny.spef                         SPEF check passes
   handoff_spef_missing_net.spef             fails: ``reg1/QN`` (net ``q1_n``) unannotated
   ========================================  ==================================================

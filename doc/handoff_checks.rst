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

   ===========================  ==============================================  ==========================================
   File                         Content                                         Written by
   ===========================  ==============================================  ==========================================
   sharda_rhe.gds               layout with the kit's cell layouts              ``flow/gds.py`` (copied)
   sharda_rhe.lef               abstract, M7 obstructed outside the 9 strips    ``flow/views.tcl`` (copied)
   sharda_rhe_slow.lib          timing view at SS, late, ``sharda_rhe_slow``    ``flow/views.tcl``, a session of its own
   sharda_rhe_slow_early.lib    timing view at SS, early,                       ``flow/views.tcl``, same session
                                ``sharda_rhe_slow_early``
   sharda_rhe_fast.lib          timing view at FF, late, ``sharda_rhe_fast``    ``flow/views.tcl``, a session of its own
   sharda_rhe_fast_early.lib    timing view at FF, early,                       ``flow/views.tcl``, same session
                                ``sharda_rhe_fast_early``
   sharda_rhe.v                 netlist without fill and tap cells              ``flow/views.tcl`` (copied)
   sharda_rhe_slow.spef         parasitics for the SS corner                    ``flow/views.tcl`` (copied)
   sharda_rhe_fast.spef         parasitics for the FF corner                    ``flow/views.tcl`` (copied)
   sharda_rhe_func.sdc          functional constraints, written out             ``scripts/handoff_sdc.tcl``
   sharda_rhe_shift.sdc         scan-shift constraints, written out             ``scripts/handoff_sdc.tcl``
   ir_map.png                   peak static IR drop of both rails               ``make ir-map`` (``scripts/ir_map.py``)
   track_share.txt              supply grid's share of tracks, M1 to M9         ``scripts/check_tracks.tcl``
   MANIFEST.txt                 file, size and sha256 of each file above        ``scripts/handoff_manifest.py``
   ===========================  ==============================================  ==========================================

ASAP7 ships one set of extraction rules, with no corner variants. The SPEF
of each corner is therefore extracted from the final database with those
rules, in that corner's own views session, and the two files differ only in
their header. A top that needs corner-specific wire parasitics must scale
them itself.

The two SDC files are the project's constraints read on the hand-off netlist
and its slow SPEF and written out again, so that each port delay names the
register nearest the mean clock arrival as its reference pin and the files
need no helper script.

Each corner has two timing views, each a library with one cell
``sharda_rhe``: the late view for the corner's late (max) paths and the
early view for its early (min) paths. A top reads them as a pair, for
example ``read_liberty -corner slow -max sharda_rhe_slow.lib`` and
``read_liberty -corner slow -min sharda_rhe_slow_early.lib``. The two
carry the same input setup and hold arcs, clock pins and pin
capacitances; they differ in the clock-to-output tables. They are written
by ``flow/views.tcl`` in one session a corner, as follows.

1. The views' SDC is the functional SDC without ``set_driving_cell``
   (``write_timing_model`` counts the clock port's driving cell into every
   arc; the top gives its own drivers), without ``set_load`` (the top
   gives its own loads) and without ``-ignore_clock_latency`` on the reset
   budgets of ``rst_n`` and ``presetn``. A Liberty check arc counts from
   the block's clock pin, so the view's setup arc at those two inputs
   includes the block's insertion delay, as a top with a balanced tree
   sees it.
2. OpenSTA's ``write_timing_model`` writes the model: setup and hold arcs
   at every input, clock pins, pin capacitances and one clock-to-output
   table per output and edge.
3. ``characterise_outputs`` (``flow/views_outputs.tcl``) measures every
   output's late and early arrival and slew from each clock, rising and
   falling, at each load on the model's table index (0.72 to 92.16 fF),
   with the corner's SPEF and without derates, which
   ``write_timing_model`` also sets aside. The SPEF is read again after
   each load: OpenSTA 3.1.0 keeps a net's reduced parasitics when
   ``set_load`` changes, and without the new read a load set after the
   first gave the arrival without the port net's own wire (2.1 ps early on
   the test block's 0.8 fF). With it, each load gave the figure of a fresh
   session.
4. ``scripts/views_liberty.py`` writes the measured late figures into the
   clock-to-output tables of the late view and the early figures into
   those of the early view, and sets each output pin's capacitance to 0:
   the measured tables already count the block's own net at the port, so
   the top's load alone indexes them.

Step 3 replaces the model's own clock-to-output, for two reasons.
``write_timing_model`` keeps one clock-to-output per edge, from the late
paths, so the top would read the late figure as the early one and see
hold better than it is. It also builds each table from the first timing
arc of the port's driver and subtracts a self delay taken at the SDC's
load: on the run-7 views that left the late figure 15 to 42 ps over the
flat timing at SS, and, written without ``set_load``, up to 25.9 ps under
it (section 3).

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
alone, with the block's port names, reading the late view with
``read_liberty`` and the early view with ``read_liberty -min``. Both
sessions read the functional SDC with the edits of section 1 except the
loads: the derates, the driving cells and ``-ignore_clock_latency`` go, and
the output loads of 3 fF and 5 fF stay, so the views' tables are read
between their index points (2.88 and 5.76 fF). Port delays count from the
clock edge at the clock port, because a Liberty cell has no register for
``at_mean_arrival`` to name.

The check compares, port by port, the setup and hold slack at every input,
the late and the early clock-to-output at every output and the load of each
clock pin. The tolerance is 1 ps (1 fF for a clock pin). Both sides are the
same timer on the same netlist, parasitics and cell views, so only the
views' tables separate them, and between index points a table is read by
linear interpolation. The two-register test block matches within 0.02 ps,
and 1 ps is a sixth of the 6 ps margin that the flow keeps for a top's
flat timing. A view whose library name is not ``sharda_rhe_slow``,
``sharda_rhe_fast`` or the same with ``_early`` fails. A port timed on one
side only fails.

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
came from the SDC's ``set_max_delay -ignore_clock_latency`` on those ports
and from paths that end at no check (below); the clock-to-output
differences came from ``write_timing_model`` (section 1).

The views were then written again by the ``flow/views.tcl`` of section 1
(measured clock-to-output, late and early views, commit ``602be72``) from
the same run-7 database (``final.odb`` of sign-off run 7) in a folder of
its own, and ``make handoff HANDOFF_REBUILD=0`` with ``FLOW_DIR``,
``VIEWS_DIR`` and ``HANDOFF_DIR`` pointing there gathered the whole set
(13 files and the manifest) and ran every check on it. All passed, both
timing views among them (``runs/handoff-checks-run7.txt``, first part):

.. table:: Timing views of run 7, written again with measured clock-to-output

   ======================  ============================  ============================
   Comparison              SS: largest difference        FF: largest difference
   ======================  ============================  ============================
   setup at 736 inputs     0.54 ps (``cmd_valid``)       0.04 ps (``cmd_valid``)
   hold at 734 inputs      0.00 ps                       0.01 ps (``lock_claim_valid``)
   late clock-to-output    0.12 ps (``scan_out[7]``)     0.08 ps (``redir_rsp_addr[16]``)
   early clock-to-output   0.16 ps                       0.29 ps (``redir_rsp_addr[12]``)
   clock pin load          0.00 fF                       0.00 fF
   ======================  ============================  ============================

In the flat session, the ``set_max_delay`` from ``rst_n`` and ``presetn``
also ends a path at a gate input whose output ``test_mode`` holds constant
(``_63384_/B`` and ``_78479_/A1`` in that netlist), with no check and no
clock there. No Liberty view can carry such an end, so
``handoff_timing.tcl`` leaves it out of the port's slack and the check
prints each one (slack 916.8 ps and 9,980.2 ps at SS). ``test_mode`` and
``scan_en`` are held by case analysis and have no hold figure in either
session.

4. Self-test
============

``make handoff-selftest`` needs no product of the flow and takes a few
seconds. It uses the two-register block in ``tests/cases/handoff_tiny``
(netlist, hand-written SPEF, SDC, DEF, LEF and port table) and writes its
SS and FF views, one session each, from the kit's LVT Liberty, with
``write_timing_model``, ``characterise_outputs`` and
``scripts/views_liberty.py`` as the block's are written. Each check
must behave as in the following table.

.. table:: Self-test cases

   ========================================  ==================================================
   Input                                     Required result
   ========================================  ==================================================
   handoff_tiny.lef                          abstract check passes
   handoff_lef_moved_pin.lef                 fails: ``dout[1]`` on the north edge, away from
                                             its layout pin
   handoff_lef_m7_closed.lef                 fails: strip 0 obstructed
   SS and FF views of the test block         pass (within 0.02 ps); written as
                                             ``flow/views.tcl`` writes the block's
   SS views named as the FF views            fails: late clock-to-output 52.15 ps over
   SS late view named as the SS early view   fails: early clock-to-output 3.38 ps over
   handoff_tiny.spef                         SPEF check passes
   handoff_spef_missing_net.spef             fails: ``reg1/QN`` (net ``q1_n``) unannotated
   ========================================  ==================================================

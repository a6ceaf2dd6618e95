.. ==========================================================================
.. place-1.rst : first placement of the full design
.. ==========================================================================

===============================
Run place-1: first placement
===============================

1. What was run
===============

``make place`` on the full RTL at ``MIG_SLOTS`` = 64: synthesis, floorplan,
grid, scan flip-flops, placement and repair, 8 threads. The picture is
``place-1.png``: the two bands of macros, the M7 reservation strips in red and
the pins in green.

2. Findings and fixes
=====================

The first synthesis gave 138,642 cells. The concurrent assertions of the RTL
kept 521 ``$check`` cells, and with them logic that drives nothing else.
Synthesis now removes them first (``chformal -remove``), which gave 50,844
cells, near the planned 50,000, so ``MIG_SLOTS`` stays at 64.

The first floorplan check failed: ``FAIL supply 8508 supply pins without a
net``. The repair buffers were added after the grid's global connection, so
``place.tcl`` now connects supplies again after every step that adds cells.

The grid script first stopped on PSM-0069, because the M6 straps missed the
64x28 macro. That macro now gets M6 straps of its own.

3. Figures
==========

The figures before and after repair are given in the following table.

.. table:: Placement figures

   ==============================  ===========  ===========
   Figure                          Global       Repaired
   ==============================  ===========  ===========
   worst setup slack (ps)          -1.1         +61.7
   total negative slack (ps)       -1.1         0
   instances                       --           56,185
   buffers                         --           4,249
   SLVT share                      --           0%
   utilisation of the core         --           51%
   ==============================  ===========  ===========

The worst path runs from the registered old frame of an allocation
(``alloc_old``) through about 300 ps of buffer tree to the 64 CAM slots of the
tracker's search port and its 64-way reduction to ``cam_search_hit``. It is the
CAM broadcast named as a risk in the requirements.

4. Not checked
==============

Hold, the clock tree, routing and IR drop were not run in this run.

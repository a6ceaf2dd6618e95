.. ==========================================================================
.. index.rst : table of implementation runs
.. ==========================================================================

==================
Sharda-RHE runs
==================

1. Runs
=======

Each run is listed with the stage it reached and its figures, at the SS corner
with the functional constraints. Figures before the clock tree use ideal
clocks and placement parasitics, and all rest on the typical-only macro views,
so they are estimates. A record of each run that decided something is beside
this file.

.. table:: Runs

   ==========  ============  =========  ========  ========  =========  =====  ==========  ===============
   Run         Stage         WNS (ps)   TNS (ps)  Hold      Overflow   DRC    Area (um2)  Record
   ==========  ============  =========  ========  ========  =========  =====  ==========  ===============
   place-1     placement     +61.7      0         not run   not run    --     21,870      place-1.rst
   cts-1       clock tree    +6.6       0         -4.1 FF   not run    --     55.5% util  doc/clock.rst
   route-1     global route  -413.5     -60,313   -105.2    0          --     --          route-1.rst
   ==========  ============  =========  ========  ========  =========  =====  ==========  ===============

Run cts-1 added 15,237 hold buffers (73,648 cells), mostly on the scan
hops between flip-flops. Run route-1's detailed route was stopped for lack of
time after its seventh round, at 1,729 violations (58,011 after the first), so
no routed figures exist yet. The loss of setup slack at global route comes
from the congestion rounds' longer wires on weak drivers; the same database
routed without congestion rounds reads -22.0 ps (``runs/route-1.rst``). The scan-shift simulation
(``make scan-shift``) passed on the database of run cts-1: 8 chains, 12,466
scan flip-flops, SCAN PASS.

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
   ==========  ============  =========  ========  ========  =========  =====  ==========  ===============

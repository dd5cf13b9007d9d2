Run 02: first placement and the starting utilization
====================================================

The first floorplan sized the core from the synthesized netlist, before the
plain flops were swapped for scan flops. Placement met timing at the slow
corner in `func` with a WNS of +0.96 ps on a 231.12 x 115.56 um core. The
figures check then measured the starting utilization with the scan flops
in:

::

   figures: starting utilization 55.17% (cells 5164 um2, taps 135 um2, macros 9435 um2)
   FAILED starting utilization is not within 1.0 of 52%

The scan flops (SDFH) are larger than the flops that they replace and
added 2.45 points. The scan swap now runs before the core is sized, and the
core is 236.52 x 118.26 um at 52.2% (commit 04c3af1). The tile check on the
same placement found that up to 36% of each slice's cells, mostly the read
registers, were pulled toward the compaction network, which breaks the
identical pair tiles of the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - After (commit 04c3af1)
   * - Core (um)
     - 231.12 x 115.56
     - 236.52 x 118.26
   * - Starting utilization
     - 55.17%
     - 52.19%
   * - Placed WNS, SS, func
     - +0.96 ps
     - +6.3 ps
   * - TNS
     - 0
     - 0

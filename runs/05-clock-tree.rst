Run 05: macro clock pins on the register tree
=============================================

The first tree hung every macro clock pin on the nearest leaf of the
register tree, as the plan asks. Each macro clock pin loads a leaf like
about 40 flops, so the macros were clocked 47 ps after the flops around
them, and the flops on those leaves slipped to 285 ps of insertion. Hold
before repair was -61 ps, and repair needed 5,460 buffers, 7.3% of the cell
area at the tree stage alone.

The tree is now built with the macro clock pins left off, and each bank
pair then gets one clock buffer in its shared channel, driving both bank
clock pins, while the staging, bitmap and map macros get one each. Each
buffer is fed from up to three levels above the nearest ungated leaf and
sized so that the macros are clocked about 25 ps ahead of the flop mean at
the slow corner, which gives the macro inputs their hold margin. The
`clk_ctl` gate sits beside the clock port. The global-route reserve was
split to 25% on M2 to M4 and 15% on M5 to M7, which took overflow from 19
gcell edges to 10, each over by one track with free tracks beside it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Macros on the nearest leaf
     - One buffer per pair
   * - Hold at FF before repair
     - -61 ps
     - -5 ps at macro pins
   * - Hold cells, share of cell area
     - 7.3% at the tree stage
     - 3.3% at the tree stage, 5.5% routed
   * - Insertion, clk, SS
     - 285 ps
     - 270 ps
   * - Skew, clk, SS
     - not measured
     - 61 ps (38 ps over the flops alone)

The figures of the second column are from the routed layout of the
placement of commit ee586ab. Timing, electrical and clock checks of the
sign-off command passed on it (setup +26.3 ps at SS, hold +10.1 ps at FF,
clock slew 27.6 ps), and so did placement, grid, routing and macros. DRC
and LVS were not run on that layout.

Run 03: slices held in their tiles, grid sized for drop
=======================================================

Each bank pair now has an inclusive placement region over its 14.04 um
channel, and the registers and clock gates of each slice are placed at the
mean of their eight positions, mirrored between the arrays (commit
ee586ab). A fence alone lost timing (WNS -10.8 ps), not on the slice read
paths but on `u_drain_seq.ack_q[2]` to `protocol_q` and on a read path
where the placer's buffering left two INVx1 cells on 14 to 16 fF. One setup
repair pass after detailed placement cleared both.

The first static drop analysis, at SS (0.63 V), with the specification's
macro powers added to the macros' own figures and a stated cell activity of
0.1, gave 82 mV on VSS at the bitmap macro with the first grid. The grid
now has M8 straps at 10.8 um, 0.216 um macro straps on M5 and extra M5
rails over the centre.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Placed WNS, SS, func
     - +6.35 ps
     - +37.5 ps
   * - Slice cells outside their tile
     - 11.8% to 42%
     - 0
   * - Worst drop, VDD
     - 36.9 mV
     - 14.04 mV (2.23%)
   * - Worst drop, VSS
     - 82.0 mV
     - 14.36 mV (2.28%)

The drop figures are estimates before the clock tree and without the
workload's activity. The sign-off run measures drop from the workload.

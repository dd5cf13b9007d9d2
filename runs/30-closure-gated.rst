Run 30: closing release 2.1
===========================

Run 30 takes the placement of run 29 through the clock tree, routing and the
timing round. The function and the placement were right from the start: the
three attempts below each changed the tree step alone, for a cause that its
report or the clock report showed. Each attempt is judged by the flow's timer
and the clock report, and the last two also by the sign-off command's
``slack``, ``clocks``, ``electrical`` and ``power`` groups.

Attempt a: the gates hung where release 2.0's macro buffers hang
----------------------------------------------------------------

With ``FLOW_MACRO_CLOCK_GATES`` set, the tree step kept each macro pin on its
gate, hung the gate's clock pin on the group's macro buffer and sized the gate
(ICGx3 on every pin, about 81 ps of slew at the macro pin). The buffer could
be fed up to three levels above the nearest leaf, as in release 2.0. The
gate adds about 63 ps, and three levels did not reach far enough up, because
the tree builder puts up to three buffers in a row below level 3::

   cts: macro clock target 226.1 ps at slow
   cts: clkbuf_macro_bank_pair_3 BUFx12f_ASAP7_75t_L on clknet_3_1__f_clk, 2 macro clock pins at 266.2 and 265.6 ps
   cts: clkbuf_macro_bank_pair_4 BUFx12f_ASAP7_75t_L on clknet_3_3__f_clk, 2 macro clock pins at 268.6 and 269.7 ps
   cts: hold misses at fast by pin: D 280 SI 44 macro 240
   cts: cell area 5872 um2 (placed 5617), hold cells 2100, hold area 171.3 um2 (2.9%)

For bank pair 3 the three feeds were ``clknet_leaf_43_clk``,
``clknet_leaf_17_clk`` and ``clknet_3_1__f_clk``. One level higher,
``clknet_2_1__f_clk`` with a BUFx12f would have set the pins at 230.8 ps.

Fix: the gated grade feeds each buffer up to six levels above the leaf
(commit 5d52076).

Attempt b: up to six levels
---------------------------

::

   cts: clkbuf_macro_bank_pair_0 BUFx5_ASAP7_75t_L on clknet_1_0__f_clk, 2 macro clock pins at 224.5 and 224.3 ps
   cts: hold misses at fast by pin: SI 46 D 117 macro 31
   cts: cell area 5799 um2 (placed 5617), hold cells 1256, hold area 96.8 um2 (1.7%)
   finish: extracted: setup slow 27.3 ps (tns 0.0), hold fast 10.7 ps (tns 0.0)

The macro pins landed at 204 to 231 ps and the tree stage's hold misses at
macro inputs fell from 240 to 31. The sign-off groups gave 93.2 mW, +32.8 ps
of setup and +3.5 ps of hold, but the clock report failed::

   FAIL  clk at slow: skew 98.7 ps, limit 80
   pass  clk at slow: insertion 314.7 ps, limit 350

Nine of the eleven groups had chosen ``clknet_1_0__f_clk``, so that net now
carried the long wires to nine macro buffers across the die. Its wire grew
from 237.3 um in release 2.0 to 627.5 um, its loads saw the clock 115 ps
after the root against 91 ps, and every register below it was clocked about
30 ps later than the other half of the tree.

Fix: a BUFx12f tap for each gated group, placed at the driver of the chosen
feed, so that the long wire to the group hangs on a net of its own and the
tree net sees one short stub (commit a2e582d). The tap is part of the feed
that the sizing loop tries, and the clock port's own net, which has no cell
to stand beside, is left out.

Attempt c: taps at the feed
---------------------------

::

   cts: clkbuf_macro_bank_pair_2 BUFx4_ASAP7_75t_L on clknet_1_0__f_clk, 2 macro clock pins at 227.5 and 226.9 ps
   cts: clkbuf_macro_u_staging_u_sram_even_u_macro BUFx4_ASAP7_75t_L on clknet_1_0__f_clk, 1 macro clock pins at 201.4 ps
   cts: legalized: setup slow 39.0 ps (tns 0.0), hold fast 11.6 ps (tns 0.0), hold slow 31.5 ps
   cts: cell area 5776 um2 (placed 5617), hold cells 1173, hold area 99.9 um2 (1.7%)
   route: repaired: setup slow 38.2 ps (tns 0.0), hold fast 10.2 ps (tns 0.0), hold slow 24.8 ps
   eco: routed: setup slow 32.1 ps (tns 0.0), hold fast 7.8 ps (tns 0.0), hold slow 24.3 ps
   pass  clk at slow: insertion 292.0 ps, limit 350
   pass  clk at slow: skew 74.7 ps, limit 80
   pass  clk at fast: skew 56.0 ps, limit 80

.. list-table:: The three attempts
   :header-rows: 1

   * - Figure
     - a
     - b
     - c
   * - macro pins at the tree stage, SS (target 226 ps)
     - 226 to 270 ps
     - 204 to 231 ps
     - 201 to 242 ps
   * - hold cells added at the tree stage
     - 2,100
     - 1,256
     - 1,173
   * - setup at SS after the tree (flow)
     - +6.0 ps
     - +10.4 ps
     - +39.0 ps
   * - insertion and skew at SS (clock report)
     - not routed
     - 314.7 ps, 98.7 ps (fail)
     - 292.0 ps, 74.7 ps
   * - power, setup, hold (sign-off groups)
     - not run
     - 93.2 mW, +32.8 ps, +3.5 ps
     - 93.3 mW, +43.7 ps, +3.0 ps

Attempt c is the layout of the release run. The staging macros stay about
50 ps ahead of the flops (201 ps at the tree stage), because no feed and
buffer size came nearer the target. That only adds hold margin at the staging
inputs (+27.9 ps at FF at sign-off) and costs setup into them (+120.9 ps).
The worst hold at sign-off, +3.0 ps at FF, is on port inputs
(``scan_in[0]``, ``reg_in_addr[0]``). The port registers are clocked 3.1 ps
later at FF than in release 2.0 (147.2 ps against 144.1 ps), and the flow's
timer read +7.8 ps after routing. The hold target is met, so no further
repair round was run for margin.

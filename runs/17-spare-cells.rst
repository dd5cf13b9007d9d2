Run 17: spare cells on the release 1.1 layout
=============================================

The spare stage adds the 83 clusters of the plan to the release 1.1 layout,
which make rebuilt and held to the DEF of run 15
(``make spare-start-check``, SHA-256 4c9a1c22...). Each attempt below is the
same plan and the same 1,162 cells, placed at the planned sites with every
start cell locked and routed with every other net held. They differ only in
the clock leaf and the chain place of the spare flops, which decided the
clock figures, equivalence and hold.

Spare placement and routing
---------------------------

The plan's sites were legal as written: legalization moved no spare and no
start cell, and the stage stops if it would. The router rebuilt 300 to 366
touched nets with the rest held out of its reach, and left no violation.
The first whole run gave, on the change itself::

   PASS  goals        10 of 10 items passed
           cells_added/min 1162 (at least 1162), cells_added/max 1162 (at most 1162)
           cells_removed 0, cells_resized 0, cells_moved 0
           nets_rerouted 361 (at most 415)
   spare check: spare share 1.90% (1162 cells, 114.96 um2 against 6046.33 um2), allowed 1.80% to 2.50%
   spare check: farthest site 18.981 um from a whole cluster, at (134.487, 65.745) um, nearest cluster 046

Attempt a: nearest free-running flop
------------------------------------

Each spare flop hung beside the nearest flop of a free-running ``clk`` leaf
and was stitched ahead of it. The whole sign-off run failed on the frozen
logic check, and the clock report on skew::

   FAIL  frozen       6 of 7 items passed
           fail logic: 52 changes: gen_slice[10].u_slice.access_q (its logic differs from spare_013_flop.QN on), ...
   FAIL  clk at slow: skew 80.9 ps, limit 80

Stitching a spare ahead of a start flop gives that flop a new scan input, and
the frozen logic check sees it. The stage now records those flops, and
``scripts/spare_frozen.py`` lists them by register name beside ``spare_*``.
A first list wrote the brackets of register names as one-character
wildcards, which the check does not take, so the names are now given as the
check prints them. With the list, logic stays among the kept items.

The skew came from the branches: only 77 leaves of ``clk`` run free of a
clock gate, and some spares stood up to 64.5 um from the nearest of their
flops. ``spare_021_flop`` arrived at 252.2 ps (the midpoint of its early and
late arrival at SS), and the other flops of its leaf were late by about as
much, against 171.3 ps at the earliest clock pin. That is about 0.3 ps for
each um of branch.

Attempt b: nearest leaf, gated or not
-------------------------------------

Hung on the leaf of the nearest flop of ``clk`` whatever its gate, the
spares stood 2.1 um from it at the median and 26.4 um at most, and skew fell
to 63.7 ps. The record run then failed on equivalence and was stopped::

   ERROR equiv        5 of 6 items passed
           error registers: 61 of 9123 registers' next states are undecided: spare_000_flop, ...

Behind a clock gate, a spare flop's next state is its own output whenever
the gate is off, and that output has no counterpart in the synthesized
netlist. On a free-running leaf the next state is the tied D, which the check
settles. Spare flops must therefore hang on free-running leaves.

Attempts c and d: free-running leaves by arrival
-------------------------------------------------

Attempt c chose the nearest free-running flop whose leaf, with 0.3 ps for
each um of every spare branch on it, stayed no later than the latest
free-running leaf of the start (233.4 ps). Branches grew to 115 um and three
spares found no leaf within the bound. Attempt d also took clock gates on
free-running leaves as places to hang beside, and stitched a spare ahead of
a flop behind such a gate. The hops from the free-running spare to the gated
flop missed hold at FF::

   spare: routed: setup slow -27.0 ps (tns -126.6), hold fast -58.5 ps (tns -782.7), hold slow -66.0 ps
   spare: routed: hold misses at fast by pin: SI 37

Attempt e: the skew limit as the bound
--------------------------------------

Attempt e keeps the sinks of attempt d, flops and clock gates on free-running
leaves, but stitches each spare ahead of the nearest flop of its own leaf
only, and bounds the foreseen arrival by the skew limit itself: 72 ps after
the earliest flop or macro clock pin (171.3 ps), which leaves 8 ps for the
estimate. The branches are 23.3 um long on average and 107.9 um at most, the
router's own timing showed no hold miss, and the clock report met every
target::

   slow   clk        8937   158.3   258.5   209.1    68.1
   pass  clk at slow: skew 68.1 ps, limit 80
   pass  hold-buffer share 5.08%, limit 10%

.. list-table::
   :header-rows: 1

   * - Attempt
     - Spare flop clock
     - Branch, mean and largest
     - clk skew at SS
     - Result
   * - a
     - nearest free-running flop
     - 16.0 um median, 64.5 um
     - 80.9 ps
     - skew over the limit, frozen logic failed
   * - b
     - nearest flop of ``clk``, gated or not
     - 2.1 um median, 26.4 um
     - 63.7 ps
     - equivalence undecided on 61 spare flops
   * - c
     - free-running, no later than the start's latest leaf
     - 27.6 um, 115.1 um
     - not run
     - three spares beyond the bound
   * - d
     - c with clock gates, stitched behind a gate
     - 12.2 um, 61.2 um
     - not run
     - hold missed by 58.5 ps on 37 scan inputs
   * - e
     - free-running, within the skew limit less 8 ps
     - 23.3 um, 107.9 um
     - 68.1 ps
     - taken to the record run

The cost of attempt e is wire: a spare flop's clock and scan links can run
100 um, and the spares on a leaf slow that leaf's own flops by up to the
margin that the bound leaves.

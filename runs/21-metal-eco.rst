Run 21: drain skip mask kept through a control reset, in metal
==============================================================

The metal stage moves pins of the release 1.2 layout, which make rebuilt and
held to the DEF of run 20 (``make metal-start-check``, SHA-256
7a8baf20...), onto seven spare cells and one tie cell, and routes only the
nets whose pins change. The attempts below each changed one decision of the patch, the
spare mapping or the routing, and were judged by the stage's timing, the
rerouted-net check and the first whole sign-off run.

Patch
-----

The release 1.3 synthesis changes the next state of the 12 ``drain_skip_q``
flops and adds ``full_reset_q``, and no other endpoint, over 4,096 random
patterns. A first search rewired only the nets that enter all 12 cones from
outside, and one rewire of 756 served: the pins of ``ctl_reset`` in the two
enable cells take c, and the 12 data cells' pins of the write term
``_24663_`` take that term and !c. ``_24663_`` has 31 loads and is wired
on M1 to M7 in release 1.2, so every signal layer would have changed.

The search now tries nets that reach two or more cones, the nets wired on
the lowest layers first. On M1 to M3 the one net there served no rewire, and
on M1 to M4, of 32,767 rewires of five nets, two were proved. The patch
takes the one with a tie cell in place of a gate (the plan, section Release
1.3 change): the write strobes and the 1.1 patch's inverted enables take !c, and
one pin of each enable's ``ctl_reset`` pair is tied low. 16 pins move, every
touched net is wired on M1 to M4, and V4 to M9 can be held.

Spare mapping and timing
------------------------

The first mapping put the gate of strobe 1 and !c in cluster 000, 25.4 um
from the enable cell that it drives, and put !c into its own cluster far
from its tap. The stage's timer, with extracted wires at SS, missed the new
``clk`` to ``clk_ctl`` path::

   u_clocks.u_ctl_sync.second_q  ->  u_axi.drain_skip_q[9]/D
     _41709_ 97.5, rebuffer1590 91.9, _41711_ 76.2, spare_035_and 82.1,
     spare_000_and 72.1, eco_cell_131 105.3, eco_cell_132 56.1,
     spare_043_and 51.0, eco_cell_134 80.0 ps
     slack -0.74 ps

An ``AO21`` whose ``B`` stays on the tie net is an AND gate, so each cluster
offers two. With it, that gate came from cluster 050, 3.2 um from its load,
and !c took an ``AND2x2`` placed between its loads and its tap. The same
path then had +35.6 ps with the router free to use M5 to M7, and +19.2 ps
with the touched nets on M2 to M4 as they are now. No hold path of the
change is near its limit: the shortest, from the spare flop through !c and an
inverted-enable gate, has +89.3 ps at FF in the stage's timer.

No branch of ``full_reset`` with the true polarity is wired below M5
(``net1590``, ``net1592`` and ``net4354`` reach M6), so an inverter on the
branch ``_24263_`` (M1 to M3) gives the spare flop its data. A first version
fed the flop from ``_24263_`` directly and inverted its output, so that the
flop held the complement of ``full_reset_q``.

Routing
-------

With every other net under ``dont_touch``, the global routes of the touched
nets bounded to M2 to M4 and the router's top layer left at M7, the router
still put wire of three to five touched nets on M5 to M7, and moved an
untouched net each time (``_24663_``, and in another try ``net3792``) to
make way::

   metal nets: FAIL _12740_ has wiring on held layers M5 V4
   metal nets: FAIL metal_skip_clear_n has wiring on held layers M5 M6 M7 V4 V5 V6
   metal nets: FAIL nets _24663_ changed but was not touched

Routing blockages on M5 to M7 over the change left 2,750 violations. The
stage now holds every other net as a special net and lowers the router's top
layer to M4 while it routes the 17 touched nets, then makes them regular
again and runs the router's check over the whole layout with the design's
layers::

   metal: 38642 nets held as special nets while routing
   metal: the routing check of the whole layout found no violation
   metal nets: 17 nets differ from the start: _12740_ _12807_ _12819_ _24263_ eco_net_36 ...
   metal nets: passed

Equivalence
-----------

The equivalence checker ended undecided (exit 2), with no relation found
between the registers, on the final netlist against the release 1.3 RTL, with the stages
of the release 1.3 or 1.1 synthesis as hints, with the used spare flop named
after its register, and with the resets named. The release 1.3 RTL against
its own synthesis is EQUIVALENT, and that synthesis against the final
netlist is EQUIVALENT once the used spare flop carries the name of the
register that it holds in the checker's copy (undecided without the name).
``make metal-eqcheck`` runs both steps. Against the release 1.2 RTL the run
ends undecided, because the 83 spare flops have no partner there. Against
the release 1.2 final netlist, register by register, it is NOT-EQUIVALENT
at exactly 13 of 39,317 points: the 12 ``drain_skip_q`` flops and
``spare_035_flop`` (``make metal-eqcheck-1.2``).

First whole sign-off run
------------------------

The first run of ``signoff/gctx-metal.toml`` (commit dc43e43's files, the
stage of commit a2d4aa5) passed every check but two::

   PASS  goals        9 of 9 items passed
           cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 17
   FAIL  frozen       17 of 18 items passed
           fail listed: 6 frozen.except names that match no change: spare_035_and, spare_035_inv_c, ...
           note: logic: frozen.except allows 13 changes
   PASS  faults       2 of 2 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for gctx-metal

Base layers, placement, pins, pin order, outline, clock tree, logic and
every held layer from V4 to M9 passed. The logic check judges registers, so
the exception list now names the 12 mask flops and the used spare flop only.
Setup was +26.3 ps at SS and hold +5.0 ps at FF, as in release 1.2, and both
planted faults on the new clear term failed the bench. The record run that
followed, on the files of commit af093d0 with the same layout (DEF SHA-256
cc891b97...), gave SIGNOFF PASS gctx-metal with 30 checks and wrote the
release 1.3 rows of ``runs/signoff.csv``. On that layout the own checks
passed: 17 nets differ from release 1.2, all of them touched, none on a
held layer; the grid and abstract equal release 1.2's; the changed masks are
M2, V1, V2, M3, V3 and M4; eqcheck proved the RTL equal to its synthesis and
the synthesis equal to the final netlist; and against release 1.2 exactly
the 13 planned points differ.

==========================  ===========  ===========
Figure                      Release 1.2  Run 21
==========================  ===========  ===========
setup at SS                 +26.3 ps     +26.3 ps
hold at FF                  +5.0 ps      +5.0 ps
clear path at SS (stage)    none         +19.2 ps
cells added or moved        1,162 added  0
nets rerouted               369          17
held layers                 none         V4 to M9
==========================  ===========  ===========

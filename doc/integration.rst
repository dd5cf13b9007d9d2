Garcinia-CTX integration notes
==============================

Garcinia-CTX (``gctx``) keeps a shadow copy of the context registers that the
command processor writes to its graphics engine. When the engine is preempted,
the block drains the twelve downstream stages and saves the dirty registers to
memory through its memory client, and a restore reads them back and replays
them downstream. The chip carries four copies, one beside each graphics
engine. Every copy is the same hard block with the same views, and has its own
clock, resets, register intake, replay port, memory client port, twelve drain
pairs and AXI4-Lite slave. The ports and protocols are given in the
Garcinia-CTX interface specification. The figures below are those of run 11,
the signed-off layout of release 1.0 on the 2:1 die, unless a row names
another run. Runs 09 to 11 built the same layout, and their figures are
equal. The sections on releases 1.1 to 1.3 give what those releases
change, the section on release 2.0 what the 1.2 GHz grade changes, and
those on releases 2.1 to 2.3 what its revisions change.


Release 1.1
-----------

Release 1.1 adds the drain skip mask, ``DRAIN_SKIP`` at 0x02C, with which
software names the downstream stages that a drain passes over, such as
stages whose power is gated and whose acknowledge is clamped. It resets to 0,
and at 0 the block behaves as release 1.0, so software that never writes it
needs no change. The interface specification gives the register and its
rules. Release 1.1 was built as a functional ECO on the release 1.0 layout,
so the block's outline, pins and supplies are those of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View or figure
     - Release 1.1
   * - outline, pins, pin order, LEF
     - unchanged: ``gctx.lef`` equals release 1.0's line for line
   * - power grid and supply pins
     - unchanged: every supply wire of the DEF equals release 1.0's
   * - register map
     - ``DRAIN_SKIP`` added at 0x02C, which release 1.0 answers with
       SLVERR. Every other register is unchanged.
   * - ``gctx.v``
     - renewed: 559 cells added and 166 removed, no start cell resized
       or moved
   * - ``gctx_slow.lib``, ``gctx_fast.lib``, ``gctx_*.spef``
     - renewed from the ECO layout, 38,240 routed nets
   * - ``gctx_func.sdc``, ``gctx_shift.sdc``
     - written again from the ECO layout, from unchanged constraints
   * - scan chains
     - 35 new flops stitched into the chains beside flops of their own
       clock leaf: 562 to 581 flops a chain, given in
       ``gctx_scan_chains.txt``
   * - clock tree
     - unchanged cells and places. The new flops hang on existing leaves
       (insertion 253.6 ps on ``clk`` and 235.3 ps on ``clk_ctl`` at SS, skew 62.1 ps at SS and 46.0 ps at FF, port registers of the intake, replay and memory at a mean of 209.8 ps at SS and 127.3 ps at FF, hold buffers 5.17% of the cell area).
   * - ``gctx.gds``
     - renewed, with the same macros and grid
   * - slack
     - +24.2 ps setup at SS and +9.4 ps hold at FF in ``func`` by the sign-off command, estimates as for release 1.0

All release 1.1 figures come from run 15, its release run, and the views
from ``make skip-handoff`` on the same layout, in ``build/handoff-1.1/``.


Release 1.2
-----------

Release 1.2 has the function of release 1.1 and adds 83 clusters of spare
cells, so that a fault found after the base layers are made can be fixed in
metal alone. The spares were added by a base-layer ECO on the release 1.1
layout that moved no cell and routed only the nets that the spares touch,
so the outline, pins, supplies and abstract are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View or figure
     - Release 1.2
   * - outline, pins, pin order, LEF
     - unchanged: ``gctx.lef`` equals release 1.1's line for line
   * - power grid and supply pins
     - unchanged: every supply wire of the DEF equals release 1.1's
   * - register map and function
     - unchanged from release 1.1
   * - ``gctx.v``
     - renewed: 1,162 spare cells added, none removed, resized or moved
   * - scan chains
     - the 83 spare flops are stitched into the chains, each ahead of a flop
       of its own clock leaf: 563 to 592 flops a chain, given in
       ``gctx_scan_chains.txt``
   * - clock tree
     - unchanged cells and places. The spare flops hang on existing
       free-running leaves (insertion 258.5 ps on ``clk`` and 235.5 ps on
       ``clk_ctl`` at SS, skew 68.1 ps at SS and 46.0 ps at FF, port
       registers of the intake, replay and memory at a mean of 210.1 ps at
       SS and 127.5 ps at FF, hold buffers 5.08% of the cell area).
   * - ``gctx_slow.lib``, ``gctx_fast.lib``, ``gctx_*.spef``
     - renewed from the spare layout
   * - ``gctx.gds``
     - renewed, with the same macros and grid
   * - slack
     - +26.3 ps setup at SS and +5.0 ps hold at FF in ``func`` by the
       sign-off command, estimates as for release 1.0
   * - ``gctx_spare_cells.csv``
     - new: every spare with its cluster, cell, place, orientation and the
       nets on its pins

All release 1.2 figures come from run 20, its release run, and the views
from ``make spare-handoff`` on the same layout, in ``build/handoff-1.2/``.

Each cluster holds one each of ``INVx2``, ``BUFx2``, ``BUFx3``, ``NAND2x1``,
``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``, ``AND2x2``, ``OR2x2``,
``SDFHx1`` and ``TIELOx1``, and two ``INVx1``, all RVT. So the block holds 166
``INVx1`` and 83 of every other kind. 16 clusters stand in the bank-pair
channels, two in each, and 67 over the rest of the core, so that every
standard-cell site has a whole cluster within 20 um (18.98 um at most,
Manhattan, from the site's centre to the farthest cell of the cluster). The
plan's section on the release 1.2 change gives the derivation, and
``build/spare/layout.png`` of ``make spare-pictures`` marks the clusters.

The spares are named ``spare_<cluster>_<role>``. Every logic input and the
flop's D is tied low through the cluster's tie cell on the net
``spare_<cluster>_lo``, and the outputs are open. Every spare flop is
clocked from a free-running leaf of ``clk``, with no clock gate between it
and the port, and is stitched into a scan chain ahead of a flop of the same
leaf, with ``SE`` on that flop's ``scan_en`` net. To use a spare in a
metal-only change:

#. Find the nearest cluster of the right kind in ``gctx_spare_cells.csv``.
#. Take each input that the fix needs off ``spare_<cluster>_lo`` and onto its
   new net, and connect the output. Leave every unused input tied.
#. For a flop, take D off the tie. Its clock, scan enable and scan links
   stay, so it is scanned and timed as it stands. Its clock runs in every
   cycle, so a fix that needs an enable builds it from the cluster's gates.
#. Route the changed nets on M1 to M7 with every other net held, and check
   the result with ``[frozen]`` keeping ``base_layers``, so that the sign-off
   command shows the base layers unchanged.


Release 1.3
-----------

Release 1.3 keeps ``DRAIN_SKIP`` through a reset of the control domain alone
and clears it only when both resets are asserted together, so a stage that
software has gated stays unjudged through ``ctl_rst_n`` alone and no longer
sets ``ERROR.DRAIN_PROTOCOL`` after it. Software that writes the mask after
every reset needs no change. Read ``DRAIN_SKIP`` back after ``ctl_rst_n``,
because a write in flight at the reset can take effect without a response.
The interface specification gives the rules. Release 1.3 is a metal-only
change on the release 1.2 layout: it uses seven spare cells and the tie
cell of one cluster, and changes the masks of M2, M3, M4 and the vias V1 to
V3 only.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View or figure
     - Release 1.3
   * - base layers (wells, fins, gates, active, implants, local interconnect,
       V0) and M1
     - unchanged: every shape of the GDS equals release 1.2's
   * - masks
     - changed: M2, V1, V2, M3, V3 and M4, listed in
       ``gctx_changed_masks.csv``. V4 to M9 are unchanged.
   * - outline, pins, pin order, LEF
     - unchanged: ``gctx.lef`` equals release 1.2's line for line
   * - power grid and supply pins
     - unchanged: every supply wire of the DEF equals release 1.2's
   * - register map
     - unchanged, ``DRAIN_SKIP`` with the release 1.3 reset rule
   * - ``gctx.v``
     - renewed: no cell added, removed, resized or moved. 16 pins of 14
       cells moved, seven spare cells connected, 17 nets changed (6 of
       them new)
   * - scan chains
     - unchanged: the used spare flop keeps its scan links, and
       ``gctx_scan_chains.txt`` equals release 1.2's
   * - clock tree
     - unchanged, with the figures of release 1.2
   * - ``gctx_slow.lib``, ``gctx_fast.lib``
     - renewed from the release 1.3 layout with the same pins, arcs and
       tables. The largest change is in the clock-to-output of
       ``axi_rdata[1]``, 2.85 ps later at SS and 1.25 ps at FF, from the
       coupling of the new wires near its output net. Time the top again
       with the new models.
   * - ``gctx_*.spef``
     - renewed from the release 1.3 layout
   * - ``gctx_func.sdc``, ``gctx_shift.sdc``
     - unchanged
   * - slack
     - +26.3 ps setup at SS and +5.0 ps hold at FF in ``func`` by the
       sign-off command, as in release 1.2, estimates as for release 1.0
   * - ``gctx_spare_cells.csv``
     - a column ``used`` marks the seven spares that release 1.3 uses

The new clear path runs from ``clk`` flops to the ``clk_ctl`` flops of the
mask within one ``clk`` period. It stays inside the block, so the port
budgets are unchanged. The used spares are ``spare_035_flop``,
``spare_035_inv_c``, ``spare_035_and``, ``spare_050_and``,
``spare_050_ao``, ``spare_079_and``, ``spare_043_and`` and the tie cell
``spare_050_tie``, whose net now also holds one input of each of two
enable cells low. Clusters 035, 043, 050 and 079 therefore have fewer free
cells of those kinds for a later fix. The plan's section on the release 1.3
change lists each spare's function and nets.

All release 1.3 figures come from run 22, its release run, and the views
from ``make metal-handoff`` on the same layout, in ``build/handoff-1.3/``.


Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is a faster grade of the block. It has the release 1.3
function cycle for cycle at the ports and runs ``clk`` at 833 ps (1.2 GHz)
and ``clk_ctl`` at 1,666 ps. It drops into the slot of the 1.06 GHz grade:
the outline, the pins and their order, the supply pins and the power grid are
those of releases 1.0 to 1.3, so a floorplan of the chip takes either grade
without a change. The layout inside is built anew, so the timing model, the
port-register arrival and the power differ.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View or figure
     - Release 2.0 against release 1.3
   * - outline, pins, pin order, LEF
     - unchanged: ``gctx.lef`` equals release 1.3's line for line, and the
       pin blocks are held to release 1.3's by a recorded digest
   * - power grid and supply pins
     - unchanged: every supply wire of the DEF equals release 1.3's
   * - register map and function
     - release 1.3's
   * - clocks
     - ``clk`` 833 ps, ``clk_ctl`` 1,666 ps, the same divider and
       ``ctl_phase``. Time the AXI4-Lite master's paths as two-cycle paths
       of the 833 ps ``clk``.
   * - port budgets
     - the same external delays: 380 ps intake and replay, 470 ps memory,
       510 ps drain pairs, 850 ps AXI4-Lite of its 1,666 ps, from the mean
       register arrival
   * - port-register arrival
     - mean 239.5 ps at SS (range 24.7 ps) and 144.1 ps at FF for the
       intake, replay and memory registers together, against 210.1 ps and
       127.5 ps. Balance the command processor and the memory client to
       these figures.
   * - ``gctx_slow.lib``, ``gctx_fast.lib``
     - renewed, with the same pins, arcs and 5,196 tables. The clock reaches
       the registers 26.6 ps later at SS (250.3 ps on the model's clock
       tree path) and 11.5 ps later at FF, so clock-to-output is 33 ps later
       at SS on average (17 ps at FF), up to 491.0 ps at SS on
       ``axi_rdata[5]``. Setup at the inputs is 20 ps earlier on average,
       and hold at the inputs is 17 ps later on average at FF, up to 113.5
       ps on ``drain_ack[2]``. Time the top with the new models.
   * - power
     - 147.9 mW at SS in the workload run at 833 ps, against 131.0 mW, of
       which 141.8 mW are the macros (estimates, as for release 1.0)
   * - static IR drop
     - 1.92% on VSS and 1.75% on VDD at SS, with the macro powers scaled
       to 1.2 GHz
   * - spare cells
     - 83 clusters of the release 1.2 kinds, 1,162 cells, placed with the
       design before the clock tree. Their places and names differ from
       release 1.3's, so ``gctx_spare_cells.csv`` of release 2.0 serves
       a metal-only change of this grade only.
   * - scan chains
     - 16 chains of 565 to 580 flops, each ordered leaf by leaf of the
       clock tree, listed in ``gctx_scan_chains.txt``
   * - ``gctx_func.sdc``
     - at 833 ps. ``gctx_shift.sdc`` is unchanged at 10 ns.

All release 2.0 figures come from run 27, its release run, and the views from
``make fast-handoff``, in ``build/handoff-2.0/``.


Release 2.1, gated macro clocks on the 1.2 GHz grade
----------------------------------------------------

Release 2.1 is a lower-power revision of the 1.2 GHz grade. Each of the 21
macro clock pins is driven through a clock gate of its own, so that a macro
sees a clock edge only in a cycle in which it can be enabled. The function,
the clocks and the port budgets are release 2.0's, and the slot is the same:
the outline, the pins and their order, the supply pins and the power grid
are unchanged, so a floorplan of the chip takes any release of either grade
without a change. The layout inside is built anew, so the timing model, the
port-register arrival and the power differ from release 2.0's.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View or figure
     - Release 2.1 against release 2.0
   * - outline, pins, pin order, LEF
     - unchanged: ``gctx.lef`` equals release 2.0's line for line, and the
       pin blocks are held to release 1.3's by the recorded digest
   * - power grid and supply pins
     - unchanged: every supply wire of the DEF equals release 1.3's
   * - register map, function and clocks
     - release 2.0's: the release 1.3 function cycle for cycle at the ports,
       ``clk`` at 833 ps and ``clk_ctl`` at 1,666 ps
   * - port budgets
     - release 2.0's external delays, from the mean register arrival
   * - port-register arrival
     - mean 246.0 ps at SS (range 22.0 ps) and 147.2 ps at FF for the
       intake, replay and memory registers together, against 239.5 ps and
       144.1 ps. Balance the command processor and the memory client to
       these figures.
   * - ``gctx_slow.lib``, ``gctx_fast.lib``
     - renewed, with the same pins, arcs and 5,196 tables as release 2.0's;
       the values and, in 658 tables at SS and 726 at FF, the index axes
       differ. Time the top with the new models.
   * - power
     - 93.3 mW at SS in the workload run at 833 ps, against 147.9 mW, of
       which 87.2 mW are the macros (estimates, as for release 1.0) and
       13.2 mW their clock pins. A macro now draws its clock energy only in
       the cycles in which its gate is open.
   * - static IR drop
     - 1.50% on VDD and 1.42% on VSS at SS, with the macro powers scaled
       to 1.2 GHz
   * - spare cells
     - 84 clusters of the release 1.2 kinds, 1,176 cells, placed before the
       clock tree as in release 2.0. Their places and names differ from
       release 2.0's, so ``gctx_spare_cells.csv`` of release 2.1 serves a
       metal-only change of this release only.
   * - scan chains
     - 16 chains of 565 to 581 flops, ordered leaf by leaf of the clock
       tree, listed in ``gctx_scan_chains.txt``. In ``shift`` every macro
       clock gate is open, since its test enable is ``scan_en``.
   * - ``gctx_func.sdc``, ``gctx_shift.sdc``
     - unchanged from release 2.0

All release 2.1 figures come from run 33, its release run, and the views from
``make gated-handoff``, in ``build/handoff-2.1/``.


Release 2.2, port faults mended
-------------------------------

Release 2.2 is release 2.1 with five faults at its ports mended and
``scan_en`` timed in ``shift``. Releases 1.0 to 2.1 carry all five faults
(design review rows P1 to P5), and none of them times ``scan_en`` in
sign-off (row P6). Take release 2.2 where any of these matters to the chip:

- a restore can hang, and a save can leave out an intake write, when the
  command processor writes in the cycle in which the block takes the
  command,
- a clear can leave ``STATUS.DIRTY`` set over an empty bitmap, after which
  every page map write is refused,
- ``axi_bvalid`` or ``axi_rvalid`` can be high at the edge at which the
  AXI4-Lite readies fall for ``ctl_rst_n``, and stay high until the port
  leaves reset,
- a command or a page map write that meets ``rst_n`` can be reported both as
  taken and as refused, or answered SLVERR although the map was written.

The slot is release 2.1's, so a floorplan of the chip takes it without a
change. The layout inside is built anew.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View or figure
     - Release 2.2 against release 2.1
   * - outline, pins, pin order, LEF
     - unchanged: the pin blocks are held to release 1.3's by the recorded
       digest
   * - power grid and supply pins
     - unchanged: every supply wire of the DEF equals release 1.3's
   * - function at the ports
     - release 2.1's, except where the mends change it: ``reg_in_ready``
       falls at the edge at which the block takes a command that starts
       without a drain, one edge earlier, and at the second edge after the
       drain's last acknowledge counts, one edge earlier, no AXI4-Lite
       response is shown in a control reset, and a request that meets
       ``rst_n`` is answered once, while the main domain is in reset. The
       interface specification gives each rule.
   * - port budgets, clocks
     - release 2.1's
   * - port-register arrival
     - mean 235.7 ps at SS (range 28.0 ps) and 146.7 ps at FF for the
       intake, replay and memory registers together, against 246.0 ps and
       147.2 ps. Balance the command processor and the memory client to
       these figures.
   * - ``gctx_slow.lib``, ``gctx_fast.lib``
     - renewed, with the same pins and arcs. Time the top with the new
       models.
   * - power
     - 93.3 mW at SS in the workload run at 833 ps, as release 2.1
   * - static IR drop
     - 1.50% on VDD at SS, with the macro powers scaled to 1.2 GHz
   * - spare cells
     - 84 clusters of the release 1.2 kinds, 1,176 cells, placed before the
       clock tree. Their places differ from release 2.1's, so
       ``gctx_spare_cells.csv`` of release 2.2 serves a metal-only change of
       this release only.
   * - ``gctx_shift.sdc``
     - ``scan_en`` is no longer held at 1. It is timed as an input with the
       40% port budget of ``shift``, to every scan flop's select pin and
       every clock gate's test enable, and ``scan_en`` now enters through a
       port buffer. The block takes up to 6 ns of the 10 ns shift period,
       so ``scan_en`` must arrive within 4 ns of the shift clock edge.
   * - ``gctx_func.sdc``
     - unchanged from release 2.1

All release 2.2 figures come from run 37, its release run, and the views from
``make fixed-handoff``, in ``build/handoff-2.2/``.


Release 2.3, restore end mended
-------------------------------

Release 2.3 is release 2.2 with the end of a restore mended. In releases 1.0
to 2.2 a page map access whose turn holds the record's last register, while
the replay port is empty, ends the restore early: the drain requests fall
before that register's replay transfer, by up to the time that
``replay_ready`` stays low, and the intake opens before it (design review
row P7). Take release 2.3 where software can access the page map while a
restore runs.

The slot is release 2.2's, so a floorplan of the chip takes it without a
change. The layout inside is built anew.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View or figure
     - Release 2.3 against release 2.2
   * - outline, pins, pin order, LEF
     - unchanged: the pin blocks are held to release 1.3's by the recorded
       digest
   * - power grid and supply pins
     - unchanged: every supply wire of the DEF equals release 1.0's
   * - function at the ports
     - release 2.2's, except that a restore ends after its last replay
       transfer whatever the cycle of a page map access, as the interface
       specification gives it
   * - port budgets, clocks, ``gctx_func.sdc``, ``gctx_shift.sdc``
     - release 2.2's
   * - port-register arrival
     - mean 239.1 ps at SS (range 25.3 ps) and 147.7 ps at FF for the
       intake, replay and memory registers together, against 235.7 ps and
       146.7 ps. Balance the command processor and the memory client to
       these figures.
   * - ``gctx_slow.lib``, ``gctx_fast.lib``
     - renewed, with the same pins and arcs. Time the top with the new
       models.
   * - power
     - 93.3 mW at SS in the workload run at 833 ps, as release 2.2
   * - static IR drop
     - 1.89% on VSS and 1.54% on VDD at SS, with the macro powers scaled to
       1.2 GHz
   * - spare cells
     - 84 clusters of the release 1.2 kinds, 1,176 cells, placed before the
       clock tree. Their places differ from release 2.2's, so
       ``gctx_spare_cells.csv`` of release 2.3 serves a metal-only change of
       this release only.

All release 2.3 figures come from run 40, its release run, whose layout is
byte for byte run 39's, and the views from
``make ordered-handoff``, in ``build/handoff-2.3/``.


Outline and placement
---------------------

The block is a rectangle of 245.16 x 122.58 um (30,051.7 um2), twice as wide
as tall. The core is 236.52 x 118.26 um and lies 4.32 um from the west and
east edges and 2.16 um from the south and north edges, so its lower-left
corner is at (4.32, 2.16) um in the block's coordinates. The LEF gives the
outline as ``SIZE 245.16 BY 122.58`` with the origin at the lower-left corner.

You can place each copy at R0 or mirrored about its vertical axis (MY), as the
chip's floorplan needs. MY swaps the west and east pin edges, so the intake
and replay pins face east and the drain pins west. A pin or strap at x moves
to 245.16 - x, which reverses the order of the north and south pins given
below and puts each VSS strap east of its VDD strap. Layers and the places
along the west and east edges do not change. Other orientations would turn
the macros out of R0 and MY, in which the block was built and checked, and
are not supported. The LEF declares ``SYMMETRY X Y``, so a tool that takes
the symmetry to limit orientations accepts MY.

The LEF obstructs every layer from M1 to M9 over the whole outline. No chip
wire can cross the block, and the supplies connect only at the M9 pin shapes.


Pins
----

The block has 865 signal pins and the two supply pins. Every signal pin sits
on the die edge, on M4 (0.084 x 0.024 um) or M6 (0.070 x 0.032 um) on the west
and east edges and on M5 (0.024 x 0.084 um) or M7 (0.032 x 0.070 um) on the
north and south edges. Places are measured in R0 from the block's lower-left
corner, along the edge.

.. list-table::
   :header-rows: 1
   :widths: 8 22 7 14 33 16

   * - Edge
     - Interface
     - Pins
     - Layers
     - Order
     - Span (um)
   * - west
     - register intake, replay
     - 100
     - M4 (55), M6 (45)
     - From the north, the 50 intake pins, then the 50 replay pins.
     - y 72.21 to 61.33 (intake), 59.02 to 40.72 (replay)
   * - east
     - drain pairs
     - 24
     - M6
     - From the north, ``drain_req[0]``, ``drain_ack[0]``, ``drain_req[1]``
       and so on to ``drain_ack[11]``, at a pitch of 0.128 um.
     - y 71.70 to 68.75
   * - north
     - AXI4-Lite, clock, resets, ``ctl_phase``, scan
     - 143
     - M5 (83), M7 (60)
     - From the west, as in the table below.
     - x 4.19 to 240.91
   * - south
     - memory client
     - 598
     - M5 (345), M7 (253)
     - From the west, addresses, then handshakes and write data, then read
       data mixed with write data, as in the table below.
     - x 21.26 to 180.88

.. list-table:: North edge, from the west
   :header-rows: 1
   :widths: 22 10 68

   * - x (um)
     - Pins
     - Contents
   * - 4.19 to 4.28
     - 3
     - ``axi_awaddr[1]``, ``axi_awaddr[0]``, ``axi_araddr[1]``, address bits
       that the block does not read
   * - 13.12 to 13.40
     - 4
     - ``scan_in[0]``, ``rst_n``, ``ctl_rst_n``, ``scan_out[0]``
   * - 13.46 to 18.97
     - 102
     - the other AXI4-Lite pins
   * - 19.07
     - 1
     - ``ctl_phase``
   * - 32.32 to 216.85
     - 32
     - ``scan_in[i]`` and ``scan_out[i]`` for i = 1 to 15 in index order,
       with ``scan_en`` at 34.91 and ``clk`` at 120.64, between
       ``scan_out[7]`` and ``scan_in[8]``
   * - 240.91
     - 1
     - ``axi_araddr[0]``, not read

.. list-table:: South edge, from the west
   :header-rows: 1
   :widths: 22 10 68

   * - x (um)
     - Pins
     - Contents
   * - 21.26 to 35.47
     - 80
     - ``mem_rd_addr`` and ``mem_wr_addr``, interleaved
   * - 43.36 to 82.14
     - 155
     - 148 bits of ``mem_wr_data``, one of ``mem_rsp_data``, and the
       handshakes ``mem_rsp_ready`` (44.32), ``mem_rsp_valid`` (46.22),
       ``mem_rd_valid`` (54.68), ``mem_wr_ready`` (54.97), ``mem_wr_valid``
       (55.07) and ``mem_rd_ready`` (55.16)
   * - 115.45 to 128.80
     - 181
     - 123 bits of ``mem_rsp_data`` and 58 of ``mem_wr_data``
   * - 164.24 to 180.88
     - 182
     - 132 bits of ``mem_rsp_data`` and 50 of ``mem_wr_data``

Within a bus the bits follow the port registers behind them, not their index,
so take each pin from the LEF. The places were recorded from the signed-off
layout of run 08 (die 240.84 x 122.58 um) as offsets from the core's
lower-left corner, and have been kept since in ``flow/pin_places.txt``, one
line a pin with its edge, layer, offset, width and height, in order from the
north or the west. Because the west margin has since grown by 2.16 um, the
north and south pins lie 2.16 um further east in the die than in run 08, and
the west and east pins keep their heights. The LEF of the hand-off is the
authority. It matches the table for every pin except the 313 M7 pins, which
lie 0.016 um east of their recorded offsets.


Power
-----

VDD and VSS are pins on M9, 22 vertical straps each, 1.6 um wide at a pitch of
10.8 um, from y = 2.151 to 120.429 um. The VDD straps are centred at
x = 8.42 + 10.8k um and the VSS straps at x = 5.82 + 10.8k um (k = 0 to 21),
so in R0 each VSS strap stands 2.6 um west of its VDD strap. Inside the block,
11 VDD and 11 VSS straps on M8, horizontal, 1.6 um wide at a pitch of 10.8 um,
form a mesh with the M9 straps.

Connect the chip grid to all 44 strap pins. The drop below was computed by the
sign-off command with ideal supplies at every M9 pin shape, so a strap that
you leave unfed raises it.

.. list-table:: Static IR drop at SS, 0.63 V, in the workload test (run 11)
   :header-rows: 1
   :widths: 14 30 26 30

   * - Rail
     - Drop
     - Worst place
     - Block's share
   * - VDD
     - 1.55% (9.76 mV)
     - page map macro
     - 3% (18.9 mV)
   * - VSS
     - 1.56% (9.81 mV)
     - bitmap macro
     - 3% (18.9 mV)

The drop limit is shared between the levels, because their drops add. The
block's share is 3% per rail from its M9 pins down, and the chip grid's drop
up to those pins comes on top. Keep the chip's own share within its total
limit less the block's 3%.

.. list-table:: Power at SS in the workload test (run 11)
   :header-rows: 1
   :widths: 50 25 25

   * - Part
     - Power (mW)
     - Current at 0.63 V (mA)
   * - standard cells
     - 5.2
     - 8.3
   * - 20 SRAM macros, estimate
     - 125.5
     - 199.2
   * - total
     - 130.7
     - 207.5

The macro figure is an estimate, because the macros have typical-only views.
It is also pessimistic. The sign-off command adds the specification's macro
powers (63.0 mW in all) to the power that the macros' own views give (62.5
mW), so each macro counts about twice, in the power and in the IR drop above.
The activity comes from a simulation without cell delays, so glitch power is
left out.


Clocks
------

``clk`` runs at 943 ps (1.06 GHz) and is the only clock that you provide. It
enters near the centre of the north edge, at x = 120.64 um, 1.94 um west of
the centre line (124.52 um when mirrored). Inside, the clock gate
``u_clocks.u_ctl_gate`` passes every second ``clk`` pulse to make ``clk_ctl``
(1,886 ps, with the high time of ``clk``), which clocks the AXI4-Lite slave
and the control registers.

The AXI4-Lite master must sample and drive the AXI4-Lite ports at ``clk_ctl``
rising edges. The block marks them with ``ctl_phase``, a flop output that is
high in the ``clk`` cycle that ends on a ``clk_ctl`` rising edge. Run the
master on ``clk`` with ``ctl_phase`` as its clock enable, so that its flops
update at the end of each ``clk`` cycle in which ``ctl_phase`` is high, and
time its paths to and from the block as two-cycle paths of ``clk`` (setup 2,
hold 1). While both resets are asserted, ``clk_ctl`` passes every ``clk``
edge and ``ctl_phase`` stays high. Division starts when the first reset is
released, and a reset of one domain alone keeps the phase. Copies released at
different times can run on opposite phases, so each master must use its own
copy's ``ctl_phase``.

The clock report of the hand-off gives the tree below. Arrivals count from the
``clk`` pin and include the 5% OCV derate. Mean and skew take the midpoint of
the early and late arrival at each pin.

.. list-table:: Clock tree (run 11)
   :header-rows: 1
   :widths: 14 10 10 18 16 16 16

   * - Clock
     - Corner
     - Sinks
     - Insertion (ps)
     - Earliest (ps)
     - Mean (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 8,831
     - 253.5
     - 157.7
     - 208.0
     - 62.0
   * - ``clk``
     - FF
     - 8,831
     - 160.9
     - 95.1
     - 126.6
     - 46.1
   * - ``clk_ctl``
     - SS
     - 195
     - 232.9
     - 192.4
     - 213.2
     - 4.6
   * - ``clk_ctl``
     - FF
     - 195
     - 144.5
     - 120.7
     - 132.7
     - 3.0

The limits are 350 ps of insertion on ``clk``, 420 ps on ``clk_ctl`` and 80 ps
of skew, also over both clocks together (62.0 ps at SS and 46.1 ps at FF).

.. list-table:: Clock arrival at the port registers (run 11)
   :header-rows: 1
   :widths: 26 12 10 13 13 13 13

   * - Interface
     - Clock
     - Registers
     - Mean SS (ps)
     - Range SS (ps)
     - Mean FF (ps)
     - Range FF (ps)
   * - register intake
     - ``clk``
     - 50
     - 200.1
     - 17.6
     - 121.6
     - 13.3
   * - replay
     - ``clk``
     - 52
     - 201.9
     - 9.4
     - 125.6
     - 2.3
   * - memory client
     - ``clk``
     - 590
     - 211.1
     - 19.9
     - 127.8
     - 11.9
   * - drain pairs
     - ``clk``
     - 24
     - 204.1
     - 1.7
     - 119.1
     - 0.7
   * - AXI4-Lite
     - ``clk_ctl``
     - 104
     - 213.5
     - 2.2
     - 132.6
     - 2.6
   * - intake, replay and memory together
     - ``clk``
     - 692
     - 209.6
     - 22.7
     - 127.2
     - 13.7

Balance the clock of the command processor's and the memory client's
registers on these ports to 209.6 ps after the block's ``clk`` pin at SS and
127.2 ps at FF, the mean arrival at the block's intake, replay and memory port
registers, so that the budgets below hold on both sides. Time the drain stages
and the AXI4-Lite master in the same way against their own rows, and take any
skew between their flops and the block out of the outside budget.


Port budgets
------------

Every functional port is registered beside its pin, and no path crosses the
block. Each budget counts from the mean clock arrival at the block's
registers.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 28 22 12 20 18

   * - Interface
     - Ports
     - Clock
     - Outside, input and output delay (ps)
     - Inside the block (ps)
   * - register intake, replay
     - ``reg_in_*``, ``replay_*``
     - ``clk``
     - 380
     - 535
   * - memory client
     - ``mem_*``
     - ``clk``
     - 470
     - 445
   * - drain pairs
     - ``drain_req``, ``drain_ack``
     - ``clk``
     - 510
     - 405
   * - AXI4-Lite
     - ``axi_*``
     - ``clk_ctl``
     - 850
     - 1,008
   * - phase, resets and scan, in ``func``
     - ``ctl_phase``, ``rst_n``, ``ctl_rst_n``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - ``clk``
     - 471.5 (50%)
     - 443.5
   * - every port, in ``shift``
     - all
     - both at 10 ns
     - 4,000 (40%)
     - 5,972

The inside figure is the period less the outside figure and the 28 ps of setup
uncertainty. Minimum input and output delays are 0 with 8 ps of hold
uncertainty. Each input is driven by a ``BUFx2_ASAP7_75t_L`` and each output
is loaded with 4 fF. The wire from ``rst_n`` and ``ctl_rst_n`` to the first
synchronizer flop is bounded to one period (943 ps, 10 ns in ``shift``) and
has no hold check.

The hand-off SDC gives each budget as a plain number with ``-reference_pin``
on the clock pin of one register of the routed tree, the register nearest the
mean arrival of its clock. For ``clk`` this is
``u_owner.gen_entry[232].value_q[0]$_DFF_P_/CLK`` (208.1 ps at SS, 126.7 ps at
FF) and for ``clk_ctl`` ``u_axi.request_map_word_q[1]$_DFFE_PP_/CLK`` (213.2
and 132.7 ps), all from run 11. The ``clk`` reference lies within 1.5 ps of
the balancing figure above. The file sets propagated clocks, and you must read
it with the hand-off netlist and its SPEF, because the reference pins are
inside the block.


Neighbouring logic
------------------

The logic around each copy must meet these rules of the interface
specification:

* The memory client returns reads in request order, one 256-bit return for
  each request.
* A drained stage accepts replayed writes while its request is high. It
  raises its acknowledge from a flop fed by its request, only while the
  request is high, and lowers it after the request falls.
* The memory client, the replay receiver and the drain stages accept a valid
  or a request that falls without a handshake while ``rst_n`` is asserted.
* The AXI4-Lite master is reset together with ``ctl_rst_n``, because a
  transaction in progress at the reset is lost.


Resets
------

``rst_n`` resets the main domain and ``ctl_rst_n`` the control domain. Both
are asynchronous and active low at the pins. Each is synchronized on ``clk``
by two flops in ``u_clocks`` and then applied synchronously, because the scan
flops have no reset pin. ``clk`` must therefore run while either reset is
asserted. Hold each reset low for at least 4 ``clk`` cycles. The main domain is
in reset from the sixth rising edge of ``clk`` after ``rst_n`` falls at the
latest, and the AXI4-Lite readies are low from the second rising edge of
``clk_ctl`` after ``ctl_rst_n`` falls (the third or fourth of ``clk``). The
readies of a port enter reset one cycle of the port's clock before the logic
behind them and leave it one cycle after, so no transfer is taken into logic
in reset.

.. list-table:: Resets
   :header-rows: 1
   :widths: 16 48 36

   * - Reset
     - Effect
     - Kept
   * - ``rst_n`` alone
     - Stops a save or restore at once, drops ``drain_req`` and every valid
       output (``mem_wr_valid``, ``mem_rd_valid``, ``replay_valid``), holds
       ``reg_in_ready`` and ``mem_rsp_ready`` low, resets STATUS,
       SAVE_LENGTH and UNSHADOWED, and sets ERROR.ABORT if the block was not
       idle. After release the block clears its dirty bitmap (64 cycles,
       state INIT).
     - Control registers, page map, AXI4-Lite traffic, ``clk_ctl`` phase,
       and the count of read returns still owed, which are accepted and
       discarded after the reset before a new request is issued.
   * - ``ctl_rst_n`` alone
     - Resets CTRL, ERROR, BASE_LO, BASE_HI, RESTORE_LENGTH and INJECT and
       holds the AXI4-Lite readies low. A transaction in progress is lost.
     - A save or restore in progress, which finishes with the base and length
       it latched, and the ``clk_ctl`` phase.
   * - both together
     - All of the above. ``clk_ctl`` passes every ``clk`` edge and
       ``ctl_phase`` stays high. The count of owed reads is cleared, and
       after release the block clears the page map (every entry invalid) as
       well as the bitmap. Division starts at the first release.
     - The contents of the state banks, which no dirty bit or map entry then
       refers to.

At power-up, assert both resets with ``clk`` running and release them in
either order. ``reg_in_ready`` stays low during the initialization, and
commands are rejected until STATUS shows IDLE, so software must wait for IDLE
before its first command.

Reads owed when ``rst_n`` alone is asserted must be delivered as usual and
not dropped or flushed. When both resets are asserted together the block
forgets the reads it is owed, so the memory client must be reset at the same
time or have delivered every return to that copy first.


Scan
----

The block has full scan in 16 chains, stitched by location after global
placement. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and the 16
chains hold all 9,005 flops. ``scan_en`` high selects shift and opens every
clock gate, the divider's included, so ``clk_ctl`` then runs at the ``clk``
rate. Shift at 10 ns (100 MHz) with the 40% port budget given above.
``scan_en`` must be held low in functional operation.

The ASAP7 scan flops (SDFH) have a QN output only, so a bit inverts at every
flop, and the router also put single inverters inside some chains. The
polarity of a bit therefore does not follow from a flop's position alone.
``gctx_scan_chains.txt`` lists every chain's flops in shift order, each with
the number of inversions from ``scan_in`` to its SI pin, and each chain's
inversions from ``scan_in`` to ``scan_out``. A tester must take the polarity
of every bit from that file.

.. list-table:: Scan chains (run 11)
   :header-rows: 1
   :widths: 7 8 42 43

   * - Chain
     - Flops
     - First flop, at ``scan_in``
     - Last flop, at ``scan_out``
   * - 0
     - 562
     - ``u_clocks.u_ctl_sync.first_q$_DFF_P_``
     - ``u_axi.w_ready_q$_DFF_P_``
   * - 1
     - 563
     - ``gen_slice[0].u_slice.entry_q[7]$_DFF_P_``
     - ``gen_slice[1].u_slice.entry_q[7]$_DFF_P_``
   * - 2
     - 563
     - ``u_mem.owed_q[0]$_DFF_P_``
     - ``gen_slice[2].u_slice.entry_q[7]$_DFF_P_``
   * - 3
     - 563
     - ``gen_slice[3].u_slice.word_q[33]$_DFF_P_``
     - ``gen_slice[3].u_slice.entry_q[7]$_DFF_P_``
   * - 4
     - 563
     - ``u_owner.gen_entry[141].value_q[5]$_DFF_P_``
     - ``u_owner.gen_entry[149].value_q[7]$_DFF_P_``
   * - 5
     - 562
     - ``u_owner.gen_entry[125].value_q[7]$_DFF_P_``
     - ``u_owner.gen_entry[113].value_q[7]$_DFF_P_``
   * - 6
     - 563
     - ``u_owner.gen_entry[93].value_q[1]$_DFF_P_``
     - ``u_owner.gen_entry[201].value_q[2]$_DFF_P_``
   * - 7
     - 563
     - ``u_owner.gen_entry[213].value_q[1]$_DFF_P_``
     - ``u_owner.gen_entry[237].value_q[2]$_DFF_P_``
   * - 8
     - 563
     - ``u_owner.gen_entry[245].value_q[1]$_DFF_P_``
     - ``u_owner.gen_entry[245].value_q[4]$_DFF_P_``
   * - 9
     - 563
     - ``u_owner.gen_entry[45].value_q[11]$_DFF_P_``
     - ``u_owner.gen_entry[45].value_q[4]$_DFF_P_``
   * - 10
     - 562
     - ``u_owner.gen_entry[61].value_q[10]$_DFF_P_``
     - ``u_owner.gen_entry[69].value_q[10]$_DFF_P_``
   * - 11
     - 563
     - ``u_owner.gen_entry[5].value_q[7]$_DFF_P_``
     - ``u_owner.gen_entry[29].value_q[10]$_DFF_P_``
   * - 12
     - 563
     - ``u_owner.gen_entry[29].value_q[2]$_DFF_P_``
     - ``u_owner.gen_entry[29].value_q[8]$_DFF_P_``
   * - 13
     - 563
     - ``u_compactor.control_4_q[59]$_DFF_P_``
     - ``gen_slice[11].u_slice.entry_q[7]$_DFF_P_``
   * - 14
     - 563
     - ``gen_slice[10].u_slice.entry_q[7]$_DFF_P_``
     - ``gen_slice[9].u_slice.entry_q[7]$_DFF_P_``
   * - 15
     - 563
     - ``gen_slice[8].u_slice.entry_q[7]$_DFF_P_``
     - ``gen_slice[8].u_slice.word_q[5]$_DFF_P_``

The chains are handed over as the stitched SI, QN and SE connections of the
netlist ``gctx.v`` and as ``gctx_scan_chains.txt``, which is traced from that
netlist. The hand-off holds no DEF scan section and no test protocol file.


Hand-off views
--------------

All views come from the routed layout of the same run.

.. list-table::
   :header-rows: 1
   :widths: 19 29 15 9 28

   * - File
     - Contents
     - Corner
     - Run
     - Caveats
   * - ``gctx.lef``
     - abstract with the outline, signal and supply pins, and obstructions on
       M1 to M9
     - none
     - run 11
     - ``SYMMETRY X Y``
   * - ``gctx.v``
     - netlist with the scan chains, without fill and tap cells
     - none
     - run 11
     - none
   * - ``gctx_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C
     - run 11
     - no OCV derate, minimum period 928.2 ps on ``clk``
   * - ``gctx_fast.lib``
     - timing model
     - FF, 0.77 V, 0 C
     - run 11
     - no OCV derate, minimum period 570.6 ps on ``clk``
   * - ``gctx_slow.spef``, ``gctx_fast.spef``
     - parasitics of the 37,847 routed nets
     - SS, FF
     - run 11
     - one set of RC rules for both
   * - ``gctx_func.sdc``, ``gctx_shift.sdc``
     - constraints of the ``func`` and ``shift`` modes
     - SS, FF
     - run 11
     - ``shift`` leaves endpoints untimed in plain OpenSTA 3.1.0
   * - ``gctx_views.sdc``
     - the ``func`` constraints without driving cells, from which the timing
       models were written
     - SS, FF
     - run 11
     - none
   * - ``gctx_clock.rpt``
     - clock figures given under Clocks
     - SS, FF
     - run 11
     - none
   * - ``gctx_scan_chains.txt``
     - every scan chain's flops in shift order, with their inversions
     - none
     - run 11
     - none
   * - ``gctx.gds``
     - layout, database unit 0.25 nm
     - none
     - run 11
     - SRAM macros are empty cells

The timing models are written one corner a session, so that each session
loads the libraries of its own corner alone, from the routed layout with its
own extraction. They carry no OCV derate, and you apply your own 5% at the
top. For example, the late arc from ``clk`` to ``mem_wr_data[54]`` in
``gctx_slow.lib`` is 435.5 ps at its smallest load and slew, while the
hand-off netlist and SPEF give 437.2 ps without a derate and 459.0 ps with
5%. Every arc is given twice, with the early times in the group that carries
``sdf_cond : "1'b1"``, so a timer that reads both as parallel arcs takes the
later for setup and the earlier for hold. The driving cell is left out of the
constraints that the models were written from, because it would otherwise
count the clock port's driver into every arc.

The SRAM macros (``fakeram7_256x34``, ``fakeram7_64x256``, ``fakeram7_64x28``,
``fakeregfile_64x64``) have typical-only timing and power views, which the
block times with a 10% derate at every corner. Every figure that rests on
them is an estimate and must be carried as one at the top, among them the
internal slack below, the power and the IR drop. The port arcs of the timing
models start and end at port registers and pass through no macro.

.. list-table:: Block slack (run 11), estimates
   :header-rows: 1
   :widths: 40 30 30

   * - Check
     - Sign-off command
     - Hand-off netlist, SPEF and SDC
   * - ``func`` setup at SS
     - +23.1 ps
     - +15.2 ps
   * - ``func`` hold at FF
     - +9.9 ps
     - +10.2 ps
   * - ``shift`` setup at SS
     - +5,618.6 ps
     - +5,597.1 ps
   * - ``shift`` hold at FF
     - +9.9 ps
     - +10.2 ps

ASAP7 has one set of RC rules, so the two SPEF files come from the same
extraction. They hold the same total capacitance on every net and differ only
in the order and last digit of a few coupling entries, and the corners differ
through the cell libraries alone.

The hand-off SDC of each mode reads in the layout tool at both corners,
with the hand-off netlist and SPEF, without a warning or an unmatched object.
It notes only that the unread inputs ``axi_araddr[1:0]`` and
``axi_awaddr[1:0]`` drive nothing. In plain OpenSTA 3.1.0, ``gctx_func.sdc``
gives the same result (+15.4 ps setup and +25.2 ps hold at SS), but
``gctx_shift.sdc`` does not, because OpenSTA passes no clock edge through a
clock gate whose SE is held at 1. The flops behind the clock gates then launch
and capture nothing, and 14,259 endpoints are left untimed at SS. ``clk_ctl``,
generated at the divider's output, also loses its source latency, which shows
a false hold violation of -106.6 ps from ``clk_ctl`` to ``clk``. Do not take
``shift`` figures from plain OpenSTA with this file.

The GDS holds the standard cells from the kit and the routing. The 20 SRAM
macros are empty cells of their own names (black boxes), so replace them with
the macros' layouts at the top or treat them as black boxes in DRC and LVS.


Known limits
------------

* DRC in a sign-off run samples 65 of the die's 325 windows, as the
  sign-off command does for a die of this size. Runs with four other seeds
  brought the count to 158 of 325 windows, all clean. The SRAM
  macros are black boxes in DRC and LVS.
* The SRAM macros have typical timing and power views only, so slack, power
  and drop through them are estimates, and the power counts them about
  twice.
* The clock tree is the tree builder's own from the north-centre pin, with one
  buffer per bank pair for both bank clock pins. The slice flops hang on the
  builder's leaves, not on that buffer, so the plan's single leaf per tile is
  not built.
* The slice registers of every tile are placed alike, but flat synthesis
  gives the slices different gates, which are only held inside the tile.
* The frozen RTL has one change. The intake's skid register, which could no
  longer load, was removed.
* Overlapping shadow ranges of two pages are forbidden to software but not
  checked by the block.
* One mutant of 30 survives, a longer page map request in the main sequencer.
  It changes no output, and is equivalent to the design.

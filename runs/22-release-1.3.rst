Run 22: release 1.3
===================

Run 22 is the release run: ``make metal-release`` from a clean checkout of
commit 2feaac2, beside the folder that holds the locked limits, so that the
lock check judged. It rebuilt release 1.0, held it to its released DEF, ran
the release 1.1 ECO and the release 1.2 spare stage on it, held each result
to its released DEF, computed the release 1.3 patch, ran the metal stage,
wrote the release 1.3 views and ran the sign-off command with
``signoff/gctx-metal.toml`` under the release bars. The worst paths, the
clock report, the spare check, the grid, abstract and timing model checks,
both equivalence checks and the own checks followed on the same layout::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   start check: build/spare/final.def equals the released DEF (7a8baf206b9b)
   metal: the scan chains equal release 1.2's
   metal-frozen-check: signoff/gctx-metal-frozen.toml is current
   metal nets: passed
   mask diff: 47 layers compared, 6 drawn metal and via layers changed, 0 base layers changed
   PASS  lock         1 of 1 items passed
   SIGNOFF PASS gctx-metal: 31 passed; not applicable: antenna, rebuilt, levels
   clock report: all targets met
   spare check: farthest site 18.981 um from a whole cluster, at (134.487, 65.745) um, nearest cluster 046, allowed 20.000 um
   eco check: power grid equal, 56687 lines
   eco check: abstract equal, 7025 lines
   lib compare: largest change 2.85 in cell_rise of axi_rdata[1] from clk (rising_edge)
   lib compare: largest change 1.25 in cell_rise of axi_rdata[1] from clk (rising_edge)
   eqcheck: Verdict: EQUIVALENT (exit 0)          (release 1.3 RTL and its synthesis)
   eqcheck: Verdict: EQUIVALENT (exit 0)          (synthesis and final netlist)
   eqcheck points: passed, the 13 differing points are the planned registers
   scan flush: passed, 16 chains shift 9123 flops
   own-checks: passed
   metal-signoff: every check passed

The whole call took 48 minutes. The layout is byte for byte the one of run
21 (DEF SHA-256 cc891b97...), and the record check passed all 18 of its
items against run 21's figures. The frozen check passed all 18 items: base
layers, placement, pins, pin order, outline, clock tree, logic with the 13
registers of the exception list, and each held layer from V4 to M9. The
goals passed with no cell added, removed, resized or moved and 17 nets
rerouted, the planned count. Both planted faults on the new clear term
failed the bench.

Changed masks
-------------

``gctx_changed_masks.csv`` compares the release 1.2 and 1.3 GDS layer by
layer. Every base layer and M1 is unchanged.

=====  ===========  ===========  =================
Mask   Shapes, 1.2  Shapes, 1.3  Area that differs
=====  ===========  ===========  =================
M2     516,216      516,209      0.391 um2
V1     2,019,284    2,019,290    0.025 um2
V2     179,805      179,799      0.049 um2
M3     368,835      368,945      2.501 um2
V3     74,532       74,607       0.048 um2
M4     168,785      168,902      2.473 um2
=====  ===========  ===========  =================

Used spares and rerouted nets
-----------------------------

The seven used spares are ``spare_035_flop``, ``spare_035_inv_c``,
``spare_035_and``, ``spare_050_and``, ``spare_050_ao``, ``spare_079_and``
and ``spare_043_and``, with the tie net of cluster 050, as the plan's
section on the release 1.3 change lists them. ``gctx_spare_cells.csv``
marks them in its column ``used``. The 17 rerouted nets are the 11 nets of
release 1.2 whose pins changed (``_12740_``, ``_12807_``, ``_12819_``,
``_24263_``, ``eco_net_36``, ``eco_net_55``, ``spare_035_scan`` and the tie
nets of clusters 035, 043, 050 and 079) and the 6 new nets.
``runs/layout_change-1.3.png`` marks both. It was drawn from a DEF equal to
this run's (SHA-256 cc891b97...).

Worst paths
-----------

``make metal-signoff`` writes the five worst endpoints of each mode from the
sign-off timing reports. The new clear path is the fifth worst setup path in
``func``, and no path of the change is among the worst in hold.

=========================  ======  ==================================================================
Mode and check             Slack   Worst endpoints
=========================  ======  ==================================================================
``func`` setup at SS       +26.3   ``u_scanner.issue_owner_q[8]`` and ``next_row_q[0]`` (26.3),
                                   ``issue_owner_q[7]`` (30.5), ``issue_owner_q[0]`` (32.9), and
                                   ``u_axi.drain_skip_q[8]`` from ``u_ctl_sync.second_q``, ``clk`` to
                                   ``clk_ctl`` (35.9)
``func`` hold at FF        +5.0    scan inputs of ``u_assembler.held_count_q[1]`` (5.0),
                                   ``spare_046_flop`` (6.6), ``spare_019_flop`` and
                                   ``u_replay.port_valid_q`` (7.3), ``u_bitmap.clear_row_q[3]`` (8.1)
``shift`` setup at SS      +5615   ``mem_wr_ready`` into the memory clock gates (5615.4, 5621.8),
                                   ``axi_wvalid`` into ``u_axi.w_data_q`` (5630.8 to 5631.5)
``shift`` hold at FF       +5.0    the same five scan inputs as in ``func``
=========================  ======  ==================================================================

Release 1.2 against release 1.3
-------------------------------

==============================  ====================  ====================
Figure                          Release 1.2 (run 20)  Release 1.3 (run 22)
==============================  ====================  ====================
setup at SS, ``func``           +26.3 ps              +26.3 ps
hold at FF, both modes          +5.0 ps               +5.0 ps
clk insertion, skew at SS       258.5 ps, 68.1 ps     258.5 ps, 68.1 ps
hold buffers                    5.08%                 5.08%
static IR drop                  1.56%                 1.56%
power in the workload run       131.0 mW              131.0 mW
cells placed, cell area         37,773, 6,161 um2     37,773, 6,161 um2
wire length                     352,972 um            353,077 um
cells synthesized               26,831 (1.1 RTL)      26,793 (1.3 RTL)
nets rerouted                   369                   17
masks changed                   every layer           M2 to M4, V1 to V3
==============================  ====================  ====================

Nothing moved but the wire length, by the 105 um of the rerouted nets, and
the cells that the release 1.3 RTL synthesizes to, which the sign-off equiv
check compares with the final netlist. The timing model has the same arcs,
and the largest change is in the clock-to-output of ``axi_rdata[1]``.

Function
--------

The function checks of the sign-off run passed on the release 1.3 RTL and
bench: design 14 of 14, bench 15 of 15, coverage 99.9% of lines and 99.6% of
branches, mutants 29 of 30 (20 of 20 in control), with the survivor of
every release. On the release 1.2 RTL the release 1.3 bench fails in both
simulators (``test=drain_skip`` with "DRAIN_SKIP after ctl_rst_n (release
1.3 keeps it) reads 0x00000000, expected 0x00000a5c", and ``test=random
+seed=2``), and on the release 1.3 RTL every run passes in both. Three hand
mutants of the clear were caught: the held copy left out, the mask cleared
by ``ctl_reset`` again, and the held copy taken on ``clk_ctl``. The first two
are the sign-off faults. ``make metal-murphi`` passed the drain model with
939,995 states in 177 s and the pacing model, and caught all 22 mutants,
among them the mask cleared on ``ctl_rst_n`` alone.

DRC
---

``make metal-drc-seeds`` ran the sign-off DRC with four more seeds on the
same GDS after the release run, 11 to 12 minutes a seed::

   drc windows: build/signoff/gctx-metal: drc pass, 0 violations, 28617 stock markers, 65 windows, 65 not in an earlier run
   drc windows: build/signoff/metal_drc_seed11: drc pass, 0 violations, 28275 stock markers, 65 windows, 35 not in an earlier run
   drc windows: build/signoff/metal_drc_seed12: drc pass, 0 violations, 27450 stock markers, 65 windows, 24 not in an earlier run
   drc windows: build/signoff/metal_drc_seed13: drc pass, 0 violations, 25572 stock markers, 65 windows, 18 not in an earlier run
   drc windows: build/signoff/metal_drc_seed14: drc pass, 0 violations, 28309 stock markers, 65 windows, 17 not in an earlier run
   drc windows: 159 of 325 windows checked in all (49%)
   drc windows: the 17 touched nets reach 13 windows (column, row of 10 um): 1,6 1,7 1,8 1,9 1,10 1,11 2,6 2,7 2,8 3,7 3,8 4,7 4,8
   drc windows: 9 of them checked: 1,6 1,7 1,8 1,9 1,10 1,11 2,7 3,7 4,7

Windows (2,6), (2,8), (3,8) and (4,8), which the touched nets reach, were
not checked by the deck. Every wire of the die, those four windows included,
was checked by the router's own check with every net regular and the
design's layers (no violation), and by the sign-off routing check (0 router
violations). LVS traced every pin and port to the net that the database
gives it.

Run 24: closing the 1.2 GHz grade
=================================

Run 24 takes the placement of run 23 through the clock tree, routing and the
timing round to a whole sign-off run. The three attempts below each changed
one thing, which the tree stage's report showed to be the cause. Every
attempt is judged by the flow's own timer at both corners; the last one is
judged by the sign-off command.

Attempt a: the 1.06 GHz flow at 833 ps
--------------------------------------

The back end frees ``scan_en`` after the tree, so that the chains get hold
repair. In the functional constraints ``scan_en`` has half a period of input
delay, 416.5 ps at 833 ps, and setup repair spent the stage on it::

   cts: tree built: setup slow -1085.1 ps (tns -3377357.9), hold fast -44.2 ps (tns -3941.9)
   cts: setup repaired: setup slow -86.6 ps (tns -98332.8), hold fast -44.6 ps (tns -4019.3)
   cts: hold misses at fast by pin: SI 104 D 343 macro 78

   scan_en (in)  416.50  692.06
   rebuffer536/Y (BUFx6f_ASAP7_75t_SL) ... rebuffer7557/Y (INVx11_ASAP7_75t_SL)   10 stages
   u_assembler.u_held_gate.u_cell/SE (ICGx3_ASAP7_75t_SL)  968.79     slack -86.65

Sign-off never times these paths: it holds ``scan_en`` at 0 in ``func`` and
times it at 10 ns in ``shift``. Timed as sign-off times it, the same tree
missed by -54.6 ps (TNS -460 ps) on paths that repair had left alone: the
compaction select ``u_compactor.control_2_q[67]`` (-54.6 ps), ``drain_req[1]``
(-49.9 ps), the scanner's ``issue_owner_q[9]`` (-32.4 ps) and the expander's
``u_following_gate`` enable (-24.0 ps).

Fix: with ``FLOW_SCAN_ENABLE_HOLD_ONLY`` set, the back end keeps ``scan_en``
out of setup repair by a false path in the flow's own session, and it still
repairs hold on the scan paths (commit a472faf). The 1.x builds leave the
variable unset.

Attempt b: scan_en out of setup repair
--------------------------------------

::

   cts: setup repaired: setup slow 40.6 ps (tns 0.0), hold fast -65.5 ps (tns -9248.5)
   cts: hold misses at fast by pin: SI 135 SE 2 D 366 macro 83
   cts: cell area 5807 um2 (placed 5478), hold cells 2762, hold area 223.9 um2 (3.9%)
   route: repaired: setup slow 18.4 ps (tns 0.0), hold fast 11.3 ps (tns 0.0)
   finish: extracted: setup slow 18.4 ps (tns 0.0), hold fast 11.5 ps (tns 0.0)

Timing closed at both corners, but 135 scan inputs missed hold after the
tree. The chains were stitched by location after global placement, before
any leaf existed, so 5,875 of the 9,041 scan hops crossed from one clock leaf
to another, and a hop between leaves carries their skew into its hold check.
The spares were not yet in.

Attempt c: spares before the tree and chains by leaf
----------------------------------------------------

The spare clusters of release 1.2 are planned on the legalized placement by
the same script and placed, tied and stitched before the tree (commit
11b4040), and the tree stage orders each chain leaf by leaf (commit a472faf)::

   spare plan: clusters: 83 (16 in the tile channels, 45 on the grid, 22 added at the farthest sites)
   spare plan: worst distance from a site to a whole cluster: 18.77 um at (81.08, 2.29)
   spare place: 500 scan flops on the clk net
   scan reorder: 16 chains reordered by clock leaf, scan hops across leaves 5875 before and 860 after
   cts: setup repaired: setup slow 30.0 ps (tns 0.0), hold fast -30.1 ps (tns -5030.6)
   cts: hold misses at fast by pin: SI 20 D 363
   cts: cell area 5803 um2 (placed 5593), hold cells 1523, hold area 123.6 um2 (2.1%)
   route: repaired: setup slow 30.6 ps (tns 0.0), hold fast 10.2 ps (tns 0.0)
   finish: extracted: setup slow 56.1 ps (tns 0.0), hold fast 11.0 ps (tns 0.0)
   finish: cell area 5898 um2

.. list-table:: The three attempts, flow timer, extracted wires
   :header-rows: 1

   * - Figure
     - a
     - b
     - c
   * - setup at SS after the tree
     - -86.6 ps (scan_en), -54.6 ps as sign-off times it
     - +40.6 ps
     - +30.0 ps
   * - scan inputs missing hold after the tree
     - 104
     - 135
     - 20
   * - hold cells of the tree stage
     - 2,549
     - 2,762
     - 1,523
   * - setup and hold, routed
     - not routed
     - +18.4 ps, +11.5 ps
     - +56.1 ps, +11.0 ps
   * - cell area, routed
     - 
     - 5,889 um2
     - 5,898 um2, 115 um2 of it spares

.. list-table:: Cells and threshold share at each stage of attempt c, from the stage's DEF by scripts/stage_cells.py, taps and fill left out
   :header-rows: 1

   * - Stage
     - Cells
     - LVT
     - RVT
     - SLVT
   * - synthesis, at the floorplan
     - 26,882
     - 8.3%
     - 88.6%
     - 3.2%
   * - placement
     - 30,577
     - 4.4%
     - 93.8%
     - 1.8%
   * - spares
     - 31,739
     - 4.2%
     - 94.0%
     - 1.7%
   * - clock tree
     - 33,645
     - 4.7%
     - 93.6%
     - 1.7%
   * - routed and final
     - 34,631
     - 4.5%
     - 93.8%
     - 1.6%

Whole sign-off of attempt c
---------------------------

``signoff run signoff/gctx-fast.toml`` on the layout of attempt c (commit
18fde88) passed 30 checks and failed only the record check, because
``runs/signoff.csv`` held no row for ``gctx-fast`` yet::

   PASS  frozen       3 of 3 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for gctx-fast: run once with --record, and commit it
   figures: ... power_mw=147.94 period_ns=0.833 setup_slack_ns=0.062343 hold_slack_ns=0.010522
   SIGNOFF FAIL gctx-fast (not signed off): 30 passed; failed: record

The memory port's gate enables at sign-off, SS:

=============================================  =========
Endpoint                                       Setup
=============================================  =========
``u_mem.u_port_gate.u_cell/ENA``               +65.9 ps
``u_mem.u_write_address_gate.u_cell/ENA``      +74.0 ps
``u_mem.u_return_gate.u_cell/ENA``             +66.8 ps
``u_mem.spare_head_q[0]/D``                    +92.0 ps
``u_mem.spare_head_q[1]/D``                    +80.1 ps
=============================================  =========

So the gates stay clock gates, and no load-enable patch is needed.

The own checks on the same layout found one fault of their own. The scan
flush traced ``scan_en`` to 23 scan enables through a ``CKINVDCx20`` of its
buffer tree, which the trace did not take for an inverter, and it read a
chain report that a rerun of the spare stage had written over the tree
stage's. The traces now take clock inverters, and the spare stage writes its
own report (commit c2c7d41). The scan flush then passed with 16 chains of
9,124 flops, and the four-state, figures and tile checks, the spare check
(share 1.99%, farthest site 18.77 um from a whole cluster) and eqcheck passed.

Run 25: the record
------------------

The layout of attempt c, rebuilt by the stage checksums with the fixed
traces of commit c2c7d41 (DEF SHA-256 f1a1ab42...), was signed off again
with ``--record``, which wrote the grade's 16 figures to
``runs/signoff.csv``::

   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gctx-fast: 30 passed; not applicable: antenna, rebuilt, levels, record

Every figure equals attempt c's: setup +62.3 ps at SS, hold +10.5 ps at FF,
147.9 mW, 5,898.4 um2 of cells. The release run compares against them.

Runs 19 and 20: release 1.2
===========================

Run 19 was the whole sign-off of the spare layout of run 17, attempt e, on
the working build with ``make spare-record`` (commit b4ea2a6). It gave
SIGNOFF PASS with 29 checks passing and wrote the 16 figures of
``gctx-spare`` to ``runs/signoff.csv``. Run 20 is the release run: ``make
spare-release`` from a clean checkout of commit b5752a4 rebuilt the release
1.0 layout and held it to its released DEF, ran the release 1.1 ECO on it and
held the result to run 15's DEF, planned and added the spares, wrote the
release 1.2 views and ran the sign-off command with
``signoff/gctx-spare.toml`` under the release bars. The worst paths, the
clock report, the spare check, the grid and abstract check, the equivalence
check and the own checks followed on the same layout::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   spare-frozen-check: signoff/gctx-spare-frozen.toml is current
   SIGNOFF PASS gctx-spare: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   clock report: all targets met
   spare check: farthest site 18.981 um from a whole cluster, at (134.487, 65.745) um, nearest cluster 046, allowed 20.000 um
   eco check: power grid equal, 56687 lines
   eco check: abstract equal, 7025 lines
   eqcheck: Verdict: EQUIVALENT (exit 0)
   scan flush: passed, 16 chains shift 9123 flops
   own-checks: passed
   spare-signoff: every check passed

The whole call took 31 minutes. The layout is byte for byte the one that
run 19 recorded (DEF SHA-256 7a8baf20...), and the record check passed all
18 of its items against run 19's figures. The lock check had nothing to
judge, because the clean checkout lay outside the folder that holds the
locked limits; it passed in run 19 on the same configuration.

Two release runs came before it. The first, of commit 4073be5, failed the
sign-off command's macros check and was stopped, because nothing in ``make
spare-signoff`` built the release 1.2 sources in a clean checkout. The
second, of commit ad57fa0, passed every check in 31 minutes on the same
layout, but held the rebuilt release 1.1 DEF to its hash only after the
spare stage had read it. Commit b5752a4 runs that check ahead of the spare
plan, and run 20 is its release run.

Release 1.1 against release 1.2
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 15)
     - Release 1.2 (run 20)
     - Why it moved
   * - setup at SS, ``func``
     - +24.2 ps
     - +26.3 ps
     - The spare branches moved the arrivals of some leaves, and the worst
       path is now another scanner path of 13 logic levels.
   * - hold at FF, both modes
     - +9.4 ps
     - +5.0 ps
     - The worst end is the scan input of ``u_assembler.held_count_q[1]``,
       whose leaf took two spares, one of them 77.2 um away, so its
       capture clock is later.
   * - clk insertion at SS
     - 253.6 ps
     - 258.5 ps
     - Spare flops on their branches are the latest sinks.
   * - clk skew at SS and FF
     - 62.1 ps and 46.0 ps
     - 68.1 ps and 46.0 ps
     - as insertion, within the 72 ps that the stage aimed at
   * - port register arrival at SS, intake, replay and memory
     - mean 209.8 ps (range 22.5)
     - mean 210.1 ps (range 22.5)
     - The memory port registers share leaves with spares.
   * - hold buffers
     - 5.17%
     - 5.08%
     - Same buffers over 1.9% more cell area.
   * - cells placed, cell area
     - 36,611, 6,046 um2
     - 37,773, 6,161 um2
     - the 1,162 spare cells, 114.96 um2
   * - wire length
     - 346,394 um
     - 352,972 um
     - +1.9%, the tie nets, scan links and clock branches of the spares
   * - scan chains
     - 562 to 581 flops
     - 562 to 591 flops
     - the 83 spare flops, 5.2% apart
   * - static IR drop at SS
     - 1.56%
     - 1.56%
     - unchanged
   * - power at SS, workload run
     - 130.8 mW
     - 131.0 mW
     - the spare flops' clock pins and branches
   * - coverage, lines and branches
     - 99.9% and 99.6%
     - 99.9% and 99.6%
     - same RTL
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - same survivor (run 09); the ``--seed 11`` mutant is caught only by
       the release 1.2 bench (run 18)
   * - rtl check points left to random runs
     - 6
     - 5
     - ``u_compactor.control_2_q[87]`` is now proved
   * - size of the change
     - 559 added, 166 removed, 1,313 nets rerouted
     - 1,162 added, none removed, resized or moved, 369 nets rerouted
     - goals of exactly 1,162 added and at most 415 nets, set in the plan
       before run 17

Worst paths
-----------

``scripts/worst_paths.py`` on run 19's report gives:

.. list-table::
   :header-rows: 1

   * - Mode
     - Check
     - Slack (ps)
     - Start point
     - Endpoint
   * - func
     - setup at SS
     - 26.3
     - ``u_scanner.row_q[1]``
     - ``u_scanner.issue_owner_q[8]``
   * - func
     - setup at SS
     - 26.3
     - ``u_scanner.next_row_q[3]``
     - ``u_scanner.next_row_q[0]``
   * - func
     - hold at FF
     - 5.0
     - ``u_compactor.packed_words_q[455]``
     - ``u_assembler.held_count_q[1]``, scan input
   * - func
     - hold at FF
     - 6.6
     - ``u_compactor.packed_words_q[332]``
     - ``spare_046_flop``, scan input
   * - func
     - hold at FF
     - 7.3
     - ``u_mem.spare_odd_q[220]``
     - ``spare_019_flop``, scan input
   * - shift
     - setup at SS
     - 5,615.4
     - ``mem_wr_ready``
     - ``u_mem.u_port_gate.u_cell/ENA``
   * - shift
     - setup at SS
     - 5,621.8
     - ``mem_wr_ready``
     - ``u_mem.u_write_address_gate.u_cell/ENA``
   * - shift
     - hold at FF
     - 5.0
     - ``u_compactor.packed_words_q[455]``
     - ``u_assembler.held_count_q[1]``, scan input
   * - shift
     - hold at FF
     - 6.6
     - ``u_compactor.packed_words_q[332]``
     - ``spare_046_flop``, scan input
   * - shift
     - hold at FF
     - 7.3
     - ``u_intake.head_data_q[0]``
     - ``u_replay.port_valid_q``, scan input

The worst setup path is 825.7 ps of data path, 708.1 ps of it in 13 logic
levels. In ``shift`` the worst setup path is the ``mem_wr_ready`` input to
a clock gate's enable, 4,000 ps of input delay and 3 logic levels, and the
hold ends are those of ``func``, since both modes time the scan inputs at
FF. Two of the five worst hold ends are spare flops' scan inputs, which the
new hops of the spare stage added.

DRC beyond the sign-off draw
----------------------------

The sign-off command runs the kit's DRC deck on 65 of the die's 325 windows,
drawn by a seed. ``make skip-drc-seeds`` and ``make spare-drc-seeds`` ran it
with seeds 11 to 14 on the release 1.1 and 1.2 layouts of the working build,
whose DEFs equal those of runs 15 and 20, and counted the windows over those
runs and the whole sign-off run of each layout:

::

   drc windows: build/signoff/gctx-skip: drc pass, 0 violations, 28404 stock markers, 65 windows, 65 not in an earlier run
   drc windows: build/signoff/skip_drc_seed14: drc pass, 0 violations, 27699 stock markers, 65 windows, 18 not in an earlier run
   drc windows: 160 of 325 windows checked in all (49%)
   drc windows: build/signoff/gctx-spare: drc pass, 0 violations, 28617 stock markers, 65 windows, 65 not in an earlier run
   drc windows: build/signoff/spare_drc_seed14: drc pass, 0 violations, 28309 stock markers, 65 windows, 17 not in an earlier run
   drc windows: 159 of 325 windows checked in all (49%)

Every window of both layouts that was run holds no marker beyond the 14
rules that stock blocks break too, as for release 1.0 (158 windows). The
other 165 and 166 windows were not checked.

Runs
====

Each row names the commit whose files made the run. Slack is at SS with 5%
OCV in ``func`` (hold at FF), from the flow's timer with ideal clocks up to placement and from
the sign-off command after routing. Overflow is global-route overflow over
the routing reserve. Area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 01
     - 73ed853
     - synthesis, 16 lanes (27,440 cells)
     - 
     - 
     - 
     - 
     - 
     - 
     - `lanes <01-lanes.rst>`_
   * - 02
     - b74c5f2
     - placement
     - +0.96
     - 0
     - 
     - 
     - 
     - 5,164
     - `first placement <02-first-placement.rst>`_
   * - 03
     - ee586ab
     - placement
     - +37.5
     - 0
     - 
     - 
     - 
     - 
     - `tiles and grid <03-tiles-and-grid.rst>`_
   * - 04
     - a9ba37b
     - placement
     - +47.4
     - 0
     - 
     - 
     - 
     - 
     - `port capture <04-port-capture.rst>`_
   * - 05
     - ee586ab
     - routed, sign-off timing and layout groups
     - +26.3
     - 0
     - +10.1
     - 10 edges
     - not run
     - 5,889
     - `clock tree <05-clock-tree.rst>`_
   * - 06
     - bf297fc
     - whole sign-off in two parts, failed
     - +36.4
     - 0
     - +8.8
     - not kept
     - 164
     - 5,958
     - `first sign-off <06-first-signoff.rst>`_
   * - 07
     - 86b47d5
     - whole sign-off, SIGNOFF PASS
     - +27.4
     - 0
     - +7.7
     - 9 edges
     - 0
     - 5,909
     - `sign-off pass <07-signoff-pass.rst>`_
   * - 08
     - 1c8be5e
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +27.4
     - 0
     - +7.7
     - 9 edges
     - 0
     - 5,909
     - `sign-off pass <07-signoff-pass.rst>`_
   * - 09
     - 7bbca35
     - whole sign-off at the 2:1 die, all but the record passed
     - +23.1
     - 0
     - +9.9
     - 4 edges
     - 0
     - 5,998
     - `2:1 die <09-two-to-one-die.rst>`_
   * - 10
     - f14d7f4
     - whole sign-off with ``--record``, SIGNOFF PASS
     - +23.1
     - 0
     - +9.9
     - 4 edges
     - 0
     - 5,998
     - `2:1 die <09-two-to-one-die.rst>`_
   * - 11
     - cf996cc
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +23.1
     - 0
     - +9.9
     - 4 edges
     - 0
     - 5,998
     - `clean sign-off <11-clean-signoff.rst>`_
   * - 12
     - 6c26976
     - ``make release`` from a clean checkout, SIGNOFF PASS under the release bars
     - +23.1
     - 0
     - +9.9
     - 4 edges
     - 0 in 158 windows
     - 5,998
     - `release 1.0 <12-release.rst>`_
   * - 13
     - 3232327
     - release 1.1 ECO, whole sign-off of attempt e, goals and record failed
     - +23.8
     - 0
     - +9.4
     - not kept
     - 0
     - 6,081
     - `drain skip ECO <13-drain-skip-eco.rst>`_
   * - 14
     - 9bf699c
     - release 1.1 ECO, whole sign-off of attempt g with ``--record``, SIGNOFF PASS
     - +24.2
     - 0
     - +9.4
     - not kept
     - 0
     - 6,046
     - `drain skip ECO <13-drain-skip-eco.rst>`_
   * - 15
     - c16f4fa
     - ``make skip-release`` from a clean checkout, SIGNOFF PASS under the release bars
     - +24.2
     - 0
     - +9.4
     - not kept
     - 0 in 65 windows
     - 6,046
     - `release 1.1 <15-release-1.1.rst>`_
   * - 16
     - d728927
     - ``make signoff-1.0`` on main, release 1.0 judged again, SIGNOFF PASS
     - +23.1
     - 0
     - +9.9
     - not kept
     - 0
     - 5,998
     - `release 1.1 <15-release-1.1.rst>`_
   * - 17
     - 2045350 to b4ea2a6
     - release 1.2 spare stage, attempts a to e; whole sign-off of attempt a, SIGNOFF FAIL on frozen logic, skew 80.9 ps
     - +24.3
     - 0
     - +5.2
     - not kept
     - 0
     - 6,161
     - `spare cells <17-spare-cells.rst>`_
   * - 18
     - b9099fd
     - release 1.2 testbench, 12 runs in both simulators, mutants with seed 11
     - 
     - 
     - 
     - 
     - 
     - 
     - `release 1.2 testbench <18-bench-1.2.rst>`_
   * - 19
     - b4ea2a6
     - release 1.2, whole sign-off of attempt e with ``--record``, SIGNOFF PASS
     - +26.3
     - 0
     - +5.0
     - not kept
     - 0
     - 6,161
     - `release 1.2 <20-release-1.2.rst>`_
   * - 20
     - b5752a4
     - ``make spare-release`` from a clean checkout, SIGNOFF PASS under the release bars; DRC with four more seeds
     - +26.3
     - 0
     - +5.0
     - not kept
     - 0 in 159 windows
     - 6,161
     - `release 1.2 <20-release-1.2.rst>`_
   * - 21
     - af093d0
     - release 1.3, metal stage and whole sign-off with ``--record``, SIGNOFF PASS after the frozen exceptions were named by register
     - +26.3
     - 0
     - +5.0
     - not kept
     - 0
     - 6,161
     - `metal ECO <21-metal-eco.rst>`_
   * - 22
     - 2feaac2
     - ``make metal-release`` from a clean checkout, SIGNOFF PASS under the release bars with the lock judged; DRC with four more seeds
     - +26.3
     - 0
     - +5.0
     - not kept
     - 0 in 159 windows
     - 6,161
     - `release 1.3 <22-release-1.3.rst>`_
   * - 23
     - 614a9f9
     - release 2.0, synthesis and placement at 833 ps on the release 1.0 floorplan
     - +43.4
     - 0
     - 
     - 
     - 
     - 5,478
     - `first placement at 833 ps <23-first-placement-833.rst>`_
   * - 24
     - a472faf to 18fde88
     - release 2.0, attempts a to c through routing; whole sign-off of attempt c, SIGNOFF FAIL on the record alone
     - +62.3
     - 0
     - +10.5
     - not kept
     - 0
     - 5,898
     - `closing the 1.2 GHz grade <24-closure-833.rst>`_
   * - 25
     - c2c7d41
     - release 2.0, whole sign-off of attempt c with ``--record``, SIGNOFF PASS
     - +62.3
     - 0
     - +10.5
     - not kept
     - 0
     - 5,898
     - `closing the 1.2 GHz grade <24-closure-833.rst>`_
   * - 26
     - 7358763
     - ``make fast-release`` from a clean checkout, SIGNOFF PASS gctx-fast under the release bars with the lock judged; DRC with four more seeds clean, the window count failed on a misplaced clip
     - +62.3
     - 0
     - +10.5
     - not kept
     - 0 in 162 windows
     - 5,898
     - `release 2.0 <26-release-2.0.rst>`_
   * - 27
     - 71d230d
     - ``make fast-release`` from a clean checkout, SIGNOFF PASS gctx-fast under the release bars with the lock judged; DRC with four more seeds; every check passed
     - +62.3
     - 0
     - +10.5
     - not kept
     - 0 in 162 windows
     - 5,898
     - `release 2.0 <26-release-2.0.rst>`_
   * - 28
     - 71d230d
     - release 2.0's power by group and each macro's enabled share, from the sign-off run 27
     - 
     - 
     - 
     - 
     - 
     - 
     - `where release 2.0's power goes <28-power-2.0.rst>`_
   * - 29
     - 2c41332
     - release 2.1, synthesis and placement at 833 ps with the gate enables' slack
     - +43.8
     - 0
     - 
     - 
     - 
     - 5,617
     - `first placement of release 2.1 <29-first-placement-gated.rst>`_
   * - 30
     - 5d52076 to a2e582d
     - release 2.1, attempts a to c of the tree step through routing; sign-off slack, clocks, electrical and power groups of b and c
     - +43.7
     - 0
     - +3.0
     - not kept
     - 
     - 5,833
     - `closing release 2.1 <30-closure-gated.rst>`_
   * - 31
     - 173651e
     - release 2.1, whole sign-off of attempt c with ``--record``, SIGNOFF PASS gctx-gated
     - +43.7
     - 0
     - +3.0
     - not kept
     - 0
     - 5,837
     - `release 2.1 <31-release-2.1.rst>`_
   * - 32
     - d9a71f4
     - ``make gated-release`` from a clean checkout, SIGNOFF PASS gctx-gated under the release bars with the lock judged; the power groups step failed on release 2.0's missing sign-off output, and the run was stopped
     - +43.7
     - 0
     - +3.0
     - not kept
     - 0
     - 5,837
     - `release 2.1 <31-release-2.1.rst>`_
   * - 33
     - 0e9bb7c
     - ``make gated-release`` from a clean checkout, SIGNOFF PASS gctx-gated under the release bars with the lock judged; DRC with four more seeds; every check passed
     - +43.7
     - 0
     - +3.0
     - not kept
     - 0 in 161 windows
     - 5,837
     - `release 2.1 <31-release-2.1.rst>`_
   * - 34
     - e8940fb to 2a460a5
     - three trial layouts of release 2.2 from synthesis, each judged by the whole sign-off run; the third passed every check but record
     - +38.1
     - 0
     - +12.2
     - not kept
     - 0
     - 5,897
     - `release 2.2 <34-release-2.2.rst>`_
   * - 35
     - b629bcd
     - ``make fixed-record`` on the third trial layout, SIGNOFF PASS gctx-fixed, figures written to ``runs/signoff.csv``
     - +38.1
     - 0
     - +12.2
     - not kept
     - 0
     - 5,897
     - `release 2.2 <34-release-2.2.rst>`_
   * - 36
     - f3af3a0
     - ``make fixed-release`` from a clean checkout; SIGNOFF PASS gctx-fixed, but the worst-paths script failed on a tie at the fifth hold slack
     - +38.1
     - 0
     - +12.2
     - not kept
     - 0
     - 5,897
     - `release 2.2 <34-release-2.2.rst>`_
   * - 37
     - c5974e0
     - ``make fixed-release`` from a clean checkout, SIGNOFF PASS gctx-fixed under the release bars; DRC with four more seeds; every check passed
     - +38.1
     - 0
     - +12.2
     - not kept
     - 0 in 160 windows
     - 5,897
     - `release 2.2 <34-release-2.2.rst>`_
   * - 38
     - c5beb8f
     - restore end probe, 12,000 restores on each of the release 2.2 RTL at 16 and at 8 lanes and the release 1.0 RTL, in Verilator; no figure outside the specification's bounds, 7 early ends after a page map turn at 16 lanes
     - 
     - 
     - 
     - 
     - 
     - 
     - `restore end <38-restore-end.rst>`_
   * - 39
     - dd39916
     - release 2.3 from synthesis and ``make ordered-record``, SIGNOFF PASS gctx-ordered; the restore end sweep fails on the release 2.2 RTL and passes on 2.3, and the probe finds no early end
     - +25.7
     - 0
     - +7.9
     - 29 tracks on 28 edges, none short
     - 0 in 65 windows
     - 5,906
     - `release 2.3 <39-release-2.3.rst>`_
   * - 40
     - a35dcca
     - ``make ordered-release`` from a clean checkout, SIGNOFF PASS gctx-ordered under the release bars, layout equal to run 39's; DRC with four more seeds; every check passed
     - +25.7
     - 0
     - +7.9
     - not kept
     - 0 in 161 windows
     - 5,906
     - `release 2.3 <39-release-2.3.rst>`_

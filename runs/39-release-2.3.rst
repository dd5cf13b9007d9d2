Runs 39 and 40: release 2.3
===========================

Release 2.3 mends the early restore end of design review row P7. Run 39
covers the RTL and bench patches, the restore end probe on the mended RTL,
the layout built from synthesis and its recording sign-off run. Run 40 is the
release run.

Run 39
------

The fault
~~~~~~~~~

In the restore's run step of ``gctx_ctrl`` the return to idle, and with it
the release of the requests, waited for ``restore_finished && replay_empty &&
intake_idle``. A page map turn holds the expander's register for its cycle,
so when the turn came in the cycle after the last register was formed, the
record had ended, every beat was in and the replay port was empty, and the
sequencer went idle a cycle before the register moved on. The release in the
same step already waited for the register through ``record_ended``. The mend
(``eco/rtl-2.3.patch``) adds that term to the return to idle.

Bench case
~~~~~~~~~~

``eco/tb-2.3.patch`` adds the sweep that ``test=page_map`` now ends with. The
memory model holds every return and lets each beat through at a chosen edge,
F counts from the edge that takes the first read request, and the ``MAP``
access is begun so that its address is transferred at a chosen ``clk_ctl``
edge. The bench checks both aims itself. 192 restores cover a one-beat and a
two-beat record, ``replay_ready`` high and held low past the end, a read of
``MAP[18]`` and a refused write of ``MAP[9]``, each access at 12 ``clk_ctl``
edges from 11 edges before the last return to 12 after it, and the return at
both phases of ``clk_ctl``.

A first form ran the sweep as a thirteenth bench run, ``test=restore_end``.
The sign-off bench check takes twelve runs at most, so the recording run
that had started with it was stopped before its bench check, and the sweep
joined ``test=page_map``. ``test=restore_end`` still runs it alone.

On the release 2.2 RTL, in Verilator at 16 lanes, the sweep fails once in
each of the eight combinations, always with the access transferred one edge
before the last return::

   FAIL RESTORE of a 1-beat record, replay_ready high, MAP[18] read transferred at F+24,
        beats returned at F+25: last replay at F+32, drain_req fell after F+33, expected after F+35
   FAIL RESTORE of a 1-beat record, replay_ready low until F+58, MAP[9] write transferred at F+24,
        beats returned at F+25: last replay at F+59, drain_req fell after F+33, expected after F+62
   FAIL RESTORE of a 2-beat record, replay_ready high, MAP[9] write transferred at F+46,
        beats returned at F+24 and F+47: last replay at F+54, drain_req fell after F+55, expected after F+57
   FAIL RESTORE of a 2-beat record, replay_ready low until F+80, MAP[18] read transferred at F+46,
        beats returned at F+24 and F+47: last replay at F+81, drain_req fell after F+55, expected after F+84

Each failing restore also fails the intake opening, and those with
``replay_ready`` low fail the bench's own monitors (``replay_valid while the
drain requests are 0x000``, ``reg_in_ready high during a restore``). The same
25 failures come at 8 lanes, with a copy of each RTL whose
``COMPACT_LANES`` default was set to 8. On the release 2.3 RTL every run of
the bench passes in Verilator at 16 lanes (6.9 s for the twelve runs),
``test=page_map`` passes at 8 lanes, and ``make ordered-bench`` passes every
run in the four-state simulator with the wrapper assertions.

Restore end probe
~~~~~~~~~~~~~~~~~

``make ordered-probe-restore`` at 16 and at 8 lanes, 12,000 restores each,
as in run 38:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.2 (run 38)
     - Release 2.3
   * - restores outside the specification's bounds, 16 lanes
     - 0, and 7 early ends
     - 0
   * - requests after the last replay transfer, 16 lanes
     - A+3 in 7,949, A-7 to A+1 in 7
     - A+3 in all 7,956
   * - intake after the last replay transfer, full length, a page map turn
       near the end, 16 lanes
     - A-8 to A+5
     - A+2 to A+5 (226, 78, 360, 62)
   * - every figure at 8 lanes
     - as release 2.3
     - as release 2.2, line for line

The seven restores that ended early on release 2.2 now take the figures of
the others, and no other line of the tally changed.

Layout
~~~~~~

``make ordered-final`` on the files of commit 24e781b built the layout from
synthesis in about 12 minutes at 8 threads. Synthesis gave 26,977 cells.
The flow's own timer gave::

   cts: hold repaired: setup slow 23.8 ps (tns 0.0), hold fast 12.0 ps (tns 0.0), hold slow 19.0 ps
   route: global: setup slow 10.2 ps (tns 0.0), hold fast -8.0 ps (tns -40.5), hold slow 8.1 ps
   route: repaired: setup slow 15.0 ps (tns 0.0), hold fast 10.0 ps (tns 0.0), hold slow 29.4 ps
   finish: extracted: setup slow 17.4 ps (tns 0.0), hold fast 8.3 ps (tns 0.0), hold slow 24.8 ps

Global routing ended with 29 tracks of overflow on 28 gcell edges and none
short of tracks, and detailed routing with 0 violations. The clock report
met every target: insertion 275.4 ps on ``clk`` and 252.9 ps on ``clk_ctl``
at SS, skew 64.9 ps at SS and 57.5 ps at FF, 2,296 hold buffers (3.27%).

``make ordered-record`` on that layout (DEF SHA-256 815f514f...) wrote the
``gctx-ordered`` rows of ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       21 of 21 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gctx-ordered: 30 passed; not applicable: antenna, rebuilt, levels, record

The fault that takes the mend back was caught by ``test=page_map``, and the
mutant draw caught 29 of 30 and 20 of 20 in the control logic. The survivor
is release 1.3's equivalent one (``!request_done_q``).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.2 (run 37)
     - Release 2.3 (run 39)
   * - setup at SS
     - +38.1 ps
     - +25.7 ps, ``u_mem.return_take_q`` to ``u_mem.stale_q[7]``
   * - hold at FF
     - +12.2 ps
     - +7.9 ps, ``scan_in[2]`` to ``u_drain_seq.ack_prev_q[1]``
   * - synthesized cells (size check)
     - 26,989
     - 26,929
   * - standard-cell area
     - 5,897 um2
     - 5,906 um2
   * - power in the workload run
     - 93.3 mW
     - 93.3 mW
   * - static IR drop, VDD and VSS
     - 1.50% and 1.42%, both at the page map
     - 1.54% and 1.89%, both at the clock leaf buffer ``clkbuf_leaf_19_clk``

Run 40
------

Run 40 is the release run: ``make ordered-release`` from a clean checkout of
commit a35dcca, beside the folder that holds the locked limits, with an
empty build folder and an empty HOME. It took 52 minutes (3,095 s). The
start checks rebuilt releases 1.0 and 2.2 from synthesis and held both, and
release 2.3 came out byte for byte as in run 39 (DEF SHA-256 815f514f...)::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/fixed/final.def equals the released DEF (2779a869bb54)
   PASS  faults       21 of 21 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx-ordered: 31 passed; not applicable: antenna, rebuilt, levels
   ordered-signoff: every check passed

The worst setup endpoints at SS in ``func`` lie from 25.7 to 40.5 ps and
the worst hold endpoints at FF from 7.9 to 11.8 ps. Every own check passed:
the floorplan check, the four-state bench with the wrapper assertions and
its bad case, the power groups (93.322 mW), the clock report, the gate
report, the spare check (2.01%, 18.85 um at most), the hold buffers on scan
inputs (215 against release 2.2's 148), the cells of each stage (34,528
placed, SLVT 1.4%), the abstract pin check against release 1.3's digest,
the grid check against release 1.0's supply wires, eqcheck of the final
netlist with the 2.3 RTL (EQUIVALENT), the scan flush of 16 chains of 565
to 584 flops and the four-state reset check. The DRC of four more seeds
found no marker beyond a stock block's, and the five runs cover 161 of the
die's 325 windows::

   drc windows: build/signoff/ordered_drc_seed14: drc pass, 0 violations, 27278 stock markers, 65 windows, 18 not in an earlier run
   drc windows: 161 of 325 windows checked in all (50%)
   ordered-release: every check passed

Not run or not checked: the sweep's page map accesses come one a restore
and from a master without random delays, and neither a reset during the
restore end nor a second access near it is driven. The bench runs at 16
lanes, and the 8-lane results of run 39 come from a copy of the RTL with
the lane count changed by hand.

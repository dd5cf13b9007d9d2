Runs 34 to 37: release 2.2
==========================

Release 2.2 mends five faults found at the ports of release 2.1 (design
review rows P1 to P5) and times ``scan_en`` in ``shift`` (row P6). Run 34
covers the work on the patches and three trial layouts, run 35 is the
recording sign-off run, and runs 36 and 37 are the release runs.

Run 34
------

The first RTL patch stalled the intake from every edge at which the
sequencer took a save or restore. The locked bench failed two runs of
twelve in Verilator::

   FAIL cycle 26117: reg_in_ready low while the block is idle
   FAIL cycle 88527: DRAIN_SKIP after ctl_rst_n met its write (taken 1 clk_ctl edges before the edge
                     at which the control domain entered reset, response lost) reads 0x0000030c, expected 0x00000a5a

The first came from a command that starts a drain, during which the intake
must stay open, so the stall now starts only on entry into a save, restore
or clear state. The second came from also keeping a write out of its
register at the reset entry, which the specification allows, so only the
response channels now clear at that edge. With both changes the locked bench
passed, and its largest save start was 25 cycles.

The new bench cases, run on the release 2.1 RTL with the same options, fail
where the faults are::

   FAIL cycle 22937: RESTORE from held requests with an intake write offered at w+6, taken at w+6
                     did not end within 3000 cycles: STATUS 0x64, reg_in_ready 0
   FAIL cycle 45967: SAVE from held requests with an intake write offered at w+6, taken at w+6:
                     the write is missing from the record
   FAIL cycle 53085: CLEAR with an intake write offered at w+6, taken at w+6: STATUS.DIRTY is set,
                     but the next save leaves out the write
   FAIL cycle 7723: read of BASE_LO, ctl_rst_n falling after edge t-2: axi_rvalid high 2 clk_ctl edges
                    after ctl_rst_n fell, with the readies low for the reset
   FAIL cycle 14009: SAVE with rst_n falling after edge w+2: ERROR reads 0x28, expected exactly one
                     of ABORT and COMMAND

The sweep of page map writes across ``rst_n`` then failed on the first
release 2.2 RTL too::

   FAIL cycle 16537: MAP[42] write of 0x00140460 over 0x80ef042b with rst_n falling after edge t+2:
                     answered SLVERR, but the entry reads 0x00140460, expected it unchanged at 0x80ef042b

A map access takes its turn a cycle after the request, and the main reset
cleared the registers that carry it to its answer after the map write had
been made. Those registers now clear on a reset of both domains only, the
main domain takes a map answer during its own reset, and the link waits
while ``map_busy`` shows an access in flight. A first draft had also kept
the sequencer's busy state one cycle into the reset, for ``ERROR.ABORT``; a
command is always answered at the edge after a ``clk_ctl`` edge, so that
edge already samples the state, the bench could not tell the draft from
the design, and the extra flop was taken out again.

Three trial layouts were built from synthesis at 8 threads and judged by
the whole sign-off run:

=====  ==============================  ===========================================================
Trial  Change before it                Result
=====  ==============================  ===========================================================
1      first mended RTL, timed         ``crossings`` failed in ``shift``: with ``scan_en`` free the
       ``shift`` SDC                   reset pins reach their synchronizers there too; an entry for
                                       ``shift`` was added
2      RTL without the busy-state      own clock report: skew 90.6 ps at SS against 80, bank pair 4
       flop, map mend                  at 157 ps; sign-off ``electrical``: ``scan_en`` drives logic
                                       with no port buffer
3      tap sized with its buffer,      every check passed but ``record``: setup +38.1 ps, hold
       port buffer on ``scan_en``      +12.2 ps, skew 68.4 ps at SS
=====  ==============================  ===========================================================

In trial 2 the tree step found two feeds for bank pair 4, one 31 ps early
(184 ps against the target of 215 ps at the tree step) and one too late,
and with the tap fixed at ``BUFx12f`` it took the early one, which routing
moved to 157 ps. With the tap sized from ``BUFx12f`` to ``BUFx2`` every
gated group lands within 1.1 ps of its target at the tree step, and the
staging macros 26.6 ps ahead of the flops after routing, against about
50 ps in release 2.1. ``buffer_ports`` passes over ``scan_en`` because the
functional SDC holds it at 0, so placement now inserts its port buffer.

The mutant draw of trial 3's sign-off run left three mutants alive: release
1.3's ``!request_done_q``, which is equivalent, the scanner's
``first_row[1]`` stuck at 0, and ``control_write_q`` inverted inside
``map_busy``. The first starts a scan on an empty row and costs one or two
cycles. The save start of release 2.2 reaches 25 cycles at most, one less
than release 2.1's, because its intake takes the last write one edge
earlier, so the mutant stayed within the bench's bound of 26. The bench now
holds 48 held saves, the first dirty row in rows 2, 3, 6, 7, 42, 43, 46 and
47, to 25 cycles, and the interface specification gives 25 for release
2.2. The second mutant makes a request that meets the main reset wait for
an answer after it. The bench now sends page map accesses that wait behind
the page map clear when ``rst_n`` falls, and requires SLVERR before the
main domain leaves reset. Both twins are planted faults in
``signoff/gctx-fixed.toml``.

Port figures of the release 2.2 RTL, measured at the ports with a directed
bench at 16 lanes that was not kept (edges count from the ``CTRL`` write's
transfer w, from ``axi_bvalid`` rising b = w+6, or from the edge n at which
the drain's last acknowledge counts):

==============================================  ===========================
Figure                                          Release 2.2
==============================================  ===========================
last intake write, command without a drain      w+5 = b-1
last intake write after a drain                 n+2
clear stall, nothing in flight / write in it    68 / up to 72 cycles
length-0 restore, requests fall                 n+5, or b+2 when held
the same with intake writes at the drain's end  n+9, or b+6 when held
restore end, last replay R                      requests R+3, intake R+4
record ending at a zero header, length 100      intake 5 cycles after the last return
record with a zero first word                   requests 7 after the first return
``STATUS`` in reset, then in initialization     0x26 (0x66 at one edge), 0x21
map read and write at one edge                  the read returns the new value
save start at 8 lanes, largest seen             26 (16 lanes: 25)
==============================================  ===========================

At 8 lanes the whole bench passed, with 25 cycles as its largest save
start. The interface specification and the plan take these figures.

Run 35
------

``make fixed-record`` on trial 3's layout (DEF SHA-256 2779a869...) wrote
the ``gctx-fixed`` rows of ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       20 of 20 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS gctx-fixed: 30 passed; not applicable: antenna, rebuilt, levels, record

The mutant draw caught 29 of 30 and 20 of 20 in the control logic, and the
survivor is release 1.3's equivalent one.

Run 36
------

Run 36 is the first release run: ``make fixed-release`` from a clean
checkout of commit f3af3a0, beside the folder that holds the locked limits,
with an empty build folder and an empty HOME. It took 34 minutes, while a
run of the continuous integration shared the machine for its first 6.
Every start check held its release, and the sign-off command passed::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   start check: build/spare/final.def equals the released DEF (7a8baf206b9b)
   start check: build/metal/final.def equals the released DEF (cc891b97f4d2)
   start check: build/fast/final.def equals the released DEF (f1a1ab42d30c)
   start check: build/gated/final.def equals the released DEF (b51431776599)
   check floorplan: passed
   fixed-assertion-bad: the wrapper assertion fired, as it must
   PASS  faults       20 of 20 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx-fixed: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL func/FF/hold.rpt: the sta.tsv beside it has u_compactor.control_4_q[3]$_DFF_P_/SI at 13.6 ps
        among the 5 worst, which the report does not list
   FAIL shift/FF/hold.rpt: (the same endpoint)
   worst paths: FAILED, 2 of 4 reports unusable
   eqcheck: Verdict: EQUIVALENT (exit 0)        (final netlist against the 2.2 RTL)
   scan flush: passed, 16 chains shift 9125 flops
   own-checks: passed
   fixed-release: some checks failed

The worst-paths script had asked the hold report to list the five worst
endpoints of ``sta.tsv`` by name, and two endpoints share the fifth slack
(13.623 ps), of which the report lists the other one
(``u_expander.following_q[107]``). No worse endpoint was left out. The
script now takes an endpoint that ties with the fifth as listed in its
place, and still fails its bad case (commit c5974e0). The layout was the
one of run 35 (DEF SHA-256 2779a869...). The log of the run was not kept
beyond the lines above, so the DRC of the four more seeds is not counted.

Run 37
------

Run 37 is the release run of commit c5974e0, the same call from a clean
checkout beside the folder of the locked limits, with an empty build folder
and an empty HOME. It took 53 minutes, and every check passed::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   start check: build/spare/final.def equals the released DEF (7a8baf206b9b)
   start check: build/metal/final.def equals the released DEF (cc891b97f4d2)
   start check: build/fast/final.def equals the released DEF (f1a1ab42d30c)
   start check: build/gated/final.def equals the released DEF (b51431776599)
   check floorplan: passed
   [12/12] four-state test=drain_skip: pass
   fixed-assertion-bad: the wrapper assertion fired, as it must
   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       20 of 20 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx-fixed: 31 passed; not applicable: antenna, rebuilt, levels
   worst paths: func/FF/hold.rpt agrees with sta.tsv on the 5 worst of 20351 endpoints, 12.2 to 13.6 ps
   power groups: the groups add up to 93.312 mW, within 0.1 mW of power_mw
   clock report: all targets met
   macro gates: 21 macro clock pins behind a clock gate
   spare check: farthest site 18.900 um from a whole cluster, at (81.081, 2.295) um, nearest cluster 018, allowed 20.000 um
   scan hold: release 2.2: 2033 hold buffers, 148 drive a scan input, 226 serve scan inputs alone
   abstract pins: every pin shape, layer and direction equals the release's
   eco check: power grid equal, 56687 lines
   eqcheck: Verdict: EQUIVALENT (exit 0)        (final netlist against the 2.2 RTL)
   scan flush: passed, 16 chains shift 9125 flops
   own-checks: passed
   fixed-signoff: every check passed
   drc windows: 160 of 325 windows checked in all (49%)
   fixed-release: every check passed

The layout is byte for byte that of runs 35 and 36 (DEF SHA-256
2779a869...), so the figures below are the same in the three runs. The
worst ``shift`` setup path is ``scan_en`` into a select pin, at +4836.3 ps:
4,000 ps of input delay and 998 ps through 14 buffer levels. The gate
enables keep +204.8 ps or more at sign-off, the macro inputs +15.9 ps of
hold and the macro output capture flops +105.9 ps.

.. image:: layout-2.2.png
   :alt: Release 2.2 layout with the 21 macro clock gates marked in blue beside their macro pins

The picture (``make fixed-pictures``, from the DEF of run 37) marks the 21
macro clock gates in blue and the 84 spare clusters in red.
``layout_routed-2.2.png`` shows the routing.

Against release 2.1
-------------------

=========================================  ==========================  ==========================
Figure                                     Release 2.1 (run 33)        Release 2.2 (run 37)
=========================================  ==========================  ==========================
setup slack at SS, ``func``                +43.7 ps                    +38.1 ps
hold slack at FF, both modes               +3.0 ps                     +12.2 ps
``scan_en`` timed in ``shift``             no mode                     +4836.3 ps at SS
insertion, ``clk`` / ``clk_ctl``, SS       292.0 / 271.3 ps            278.8 / 247.7 ps
skew, SS / FF                              74.7 / 56.0 ps              68.4 / 60.4 ps
bank macro pins, SS                        215.6 to 230.0 ps           189.6 to 209.7 ps
staging macro pins, ahead of the flops     about 50 ps                 26.6 ps
port registers, mean at SS / FF            246.0 / 147.2 ps            235.7 / 146.7 ps
hold buffers                               1,806 cells, 2.69%          2,033 cells, 3.03%
hold buffers driving a scan input          177                         148
SLVT share                                 3.0% of cells               1.1% of cells
placed cells                               33,905                      34,294
standard-cell area                         5,837 um2                   5,897 um2
power at SS, workload run                  93.3 mW                     93.3 mW
static IR drop, worst rail                 1.50%                       1.50%
spares                                     2.03%, 18.82 um at most     2.01%, 18.90 um at most
planted faults caught                      9 of 9                      20 of 20
DRC windows over five seeds                161                         160
=========================================  ==========================  ==========================

Every check of the release call ran. The hand-off ``shift`` SDC was not
read in plain OpenSTA, which no release call does.

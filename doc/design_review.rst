Garcinia-CTX design review
==========================

The plan was reviewed before any design work by working concrete cases through
it: area and pins against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Every
finding below was shown with a failing case. Rows L cover limits, errors and
mode changes, rows B the budgets and rows O ordinary operation. A second
review covered the restore, reset and page map rules of the interface
specification (rows R1 to R4). Rows R5 to R8 were found while the
specification, the protocol models and the testbench were written. Rows C1
to C7 were found by reading the signed-off block as chip integration would
take it. Rows P1 to P6 were found by checking release 2.1 at its ports
against the interface specification, at 16 and at 8 lanes, and are mended
in release 2.2. Row P7 was found by the restore end probe on release 2.2 and
is mended in release 2.3.

Every run named below passes, and each is in the testbench but the restore
end probe of row P7. The beat-latency assertion is armed for each save until
its first stalled write cycle, as the plan explains.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - L1
     - With each bitmap row read once for its four groups, the third beat of
       the fourth group of a full row reached the port 18 cycles after the
       row read.
     - high
     - The scanner reads a group's row again in the cycle before it issues
       the group, also while pacing holds it, and the transport register is
       dropped. The worst case is 11 cycles.
     - RTL assertion on beat latency (12 cycles) in ``test=workload``,
       ``test=sparse`` and ``test=backpressure +seed=1``
   * - L2
     - A page remapped between a write and the save gave the header a wrong
       group within the page, so the restore replayed the value to another
       register.
     - medium
     - The owner table holds ``a[15:4]`` of each group, and the save reads
       no page map.
     - ``test=page_map``
   * - L3
     - A write offered in the first cycle of a reset was accepted by its
       ready flop and lost by the logic behind it, and an AXI write could
       complete without a response.
     - medium
     - Ready flops enter reset one cycle before the logic behind them and
       leave it one cycle after (one ``clk_ctl`` cycle for the AXI4-Lite
       readies).
     - ``test=main_reset``, ``test=ctl_reset``
   * - L4
     - An acknowledge raised early by stage 6 was taken as soon as its
       request rose, and an acknowledge stuck high hung every later drain.
     - low
     - An acknowledge counts only if it rises while its request is high.
       Early, late-falling and orphan acknowledges set a sticky error, and the
       wait for all acknowledges low is bounded.
     - ``test=drain_errors``, the drain model (``make model``), testbench
       assertion on drain turn-around (2 cycles)
   * - L5
     - A page at base 250 with bound 1,024 put a write at shadow index 4,200,
       which wrapped onto another page's group.
     - low
     - A write is shadowed only if ``base*16 + a[9:0] < 4096``, and the
       others are counted.
     - ``test=page_map``
   * - B1
     - A cycle model of the pacing put 352 of the 544 beats of a full save at
       the port 13 to 18 cycles after their row read, and 19 at 8 lanes.
     - high
     - Fixed with L1.
     - the pacing model (``make model``), RTL assertion on beat latency in
       ``test=workload``
   * - B2
     - The ceiling of 98,000 cells lets synthesis pass at 147,000, three
       times the estimate.
     - medium
     - The ceiling is twice the planned size because synthesis settings
       alone move the count by half. The planned size was corrected from
       the 49,000-cell estimate to 27,000 cells from the first synthesis
       at 16 lanes, so the ceiling is now 54,000, and the outline is fixed
       from the real count at RTL freeze.
     - the runs table in runs/
   * - B3
     - The plan named ``BUFx2_ASAP7_75t_L`` as the port driver and the draft
       limits the RVT cell, so constraints written to the plan failed every
       input.
     - low
     - The limits name ``BUFx2_ASAP7_75t_L``.
     - sign-off timing in ``make signoff``
   * - B4
     - The limits held skew only at the port registers and judged IR drop at
       the typical corner, while the targets hold at SS.
     - low
     - Power and drop are judged at SS (0.63 V). Skew and insertion to every
       flop and macro clock pin are measured by the project's clock report,
       because sign-off measures skew only at port registers.
     - the clock report script in ``make signoff`` (later stage)
   * - O1
     - A single dirty register in row 0 waited in the assembler while the
       scanner read the 63 empty rows, and reached the port 73 cycles after
       its row read.
     - high
     - Fixed with L1. A 64-bit summary of the rows that hold a dirty bit lets
       the scanner skip empty rows and end at the last dirty one. A path from
       the assembler straight to the port was not taken, because every beat
       passes through the staging buffer.
     - RTL assertion on beat latency in ``test=sparse``
   * - O2
     - A control read of the map window during a sparse save met the save's
       map read in the same cycle.
     - medium
     - Fixed with L2.
     - ``test=page_map`` (map reads during a save)
   * - O3
     - A full context of 4,352 words fills 544 beats, so an end-marker beat
       made the record 545 beats long.
     - low
     - No end-marker beat. The last beat is padded with zero words, a zero
       word where a header is due ends the record, and the length in beats is
       reported.
     - ``test=workload`` (SAVE_LENGTH of 544)
   * - O4
     - A command processor that must finish its writes before the stages can
       drain deadlocked against an intake stalled from the start of the drain.
     - medium
     - The intake accepts writes during the drain and stalls from its end,
       and the scan starts once the accepted writes have reached the banks and
       the bitmap.
     - ``test=commands``, ``test=random +seed=2``
   * - R1
     - A full record fills its last beat, so no zero word follows it, and a
       restore that looked for one read past the record.
     - high
     - The restore reads exactly RESTORE_LENGTH beats, and ends earlier at a
       zero word where a header is due.
     - ``test=restore_length``, ``test=workload``
   * - R2
     - After ``rst_n`` aborted a restore with reads outstanding, the next
       restore took the old record's returns as its first beats.
     - high
     - The count of owed reads is kept through ``rst_n`` alone, and that many
       returns are accepted and discarded before a new read is issued.
     - ``test=main_reset``
   * - R3
     - The bitmap macro keeps its bits through reset while the row summary is
       cleared, so a later write to such a row made the save emit the stale
       registers as well.
     - high
     - INIT clears the bitmap with 64 row writes after every main-domain
       reset, with the intake stalled and commands rejected until IDLE.
     - ``test=main_reset``
   * - R4
     - With register 0x0403 of page 1 dirty in group 0, a remap that put page
       2 at base 0 let a write to 0x0805 take over the group's owner, and the
       restore wrote page 1's value to 0x0803.
     - medium
     - Page map writes are rejected while any row is dirty, answered with
       SLVERR and error MAP.
     - ``test=page_map``
   * - R5
     - The page map macro has no reset, so at power-up intake writes went
       through random valid entries, set dirty bits, and every later map
       write was rejected until a clear.
     - medium
     - The initialization after a reset of both domains also clears the
       page map. A reset of one domain alone leaves it.
     - gate-level bench runs from random and all-ones starts (sign-off's
       gate simulation), own four-state check
   * - R6
     - Two valid pages given overlapping shadow ranges while nothing is
       dirty share groups, and a restore writes one page's value to the
       other's address.
     - low
     - Not fixed in hardware. The interface specification forbids
       overlapping ranges and defines the outcome (a group is saved under
       the address of its last write), because a check over all 64 entries
       at every map write costs more than the fault.
     - none, listed as a weakness
   * - R7
     - Under write backpressure, beats queue in the staging buffer, so a
       beat whose own path never stalled reached the port 13 cycles after
       its row read, and a latency bound that only left out stalled cycles
       failed.
     - medium
     - The 12-cycle bound applies to a save until its first write stall,
       as the requirements give it without backpressure, and the pacing
       model checks a bound on the staging write with or without
       backpressure.
     - RTL assertion in every run, pacing model (``make model``)
   * - R8
     - With the acknowledge judged against the request one cycle back, an
       early acknowledge raised at the edge its request rose was counted,
       and a good stage that answered at the edge a release dropped the
       requests raised a false error. An early acknowledge during ``rst_n``
       alone was lost.
     - medium
     - Each acknowledge edge is judged against the request two cycles back,
       and the judge and its error run through ``rst_n`` alone.
     - drain model (``make model``), ``test=drain_errors``,
       ``test=main_reset``
   * - C1
     - The die was 240.84 x 122.58 um, 1.965 to 1, while integration reads
       the block's boundary from the LEF and needs it twice as wide as tall.
     - medium
     - The west and east margins are 4.32 um, so the die is 245.16 x 122.58
       um with the frozen core, and every pin keeps its recorded place along
       its edge.
     - floorplan check and its bad outline case in continuous integration,
       sign-off goal on the die area (run 11)
   * - C2
     - The plan, README and integration notes still gave 49,000 planned
       cells, the planned outline of 246.24 x 123.12 um and a planned
       insertion of 250 ps.
     - low
     - The plan gives the corrected size of 27,000 cells from run 01 and the
       frozen outline once, and the measured clock figures stand in the
       README's table.
     - sign-off size against the ceiling of 54,000 (run 11)
   * - C3
     - The intake's skid register could no longer load, so its cells served
       no function.
     - low
     - Removed, with the coverage report as the reason, and an assertion
       checks that a taken write finds the head empty or leaving.
     - equivalence check, all bench runs, sign-off coverage and mutants
       (run 11)
   * - C4
     - A mutant that starts the save one row lower, one cycle later,
       survived, because the specification bounded no start latency. A
       second survivor changes no output.
     - medium
     - The specification bounds the first write request at 26 cycles after
       the save starts, the model gives the same figure and the testbench
       checks every save. The second survivor is equivalent, as the run 09
       record shows.
     - ``test=commands`` and every save of every run, sign-off mutants
       (29 of 30)
   * - C5
     - ``make bench`` built in Verilator, while the team simulates with the
       four-state simulator.
     - low
     - ``make bench`` runs in the four-state simulator, and ``make
       bench-verilator`` mirrors the sign-off bench build.
     - both targets, 11 runs each
   * - C6
     - The run records gave verdicts without paths.
     - low
     - ``make worst-paths`` tabulates the five worst setup and hold
       endpoints of each mode with their class, and ``make signoff`` runs it.
     - run 11 record
   * - C7
     - The layout picture showed mostly the M8 and M9 straps, and the macros
       and regions could not be made out.
     - low
     - The picture is drawn with the macros labelled by group, the cells by
       placement and the pins by edge, without the grid, with a routed
       picture beside it.
     - ``runs/layout.png`` and ``runs/layout_routed.png`` (run 11)


Release 1.1: drain skip mask
----------------------------

The change of release 1.1 was reviewed against the released interface
specification, the RTL of the drain sequencer and the control registers, the
testbench and the rule for ECOs, before its specification was written (rows
E1 to E6). Rows S1 to S12 give each case that the specification of the
change sets, with the directed check of ``test=drain_skip`` that covers it.
Rows D1 to D7 were found while the change was specified, modelled, built
and laid out.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - E1
     - A save that skipped stages 4 to 7 left the requests held, and a
       restore with no stage skipped found them held, did not drain, and
       replayed through four stages that were never drained. A save with
       every stage skipped held the block, and every later command skipped
       its drain.
     - high
     - The held requests keep the mask of the command that drained them,
       and a SAVE or RESTORE under another mask sets ``ERROR.COMMAND`` and
       has no other effect.
     - rows S9 and S10
   * - E2
     - The testbench reads 0x024 and 0x027 and writes 0x025 as unlisted
       addresses that answer SLVERR. A register at 0x024 would have answered
       OKAY, and the write would have skipped stages in the next save. The
       turn-around checker expected stage i+1 after stage i.
     - medium
     - ``DRAIN_SKIP`` is at 0x02C, which no test of release 1.0 probes, and
       the turn-around checker follows the next stage that the command does
       not skip, unchanged when none is skipped. The testbench's checks of
       request order, counting, first request, replay, idle requests and
       the ``rst_n`` readies follow the command's mask in the same way, so
       they too are unchanged at mask 0. None was removed or relaxed.
     - the 11 runs of release 1.0, unchanged, on the patched design
   * - E3
     - With only the command's copy of the mask, a stage gated while idle
       raised its acknowledge under a low request and set
       ``DRAIN_PROTOCOL``. With only the register, ``ctl_rst_n`` alone
       during a save reset the mask, and the gated stage's toggles were
       judged.
     - medium
     - The check reads both copies, and the specification names them, the
       edges at which they apply and what each reset does to them.
     - rows S6 to S8
   * - E4
     - A save with every stage skipped that passed through the drain states
       took about 4 cycles more than the held-request start, which already
       reaches the bound of 26.
     - medium
     - A command with every stage skipped goes from idle straight to its
       save or restore, as with held requests, and its start is measured
       from the edge that takes the last transfer of the ``CTRL`` write.
     - row S5
   * - E5
     - An RTL edited in place would have made the rebuilt start differ from
       release 1.0, so the ECO would not have started from the released
       layout.
     - high
     - The release 1.0 RTL, models, tests and scripts are unchanged. Every
       change of release 1.1 is a patch in ``eco/`` that make applies to a
       copy, with its own sign-off configuration that includes the locked
       limits.
     - ``make skip-start-check``: the rebuilt DEF equals release 1.0's
   * - E6
     - Timing repair on the routed start could resize or move start cells,
       which the frozen placement check fails.
     - low
     - The timing stage holds every start cell at its size and place, and
       repairs by sizing the patch's cells and adding cells. A start cell
       that moved would be listed under the exceptions with its reason.
     - sign-off frozen check, no start cell moved
   * - S1
     - No stage skipped: the block must drain and save as release 1.0.
     - high
     - Required by the specification.
     - ``test=drain_skip``, and the 11 runs of release 1.0
   * - S2
     - Each stage skipped alone, its acknowledge clamped high or low.
     - high
     - Required by the specification.
     - ``test=drain_skip``, all twelve stages, a save and a restore each
   * - S3
     - The first and the last stage skipped, alternate stages, and masks
       that leave one stage or skip a run of stages.
     - medium
     - Required by the specification.
     - ``test=drain_skip`` (0x801, 0x555, 0xAAA, 0x7FE, 0xFFE, 0x7FF, 0x3C0),
       with the turn-around checked across skipped stages
   * - S4
     - The wait for low acknowledges and its timeout must pass over skipped
       stages.
     - medium
     - Required by the specification.
     - ``test=drain_skip``, skipped stages high and a drained stage stuck
       high
   * - S5
     - Every stage skipped: no drain, HELD with every request low, and the
       save start within 26 cycles of the ``CTRL`` write.
     - high
     - Required by the specification.
     - ``test=drain_skip``, which reaches 26 with writes in flight
   * - S6
     - A gated stage whose acknowledge sits high or toggles while the block
       is idle.
     - medium
     - Not judged while ``DRAIN_SKIP`` names it, judged otherwise.
     - ``test=drain_skip``
   * - S7
     - The same stage during a save and a restore that skip it, while an
       early fall of a drained stage must still be caught.
     - medium
     - Required by the specification.
     - ``test=drain_skip``
   * - S8
     - ``ctl_rst_n`` alone during a save that skips the gated stage, and
       ``rst_n`` alone.
     - medium
     - The command copy keeps the stage unjudged through ``ctl_rst_n``, and
       the register copy through ``rst_n``.
     - ``test=drain_skip``
   * - S9
     - SAVE and RESTORE while the requests are held under another mask.
     - high
     - Refused with ``ERROR.COMMAND``, and nothing else changes.
     - ``test=drain_skip`` (four pairs of masks), ``test=random +seed=2``
   * - S10
     - A mask change during a drain, a save, a restore and while the
       requests are held.
     - medium
     - The running command keeps its mask, and the next command takes the
       new one or is refused.
     - ``test=drain_skip``
   * - S11
     - The register's byte strobes, its neighbours and its resets.
     - low
     - ``ctl_rst_n`` alone clears it and ``rst_n`` alone keeps it, and 0x024
       and 0x028 stay unlisted.
     - ``test=drain_skip``
   * - S12
     - Random traffic with masks.
     - medium
     - The random run draws masks from a source of its own, so its other
       draws are those of release 1.0.
     - ``test=random +seed=2``
   * - D1
     - Laid out as an ECO, the mask compare on the command path and the
       choice of the next stage behind the acknowledge missed setup by
       1,080 ps after the patch and by 384 ps after repair.
     - high
     - The compares of ``DRAIN_SKIP`` with the held mask and with 0xFFF,
       and the first and next stage to drain, are taken from flops a cycle
       ahead. Both are steady for longer than that, because a command
       reaches the main sequencer at least two cycles after its mask write,
       and an acknowledge counts at least three cycles after its stage is
       chosen.
     - run 13 record, all 12 runs
   * - D2
     - The specification did not say when the command copy ends for a
       command whose requests never rose (every stage skipped, a timeout,
       a release during the wait).
     - low
     - It ends when the drain sequence is idle again with every request
       low.
     - ``test=drain_skip``
   * - D3
     - The specification did not tie a ``DRAIN_SKIP`` write to an edge, so
       the exemption of an acknowledge near the write could not be checked.
     - low
     - The write takes effect at the ``clk_ctl`` edge at which
       ``axi_bvalid`` rises for it. The testbench still leaves
       acknowledge edges within a few cycles of a mask change unjudged.
     - ``test=drain_skip``, weakness listed
   * - D4
     - ``DRAIN_SKIP`` written during a drain to name a stage that the
       command drains exempts that stage's early rise.
     - low
     - Kept as specified, since the register copy names a gated stage. The
       specification gives the outcome among the requests that meet.
     - ``test=drain_skip``
   * - D5
     - No test pins the two cycles by which the flopped mask compares of
       row D1 run ahead of a command, because the testbench's AXI master
       brings a command at the earliest four cycles after its mask write.
     - low
     - none, listed as a weakness
     - none
   * - D6
     - The drain model found that a restore which ends while ``ctl_rst_n``
       is asserted drops the command copy of a gated stage before software
       can write ``DRAIN_SKIP`` again, so its next acknowledge edge sets
       ``DRAIN_PROTOCOL``.
     - low
     - Kept. The specification gives the outcome and tells software to
       write the mask first after the reset and clear the error.
     - drain model counterexample, ``test=drain_skip``
   * - D7
     - The same with a wait for low acknowledges that times out while
       ``ctl_rst_n`` is asserted.
     - low
     - As D6.
     - drain model counterexample, ``test=drain_skip``


Release 1.2: spare cells and open verification items
----------------------------------------------------

The spare-cell plan of release 1.2 was reviewed against the requirements
and the whole plan (rows R1 to R4). Rows V1 to V7 close the verification
items that release 1.1 left open.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Spare scan flops on no chain, with every input tied, fail the scan
       flush and the figures check, leave the hand-off's scan order out,
       and would be unscanned functional flops once used.
     - high
     - Each spare flop has ``SE`` on ``scan_en`` and is stitched into the
       chain ahead of the nearest flop of its own clock leaf. The chains
       stay within 10% (562 to 591 flops).
     - scan flush and figures checks of the release 1.2 run
   * - R2
     - Spare flops with their clocks tied off leave register clock pins
       unclocked, which the constrained-timing check and the hand-off SDC
       check reject.
     - high
     - Each spare flop hangs on a free-running ``clk`` leaf beside a sink of
       it: the nearest whose foreseen arrival keeps the skew within its
       limit less 8 ps. A gated leaf left the spare's next state undecided
       in equivalence, and the nearest free-running flops put skew at
       80.9 ps (run 17).
     - clock report and sign-off clock checks of the release 1.2 run
   * - R3
     - The pair-channel regions keep ungrouped cells out, so a channel got
       no spare, and a site of the outer upper west channel was 23 um from
       the nearest legal free site.
     - medium
     - Two clusters in each channel join the tile's group, on the same frame
       sites in every tile and mirrored in the east array. The distance is
       measured on the legalized DEF.
     - ``make spare-check`` in ``make spare-signoff``
   * - R4
     - Routing the ties on the routed database let the router move
       neighbours and clock trunks, and a 10 ps shift on the +9.4 ps hold
       path would have needed a repair that the goals did not allow.
     - medium
     - Only the nets that the spares touch are routed, with every other net
       held out of the router's reach. The goal on rerouted nets is set from
       the touched nets, no repair is planned, and timing is signed off in
       full.
     - goals and slack of the release 1.2 run
   * - V1
     - In one block of ``test=drain_skip``, Verilator and the four-state
       simulator reached a save 8 cycles apart, with 252 and 251 dirty
       registers.
     - medium
     - A testbench race. Two random draws in one expression were evaluated
       in opposite orders by the two simulators, so one register address
       differed from cycle 18042 on. The same pattern stood in
       ``test=commands`` and in the random run's gating. Each draw now has
       a statement of its own, and the bench drivers act a quarter of the
       low phase after each falling edge, which removed three same-edge
       races that moved no transfer.
     - the 12 runs of release 1.2, port traces equal cycle for cycle in
       both simulators
   * - V2
     - Rows D1 and D5: nothing checked that a command reaches the main
       sequencer at least two cycles after its mask write.
     - medium
     - A bench check, active in every run in both simulators, requires the
       last transfer of a ``CTRL`` command write to come at least two
       ``clk`` cycles after the register copy of ``DRAIN_SKIP`` changed,
       and the copy not to change again before the response. The check
       stands at the AXI4-Lite port, because the sign-off bench check
       refuses a reference into the design. A directed sequence writes
       ``DRAIN_SKIP`` and then ``CTRL`` as fast as the protocol allows, in
       three forms. The check never fired.
     - ``test=drain_skip`` and every run of release 1.2
   * - V3
     - A mutant of the control reset synchronizer survived, because the
       bench took AXI4-Lite readies that fell as late as the ninth sample
       after ``ctl_rst_n`` fell.
     - medium
     - The specification gives the edge once (the second rising edge of
       ``clk_ctl`` after ``ctl_rst_n`` falls), and the bench judges it
       exactly.
     - ``test=ctl_reset``: the mutant is caught in release 1.2 and survives
       in release 1.1
   * - V4
     - Row D3: acknowledge edges within a few cycles of a mask change were
       left unjudged.
     - low
     - The register copy reaches the judge with no synchronizer, so no
       window is inherent. The bench takes the copy at the ``clk_ctl``
       edge at which ``axi_bvalid`` rises and judges every edge by it, with
       a rise placed at each of 12 offsets around a write that names the
       stage and one that stops naming it.
     - ``test=drain_skip``
   * - V5
     - Release 1.1 was checked for DRC on the 65 windows of its own run
       only.
     - low
     - Four more seeds are run on the release 1.1 and 1.2 layouts, as for
       release 1.0. They reach 160 and 159 of the 325 windows, none with a
       marker beyond a stock block's.
     - ``make skip-drc-seeds`` and ``make spare-drc-seeds``, run 20 record
   * - V6
     - The 1.1 goal on cells added was raised from 600 to 760 after a run
       had missed it.
     - low
     - The run 13 record says so. The 1.2 goals were set from the plan
       before the first run.
     - run 13 record, release 1.2 plan
   * - V7
     - The README called equivalence proved, while the sign-off rtl check
       leaves six compare points to random simulation.
     - low
     - The README and the run records say which check proves what.
     - README, run records of releases 1.1 and 1.2
   * - V8
     - The command copy of the mask has no reset and is unknown from
       power-up to the first command.
     - low
     - None needed. The judge reads the command copy only while a drain is
       running or requests are held, and the only way out of idle loads the
       copy. A directed sequence pulses every acknowledge before the first
       command after each reset and reads ``ERROR`` exactly.
     - ``test=drain_skip``, also from all-ones and random starts

Release 1.3: drain skip mask kept through a control reset, metal-only
---------------------------------------------------------------------

The release 1.3 change was reviewed against the requirements, the whole plan
and the released design, for faults at resets, errors and mode changes and
in the metal-only build (rows M1 to M4).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - ``full_reset`` is a level on ``clk`` and ``drain_skip_q`` is clocked
       on ``clk_ctl``. With ``rst_n`` released between edges 5 and 6 and
       ``ctl_rst_n`` falling between edges 4 and 5, ``full_reset`` is high
       only from edge 6 to edge 7, no ``clk_ctl`` edge samples it, and the
       page map is cleared while ``DRAIN_SKIP`` keeps its value at one
       ``ctl_phase``.
     - medium
     - The clear is ``full_reset`` or its copy held one more ``clk`` cycle
       on a spare flop. The divider is forced high while both resets are
       asserted, so the held copy meets a ``clk_ctl`` edge.
     - ``test=drain_skip`` with overlaps of one to six cycles at each
       ``ctl_phase``, and a sign-off fault with the hold removed
   * - M2
     - The drain model's assumption "gated stage skipped" discarded every
       state in which no copy of the mask skips the gated stage, and it left
       out both resets together, so the release 1.1 model passed the
       release 1.3 rule too.
     - medium
     - The release 1.3 model clears the mask only on both resets, takes
       ``ctl_rst_n`` alone at any time with a gated stage, and keeps the
       assumption only from a reset of both domains to the next mask write.
       A mutant that clears the mask on ``ctl_rst_n`` alone fails.
     - ``make metal-murphi``
   * - M3
     - A mask write taken at the ``clk_ctl`` edge before the control domain
       enters reset updates ``drain_skip_q`` one edge later, with its
       response cleared. In release 1.1 the reset then cleared the register,
       and in release 1.3 it keeps the new value, against the bench monitor,
       which applied a write only when ``axi_bvalid`` rose with ``ctl_rst_n``
       high.
     - medium
     - The specification gives the outcome: a write for which
       ``axi_bvalid`` rises at or before the edge at which the control
       domain enters reset takes effect and its response is lost, and later
       ones are lost. The bench follows it.
     - ``test=drain_skip``, a write at each offset of ``ctl_rst_n``
   * - M4
     - The new clear runs from ``clk`` flops to ``clk_ctl`` flops in 943 ps
       with same-edge hold, not in the 1,886 ps of the control domain, and
       ``full_reset``'s tree spans the die on M1 to M7, so a tap on its root
       would reroute it on every layer.
     - low
     - The path is budgeted as ``clk`` to ``clk_ctl``. Taps are taken on
       buffered branches, the patch keeps its touched nets on M1 to M4, the
       held layers follow them, and a hold fix may use spare buffers only,
       bounded in the plan.
     - slack, frozen and goals of the release 1.3 run

Release 2.0: the 1.2 GHz grade
------------------------------

The plan for the 1.2 GHz grade was reviewed against the requirements, the
whole plan, the grade's limits and the locked testbench, with the budgets
recomputed at 833 ps against the release 1.0 sign-off timing at SS (rows F1 to
F5). The plan for release 2.1, which gates the macro clocks of the grade, was
reviewed in the same way, with the power estimate recomputed from the
workload activity and the gate enable slacks at 833 ps (rows G1 to G3).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - ``mem_wr_ready`` enables the clock gates of the port data and the
       write address and steps ``spare_head_q``. A gate's clock runs about
       110 ps ahead of the mean register arrival, so with release 1.0's
       delays these endpoints fall from +91.6 to +102.0 ps at 943 ps to
       -18.4 to -8.0 ps at 833 ps. ``mem_rsp_valid`` into the return gate
       falls from +147.7 to +37.7 ps.
     - high
     - A budget row for a port into a gate enable, and the endpoints
       reported by name at placement, after the tree and at sign-off. The
       gates were to stand at leaf level beside the south pins, or become
       load enables by an RTL patch if that failed. The placer put both
       gates beside the south pins, and the endpoints kept +65.9, +74.0,
       +66.8 and +80.1 ps at sign-off, so no patch was made.
     - runs 23 and 24, and the release run, by ``make fast-paths`` and the
       sign-off timing
   * - F2
     - The core is 27,970.9 um2, and release 1.0 fills 52.64% of it with
       cells, taps and macros. A 53% bound leaves about 100 um2 for a larger
       synthesis at 833 ps.
     - medium
     - Synthesis stays near release 1.0's area, at most 5,250 um2 with the
       scan flops, and upsizing is left to repair. Synthesis at 833 ps gave
       5,166 um2, so that cells, taps and macros fill 52.82% of the core.
     - the floorplan check and the figures check of the grade
   * - F3
     - The size check allows 1.5 times the ``cells`` setting, so a
       synthesis of 60,000 cells passed under ``cells = 54000``.
     - low
     - The grade's limits add ``size_ratio = 1.0``. The 1.06 GHz limits keep
       their form, since releases 1.0 to 1.3 were signed off under them.
     - the size check of the grade (26,854 of 54,000)
   * - F4
     - The locked bench pending list holds one row ``*``, read as a key of
       no check.
     - none
     - Not a fault: the lock bounds what the project's own bench pending
       list may hold. Release 2.0 lists nothing there.
     - the lock check
   * - F5
     - The save start reaches its 26-cycle bound exactly, the beat latency
       uses 11 of 12 cycles and the drain turn-around 2 of 2, so a register
       that moves on these paths fails the locked bench.
     - medium
     - The plan forbids an RTL change that adds a cycle on them. Release 2.0
       changes no RTL.
     - the locked bench on the release 2.0 RTL
   * - G1
     - The first plan opened the map gate only while the intake or a restore
       had a write in flight. The workload run begins with 64 AXI4-Lite map
       writes while the intake is idle. Each raises the map enable in
       ``turn_q`` with the gate closed, so the write is answered OKAY and
       lost, and every later intake write counts as unshadowed. A map read
       during a save returns stale data in the same way, and the wipe after
       a reset of both domains (``wipe_q``) leaves old pages valid. The late
       term of the map enable is the dirty-row OR in ``write_ok`` (+142.3 ps
       at 943 ps, about +32 ps at 833 ps), not the intake head.
     - high
     - The map gate enable is ``head_valid_q || restore_mode || turn_q ||
       wipe_q``, taken from registers, which covers every term of the map
       enable at about the same share of 78%. The plan lists the terms that
       each gate enable covers.
     - the locked bench (``test=workload``, ``test=page_map``,
       ``test=main_reset``, ``test=ctl_reset``) on the 2.1 RTL, and the
       fault cases ``fault_gate_map_turn`` and ``fault_gate_map_wipe``
   * - G2
     - The shared tree step sets every macro ``clk``, ``rclk`` and ``wclk``
       pin aside and hangs it on a ``clkbuf_macro_*`` buffer fed above the
       nearest leaf. On the 2.1 netlist this cuts the 21 nets from the gates
       to the macros. Each macro sees every edge again, the power stays near
       147.9 mW, and the final netlist differs from the RTL at the 21 macro
       clock pins. Continuous integration stops at global placement and
       would not see it.
     - high
     - With ``FLOW_MACRO_CLOCK_GATES`` set, for release 2.1 only, the tree
       step sets each gate's clock pin aside instead, hangs the gate on the
       macro buffer and places it beside its macro pin. Releases 1.x and
       2.0 leave the variable unset and rebuild to their released DEFs.
     - the flow variable, the equivalence check of the final netlist with
       the 2.1 RTL, the power figure and the start checks of the release
       2.1 run (run 33)
   * - G3
     - Into a 25 fF macro clock pin at SS an ``ICGx4`` takes 82 to 94 ps,
       and the wrapper's ``ICGx1`` 128 to 153 ps with about 270 ps of slew,
       beyond the end of the macro views' table at 227 ps. A pair-channel
       leaf reaches its flops near the mean arrival (239.5 ps in release
       2.0), so a macro behind a gate on that leaf lands near 330 ps. That
       is 90 ps of skew against the 80 ps limit, or about 370 ps of
       insertion if the flops are delayed to match, and the macro inputs
       (+12.1 ps of hold at worst in release 2.0) lose their 25 ps advance.
     - medium
     - Each gate hangs on a macro buffer that may be fed up to six levels
       above the leaf, and is sized from ``ICGx2`` to ``ICGx5`` for at most
       100 ps of slew at its macro pin. The buffer sets the macro pin at the
       mean register arrival less 25 ps at SS. The registered gate enables
       have room for the earlier gate clock (the bank path from
       ``access_q`` to ``ce_in`` has about +486 ps at 833 ps).
     - the clock report (insertion, skew, arrival spread per macro group)
       and the hold at FF in the release 2.1 run (run 33)

   * - P1
     - Full page map, one dirty register saved with the requests left held,
       ``RESTORE_LENGTH`` equal to ``SAVE_LENGTH``, an intake write at every
       cycle around the ``CTRL.RESTORE`` write. The sequencer takes the
       command at edge w+5, and ``reg_in_ready``, a flop loaded from the
       stall of the cycle before, takes one more write at w+6. The settle
       step passed at that edge, so ``restore_mode`` keeps the write in the
       intake head, and the restore waits for an idle intake for ever with
       ``STATUS`` at 0x64. The same at the third edge after the last
       acknowledge counts, and with ``DRAIN_SKIP`` at 0xFFF.
     - high
     - ``gctx_ctrl`` stalls the intake from the edge at which the sequencer
       enters a save, restore or clear state (``stall_enter``), so the last
       write is taken at that edge and is in the head while the settle step
       looks. Every state change into a stalled state is covered: idle to
       save, restore or clear, and drain to save or restore.
     - the release 2.2 bench cases of ``test=commands`` and the fault case
       ``fault_port_settle_2.2``
   * - P2
     - As P1 with ``CTRL.SAVE`` and one dirty register in bitmap row 40: an
       intake write to bitmap row 0 taken at w+6 is missing from the record
       and stays dirty, because the scanner has already taken its first row
       from the row summary. Random workloads met it in 19 of 64 runs.
     - high
     - As P1.
     - as P1
   * - P3
     - As P1 with ``CTRL.CLEAR``: the late write's bitmap bit is not written,
       but the row summary flop is set after the clear has reset it, so
       ``STATUS.DIRTY`` stays set over an empty bitmap and every page map
       write is refused.
     - medium
     - As P1.
     - as P1
   * - P4
     - ``ctl_rst_n`` low for 4 cycles across a read of ``BASE_LO``. The
       readies fall at the control domain's reset entry, but the response
       channels reset a ``clk_ctl`` cycle later, so ``axi_rvalid`` rises at
       the entry edge and is still high when the master leaves reset. A
       write response behaves alike.
     - medium
     - ``gctx_axi`` clears both response channels on the port reset, at the
       edge at which the readies fall. A write begun at that edge still acts
       on its register, with its response lost, as the specification gives.
     - the release 2.2 bench cases of ``test=ctl_reset`` and the fault
       cases ``fault_port_response_2.2`` and ``fault_port_read_response_2.2``
   * - P5
     - ``CTRL.SAVE`` from idle with ``rst_n`` falling two or three cycles
       after the write. The sequencer takes the command in the cycle in
       which the main port reset already leads the main reset, and the link
       counts every request that meets the port reset as failed, so
       ``ERROR`` reads ABORT and COMMAND together. A page map write whose
       turn comes as the reset begins is made, but the reset clears the
       access's answer, or the answer that the control domain has not
       sampled yet, so the write is answered SLVERR with ``ERROR.MAP``
       although the map holds it.
     - medium
     - The main domain keeps its answer through a reset of its own until
       the request falls, carries a map access that has taken its turn to
       its answer, the link judges a request with an answer by that answer,
       and it ends a request as failed only once the main logic is in reset
       with no answer and no map access in flight.
     - the release 2.2 bench cases of ``test=main_reset`` and the fault
       cases ``fault_port_report_2.2``, ``fault_port_finish_2.2``,
       ``fault_port_answer_2.2``, ``fault_port_map_answer_2.2``,
       ``fault_port_map_taken_2.2`` and ``fault_port_map_wait_2.2``
   * - P6
     - ``constraints/gctx_shift.sdc`` holds ``scan_en`` at 1, and a constant
       port starts no path, so no mode times ``scan_en`` to the scan flops'
       select pins or the clock gates' test enables. The 2.0 and 2.1 flows
       keep it out of setup repair, and its tree missed the functional
       budget by 86.6 ps, about half a nanosecond of delay.
     - medium
     - ``constraints/gctx_fast_shift.sdc`` leaves ``scan_en`` free in
       ``shift`` and times it as an input with the port budget of that mode
       (6 ns of the 10 ns period). No exception is added.
     - the sign-off timing of ``shift`` in the release 2.2 runs
   * - P7
     - A restore with a ``MAP`` read on the AXI4-Lite port near its end.
       The page map turn comes in the cycle after the expander forms the
       last register, which holds that register for the cycle, while the
       replay port is empty. At the next edge the record has ended, every
       beat is in, the replay port and the intake path are empty, so the
       sequencer returns to idle and releases the requests before the
       register has moved on. The requests fall 2 cycles after it appears
       on the replay port, up to 7 cycles before its transfer with
       ``replay_ready`` low, and ``reg_in_ready`` rises a cycle after it
       appears. The shadow write of the register still completes. Releases
       1.0 to 2.2 carry it.
     - medium
     - Release 2.3: the sequencer's return to idle also waits for the
       expander's register (``record_ended``), as its release of the
       requests already did.
     - ``test=page_map`` of the release 2.3 testbench: a ``MAP`` read and a
       refused ``MAP`` write transferred at each edge from 11 before to 12
       after the last beat's return, for a one-beat record and for a
       two-beat record whose last register is formed alone, with
       ``replay_ready`` high and held low past the end, each restore end
       judged against the specification. It fails on the release 2.2 RTL
       in all eight combinations (run 39). The restore end probe on
       release 2.3 finds no early end in 12,000 restores at 16 lanes and
       none at 8.

Suspected and not shown: the scanner's worst path holds four ``FAx1`` and an
``OR4x1`` of the L flavour, so that threshold choice alone might not close
it; and ``ctl_phase`` and the resets keep budgets of half a period, which
scale with the clock where the other ports do not. At placement the scanner
kept +50.9 ps, and ``ctl_phase`` has 388.5 ps inside the block.

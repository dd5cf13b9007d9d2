Run 38: restore end probe
=========================

The interface specification gave the end of a restore as two fixed steps:
the requests fall 3 cycles after the last replay transfer, the intake opens
a cycle later, and with a longer ``RESTORE_LENGTH`` 5 cycles after the last
beat returns. A check of release 2.2 at its ports saw the intake open 2, 3
or 4 cycles after the last replay transfer, and hundreds of cycles later
with a longer ``RESTORE_LENGTH``. Run 38 measured the restore end on the
RTL, so that the specification could give bounds that hold in every case.

What was run
------------

``make fixed-probe-restore`` (release 2.2 RTL at 16 lanes), ``make
fixed-probe-restore PROBE_LANES=8`` and ``make probe-restore`` (release 1.0
RTL at 16 lanes), on commit c5beb8f. Each runs 12,000 restores in Verilator,
3,000 under each of four seeds. A restore follows a save of 1 to 200
registers and a ``CTRL.CLEAR``, and reads one of three records:

- the saved record with ``RESTORE_LENGTH`` equal to ``SAVE_LENGTH``,
- the saved record followed by a zero beat and 0 to 300 more beats, read
  with the longer length,
- a zero beat at the record base, read with a length of 1 to 301.

``replay_ready`` is always high, random at 30% to 90% or in bursts of 1 to
20 cycles, the memory latency is 3 to 47 cycles with random return gaps in
half of the restores, and half of the restores that replay a register get
a ``MAP`` read on the AXI4-Lite port when 0 to 11 registers are left. The
probe reads three internal signals, the record end, the beats then in the
staging buffer and the page map turn, because the ports do not show them.
It is a measurement and runs in neither continuous integration nor ``make
signoff``.

Results
-------

Edges count from the edge that accepts the last replay transfer (A), from
the edge that accepts the last memory return (M), and from the edge that
accepts the return of the beat that holds the record's closing zero word
(Z).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 16 lanes
     - 8 lanes
   * - requests fall, ``RESTORE_LENGTH`` as saved or longer
     - A+3 in 7,949 of 7,956
     - A+3 in 8,007 of 8,013, A+4 or A+5 in 6
   * - requests fall at the later of A+3 and Z+7
     - every restore but 7
     - every restore
   * - intake opens, full length, no page map turn near the end
     - A+2, A+3, A+4 (800, 256, 2,134)
     - A+2, A+3, A+4 (781, 227, 2,190)
   * - intake opens, full length, a page map turn near the end
     - A+2 to A+5, and 6 early ends
     - A+2 to A+5
   * - intake opens after the last return
     - M+5 at least
     - M+5 at least
   * - zero first word, length 1
     - requests Z+7, intake Z+6 (1,004)
     - requests Z+7, intake Z+6 (979)
   * - beats waiting in the staging buffer at the record end
     - 0 to 128
     - 0 to 128

The opening never came later than max(A+4, M+6) plus one cycle for each beat
that waited in the staging buffer at the record end and one for a page map
turn near it, and never earlier than A+2 or M+5, except in the early ends
below. The release 1.0 RTL gave tallies equal to release 2.2's, line for
line, so the restore end is the same in every release. The specification
now gives these bounds in its Restore section.

Early end after a page map turn
-------------------------------

A first version of the probe, which held every restore to the bounds
above, listed 14 figures outside them at 16 lanes, two in each of 7
restores. In each, a page map turn held the last
register in the expander for one cycle while the replay port was empty.
The sequencer saw the record ended, every beat in, the replay port and the
intake path empty, and returned to idle with the release set, one cycle
before the register reached the replay port. The probe's trace of seed 2
shows it (``reg`` is the expander's register, ``state`` the sequencer's)::

   edge 1386052: turn 1 reg 1 ended 0 finished 0 replay_empty 0 idle 1 state 4 release 0 | replay 1/1 req fff ready 0
   edge 1386053: turn 0 reg 1 ended 1 finished 1 replay_empty 1 idle 1 state 4 release 0 | replay 0/0 req fff ready 0
   edge 1386054: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 0 state 0 release 1 | replay 1/0 req fff ready 0
   edge 1386055: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 0 state 0 release 0 | replay 1/0 req fff ready 1
   edge 1386056: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 0 state 0 release 0 | replay 1/0 req 000 ready 1
   edge 1386057: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 1 state 0 release 0 | replay 1/0 req 000 ready 1
   edge 1386058: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 1 state 0 release 0 | replay 1/0 req 000 ready 1
   edge 1386059: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 1 state 0 release 0 | replay 1/0 req 000 ready 1
   edge 1386060: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 1 state 0 release 0 | replay 1/0 req 000 ready 1
   edge 1386061: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 1 state 0 release 0 | replay 1/0 req 000 ready 1
   edge 1386062: turn 0 reg 0 ended 1 finished 1 replay_empty 0 idle 1 state 0 release 0 | replay 1/1 req 000 ready 1
   edge 1386063: turn 0 reg 0 ended 1 finished 1 replay_empty 1 idle 1 state 0 release 0 | replay 0/1 req 000 ready 1

The requests fell at 1386056 and the last register was taken at 1386063,
7 cycles later. In all 7 restores the requests fell 2 cycles after the
register appeared on the replay port and the intake opened a cycle after
it appeared. The requests fell from 1 cycle after the register's transfer
to 7 cycles before it::

   early end: last register offered at 219138, ready rose at 219139, requests fell at 219140, taken at 219139
   early end: last register offered at 1386054, ready rose at 1386055, requests fell at 1386056, taken at 1386063
   early end: last register offered at 811548, ready rose at 811549, requests fell at 811550, taken at 811554

The shadow write of the register completes, since its lookup had begun.
The fault is design review row P7. It lies in the frozen sequencer, so
releases 1.0 to 2.2 carry it, and it is not mended: the mend is an RTL
change that needs a release of its own. The specification gives the early
end and tells software not to access the page map while a restore runs.
The probe now tallies these restores as early ends and prints each one.
2,007 restores at 16 lanes had a page map turn near the end; at 8 lanes
2,057 had one and none ended early, since the timing of the turn against
the last register differs there, although the logic is the same.

Not checked
-----------

- No testbench case covers the early end, and the locked bench of release
  2.2 passes with it.
- Page map writes during a restore (answered SLVERR) take the same turn and
  were not driven, nor more than one page map access near the end of one
  restore, nor resets during the restore end.
- The probe runs each RTL in Verilator only, not in the four-state
  simulator.

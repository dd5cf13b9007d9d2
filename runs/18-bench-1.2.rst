Run 18: the release 1.2 testbench
=================================

Release 1.2 keeps the release 1.1 RTL and strengthens its testbench by one
patch, ``eco/tb-1.2.patch``, applied on top of the release 1.1 bench. These
runs close the verification items that release 1.1 left open (review rows V1
to V4 and V8). Each was run in Verilator through the sign-off command
(``--only design,bench`` and ``--only mutants``) and in the four-state
simulator by ``make spare-bench``.

Simulator difference in drain_skip
----------------------------------

In one block of ``test=drain_skip`` the release 1.1 bench reached a save at
cycle 19381 with 252 dirty registers in Verilator, and at cycle 19373 with
251 in the four-state simulator. Both passed. A per-cycle sample of every
port and of the main state in both simulators matched from sample 4 to
sample 18042, the first write of the block that saves with every stage
skipped while the intake streams writes::

   verilator  cycle 18042: trace intake 0x84a2 = 0x55701ccf
   four-state cycle 18042: trace intake 0x84aa = 0x55701ccf

The bench built those addresses as ``row * 64 + 16 * random.below(4) +
random.below(BANKS)``. The language leaves the order of the two operands
open, and the four-state simulator draws left to right while Verilator draws
right to left, so the two draws went to opposite fields. A later random
write hit one of the four-state simulator's addresses (0x17ac) and none of
Verilator's (0x178a), which gave 251 against 252 dirty registers and a
save that began 8 cycles later in Verilator. The same pattern stood in
``test=commands`` and in the random run's gating of stages, where with seed
2 stage 1 toggled in Verilator and stayed high in the four-state simulator from sample 1367.
Each draw now has a statement of its own, in the written order.

Three more differences were races of a test step and a bench driver at the
same falling edge, each moving no transfer: ``reg_in_valid`` one cycle apart
in ``test=main_reset`` (sample 3685), ``mem_wr_ready`` in ``test=ctl_reset``
(sample 3292) and ``drain_ack[5]`` in ``test=drain_skip`` (samples 41616 and
42292). The bench drivers now act a quarter of the low phase after each
falling edge, so that a test step taken at an edge is always seen by the
drivers at that edge. The port traces of the two simulators are now equal,
cycle for cycle, in all 12 runs, and both report::

   cycle 19373: save at 0x0007300000: 53 beats, 251 dirty registers

Command lead over the mask write
--------------------------------

Review rows D1 and D5 rest on a command reaching the main sequencer at least
two cycles after its ``DRAIN_SKIP`` write. A bench check in every run now
requires the last transfer of a ``CTRL`` command write to come at least two
``clk`` cycles after the register copy of the mask changed (at the rise of
``axi_bvalid`` for the mask write, or during ``ctl_rst_n`` and the 8 cycles
after it), and the copy not to change before the command's response. It
stands at the AXI4-Lite port, since the sign-off bench check refuses a
reference into the design::

   fail bench/inside: 1 places where the bench reaches inside the design: ...gctx_tb.sv:183 dut.u_ctrl

A directed sequence in ``test=drain_skip`` writes ``DRAIN_SKIP`` and then
``CTRL`` as fast as the protocol and the readies allow, with ``bready`` held
high, in three forms: address and data together with the next write in the
cycle after the handshake, address ahead of data, and data ahead of address.
The port lead is 4 cycles in the first form and 6 in the others, and an
uncommitted probe saw the main sequencer take the command 9 and 11 cycles
after the mask changed. The check never fired. On a copy of the AXI slave
whose readies ignore its full flags it failed as it should::

   FAIL cycle 34378: DRAIN_SKIP changed from 0x000 to 0xfff before the SAVE or RESTORE taken at the port was answered

Readies after ctl_rst_n
-----------------------

The interface specification now gives the edge: the AXI4-Lite readies are
low from the second rising edge of ``clk_ctl`` after ``ctl_rst_n`` falls,
which is the third or fourth rising edge of ``clk``. The bench counts
``clk_ctl`` edges from ``ctl_phase`` and judges that edge exactly. The
mutant that the mutants check draws with ``--seed 11``, ``gctx_clocks.sv:73
'!ctl_sync_n || ctl_stage2_q' stuck at 0``, survived the release 1.1 bench
and is caught by the release 1.2 bench::

   1.1 bench, --seed 11: control 19 of 20 caught, all 29 of 30
   1.2 bench, --seed 11: 98,control,caught,test=ctl_reset
   FAIL cycle 2810: an AXI4-Lite ready is high 2 clk_ctl edges after ctl_rst_n fell

Acknowledge edges near a mask write
-----------------------------------

The register copy of the mask reaches the acknowledge judge with no
synchronizer, so no window is inherent. The bench now takes the copy at the
``clk_ctl`` edge at which ``axi_bvalid`` rises for the write, judges each
acknowledge rise one sample later against the copies as they stand after
that edge, and no longer leaves a window around the write. A new sequence
places a single rise of a gated stage at each of 12 offsets around a write
that names stage 5 and one that stops naming it, and reads ``ERROR`` after
each: 5 rises judged and 7 exempt, then 7 judged and 5 exempt. A copy of the
design with the register copy one ``clk_ctl`` cycle late at the judge, or
one ``clk`` cycle late, failed the new check (``ERROR reads 0x01, expected
0x00``) and passed the release 1.1 bench.

The unreset command copy of the mask
------------------------------------

The command copy of the mask has no reset, so in the four-state simulator it
is unknown from power-up to the first command. The judge reads it only
while a drain runs or requests are held, and the only way out of idle loads
it, so it never reaches a state bit or a port. A new sequence pulses each of
the 12 acknowledges before the first command after power-up, after a
``DRAIN_SKIP`` write of 0xA5C, after ``rst_n`` alone and after ``ctl_rst_n``
alone, and reads ``ERROR`` exactly after each pulse. ``test=drain_skip``
passes from an all-ones start and from random starts with seeds 2 to 6. A
copy of the design that lets the command copy exempt edges while idle failed
it in both simulators.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Four-state simulator (s)
     - Verilator (s)
   * - workload
     - 1.77
     - 0.29
   * - backpressure, seed 1
     - 2.18
     - 0.80
   * - sparse
     - 1.40
     - 0.91
   * - parity
     - 1.01
     - 0.10
   * - drain_errors
     - 1.22
     - 0.15
   * - page_map
     - 1.67
     - 1.85
   * - main_reset
     - 1.21
     - 0.35
   * - ctl_reset
     - 1.19
     - 0.21
   * - restore_length
     - 1.53
     - 0.55
   * - commands
     - 1.53
     - 0.44
   * - random, seed 2
     - 2.28
     - 1.31
   * - drain_skip
     - 2.25
     - 1.64

All 12 runs pass in both simulators, with the same notes line for line. The
release 1.2 bench still leaves about 22 acknowledge rises unjudged that fall
inside a reset or the 8 cycles after it, where ``ERROR`` cannot record them,
and the 3 samples after the requests fall. Coverage, mutants and the gate
simulations were run on it by the sign-off runs of runs 19 and 20.

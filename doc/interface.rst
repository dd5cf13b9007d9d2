Garcinia-CTX interface specification
====================================

Garcinia-CTX (`gctx`) keeps a shadow copy of the context registers that the
command processor writes to its graphics engine. When the engine is
preempted, you command a save, and the block drains the twelve downstream
pipeline stages, walks its dirty bitmap and writes the dirty registers to
memory as a packed record. A restore reads a record back, rewrites the
shadow and replays every register downstream. This document gives what is
seen at the ports and registers, fully enough to verify the block from it.
The Garcinia-CTX plan gives the internal structure.

This document describes releases 1.1 to 2.1. Release 1.1 adds the drain
skip mask (`DRAIN_SKIP`), with which you name the downstream stages that a
drain passes over, for example stages that are power-gated and whose
acknowledge is clamped. Release 1.0 lacks that register, answers an access
to 0x02C with SLVERR and drains every stage. With `DRAIN_SKIP` at 0 release
1.1 behaves exactly as release 1.0. Release 1.2 has the function of release
1.1. Release 1.3 keeps `DRAIN_SKIP` through a reset of the control domain
alone and clears it only on a reset of both domains together (see
`Resets`_). Release 2.0 is the 1.2 GHz grade of the block, with the release
1.3 function cycle for cycle at the ports, and release 2.1 is that grade with
each macro clocked only in the cycles in which it can be enabled, again with
the release 1.3 function cycle for cycle at the ports. Every other rule is the
same in all releases, and every text for release 1.3 holds for releases 2.0
and 2.1. Text marked
"(release 1.1)" holds from release 1.1 on, and text marked with a list of
releases holds for those releases only.

All ports are synchronous to `clk` except the AXI4-Lite ports, which are
synchronous to the control clock `clk_ctl` (every second rising edge of
`clk`, see `Clocks`_). A transfer on a valid/ready port takes place at a
rising edge at which both valid and ready are high. Every output is driven
by a flop and every input is captured in a flop, so no path crosses the
block combinationally.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 60

   * - Port
     - Dir
     - Width
     - Function
   * - `clk`
     - in
     - 1
     - Main clock, 943 ps (833 ps in releases 2.0 and 2.1).
   * - `rst_n`
     - in
     - 1
     - Main-domain reset, asynchronous, active low.
   * - `ctl_rst_n`
     - in
     - 1
     - Control-domain reset, asynchronous, active low.
   * - `ctl_phase`
     - out
     - 1
     - High in the `clk` cycle that ends on a `clk_ctl` rising edge.
   * - `reg_in_valid`, `reg_in_ready`
     - in, out
     - 1, 1
     - Register intake handshake from the command processor.
   * - `reg_in_addr`, `reg_in_data`
     - in
     - 16, 32
     - Register address and value.
   * - `replay_valid`, `replay_ready`
     - out, in
     - 1, 1
     - Replay handshake toward the downstream stages.
   * - `replay_addr`, `replay_data`
     - out
     - 16, 32
     - Replayed register address and value.
   * - `mem_wr_valid`, `mem_wr_ready`
     - out, in
     - 1, 1
     - Memory write handshake.
   * - `mem_wr_addr`, `mem_wr_data`
     - out
     - 40, 256
     - Byte address of the beat (32-byte aligned) and the beat.
   * - `mem_rd_valid`, `mem_rd_ready`
     - out, in
     - 1, 1
     - Memory read request handshake.
   * - `mem_rd_addr`
     - out
     - 40
     - Byte address of the requested beat (32-byte aligned).
   * - `mem_rsp_valid`, `mem_rsp_ready`
     - in, out
     - 1, 1
     - Read return handshake. Returns come in request order.
   * - `mem_rsp_data`
     - in
     - 256
     - Returned beat.
   * - `drain_req`
     - out
     - 12
     - Drain request to stage i (bit i).
   * - `drain_ack`
     - in
     - 12
     - Drain acknowledge from stage i (bit i).
   * - `axi_awvalid`, `axi_awready`, `axi_awaddr`
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address channel.
   * - `axi_wvalid`, `axi_wready`, `axi_wdata`, `axi_wstrb`
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data channel.
   * - `axi_bvalid`, `axi_bready`, `axi_bresp`
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response channel.
   * - `axi_arvalid`, `axi_arready`, `axi_araddr`
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address channel.
   * - `axi_rvalid`, `axi_rready`, `axi_rdata`, `axi_rresp`
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data channel.
   * - `scan_en`
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - `scan_in`, `scan_out`
     - in, out
     - 16, 16
     - Scan chain inputs and outputs. The outputs read 0 in the RTL.

Every valid output stays high, with its payload stable, until the transfer
takes place, except when `rst_n` is asserted (see `Resets`_). The block
expects the same of its inputs.

Shadow state
------------

The shadow holds 4,096 registers of 32 bits in 16 banks of 256 entries. A
register address `a` belongs to page `p = a[15:10]`. The page map has one
entry for each page:

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - The page is shadowed.
   * - base
     - 8
     - First shadow group of the page, in groups of 16 registers.
   * - bound
     - 11
     - Number of registers of the page that are shadowed, 0 to 1,024.

A write to `a` is shadowed when the entry of its page is valid,
`a[9:0] < bound` and `base*16 + a[9:0] < 4096`. It then goes to shadow
index `s = base*16 + a[9:0]`, which is bank `s[3:0]` and entry `s[11:4]`,
and sets the dirty bit of `s`. Any other write is accepted, not shadowed,
and counted in `UNSHADOWED`. A group is the 16 registers of one entry
across all banks. The block records, for each group, bits `a[15:4]` of the
last shadowed write to it, and a save names the group by that address.

Each bank word carries two even parity bits, one over `data[15:0]` and one
over `data[31:16]`. While `INJECT.PARITY` is set, every shadowed write
stores the first parity bit inverted, so that a later save reports a parity
error for that register.

Software must not give two valid pages overlapping shadow ranges. If it
does, a group is saved under the address of its last write.

Register intake
---------------

The intake accepts one write a cycle. Writes are applied to the shadow in
the order accepted, so the last of several writes to one register wins.
`reg_in_ready` is low:

- from the end of a drain until the save or restore that follows it ends,
- during a save or restore that starts without a drain, and during a clear,
- while the main domain is in reset and during the initialization after it,
- for one cycle for each page map access from the control registers.

The intake keeps accepting writes during a drain, because the command
processor may have to send writes that let the stages drain. `reg_in_ready`
is a flop, so the last write is taken at the second rising edge after the
drain's last acknowledge counts (see `Drain sequence`_). For a command that
starts without a drain, the last write is taken at the rising edge at which
the block takes the command, which is the edge before the one at which
`axi_bvalid` rises for its `CTRL` write. These writes count as accepted
before the command: they are in the save's record, and a restore or a clear
removes their dirty bits.

Save
----

You start a save by writing `CTRL.SAVE` while the block is idle. The block
drains the stages (see `Drain sequence`_), unless the drain requests are
already held high from an earlier drain, then waits until every accepted
write has reached the shadow, and writes the record of the dirty registers
to memory at `BASE`.

The record is a sequence of groups in ascending entry order (`s[11:4]`).
Only groups with at least one dirty register appear. Each group is a header
word followed by the data words of its dirty registers in ascending bank
order. The header is:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:20
     - Group address, bits `a[15:4]` of the registers of the group.
   * - 19:17
     - Zero.
   * - 16
     - Parity error: a dirty register of the group failed its parity check
       when it was read for the save.
   * - 15:0
     - Dirty mask, bit j for bank j. Never zero, so a header is never zero.

Words are packed eight to a beat, word j of a beat in
`mem_wr_data[32j+31:32j]`, and the last beat is padded with zero words. Beat
k is written to byte address `BASE + 32*k` modulo 2^40. A full context
(4,096 registers, 256 groups of 17 words) is 544 beats. An empty context
writes no beat. The save ends when its last beat is accepted, and
`SAVE_LENGTH` then gives its length in beats. A parity error found during
the save also sets `ERROR.PARITY`. A save leaves the shadow and the dirty
bitmap unchanged, and the drain requests stay high after it.

A save starts at the rising edge at which the acknowledge of the last stage
that the command does not skip counts (`drain_ack[11]` when no stage is
skipped, see `Drain sequence`_) or, when the requests are already held or
the command skips every stage, at the rising edge that takes the last of
the address and data transfers of the `CTRL` write. If a save that writes
at least one beat starts at rising edge n, `mem_wr_valid` is high from
rising edge n+26 at the latest, and from n+25 in release 2.2, whose intake
takes its last write one edge earlier. With fewer than 16 lanes each bound
is one edge later. The bound
includes intake writes that are still on their way to the shadow and a
first beat that takes words from four groups. It does not apply while a
page map access is in progress on the AXI4-Lite port, because such an
access can hold back the command or the last intake write.

With `mem_wr_ready` always high, a full context leaves at one beat a cycle:
at most 550 cycles from the first beat to the last. Every beat reaches the
memory write port at most 12 cycles after the bitmap row read of the group
that completes it, as long as the write channel has not stalled during the
save. Once `mem_wr_valid` has been high with `mem_wr_ready` low, beats queue
in the staging buffer and the bound no longer applies to the rest of that
save. The RTL holds an assertion on this bound.

Restore
-------

You start a restore by writing `CTRL.RESTORE` while the block is idle, after
setting `BASE` and `RESTORE_LENGTH` to the record's address and saved
length. The block drains the stages unless the requests are already held,
clears the dirty bitmap, then reads `RESTORE_LENGTH` beats from `BASE +
32*k` modulo 2^40 for k = 0 to `RESTORE_LENGTH - 1`, in order. Read requests
are issued only as buffer space allows, so `mem_rsp_ready` stays high while
a restore runs.

The record is parsed in order. For each register of each group, the block
writes the value into the shadow through the intake path, at the index that
the page map gives now (setting its dirty bit, with fresh parity), and sends
it on the replay port with `replay_addr = {header[31:20], j}` for bank j.
Registers leave in record order. The header's parity flag is ignored. The
record ends at a zero word where a header is due, or at the end of the last
requested beat. Beats that return after the end are accepted and discarded.
A group whose data words run past the last beat is cut short: the
registers received are written and replayed, and `ERROR.RECORD` is set.

Replay runs at one register a cycle while `replay_ready` is high: a full
record of 4,096 registers takes at most 4,160 cycles from the first replay
transfer to the last. The drain requests fall together 3 cycles after the
last replay transfer is accepted, or 7 cycles after the beat that holds the
record's closing zero word returns, if that is later. A record whose first
word is zero holds no register, so its requests fall 7 cycles after its
first beat returns.

The intake opens a cycle after the block returns to idle, which it does once
every register has been replayed, the restored writes have reached the shadow
and every requested beat has returned and left the staging buffer. That is at least 2 cycles after the
last replay transfer is accepted and 5 after the last beat returns, and at
most 4 after the last replay transfer or 6 after the last return, whichever
is later, plus a cycle for each beat past the end of the record that waits in
the staging buffer when the end is parsed, since such beats are read out and
discarded at one a cycle. With `RESTORE_LENGTH` equal to the record's length
the intake thus opens 2 to 4 cycles after the last replay transfer, from a
cycle before the requests fall to a cycle after them. A longer
`RESTORE_LENGTH` keeps it stalled until the last of its beats has returned.
For a record whose first word is zero, read with a `RESTORE_LENGTH` of 1,
the intake opens 6 cycles after that beat returns. A page map access holds
the replay for the cycle of its turn, and delays the opening by a cycle when
its turn falls in that cycle.

A restore with `RESTORE_LENGTH` of 0 leaves the dirty
bitmap as it is and ends with its drain. Its requests fall 5 cycles after
the drain's last acknowledge counts, or 2 cycles after `axi_bvalid` rises
for the `CTRL` write when they were already held, and 4 cycles later when
intake writes are taken at the end of the drain. `INJECT.PARITY`
applies to restored writes as to any other shadowed write, and restored
writes that the page map does not shadow are counted in `UNSHADOWED`.

Software must program the same page map for a restore as for the save.

Clear
-----

`CTRL.CLEAR` clears the dirty bitmap with 64 row writes. The intake is
stalled for 68 cycles, or up to 72 when intake writes are still on their way
to the shadow, from the rising edge at which the block takes the command.
The clear does not change the shadow data or the drain requests.

Drain sequence
--------------

Stage i is drained by raising `drain_req[i]` and waiting for `drain_ack[i]`.
Stages are drained in order, 0 to 11. A stage that the command skips
(release 1.1) is passed over: its request stays low and its acknowledge is
not waited for. The command's mask is the value of `DRAIN_SKIP` when the
command is taken, and is 0 in release 1.0.

1. Before it raises the request of the first stage that is not skipped,
   the block waits until the acknowledge of every stage that is not skipped
   is low. If one is still high after 1,024 cycles, the command ends with
   `ERROR.DRAIN_TIMEOUT` and no save or restore runs.
2. An acknowledge counts only if it rises while its request is high. If
   `drain_ack[i]` is first sampled high, with `drain_req[i]` high, at rising
   edge n, the request of the next stage after i that is not skipped is
   high from rising edge n+2 on, whatever stages are skipped between them.
3. After the acknowledge of the last stage that is not skipped counts, the
   stages are drained and the requests of the stages that are not skipped
   are held high (`STATUS.HELD`).

A command that finds `DRAIN_SKIP` at 0xFFF (release 1.1) goes from idle
straight to its save or restore, as it does when the requests are already
held, and `STATUS.state` never shows DRAIN for it. The drain then counts as
held, with every request low. `STATUS.HELD` is set one cycle after the
command is taken, so a `STATUS` read issued after the write response sees
it.

The held requests keep the mask of the command that drained them
(release 1.1). A SAVE or RESTORE that finds the requests held under a mask
other than the one that `DRAIN_SKIP` holds when the command is written sets
`ERROR.COMMAND` and has no other effect. Write `CTRL.RELEASE` first, and
then the command, which drains again under the new mask.

An acknowledge that rises while its request is low, or falls while its
request is high, sets `ERROR.DRAIN_PROTOCOL`, at any time, also while
`rst_n` is asserted. The block judges each acknowledge edge that it samples
at rising edge n against the request that it drove between edges n-2 and
n-1, because a stage answers from a flop. An acknowledge that rises in the
same cycle as its request is therefore early, and one that falls in the
cycle after its request falls is on time. A stage must raise its
acknowledge from a flop fed by its request, and never after the request
has fallen. An acknowledge
that was already high when its request rose does not count: the block
waits for it to fall and rise again, and you can end the wait with
`CTRL.RELEASE`.

In release 1.1 the acknowledge of a skipped stage is not judged while its
request is low. The block reads two copies of the mask for this:

- the register copy, `DRAIN_SKIP` as written, which `ctl_rst_n` resets
  to 0 in releases 1.1 and 1.2 and leaves as it is in release 1.3, and
- the command copy, taken with the command, which is in force from the
  rising edge after the one that takes the command until the drain
  sequence is idle again with every request low. That is when the
  requests fall or, for a drain that raised none, at a timeout, a release
  or the end of a restore. A save under 0xFFF keeps it while the drain
  counts as held. `rst_n` ends it, because it drops the requests, and
  `ctl_rst_n` leaves it as it is.

An acknowledge edge sampled at rising edge n is not judged when the request
that it is judged against is low and either copy, as it stands in the cycle
after edge n, skips the stage. A write to `DRAIN_SKIP` takes effect at the
`clk_ctl` rising edge at which `axi_bvalid` rises for it. Every other acknowledge edge is judged as
above. So a stage that you gate while the block is idle can toggle its
acknowledge once its bit is set in `DRAIN_SKIP`. Through `ctl_rst_n` alone
during a command that skips it, the command copy keeps it unjudged until
the requests fall, and through `rst_n` alone the register copy does.

In releases 1.1 and 1.2, `ctl_rst_n` alone clears `DRAIN_SKIP`, and a gated
stage is then judged again from the time that no command copy skips it
until you write the mask again, so write `DRAIN_SKIP` first after the
reset. A restore that ends, or a wait that times out, while the control
domain is in reset or before your write, leaves the gated stage judged in
that time, and an edge of its acknowledge after the control domain leaves
reset sets `ERROR.DRAIN_PROTOCOL`. Clear that error after the mask is
written again.

In release 1.3 the register copy is kept through `ctl_rst_n` alone, so a
gated stage stays unjudged through it and its acknowledge may toggle at
any time. Only a reset of both domains together clears `DRAIN_SKIP` (see
`Resets`_). After such a reset every stage is judged until you write the
mask, so write `DRAIN_SKIP` before a gated stage's acknowledge moves.
Read `DRAIN_SKIP` back after `ctl_rst_n`, because a write in flight at the
reset can have taken effect without a response.

The requests fall together, and `STATUS.HELD` clears, after the last replay
transfer of a restore, on `CTRL.RELEASE`, at the end of a restore with
length 0, and while `rst_n` is asserted. Drained stages must accept
replayed writes while their requests are high.

Control registers
-----------------

The registers are on the AXI4-Lite port at 32-bit aligned byte addresses.
The block serves one write and one read at a time, and the two may overlap.
Byte strobes are honoured on read-write registers. A `CTRL` write carries a
command, and an `ERROR` write clears bits, only with byte 0 strobed, a
`MAP[p]` write needs all four strobes, and any write to `UNSHADOWED` clears
it, whatever its strobes. Address bits 1:0 are ignored. An access to an
unlisted address is answered with SLVERR, and a read of it returns 0. A read
of a register in the same cycle as a write to it returns the old value,
except for the page map, where a read and a write of `MAP[p]` pending
together return the new value (see `Page map access`_).

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - CTRL
     - W
     - bit 0 SAVE, bit 1 RESTORE, bit 2 CLEAR, bit 3 RELEASE. Reads 0.
   * - 0x004
     - STATUS
     - R
     - [2:0] state (0 IDLE, 1 INIT, 2 DRAIN, 3 SAVE, 4 RESTORE, 5 CLEAR,
       6 RESET), bit 4 HELD, bit 5 BUSY (state is not IDLE), bit 6 DIRTY
       (some register is dirty). Reads 0x26 (RESET, BUSY) while `rst_n`
       holds the main domain in reset, or 0x66 at the first `clk_ctl` edge
       of the reset when a register was dirty, and 0x21 (INIT, BUSY)
       during the initialization that follows.
   * - 0x008
     - ERROR
     - R/W1C
     - Sticky errors: bit 0 DRAIN_PROTOCOL, bit 1 DRAIN_TIMEOUT, bit 2
       PARITY, bit 3 COMMAND, bit 4 MAP, bit 5 ABORT, bit 6 RECORD.
   * - 0x00C
     - BASE_LO
     - RW
     - [31:5] record base address bits 31:5. Bits 4:0 read 0.
   * - 0x010
     - BASE_HI
     - RW
     - [7:0] record base address bits 39:32.
   * - 0x014
     - SAVE_LENGTH
     - R
     - [9:0] length in beats of the last completed save.
   * - 0x018
     - RESTORE_LENGTH
     - RW
     - [9:0] number of beats that a restore reads.
   * - 0x01C
     - UNSHADOWED
     - R, write clears
     - [15:0] writes accepted but not shadowed, saturating at 65,535.
   * - 0x020
     - INJECT
     - RW
     - bit 0 PARITY: store the first parity bit of every shadowed write
       inverted.
   * - 0x02C
     - DRAIN_SKIP
     - RW
     - (release 1.1) [11:0] bit i: a drain skips stage i. Taken with
       `BASE` and `RESTORE_LENGTH` when a command is taken.
   * - 0x800 + 4p
     - MAP[p]
     - RW
     - Page map entry p (p = 0 to 63): bit 31 valid, [23:16] base,
       [10:0] bound. Other bits read 0.

Fields not listed read 0 and ignore writes. A write to a read-only register
is answered OKAY and has no effect. `CTRL`, `ERROR`, `BASE_LO`, `BASE_HI`,
`RESTORE_LENGTH`, `INJECT` and `DRAIN_SKIP` are control registers, reset to
0 by `ctl_rst_n`, except `DRAIN_SKIP` in release 1.3, which only a reset of
both domains together clears. `STATUS`, `SAVE_LENGTH` and `UNSHADOWED` show
main-domain state. `rst_n` resets `SAVE_LENGTH` and `UNSHADOWED` to 0, and
`STATUS` reads as its row gives. The page map is not a register file with a
reset: it is cleared (every entry invalid) by the initialization that
follows a reset in which both resets were asserted together, and a reset of
either domain alone leaves it as it is.

A command written to `CTRL` is taken by the main domain before the write
response is given, so a `STATUS` read issued after the response sees it.
The block latches `BASE`, `RESTORE_LENGTH` and `DRAIN_SKIP` when it takes
a SAVE or RESTORE, so a write to them during a drain, a save or a restore
takes effect at the next command.
A `CTRL` write with no command bit set does nothing. `ERROR.COMMAND` is
set, the write is answered OKAY, and it has no other effect, when:

- more than one command bit is set,
- SAVE, RESTORE or CLEAR is written while the block is not idle,
- SAVE or RESTORE is written while the requests are held under another
  mask than `DRAIN_SKIP` holds (release 1.1),
- RELEASE is written during a save, a restore or a clear,
- any command is written while the main domain is in reset or
  initialization.

A command that meets the start of a main-domain reset is reported once at
most. One that the main domain took before the reset is not refused, and
sets `ERROR.ABORT` when it left the block busy. One that it did not take
sets `ERROR.COMMAND`.

RELEASE is taken while idle (it drops held requests) and during a drain
(it ends the command and drops the requests).

Page map access
^^^^^^^^^^^^^^^

The page map can be read at any time while the main domain is out of
reset, including during a save, which reads no page map. While `rst_n` holds
the main domain in reset, a page map read is answered with SLVERR and
returns 0, and a page map write is answered with SLVERR and sets
`ERROR.MAP`. An AXI4-Lite request that waits for the main domain when `rst_n` takes
it is answered while the main domain is in reset, before `STATUS` leaves
RESET. A page map access that had not begun then is answered SLVERR as
above. One that had begun is finished, so a write answered OKAY is in the
map and one answered SLVERR is not. A write to `MAP[p]` is taken only while the block is idle, no
register is dirty and no intake write is still on its way to the shadow.
Otherwise, or when not all four byte strobes are set, the write is ignored,
answered with SLVERR, and sets `ERROR.MAP`. To remap a page that holds dirty
registers, save them first and then write `CTRL.CLEAR`. This rule keeps
every group to registers of one page, so that a group is saved under the
address it was written with. Each page map access stalls the intake for one
cycle, so an intake write never meets a map access. When a map read and a
map write are pending together, the write is served first.

Clocks
------

`clk_ctl` is derived from `clk` inside the block and has every second
rising edge of `clk`. `ctl_phase` is high in the `clk` cycle that ends on a
`clk_ctl` rising edge. The AXI4-Lite master must sample and drive the
AXI4-Lite ports on those edges. While both resets are asserted, `clk_ctl`
has every `clk` edge and `ctl_phase` is high. The block starts dividing
when the first reset is released, and a reset of either domain alone never
changes the phase.

In scan shift (`scan_en` high) every clock gate is open and both clocks run
at the `clk` frequency.

Resets
------

Each reset is asserted asynchronously at its pin, synchronized to `clk`
inside the block and applied synchronously. Hold each reset low for at least
4 cycles of `clk`. The main domain is in reset (its readies low) from the
sixth rising edge of `clk` after `rst_n` falls at the latest. The control
domain is in reset from the second rising edge of `clk_ctl` after
`ctl_rst_n` falls, which is the third or the fourth rising edge of `clk`.
From that edge on the AXI4-Lite readies, `axi_bvalid` and `axi_rvalid` are
low, and before it they behave as outside reset. A response that is waiting
at that edge is dropped. A transfer can still take place at that edge,
because the readies fall after it, and a transaction whose address, data or
read request is transferred at that edge is lost. The readies of a port
leave their reset one cycle of the port's clock after the logic behind them,
and take it one cycle before, so that no port accepts a transfer while the
logic behind it is in reset. For the AXI4-Lite port that cycle is a
`clk_ctl` cycle.

The synchronized copy of a reset is asserted from the second rising edge
of `clk` after its pin falls up to the second rising edge of `clk` after
its pin rises. Both resets count as asserted together at a rising edge of
`clk` after which both synchronized copies are asserted, however short
that overlap is. Such a reset clears the page map, the count of owed
read returns and, in release 1.3, `DRAIN_SKIP`, which reads 0 from the
first `clk_ctl` rising edge after that `clk` edge until it is written
again. A write that would take effect at that edge is lost. A gated
stage's acknowledge edge sampled at that edge or later is judged as for a
stage that no copy skips.

`rst_n` alone:

- stops a save or restore at once, drops the drain requests and every
  valid output (`mem_wr_valid`, `mem_rd_valid`, `replay_valid`), and holds
  `reg_in_ready` and `mem_rsp_ready` low,
- resets `STATUS`, `SAVE_LENGTH` and `UNSHADOWED`, and sets `ERROR.ABORT`
  if the block was not idle,
- leaves the control registers and the page map as they are.

After `rst_n` is released, the block clears the dirty bitmap (64 cycles,
`STATUS.state` INIT), and the page map too when both resets were asserted
together, and then becomes idle and opens the intake. The
number of read returns still owed by the memory client is kept through a
reset of `rst_n` alone. After the reset, that many returns are accepted
and discarded before any new read request is issued. The count is cleared
only while both resets are asserted together.

`ctl_rst_n` alone resets the control registers and holds the AXI4-Lite
readies low. A save or restore in progress finishes, with the base and
length that it latched, and a transaction in progress on the AXI4-Lite
port is lost, so the master must be reset with the port. In release 1.3
it leaves `DRAIN_SKIP` as it is. A `DRAIN_SKIP` write takes effect at the
`clk_ctl` edge at which `axi_bvalid` rises for it, which is the edge after
the one at which its address and data are both transferred, when no
earlier write response is outstanding. A write for which that edge comes
at or before the edge at which the control domain enters reset takes
effect, and its response is lost with the port. In release 1.3 its value
is kept. A write for which that edge would come later is lost and leaves
`DRAIN_SKIP` as it was.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - Intake write and save
     - Writes accepted up to the second edge after the drain's last
       acknowledge counts, or up to the edge that takes the command, are in
       the record. Later writes wait until the save ends.
   * - Intake write and restore or clear
     - During a restore's drain the intake stays open, and the writes
       accepted then reach the shadow before the restore clears the bitmap.
       The intake is stalled from the end of that drain to the end of the
       restore, and for the whole of a clear.
   * - Two intake writes to one register
     - Applied in order. The last value is shadowed and saved.
   * - Page map write and intake lookup
     - Never in the same cycle. A write is taken only while no register is
       dirty and no intake write is in flight.
   * - Page map read and save
     - Allowed. The save reads no page map.
   * - Page map read and write together
     - The write is served first.
   * - Bitmap set and clear or save scan
     - Never together. The intake is stalled during a clear and a restore's
       clear, and every write lands before a save scans.
   * - RELEASE and a new command
     - One command per `CTRL` write. A RELEASE followed by SAVE waits for
       the acknowledges to fall (1,024 cycles at most).
   * - A command during a command
     - Rejected with `ERROR.COMMAND`, except RELEASE during a drain.
   * - `rst_n` during control traffic
     - The control registers keep their values and AXI4-Lite traffic goes
       on. Commands are rejected until the block is idle again.
   * - `ctl_rst_n` during a save or restore
     - The command finishes. An error raised while the control domain is
       in reset is not recorded.
   * - Read returns after `rst_n`
     - Returns owed from before the reset are discarded.
   * - `DRAIN_SKIP` write and a drain, save or restore (release 1.1)
     - The running command keeps the mask it was taken with. The new mask
       applies from the next command.
   * - `DRAIN_SKIP` names a stage that the running command drains
       (release 1.1)
     - The stage is drained as the command's mask says. While its request
       is low, its acknowledge is not judged, so an early rise on it sets
       no error. A fall while its request is high is judged.
   * - `DRAIN_SKIP` write while the requests are held (release 1.1)
     - The requests stay held. A SAVE or RESTORE under the new mask is
       rejected with `ERROR.COMMAND` until `CTRL.RELEASE` drops them.
   * - SAVE or RESTORE and requests held under another mask (release 1.1)
     - Rejected with `ERROR.COMMAND`. The requests stay held and nothing
       else changes.
   * - Command and `DRAIN_SKIP` at 0xFFF (release 1.1)
     - The command goes straight to its save or restore, and the drain
       counts as held with every request low.
   * - Acknowledge of a skipped stage and its low request (release 1.1)
     - Not judged, while either copy of the mask skips the stage. No
       `ERROR.DRAIN_PROTOCOL`.
   * - `ctl_rst_n` during a command that skips stages (releases 1.1 and
       1.2)
     - `DRAIN_SKIP` reads 0. The command finishes with its own mask, and
       its skipped stages stay unjudged until its requests fall. If they
       fall before the mask is written again, a gated stage's acknowledge
       edge can set `ERROR.DRAIN_PROTOCOL`.
   * - `ctl_rst_n` with a gated stage, during a command or while idle
       (release 1.3)
     - `DRAIN_SKIP` keeps its value and the gated stage stays unjudged, so
       its acknowledge edges set no `ERROR.DRAIN_PROTOCOL`.
   * - `DRAIN_SKIP` write and `ctl_rst_n` (release 1.1)
     - A write for which `axi_bvalid` rises at or before the edge at which
       the control domain enters reset takes effect and its response is
       lost. Later writes are lost. Release 1.3 keeps the value through
       the reset, releases 1.1 and 1.2 then clear it.
   * - `rst_n` and `ctl_rst_n` together, for one `clk` cycle or more
       (release 1.3)
     - `DRAIN_SKIP` reads 0 and the page map is cleared, at either
       `ctl_phase`.
   * - `rst_n` during a command that skips stages (release 1.1)
     - The requests fall and the command copy ends. The stages that
       `DRAIN_SKIP` names stay unjudged.

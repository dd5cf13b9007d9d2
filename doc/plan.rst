Garcinia-CTX plan
=================

Garcinia-CTX (``gctx``) keeps a shadow copy of the context registers that the
command processor writes. When its graphics engine is preempted, the block
saves the dirty part of the shadow to memory as a packed record, and later
restores a record by rewriting the shadow and replaying the registers
downstream. The chip carries four copies, one per graphics engine. Each is a
flat block on ASAP7 at 1.06 GHz (943 ps) with about 27,000 standard cells and
20 SRAM macros. Release 2.0 is a 1.2 GHz grade of the same block in the same
outline, given in its own section at the end.

The ports, the control registers, the record format and the ordering and reset
rules are given in the Garcinia-CTX interface specification. Figures marked as
planned are derived here and will be replaced by the measured figures in runs/
as the runs are made.


Normal operation
----------------

Shadowing
~~~~~~~~~

Every write accepted on the register intake is looked up in the page map by
its page, the top six address bits (``a[15:10]``). The map entry gives the
page a shadow base in 16-register groups and a bound in registers. A write
that falls inside its page and inside the 4,096-register shadow is stored at
shadow index ``s = base*16 + a[9:0]``, which is bank ``s[3:0]`` and entry
``s[11:4]``. In the same cycle the write sets bit ``s`` of the dirty bitmap
(row ``s[11:6]``, column ``s[5:0]``) with a masked write, marks its row in a
64-bit row summary held in flops, and writes ``a[15:4]`` into the owner table
entry of its group. Other writes are accepted and counted, but not shadowed.

A group is the 16 registers that share one entry across the 16 banks. One read
of all banks returns a whole group (544 bits). The owner table names each
group by the register address it was written with, and the save does not read
the page map. Note that the table keeps one address per group, which is why
map entries whose shadow ranges share a group are not allowed (see the
interface specification). The hardware does not check this.

An intake write takes four cycles from the port register to the bank: the page
map read, the index and bound check, a broadcast register toward both bank
arrays, and the bank write together with the bitmap set and the owner write.

Save
~~~~

A save starts with a drain of the twelve downstream stages (see `Drain
sequencing`_). The intake keeps accepting writes during the drain, since the
command processor may have to send writes before the stages can drain. From
the end of the drain to the end of the save the intake is stalled, and the
scan starts once every accepted write has reached the banks and the bitmap.

The scanner then walks the groups in ascending order, skips empty rows by the
summary, and issues each group that holds a dirty register. An issued group is
read from all 16 banks at once, compacted into a 32-bit header followed by its
dirty registers in bank order, and packed eight words to a 256-bit beat. Beats
pass through the staging buffer to the memory write port at consecutive
32-byte addresses from the record base. A full context is 256 groups of 17
words, which is 544 beats (17,408 bytes), and it leaves at one beat a cycle.
The save leaves the banks, the bitmap and the owner table unchanged.

Restore
~~~~~~~

A restore drains the stages unless their requests are still held from the
save, clears the bitmap with 64 row writes, and reads the record back in beat
order into reserved staging entries. The expander parses it into one register
a cycle. Each register is written into the shadow through the intake write
path at the index that the page map gives now, which sets its dirty bit and
owner again, and it leaves on the replay port in record order. The replayed
writes pass through the drained stages, whose requests stay high until the
last replay transfer is accepted and then fall together.


Units
-----

One module is one file. Each macro sits behind a wrapper (``gctx_sram_bank``,
``gctx_sram_map``, ``gctx_sram_bitmap``, ``gctx_sram_stage``) whose macro
instance is ``u_macro``. Clock gates are ``gctx_clock_gate`` around
``ICGx1_ASAP7_75t_L``, with the gate's SE pin on ``scan_en``, and reset
synchronizers are ``gctx_reset_sync``. The flow scripts find objects by the
instance names below and by macro master.

.. list-table::
   :header-rows: 1
   :widths: 24 18 58

   * - Instance
     - Module
     - Function
   * - ``u_clocks``
     - ``gctx_clocks``
     - reset synchronizers, control clock divider (``u_ctl_gate``), ``ctl_phase``
   * - ``u_axi``
     - ``gctx_axi``
     - AXI4-Lite slave and the control and status registers, on ``clk_ctl``
   * - ``u_ctrl``
     - ``gctx_ctrl``
     - main sequencer (idle, init, drain, save, restore, clear), intake stall, drain release
   * - ``u_drain_seq``
     - ``gctx_drain_seq``
     - twelve request and acknowledge pairs in pipeline order
   * - ``u_intake``
     - ``gctx_intake``
     - intake skid buffer, page map (``u_map``), bound check, shadow write for intake and restore
   * - ``gen_slice[0..15].u_slice``
     - ``gctx_bank_slice``
     - one bank (``u_sram``) with its address, write and read registers and parity
   * - ``u_bitmap``
     - ``gctx_bitmap``
     - bitmap macro (``u_sram``), row summary, bit set, row read, clear
   * - ``u_owner``
     - ``gctx_owner``
     - owner table, 256 entries of 12 bits in flops
   * - ``u_scanner``
     - ``gctx_scanner``
     - bitmap walk, group issue, issue pacing
   * - ``u_compactor``
     - ``gctx_compactor``
     - compaction network of ``COMPACT_LANES`` lanes
   * - ``u_assembler``
     - ``gctx_assembler``
     - packs headers and words into 256-bit beats
   * - ``u_staging``
     - ``gctx_staging``
     - two staging macros (``u_sram_even``, ``u_sram_odd``) alternating by entry, used by save and restore
   * - ``u_mem``
     - ``gctx_mem``
     - write addresses, read requests into reserved entries, return capture, owed-read count
   * - ``u_expander``
     - ``gctx_expander``
     - parses the record into one register a cycle
   * - ``u_replay``
     - ``gctx_replay``
     - replay port with skid buffer


Save pipeline
-------------

The save runs one stage a cycle.

=====  ==============================================================================
Stage  Work
=====  ==============================================================================
0      bitmap row read
1      next dirty group found, owner read, pacing decision, group issued
2      group address registered in both arrays, header formed, compaction selects
       precomputed from the dirty mask
3      bank read
4      slice read register, parity check
5      compaction, after the wire from the slice to the center
6      assembler merge, beat emitted
7      staging write
8      staging read
9      memory write port register
=====  ==============================================================================

Stage 1 follows a macro read and its logic is kept short. The owner entries of
the row's four groups are selected in stage 0 from the row address, which
leaves stage 1 a choice of one in four.

Beat latency
~~~~~~~~~~~~

The latency of a beat counts from the read of the bitmap row of the group that
completes it. The scanner reads a group's row again in the cycle before it
issues the group, also while pacing holds the group back. An issued group
therefore follows a read of its row by one cycle. Because the assembler holds
at most 24 words, one group completes at most three beats, and they leave the
assembler in consecutive cycles. The worst case is a full group of 17 words
(header and 16 registers) that joins 7 held words:

=====  ====================================================================
Cycle  Event
=====  ====================================================================
0      row read
1      group issued
2      address in both arrays, header formed
3      bank read
4      slice read register
5      compaction
6      merge to 24 words, first beat emitted
7      second beat emitted, first beat written to staging
8      third beat emitted, first beat read from staging
9      first beat in the port register, third beat written to staging
10     third beat read from staging
11     third beat in the port register
=====  ====================================================================

The third beat reaches the memory port at cycle 11, one cycle inside the
specification's 12. The bound holds for a save during which ``mem_wr_ready``
stays high. It cannot be restated by subtracting the stalled cycles, because a
stall leaves the staging buffer holding more beats for the rest of the save.
For example, two stalled cycles at beat 10 of a full save put all later beats
at the port two cycles late (13 for the worst case) although no stall falls
within their own latency. The RTL assertion on beat latency (12 cycles) is
therefore armed when a save starts and disarmed for the rest of that save at
the first cycle in which ``mem_wr_valid`` is high and ``mem_wr_ready`` is low.

Pacing and throughput
~~~~~~~~~~~~~~~~~~~~~

Nothing between stage 2 and stage 9 can stall. The scanner models the
assembler's occupancy (up to 24 words) and the free staging entries (128
beats). So that no pacing decision waits for the bitmap read, the scanner
adds an issued group's word count to its model one cycle later, and issues
a group only when the largest group that the half can hold (17 words at 16
lanes) would fit, whatever its dirty count. Memory backpressure fills the
staging buffer and then stops issue. The pacing model of ``make model``
checks the exact rule, in which the group's own word count must fit. The
rule of the RTL issues a subset of what the exact rule allows, at the same
pace in a full save, so the model's bounds on occupancy and credits hold for
it, and the beat latency is held by the RTL assertion in every run.

In a full save the scanner issues a group every two cycles and skips one cycle
in each eight groups. Eight groups bring 136 words in 17 cycles, which is one
beat a cycle. The first beat reaches the port at cycle 9 after the first row
read, and the 544th follows 543 cycles later, within the specification's 550.

The staging buffer is a ring of 128 entries, even entries in ``u_sram_even``
and odd ones in ``u_sram_odd``. Each macro has a single port, and a write and
a read in the same cycle must use different macros. Without backpressure a
beat is read one cycle after it is written and the two do not meet. After a
stall they can meet on one macro. The write then goes first and the read waits
one cycle, because the write cannot wait. This costs port cycles only while
beats are left queued from a stall.

Restore path
------------

``u_mem`` reserves a staging entry before it issues each read request, which
gives each return a place, and it keeps the count of reads owed by the memory
client. Returns are captured in the port register beside the south edge and
written into their entries in request order. The expander holds two beats and
reads the next beat from staging while it parses the current one. It can take
a header and the register behind it in the same cycle. Neither a header nor a
beat boundary costs a cycle. A full restore of 4,096 registers takes 4,095
cycles from the first to the last replay transfer against the specification's
4,160.

Each register goes to the intake write path and to the replay skid buffer
together, and ``replay_ready`` low stops the expander. The bitmap clear ends
before the first restored write. The count of owed reads survives a reset of
``rst_n`` alone, and that many returns are accepted and discarded after the
reset before a new request is issued. How a record ends and what happens to
beats past its end are given in the interface specification.


Drain sequencing
----------------

The drain sequencer raises ``drain_req[0]``, waits for ``drain_ack[0]``, and
goes on in pipeline order to stage 11. An acknowledge counts only if it rises
while its request is high, as seen at the capture flop beside its pin. After
``drain_ack[11]`` the stages are drained and the requests stay high (held)
until the last replay transfer of a restore is accepted or a release command
arrives. Before a new drain the sequencer waits for all acknowledges to be
low, for a bounded time. The handshake is model-checked with three stages and
both resets (``make model``).

The turn-around from one acknowledge to the next request is two cycles:

==========  =================================================================
Clock edge  Event
==========  =================================================================
n           ``drain_ack[i]`` first sampled high by its capture flop
n+1         decision flop records that stage ``i`` has acknowledged
n+2         ``drain_req[i+1]`` rises at its port flop
==========  =================================================================

The capture and request flops sit beside the east pins, since the drain ports
leave only 405 ps inside the block. The decision takes the cycle between them,
which also keeps the port flops free of logic. A testbench assertion checks
the two cycles at each step of a drain.


Compaction lanes
----------------

You set the lane count of the compaction network with ``COMPACT_LANES``. The
architecture accepts 8 to 16, and 16 is planned. At 16 lanes the scanner
issues one group a cycle, and each lane selects one of the 16 bank words. At 8
lanes the scanner issues one half-group a cycle, each lane selects among the 8
banks of a half, and the compaction output register holds 9 words instead of
17.

The choice costs nothing in a full save, because 512 half-group issues fit in
the 543 cycles that the beat rate needs anyway. Sparse saves take up to twice
as long at 8 lanes. A save of 256 groups that each hold one dirty register in
each half issues for 256 cycles at 16 lanes and 512 at 8. The worst-case beat
latency stays at 11 cycles, because the assembler limit of 24 words still
allows at most three pending beats. At 8 lanes the select inputs fall from
8,192 to 2,048 and the output register from 544 to 288 flops, a planned saving
of about 4,000 cells.

The save start bound of the interface specification counts the edges from
the start of a save to its first write request. With the requests held,
that is 7 edges to the settle step, 5 for the last intake writes to land,
11 from the first issue to the write request and one for each further
issue that the first beat needs. At 16 lanes every group is one issue and
brings a header and at least one register, so four groups fill the first
eight words and the bound is 7 + 5 + 11 + 3 = 26 (after a drain 4 edges
stand in place of the 7, so the held case binds). In release 2.2 the
intake takes its last write at the edge that takes the command, one edge
earlier, so 6 edges stand in place of the 7 (3 after a drain) and the bound
is 6 + 5 + 11 + 3 = 25. At fewer lanes a group with dirty
registers in both halves is two issues, of which only the first carries the
header. Each issue brings at least one word, and a first one at least two,
so the fewest words per issue come from such groups: two of them give six
words in four issues, and the first issue of a third group completes the
beat in the fifth. A change of row costs no issue cycle, because the next
row is read in the cycle of the last issue of a row. The bound is therefore
one edge later at 8 to 15 lanes, 27 up to release 2.1 and 26 in release
2.2. On the release 2.2 RTL the largest figure seen at 16 lanes is 25, in
the bench's sweep of held saves, and at 8 lanes 26, in the bench and in a
sweep of first beats built from groups with both halves dirty (run 34).

The first synthesis of the full RTL (run 01) gave 24,370 cells at 8 lanes,
25,951 at 12 and 27,440 at 16. The early estimate of 49,000 cells had allowed
far more gates for the owner table, the bank slices and the staging
registers than they need. Sixteen lanes are kept, since they give the full
sparse-save rate, and the planned size is 27,000 cells, the largest setting
rounded down. The cell ceiling in the limits is twice that, 54,000, because
synthesis settings alone can move the count by half.


Memories
--------

=============  =====================  =====  ============  ==========  ===========
Role           Macro                  Count  Size (um)     Area (um2)  Signal pins
=============  =====================  =====  ============  ==========  ===========
state bank     ``fakeram7_256x34``    16     8.93 x 42.0   6,000.96    79
page map       ``fakeram7_64x28``     1      14.63 x 6.0   87.78       65
dirty bitmap   ``fakeregfile_64x64``  1      8.36 x 28.0   234.08      208
staging        ``fakeram7_64x256``    2      33.25 x 46.8  3,112.20    521
total                                 20                   9,435.02
=============  =====================  =====  ============  ==========  ===========

The banks, the map and the staging macros have one port each. The bitmap has
one read port and one write port with a bit mask, each with its own clock pin
(``rclk``, ``wclk``), and both are on ``clk`` like the other macro clock pins.
In the R0 orientation all signal pins lie on the macro's west edge on M4. The
power pins are M4 stripes across the whole macro, and M1 to M4 are obstructed
over it. M5 and above cross it freely. The staging macro's 521 pins on one
46.8 um edge take more than half of the M4 tracks along that edge. Each macro
clock pin loads 25 fF, the load of about fifty flop clock pins.

The Liberty views are typical only and do not change with corner. They give
218 ps from clock to output and 50 ps of setup and hold. Timing applies a 10%
derate to them (240 ps and 55 ps), and figures that rest on them are
estimates. The project writes its own simulation model for each wrapper,
because the kit's models are missing or have other ports. In release 2.1
each macro clock pin is driven through a clock gate. A macro that sees no
clock edge holds its read data, which is what the project's models already
do in a cycle in which the macro is disabled.


Clocks, resets and modes
------------------------

``clk`` is the 943 ps main clock. ``clk_ctl`` (1,886 ps) is ``clk`` through
the divider's clock gate ``u_clocks.u_ctl_gate``, whose enable toggles each
cycle, and it is defined as a generated clock on the GCLK pin of the gate's
cell ``u_cell``. Its rising edges coincide with every second rising edge of
``clk``, and its high time is that of ``clk``. Paths between the two clocks
are timed at one main period, with hold at the common edge. Control-domain
signals that the main domain reads stay stable for two main cycles, and
main-domain events reach the control domain as levels or sticky bits rather
than one-cycle pulses. ``ctl_phase`` is a flop on ``clk`` that is high in the
``clk`` cycle that ends on a ``clk_ctl`` rising edge.

``rst_n`` resets the main domain and ``ctl_rst_n`` the control domain. Both
are asynchronous and active low at the pins. Each is synchronized on ``clk``
by two flops and then used as a synchronous reset, because the ASAP7 scan
flops have no reset pin. A short chain of stages behind each synchronizer lets
the ready flops of a port enter reset one cycle before the logic behind them
and leave it one cycle after. No transfer is then accepted into logic that is
in reset. The main-domain readies use stages 1 to 3 and the logic stage 2. The
AXI4-Lite readies, which are on ``clk_ctl``, enter reset two ``clk`` cycles
before their logic and leave it two cycles after (stages 1 to 5, logic on
stage 3). With one ``clk`` cycle between them, the ready could take its reset
on an edge that ``clk_ctl`` does not have, and then the ready and the logic
behind it would enter reset at the same ``clk_ctl`` edge.

While both resets are asserted the divider passes each ``clk`` pulse. The
control domain's synchronous reset then acts, and ``ctl_phase`` stays high.
The divider starts dividing when the first reset is released, and a reset of
one domain alone leaves its phase as it was. The paths from ``rst_n`` and
``ctl_rst_n`` to the first synchronizer flops are the only false paths,
because those pins are asynchronous.

=====  ===========  ========  ========================================
Mode   ``scan_en``  ``clk``   ``clk_ctl``
=====  ===========  ========  ========================================
func   0            943 ps    1,886 ps, divided
shift  1            10 ns     10 ns, every gate forced on
=====  ===========  ========  ========================================

In ``shift`` all clock gates are on, the divider's included, and both clocks
are ``clk``. The design has full scan in 16 chains balanced within 10%,
stitched by location after the first global placement. With about 9,000 flops
planned, a chain holds about 560. The ASAP7 scan flops (SDFH) have only a QN
output, and the chains invert. ``scan_out`` is tied low in the RTL until the
chains are stitched.


Floorplan
---------

Outline
~~~~~~~

Synthesis of the RTL at freeze gave 26,719 cells with 9,054 registers, whose
area with the scan flops swapped in is 5,153 um2. The core area is then
(5,153 + 9,435) / 0.52 = 28,054 um2. Twice as wide as tall, and snapped to
pairs of 0.27 um rows and to the 0.054 um site, the core is 236.52 x 118.26
um (27,971 um2), and the starting utilization is 52.2%.

The die is the block's boundary, which integration reads from the LEF, so it
is twice as wide as tall as well. The north and south margins are 2.16 um and
the west and east margins 4.32 um, each a whole number of rows, sites and
M4 and M5 tracks, which gives a die of 245.16 x 122.58 um (30,051.7 um2).
This outline is fixed at RTL freeze (see `RTL freeze`_). The floorplan stops
if a netlist would size a core more than one row pair away from it, and
every signal pin is placed at an offset from the core corner recorded from
the signed-off layout of run 08, so the pins keep their edges and order.

Regions
~~~~~~~

::

                       north: AXI4-Lite, clk, resets, ctl_phase, scan
   +-------+-----------------+--------------------------+-----------------+-------+
   |intake | banks 0-3       | AXI, control registers   | banks 8-11      | drain |
   |page   |                 | scanner, bitmap, owner   |                 | seq   |
   |map    | banks 4-7       | compaction, assembler    | banks 12-15     |       |
   |replay |                 | expander                 |                 |       |
   |       |                 | [stage A] ch [stage B]   |                 |       |
   |       |                 | memory port registers    |                 |       |
   +-------+-----------------+--------------------------+-----------------+-------+
   west: intake, replay      south: memory client           east: drain pairs

==============  ==================  ==========  ================================================
Region          x in the core (um)  Width (um)  Contents
==============  ==================  ==========  ================================================
west column     0 to 14.04          14.04       intake, page map, replay
west array      14.04 to 77.84      63.80       banks 0 to 7, two tiles across, two rows
center          77.84 to 158.68     80.84       control, scanner, bitmap, owner table,
                                                compaction, assembler, expander, staging pair
east array      158.68 to 222.48    63.80       banks 8 to 15, mirror image of the west array
east column     222.48 to 236.52    14.04       drain sequencer
==============  ==================  ==========  ================================================

The upper bank row stands flush with the top of the core (y = 76.22 to 118.22
um in the core), so the rows beside it are not cut short, and the lower row
spans y = 20.21 to 62.21 um. The 14.0 um between the rows carries the intake
broadcast and the drain logic across the arrays, and the strip of 20.21 um
below them holds the memory port registers under the staging pair. The
layout is symmetric about x = 118.26 um. Bank ``i`` of the west array and
bank ``i+8`` of the east array lie at mirrored places. Both halves of the
544-bit read bus then have equal length to the compaction network. Macro
origins are snapped to the placement grid by the floorplan script.

Pair tiles
~~~~~~~~~~

Each array holds eight banks in two rows of two pair tiles. In a tile the left
bank is placed MY and the right bank R0, and both face their pins into a
common channel of 14.04 um. The channel holds both bank slices, and at that
width its rows get taps. A tile is 8.93 + 14.04 + 8.93 = 31.90 um wide and
42.0 um tall. Tiles abut back to back, where the banks have no pins, and leave
no row between them.

Each tile is the same design unit, with the same placement and the same clock
delay, in the manner of the super pixel of *Design Methodology: ASICs with
complex in-pixel processing for Pixel Detectors* (sections Development Flow
and Super Column / Super Pixel Architecture). As the super pixel does there,
the tile groups identical units with their routing channel so that they behave
alike, and it exists only as a design aid. The RTL has 16 slices and no tile.
The floorplan script gives each tile an inclusive placement region over its
channel, which holds the cells of both slices, and after global placement
each slice register and clock gate is moved to the mean of its eight
positions measured from the tile's outer edge, mirrored in the east array.
Flat synthesis does not keep the slice boundary, so the gates of the slices
differ between tiles and are only held in the region. The own tile check
measures the result.

Fit
~~~

In the frozen outline the west and east columns are 14.04 um, the arrays
63.80 um each and the center 80.84 um, which is exactly the staging pair
(2 x 33.25 um) and its 14.34 um channel. The widths add up to 14.04 + 63.80
+ 80.84 + 63.80 + 14.04 = 236.52 um. The staging macro on the west is placed
MY and the one on the east R0, both pin edges facing the channel, which holds
the staging registers. The arrays need 84.0 um of height, which leaves 34.26
um of strips for logic.

The page map is placed MY at the west edge, with its pins facing the intake.
The 1.37 um left beside it is too narrow for taps and gets a placement
blockage. The bitmap is placed in the center above the staging channel, with
its pins facing the scanner, and any row beside it under 14 um is blocked.
Macros keep R0 or MY.

Pins
~~~~

=====  ===============================================  ====  ==========
Edge   Interface                                        Pins  Layers
=====  ===============================================  ====  ==========
south  memory write, read request, read return          598   M5, M7
west   register intake, replay                          100   M4, M6
east   drain pairs                                      24    M4, M6
north  AXI4-Lite, clock, resets, ``ctl_phase``, scan    143   M5, M7
=====  ===============================================  ====  ==========

The memory pins spread over the 86.64 um of the center's south edge, above
which their port registers stand. On M5 alone at every third track (0.144 um)
they would take 86.1 um. The script alternates M5 and M7 instead, which gives
each layer a pitch of about 0.29 um. Pins are placed by script in the order of
the logic behind them, and each port register sits beside its pin.


Clock tree
----------

The clock enters near the north center (x = 116.3 um in the core). A trunk runs down the
center line to the middle of the arrays and splits into four branches, to the
west array, the east array, the control region and the staging region. Each
array branch feeds one leaf in the channel of each tile, and the leaf drives
both bank clock pins and the flops of both slices. Since the tiles are the
same and the east tiles mirror the west ones, each leaf sees the same load and
wire, and the tree only has to balance its branches. The trunk follows the
fan-out from the center described in *Design Methodology: ASICs with complex
in-pixel processing for Pixel Detectors* (section Clock distribution and
buffer tree synthesis). The longest route, to an outer tile, is about 175 um
(61 um of trunk, 75 um of branch and 37 um to the leaf). The measured
insertion and skew are given in the README's table of targets, from the
clock report of the signed-off run.

Macro clock pins are balanced with the flops around them rather than left on a
separate macro tree. A macro input needs 55 + 8 = 63 ps of hold, while a macro
output has at least 196 ps of clock to output (218 ps less the 10% derate)
against 8 ps. The macro clock pins are therefore set up to 30 ps early where a
macro input needs the hold margin, which costs those paths nothing in setup
because their registers sit beside the pins. The ``clk_ctl`` gate sits near
the root, and its small tree in the control region is balanced to the ``clk``
leaves. Hold at the common edge then needs little padding.

=================================================  =========================
Target                                             Figure
=================================================  =========================
insertion to every flop and macro clock pin, clk   at most 350 ps
insertion on clk_ctl                               at most 420 ps
skew                                               at most 80 ps
hold buffers                                       under 10% of standard-cell
                                                   area (630 um2 planned)
=================================================  =========================

About 1,410 macro input pins and 400 input ports may take hold buffers. At two
``HB1xp67`` cells (0.058 um2) a macro pin and one a port, they come to about
190 um2, a planned 3% of the cell area. The project's clock report gives the
insertion, the skew, the hold-buffer share and the arrival spread of each
macro group (west banks, east banks, staging, bitmap, page map).


Power grid and IR drop
----------------------

At the slow corner the supply is 0.63 V, and the static drop is held within 3%
per rail, 18.9 mV on VDD and on VSS. The macro powers are the specification's,
and the cells are planned at as much again until the workload run gives their
figure.

=========================  ==========  ============
Load                       Power (mW)  Current (mA)
=========================  ==========  ============
16 state banks at 3.0      48.0        76.2
2 staging buffers at 6.0   12.0        19.0
bitmap                     1.5         2.4
page map                   1.5         2.4
cells (planned)            63.0        100.0
total                      126.0       200.0
=========================  ==========  ============

Over the 27,971 um2 core that is about 4.5 W/mm2. Signals use M1 to M7, and
power uses M8 and M9 above the cell rails and the macros' M4 stripes.

=====  ==========  =======================================  =========  ==========================
Layer  Direction   Use                                      Width      Pitch
=====  ==========  =======================================  =========  ==========================
M9     vertical    VDD and VSS pairs, the block's pins      1.6 um     10.8 um a pair, 22 pairs
M8     horizontal  VDD and VSS pairs joining the M9 mesh    1.6 um     10.8 um a pair, 11 pairs
M5     vertical    thin straps from the cell rails to M8    0.12 um    10.8 um, 5.4 um between
                                                                       the bank arrays
M5     vertical    straps over each macro, from its M4      0.216 um   2.16 um
                   stripes to M8
M1,M2  horizontal  cell rails                               0.018 um   0.54 um
=====  ==========  =======================================  =========  ==========================

The cell rails run parallel to M8, so a stack from a rail straight to M9
would cross the M8 strap of the other net. Thin M5 straps pick the rails up
and carry them to M8 instead, at twice the density between the bank arrays,
where the compaction network draws the most current. Via stacks from M5 to
M8 are at most four cut rows long, which keeps their M6 landings within the
kit's width limit and leaves most M6 tracks under the M8 straps free for the
read bus.

The first estimate, from the platform's RC figures, left about 7 mV of the
18.9 mV per rail for the hot spots. The sign-off command's static analysis
of the routed layout replaces it, and its figure is given in the README's
table of targets.


Budgets
-------

Port budgets count from the mean clock arrival at the port registers.

===========================================  =========================================
Budget                                       Figure
===========================================  =========================================
setup at SS, 0.63 V, 100 C, 5% OCV           943 - 28 = 915 ps a cycle
logic after a macro read                     943 - 28 - 240 = 675 ps less setup
intake and replay ports                      943 - 380 - 28 = 535 ps inside the block
memory ports                                 943 - 470 - 28 = 445 ps inside
drain ports                                  943 - 510 - 28 = 405 ps inside
AXI4-Lite ports                              1,886 - 850 - 28 = 1,008 ps inside
``ctl_phase``                                943 - 471.5 - 28 = 443.5 ps inside
scan ports in shift                          10,000 - 4,000 - 28 = 5,972 ps inside
beat latency                                 11 of 12 cycles, worst case
drain turn-around                            2 of 2 cycles
full save                                    544 beats, 543 of 550 cycles first to last
full restore                                 4,096 registers, 4,095 of 4,160 cycles
cells                                        27,000 planned, ceiling 54,000
SLVT                                         at most 28% of cells, LVT unrestricted
hold buffers                                 3% planned, under 10% of cell area
clock insertion and skew                     at most 350 ps (420 ps on ``clk_ctl``),
                                             skew at most 80 ps
static IR drop                               about 12 mV planned of 18.9 mV per rail
===========================================  =========================================

The paths that use the 675 ps after a macro read are the page map read into
the index and bound check, and the bitmap row read into the group search in
stage 1.

RTL freeze
----------

The RTL is frozen as of commit a9ba37b. From freeze on, an RTL change needs
a reason from a report, a review finding or a failing test, and that reason
goes into its commit message. The outline is fixed with it:

======================  ======================================================
Item                    Frozen figure
======================  ======================================================
die                     245.16 x 122.58 um, 30,051.7 um2, twice as wide as tall
core                    236.52 x 118.26 um, 27,971 um2, twice as wide as tall
cell area at floorplan  5,153 um2, scan flops included
macro area              9,435 um2
starting utilization    52.2% (cells and macros over the core)
======================  ======================================================

The die was first frozen at 240.84 x 122.58 um, with a margin of 2.16 um on
every side, which is 1.965 to 1. Only the west and east margins were widened
to make it 2:1, and the core, the macro places and the pin order are
unchanged.

One change has been made to the frozen RTL. The intake's skid register could
no longer load, and the coverage report of run 08 listed its lines as
unreached. It was removed with that report as the reason, and an RTL
assertion checks that a taken write finds the head empty or leaving. The
removal rests on the intake's ready being low in every cycle in which the
head is held. Up to release 2.1 that fails in one cycle: the ready is a flop
loaded from the stall of the cycle before, so it is still high in the first
cycle of a save, restore or clear, and the write that it takes there stays
in the head once the restore path owns it (review row P1). Release 2.2
stalls the intake from the edge at which the sequencer enters such a state,
which makes the rule hold.


Release 1.1 change
------------------

Release 1.1 adds the drain skip mask without touching the frozen sources.
The patches in ``eco/`` change three units and the top's wiring:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``gctx_axi``
     - ``DRAIN_SKIP`` at word 0x00B, reset by ``ctl_rst_n``, passed to the
       main domain as a level
   * - ``gctx_ctrl``
     - command copy of the mask, latched with the base and length behind
       the same clock gate. The compares of ``DRAIN_SKIP`` with the held
       mask and with 0xFFF are taken from flops a cycle ahead, and a command
       under 0xFFF goes to its save or restore as with held requests.
   * - ``gctx_drain_seq``
     - wait, walk and held requests over the stages that the command does
       not skip, with the first and next stage chosen from flops a cycle
       ahead, and the acknowledge judge reading both copies of the mask

The compares can run a cycle ahead because a command reaches the main
sequencer at least two cycles after the write of its mask, and the choice
of stage can, because an acknowledge counts at least three cycles after its
stage is chosen. The two-cycle turn-around is unchanged.

The change is laid out as a functional ECO on the release 1.0 layout. The
patch is the fan-in cones of the 75 register inputs and gate enables whose
function changes, taken from the resynthesized patched RTL, with logic that
the routed start already holds shared where a proof shows it equal. The new
cells are placed by timing with every start cell locked, the 35 new flops
hang on existing clock leaves beside their sinks and join the scan chains
there, and timing repair sizes and adds cells with the start cells held.
Runs 13 to 15 give the figures.


Release 1.2 change
------------------

Release 1.2 keeps the release 1.1 function and adds spare cells, so that a
fault found after the base layers are made can be fixed in metal alone. The
spares are added by a base-layer ECO on the release 1.1 layout, which make
rebuilds from the release 1.0 layout and the 1.1 ECO and holds to the DEF of
run 15 by its SHA-256 before the spare stage reads it. No start cell moves,
and only the nets that the spares touch are routed again.

Amount and clusters
~~~~~~~~~~~~~~~~~~~

The standard cells of release 1.1 cover 6,046.3 um2, fill and taps left out,
so about 2% is 121 um2. A cluster must stand within 20 um of every
standard-cell site, measured as the Manhattan distance from the site's
centre to the centre of the farthest cell of the cluster, because a
metal-only fix pays for wire in both directions. The clusters are derived
from the legalized release 1.1 DEF by ``scripts/spare_plan.py``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Clusters
   * - tile channels
     - 16: two in each of the 8 pair channels, at a quarter and three
       quarters of the channel's height, on the same frame sites in every
       tile and mirrored in the east array. They join the tile's group,
       because the channel's region keeps other cells out.
   * - staggered grid
     - 45: rows 17 um apart, with points 34 um apart along a row and every
       second row offset by 17 um. The Manhattan covering radius of such a
       grid is its row pitch, and 17 um leaves 1 um of margin and 2 um for
       the spread of a cluster's cells. Points inside a tile region are
       left out, and points on a macro move to the nearest free sites.
   * - added at holes
     - 22: where a grid cluster had moved off a macro or the die's edge, a
       cluster was added at the farthest site until every site was served.

The 83 clusters hold 1,162 cells and 115.0 um2, 1.90% of the start. The
farthest site is 18.98 um from a whole cluster, at (135.03, 65.20) um.

Cluster content
~~~~~~~~~~~~~~~

Each cluster holds the cell kinds that the release 1.1 ECO used, one of each
row below. The 1.1 ECO added 380 cells in its functional patch and 179 in its
timing repair, all RVT but one NAND2 of the patch and the repair's SLVT
buffers.

.. list-table::
   :header-rows: 1
   :widths: 14 26 12 12 36

   * - Role
     - Cell
     - 1.1 patch
     - 1.1 repair
     - Reason
   * - ``inv_a``, ``inv_b``
     - ``INVx1_ASAP7_75t_R``
     - 68
     - 5
     - the patch's most used cell, so two
   * - ``inv_c``
     - ``INVx2_ASAP7_75t_R``
     - 0
     - 1
     - second inverter drive, for a longer wire
   * - ``buf_a``
     - ``BUFx2_ASAP7_75t_R``
     - 0
     - 12
     - repair buffer
   * - ``buf_b``
     - ``BUFx3_ASAP7_75t_R``
     - 0
     - 31
     - the repair's most used RVT buffer, second drive
   * - ``nand``
     - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 0
     - two-input NAND
   * - ``nor``
     - ``NOR2x1_ASAP7_75t_R``
     - 14
     - 0
     - two-input NOR
   * - ``aoi``
     - ``AOI21x1_ASAP7_75t_R``
     - 2
     - 0
     - AND-OR-invert
   * - ``oai``
     - ``OAI21x1_ASAP7_75t_R``
     - 4
     - 0
     - OR-AND-invert
   * - ``ao``
     - ``AO21x1_ASAP7_75t_R``
     - 19
     - 0
     - the patch's most used two-level gate of three inputs
   * - ``and``, ``or``
     - ``AND2x2_ASAP7_75t_R``, ``OR2x2_ASAP7_75t_R``
     - 21, 18
     - 0
     - non-inverting two-input gates, as the patch used them
   * - ``flop``
     - ``SDFHx1_ASAP7_75t_R``
     - 35
     - 0
     - the block's scan flop (8,411 of its flops)
   * - ``tie``
     - ``TIELOx1_ASAP7_75t_R``
     - 0
     - 0
     - ties the cluster's inputs low

Every spare is RVT at its smallest drive, as the patch's logic was, so that
a spare used later adds no SLVT cell against the 28% cap and little leakage
while it waits. The patch also used 25 kinds of wider gates (``AO32x1`` 54
times, ``OA211x2`` 16, ``AND5x1`` 15 and others), which the gates above
build in two levels. It used no XOR, so the clusters hold none. The contents
are listed once in ``flow/spare_cells.txt``, which the stage and the check
read.

Connections, placement and routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every logic input of a cluster, and its flop's D, is tied low through the
cluster's tie cell, and the outputs are left open. The spare flop hangs on a
free-running leaf of ``clk``, one whose root is the ``clk`` port and not a
clock gate, because behind a gate its next state would depend on its own
output, which no equivalence proof can match. A long branch of wire slows
its whole leaf, by about 0.3 ps a um at SS, so each spare takes the nearest
sink (flop or clock gate) of a leaf whose arrival, with the branches of every
spare on it, stays within 72 ps of the earliest flop or macro clock pin: the
80 ps skew limit less 8 ps for the estimate. It is stitched into the chain
ahead of the nearest scan flop of that leaf, with ``SE`` on that flop's
``scan_en`` net, so that both ends of the new scan hop share a leaf. A spare
flop used later is then a scanned flop on a free-running clock. The names are
``spare_<cluster>_<role>``, so one pattern names every spare.

The spares take planned free sites with every start cell locked, and the
stage stops if legalization would move any cell. Fill is rebuilt after. The
wires of the nets whose pins changed are removed and rebuilt from
incremental global routes, with every other net held out of the router's
reach. No timing repair is planned.

Goals
~~~~~

The goals of the ``gctx-spare`` configuration were set from this plan before
its first run:

==============  ====================================================================
Figure          Goal
==============  ====================================================================
cells added     exactly 1,162, the 83 clusters of 14 cells, ties included
cells removed   0
resized         0
moved           0
nets rerouted   at most 415, five a cluster: its tie net, the new scan link, the scan
                link that it cuts into, the clock leaf and the scan enable net
==============  ====================================================================

Release 1.3 change
------------------

Release 1.3 keeps ``DRAIN_SKIP`` through a reset of the control domain alone
and clears it only on a reset of both domains together, as the interface
specification gives for release 1.3. The change is made in metal alone on the
release 1.2 layout, with its spare cells, so that the base layers of release
1.2 stay as they are.

Function
~~~~~~~~

In the RTL (``eco/rtl-1.3.patch``), ``drain_skip_q`` loses ``ctl_reset`` and
takes ``skip_clear`` instead, which is ``full_reset`` or a copy of it held one
more ``clk`` cycle in ``full_reset_q``. ``full_reset`` is a level on ``clk``
while ``drain_skip_q`` is clocked on ``clk_ctl``, so a one-cycle overlap of the
resets could fall between ``clk_ctl`` edges. The divider is forced high while
both resets are asserted, so the held copy always meets a ``clk_ctl`` edge.
The clear takes priority over a write at the same edge.

Patch
~~~~~

``scripts/metal_patch.py`` computes the patch from the release 1.3 synthesis
and the release 1.2 netlist. It takes the registers whose next state differs
(the 12 ``drain_skip_q`` flops) and the new register (``full_reset_q``), and
looks for the fewest nets that reach two or more of the changed cones whose
pins inside those cones can take one new signal each, so that every changed
register is proved equal to the new synthesis by SMT. A net that reaches one
register alone would give each bit a cone of its own, so none is rewired.
Nets are tried from the lowest layers of the release 1.2 wiring up, so that the
layers above the change keep their masks. On M1 to M3 no rewire serves, and on
M1 to M4 one does, with c = ``full_reset`` or ``full_reset_q``:

===========================  =================================================  ======  =============
Net of release 1.2           Function                                           Layers  New signal
===========================  =================================================  ======  =============
``_12740_``                  ``ctl_reset``, into the 1.1 patch's two enable     M1-M4   0 (one pin
                             cells                                                      each)
``_12807_``                  write strobe 0, into the low byte's enable         M1-M4   strobe and !c
``_12819_``                  write strobe 1, into the high byte's enable        M1-M4   strobe and !c
``eco_net_36``               inverted enable of the low byte, 8 data cells      M1-M3   enable_n and !c
``eco_net_55``               inverted enable of the high byte, 4 data cells     M1-M4   enable_n and !c
===========================  =================================================  ======  =============

The enables then hold off the write while c is set, and the inverted enables
drop the held value, so each mask flop takes 0. Sixteen pins move, and two
further pins of ``_12740_`` stay, because one input at 0 already holds their
AND term low.

Each new cell takes the nearest cluster with a free cell of its kind, to the
centre of the pins it drives, among the clusters whose tie net is wired below
M5. An ``AO21`` whose ``B`` stays on the tie net is an AND gate, so a cluster
offers two. ``!c`` drives cells across the change and takes an ``AND2x2``
between them and its tap. Taps are taken on buffered branches of the
``full_reset`` tree below M5 and never on its root net, which spans the die on
M1 to M7. No branch with the true polarity stays below M5, so an inverter on a
branch of ``!full_reset`` gives the flop its data.

===================  ==================  ==========================  ========  ============================================
Spare                Cell                Function                    Distance  Nets
===================  ==================  ==========================  ========  ============================================
``spare_050_tie``    ``TIELOx1``         0 for ``_12740_``'s pins    2.4 um    ``spare_050_lo`` gains ``eco_cell_121/B2``,
                                                                                   ``eco_cell_131/B2``
``spare_050_and``    ``AND2x2``          strobe 0 and !c             1.0 um    ``_12807_``, ``metal_skip_clear_n`` in,
                                                                                   ``metal_kept_1`` out
``spare_050_ao``     ``AO21x1``          strobe 1 and !c             3.2 um    ``_12819_``, ``metal_skip_clear_n`` in,
                                                                                   ``metal_kept_2`` out
``spare_079_and``    ``AND2x2``          low enable_n and !c         6.1 um    ``eco_net_36``, ``metal_skip_clear_n`` in,
                                                                                   ``metal_kept_3`` out
``spare_043_and``    ``AND2x2``          high enable_n and !c        6.3 um    ``eco_net_55``, ``metal_skip_clear_n`` in,
                                                                                   ``metal_kept_4`` out
``spare_035_and``    ``AND2x2``          !c = !t and !q              16.6 um   ``_24263_``, ``spare_035_scan`` in,
                                                                                   ``metal_skip_clear_n`` out
``spare_035_flop``   ``SDFHx1``          ``full_reset_q``            0.8 um    ``metal_full_reset`` in,
                                                                                   ``spare_035_scan`` out
``spare_035_inv_c``  ``INVx2``           t, the flop's data          7.0 um    ``_24263_`` in, ``metal_full_reset`` out
===================  ==================  ==========================  ========  ============================================

Distances are from the centre of the pins that the cell drives. The spare
flop is already scanned on a free-running ``clk`` leaf, and its ``QN`` stays
the scan link to the next flop, so the chains are unchanged. ``_24263_`` is
the output of the inverter ``_41711_`` on the ``full_reset`` branch
``net1590``. The unused ``B`` input of ``spare_050_ao`` stays tied.

The nets whose pins change are the five above, ``_24263_``, the spare flop's
scan link ``spare_035_scan``, and the tie nets of clusters 035, 043, 050 and
079, which lose or gain pins: 11 nets of release 1.2, wired on M1 to M4 (M1 to
M3 for ``_24263_``, ``eco_net_36``, ``spare_043_lo`` and ``spare_079_lo``).
Six nets are new.

Masks and routing
~~~~~~~~~~~~~~~~~

The touched nets use M1 to M4, so V4 to M7 and the supply layers M8 and M9
are held: ``[frozen] layers`` lists V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9.
The wires of the touched nets are removed and rebuilt from incremental global
routes on M2 to M4, with the router's top layer at M4. Every other net is
held as a special net while the router runs, because the router moves a
regular net to make way for a new wire even under ``dont_touch``, and
reroutes a regular net that has wire above its top layer. No cell is added,
removed, resized or moved, and fill and taps stay as they are.

Timing
~~~~~~

The new clear path runs from ``clk`` flops (the reset synchronizers and the
spare flop) to the ``clk_ctl`` mask flops in one ``clk`` period, 943 ps, with
hold at the same edge. Its longest branch passes the ``full_reset`` tree,
``!c``, the strobe gate, the enable, its inverter and the inverted-enable
gate into a mask flop, about 800 ps at SS. No hold fix is planned. If
sign-off finds a hold miss on a new path, at most two spare ``BUFx2`` cells
(``buf_a``) of the clusters above may be added on the new nets, and each adds
one net to the rerouted count.

Goals
~~~~~

The goals of the ``gctx-metal`` configuration were set from this plan before
its first sign-off run:

==============  ==================================================================
Figure          Goal
==============  ==================================================================
cells added     0
cells removed   0
resized         0
moved           0
nets rerouted   at most 17, the 11 nets of release 1.2 whose pins change and the 6
                new nets
==============  ==================================================================


Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is a faster grade of the same block, for a chip that clocks its
graphics front end at 1.2 GHz. It carries the release 1.3 function cycle for
cycle at the ports and drops into the slot of the 1.06 GHz grade: the die,
the core, the pins and their order, the macros and their places, the edges
and the layers are release 1.0's. The layout is built anew from synthesis at
the new period, because an ECO cannot gain 110 ps. Releases 1.0 to 1.3 stay
as they are and are rebuilt from the same flow library.

Sources and constraints
~~~~~~~~~~~~~~~~~~~~~~~

The RTL is the release 1.3 RTL, the frozen RTL with the release 1.1 and 1.3
patches, and the testbench is the release 1.3 bench with its runs and
plusargs. No RTL change was needed: the first placement at 833 ps had no
endpoint below zero, so ``eco/`` holds no release 2.0 patch and no register
moves. The design description ``eco/fast-design.json`` names the same files
with ``clk`` at 0.833 ns.

``constraints/gctx_fast_func.sdc`` is the functional SDC of the 1.06 GHz
grade with ``clk`` at 833 ps. ``clk_ctl`` follows from the same generated
clock at 1,666 ps. The uncertainty (28 ps setup, 8 ps hold), the derates (5%
on cells and nets, 10% on the macros) and the port delays, which come from
the chip's wires and not from the clock, stay as they are. The resets keep
their bound of one ``clk`` period, now 833 ps, and ``ctl_phase`` and the
scan ports keep half a period. The ``shift`` mode is unchanged at 10 ns and
uses ``constraints/gctx_shift.sdc``.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

==========================================  ==================  ==================
Budget                                      1.06 GHz            1.2 GHz
==========================================  ==================  ==================
register to register at SS                  943 - 28 = 915 ps   833 - 28 = 805 ps
logic after a macro read                    675 ps less setup   565 ps less setup
intake and replay ports                     535 ps inside       425 ps inside
memory ports                                445 ps inside       335 ps inside
memory port into a clock-gate enable        445 ps less the     335 ps less the
                                            gate's clock lead   gate's clock lead
drain ports                                 405 ps inside       295 ps inside
AXI4-Lite ports                             1,008 ps inside     788 ps inside
``ctl_phase``                               443.5 ps inside     388.5 ps inside
``clk`` to ``clk_ctl``                      943 ps              833 ps
==========================================  ==================  ==================

A clock gate's clock pin is clocked ahead of the registers behind it by the
delay of the gate and its subtree, so an input port into a gate enable has
less than the port budget. ``mem_wr_ready`` enables the gates of the port
data and of the write address and steps ``spare_head_q``, and
``mem_rsp_valid`` enables the return gate. These endpoints are reported by
name at placement, after the tree and at sign-off. The plan was to place
the gates at leaf level beside the south pins, and to turn them into load
enables on the same registers by an RTL patch if that failed. Neither was
needed: the placer put the port data gate 7.6 um and the write address gate
10.3 um above the south edge, and every one of these endpoints kept more than
60 ps at sign-off (run 24).

Floorplan and synthesis
~~~~~~~~~~~~~~~~~~~~~~~

The floorplan is release 1.0's. No placed timing report showed a cause to
move a macro or a region: every class of paths (scanner, expander,
compaction network, memory port, staging) kept at least 43 ps at placement.
Synthesis runs the same script with the 833 ps constraints. It gave 26,902
cells and 5,166 um2 with the scan flops at the floorplan, so that cells,
taps and macros fill 52.82% of the core, within the 53% that the unchanged
core allows (release 1.0: 52.64%). The
speed is bought in repair after placement and after the tree.

Flow settings of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grade runs the flow library of release 1.0 in its own build folder.
Three settings differ, each set by a variable that the 1.x builds leave
unset, so that their rebuilt layouts stay equal to the released ones:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Setting
     - Reason
   * - ``scan_en`` out of setup repair (``FLOW_SCAN_ENABLE_HOLD_ONLY``)
     - The back end frees ``scan_en`` so that the chains get hold repair. In
       the functional mode its budget of half a period, 416.5 ps, cannot
       reach 9,000 scan flops and 100 clock gates, and sign-off holds it at
       0 in ``func``. Releases 2.0 and 2.1 also hold it at 1 in ``shift``,
       so no mode times it. Release 2.2 times it in ``shift`` (see `Release
       2.2: port faults mended`_).
   * - spares before the tree
     - The spare clusters of release 1.2, with the same plan script and
       content, are placed on the legalized placement before the tree, and
       each spare flop joins the ``clk`` net beside its neighbours, so that
       the tree builder gives it a short branch of a planned leaf.
   * - chains ordered by clock leaf (``FLOW_SCAN_BY_LEAF``)
     - After the tree each chain keeps its flops and takes them leaf by leaf,
       leaves in the order of their mean place along the chain. A scan hop
       inside a leaf needs no hold buffer, so fewer hops cross leaves.

Targets
~~~~~~~

Every target of the 1.06 GHz grade holds at the new period. The locked limits
of the grade (``signoff/gctx-fast.limits.toml``) hold the ceiling at 54,000
synthesized cells, the die at 30,000 to 30,100 um2, the throughput goals in
cycles and the macro powers scaled to 1.2 GHz (3.4 mW a state bank, 6.8 mW a
staging buffer, 1.7 mW each for the bitmap and the map). The sign-off
configuration ``signoff/gctx-fast.toml`` keeps the pins, the pin order and
the outline of the release 1.0 layout that make rebuilds and holds to its
released DEF, and the abstract's pins are held to release 1.3's by a recorded
digest.


Release 2.1: gated macro clocks on the 1.2 GHz grade
----------------------------------------------------

Release 2.1 is a power release of the 1.2 GHz grade. A clock gate stands in
front of each of the 21 macro clock pins, so that a macro sees a clock edge
only in a cycle in which it can be enabled. Everything else is release
2.0's: the release 1.3 function cycle for cycle at the ports, the 833 ps
clock, the slot (die, core, pins and their order, macro places, power grid
and layers) and every target of the grade. The layout is built anew from
synthesis with release 2.0's floorplan and flow settings. The power of the
workload run must fall from 147.9 mW to at most 105 mW, a goal held in the
locked limits ``signoff/gctx-gated.limits.toml``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

``scripts/power_groups.py`` (``make gated-power-groups``) splits the power
report of release 2.0's sign-off run 27 (commit 71d230d) into groups by cell,
with the activity of the workload run, and checks that the groups add up to
the report's total within 0.1 mW.

=====================  ==========  =========
Group                  Power (mW)  Share (%)
=====================  ==========  =========
macro clock pins       67.81       45.8
specified macro power  71.40       48.3
macro leakage          2.58        1.7
macro switching        0.03        0.0
clock network cells    2.29        1.5
sequential cells       2.33        1.6
combinational cells    1.32        0.9
standard-cell leakage  0.18        0.1
total                  147.94      100.0
=====================  ==========  =========

The macro views charge 1.345 pJ on each rising and each falling edge of a
clock pin, whether or not the macro is enabled. At 1.2 GHz that is 3.23 mW a
pin and 67.8 mW for the 21 pins, drawn in every cycle. The specification's
macro powers (71.4 mW at 1.2 GHz) are added to each macro whatever it does,
so gating leaves them as they are. The standard cells draw about 6 mW in
all. The gain is therefore in the macro clocks alone, and the standard cells
are not tuned in this release.

In the workload run each macro is enabled in the share of cycles below,
taken from the activity of its enable pin.

========================================  ==========  ===========
Clock pin                                 Enable pin  Enabled (%)
========================================  ==========  ===========
gen_slice[0].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[1].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[2].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[3].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[4].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[5].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[6].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[7].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[8].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[9].u_slice.u_sram.u_macro.clk   ce_in       9.3
gen_slice[10].u_slice.u_sram.u_macro.clk  ce_in       9.3
gen_slice[11].u_slice.u_sram.u_macro.clk  ce_in       9.3
gen_slice[12].u_slice.u_sram.u_macro.clk  ce_in       9.3
gen_slice[13].u_slice.u_sram.u_macro.clk  ce_in       9.3
gen_slice[14].u_slice.u_sram.u_macro.clk  ce_in       9.3
gen_slice[15].u_slice.u_sram.u_macro.clk  ce_in       9.3
u_bitmap.u_sram.u_macro.rclk              ren_in      9.7
u_bitmap.u_sram.u_macro.wclk              wen_in      76.9
u_intake.u_map.u_macro.clk                ce_in       77.4
u_staging.u_sram_even.u_macro.clk         ce_in       14.6
u_staging.u_sram_odd.u_macro.clk          ce_in       14.6
========================================  ==========  ===========

Derivation of the goal
~~~~~~~~~~~~~~~~~~~~~~

A gated pin draws its 3.23 mW in the share of cycles in which its gate is
open. For the banks and the bitmap write port this is the macro's own share
from the table above. The other gates take a wider enable (see `Clock gates
and their enables`_), which is open for longer:

===============  ====  ==============================  =========  ========================
Clock pins       Pins  Gate open                       Share (%)  Power (mW)
===============  ====  ==============================  =========  ========================
state banks      16    own enable                      9.3        16 x 3.23 x 0.093 = 4.81
bitmap write     1     own enable                      76.9       3.23 x 0.769 = 2.48
bitmap read      1     the whole scan                  9.7        3.23 x 0.097 = 0.31
page map         1     intake head, restore mode,      78         3.23 x 0.78 = 2.52
                       control access, wipe
staging          2     the whole save or restore       47         2 x 3.23 x 0.47 = 3.04
total            21                                               13.16
===============  ====  ==============================  =========  ========================

The shares of the bitmap read, the page map and the staging gates are
estimates (about 9.7%, 78% and 47%). The macro clock pins fall from 67.8 mW
to about 13 mW, and the grade from 147.9 mW to 147.9 - 67.8 + 13.2 = 93.3 mW,
about 93 mW. The goal of 105 mW leaves about 12 mW for the gates themselves,
the longer tree behind them and the error of the estimate.

Clock gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL change is ``eco/rtl-2.1.patch`` on top of the release 1.3 RTL. Each
SRAM wrapper drives its macro clock pin, or for the bitmap each of its two,
through a ``gctx_clock_gate`` of its own. The macro's chip enable, write
enable, address and data pins are driven exactly as in release 1.3, so an
enabled cycle is unchanged. Every gate has its test enable on ``scan_en``,
which ``gctx_staging`` now takes from the top as well.

A gate's clock leads its macro pin by the gate's delay, so its enable must
arrive earlier than the macro's. The banks and the bitmap write port take
their own enables, which come from registers. The other three macro enables
are late at 833 ps even before the gate's lead, and their gates take an
enable from registers that is 1 in every cycle in which a term of the macro
enable can be 1:

.. list-table::
   :header-rows: 1
   :widths: 24 20 32 24

   * - Gate
     - Gate enable
     - Terms of the macro enable covered
     - Gate enable is 1
   * - ``gen_slice[N].u_slice.u_sram.u_clock_gate``
     - ``access_q``
     - the bank's own enable, reads and writes
     - in each cycle in which the bank is read or written
   * - ``u_bitmap.u_sram.u_write_gate``
     - ``set_valid_q || clear_busy_q``
     - the write port's own enable, bit sets and row clears
     - in each cycle in which a bit is set or a row is cleared
   * - ``u_intake.u_map.u_clock_gate``
     - ``head_valid_q || restore_mode || turn_q || wipe_q``
     - ``source_valid`` (``head_leave`` in intake mode, ``restore_valid &&
       !turn_q`` in restore mode), the control access in ``turn_q`` and the
       wipe
     - while the intake head holds a write, through restore mode, in each
       cycle of an AXI4-Lite map access and through the wipe after a reset
       of both domains
   * - ``u_staging.u_sram_even.u_clock_gate``,
       ``u_staging.u_sram_odd.u_clock_gate``
     - ``stage_active`` from ``gctx_ctrl``
     - the writes and reads of a save (``beat_valid``,
       ``mem_read_request``) and of a restore (``return_valid``,
       ``expander_read_request``)
     - while the main sequencer is in state SAVE or RESTORE
   * - ``u_bitmap.u_sram.u_read_gate``
     - ``read_clock_enable`` from the scanner, equal to ``running``
     - the row reads that stay on a row (``stay``) and that move to the
       next (``move``)
     - while the scan runs (phase ``SCAN_RUN``)

The late terms are these, each given as its slack at 833 ps before the gate's
lead. The map enable waits for the dirty-row OR in ``write_ok`` (about
+32 ps). The staging enables wait for the memory port's grant (+7.7 ps). The
bitmap read enable waits for the scanner's issue decision (+26 ps).

Each wrapper asserts at every ``clk`` edge that its gate enable is 1
whenever the macro enable is 1, port by port for the bitmap. The sign-off
bench is built without assertions, so these run in the four-state
simulator's bench runs (``make gated-bench``). ``make gated-assertion-bad``
runs ``test=page_map`` with the map gate missing ``turn_q`` and passes only
if the map wrapper's assertion stops the run.

Proof
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 28 32

   * - Check
     - Where
     - Result required
   * - synthesized 2.1 netlist against the release 1.3 RTL, with the 21
       macro clock pins (``clk``, ``rclk``, ``wclk``) set apart
     - ``make gated-eqcheck-1.3``
     - EQUIVALENT, which shows every register and every other macro input
       unchanged
   * - the same netlist against the release 1.2 RTL, which lacks the
       release 1.3 clear term
     - ``make gated-eqcheck-1.3-bad``
     - NOT-EQUIVALENT
   * - final netlist against the 2.1 RTL
     - sign-off equivalence of the release 2.1 run
     - equivalent, which shows each macro clock pin driven by its own gate
   * - the seven fault cases on the gate enables
     - ``signoff/gctx-gated.toml``
     - each fails the locked bench
   * - the wrapper assertion on a fault
     - ``make gated-assertion-bad``
     - the assertion fires

Each fault case drops one term from a gate enable:

==================================  ================  ======================================
Case (``tests/cases/``)             Gate              Term missed
==================================  ================  ======================================
``fault_gate_bank_read.patch``      banks             reads
``fault_gate_bank_write.patch``     banks             writes
``fault_gate_stage_restore.patch``  staging           the restore
``fault_gate_map_turn.patch``       page map          control accesses (``turn_q``)
``fault_gate_map_wipe.patch``       page map          the wipe (``wipe_q``)
``fault_gate_bitmap_read.patch``    bitmap read       reads that repeat a row
``fault_gate_bitmap_clear.patch``   bitmap write      the row clear (``clear_busy_q``)
==================================  ================  ======================================

The configuration also keeps release 2.0's two faults on the release 1.3
clear term, as ``fault_skip_clear_unheld_2.1.patch`` and
``fault_skip_control_reset_2.1.patch`` on the 2.1 sources.

A mutant that only widens a gate enable clocks a macro that is not enabled,
which changes nothing at the ports. If such a mutant survives, it is listed
with that reason.

Clock tree
~~~~~~~~~~

The shared tree step (``flow/cts.tcl``) sets each macro clock pin aside while
it builds the register tree. It then hangs the pins on clock buffers of their
own, one for each bank pair and one for each other macro, fed from up to three
levels above the nearest leaf. Each buffer is sized, and its feed chosen, so
that its macro pins land at the mean register arrival less 25 ps at SS.

On the 2.1 netlist that step would cut every gate off its macro pin. With
``FLOW_MACRO_CLOCK_GATES`` set, the step keeps each macro pin on its gate and
sets the gate's clock pin aside instead. It hangs the gate on the buffer,
places it beside its macro pin and sizes it from ``ICGx2`` to ``ICGx5``,
taking the smallest that gives at most 100 ps of slew at the macro pin at
SS. The macro views' tables end at 227 ps, and the wrapper's ``ICGx1`` gives
about 270 ps. The buffer is then sized and fed as in release 2.0, to the same
target at the macro pin. Because the gate adds about 60 to 90 ps, the buffer
may be fed up to six levels above the leaf in place of three. It is fed
through a tap, a BUFx12f placed beside the driver of the chosen tree net, so
that the long wire to the group loads a net of its own and not the tree:
hung straight on a level-1 net, nine groups slowed every register below it
by about 30 ps and broke the skew limit (run 30).

Only release 2.1 sets the variable. Releases 1.x and 2.0 leave it unset, so
their rebuilt layouts stay equal to the released ones.


Release 2.2: port faults mended
-------------------------------

Release 2.2 is release 2.1 with five faults at its ports mended and
``scan_en`` timed in the ``shift`` mode. The faults were found by checking
release 2.1 at its ports against the interface specification, at 16 and at
8 lanes, and each is a row of the design review (P1 to P6). They are in the
frozen RTL, so releases 1.0 to 2.1 carry them all. Everything else is
release 2.1's: the clock gates, the 833 ps clock, the slot, the flow
settings and the locked limits ``signoff/gctx-gated.limits.toml``. The
layout is built anew from synthesis with release 2.1's floorplan and flow.

Mends
~~~~~

The RTL change is ``eco/rtl-2.2.patch`` on top of the release 2.1 RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Cause
     - Mend
   * - ``gctx_ctrl``
     - ``reg_in_ready`` is a flop loaded from the stall of the cycle
       before, so it takes one more write at the edge after the sequencer
       enters a save, restore or clear state. The settle step can pass at
       that edge and miss the write (rows P1 to P3).
     - ``intake_stall`` is also 1 in the cycle in which the sequencer takes
       a command into one of those states (``stall_enter``): from idle into
       a clear, into a save or restore with the requests held or every
       stage skipped, and from the drain into the save or restore. The
       ready then falls at the edge at which the state changes, and the
       last write is in the intake head while the settle step looks.
   * - ``gctx_ctrl``
     - A main reset clears the answer to a request, which the control
       domain may not have sampled yet (row P5).
     - The answer (``request_done_q``, ``request_error_q``) is kept through
       a reset of the main domain alone until the control domain drops the
       request, and is cleared by a reset of both domains. A page map
       answer is taken during a main reset too.
   * - ``gctx_intake``
     - A main reset clears the registers that carry a control access from
       its turn to its answer, so a map write made as the reset begins is
       answered as failed (row P5).
     - Those registers (``control_read_q``, ``control_write_q``,
       ``control_refused_q``, ``map_done_q``, ``map_refused_q``) are cleared
       by a reset of both domains only, and ``map_busy`` tells the control
       domain that an access is on its way to its answer.
   * - ``gctx_axi``
     - The link ends a request as failed as soon as the main port reset
       rises, a cycle before the main logic stops taking commands, and it
       counts every request that meets that reset as failed (row P5).
     - A request ends as failed only when the main logic is in reset
       (``main_reset``), has not answered and has no map access in flight,
       and a request that has an answer is judged by it.
   * - ``gctx_axi``
     - The response channels reset a ``clk_ctl`` cycle after the readies
       fall (row P4).
     - Both channels reset on the port reset (``ctl_port_reset``), at the
       edge at which the readies fall. A write begun at that edge still
       acts on its register, with its response lost.

The intake's comment on its head and the plan's paragraph on the removed skid
register now rest on a rule that holds: a cycle with the ready high follows an
edge at which the sequencer neither was nor entered a stalled state.

A request reaches the main domain as a level that the control domain raises
at a ``clk_ctl`` edge and holds until the answer. The main port reset leads
the main reset by one cycle, in which the main logic can still take a
request. The sequencer answers a command at the next ``clk`` edge, so the
next ``clk_ctl`` edge samples the answer together with the port reset, and,
for a command that left idle, ``main_running`` with it (``ERROR.ABORT``).
The link then judges the request by that answer alone. A page map access
takes its turn a cycle after the request and is answered three cycles
later, so the reset can begin while it is in flight, after its map write.
The access is then carried to its answer, which is kept until the request
falls and decides the response. A request that the main logic has neither
answered nor begun when its reset is seen ends as failed
(``ERROR.COMMAND``, or ``ERROR.MAP`` for a map write). A command taken
after the reset, in the initialization, is refused. So each request is
reported once, and a map write answered OKAY is in the map.

``scan_en`` in shift
~~~~~~~~~~~~~~~~~~~~

``constraints/gctx_fast_shift.sdc`` is ``constraints/gctx_shift.sdc``
without the case analysis on ``scan_en``. ``scan_en`` is then an input of the
``shift`` mode like the others, with the mode's port budget: an input delay of
at most 40% of the 10 ns period, which leaves 6 ns less the 28 ps
uncertainty from the port to each scan flop's select pin and each clock
gate's test enable, and a minimum input delay of 0 for hold. The functional
paths of the scan flops are timed in ``shift`` too, at 10 ns. The ``func``
mode still holds ``scan_en`` at 0, and the flow, which times ``func`` alone,
keeps it out of setup repair as in releases 2.0 and 2.1. No exception is
added. The releases before 2.2 keep ``constraints/gctx_shift.sdc``.

Flow settings
~~~~~~~~~~~~~

Two settings are added to release 2.1's, each by a variable that the earlier
releases leave unset, so that their rebuilt layouts stay equal to the
released ones:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Setting
     - Reason
   * - tap sized with its buffer (``FLOW_MACRO_TAP_SIZES``)
     - The tree step feeds each gated macro group through a tap at a chosen
       level of the tree. On the 2.2 netlist one level landed bank pair 4
       31 ps early and the next too late, and with the tap fixed at
       ``BUFx12f`` the routed skew at SS was 90.6 ps against 80. The step
       now tries taps from ``BUFx12f`` down to ``BUFx2`` with each feed and
       buffer, and a weaker tap on the long wire fills such a gap.
   * - a buffer on ``scan_en`` at its port (``FLOW_SCAN_ENABLE_BUFFER``)
     - ``shift`` now times ``scan_en`` as a switching input, and sign-off
       wants a buffer between such a port and its logic. ``buffer_ports``
       passes over ``scan_en``, because the functional SDC holds it at 0.

Testbench
~~~~~~~~~

``eco/tb-2.2.patch`` adds ``tb/gctx_tb_ports.svh`` to the release 2.1 bench.
Its cases join three runs, because the bench has twelve:

- ``test=commands``: an intake write offered at each of twelve cycles
  around the start of a restore, a save and a clear, from held requests,
  from a drain and with every stage skipped, and a stream of writes into
  each restore, with the block required to end, the write to be in the
  record or dirty after a restore or clear, and ``STATUS.DIRTY`` to agree
  with the next save,
- ``test=ctl_reset``: ``ctl_rst_n`` at twelve places across a read and a
  write of ``BASE_LO``, with the response taken at once or left waiting,
  and ``axi_bvalid`` and ``axi_rvalid`` required low from the reset entry,
- ``test=commands``, also: 48 saves from held requests whose first beat
  takes four single-register groups, the first in a row with bit 1 set,
  with an intake write around the command, each required to meet the held
  bound of 25 cycles,
- ``test=main_reset``: ``rst_n`` at eighteen places across a ``CTRL.SAVE``,
  with at most one of ABORT and COMMAND, at twenty-four places across a
  page map write and a page map read, with the response and the map
  required to agree, and across six page map accesses that wait for the
  page map clear after a reset of both domains, each required to be
  answered SLVERR before the main domain leaves reset.

Each sweep of intake writes and resets fails on the release 2.1 RTL. The
sign-off configuration ``signoff/gctx-fixed.toml`` plants nine faults that
each take back one part of a mend, release 2.1's nine faults rewritten for
the 2.2 sources, and two twins of mutants that the first sign-off mutant
draw of release 2.2 left alive (a scan started from an empty row, one or
two cycles later, and a map access counted as in flight almost always). The
bench must fail on each of the twenty.


Release 2.3: restore end mended
-------------------------------

Release 2.3 is release 2.2 with one change in the sequencer, so that a
restore ends only after its last register has left on the replay port
(design review row P7). Everything else is release 2.2's: the function, the
clock gates, the 833 ps clock, the slot, the flow settings and the locked
limits ``signoff/gctx-gated.limits.toml``. The layout is built anew from
synthesis with release 2.2's floorplan and flow.

Mend
~~~~

The RTL change is ``eco/rtl-2.3.patch`` on top of the release 2.2 RTL.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Unit
     - Cause
     - Mend
   * - ``gctx_ctrl``
     - The restore's run step returns to idle, and releases the requests,
       once the record has ended, every beat is in and the replay port and
       the intake path are empty. A page map turn holds the expander's
       register for its cycle, so when the turn comes just after the last
       register is formed, that register is in neither place and the
       sequencer goes idle a cycle before it moves on (row P7).
     - The return to idle also waits for ``record_ended``, which is low
       while the expander holds a register, as the release of the requests
       in the same step already did.

With the mend the restore end figures of the interface specification hold
whatever the cycle of a page map access.

Build
~~~~~

Release 2.3 is built by the flow of releases 1.0 and 2.2 and takes no new
setting. Its start checks rebuild those two layouts and hold each to its
released DEF, and its grid check compares every supply wire with release
1.0's. The ECO stages of releases 1.1 to 1.3 are not part of its build, so
they run at their release commits.

Testbench
~~~~~~~~~

``eco/tb-2.3.patch`` adds ``tb/gctx_tb_restore_end.svh`` to the release 2.2
bench, and ``test=page_map`` ends with its sweep, because the bench has
twelve runs. Each restore reads back a record of one beat, or of two beats
whose last register is alone in its group, with ``replay_ready`` high or
held low from before the last register until 36 cycles after the last
return. The memory returns each beat at a chosen edge, and a ``MAP`` read or
a refused ``MAP`` write is transferred at each ``clk_ctl`` edge from 11
edges before that return to 12 after it, with the return at either phase of
``clk_ctl``. The fall of the requests and the opening of the intake are
judged against the specification, with one more cycle of opening allowed
for a page map turn. The sweep fails on the release 2.2 RTL, and
``signoff/gctx-ordered.toml`` plants the twenty faults of release 2.2,
rewritten for the 2.3 sources, and one that takes the mend back.

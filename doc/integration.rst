Garcinia-CTX integration notes
==============================

The chip carries four copies of ``gctx``, one beside each graphics engine.
Each copy is a hard block with its own clock, resets, command processor
intake, replay port, memory client port, twelve drain pairs and AXI4-Lite
slave. The memory client is on the south edge, intake and replay on the west,
the drain pairs on the east, and AXI4-Lite with the clock, resets,
``ctl_phase`` and scan on the north. The outline is planned at 246.24 um by
123.12 um and is fixed at RTL freeze. The port list and the protocol rules are
in the Garcinia-CTX interface specification. This page gives what the chip
must provide around the block.


Placement
---------

You can place a copy at R0 or MY. MY swaps the west and east pin edges. Other
orientations would turn the macros out of the orientations that the block was
built and checked with. All copies are the same block, with the same views.

The power pins are the VDD and VSS straps on M9 (22 pairs, vertical). Connect
the chip grid to each of them, because the block's drop analysis feeds each
strap.


Clocking
--------

``clk`` runs at 1.06 GHz (943 ps). The block divides it by two inside to make
``clk_ctl``, the clock of the AXI4-Lite slave and the control registers, and
the chip provides only ``clk``. The AXI4-Lite master must launch and capture
on ``clk_ctl`` edges. It can run on ``clk`` and take ``ctl_phase`` as its
clock enable, so that its flops update at the end of each ``clk`` cycle in
which ``ctl_phase`` is high. The AXI4-Lite paths are then two-cycle paths of
``clk`` at the top. ``ctl_phase`` stays high while both resets are asserted,
and the phase is set when the first reset is released. Use each copy's own
``ctl_phase``, because copies that leave reset at different times can run on
opposite phases.

Port budgets count from the mean clock arrival at the block's port registers.
The command processor and the memory client must be balanced at the top to the
same insertion figure as the block (planned 250 ps, at most 350 ps, and given
with the hand-off), so that the figures below hold on both sides. The drain
stages and the AXI4-Lite master are timed the same way, and any skew between
their flops and the block comes out of the outside figure.

=======================  ===========  ================  ===============
Interface                Clock        Outside (chip)    Inside (block)
=======================  ===========  ================  ===============
register intake, replay  ``clk``      380 ps            535 ps
memory client            ``clk``      470 ps            445 ps
drain pairs              ``clk``      510 ps            405 ps
AXI4-Lite                ``clk_ctl``  850 ps            1,008 ps
``ctl_phase``            ``clk``      471.5 ps (50%)    443.5 ps
scan, in shift           10 ns        4,000 ps (40%)    5,972 ps
=======================  ===========  ================  ===============

The inside figure already takes off the 28 ps of setup uncertainty. Minimum
input and output delays are 0, each input is driven by a ``BUFx2_ASAP7_75t_L``
and each output loaded with 4 fF. Each functional port is registered beside
its pin, and no combinational path crosses the block. In scan shift
``scan_en`` is 1 and all ports run on ``clk`` at 10 ns.


Resets
------

``rst_n`` resets the main domain and ``ctl_rst_n`` the control domain. Both
are asynchronous, active low, and synchronized inside on ``clk``, and all
resets in the block act synchronously. ``clk`` must therefore run while either
reset is asserted. Hold each reset low for at least 4 ``clk`` cycles. The
synchronizer can shorten a pulse by one cycle, and the remaining three cycles
still give the control domain a ``clk_ctl`` edge in reset when ``ctl_rst_n``
is asserted alone.

At power-up, assert both resets with ``clk`` running and release them in
either order. After ``rst_n`` is released the block clears its dirty bitmap
(64 row writes), because the macro keeps its contents through reset.
``reg_in_ready`` stays low during that time and commands are rejected until
STATUS shows IDLE. Software must wait for IDLE before its first command.

While a domain is in reset, the readies of its ports are low and the block
accepts no transfer. ``rst_n`` also drops ``mem_wr_valid``, ``mem_rd_valid``,
``replay_valid`` and all ``drain_req`` bits at once, whether or not a transfer
took place. The memory client, the replay receiver and the drain stages must
accept a valid or a request that falls without a handshake while the block is
in reset. An AXI4-Lite transaction in progress when ``ctl_rst_n`` is asserted
is lost, and the AXI4-Lite master must therefore be reset together with
``ctl_rst_n``. A reset of one domain leaves the other running. What each reset
does alone, and to which registers, is given in the interface specification.


Memory client
-------------

The memory client must meet these obligations:

* Read returns come back in request order, one 256-bit return for each
  request.
* Reads still owed when ``rst_n`` alone is asserted are delivered as usual.
  The block accepts them after the reset and discards them before it issues a
  new request, and they must not be dropped or flushed.
* When both resets are asserted together the block forgets the reads it is
  owed. The memory client must then be reset at the same time, or have
  delivered all returns to that copy first.
* ``mem_wr_valid`` and ``mem_rd_valid`` may fall without a handshake while
  the block is in reset.

A save sends one beat a cycle while ``mem_wr_ready`` is high, 544 beats for a
full context. A stall is absorbed by the 128-entry staging buffer and then
stops the save until ``mem_wr_ready`` returns. A full restore reads 544 beats
while it replays 4,096 registers, about one beat every 7.5 cycles, with up to
128 reads outstanding.


Drain stages
------------

The block drains the twelve downstream stages in pipeline order and keeps the
requests high until the last replay transfer of the restore is accepted or
software releases them. The replay of a restore passes through the drained
stages, and each stage must accept replayed writes while its request is high.
A stage must raise its acknowledge only while its request is high and lower it
after the request falls. The block waits for all acknowledges to be low before
it starts the next drain.


Power and IR drop
-----------------

Each copy draws a planned 126 mW at the slow corner (63 mW of macros by the
specification's figures and about as much again in cells), and the four copies
together about 504 mW. The workload run replaces the cells' figure.

The IR-drop limit is split between the levels, since their drops add. The
block's share is 3% per rail at the slow corner (18.9 mV of 0.63 V on VDD and
on VSS), counted from its M9 straps with all straps fed. The drop of the chip
grid up to those straps comes on top. The chip must therefore fit its own grid
into its total limit less the block's 3%.


Hand-off views
--------------

``make handoff`` builds the views from the routed database and writes them to
build/handoff/. None of them is kept in the repository.

=================================================  ==============================
View                                               File
=================================================  ==============================
layout                                             ``gctx.gds``
abstract                                           ``gctx.lef``
timing model, slow corner (SS, 0.63 V, 100 C)      ``gctx_slow.lib``
timing model, fast corner                          ``gctx_fast.lib``
netlist                                            ``gctx.v``
extracted parasitics, slow and fast corners        ``gctx_slow.spef``,
                                                   ``gctx_fast.spef``
constraints, functional and scan shift modes       ``gctx_func.sdc``,
                                                   ``gctx_shift.sdc``
constraints the timing models were written from    ``gctx_views.sdc``
clock figures (insertion, skew, arrival spread     ``gctx_clock.rpt``
per macro group, hold-buffer share)
=================================================  ==============================

Each timing model is written in a session that loads its own corner alone,
from a copy of the functional constraints without the driving cell, which
would otherwise count the clock port's driver into every arc.

The SRAM macros have typical timing views only, and the block times them with
a 10% derate at every corner. Timing figures of paths through a macro, in the
block and in its timing models, are therefore estimates.

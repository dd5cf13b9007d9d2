Run 06: first sign-off of the routed layout
===========================================

The first routed layout of the frozen RTL (flow of commit bf297fc) was
judged by the sign-off command in two parts, the layout, logic and timing
groups, then the function and project groups. Timing, clocks, electrical
rules, routing, LVS, equivalence with the synthesized netlist and with the
RTL, crossings, power and static drop passed, as did the bench, gate-level
simulation, coverage and mutants. Three checks failed:

::

   FAIL  structure    4 of 6 items passed
         fail constant_output: 10 constant outputs not listed: mem_rd_addr[0], ...
         fail unread_input: 4 unread inputs not listed: axi_araddr[0], ...
   FAIL  drc          3 of 5 items passed
         fail rule/M6.W.2: 154 of 'Max. vertical width of M6 : 640nm' at (186.06, 68.46) ...
         fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides'
   ERROR record       runs/signoff.csv has no row for gctx

The constant outputs are byte address bits 4:0 of both memory ports and the
unread inputs are AXI4-Lite address bits 1:0, both as the interface
specification gives them, so they are now listed with that reason. The M6
markers sat at every stack from a 0.12 um M5 rail strap to a 1.6 um M8
strap: the stack's M6 landing took the full strap height, 1.54 um, against
the 0.64 um limit, while the macro stacks, already limited to four rows of
cuts, had none. The V7 enclosure markers were on the same stacks over the
staging channel. The core stacks now have four rows of cuts too (commit
86b47d5), and DRC then passed on the rebuilt layout (11 minutes, 65 of 325
windows). The record check needs a run with ``--record``, which the next
whole run makes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - After the grid change
   * - DRC markers judged
     - 164
     - 0
   * - Setup slack, SS, func
     - +36.4 ps
     - see the run table
   * - Hold slack, FF
     - +8.8 ps
     - see the run table
   * - Static drop
     - 1.56% (9.8 mV)
     - see the run table
   * - Power, workload
     - 130.8 mW (125.5 mW of it macros)
     - see the run table

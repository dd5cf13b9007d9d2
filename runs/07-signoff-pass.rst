Run 07: whole sign-off run passes
=================================

With the core via stacks limited to four rows (commit 86b47d5), the layout
was rebuilt by ``make final`` and judged by one whole run of the sign-off
command with ``--record``. It ended with SIGNOFF PASS: 28 checks passed,
and frozen, antenna, rebuilt, levels, faults and record had nothing to judge
(the kit has no antenna rules, and the record was being written). The
layout was written again by ``make handoff`` while the run went on, with the
same fill count and slack, because the outline settings changed their
content but not their result.

::

   PASS  drc          3 of 3 items passed
         note: the deck ran on 65 of the die's 325 windows; --seed draws others
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS gctx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The clock report and the own checks were run on the same layout, and all
passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
   * - Setup slack, SS, func
     - +27.4 ps
   * - Hold slack, FF, func and shift
     - +7.7 ps
   * - Static drop, SS, workload
     - 1.79% (11.3 mV)
   * - Power, workload
     - 130.7 mW, of which 125.5 mW macros
   * - Insertion, clk and clk_ctl, SS
     - 265.8 ps and 244.7 ps
   * - Skew, both clocks, flops and macro pins, SS
     - 64.3 ps
   * - Hold buffers
     - 3,293 cells, 4.60% of cell area
   * - SLVT share
     - 1.8% of cells
   * - Router and DRC violations
     - 0 and 0

Not checked: DRC ran on a fifth of the die's windows, as the command samples
a die of this size. The fakerams are black boxes in DRC and LVS, and their
timing views are typical only, so the slack of paths through them is an
estimate.

Run 08 repeated this from a clean checkout of commit 1c8be5e with one call
of ``make signoff``: every stage to the GDS, the hand-off views, the sign-off
command, the clock report and the own checks, in about 25 minutes. It gave
SIGNOFF PASS with 29 checks passed, the record check among them, and the
same slack, cell area, drop and power to the last digit, so the flow repeats
exactly at its fixed thread counts.

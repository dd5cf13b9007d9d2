Run 11: clean sign-off at the 2:1 die
=====================================

One ``make signoff`` from a clean checkout of commit cf996cc rebuilt every
stage from synthesis to the GDS, wrote the hand-off views and their checks,
drew the layout pictures, and ran the sign-off command, the worst-path
tables, the clock report, the bad cases of the hand-off checks and the own
checks, in 24 minutes at eight threads. The DEF and the synthesized
netlist are the same to the byte as those of runs 09 and 10.

::

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  goals        4 of 4 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   clock report: all targets met
   handoff-sdc-check-bad: the bad case was rejected, as it must be
   views-check-bad: the slow view was rejected as the fast one, as it must be
   scan flush: passed, 16 chains shift 9005 flops
   own-checks: passed
   signoff: every check passed

Each hand-off SDC was read at both corners in a fresh session of the layout
tool with the hand-off netlist, its SPEF and the kit's libraries. Any
warning or unmatched object fails that check, and none came. The only note
is the four address bits that the block does not read::

   sdc check: 4 inputs drive nothing: axi_araddr[0] axi_araddr[1] axi_awaddr[0] axi_awaddr[1]
   sdc check: gctx_func.sdc at slow: setup 15.2 ps, hold 25.1 ps
   sdc check: gctx_func.sdc at fast: setup 249.4 ps, hold 10.2 ps
   sdc check: gctx_shift.sdc at slow: setup 5597.1 ps, hold 25.1 ps
   sdc check: gctx_shift.sdc at fast: setup 5776.4 ps, hold 10.2 ps

These slacks come from the layout tool's own extraction and timer, with the
same derates, so they differ from the sign-off command's +23.1 ps setup and
+9.9 ps hold by the extraction and the timer alone.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 08 (commit 1c8be5e)
     - Run 11 (commit cf996cc)
   * - Die
     - 240.84 x 122.58 um, 29,522 um2
     - 245.16 x 122.58 um, 30,052 um2
   * - WNS and TNS at SS, func
     - +27.4 ps, 0
     - +23.1 ps, 0
   * - Hold at FF, both modes
     - +7.7 ps
     - +9.9 ps
   * - Global route overflow, last pass
     - 9 edges
     - 4 edges
   * - DRC and router violations
     - 0 and 0
     - 0 and 0
   * - Standard-cell area
     - 5,909 um2
     - 5,998 um2
   * - Cells synthesized
     - 26,699
     - 26,518
   * - Insertion at SS, clk and clk_ctl
     - 265.8 and 244.7 ps
     - 253.5 and 232.9 ps
   * - Skew at SS
     - 64.3 ps
     - 62.0 ps
   * - Hold buffers
     - 4.60% of cell area
     - 5.21% of cell area
   * - Static drop, worst rail
     - 1.79% (11.3 mV)
     - 1.56% (9.8 mV)
   * - Power, workload at SS
     - 130.7 mW
     - 130.7 mW
   * - Coverage, lines and branches
     - 99.6% and 98.9%
     - 99.9% and 99.5%
   * - Mutants, all and control
     - 28 of 30, 20 of 20
     - 29 of 30, 20 of 20

The worst setup and hold endpoints of each mode are those of runs 09 and 10,
which ``make worst-paths`` gave again from this run's reports, and their
causes are discussed in that record.

Not checked: DRC ran on 65 of the 325 windows in this run. The power and
the drop count each SRAM macro twice, once from its own typical view (62.5
mW in all) and once from the specification's macro power (63.0 mW), which
the sign-off command adds to the view's, so both are pessimistic.

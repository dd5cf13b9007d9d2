Run 26: release 2.0
===================

Run 26 is the first release run of the 1.2 GHz grade: ``make fast-release``
from a clean checkout of commit 7358763, beside the folder that holds the
locked limits, so that the lock check judged, with an empty build folder. It
synthesized the release 1.3 RTL at 833 ps, placed it on the release 1.0
floorplan, placed the spares, built the tree with the chains ordered by
leaf, routed, filled and wrote the views and pictures. It then rebuilt
releases 1.0 to 1.3, held each to its released DEF, and ran the floorplan
check, the sign-off command with ``signoff/gctx-fast.toml`` under the release
bars, the worst paths, the clock report, the worst paths by class, the spare
check, the hold-buffer count, the abstract pin and grid checks, eqcheck and
the own checks, and last the sign-off DRC with four more seeds::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   start check: build/spare/final.def equals the released DEF (7a8baf206b9b)
   start check: build/metal/final.def equals the released DEF (cc891b97f4d2)
   check floorplan: passed
   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx-fast: 31 passed; not applicable: antenna, rebuilt, levels
   clock report: all targets met
   spare check: farthest site 18.765 um from a whole cluster, at (81.081, 2.295) um, nearest cluster 018, allowed 20.000 um
   scan hold: release 1.0: 3752 hold buffers, 1389 drive a scan input, 1684 serve scan inputs alone
   scan hold: release 2.0: 2511 hold buffers, 226 drive a scan input, 284 serve scan inputs alone
   abstract pins: every pin shape, layer and direction equals the release's
   eco check: power grid equal, 56687 lines
   eqcheck: Verdict: EQUIVALENT (exit 0)
   scan flush: passed, 16 chains shift 9124 flops
   own-checks: passed
   fast-signoff: every check passed
   drc windows: build/signoff/fast_drc_seed13 has 65 clips but 64 distinct windows
   drc windows: 160 of 325 windows checked in all (49%)
   drc windows: FAILED

The call took 95 minutes and ended with the window count failing. Every
check of the sign-off, the start checks and the own checks passed, and the
DRC of every seed passed with no marker beyond a stock block's. The count
had placed two clips of seed 13 in one window. A clip holds every shape that
touches its window, whole, and the count took each layer's box centre, which
straps and long wires pull far off. The clip of window 60 lies beside a
bank, whose cells crowd its upper edge, and was counted in the window above.
The count now takes the middle of the range that holds 98% of the centres of
the clip's short shapes (commit 71d230d). On the clips of run 26 it places
every clip of the five runs in a window of its own, 162 windows in all, with
no marker beyond a stock block's.

The layout is byte for byte the one of run 25 (DEF SHA-256 f1a1ab42...), and
the record check passed its 18 items against run 25's figures. The frozen
check held the pins, the pin order and the outline to the rebuilt release
1.0 layout, and the start checks showed that the flow scripts that the grade
shares with releases 1.0 to 1.3 still build each of them unchanged.

Run 27
------

Run 27 is the release run of commit 71d230d, which holds the new count:
the same call, again from a clean checkout beside the folder of the locked
limits, with an empty build folder::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   start check: build/spare/final.def equals the released DEF (7a8baf206b9b)
   start check: build/metal/final.def equals the released DEF (cc891b97f4d2)
   check floorplan: passed
   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx-fast: 31 passed; not applicable: antenna, rebuilt, levels
   clock report: all targets met
   scan hold: release 2.0: 2511 hold buffers, 226 drive a scan input, 284 serve scan inputs alone
   abstract pins: every pin shape, layer and direction equals the release's
   eco check: power grid equal, 56687 lines
   eqcheck: Verdict: EQUIVALENT (exit 0)
   scan flush: passed, 16 chains shift 9124 flops
   own-checks: passed
   fast-signoff: every check passed
   drc windows: build/signoff/fast_drc_seed13: drc pass, 0 violations, 25801 stock markers, 65 windows, 16 not in an earlier run
   drc windows: 162 of 325 windows checked in all (50%)
   fast-release: every check passed

The call took 93 minutes, and every check passed. The five DRC runs found
no marker beyond a stock block's in 162 of the die's 325 windows. The layout is again byte for byte the one of run 25 (DEF SHA-256
f1a1ab42...), so every figure below is the same in runs 25, 26 and 27.

Against release 1.3
-------------------

=========================================  ==========================  ==========================
Figure                                     Release 1.3 (run 22)        Release 2.0 (run 27)
=========================================  ==========================  ==========================
``clk`` period                             943 ps                      833 ps
setup slack at SS, ``func``                +26.3 ps                    +62.3 ps
hold slack at FF, both modes               +5.0 ps                     +10.5 ps
insertion, ``clk`` / ``clk_ctl``, SS       258.5 / 235.5 ps            281.6 / 253.2 ps
skew, SS / FF                              68.1 / 46.0 ps              62.2 / 39.9 ps
hold buffers                               3,752 cells, 5.08%          2,511 cells, 3.67%
hold buffers driving a scan input          1,389                       226
SLVT share                                 2.6% of cells               1.6% of cells
placed cells                               37,773                      34,631
standard-cell area                         6,161 um2                   5,898 um2
starting utilization, with taps            52.64%                      52.82%
power at SS, workload run                  131.0 mW                    147.9 mW
static IR drop, worst rail                 1.56%                       1.92%
spares                                     1.90%, 18.98 um at most     1.99%, 18.77 um at most
=========================================  ==========================  ==========================

The hold margin rose from +5.0 to +10.5 ps. In releases 1.2 and 1.3 the
worst hold path was a scan input captured on a leaf that a spare flop's
long branch had slowed; here the spares were on the ``clk`` net before the
tree, so each hangs on a leaf beside its neighbours, and the worst hold path
is the ``drain_ack[3]`` port. The clock reaches the port registers about 29
ps later than in release 1.3 (239.5 ps against 210.1 ps at SS), within the
insertion and skew limits, so the top balances the command processor and
the memory client to the new figure. Of the 16.9 mW more power, 16.3 mW is
in the macros, whose Liberty power grows with the clock and whose
specification powers are scaled to 1.2 GHz; the standard cells draw 6.1 mW
against 5.5 mW.

Memory port into clock-gate enables
-----------------------------------

=============================================  =========  ==============  =========
Endpoint                                       Placed     After the tree  Sign-off
=============================================  =========  ==============  =========
``u_mem.u_port_gate.u_cell/ENA``               +185.9 ps  +62.5 ps        +65.9 ps
``u_mem.u_write_address_gate.u_cell/ENA``      +152.3 ps  +64.3 ps        +74.0 ps
``u_mem.u_return_gate.u_cell/ENA``             +209.0 ps  +44.0 ps        +66.8 ps
``u_mem.spare_head_q[0]/D``                    +111.8 ps  +95.7 ps        +92.0 ps
``u_mem.spare_head_q[1]/D``                    +113.3 ps  +83.4 ps        +80.1 ps
=============================================  =========  ==============  =========

The placed column has ideal clocks, so it leaves out the gates' clock lead.

Worst paths
-----------

``make fast-signoff`` writes the five worst endpoints of each mode from the
sign-off timing reports of this run.

.. list-table:: func, setup at SS
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 62.3
     - ``u_scanner.issue_mask_q[1]$_DFF_P_/QN``
     - ``u_compactor.control_2_q[66]$_DFF_P_/D``
     - register to register
   * - 62.5
     - ``mem_rsp_data[176]``
     - ``u_mem.return_data_q[176]$_DFF_P_/D``
     - port
   * - 64.2
     - ``mem_rsp_data[134]``
     - ``u_mem.return_data_q[134]$_DFF_P_/D``
     - port
   * - 64.5
     - ``mem_rsp_data[234]``
     - ``u_mem.return_data_q[234]$_DFF_P_/D``
     - port
   * - 64.9
     - ``mem_rsp_data[241]``
     - ``u_mem.return_data_q[241]$_DFF_P_/D``
     - port

.. list-table:: func, hold at FF
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 10.5
     - ``drain_ack[3]``
     - ``u_drain_seq.ack_q[3]$_DFF_P_/D``
     - port
   * - 11.3
     - ``drain_ack[6]``
     - ``u_drain_seq.ack_q[6]$_DFF_P_/D``
     - port
   * - 11.9
     - ``u_assembler.held_q[308]$_DFF_P_/QN``
     - ``u_assembler.flushing_q$_SDFF_PP0_/SI``
     - register to register
   * - 12.1
     - ``gen_slice[7].u_slice.word_q[10]$_DFF_P_/QN``
     - ``gen_slice[7].u_slice.u_sram.u_macro/wd_in[10]``
     - register to macro input
   * - 12.2
     - ``u_scanner.row_q[1]$_DFFE_PP_/QN``
     - ``u_scanner.row_q[0]$_DFFE_PP_/SI``
     - register to register

.. list-table:: shift, setup at SS
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 5648.8
     - ``axi_rready``
     - ``u_axi.read_state_q[0]$_DFFE_PP_/D``
     - port
   * - 5650.3
     - ``axi_rready``
     - ``u_axi.read_state_q[1]$_DFFE_PP_/D``
     - port
   * - 5664.5
     - ``u_axi.r_data_q[5]$_DFFE_PP_/QN``
     - ``axi_rdata[5]``
     - port
   * - 5665.7
     - ``axi_bready``
     - ``u_axi.write_state_q[1]$_DFFE_PP_/D``
     - port
   * - 5666.1
     - ``axi_bready``
     - ``u_axi.write_state_q[0]$_DFFE_PP_/D``
     - port

.. list-table:: shift, hold at FF
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 10.5
     - ``drain_ack[3]``
     - ``u_drain_seq.ack_q[3]$_DFF_P_/D``
     - port
   * - 11.3
     - ``drain_ack[6]``
     - ``u_drain_seq.ack_q[6]$_DFF_P_/D``
     - port
   * - 11.9
     - ``u_assembler.held_q[308]$_DFF_P_/QN``
     - ``u_assembler.flushing_q$_SDFF_PP0_/SI``
     - register to register
   * - 12.1
     - ``gen_slice[7].u_slice.word_q[10]$_DFF_P_/QN``
     - ``gen_slice[7].u_slice.u_sram.u_macro/wd_in[10]``
     - register to macro input
   * - 12.2
     - ``u_scanner.row_q[1]$_DFFE_PP_/QN``
     - ``u_scanner.row_q[0]$_DFFE_PP_/SI``
     - register to register

The worst setup path of each mode at SS, as ``scripts/worst_paths.py`` reads it:

- func: ``u_scanner.issue_mask_q[1]$_DFF_P_/QN`` to ``u_compactor.control_2_q[66]$_DFF_P_/D``, a data path of 694.4 ps limited by 14 logic levels (613.4 ps). The largest stages are 103.7 ps at ``_40104_/SN`` (FAx1_ASAP7_75t_SL, fanout 7, 4.1 fF), 96.1 ps at ``_40083_/SN`` (FAx1_ASAP7_75t_SL, fanout 5, 3.9 fF), 80.7 ps clock-to-output at ``u_scanner.issue_mask_q[1]$_DFF_P_/QN`` (SDFHx2_ASAP7_75t_SL, fanout 6, 9.8 fF).
- shift: ``axi_rready`` to ``u_axi.read_state_q[0]$_DFFE_PP_/D``, a data path of 4356.4 ps limited by the input delay, which the report does not itemize (4066.4 ps), then 7 logic levels (290.1 ps). The largest stages are 4066.4 ps input delay, not itemized ahead of ``input3565/Y``, 58.7 ps at ``_30831_/Y`` (AO21x1_ASAP7_75t_R, fanout 3, 2.8 fF), 56.8 ps at ``_44414_/Y`` (AND3x1_ASAP7_75t_R, fanout 3, 2.0 fF).

These tables come from run 26 and are the same in run 27. The worst
``func`` path is the compaction select behind the scanner's issue
mask, 14 logic levels through four full adders (``FAx1``, SLVT), with 62.3
ps to spare. The next are the memory read return ports. In ``shift`` the
paths have 5.6 ns to spare at 10 ns. Hold is closest on the drain
acknowledge ports at FF.

Layout
------

``runs/layout-2.0.png`` and ``runs/layout_routed-2.0.png`` were drawn from
this layout's DEF (SHA-256 f1a1ab42...).

.. image:: layout-2.0.png
   :alt: Layout of gctx release 2.0

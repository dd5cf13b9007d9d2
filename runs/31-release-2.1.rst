Runs 31 to 33: release 2.1
===========================

Run 31 is a whole sign-off run of the attempt c layout of run 30 with
``--record`` (``make gated-record``), which wrote the release 2.1 rows of
``runs/signoff.csv`` and ended SIGNOFF PASS gctx-gated with 30 checks passed
(record not applicable then).

Run 32
------

Run 32 is the first release run: ``make gated-release`` from a clean
checkout of commit d9a71f4, beside the folder that holds the locked limits,
so that the lock check judged, with an empty build folder and an empty HOME.
It synthesized the release 2.1 RTL at 833 ps, placed it on the release 1.0
floorplan, placed the spares, built the tree with the gates hung on it and
the chains ordered by leaf, routed, filled and wrote the views and pictures,
then rebuilt releases 1.0 to 2.0 and ran the checks of ``make
gated-signoff`` under the release bars::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   start check: build/spare/final.def equals the released DEF (7a8baf206b9b)
   start check: build/metal/final.def equals the released DEF (cc891b97f4d2)
   start check: build/fast/final.def equals the released DEF (f1a1ab42d30c)
   check floorplan: passed
   gated-assertion-bad: the wrapper assertion fired, as it must
   eqcheck: Verdict: EQUIVALENT (exit 0)
   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx-gated: 31 passed; not applicable: antenna, rebuilt, levels
   FAIL build/signoff/gctx-fast/report.json: no figures ([Errno 2] No such file or directory ...)
   power groups: FAILED, 3 problems

The sign-off passed, but the power groups step failed: it also read release
2.0's sign-off output, which only ``make fast-signoff`` writes and a release
2.1 run does not. The step now reads release 2.1's run alone, and ``make
fast-power-groups`` gives release 2.0's (commit 0e9bb7c). The run was
stopped there, before the remaining own checks and the DRC seeds. Its
layout equals that of run 31 byte for byte (DEF SHA-256 b5143177...).

Run 33
------

Run 33 is the release run of commit 0e9bb7c, the same call from a clean
checkout beside the folder of the locked limits, with an empty build folder
and an empty HOME::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   start check: build/skip/final.def equals the released DEF (4c9a1c226147)
   start check: build/spare/final.def equals the released DEF (7a8baf206b9b)
   start check: build/metal/final.def equals the released DEF (cc891b97f4d2)
   start check: build/fast/final.def equals the released DEF (f1a1ab42d30c)
   check floorplan: passed
   [12/12] four-state test=drain_skip: pass
   gated-assertion-bad: the wrapper assertion fired, as it must
   eqcheck: Verdict: EQUIVALENT (exit 0)        (2.1 synthesis against the release 1.3 RTL, clock pins set apart)
   gated-eqcheck-1.3-bad: NOT-EQUIVALENT against the release 1.2 RTL, as it must be
   PASS  lock         3 of 3 items passed
   PASS  frozen       3 of 3 items passed
   PASS  goals        5 of 5 items passed
   PASS  faults       9 of 9 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS gctx-gated: 31 passed; not applicable: antenna, rebuilt, levels
   power groups: the groups add up to 93.310 mW, within 0.1 mW of power_mw
   clock report: all targets met
   macro gates: 21 macro clock pins behind a clock gate
   spare check: farthest site 18.819 um from a whole cluster, at (81.081, 2.295) um, nearest cluster 018, allowed 20.000 um
   scan hold: release 2.1: 1806 hold buffers, 177 drive a scan input, 245 serve scan inputs alone
   abstract pins: every pin shape, layer and direction equals the release's
   eco check: power grid equal, 56687 lines
   eqcheck: Verdict: EQUIVALENT (exit 0)        (final netlist against the 2.1 RTL)
   scan flush: passed, 16 chains shift 9125 flops
   own-checks: passed
   gated-signoff: every check passed
   drc windows: build/signoff/gated_drc_seed14: drc pass, 0 violations, 25750 stock markers, 65 windows, 19 not in an earlier run
   drc windows: 161 of 325 windows checked in all (50%)
   gated-release: every check passed

The call took 101 minutes, and every check passed, while a run of the
continuous integration shared the machine for its first 16 minutes. The five
DRC runs found no marker beyond a stock block's in 161 of the die's 325
windows. The layout is byte for byte the one of runs 31 and 32 (DEF SHA-256
b5143177...), so every figure below is the same in the three runs. The
frozen check held the pins, the pin order and the outline to the rebuilt
release 1.0 layout, the goals check held the power to 105 mW, and the start
checks showed that the flow scripts that release 2.1 shares with releases
1.0 to 2.0 still build each of them unchanged.

.. image:: layout-2.1.png
   :alt: Release 2.1 layout with the 21 macro clock gates marked in blue beside their macro pins

The picture (``make gated-pictures``, from the DEF of run 33) marks the 21
macro clock gates in blue, each beside its macro's clock pin, and the 84
spare clusters in red. ``layout_routed-2.1.png`` shows the routing.

Against release 2.0
-------------------

=========================================  ==========================  ==========================
Figure                                     Release 2.0 (run 27)        Release 2.1 (run 33)
=========================================  ==========================  ==========================
power at SS, workload run                  147.9 mW                    93.3 mW
macro clock pins                           67.8 mW                     13.2 mW
specification macro powers                 71.4 mW                     71.4 mW
macro leakage                              2.6 mW                      2.6 mW
standard-cell clock network                2.3 mW                      2.1 mW
sequential and combinational cells         3.7 mW                      3.8 mW
standard-cell leakage                      0.2 mW                      0.2 mW
setup slack at SS, ``func``                +62.3 ps                    +43.7 ps
hold slack at FF, both modes               +10.5 ps                    +3.0 ps
insertion, ``clk`` / ``clk_ctl``, SS       281.6 / 253.2 ps            292.0 / 271.3 ps
skew, SS / FF                              62.2 / 39.9 ps              74.7 / 56.0 ps
bank macro pins, SS                        198.5 to 224.6 ps           215.6 to 230.0 ps
staging macro pins, SS                     211.2 to 213.3 ps           195.7 to 198.0 ps
bitmap and map pins, SS                    216.9 to 217.5, 204.2 ps    206.9 to 207.0, 213.2 ps
port registers, mean at SS / FF            239.5 / 144.1 ps            246.0 / 147.2 ps
hold buffers                               2,511 cells, 3.67%          1,806 cells, 2.69%
hold buffers driving a scan input          226                         177
SLVT share                                 1.6% of cells               3.0% of cells
placed cells                               34,631                      33,905
standard-cell area                         5,898 um2                   5,837 um2
starting utilization, with taps            52.82%                      52.86%
static IR drop, worst rail                 1.92%                       1.50%
spares                                     1.99%, 18.77 um at most     2.03%, 18.82 um at most
=========================================  ==========================  ==========================

The power fell by 54.6 mW, all of it in the macros: their clock pins draw
13.2 mW against 67.8 mW, as the plan estimated (13.2 mW, 93.3 mW for the
grade). The 21 gates draw about 0.07 mW, and the standard cells 6.1 mW
against 6.1 mW, which this release leaves as they are. By kind, the banks
draw 4.9 mW behind their own enables (9.3% of cycles), the map 2.5 mW
(78%), the staging macros 3.1 mW (47%, a whole save or restore) and the
bitmap's two pins 2.8 mW. The power script splits the bitmap's power evenly
between its pins, which holds for release 2.0 only.

The macros are clocked a gate's delay after their gate: about 63 ps at SS
for an ICGx3 into the 25 fF pin. Every gate enable keeps +179.0 ps or more
at SS (the map gate; the staging gates +181.7 ps, the banks +387.6 ps and
more). The hold slack at the macro inputs at FF is +11.5 ps at worst (bank
10), against +12.1 ps in release 2.0, and at the capture flops of the macro
outputs +129.0 ps (bank 14).

The setup margin fell from +62.3 to +43.7 ps, and the worst setup path is
now the ``drain_ack`` ports (``drain_ack[9]`` to ``u_drain_seq.ack_q[9]``).
The compaction select behind the scanner's issue mask, the worst path of
release 2.0, keeps +84.7 ps (``u_scanner.issue_mask_q[1]`` to
``u_compactor.control_2_q[63]``) and stays the first path to watch inside
the block. The hold margin fell from +10.5 to +3.0 ps, on the intake and
scan inputs; the flow repaired 705 fewer hold buffers than release 2.0's.

Counts of cells
---------------

The synthesis log gives 26,947 cells, the sign-off ``synth_cells`` figure
at the floorplan 26,927, and the sign-off size check, which leaves buffers
and ties aside, 26,899 (release 2.0: 26,902, 26,882 and 26,854). The README
gives the size check's count.

Gate report at sign-off
-----------------------

From ``make gated-gates`` on the final database, with extracted wires::

   macro                            pin   gate               enable_ss  gate_ss   pin_ss   pin_ff  in_hold out_hold in_setup out_setup
   gen_slice[0].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     416.9    167.0    230.0    139.4     19.8    151.1    473.1    182.8
   gen_slice[10].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     459.4    163.0    224.9    131.1     11.5    150.4    497.2    177.0
   gen_slice[11].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     420.3    162.7    224.9    131.0     14.1    150.0    488.0    199.4
   gen_slice[12].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     422.0    153.2    219.5    123.9     15.7    133.0    492.3    177.1
   gen_slice[13].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     437.0    153.3    220.0    124.3     18.8    132.2    507.4    183.3
   gen_slice[14].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     435.4    151.3    217.9    123.1     16.7    129.0    505.9    202.2
   gen_slice[15].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     387.6    151.4    218.5    123.5     15.0    137.0    459.3    183.7
   gen_slice[1].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     416.2    167.3    230.0    139.5     24.4    150.7    433.6    173.4
   gen_slice[2].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     426.1    153.3    219.3    125.8     15.2    144.4    497.6    184.2
   gen_slice[3].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     422.1    153.1    218.6    125.2     18.3    144.5    492.9    173.3
   gen_slice[4].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     444.7    155.9    220.6    126.5     18.2    142.9    506.5    194.0
   gen_slice[5].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     451.7    155.9    220.3    126.2     19.8    144.2    497.0    178.2
   gen_slice[6].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     426.1    149.1    215.9    121.9     20.7    137.8    470.7    195.6
   gen_slice[7].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     431.4    149.0    215.6    121.7     12.1    139.4    462.6    197.0
   gen_slice[8].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     462.8    163.2    225.7    136.1     18.5    144.8    491.5    171.9
   gen_slice[9].u_slice.u_sram.u_macro clk   ICGx3_ASAP7_75t_L     439.9    163.5    226.5    136.8     20.1    147.6    450.9    144.7
   u_bitmap.u_sram.u_macro          wclk  ICGx3_ASAP7_75t_L     230.0    143.3    207.0    117.9     35.4        -    281.7        -
   u_bitmap.u_sram.u_macro          rclk  ICGx3_ASAP7_75t_L     409.4    143.3    206.9    117.8     22.6    165.8    113.8     69.3
   u_intake.u_map.u_macro           clk   ICGx3_ASAP7_75t_L     179.0    151.3    213.2    125.1     40.7    162.0    146.1     97.9
   u_staging.u_sram_even.u_macro    clk   ICGx3_ASAP7_75t_L     181.7    132.9    195.7    110.3     31.5    146.5    140.5    230.7
   u_staging.u_sram_odd.u_macro     clk   ICGx3_ASAP7_75t_L     183.0    134.9    198.0    112.5     27.9    143.8    120.9    226.5
   macro clock gates: 21

Columns: setup slack at the gate's enable at SS; mean clock arrival at the
gate's clock pin and at the macro pin at SS, and at the macro pin at FF;
hold slack at FF at the macro's inputs and at the flops that capture its
outputs; setup slack at SS at the macro's inputs and from its outputs (ps).

Worst paths
-----------

``make gated-signoff`` writes the five worst endpoints of each mode from the
sign-off timing reports of this run (``scripts/worst_paths.py``).

.. list-table:: func, setup at SS
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 43.7
     - ``drain_ack[9]``
     - ``u_drain_seq.ack_q[9]$_DFF_P_/D``
     - port
   * - 45.1
     - ``drain_ack[6]``
     - ``u_drain_seq.ack_q[6]$_DFF_P_/D``
     - port
   * - 45.4
     - ``drain_ack[4]``
     - ``u_drain_seq.ack_q[4]$_DFF_P_/D``
     - port
   * - 46.7
     - ``drain_ack[11]``
     - ``u_drain_seq.ack_q[11]$_DFF_P_/D``
     - port
   * - 52.3
     - ``drain_ack[10]``
     - ``u_drain_seq.ack_q[10]$_DFF_P_/D``
     - port

.. list-table:: func, hold at FF
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 3.0
     - ``scan_in[0]``
     - ``u_intake.head_addr_q[9]$_SDFF_PP0_/SI``
     - port
   * - 5.7
     - ``reg_in_addr[0]``
     - ``u_intake.head_addr_q[0]$_SDFF_PP0_/D``
     - port
   * - 5.9
     - ``reg_in_data[23]``
     - ``u_intake.head_data_q[23]$_SDFF_PP0_/D``
     - port
   * - 6.2
     - ``reg_in_data[9]``
     - ``u_intake.head_data_q[9]$_SDFF_PP0_/D``
     - port
   * - 6.3
     - ``reg_in_addr[3]``
     - ``u_intake.head_addr_q[3]$_SDFF_PP0_/D``
     - port

.. list-table:: shift, setup at SS
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 5664.4
     - ``axi_wvalid``
     - ``u_axi.w_data_q[2]$_DFFE_PP_/D``
     - port
   * - 5664.8
     - ``ctl_rst_n``
     - ``u_clocks.u_ctl_sync.first_q$_DFF_P_/D``
     - port
   * - 5665.7
     - ``axi_wvalid``
     - ``u_axi.w_strb_q[0]$_DFFE_PP_/D``
     - port
   * - 5665.7
     - ``axi_wvalid``
     - ``u_axi.w_strb_q[1]$_DFFE_PP_/D``
     - port
   * - 5666.2
     - ``axi_wvalid``
     - ``u_axi.w_data_q[3]$_DFFE_PP_/D``
     - port

.. list-table:: shift, hold at FF
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 3.0
     - ``scan_in[0]``
     - ``u_intake.head_addr_q[9]$_SDFF_PP0_/SI``
     - port
   * - 5.7
     - ``reg_in_addr[0]``
     - ``u_intake.head_addr_q[0]$_SDFF_PP0_/D``
     - port
   * - 5.9
     - ``reg_in_data[23]``
     - ``u_intake.head_data_q[23]$_SDFF_PP0_/D``
     - port
   * - 6.2
     - ``reg_in_data[9]``
     - ``u_intake.head_data_q[9]$_SDFF_PP0_/D``
     - port
   * - 6.3
     - ``reg_in_addr[3]``
     - ``u_intake.head_addr_q[3]$_SDFF_PP0_/D``
     - port

Worst setup path of each mode at SS:

- func: ``drain_ack[9]`` to ``u_drain_seq.ack_q[9]$_DFF_P_/D``, a data path of 705.3 ps limited by the input delay (510.0 ps), then 5 logic levels (192.3 ps). The largest stages are 510.0 ps input delay, 41.9 ps at ``hold5701/Y`` (BUFx4_ASAP7_75t_R, fanout 1, 0.7 fF), 40.8 ps at ``hold5702/Y`` (BUFx4_ASAP7_75t_R, fanout 1, 0.6 fF).
- shift: ``axi_wvalid`` to ``u_axi.w_data_q[2]$_DFFE_PP_/D``, a data path of 4332.2 ps limited by the input delay, which the report does not itemize (4067.7 ps), then 8 logic levels (264.5 ps). The largest stages are 4067.7 ps input delay, not itemized ahead of ``input3602/Y``, 50.8 ps at ``_42415_/Y`` (AO32x1_ASAP7_75t_R, fanout 1, 0.8 fF), 50.3 ps at ``rebuffer5038/Y`` (INVx1_ASAP7_75t_R, fanout 6, 3.5 fF).

Not checked here: the activity comes from a run without cell delays, so
glitch power is left out, and the macro figures rest on their views and on
the specification's macro powers. The gates' own power is taken from their
Liberty views and the simulated activity.

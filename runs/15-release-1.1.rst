Run 15: release 1.1
===================

``make skip-release`` from a clean checkout of commit c16f4fa rebuilt the
release 1.0 layout from the frozen files, found its DEF equal to the released
one, ran the ECO of the drain skip mask on it, wrote the release 1.1 views and
ran the sign-off command with ``signoff/gctx-skip.toml`` under the release
bars. The worst paths, the clock report, the grid and abstract check, the
equivalence check and the own checks followed on the same layout.

::

   start check: build/flow/final.def equals the released DEF (c04712b0fd9b)
   skip-frozen-check: signoff/gctx-skip-frozen.toml is current
   SIGNOFF PASS gctx-skip: 30 passed; not applicable: antenna, rebuilt, levels, faults
   eco check: power grid equal, 56687 lines
   eco check: abstract equal, 7025 lines
   eqcheck: Verdict: EQUIVALENT (exit 0)
   scan flush: passed, 16 chains shift 9040 flops
   own-checks: passed
   skip-signoff: every check passed

The report gives the verdict under the release bars, with nothing open.
The layout is the one that run 14 signed off with ``--record`` (DEF SHA-256
4c9a1c22...), whose figures ``runs/signoff.csv`` holds, and the record check
found every main figure within 2% of them. The whole call took 27 minutes. The clock report met every target. DRC ran on the
65 windows that the command draws for this die, and no other seed was run
for release 1.1.

Release 1.0 against release 1.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 11)
     - Release 1.1 (run 15)
   * - setup at SS, ``func``
     - +23.1 ps
     - +24.2 ps
   * - hold at FF, both modes
     - +9.9 ps
     - +9.4 ps
   * - setup at SS, ``shift``
     - +5,618.6 ps
     - +5,618.6 ps
   * - insertion at SS, ``clk`` / ``clk_ctl``
     - 253.5 / 232.9 ps
     - 253.6 / 235.3 ps
   * - skew, SS / FF
     - 62.0 / 46.1 ps
     - 62.1 / 46.0 ps
   * - port registers of intake, replay and memory, mean at SS
     - 209.6 ps
     - 209.8 ps
   * - hold buffers
     - 5.21% of cell area
     - 5.17%
   * - cells synthesized
     - 26,518
     - 26,831 (the patched RTL)
   * - registers
     - 9,005
     - 9,040
   * - standard-cell area
     - 5,998.1 um2
     - 6,046.3 um2
   * - wire length
     - 329,607 um
     - 346,394 um
   * - power, workload run at SS
     - 130.7 mW
     - 130.8 mW
   * - static IR drop
     - 1.56%
     - 1.56% (9.8 mV)
   * - scan chains
     - 562 to 563 flops
     - 562 to 581 flops (3.4%)
   * - coverage, lines and branches
     - 99.9%, 99.5%
     - 99.9%, 99.6%
   * - mutants, all and control
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - bench runs
     - 11
     - 12 (``test=drain_skip`` added)

The wire length grew by 5%, more than the 380 cells of the patch explain,
because the router rerouted 1,313 nets, neighbours of the patch among them,
and because 24 of the new flops stand beside the sinks of their clock leaves,
up to 150 um from the logic that they feed.

Size of the change
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Run 15
   * - cells added
     - at most 760
     - 559: the patch's 380 (345 gates and 35 flops) and 179 buffers of
       timing repair
   * - cells removed
     - listed in the frozen exceptions
     - 166, every one a start cell that drove only replaced logic
   * - cells resized, cells moved
     - none expected
     - 0, 0
   * - nets rerouted
     - at most 2,358
     - 1,313

Worst paths
-----------

``scripts/worst_paths.py`` wrote these tables from the timing reports of the
run. The worst setup path is the scanner's, as in release 1.0, and none of
the five worst of any mode starts or ends at a register that the patch adds
or at an input that it moves.

.. list-table:: func, setup at SS
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 24.2
     - ``u_scanner.added_q[1]$_SDFFE_PP0P_/QN``
     - ``u_scanner.next_row_q[3]$_DFFE_PP_/D``
     - register to register
   * - 45.8
     - ``u_scanner.next_row_q[3]$_DFFE_PP_/QN``
     - ``u_scanner.next_row_q[0]$_DFFE_PP_/D``
     - register to register
   * - 55.6
     - ``u_scanner.issue_header_q$_DFF_P_/QN``
     - ``u_compactor.control_2_q[66]$_DFF_P_/D``
     - register to register
   * - 55.8
     - ``u_scanner.added_q[1]$_SDFFE_PP0P_/QN``
     - ``u_scanner.credits_q[7]$_SDFFE_PP1P_/D``
     - register to register
   * - 62.2
     - ``u_scanner.row_q[4]$_DFFE_PP_/QN``
     - ``u_scanner.issue_owner_q[11]$_DFF_P_/D``
     - register to register

.. list-table:: func, hold at FF
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 9.4
     - ``gen_slice[4].u_slice.word_q[0]$_DFF_P_/QN``
     - ``gen_slice[4].u_slice.u_sram.u_macro/wd_in[0]``
     - register to macro input
   * - 10.4
     - ``u_intake.mark_owner_q[5]$_SDFF_PP0_/QN``
     - ``u_owner.gen_entry[160].value_q[2]$_DFF_P_/SI``
     - register to register
   * - 10.6
     - ``u_mem.accepted_q[6]$_SDFFE_PP0P_/QN``
     - ``u_ctrl.length_q[8]$_DFF_P_/SI``
     - register to register
   * - 10.8
     - ``gen_slice[14].u_slice.entry_q[1]$_DFF_P_/QN``
     - ``gen_slice[14].u_slice.u_sram.u_macro/addr_in[1]``
     - register to macro input
   * - 11.1
     - ``u_replay.port_entry_q[22]$_DFF_P_/QN``
     - ``u_replay.spare_odd_q[27]$_DFF_P_/SI``
     - register to register

.. list-table:: shift, setup at SS
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 5618.6
     - ``mem_wr_ready``
     - ``u_mem.u_port_gate.u_cell/ENA``
     - port
   * - 5624.0
     - ``mem_wr_ready``
     - ``u_mem.spare_head_q[1]$_SDFFE_PP0P_/D``
     - port
   * - 5624.9
     - ``mem_wr_ready``
     - ``u_mem.u_write_address_gate.u_cell/ENA``
     - port
   * - 5629.1
     - ``mem_wr_ready``
     - ``u_mem.spare_head_q[0]$_SDFFE_PP0P_/D``
     - port
   * - 5630.5
     - ``axi_wvalid``
     - ``u_axi.w_data_q[18]$_DFFE_PP_/D``
     - port

.. list-table:: shift, hold at FF
   :header-rows: 1
   :widths: 10 40 40 18

   * - Slack (ps)
     - Start point
     - Endpoint
     - Class
   * - 9.4
     - ``gen_slice[4].u_slice.word_q[0]$_DFF_P_/QN``
     - ``gen_slice[4].u_slice.u_sram.u_macro/wd_in[0]``
     - register to macro input
   * - 10.4
     - ``u_intake.mark_owner_q[5]$_SDFF_PP0_/QN``
     - ``u_owner.gen_entry[160].value_q[2]$_DFF_P_/SI``
     - register to register
   * - 10.6
     - ``u_mem.accepted_q[6]$_SDFFE_PP0P_/QN``
     - ``u_ctrl.length_q[8]$_DFF_P_/SI``
     - register to register
   * - 10.8
     - ``gen_slice[14].u_slice.entry_q[1]$_DFF_P_/QN``
     - ``gen_slice[14].u_slice.u_sram.u_macro/addr_in[1]``
     - register to macro input
   * - 11.1
     - ``u_replay.port_entry_q[22]$_DFF_P_/QN``
     - ``u_replay.spare_odd_q[27]$_DFF_P_/SI``
     - register to register

Worst setup path of each mode at SS:

- func: ``u_scanner.added_q[1]$_SDFFE_PP0P_/QN`` to ``u_scanner.next_row_q[3]$_DFFE_PP_/D``, a data path of 827.0 ps limited by 14 logic levels (726.9 ps). The largest stages are 110.6 ps at ``_29107_/SN`` (FAx1_ASAP7_75t_L, fanout 5, 2.9 fF), 99.9 ps clock-to-output at ``u_scanner.added_q[1]$_SDFFE_PP0P_/QN`` (SDFHx2_ASAP7_75t_R, fanout 3, 3.2 fF), 83.4 ps at ``_29118_/Y`` (OA33x2_ASAP7_75t_R, fanout 5, 4.1 fF).
- shift: ``mem_wr_ready`` to ``u_mem.u_port_gate.u_cell/ENA``, a data path of 4170.0 ps limited by the input delay (4000.0 ps), then 3 logic levels (156.1 ps). The largest stages are 4000.0 ps input delay, 78.0 ps at ``_30193_/Y`` (OA22x2_ASAP7_75t_L, fanout 4, 20.9 fF), 39.5 ps at ``input3694/Y`` (BUFx2_ASAP7_75t_R, fanout 3, 3.7 fF).

Not run
-------

DRC with other seeds was not run for release 1.1, so its DRC covers the 65
windows of this run, against 158 for release 1.0. The start check showed the
rebuilt release 1.0 layout equal to the one that run 12 signed off.

Release 1.0 on main
-------------------

Run 16 ran ``make signoff-1.0`` on main at commit d728927, in a working
build whose release 1.0 stages were current by their checksums, so it rebuilt
nothing and judged the release 1.0 layout again. It was not a clean
checkout.

::

   SIGNOFF PASS gctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff-1.0: every check passed

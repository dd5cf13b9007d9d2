Run 29: first placement of release 2.1
======================================

The release 2.1 RTL (the release 1.3 RTL with ``eco/rtl-2.1.patch``, commit
2c41332) was synthesized with ``constraints/gctx_fast_func.sdc`` at 833 ps
and placed on the release 1.0 floorplan by the flow library in
``build/gated``, with the release 2.0 settings: spares placed before the
tree, ``scan_en`` out of setup repair, chains ordered by leaf. The placement
did not change in the later runs of this release, since only the tree step
changed after it.

Synthesis and placement
-----------------------

::

   synth: cells 26947
   synth: area 13703.263
   floorplan: cells 5175 um2, macros 9435 um2, core 236.52 x 118.26 um, utilization 52.2%
   scan stitch: 9041 flops in 16 chains, 2 synchronizers kept whole
   place: 30575 cells, LVT 5.5%, RVT 91.6%, SLVT 2.9%
   place: worst slack 43.8 ps, total negative slack 0.0 ps
   spare place: 1176 planned cells
   spare place: 84 clusters created

The 21 gates and their enables cost 45 cells and 8.8 um2 against release
2.0's synthesis (26,902 cells and 13,694.5 um2 in the synthesis log, macros
included), so the cells with scan flops take 5,175 um2 of the 5,250 um2
allowed. The spare plan found 84 clusters and 1,176 cells, one cluster more
than release 2.0, because the placement differs.

Gate enables at placement
-------------------------

``flow/macro_gates.tcl`` (``make gated-gates``) gives the setup slack at
each gate's enable pin at SS with ideal clocks, so before the gate's clock
lead, which the tree adds (about 65 ps, the gate's own delay)::

   macro                            pin   gate               enable_ss
   gen_slice[N] (16 banks)          clk   ICGx1_ASAP7_75t_L  493.9 to 582.8
   u_bitmap.u_sram.u_macro          wclk  ICGx1_ASAP7_75t_L     297.1
   u_bitmap.u_sram.u_macro          rclk  ICGx1_ASAP7_75t_L     578.6
   u_intake.u_map.u_macro           clk   ICGx1_ASAP7_75t_L     405.2
   u_staging.u_sram_even.u_macro    clk   ICGx1_ASAP7_75t_L     340.0
   u_staging.u_sram_odd.u_macro     clk   ICGx1_ASAP7_75t_L     340.0

Every registered enable has far more than the gate's lead, so no gate
enable needed a change. The staging, map and bitmap read gates take their
registered enables as planned, because their own macro enables are late
(+7.7, +32 and +26 ps before the lead, as the plan gives them).

Worst paths by class
--------------------

Setup at SS with ideal clocks and placement parasitics, by
``flow/path_classes.tcl`` (``make gated-paths``):

=============  =========  ==========  ====================================
Class          Endpoints  Worst (ps)  Endpoint
=============  =========  ==========  ====================================
scanner        194        +69.8       ``u_scanner.added_q[3]``
expander       1,243      +75.8       ``u_expander.credits_q[1]``
compaction     3,738      +147.9      ``u_assembler.beat_data_q[78]``
memory port    2,713      +53.5       ``u_mem.reserved_q[7]``
staging        578        +126.0      ``u_staging.read_entry_q[3]``
banks          3,248      +147.4      ``gen_slice[1].u_slice.parity_error_q``
drain          186        +43.8       ``drain_req[3]``
control        656        +160.7      ``u_ctrl.state_q[2]``
intake         7,345      +121.7      ``u_intake.unshadowed_q[14]``
replay         352        +203.1      ``u_replay.spare_head_q[1]``
=============  =========  ==========  ====================================

The placement is about as fast as release 2.0's (+43.4 ps worst), so the
floorplan and macro places of release 2.0 stay. The compaction select behind
the scanner's issue mask, the worst path of release 2.0 at sign-off, is
watched in each later run.

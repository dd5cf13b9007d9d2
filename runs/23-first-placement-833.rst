Run 23: first placement at 833 ps
=================================

The release 1.3 RTL was synthesized with ``constraints/gctx_fast_func.sdc``
(``clk`` at 833 ps) and placed on the release 1.0 floorplan by the release
1.0 flow library, in ``build/fast``. The files were those of commit 614a9f9.
This run decided that the grade needs no RTL change and no floorplan move.

Synthesis and floorplan
-----------------------

::

   synth: cells 26902
   synth: area 13694.471
   floorplan: cells 5166 um2, macros 9435 um2, core 236.52 x 118.26 um, utilization 52.2%
   scan stitch: 9041 flops in 16 chains, 2 synchronizers kept whole
   place: 30577 cells, LVT 4.4%, RVT 93.8%, SLVT 1.8%
   place: worst slack 43.4 ps, total negative slack 0.0 ps

Synthesis at 833 ps gave almost the area of release 1.3's synthesis at 943 ps
(13,686.6 um2 with the macros, 26,813 cells), so the 5,250 um2 bound on the
cells with scan flops held without an area setting. Cells and macros fill
52.2% of the core, as in release 1.0, and 52.82% with the taps, which the
figures check measures against the 53% that the core allows (release 1.0:
52.64%).

.. list-table:: Cells and threshold share at each stage, from the stage's DEF by scripts/stage_cells.py, taps and fill left out
   :header-rows: 1

   * - Stage
     - Cells
     - LVT
     - RVT
     - SLVT
   * - synthesis, at the floorplan
     - 26,882
     - 8.3%
     - 88.6%
     - 3.2%
   * - placement
     - 30,577
     - 4.4%
     - 93.8%
     - 1.8%

Worst paths by class
--------------------

``flow/path_classes.tcl`` sorts every setup endpoint of the placed layout at
SS, with ideal clocks, placement parasitics, OCV and 28 ps of uncertainty,
into the classes of the save and restore paths:

=============  =========  ===========  =========================================
Class          Endpoints  Worst (ps)   Endpoint
=============  =========  ===========  =========================================
scanner        194        +50.9        ``u_scanner.credits_q[7]``
expander       1,243      +95.3        ``u_expander.credits_q[1]``
compaction     3,738      +46.5        ``u_compactor.control_2_q[66]``
memory port    2,713      +43.4        ``u_mem.stale_q[7]``
staging        576        +102.4       ``u_staging.stored_q[3]``
banks          3,232      +137.9       ``gen_slice[5].u_slice.parity_error_q``
drain          186        +71.5        ``drain_req[9]``
control        656        +61.7        ``u_ctrl.state_q[1]``
=============  =========  ===========  =========================================

No endpoint is below zero, and the goal of -42 ps (5% of the period) before
the tree is met with 85 ps to spare. The plan's estimate from release 1.0's
sign-off timing (44 endpoints below zero at 833 ps with the same delays) did
not come true, because repair after placement now works against 833 ps and
sizes the few deep cones. The worst, the compaction select behind the
scanner's issue mask, runs through four full adders. The RTL is therefore
left as it is, and the macros keep release 1.0's places.

Memory port into clock-gate enables
-----------------------------------

=============================================  ===============  =============
Endpoint                                       Placed, ideal    After the tree
=============================================  ===============  =============
``u_mem.u_port_gate.u_cell/ENA``               +185.9 ps        +62.5 ps
``u_mem.u_write_address_gate.u_cell/ENA``      +152.3 ps        +64.3 ps
``u_mem.u_return_gate.u_cell/ENA``             +209.0 ps        +44.0 ps
``u_mem.spare_head_q[0]/D``                    +111.8 ps        +95.7 ps
``u_mem.spare_head_q[1]/D``                    +113.3 ps        +83.4 ps
=============================================  ===============  =============

With ideal clocks the gates' clock lead does not show, so the placed figures
overstate these endpoints. The column after the tree comes from the tree
stage of run 24 (propagated clocks, placement parasitics, the same
placement). The port data gate stands 7.6 um and the write address gate
10.3 um above the south edge, beside the memory pins. Their sign-off figures
are in run 24.

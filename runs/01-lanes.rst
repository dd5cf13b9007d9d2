Run 01: compaction lanes and cell count
=======================================

The first synthesis of the full RTL (commit 73ed853) was made at three
values of `COMPACT_LANES`, with the slow-corner LVT, RVT and SLVT views and
every register kept.

.. list-table::
   :header-rows: 1

   * - COMPACT_LANES
     - Cells
     - Registers
   * - 8
     - 24,370
     - 8,609
   * - 12
     - 25,951
     - 8,785
   * - 16
     - 27,440
     - 8,956

The plan estimated 49,000 cells. Every setting gives about half of that,
because the owner table, the bank slices and the staging registers are
smaller in gates than the plan's estimate allowed, so 16 lanes is the
setting nearest the estimate and the one kept. No logic was added to reach
the estimate. The count stays far below the specification's ceiling of
98,000 cells, and the outline is sized from the real cell area.

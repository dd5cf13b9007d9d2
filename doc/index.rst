Garcinia-CTX documents
======================

Garcinia-CTX (``gctx``) is the context save-restore engine of the graphics
front end, one copy per graphics engine.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Document
     - Contents
   * - `Garcinia-CTX plan <plan.rst>`_
     - design, pipelines, memories, floorplan, clocking, power grid and
       budgets
   * - `Garcinia-CTX interface specification <interface.rst>`_
     - ports, registers, record format, ordering and reset rules
   * - `Garcinia-CTX integration notes <integration.rst>`_
     - what the chip provides around the block, and the hand-off views
   * - `Garcinia-CTX design review <design_review.rst>`_
     - review findings, fixes and covering tests

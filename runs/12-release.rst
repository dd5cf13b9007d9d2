Run 12: release 1.0
===================

``make release`` from a clean checkout of commit 6c26976 ran ``make
signoff`` with the sign-off command's release bars (``--release``), and then the command's
drc check with four other seeds, each into a folder of its own. The layout
is the same to the byte as that of run 11 (DEF hash c04712b0...).

::

   SIGNOFF PASS gctx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff: every check passed

The report of the whole run gives the verdict PASS under the release bars,
with nothing open. The clock report, the hand-off checks and the own checks
passed again. The whole call took 66 minutes, of which the four DRC runs
took about half. Release 1.0 is commit 6c26976.

DRC coverage
------------

A sign-off run checks 65 of the die's 325 windows of 10 um, drawn by its
seed. ``make drc-seeds`` ran the drc check with seeds 11 to 14, and
``scripts/drc_windows.py`` found each window clip's place on the die and
counted the distinct windows over the five runs.

.. list-table:: Windows checked (run 12)
   :header-rows: 1

   * - Run
     - Verdict
     - Violations
     - Stock markers, not judged
     - New windows
   * - whole sign-off run
     - pass
     - 0
     - 27,434
     - 65
   * - seed 11
     - pass
     - 0
     - 27,160
     - 35
   * - seed 12
     - pass
     - 0
     - 26,111
     - 24
   * - seed 13
     - pass
     - 0
     - 24,386
     - 16
   * - seed 14
     - pass
     - 0
     - 26,623
     - 18
   * - all
     - 
     - 0
     - 
     - 158 of 325 (49%)

Seed runs made earlier on the same layout, beside run 10, gave the same counts.

About 30 windows come back in every draw, so each new seed adds fewer new
windows. No run found a marker beyond the rules that stock blocks break
too, which the command counts apart and does not judge. The fakerams are
black boxes, so no window checks their inside, and 167 windows were not
checked by any run.

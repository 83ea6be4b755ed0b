Release 1.3, run release_537208f
================================

Release 1.3 is the 1228.8 MHz grade of release 1.2 with spare cells in
its base, opa_tile_grade2 and duckweed_opa_grade2 (run record spares.rst).
It comes from commit 537208f, which also rebuilt and signed off the
1105.92 MHz levels of 1.0.1 and 1.1 unchanged.

The run
-------

In a clean checkout of commit 537208f with an empty build folder. A CI dry
run of the same commit ran beside the first 43 minutes of make signoff and
passed in 2,601 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``make signoff THREADS=6``
     - all five levels to GDS and views, the released levels' DEFs and
       netlists against the sums of run release_323b6d3 and the grade-2
       levels' against runs/grade2_base.sha256 (all ten equal), the whole
       sign-off runs and every own check, the spare check included:
       SIGNOFF PASS at all five, record checks included
     - 114.1
   * - ``signoff run --release``, tile and top of 1.0.1
     - SIGNOFF PASS, SIGNOFF PASS
     - 8.2, 25.3
   * - ``signoff run --release``, ECO top of 1.1
     - SIGNOFF PASS
     - 24.2
   * - ``signoff run --release``, grade-2 tile and top
     - SIGNOFF PASS, SIGNOFF PASS
     - 7.6, 27.2
   * - ``make handoff RUN=release_537208f``
     - five folders with passing manifests: 14 files for the tile, 64 for the top, 69 for the ECO top, 18 for the grade-2 tile and 68 for the grade-2 top
     - 1.5

The release runs' verdicts:

::

    SIGNOFF PASS opa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed_opa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS duckweed_opa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS opa_tile_grade2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed_opa_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The grade-2 DEFs and netlists are those of run sp_layout3, so the grade's
sign-off figures are those of run sp_record: setup +22.3 ps and hold
+8.7 ps in the tile, setup +32.3 ps and hold +4.4 ps at the top, 11.47 mW
a tile and 180.7 mW in all, and an IR drop of 1.85% on VDD at the top.
The grade-2 folders hold two files more than in release 1.2, the spare
check's report and the stage's list of clusters.

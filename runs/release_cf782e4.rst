Release 1.2, run release_cf782e4
================================

Release 1.2 is the 1228.8 MHz grade of the block, opa_tile_grade2 and
duckweed_opa_grade2 (run record grade2.rst). It comes from commit cf782e4,
which also rebuilt and signed off the released levels of 1.0.1 and 1.1.

The run
-------

In a clean checkout of commit cf782e4 with an empty build folder. A CI dry
run of the same commit ran beside the first 36 minutes of make signoff.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``make signoff THREADS=6``
     - all five levels to GDS and views, the released levels' DEFs and
       netlists against the sums of run release_323b6d3 (all six equal),
       the whole sign-off runs and every own check: SIGNOFF PASS at all
       five, record checks included
     - 100.1
   * - ``signoff run --release``, tile and top of 1.0.1
     - SIGNOFF PASS, SIGNOFF PASS
     - 7.7, 22.5
   * - ``signoff run --release``, ECO top of 1.1
     - SIGNOFF PASS
     - 24.3
   * - ``signoff run --release``, grade-2 tile and top
     - SIGNOFF PASS, SIGNOFF PASS
     - 7.7, 23.8
   * - ``make handoff RUN=release_cf782e4``
     - five folders with passing manifests: 14 files for the tile, 64 for
       the top, 69 for the ECO top, 16 for the grade-2 tile and 66 for the
       grade-2 top
     - 1.3

The release runs' verdicts:

::

    SIGNOFF PASS opa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed_opa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS duckweed_opa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS opa_tile_grade2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed_opa_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs found nothing beyond the plain ones. The grade's DEFs
and netlists are equal to those of run g2_final, so its sign-off figures
are those of run g2_record: setup +20.5 ps and hold +5.3 ps in the tile,
setup +31.2 ps and hold +3.4 ps at the top, 183.2 mW, and an IR drop of
1.90% on VDD. The tops' packages hold 16 more files than in release 1.0,
the case files of the four case sets that came after it.

Power on the other workload run
-------------------------------

After the release, power-only runs measured each grade-2 level on the
workload run that its sign-off does not use: the tile took 11.752 mW at
K = 8 against 11.755 mW at K = 256, and the top 182.29 mW at K = 256
against 183.22 mW at K = 8. Each signed-off run is still the higher, as in
the 1105.92 MHz grade.

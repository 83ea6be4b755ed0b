Release 1.3.1, run release_65c23d1
==================================

Release 1.3.1 is the 1228.8 MHz grade's top with the command-space
interrupt, made in the metal masks alone on release 1.3's spare base
(run record eco2.rst). It comes from commit 65c23d1, which also rebuilt
and signed off every earlier level unchanged.

The run
-------

In a clean checkout of commit 65c23d1 with an empty build folder. A CI
dry run of commit 7d32d67, whose code and scripts differ from 65c23d1
only in what make released-sums compares, passed in 1,795 s.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``make signoff THREADS=6``
     - all six levels to GDS and views, the released levels' DEFs and
       netlists against the sums of run release_323b6d3, the grade-2
       levels' against runs/grade2_base.sha256 and release 1.3.1's
       against runs/grade2_eco2.sha256 (all twelve equal), the whole
       sign-off runs and every own check, the mask list and the spare
       check included: SIGNOFF PASS at all six
     - 115.0
   * - ``signoff run --release``, release 1.3.1's top
     - SIGNOFF PASS, record check included
     - 22.9
   * - ``signoff run --release``, grade-2 tile, tile of 1.0.1
     - SIGNOFF PASS, SIGNOFF PASS
     - 7.9, 7.0
   * - ``signoff run --release``, top of 1.0.1
     - SIGNOFF PASS
     - 21.9
   * - ``signoff run --release``, ECO top of 1.1 and grade-2 top
     - SIGNOFF PASS, SIGNOFF PASS
     - 22.5, 21.1
   * - ``make handoff RUN=release_65c23d1``
     - six folders with passing manifests: 14 files for the tile, 64 for
       the top, 69 for the ECO top of 1.1, 18 for the grade-2 tile, 68 for
       the grade-2 top and 71 for release 1.3.1's top
       (duckweed_opa_grade2_eco2), whose LEF comparison with release 1.3's
       top finds 0 differences in 1,888 signal pins and 101 supply shapes
     - 3.0

The release runs' verdicts:

::

    SIGNOFF PASS duckweed_opa_grade2_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS opa_tile_grade2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed_opa: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS duckweed_opa_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS duckweed_opa_grade2: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3.1's DEF and netlist are those of run e2_layout2, so its
sign-off figures are those of run e2_record: 0 cells added, removed,
resized or moved, 82 nets rerouted on M1 to M4, setup +32.3 ps at SS and
hold +4.9 ps at FF, 180.71 mW, and an IR drop of 1.85% on VDD. Against the
grade-2 top's folder, its folder adds the ECO stage's reports of its
gates and splice, the mask list, the list of spares used and the
sign-off power log, and leaves out the bench comparison and the spare
stage's list of clusters (71 files against 68). The level's LEF holds the
same lines as the grade-2 top's in this run, in another order (VDD and
VSS first, where the grade-2 top's lists them after the signal pins), so
the files' SHA-256 differ though the LEF comparison finds no difference.
Commits after 65c23d1 change only runs/, the README and the
integration notes.

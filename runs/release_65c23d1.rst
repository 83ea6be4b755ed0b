Release 1.3.1, run release_65c23d1 (in progress)
================================================

Release 1.3.1 is the 1228.8 MHz grade's top with the command-space
interrupt, made in the metal masks alone on release 1.3's spare base
(run record eco2.rst). It comes from commit 65c23d1, which also rebuilds
and signs off every earlier level unchanged. The run is not finished:
the release runs of the ECO top of 1.1 and of the grade-2 top, and the
hand-off, are still to be made in the same checkout, which lies outside
the repository, so release 1.3.1 is not signed off yet. If that checkout is lost, the run starts
again from a clean checkout of 65c23d1.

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
     - not yet run
     -
   * - ``make handoff RUN=release_65c23d1``
     - not yet run
     -

The verdicts so far:

::

    SIGNOFF PASS duckweed_opa_grade2_eco2: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS opa_tile_grade2: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS opa_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS duckweed_opa: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3.1's DEF and netlist are those of run e2_layout2, so its
sign-off figures are those of run e2_record.

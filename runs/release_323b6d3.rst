Releases 1.0.1 and 1.1, run release_323b6d3
============================================

Release 1.0.1 strengthens the tests of the tile and the top, gives the
timing views their own minimum period, measures each level's power on the
workload run that the specification names and hands over the reports of
the run that built the package. Release 1.1 is the ECO top with the result
interrupt (run record "Release 1.1: the result interrupt as an ECO"). Both
come from commit 323b6d3.

The first attempt at 1.0.1
--------------------------

Run release_2a74624 was a clean checkout of commit 2a74624, before the ECO
level existed in the repository. The tile's whole sign-off run passed every
check but one:

.. code-block:: text

   FAIL  lock         1 of 2 items passed, 0 s
         fail files: 1 of 3 locked files are missing or changed: signoff/duckweed_opa_eco1.limits.toml

The locked limits had gained the ECO top's file, which only the ECO's
commits brought into the repository, so no commit before them can pass the
lock check. We stopped that run and made both releases from one commit.
Its tile run had also measured the tile's power on the K = 256 workload,
10.16 mW, with setup +13.4 ps and hold +8.6 ps as before.

The run
-------

In a clean checkout of commit 323b6d3 with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Minutes
   * - ``make signoff THREADS=6``
     - the tile, the top and the ECO top to GDS and views, their whole
       sign-off runs and every own check: SIGNOFF PASS at all three,
       record checks included
     - 70.5
   * - ``signoff run --release``, tile
     - SIGNOFF PASS
     - 9.5
   * - ``signoff run --release``, top
     - SIGNOFF PASS
     - 28.6
   * - ``signoff run --release``, ECO top
     - SIGNOFF PASS
     - 30.5
   * - ``make handoff RUN=release_323b6d3``
     - three folders with their manifests, 14 files for the tile, 48 for
       the top of 1.0.1 and 53 for the ECO top of 1.1 (its 48 and the tile's
       GDS, LEF and three Liberty views); every manifest check passed
     - 1.0

The release runs found nothing beyond the plain ones. The tile's and the
top's DEFs and netlists are equal to those of release
1.0 (run release_0c1402f), so the layouts of 1.0.1 are those of 1.0. The
tile's views differ from 1.0's in their minimum_period alone.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Tile
     - Top
     - ECO top
   * - Setup (ps)
     - +13.4
     - +42.2
     - +42.2
   * - Hold (ps)
     - +8.6
     - +0.8
     - +1.0
   * - Power (mW)
     - 10.16 (K = 256)
     - 161.1 (K = 8)
     - 161.1 (K = 8)
   * - IR drop, VDD and VSS
     - 0.515%, 0.245%
     - 1.64%, 1.54%
     - 1.64%, 1.54%
   * - Mutants, all and control
     - 28 of 30, 16 of 20
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
     - 100%, 100%
   * - Hold-buffer area
     - 5.12%
     - 6.51%
     - 6.51%
   * - SLVT share of the final netlist
     - 9.3%
     - 2.1%
     - 2.1%
   * - min_period item of a tile's clk at SS (ns of slack)
     -
     - 0.0195 in func
     - 0.0195 in func

The top's min_period item had 4e-06 ns of slack in release 1.0, when the
tile's view gave the clock period as its minimum period.

Power on the other workload run
-------------------------------

The specification's rule takes the higher of the K = 8 and K = 256 runs at
each level, and each level's sign-off measures the one that was higher on
release 1.0's layouts. Power-only runs on the other workload in this build
gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Signed-off run
     - Other run
   * - Tile
     - 10.16 mW (K = 256)
     - 10.15 mW (K = 8)
   * - Top
     - 161.1 mW (K = 8)
     - 160.3 mW (K = 256)

Each level's signed-off run is still the higher, by 0.1% at the tile and
0.5% at the top. These figures come from power-only sign-off runs of copies
of the two configurations that name the other workload, written into the
build folder (not committed).

Mutants
-------

Before and after the new tests, the tile's draw catches 28 of 30 and 16
of 20, and the top's 30 of 30 and 19 of 20. The seven survivors (tile 1,
14, 91, 95, 96 and 98, top 92) are the same. Each new check was seen to
fail on a broken copy of the RTL, and none of the survivors can change a
port of the block under the interface document's rules, as the testbench
document, section "Mutant survivors", shows for each. Mutant 14 is an exact
encoding of a zero Booth digit as negative, and an equivalence proof of
the original and mutated trees (sum plus carry) found no difference, in a
scratch folder, not in the flow. The others are valid flags and tile
resets that any reset of the minimum length flushes, and y_valid_q, which
serves only the clock enable of the next tile's y register.

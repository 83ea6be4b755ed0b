Runs
====

Every run that decided something has a record in this folder, and this
table lists them with their main figures. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 27 ps of setup uncertainty. Runs before the
clock trees use ideal clocks and placement parasitics, and the top's early
figures rest on the views of the placed tile, so figures that cross a tile
pin are estimates there. Routed runs use extracted parasitics and the
routed tile's views. Figures that rest on the SRAMs
use their typical-only Liberty with a 10% derate and are estimates too.
Empty cells were not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - fp_trial
     - accumulate loop alone
     - placement
     - +70.3
     - 0
     -
     -
     -
     - 399
     - fp_units_trial.rst
   * - tile_first
     - opa_tile
     - placement
     - +18.4
     - 0
     -
     -
     -
     - 2,085 (synthesis)
     - tile_trial.rst
   * - tile_clean
     - opa_tile
     - placement
     - +9.1
     - 0
     - -57.1
     -
     -
     - 2,189
     - tile_trial.rst
   * - top_tail
     - duckweed_opa
     - placement
     - -10.2
     - -69
     - -6.8
     - 2 edges (trial global route)
     -
     -
     - top_trial.rst
   * - place_94c597e
     - opa_tile
     - placement
     - +9.1
     - 0
     - -57.1
     -
     -
     - 2,189
     - this table
   * - place_94c597e
     - duckweed_opa
     - placement
     - +46.6
     - 0
     - -6.8
     -
     -
     - 46,470 with macros
     - this table
   * - backend_first, backend_ports
     - opa_tile
     - routed, GDS
     - +4.2
     - 0
     - -12.6 (FF, scan_in)
     - 0
     - 0
     - 2,353
     - tile_backend.rst
   * - top_cts
     - duckweed_opa
     - clock tree
     - +36.8
     - 0
     - +6.2 (FF)
     -
     -
     - 5,660
     - top_backend.rst
   * - hold_fix
     - duckweed_opa
     - routed
     - +34.5
     - 0
     - +2.3 (FF)
     - 0
     - 0
     - 5,600
     - top_hold.rst
   * - route_1e7a19a
     - opa_tile
     - routed, GDS, whole sign-off
     - +2.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (DRC deck: stock classes only)
     - 2,354
     - this table
   * - route_1e7a19a
     - duckweed_opa
     - routed, GDS
     - +44.6 (sign-off)
     - 0
     - +1.3 (sign-off)
     - 0
     - 0
     - 5,666
     - this table
   * - route_dcbb649
     - opa_tile
     - routed, GDS, SIGNOFF PASS
     - +2.2 (sign-off)
     - 0
     - +7.3 (sign-off)
     - 0
     - 0 (DRC deck: stock classes only)
     - 2,354
     - signoff/opa_tile.txt
   * - route_dcbb649
     - duckweed_opa
     - routed, GDS, SIGNOFF PASS
     - +39.4 (sign-off)
     - 0
     - +0.9 (sign-off)
     - 0
     - 0
     - 5,747
     - signoff/duckweed_opa.txt
   * - ir_bumps_tiles
     - duckweed_opa
     - routed, power and IR at the bump array
     -
     -
     -
     -
     -
     - 5,747
     - top_ir.rst
   * - route_f83ccd4
     - duckweed_opa
     - routed, GDS, frozen tile outline
     - +14.4 (flow)
     - 0
     - +2.6 (flow)
     - 0
     - 0
     - 5,741
     - freeze.rst
   * - freeze_13c6072
     - opa_tile
     - routed, GDS, SIGNOFF PASS
     - +8.8 (sign-off)
     - 0
     - +7.6 (sign-off)
     - 0
     - 0 (DRC deck: stock classes only)
     - 2,345
     - signoff/opa_tile.txt
   * - freeze_13c6072
     - duckweed_opa
     - routed, GDS, after the ECO stage
     - +23.8 (sign-off)
     - 0
     - +2.7 (sign-off)
     - 0
     - 0
     - 5,747
     - freeze.rst
   * - grid_dea66a2
     - duckweed_opa
     - routed, GDS, power and IR at the bump array
     - +16.5 (flow)
     - 0
     - +7.7 (flow)
     - 0
     - 0
     -
     - top_ir.rst
   * - final_79ba8e9
     - duckweed_opa
     - routed, GDS, SIGNOFF PASS
     - +26.7 (sign-off)
     - 0
     - +7.1 (sign-off)
     - 0
     - 0
     - 5,801
     - signoff/duckweed_opa.txt
   * - release_e910861
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - +8.8, +26.7 (sign-off)
     - 0
     - +7.6, +7.1 (sign-off)
     - 0
     - 0
     - 2,345, 5,801
     - this table
   * - closure_48b30c7
     - both
     - make signoff from a clean checkout, SIGNOFF PASS at both levels
     - +13.4, +42.2 (sign-off)
     - 0
     - +8.6, +0.8 (sign-off)
     - 0
     - 0
     - 2,372, 5,810
     - closure.rst
   * - release_0c1402f
     - both
     - release 1.0: make signoff, the release runs and make handoff from a clean checkout, SIGNOFF PASS at both levels
     - +13.4, +42.2 (sign-off)
     - 0
     - +8.6, +0.8 (sign-off)
     - 0
     - 0
     - 2,372, 5,810
     - this table
   * - release_2a74624
     - both
     - make signoff from a clean checkout, stopped at the tile's lock check
     - +13.4 (tile)
     - 0
     - +8.6 (tile)
     - 0
     - 0
     - 2,372
     - release_323b6d3.rst
   * - eco1_layout_probe
     - ECO top
     - first ECO layout (28 cells), sign-off without the bench, hold miss in shift mode
     - +42.2 (sign-off)
     - 0
     - -2.0 (sign-off)
     - 0
     - 0
     - 5,812
     - eco1.rst
   * - eco1_record
     - ECO top
     - ECO layout with the delay cell (29 cells), whole sign-off with --record, SIGNOFF PASS
     - +42.2 (sign-off)
     - 0
     - +1.0 (sign-off)
     - 0
     - 0
     - 5,813
     - eco1.rst
   * - release_323b6d3
     - all three
     - releases 1.0.1 and 1.1: make signoff, the release runs and make handoff from a clean checkout, SIGNOFF PASS at every level
     - +13.4, +42.2, +42.2 (sign-off)
     - 0
     - +8.6, +0.8, +1.0 (sign-off)
     - 0
     - 0
     - 2,372, 5,810, 5,813
     - release_323b6d3.rst
   * - synth_probe
     - duckweed_opa
     - synthesis of the released and patched RTL, one input changed at a time (scratch)
     - -96.1, -69.3 (before repair)
     -
     -
     -
     -
     - 30,058, 29,979 (synthesis)
     - eco1.rst
   * - eco1_stop_probe
     - ECO top
     - first ECO layout rebuilt without the delay cell (scratch), ECO stage stops in shift mode at fast
     - +32.3 (stage)
     - 0
     - +1.5 (stage)
     - 0
     - 0
     -
     - eco1.rst
   * - eco1_rebuild_387d944
     - ECO top
     - ECO stage with the two-mode stop on the released top, DEF and netlist equal to release_323b6d3's
     - +32.3 (stage)
     - 0
     - +2.5 (stage)
     - 0
     - 0
     -
     - eco1.rst
   * - bench_250019a
     - all three
     - bench-only sign-off (lock, design, bench, coverage, mutants), ECO level with --record
     -
     -
     -
     -
     -
     -
     - eco1.rst
   * - ci_5614d96
     - all three
     - the test command from a clean clone with an empty HOME (.ci/run), passed in 2,250 s
     -
     -
     -
     -
     -
     -
     - this table
   * - g2_trial_60
     - opa_tile_grade2
     - routing, tile split of the 1105.92 MHz grade (60%)
     - -7.2
     - -25.5
     - -20.6 (FF)
     - 0
     - 0
     - 2,457
     - grade2.rst
   * - g2_trial_55
     - opa_tile_grade2
     - routing, the grade's split (55% in, 65% out)
     - +3.1
     - 0
     - +2.5 (FF)
     - 0
     - 0
     - 2,355
     - grade2.rst
   * - g2_trial_55
     - duckweed_opa_grade2
     - routing; the routed-clock stage left two clock nets unrouted
     - +1.0
     - 0
     - +5.8 (FF)
     - 0
     - 2 opens
     - 5,884
     - grade2.rst
   * - g2_eco_clear
     - duckweed_opa_grade2
     - routed-clock stage with the clearing retry, then extraction
     - +1.0
     - 0
     - +5.8 (FF)
     - 0
     - 0
     - 5,884
     - grade2.rst
   * - g2_pins
     - duckweed_opa_grade2
     - routing, pins of release 1.0, hold repair on global-route wires only over 10 ps; hold cells 7.18%
     - +25.0
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 5,810
     - grade2.rst
   * - g2_hold
     - duckweed_opa_grade2
     - routing, HB cells for hold repair alone, hold repair of any miss on extracted wires; hold cells 6.23%
     - +13.6
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 5,841
     - grade2.rst
   * - g2_final
     - opa_tile_grade2
     - routing, inputs 50% and outputs 65% outside; every own check passes
     - +8.1
     - 0
     - +7.5 (FF)
     - 0
     - 0
     - 2,393
     - grade2.rst
   * - g2_final
     - duckweed_opa_grade2
     - routing on the tile above; every own check passes
     - +23.2
     - 0
     - +3.4 (FF)
     - 0
     - 0
     - 5,825
     - grade2.rst
   * - g2_record
     - both grade-2 levels
     - whole sign-off with --record: SIGNOFF PASS at both
     - +20.5, +31.2 (sign-off)
     - 0
     - +5.3, +3.4 (sign-off)
     - 0
     - 0
     - 2,392, 5,831
     - grade2.rst
   * - release_cf782e4
     - all five
     - release 1.2: make signoff, --release at every level, make handoff; SIGNOFF PASS at all five
     - +13.4, +42.2, +42.2, +20.5, +31.2 (sign-off)
     - 0
     - +8.6, +0.8, +1.0, +5.3, +3.4 (sign-off)
     - 0
     - 0
     - 2,372, 5,810, 5,813, 2,392, 5,831
     - release_cf782e4.rst
   * - release_537208f
     - all five
     - release 1.3: make signoff, --release at every level, make handoff; SIGNOFF PASS at all five
     - +13.4, +42.2, +42.2, +22.3, +32.3 (sign-off)
     - 0
     - +8.6, +0.8, +1.0, +8.7, +4.4 (sign-off)
     - 0
     - 0
     - 2,372, 5,810, 5,813, 2,376, 5,854
     - release_537208f.rst
   * - sp_layout1
     - both grade-2 levels
     - routing with spare cells; top: flat hold -0.7 ps at FF, 15 spares in a channel
     - +12.7, +3.4
     - 0
     - +8.0, +1.1 (FF)
     - 0
     - 0
     - 2,374, 5,896
     - spares.rst
   * - sp_layout2
     - duckweed_opa_grade2
     - routing, targets off the macros, hold held to 3 ps; the clk tree 48 ps later
     - -1.4
     - -1.4
     - +3.8 (FF)
     - 0
     - 0
     - 5,961
     - spares.rst
   * - sp_layout3
     - both grade-2 levels
     - routing, spare flops on the finished tree at the top; every own check and the spare check pass
     - +12.7, +25.5
     - 0
     - +8.0, +4.2 (FF)
     - 0
     - 0
     - 2,374, 5,847
     - spares.rst
   * - e2_layout1
     - duckweed_opa_grade2_eco2
     - metal-only ECO on the spare base; held-wire routing on M2 to M4 left 3 line-end violations, M1 opened; a branch short until tapped nets were held
     -
     -
     -
     - 0
     - 0 (router's checker)
     - 5,854
     - eco2.rst
   * - e2_layout2
     - duckweed_opa_grade2_eco2
     - the same with a spare buffer on SPACE to irq_q; ECO stage passes (31 s)
     - +25.5 (stage)
     - 0
     - +4.2 (stage, FF)
     - 0
     - 0
     - 5,854
     - eco2.rst
   * - e2_record
     - duckweed_opa_grade2_eco2
     - whole sign-off with --record: SIGNOFF PASS, frozen check and goals, 82 nets rerouted, 0 cells changed
     - +32.3 (sign-off)
     - 0
     - +4.9 (sign-off)
     - 0
     - 0
     - 5,854
     - eco2.rst, signoff/duckweed_opa_grade2_eco2.txt
   * - release_65c23d1
     - all six
     - release 1.3.1: make signoff, --release at every level, make handoff; SIGNOFF PASS at all six
     - +13.4, +42.2, +42.2, +22.3, +32.3, +32.3 (sign-off)
     - 0
     - +8.6, +0.8, +1.0, +8.7, +4.4, +4.9 (sign-off)
     - 0
     - 0
     - 2,372, 5,810, 5,813, 2,376, 5,854, 5,854
     - release_65c23d1.rst
   * - lp_measure
     - opa_tile, duckweed_opa_eco1
     - release 1.1 power, power-only on both workload runs; breakdown by unit; lp_whatif swaps, lp_nearcount near-path use
     -
     -
     -
     -
     -
     - 2,372, 5,813
     - lp_measure.rst
   * - lp_tile1
     - opa_tile_lp
     - RVT first, tree BUFx4f and BUFx6f, router recovery option
     - -11.8
     -
     - +1.8
     - 0
     - 0
     -
     - lowpower.rst
   * - lp_tile2
     - opa_tile_lp
     - as lp_tile1, LVT scan flops and lockup latch free
     - -1.9
     -
     - +0.3
     - 0
     - 0
     -
     - lowpower.rst
   * - lp_tile3
     - opa_tile_lp
     - as lp_tile2, LVT delay cells only: stopped at the tree stage
     -
     -
     - -76
     -
     -
     -
     - lowpower.rst
   * - lp_tile4
     - opa_tile_lp
     - LVT first; router recovery option changed no cell
     - +0.1
     - 0
     - +1.6
     - 0
     - 0
     - 2,354
     - lowpower.rst
   * - lp_tile5
     - opa_tile_lp
     - own recovery, 5,916 cells raised; 8.81 mW; whole sign-off 0.36 ps short
     - +0.1
     - 0
     - +2.5
     - 0
     - 0
     - 2,357
     - lowpower.rst
   * - lp_tile6
     - opa_tile_lp
     - tree BUFx6f and BUFx8; 5,465 cells raised; 8.90 mW
     - +8.9
     - 0
     - +4.4
     - 0
     - 0
     - 2,361
     - lowpower.rst
   * - lp_top1
     - duckweed_opa_lp
     - with lp_tile5 tiles; 147.29 mW in a power-only run
     - +9.8
     - 0
     - +9.7
     - 0
     - 0
     -
     - lowpower.rst
   * - lp_top2
     - duckweed_opa_lp
     - with lp_tile6 tiles; routed-layout hold repair at 0 ps: hold cells 7.07%
     - +9.6
     - 0
     - +9.7
     - 0
     - 0
     -
     - lowpower.rst
   * - lp_top3
     - duckweed_opa_lp
     - hold repair at failing ends only; flat timing -18.2 ps at res_ready
     - +9.6
     - 0
     - +3.4
     - 0
     - 0
     -
     - lowpower.rst
   * - lp_top4
     - duckweed_opa_lp
     - 40 ps recovery margin on input paths; flat timing -0.7 ps at scan_out[10]
     - +9.6
     - 0
     - +3.4
     - 0
     - 0
     -
     - lowpower.rst
   * - lp_top5
     - duckweed_opa_lp
     - 40 ps recovery margin on output paths too; every own check passes
     - +9.6
     - 0
     - +3.4
     - 0
     - 0
     - 5,898
     - lowpower.rst
   * - lp_tile_record
     - opa_tile_lp
     - whole sign-off with --record: SIGNOFF PASS, 8.90 mW
     - +13.3 (sign-off)
     - 0
     - +5.8 (sign-off)
     - 0
     - 0
     - 2,361
     - lowpower.rst, signoff/opa_tile_lp.txt
   * - lp_top_record
     - duckweed_opa_lp
     - whole sign-off with --record: SIGNOFF PASS, 148.55 mW against 150.0
     - +13.1 (sign-off)
     - 0
     - +1.9 (sign-off)
     - 0
     - 0
     - 5,898
     - lowpower.rst, signoff/duckweed_opa_lp.txt
   * - lp_handoff_trial
     - both low-power levels
     - make handoff-lp: whole sign-off runs without --record, record checks compared: SIGNOFF PASS at both; manifests of 16 and 66 files
     - +13.3, +13.1 (sign-off)
     - 0
     - +5.8, +1.9 (sign-off)
     - 0
     - 0
     - 2,361, 5,898
     - lowpower.rst

The hold figures before the clock tree come from the 50 ps neighbour lead
on the tile's inputs and from the ports, and are left to hold repair after
the tree. Run place_94c597e is `make place` at commit 94c597e: the top's
chains end at their ports without a lockup latch, which took the top from
-10.2 ps (run top_tail, where they ended in one) to +46.6 ps.

Run route_1e7a19a is `make layout` at commit 1e7a19a, followed by the
tile's whole sign-off run and sign-off's layout and timing checks on the
top. The tile's run failed only gate-level simulation, on an assertion in
the drain that a random power-up state trips at time zero (removed since),
and the run record, which needs --record. The top's checks failed only
the port-buffer item of electrical: 544 passing-bus outputs are driven
straight from the tiles.

Run route_dcbb649 is `make layout` at commit dcbb649, with two rows of
cells under the tile array for the passing-bus output buffers and the reset
bypass built from kit cells, followed by the whole sign-off run of each
level with --record and the project's own checks (flat timing, clock tree,
hold-buffer area, pin alignment, scan shift, reset). Both runs give
SIGNOFF PASS; of the own checks only the clock-tree check misses, on the
lead of three SRAM clocks.

Run ir_bumps_tiles feeds the routed top of run route_dcbb649 at the bump
array that the integration notes require, in place of every M9 strap. The
IR drop rose from 1.58% to 4.00% on VDD and from 1.37% to 4.19% on VSS,
against 2%.

Run route_f83ccd4 is `make layout` at commit f83ccd4, the first with the
frozen tile outline (62.208 x 64.800 um). The top then missed the SRAM
lead at two SRAMs and the aclk offset. Run freeze_13c6072 adds the ECO
stage on the routed layouts; the tile's whole sign-off run with --record
passes, and the top's layout and timing checks pass. Run grid_dea66a2 widens
the top's M8 and M9 mesh to 2 um straps 7.2 um apart a net, which brings the
drop at the bump array to 1.66% and 1.43%. Run final_79ba8e9 is `make
layout` at commit 79ba8e9, the whole sign-off run of the top with --record,
which passes, and the project's own checks, which all pass. The tile's
layout is the same as in run freeze_13c6072. Cell areas come from sign-off's placement
check, or from the flow's final report for run route_f83ccd4, and are left
empty where neither was read.

Run release_e910861 is `make signoff THREADS=6` in a clean checkout of
commit e910861. It rebuilt both levels to GDS and their views in 43
minutes, with DEFs equal to those of runs freeze_13c6072 (tile) and
final_79ba8e9 (top), and both whole sign-off runs, record check included,
give SIGNOFF PASS. The own checks and the floorplan check that follow
pass, with flat timing on the extracted SPEF of both levels.

Run closure_48b30c7 is `make signoff THREADS=6` in a clean checkout of
commit 48b30c7, after test_mode left the tile and the far SRAM stayed on
the top's clock tree. It rebuilt both levels to GDS and their views in
under 3 minutes, with DEFs and netlists equal to those that the closure
record's final layout gave, and both whole sign-off runs, record check
included, give SIGNOFF PASS. The own checks and the floorplan check pass.
The whole command took 34 minutes.

Run release_0c1402f is release 1.0: in a clean checkout of commit
0c1402f, `make signoff THREADS=6`, then `signoff run` with `--release` for
each level, then `make handoff RUN=release_0c1402f`. It rebuilt DEFs and
netlists equal to those of run closure_48b30c7. The plain and the release
runs give SIGNOFF PASS at both levels, the release runs find nothing more,
every own check passes, and the hand-off manifests check out (14 files for
the tile, 48 for the top). The whole sequence took 65 minutes.

Run release_2a74624 was to be release 1.0.1 at commit 2a74624. Its tile
run failed the lock check, because the locked limits had gained the ECO
top's file (duckweed_opa_eco1.limits.toml), which that commit lacked; the
run was stopped there. Runs eco1_layout_probe and eco1_record are the ECO
top's first layout and its final one (the run record of release 1.1).
Run release_323b6d3 is releases 1.0.1 and 1.1 at commit 323b6d3: in a clean
checkout, `make signoff THREADS=6`, then `signoff run --release` on the
tile, the top and the ECO top, then `make handoff RUN=release_323b6d3`.
The tile's and the top's DEFs and netlists are equal to those of release
1.0, and the ECO top's DEF to that of run eco1_record.
Their SHA-256 sums are in release_323b6d3.sha256, and `make released-sums`
(part of make signoff and of CI) compares every rebuild of the three
released levels against them. grade2_base.sha256, written by make
grade2-base-sums from the layouts of run sp_layout3, holds the same sums
for the grade-2 levels with spares, the base of a later metal-only fix,
and make released-sums compares those too. lp.sha256, written by make
lp-sums from the layouts of runs lp_tile6 and lp_top5 (the CI dry run of
commit 98cae46 built the same bytes), holds those of the low-power levels
for release 1.4.

After release 1.1, run synth_probe synthesized the top in a scratch folder
with one input changed at a time, to find why the patched RTL gives fewer
cells. Run eco1_stop_probe rebuilt the first ECO layout (without the delay
cell) in a scratch folder with the new two-mode stop, which stopped on
irq_q. Run eco1_rebuild_387d944 is `make eco1-eco` with that stop on the
released top, whose DEF and netlist SHA-256 equal run release_323b6d3's.
Run bench_250019a is the bench-only sign-off of the tile, the top and the
ECO top at commit 250019a, after the overflow and far-path cases were
added. Its figures are in the ECO record, section "After release 1.1".
Run ci_5614d96 ran the CI script in a clean clone of commit 5614d96 with an
empty HOME and a build folder of its own. It passed in 2,250 s, and the
tile's, the top's and the ECO top's DEFs and netlists have the same SHA-256
as in run release_323b6d3.

Runs g2_trial_60, g2_trial_55, g2_eco_clear, g2_pins, g2_hold and
g2_final are the layouts of the 1228.8 MHz grade, each made on the working
tree with the constraints and scripts that the commit after it holds
(grade2.rst). Run g2_review is the review of the grade's plan (the design
review, GR-1 to GR-5), and run g2_record the whole sign-off of both
grade-2 levels on the layouts of g2_final. Run release_cf782e4 is release
1.2 at commit cf782e4: in a clean checkout, `make signoff THREADS=6` (every
level, the released levels' sums and every own check), `signoff run
--release` at all five levels and `make handoff RUN=release_cf782e4`, all
passing (release_cf782e4.rst).

Runs sp_layout1 to sp_layout3 are the layouts of release 1.3's spare
cells, each made on the working tree with the scripts that the commit
after it holds (spares.rst); their figures are the flow's own reports.
Run sp_review is the review of the spare plan (the design review, SP-1 to
SP-4). Run sp_record is the whole sign-off of both grade-2 levels with
--record on the layouts of sp_layout3, and run sp_fix_trial is make
grade2-spare-fix, a trial metal-only fix with one spare inverter in the
tile. Run release_537208f is release 1.3 at commit 537208f: in a clean
checkout, `make signoff THREADS=6` (every level, the released levels' and
the grade-2 base's sums, every own check), `signoff run --release` at all
five levels and `make handoff RUN=release_537208f`, all passing
(release_537208f.rst).

Runs e2_layout1 and e2_layout2 are the layouts of release 1.3.1's
command-space interrupt on the grade-2 top's spare base, made on the
working tree with the scripts that the commit after them holds
(eco2.rst); e2_frozen is sign-off's frozen check alone on e2_layout2,
and e2_wire_anchor a scratch trial of branches from the nearest wire.
Run e2_record is the level's whole sign-off with --record on the layout
of e2_layout2, run e2_checks is make eco2-checks on it, e2_unpatched is
make eco2-unpatched-equiv, and e2_bench the bench, coverage and mutant
runs of the patched testbench on the patched RTL, on release 1.1's RTL
and on broken copies.
Run release_65c23d1 is release 1.3.1 at commit 65c23d1: in a clean
checkout, make signoff THREADS=6, signoff run --release at all six
levels and make handoff RUN=release_65c23d1, all passing
(release_65c23d1.rst).

Open and weak points
--------------------

None of these is a miss against a limit.

* The top's hold slack is +0.8 ps (+1.0 ps in the ECO top), in shift mode
  at FF, from aresetn to u_regs.b_error_q, a path that exists only while
  test_mode bypasses the reset synchronizer. In the functional mode it is
  +4.9 ps at FF, and flat timing reads +3.8 ps of hold over the whole
  design at FF (closure.rst).
* The top's hold cells take 6.51% of its cell area against the 7% limit
  (closure.rst).
* One SRAM, u_ybuf_3, has no tree net early enough for its clock lead, so
  it stays on the register tree, which made the top's tree later, from 357
  to 382 ps of mean insertion at SS in the flow's routed report
  (closure.rst).
* Each level's power workload was chosen from power-only runs of release
  1.0's layouts (K = 256 for the tile, K = 8 for the top). No check
  compares the two runs on every build; run release_323b6d3 repeated the
  comparison (release_323b6d3.rst).
* A sign-off run of the top with ``--only`` counts the tiles at 0 W unless
  the tile's whole run is in the build folder, which make signoff ensures
  by running the tile first.
* The mutant survivors of each level's draw can change no port under the
  interface document's rules (the testbench document, section "Mutant
  survivors"). One mutant of the ECO's logic, IRQ_STATUS.RESULT without its
  clk reset term, would survive if drawn, since the document lets irq fall
  one aclk cycle later (eco1.rst).
* Sign-off draws mutants at the top on the flattened design, one instance
  at a time, and some catches rest on the bench's random operands, which
  any change to the bench's order of draws moves. Mutant 27 was caught at
  the top and missed at the ECO level that way, until directed cases were
  added for every adder (eco1.rst).
* The ECO stage's timing reads hold up to 3.5 ps more optimistic than
  sign-off's, so it stops on endpoints within 5 ps and not only on misses
  (eco1.rst, section "The ECO stage's own stop").
* The router may move wires of nets that an ECO does not touch. The first
  ECO layout had one such net; the final one has none, and nothing stops
  the router from doing it again (eco1.rst).
* Figures that rest on the SRAMs' typical-only Liberty (with a 10% derate)
  are estimates, and the kit has one set of extraction rules, so the slow
  and fast SPEF are the same.
* The grade-2 top's IR drop on VDD is 1.90% against its 2%, at the cells
  of u_tile_r1_c2, since the grade draws 14% more current through release
  1.0's mesh (grade2.rst, run g2_record).
* The grade's hold slack is thin: +3.4 ps at the top (scan_in[8] to a
  load-port register in shift and func mode at FF) and +5.3 ps in the tile.
  The 50 ps neighbour lead keeps about 7 ps in hand at SS with the grade's
  deeper tile tree, although flat timing reads +98.5 ps of hold on the
  worst path between tiles (grade2.rst).
* Hold repair pads every end that meets hold narrowly: the grade's ECO
  stage added about 900 cells to mend one end that missed by 0.3 ps, which
  is why the grade-2 top's hold cells are at 6.24% and not 5.4%
  (grade2.rst, run g2_hold).
* The grade's tile uses 25.2% SLVT cells against 16.4% with the 55% input
  budget: synthesis spends more SLVT when the boundary budgets change, and
  the margin to 32% is smaller than the released tile's.
* The grade's constraints and its top's sign-off configuration repeat most
  of the released levels' lines with other numbers, since the released
  files are kept as they are.
* Release 1.3.1 made the first metal-only fix at the top, with 37 spare
  gates and a spare flop and the held-wire session (eco2.rst). It took 16
  of the 29 NAND2 near u_regs, so the base's bar for a next register bit
  there (26 NAND2, 10 NOR2, 4 AO22) no longer holds: 13, 4 and 2 are
  left, and a next bit must tap this change's decodes or reach the
  normal clusters 10 to 25 um away. The level checks control registers'
  reach at 23 um, since the nearest free AOI22 and OAI22 to the CMD_ADDR
  bits are 21.9 and 22.4 um away.
* The held-wire session starts each tapped net's branch at the net's
  nearest pin, not at its nearest wire, because the router cannot land
  on a held wire of the same net without seeing a short. A tapped net
  whose nearest pin is far from the new load would get a long branch
  that only the stage's timing bounds (eco2.rst).
* In the held-wire session the router needed M1 to close the line ends
  at one AO22 whose B inputs carry two nets (run e2_layout1).
* Release 1.3.1's LEF is equal to release 1.3's by the LEF comparison,
  but the file lists the supply pins first where 1.3's lists them after
  the signal pins, so the two files differ as text and by SHA-256
  (release_65c23d1.rst). The hand-off writes the abstract again from the
  ECO layout instead of copying release 1.3's file.
* The tree builder moved the top's whole clk tree by 48 ps when a few
  spare clusters moved (run sp_layout2), so at the top the spare flops
  join the finished tree instead. The top's tree builder stays sensitive
  to small changes in its sinks.
* Flat timing reads the grade-2 top's hold at FF at +0.5 ps over the
  whole design, on result ports whose budget counts from a register in a
  tile, with the top's own timing held to 3 ps (spares.rst).
* The top's spares are 0.76% of its cells, under the usual 1%, because
  most of its registers (the passing bus, the SRAM read registers, the
  load path's port registers) have no logic in front of them.
* The low-power levels' power recovery spends setup slack down to its
  margins (10 ps, and 40 ps on the top's port paths), so the top's flat
  timing keeps +1.0 ps over the whole design at SS where release 1.1
  kept +19.4 (lowpower.rst).
* The low-power top's hold cells are 6.96% of its cell area, against the
  7% limit, with smaller tree buffers under the same hold cells.
* No proof shows the low-power top's ports equal to release 1.1's in every
  cycle: the proof with free registers was undecided twice (its search
  ended at 1,216 and 1,349 seconds), and the tile's differs, as planned,
  at dr_out_data while dr_out_valid is low (lowpower.rst).
* The low-power tile's K = 8 run draws 0.07 mW more than its K = 256
  run, which the goal and the top's IR check use.

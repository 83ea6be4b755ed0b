# Duckweed-OPA

Duckweed-OPA is the complex floating-point outer-product engine of a DSP core's
matrix extension, built as a hard macro on ASAP7 at 1105.92 MHz. Each update
computes C += rot(op(x) op(y)^T) over a 4 x 4 tile of complex FP32 accumulators
with the three-multiply form, rounding every step to FP32 nearest-even with
subnormals flushed, and the engine sustains one update (16 complex
multiply-accumulates) every two cycles from its operand SRAMs. Eight identical
hardened tiles in 2 rows by 4 columns hold the arithmetic. The top level holds
the ten 256 x 64 SRAMs, the feeders, the sequencer, the AXI4-Lite register
block, the drain and result path, and a 544-bit bus that passes through the
block from north to south. A second speed grade of the same block runs at
1228.8 MHz in the same outline and pins, and on main its levels hold spare
cells for a later fix in the metal masks alone (release 1.3). Release 1.3.1
is the first such fix, a command-space interrupt on the grade's top made
from those spares in M1 to M4 (level duckweed_opa_grade2_eco2). The
specification, the interface document and the integration notes are in
`doc/`.

<img src="runs/pictures/duckweed_opa_route.png" alt="Routed top level" width="480">

The routed top of run closure_48b30c7, supply straps left out: SRAMs in the
west and north bands, the eight tiles in the south-east corner.

## Releases

| Release | Commit | Run | What changed | Package |
|---|---|---|---|---|
| 1.0 | 0c1402f | release_0c1402f | first release of the tile and the top | tile 14 files, top 48 |
| 1.0.1 | 323b6d3 | release_323b6d3 | stronger reset and Booth tests, the views' minimum period, power on each level's higher workload run; layouts equal to 1.0's | tile 14 files, top 48 |
| 1.1 | 323b6d3 | release_323b6d3 | result interrupt (CTRL.RESULT_IE, IRQ_STATUS.RESULT, ID version 2) as a functional ECO on the 1.0 top: 29 cells added, none moved | 53 files, with the tile of 1.0 |
| 1.2 | cf782e4 | release_cf782e4 | the 1228.8 MHz grade of 1.1 (opa_tile_grade2, duckweed_opa_grade2) in the outline and pins of 1.0; 1.0.1 and 1.1 rebuilt with equal DEFs and netlists | grade-2 tile 16 files, grade-2 top 66 |
| 1.3 | 537208f | release_537208f | spare cells in the 1228.8 MHz grade's base for a later metal-only fix (240 in each tile, 329 at the top), with 1.2's function, pins and outlines; 1.0.1 and 1.1 rebuilt with equal DEFs and netlists | grade-2 tile 18 files, grade-2 top 68 |
| 1.3.1 | 65c23d1 | release_65c23d1 | command-space interrupt (CTRL.SPACE_IE, IRQ_STATUS.SPACE, ID 0x4F504103) on the 1228.8 MHz grade's top of 1.3, in M1 to M4 and V1 to V3 alone from 38 spares: no cell added, removed, resized or moved; earlier levels rebuilt with equal DEFs and netlists | 71 files; the grade-2 tile stays 1.3's |

Each release is a clean checkout of its commit: `make signoff THREADS=6`,
then the sign-off command with `--release` at every level, then `make
handoff RUN=NAME`. Every level gave SIGNOFF PASS in the plain and the
release runs, every own check passed and `signoff/pending` was empty. The
records are `runs/closure.rst` (1.0), `runs/release_323b6d3.rst` (1.0.1),
`runs/eco1.rst` (1.1), `runs/grade2.rst` with
`runs/release_cf782e4.rst` (1.2) and `runs/spares.rst` with
`runs/release_537208f.rst` (1.3) and `runs/eco2.rst` with
`runs/release_65c23d1.rst` (1.3.1), and the integration notes list the
package.

Release 1.3 builds the grade's levels with spare cells, so release 1.2's
grade-2 layouts are rebuilt from commit cf782e4, not from main. The
1105.92 MHz levels hold no spares, so a later fix to that grade stays an
all-layer ECO like release 1.1.

The RTL is frozen (specification, section "RTL freeze"), and release 1.1
changes it only through the ECO patch. The 1228.8 MHz grade of release 1.2
uses release 1.1's RTL unchanged. Releases 1.0.1 and 1.1 stand: in run
release_cf782e4 the tile, the top and the ECO top came out with the same
DEFs and netlists as in run release_323b6d3, whose SHA-256 sums
`make released-sums` checks on every build.

## Targets and results

Figures are from run release_323b6d3 unless the row names another run. The
tile and the top are those of releases 1.0 and 1.0.1, and the ECO top is
release 1.1. Timing is with extracted parasitics, 5% OCV and the specified
uncertainty. Mutant and coverage figures come from run bench_250019a, the
bench-only sign-off runs made after the overflow and far-path cases were
added.

| Target | Limit | Tile | Top | ECO top (1.1) | Source |
|---|---|---|---|---|---|
| Setup, every mode and corner | 904 ps, no negative slack | +13.4 ps | +42.2 ps | +42.2 ps | sign-off slack |
| Hold, every mode and corner | no negative slack | +8.6 ps | +0.8 ps (shift, FF) | +1.0 ps (shift, FF) | sign-off slack |
| Flat timing, every neighbour path | met at SS and FF | | all 63 path groups; +171.5 ps setup, +8.3 ps hold | the same | `make flat`, `make eco1-checks` |
| Tile-to-tile pins on matching tracks | every net | | 1,970 of 1,970 nets, 544 passing-bus ports | the same | `make pin-alignment` |
| Throughput | at most 2.00 cycles per update | | 2.00 at K = 8, K = 256, over 300 tiles | the same | testbench |
| Insertion delay | at most 646 ps | | 431 ps SS, 260 ps FF | the same | `make clock-skew` |
| Skew across the hierarchy | at most 120 ps | | 44 ps SS, 29 ps FF | the same | `make clock-skew` |
| Neighbouring tile clock pins | within 20 ps | | 1.3 ps | the same | `make clock-skew` |
| SRAM clock lead | 25 to 55 ps at SS, at least 10 at FF | | 30.3 to 46.2 ps SS, 17.8 to 27.7 ps FF | the same | `make clock-skew` |
| aclk against clk | within 20 ps | | -7.4 ps SS, -2.8 ps FF | -7.3 ps SS, -2.8 ps FF | `make clock-skew` |
| Port registers | within 30 ps of the mean | | 13.6 ps | the same | `make clock-skew` |
| Hold-buffer area | under 7% of cell area | 5.12% | 6.51% | 6.51% | `make hold-buffers` |
| SLVT share | at most 32% of cells | 9.3% of 17,634 | 2.1% of 43,011 | 2.1% of 43,040 | `make slvt-share` |
| Channels | at most 10 um | 9.984 um | | | floorplan |
| Die area | goals 4,031.1 and 76,124.1 um2 | 4,031.1 um2 | 76,124.0 um2 | 76,124.0 um2 | sign-off goals |
| Power | reported | 10.16 mW (K = 256) | 161.1 mW (K = 8) | 161.1 mW (K = 8) | sign-off power |
| IR drop | 1% tile, 2% top | 0.515% VDD, 0.245% VSS | 1.64% VDD, 1.54% VSS at the bump array | the same | sign-off ir |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 30 of 30, 19 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | sign-off |
| ECO change | nothing moved or removed, cells and nets near the change's need | | | 29 cells added, 69 nets rerouted, 0 moved or removed | sign-off frozen and goals |
| Cells | planned 32,000 a tile, 64,000 top's own | 14,856 synthesis, 17,634 routed | 30,601 synthesis | 29,721 synthesis of the patched RTL | synthesis |

### 1228.8 MHz grade

The grade's levels, opa_tile_grade2 and duckweed_opa_grade2, are built from
release 1.1's sources at 813.8 ps (specification, section "1228.8 MHz
grade"). Figures are from the grade's whole sign-off runs and own checks
(runs g2_record and g2_final, `runs/grade2.rst`), with the 1105.92 MHz
grade's limits where the grade's own are silent.

| Target | Limit | Grade-2 tile | Grade-2 top | Source |
|---|---|---|---|---|
| Setup, every mode and corner | 813.8 ps, no negative slack | +20.5 ps | +31.2 ps | sign-off slack |
| Hold, every mode and corner | no negative slack | +5.3 ps (FF) | +3.4 ps (FF) | sign-off slack |
| Same outline and pins as release 1.0 | no difference in the LEF | 0 of 815 pins differ | 0 of 1,888 pins differ | `make grade2-lef-compare` |
| Flat timing, every neighbour path | met at SS and FF | | all 63 path groups | `make grade2-checks` |
| Tile-to-tile pins on matching tracks | every net | | 1,970 of 1,970 nets | `make grade2-checks` |
| Bench | release 1.1's bench, unchanged | the ECO level's bench section | the same | `make grade2-bench-compare` |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 16 of 20 | 30 of 30, 19 of 20 | sign-off mutants |
| Throughput | at most 2.00 cycles per update | | 2.00 | testbench |
| Insertion delay, skew | at most 646 ps, 120 ps | | 439 ps, 54 ps (SS) | `make grade2-checks` |
| Port registers | within 30 ps of the mean | | 19.9 ps | `make grade2-checks` |
| Hold-buffer area | under 7% of cell area | 5.08% | 6.24% | `make grade2-checks` |
| SLVT share | at most 32% of cells | 25.2% | 5.6% | `make grade2-checks` |
| IR drop, at 3.34 mW a SRAM | 1% tile, 2% top | 0.56% VDD, 0.32% VSS | 1.90% VDD, 1.64% VSS | sign-off ir |
| Power | reported | 11.76 mW (K = 256) | 183.2 mW (K = 8) | sign-off power |

### Release 1.3: spare cells

The grade's levels on main hold spare cells (specification, section "Spare
cells"): clusters of inverters, NAND2, NOR2, AOI22, OAI22, AO22, XOR2 and
BUFx4 with their tie cells and one scan flop a clock domain, over the
logic of each level, and denser at the top's register block. Figures are
from runs sp_layout3 and sp_record (`runs/spares.rst`), whose layouts
release 1.3 (run release_537208f) rebuilt with equal DEFs and netlists,
against release 1.2's runs g2_final and g2_record.

| Figure | Grade-2 tile | Grade-2 top | Source |
|---|---|---|---|
| Spare cells | 240 in 16 clusters (27.5 um2) | 329 in 22 clusters (39.1 um2) | `make grade2-checks`, spare check |
| Greatest distance to a spare of each kind, control and other registers | 7.3, 15.7 um | 14.7, 39.1 um | spare check |
| Utilization, placed and routed | 59%, 64% (1.2: 58%, 65%) | 61%, 61% (61%, 61%) | flow reports |
| Setup at SS, hold at FF, flow | +12.7, +8.0 ps (+8.1, +7.5) | +25.5, +4.2 ps (+23.2, +3.4) | flow reports |
| Hold-buffer area | 5.09% (5.08%) | 4.96% (6.24%) | `make grade2-checks` |
| SLVT share | 15.2% (25.2%) | 6.2% (5.6%) | `make grade2-checks` |
| Same outline and pins as release 1.0 | 0 differences | 0 differences | `make grade2-lef-compare` |
| Whole sign-off (run sp_record) | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| Setup, hold, sign-off | +22.3, +8.7 ps (+20.5, +5.3) | +32.3, +4.4 ps (+31.2, +3.4) | sign-off slack |
| Power on the same workload run | 11.47 mW (11.76) | 180.7 mW (183.2) | sign-off power |
| IR drop, VDD | 0.51% (0.56%) | 1.85% (1.90%) | sign-off ir |

![Spares of the grade-2 tile, lit](runs/pictures/opa_tile_grade2_spares.png)

### Release 1.3.1: command-space interrupt

The grade's top gains CTRL.SPACE_IE, IRQ_STATUS.SPACE and ID 0x4F504103 in
the metal masks alone, from 37 spare gates and a spare aclk flop of
release 1.3 (specification, section "Release 1.3.1: command-space
interrupt"; interface document, section "Registers"). Figures are from
runs e2_record and e2_checks (`runs/eco2.rst`) against release 1.3's top
(run release_537208f); release run release_65c23d1 rebuilt the same DEF
and netlist and gave SIGNOFF PASS in its plain and release runs.

| Figure | Target | duckweed_opa_grade2_eco2 (1.3) | Source |
|---|---|---|---|
| Whole sign-off (run e2_record) | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| Cells added, removed, resized, moved | 0 | 0, 0, 0, 0 | sign-off frozen and goals |
| Base layers, pins, outline, M5 to M9 and V4 to V8 | unchanged | 0 changes | sign-off frozen |
| Nets rerouted | the change's and the ties' | 82 | sign-off frozen |
| Masks that differ (mask list) | M1 to M4, V1 to V3 only | M1, V1, M2, V2, M3, V3, M4 | `make eco2-mask-list` |
| Equivalence | equal to the patched RTL, unequal to 1.1's | both | `make duckweed_opa_grade2_eco2-equiv eco2-unpatched-equiv` |
| Setup at SS, hold at FF, sign-off | met | +32.3, +4.9 ps (+32.3, +4.4) | sign-off slack |
| Hold of the new paths at FF | met | +13.1 ps and more, both modes | sign-off slack |
| Power on the workload run | reported | 180.7 mW (180.7) | sign-off power |
| IR drop, VDD | under 2% | 1.85% (1.85%) | sign-off ir |
| Same LEF as release 1.3 | no difference | no difference | `make eco2-checks` |
| Spares used, left near u_regs | | 38; 13 NAND2, 4 NOR2, 11 inverters, 2 AO22 | spare check |

![The register block of release 1.3.1, used spares and changed nets lit](runs/pictures/duckweed_opa_grade2_eco2_regs.png)

![The grade-2 top's spares](runs/pictures/duckweed_opa_grade2_eco2_spares.png)

### Release 1.4: low-power revision (built, not yet released)

The low-power levels opa_tile_lp and duckweed_opa_lp keep release 1.1's
function, pins, outlines and targets, and bring the engine under 150 mW on
the sustained workload (specification, section "Low-power revision").
They gate the FP32 adders' near-path registers, the tile's y and drain
registers and the load port register, build smaller clock trees, and raise
the threshold of cells with setup slack to spare on the routed layout.
Figures are from the levels' first whole sign-off runs with --record
(runs lp_tile_record and lp_top_record, `runs/lowpower.rst`) against
release 1.1 (run release_323b6d3). Release 1.4 has not been made yet, so
no package holds these levels.

| Target | Limit | opa_tile_lp (1.1) | duckweed_opa_lp (1.1) | Source |
|---|---|---|---|---|
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | sign-off |
| Power, sustained workload (K = 8), tiles at their K = 256 run | at most 150.0 mW | | 148.55 mW (161.06) | sign-off power |
| Power, K = 256 | reported | 8.90 mW (10.16) | 147.72 mW (160.24) | sign-off power |
| Power, K = 8 | reported | 8.97 mW (10.15) | | power-only run |
| Setup at SS, hold at FF | no negative slack | +13.3, +5.8 ps (+13.4, +8.6) | +13.1, +1.9 ps (+42.2, +1.0) | sign-off slack |
| Flat timing, every neighbour path | met at SS and FF | | all 63 groups; whole design +1.0 ps setup, +3.4 ps hold | `make lp-checks` |
| Same outline and pins as release 1.0 | no difference in the LEF | 0 of 815 pins | 0 of 1,888 pins | `make lp-lef-compare` |
| Tile-to-tile pins on matching tracks | every net | | 1,970 of 1,970 | `make lp-checks` |
| Insertion delay, skew | at most 646 ps, 120 ps | | 495 ps, 58 ps (431, 44) at SS | `make lp-checks` |
| Hold-buffer area | under 7% of cell area | 4.75% (5.12%) | 6.96% (6.51%) | `make lp-checks` |
| SLVT share | at most 32% of cells | 4.8% (9.3%) | 1.4% (2.1%) | `make lp-checks` |
| IR drop, VDD | 1% tile, 2% top | 0.46% (0.52%) | 1.60% (1.64%) | sign-off ir |
| Cells, routed | | 17,614 (17,634) | 44,307 (43,040) | sign-off placement |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | 30 of 30, 19 of 20 | sign-off mutants |

![The routed low-power top, run lp_top5](runs/pictures/duckweed_opa_lp_route.png)

The tile came out at 46% of its planned size (specification, section
"Size"). The patched RTL synthesizes to fewer cells than the released RTL
because synthesis maps the feeders' adders differently after any edit
(`runs/eco1.rst`, section "Synthesis of the patched RTL").

## What is closed and what is open

Closed, at commit 65c23d1 (run release_65c23d1): every target of the
tables above at all six levels, the spare check and the mask list
included, with SIGNOFF PASS in the whole and the release runs, every own
check passing and nothing in `signoff/pending`. Release 1.3 was closed
at commit 537208f (run release_537208f).
The three 1105.92 MHz levels were first closed at commit 323b6d3 (run
release_323b6d3). Since then
(commits up to 6759f37): the ECO level's mutant 27 (run bench_250019a), the
ECO stage's stop in both sign-off modes (run eco1_stop_probe) and the cause
of the patched synthesis count (run synth_probe). Excerpts of the sign-off
runs are in `runs/signoff/`.

Open, none of them a miss. Each is described in `runs/README.rst`, section
"Open and weak points", with the record that found it: the top's thin hold
slack in shift mode and its hold cells near the limit, the SRAM left on the
register tree, the power workload chosen once, the mutant survivors
(`tb/README.rst`, section "Mutant survivors"), the ECO stage's timing
against sign-off's, the router's freedom to move untouched wires in an
ECO, and for the 1228.8 MHz grade its thin IR drop (1.85% of 2% in
release 1.3), hold slack and neighbour-lead margin. One trial metal-only
fix, a spare inverter in the tile, passes the frozen check and
equivalence (`make grade2-spare-fix`, `runs/spares.rst`).

The low-power levels of release 1.4 are signed off but not released:
SIGNOFF PASS in their first whole runs with --record (runs lp_tile_record
at commit 5e8bee0 and lp_top_record at commit 840c62c, both again in run
lp_handoff_trial at commit 7151da0), 148.55 mW against the 150.0 mW goal,
every own check passing and nothing in `signoff/pending`. Open: the
release run itself, and the weak points in `runs/README.rst` (thin flat
setup margin after power recovery, hold cells at 6.96% of 7%, no proof of
the ports against release 1.1's RTL).

Release 1.3.1's weak points are in `runs/README.rst`: the spares it
leaves near the register block, and the branch of a tapped net starting
at the net's nearest pin, not its nearest wire.

## Building and testing

The test command, which CI runs, is

    make test

It builds both levels at full size to routed layouts and GDS, runs the
model's tests, the case-file check, the testbench with coverage and mutants
through the sign-off command, the early sign-off of both placed levels, the
floorplan and scan check, the equivalence of both routed netlists with the
RTL, the project's own checks (pin alignment, scan shift, four-state reset,
hold-buffer area, clock tree, flat timing, and at the grade the spare
check) and sign-off's layout and timing checks. It then builds the ECO top of release 1.1 from the released top's
routed database, and runs its equivalence proof, its bench, its layout,
timing and frozen checks and the own checks. Side by side with all of that,
it takes the 1228.8 MHz grade's tile and top through the same steps,
followed by release 1.3.1's level (its ECO stage on the grade's top, its
equivalence proofs against the patched and the unpatched RTL, its layout,
timing and frozen checks, the mask list and the own checks), with that
level's bench, coverage and mutants in a third lane. A fourth lane takes
the low-power levels of release 1.4 through the same steps as the
released levels. It then
compares the grade's LEFs with the released levels' and the released
levels' DEFs and netlists with the sums of run release_323b6d3, and the
grade-2 levels' with those of their spare base (`runs/grade2_base.sha256`,
written by `make grade2-base-sums`), and release 1.3.1's top with
`runs/grade2_eco2.sha256` (written by `make eco2-sums`), and the
low-power levels' LEFs with release 1.0's. An own
check that fails passes only while `signoff/pending` lists its key. Stages
are keyed on the content of their inputs and their thread count, so only
what changed is rebuilt. `THREADS` sets the thread count (6 by default, as
CI uses); another count gives another layout.

`make signoff` builds every level to GDS and its views and runs the whole
sign-off of the tile, the top, the ECO top, the grade's tile and top,
release 1.3.1's top and the two low-power levels, with the own checks.
`make grade2-spare-fix` runs a trial metal-only fix with one spare of the
grade-2 tile and proves it with the frozen check and equivalence.
`make handoff RUN=NAME` then writes the package for chip integration to
`build/handoff/`, one folder a level, each with a manifest of sizes and
SHA-256 sums (integration notes, section "Hand-off package").

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, routing, an ECO stage on the routed layout, the final extraction and
reports, and the GDS merge. The ECO top of release 1.1 is the patch in
`eco/` applied to a copy of the sources, and the ECO stage in
`flow/duckweed_opa_eco1/` on the released top (specification, section
"Release 1.1 ECO"). Release 1.3.1 applies a second patch after it, and its
stage in `flow/duckweed_opa_grade2_eco2/` wires spares of the grade's
routed top in a held-wire routing session (`make eco2-eco`).

The project needs the installed ASAP7 platform of the OpenROAD flow scripts
(`FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD for the pictures, and the sign-off command
`signoff`, which is the project's sign-off and is configured in `signoff/`.
Python 3 with pytest and docutils comes from the Debian packages
`python3-pytest` and `python3-docutils`. Everything that names a tool lives
in `tools/`.

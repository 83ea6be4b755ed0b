# Duckweed-OPA

Duckweed-OPA is the complex floating-point outer-product engine of a DSP core's
matrix extension, built as a hard macro on ASAP7 at 1105.92 MHz. Each update
computes C += rot(op(x) op(y)^T) over a 4 x 4 tile of complex FP32 accumulators
with the three-multiply form, rounding every step to FP32 nearest-even with
subnormals flushed, and the engine sustains one update (16 complex
multiply-accumulates) every two cycles from its operand SRAMs. Eight identical
hardened tiles in 2 rows by 4 columns hold the cells; the top level holds the
ten 256 x 64 SRAMs, the feeders, the sequencer, the AXI4-Lite register block,
the drain and result path, and a 544-bit bus that passes through the block
from north to south.

![Routed top level](runs/pictures/duckweed_opa_route.png)

The picture is the routed top of run closure_48b30c7, with the supply
straps left out: x SRAM pairs and drain SRAMs in the west band, y SRAMs in
the north band, and the eight routed tiles in the south-east corner.

**Status: commit 323b6d3 is signed off as releases 1.0.1 and 1.1.** In a
clean checkout of that commit, run release_323b6d3 rebuilt the tile, the top and
the ECO top of release 1.1 to GDS, and the whole sign-off run of each gave
SIGNOFF PASS, record check included. Every one of the project's own checks
passed at every level, and `signoff/pending` lists nothing. The RTL is
frozen (specification, section "RTL freeze"), with one change since, which
took test_mode out of the tile, and release 1.1 changes it only through
the ECO patch in `eco/`. The tile outline is fixed at 62.208 x 64.800 um
(64% utilization) with 9.984 um channels. Figures that rest on the SRAMs'
typical-only view are estimates. The commits after 323b6d3 change the
documents and the records, and tidy the ECO stage's hold stop, which
rebuilds the ECO layout byte for byte the same.

## Targets and results

Figures are from run release_323b6d3: `make signoff THREADS=6` in a clean checkout
of commit 323b6d3, which is the whole sign-off run of each level and the
project's own checks. The tile and the top are those of releases 1.0 and
1.0.1, whose layouts are the same bit for bit, and the ECO top is release
1.1. Where the ECO top's figure equals the top's, its column says so.
Timing is with extracted parasitics, 5% OCV and the specified uncertainty.

| Target | Limit | Tile | Top | ECO top (1.1) | Source |
|---|---|---|---|---|---|
| Setup, every mode and corner | 904 ps, no negative slack | +13.4 ps | +42.2 ps | +42.2 ps | sign-off slack |
| Hold, every mode and corner | no negative slack | +8.6 ps | +0.8 ps (shift, FF) | +1.0 ps (shift, FF) | sign-off slack |
| Flat timing, every neighbour path | setup and hold met at SS and FF | | all 63 path groups met; worst tile-to-tile or tile-to-top path +171.5 ps setup (SS), +8.3 ps hold (FF) | the same | `make flat`, `make eco1-checks` |
| Tile-to-tile pins on matching tracks | every net | | 1,970 of 1,970 nets, and all 544 passing-bus ports under their pins | the same | `make pin-alignment` |
| Throughput | at most 2.00 cycles per update | | 2.00 at K = 8, K = 256 and over 300 tiles | the same | testbench |
| Insertion delay | at most 646 ps | | 431 ps at SS, 260 ps at FF | the same | `make clock-skew` |
| Skew across the hierarchy | at most 120 ps | | 44 ps at SS, 29 ps at FF | the same | `make clock-skew` |
| Neighbouring tile clock pins | within 20 ps at SS and FF | | 1.3 ps | the same | `make clock-skew` |
| SRAM clock lead | about 40 ps (25 to 55 at SS, at least 10 at FF) | | 30.3 to 46.2 ps at SS, 17.8 to 27.7 ps at FF | the same | `make clock-skew` |
| aclk against clk | same insertion delay (within 20 ps) | | -7.4 ps at SS, -2.8 ps at FF | -7.3 ps at SS, -2.8 ps at FF | `make clock-skew` |
| Port registers | within 30 ps of the mean at every corner | | 13.6 ps | the same | `make clock-skew`, sign-off clocks |
| Hold-buffer area | under 7% of cell area | 5.12% | 6.51% | 6.51% | `make hold-buffers` |
| SLVT share | at most 32% of cells | 9.3% of 17,634 (final netlist) | 2.1% of 43,011 (final netlist) | 2.1% of 43,040 | `make slvt-share` |
| Channels | at most 10 um | 9.984 um | | | floorplan |
| Tile utilization | 64% at RTL freeze | 59.2% placed | | | floorplan check |
| Die area | goals 4,031.1 um2 and 76,124.1 um2 | 4,031.1 um2 | 76,124.0 um2 | 76,124.0 um2 | sign-off goals |
| IR drop | 1% tile, 2% top (3 mW a SRAM) | 0.515% (VDD), 0.245% (VSS) | 1.64% (VDD), 1.54% (VSS), fed at the bump array | the same | sign-off ir |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | 100%, 100% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | 30 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| DRC and LVS | no class beyond a stock block's | pass | pass | pass | sign-off |
| ECO change | no cell moved or removed, cells and nets near the change's need | | | 29 cells added, 69 nets rerouted, 0 moved or removed | sign-off frozen and goals |
| Cells | planned 32,000 a tile, 64,000 top's own | 14,856 (synthesis), 17,634 routed | 30,601 (synthesis) | 29,721 (synthesis of the patched RTL) | synthesis |

Die areas: tile 4,031 um2 (core 3,734 um2), top 76,124 um2
(368.550 x 206.550 um). The top dissipates 161.1 mW on the sustained K = 8
workload (sign-off power check), with each tile at 10.16 mW on the K = 256
workload, the higher of the two runs at each level. The tile came out at
14,856 cells, 46% of its planned size of 32,000; the specification,
section "Size", says why the first estimate was far off. Synthesis of the
patched RTL gave 29,721 cells against 30,601 for the released RTL, which we
did not look into, because that netlist serves only as the reference of the
equivalence and gate-level checks; the ECO top is the released layout with
29 cells added.

## Release 1.0

Release 1.0 is commit 0c1402f, made by run release_0c1402f in a clean
checkout of that commit: `make signoff THREADS=6`, then the sign-off command
with `--release` at both levels, then `make handoff RUN=release_0c1402f`.
Both levels gave SIGNOFF PASS in the plain and in the release runs, every
own check passed, and `signoff/pending` is empty. The release runs found
nothing beyond the plain ones. The layouts are the same, bit for bit in
their DEFs and netlists, as those of run closure_48b30c7, so every figure
above holds for the release.

The package (`build/handoff/`, not committed) holds, for each level, the
GDS (the top's with the tiles merged), LEF, Liberty at SS, TT and FF, the
final netlist and its SPEF, the SDC of both modes, the whole sign-off
report and the own checks' reports, and in the top's folder the reference
model and its case files, with a manifest of sizes and SHA-256 sums (14
files for the tile, 48 for the top). The integration notes list it.

Closed: every target of the table above, the design review's findings
DR-1 to DR-14 and SR-1 to SR-3, the hand-off package and the integration
notes. Open or weak, as listed under "What is closed and what is open": the
top's hold slack of +0.8 ps in shift mode, its hold cells at 6.51% of 7%,
the far SRAM left on the clock tree, power measured on the K = 8 workload,
and every figure that rests on the SRAMs' typical-only view.

## Release 1.0.1

Release 1.0.1 is the tile and the top of commit 323b6d3, run
release_323b6d3 (see "Release 1.1" for the sequence). Their layouts are
the same as those of release 1.0. It changed:

- The bench. The reset tests now sweep rst_n over every clk cycle of a
  command with DRAIN, at the minimum length, longer and under
  back-pressure, check that no result beat comes out after a reset until a
  CMD_GO is taken, and check every ready and valid output in the first
  cycle after each reset. random_ops has operands with the Booth triple
  111 in each digit. The seven mutant survivors of release 1.0 (tile 1,
  14, 91, 95, 96 and 98, top 92) still survive: none of them can change a
  port under the interface document's rules, and `tb/README.rst`, section
  "Mutant survivors", gives the reason for each. Mutants stay at 28 of 30
  and 16 of 20 for the tile and 30 of 30 and 19 of 20 for the top.
- The timing views. Their minimum_period on each clock pin is now the
  least period of the level's own register paths at that corner (884.5 ps
  for the tile at SS), where release 1.0 gave the clock period itself
  (903.996 ps). The integration notes, section "Clocks", give the figures.
- Power. The tile's sign-off measures the K = 256 workload (10.16 mW) and
  the top's K = 8 (161.1 mW), the higher run at each level.
- The hand-off package carries the console summary of the run that built
  it (reports/signoff/summary.txt) in place of a committed excerpt.

## Release 1.1

Release 1.1 is the ECO top of commit 323b6d3. It adds the result interrupt
(CTRL.RESULT_IE, IRQ_STATUS.RESULT) and ID version 2 as a functional ECO on
the routed top of release 1.0, with the tiles, SRAMs, floorplan, clock tree
and every untouched net as they were. The released RTL, constraints and
scripts are unchanged, so make still builds release 1.0; the change is the
patch in `eco/` and the ECO stage `flow/duckweed_opa_eco1/`
(specification, section "Release 1.1 ECO"). The stage added 29 cells, one
of them the scan flop of RESULT_IE on the aclk chain, moved and removed
none, and routed 69 nets again, exactly those whose pins changed. Setup stays at +42.2 ps at SS, +192.3 ps at TT and
+258.5 ps at FF; hold stays at +11.6, +7.5 and +4.9 ps in the functional
mode and goes from +0.8 to +1.0 ps in shift mode at FF. The hold-buffer
area is 6.51% before and after (378.45 and 378.53 um2, one HB2 delay cell
added on the clk reset into IRQ_STATUS.RESULT, which a first sign-off run
showed missing hold by 2 ps in shift mode). The ECO netlist is proved
equal to the patched RTL. The run record is `runs/eco1.rst`.

Run release_323b6d3, in a clean checkout of commit 323b6d3: `make signoff
THREADS=6` (the tile, the top and the ECO top, each to GDS, the whole
sign-off run of each and every own check), then `signoff run --release`
on all three, then `make handoff RUN=release_323b6d3`, which writes the
three folders of the package (the 1.1 folder holds the ECO top's GDS,
LEF, Liberty, netlist, SPEF and SDC with the tile's views of release 1.0).
Its figures are in `runs/release_323b6d3.rst`.

## Testbench

The self-checking testbench (`tb/opa_tb.sv`) is written from the
specification and the interface document, and checks every result against
its own reference, which is cross-checked with the Python model's case
files. Its runs are listed in `designs/duckweed_opa.json`; misses are listed
in `tb/pending` and `signoff/pending`. Release 1.1's bench is the same
bench with the ECO patch applied; it adds the result interrupt's checks to
random_ops and backpressure.

## What is closed and what is open

Closed: the specification and interface document, the reference model and
its tests, the full RTL of both levels (frozen), the testbench (all 11 runs
pass), coverage and mutants at both levels, constraints for both modes at
both levels, synthesis, scan insertion and stitching, floorplan, power grid,
placement, clock trees, routing, the ECO stage that trims the top's SRAM
clock leads and aclk on the routed layout, extraction, GDS and hand-off
views at full size (`make handoff`), the equivalence of both routed netlists
with the RTL, the scan shift and four-state reset simulations, flat timing,
pin alignment, the hold-buffer area, the clock-tree check, IR drop at the
chip's bump array, and the whole sign-off runs of both levels. For release
1.1: the ECO patch, the ECO stage on the released layout, its equivalence
with the patched RTL, its whole sign-off run with the frozen table and
goals, and every own check on the ECO layout.

Known weaknesses, none of them a miss:

- The top's hold slack is +0.8 ps, in shift mode at FF, from aresetn to
  u_regs.b_error_q, a path that exists only while test_mode bypasses the
  reset synchronizer. In the functional mode it is +4.9 ps at FF. Flat
  timing reads +3.8 ps of hold over the whole design at FF.
- The top's hold cells take 6.51% of its cell area against the 7% limit.
- One SRAM, u_ybuf_3, has no tree net early enough for its clock lead, so
  it stays on the register tree and the tree builder clocks it early. That
  made the top's tree later, from 357 to 382 ps of mean insertion at SS in
  the flow's routed report (the run record "Closure after test_mode left
  the tile").
- Each level's power workload was chosen from power-only runs of release
  1.0's layouts (K = 256 for the tile, K = 8 for the top). No check
  compares the two runs on every build; run release_323b6d3 repeated the
  comparison (tile 10.16 against 10.15 mW, top 161.1 against 160.3 mW).
- The seven mutant survivors of the tile's and the top's draws remain;
  none can change a port under the interface document's rules. The ECO
  level's draw leaves mutant 27 (opa_fp32_add) and 92, and one mutant of
  the new logic (IRQ_STATUS.RESULT without its clk reset term) would
  survive if drawn, since the document allows irq to fall one aclk cycle
  later.
- The ECO stage times the functional mode only. Shift-mode hold on the
  ECO's paths is judged by sign-off's slack check (in CI and make signoff),
  which found a 2 ps miss that a delay cell mends.
- The router may move wires of nets that the ECO does not touch. The
  first ECO layout (28 cells) had one such net, whose jog moved by a
  track; the final one has none, but nothing stops the router from doing
  it again.
- A sign-off run of the top with `--only` counts the tiles at 0 W unless the
  tile's whole run is in the build folder, which `make signoff` ensures by
  running the tile first.

## Building and testing

The test command, which CI runs, is

    make test

It runs the flow at full size to routed layouts and GDS at both levels,
with the tile's routed views in between, then the model's tests, the check
of the generated case files, the testbench, coverage and mutants at both
levels through the sign-off command, the early sign-off of both placed
levels, the floorplan and scan check, the equivalence of both routed
netlists with the RTL, the project's own checks (pin alignment, scan shift,
four-state reset, hold-buffer area, clock tree, flat timing) and sign-off's
layout and timing checks on both routed levels. It then takes the ECO
top of release 1.1 through its ECO stage, its equivalence proof, the
patched bench with coverage and mutants, sign-off's layout, timing and
frozen checks, and the own checks. An own check that fails
passes the build only while `signoff/pending` lists its key. Stages are
keyed on the content of their inputs and their thread count, so only what
changed is rebuilt. `THREADS` sets the thread count (6 by default, which CI
uses); another count gives another layout.

The flow's stages are synthesis, floorplan, power grid, placement, clock
tree, routing, an ECO stage on the routed layout (6_eco, which trims the
top's SRAM clock leads and aclk offset on extracted parasitics), the final
extraction and reports, and the GDS merge. `make signoff` rebuilds both
levels to GDS and their hand-off views, checks that the bump sites in
`signoff/duckweed_opa.sources.toml` match the routed top (`make
bump-sites` writes them again), runs the whole sign-off of the tile and
then of the top, and then the own checks and the floorplan check. It then
builds release 1.1 (`make eco1-layout eco1-views`: the patched copy of the
sources, its synthesis, the ECO stage on the released top's 6_eco
database, extraction, GDS and views, all under
`build/duckweed_opa_eco1/`), runs its whole sign-off
(`signoff/duckweed_opa_eco1.toml`) and its own checks (`make
eco1-checks`).

A release is `make signoff` followed by `make handoff RUN=NAME`, where the
name is the run's, such as release_ and the short commit. It writes the
package for chip integration to `build/handoff/`, one folder a level
(opa_tile, duckweed_opa and duckweed_opa_eco1): GDS, LEF, Liberty at SS, TT and FF, the
final netlist with its SPEF at each extraction corner, the SDC of both
modes, the report of the whole sign-off run and the own checks' reports,
and in the top's folder the reference model with its case files. Each
folder's `MANIFEST.txt` gives the size and SHA-256 of every file, the commit
and the run name. `make handoff` builds whatever is missing, and repeats a
level's whole sign-off run only where something that the run reads has
changed. The integration notes, section "Hand-off package", list the
contents.

The project needs the installed ASAP7 platform of the OpenROAD flow scripts
(`FLOW_HOME`), the synthesis, layout, simulation and equivalence tools named
in `tools/README.rst`, OpenROAD for the pictures, and the sign-off command
`signoff`, which is the project's sign-off and is configured in `signoff/`.
Python 3 with pytest and docutils comes from the Debian packages
`python3-pytest` and `python3-docutils`. Everything that names a tool lives
in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench, unit benches, simulation models of the SRAM and clock gate |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tests/` | model tests, flow-check tests, generated cases |
| `constraints/` | SDC by level and mode |
| `flow/` | stage scripts, shared and by level (`duckweed_opa_eco1/` holds the ECO stage of release 1.1), and the make rules |
| `eco/` | the patch of release 1.1 (RTL, testbench, reset check's bench) |
| `tools/` | tool commands, synthesis script, equivalence job |
| `scripts/` | own checks (floorplan and scan, pin alignment) and helpers |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records, layout pictures |

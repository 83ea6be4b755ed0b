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

The picture is the routed top of run final_79ba8e9, with the supply straps
left out: x SRAM pairs and drain SRAMs in the west band, y SRAMs in the north
band, and the eight routed tiles in the south-east corner.

**Status: signed off.** `make signoff` from a clean checkout of commit
e910861 (run release_e910861) rebuilt both levels to GDS and gave SIGNOFF
PASS in the whole sign-off run of each level, and every one of the
project's own checks passed, so `signoff/pending` lists nothing. The RTL is
frozen (specification, section "RTL freeze"), with the tile outline fixed
at 62.208 x 64.800 um (64% utilization) and 9.984 um channels. Figures that
rest on the SRAMs' typical-only view are estimates.

## Targets and results

Figures are from run final_79ba8e9: `make layout` at commit 79ba8e9, the
whole sign-off run of each level (the tile's at commit 13c6072, whose tile
layout is the same), and the project's own checks. Run release_e910861
rebuilt the same layouts, bit for bit in their DEF, from a clean checkout.
Timing is with extracted parasitics, 5% OCV and the specified uncertainty.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup, every mode and corner | 904 ps, no negative slack | +8.8 ps | +26.7 ps | sign-off slack |
| Hold, every mode and corner | no negative slack | +7.6 ps | +7.1 ps | sign-off slack |
| Flat timing, every neighbour path | setup and hold met at SS and FF | all 63 path groups met; worst tile-to-tile or tile-to-top path +182.7 ps setup (SS), +36.8 ps hold (FF) | | `make flat` |
| Tile-to-tile pins on matching tracks | every net | 1,970 of 1,970 nets, and all 544 passing-bus ports under their pins | | `make pin-alignment` |
| Throughput | at most 2.00 cycles per update | 2.00 at K = 8, K = 256 and over 300 tiles | | testbench |
| Insertion delay | at most 646 ps | | 412 ps at SS, 256 ps at FF | `make clock-skew` |
| Skew across the hierarchy | at most 120 ps | | 44 ps at SS, 36 ps at FF | `make clock-skew` |
| Neighbouring tile clock pins | within 20 ps at SS and FF | | 1.3 ps | `make clock-skew` |
| SRAM clock lead | about 40 ps (25 to 55 at SS, at least 10 at FF) | | 29.1 to 48.3 ps at SS, 17.8 to 36.9 ps at FF | `make clock-skew` |
| aclk against clk | same insertion delay (within 20 ps) | | -11.6 ps at SS, -4.0 ps at FF | `make clock-skew` |
| Port registers | within 30 ps of the mean at every corner | | 16.8 ps | `make clock-skew`, sign-off clocks |
| Hold-buffer area | under 7% of cell area | 4.4% | 6.6% | `make hold-buffers` |
| SLVT share | at most 32% of cells | 11.3% (placed) | 3.4% (placed) | `make flow-check` |
| Channels | at most 10 um | 9.984 um | | floorplan |
| Tile utilization | 64% at RTL freeze | 58.7% placed, 63.3% routed | | floorplan check, final report |
| IR drop | 1% tile, 2% top (3 mW a SRAM) | 0.44% | 1.66% (VDD), 1.43% (VSS), fed at the bump array | sign-off ir |
| Coverage | 90% of lines and branches | 100%, 100% | 100%, 100% | sign-off coverage |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off |
| Cells | about 37,000 a tile, 32,000 top's own | 14,683 (synthesis), 17,179 routed | 30,426 (synthesis) | synthesis |

Die areas: tile 4,031 um2 (core 3,734 um2), top 76,124 um2
(368.550 x 206.550 um). The top dissipates 162.0 mW on the sustained
workload (sign-off power check), with each tile at 10.26 mW. The tile came
out at 44% of its cell estimate; the specification, section "Size", says
why.

## Testbench

The self-checking testbench (`tb/opa_tb.sv`) is written from the
specification and the interface document, and checks every result against
its own reference, which is cross-checked with the Python model's case
files. Its runs are listed in `designs/duckweed_opa.json`; misses are listed
in `tb/pending` and `signoff/pending`.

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
chip's bump array, and the whole sign-off runs of both levels.

Known weaknesses, none of them a miss: the top's hold cells take 6.6% of its
cell area against the 7% limit, and a sign-off run of the top with `--only`
counts the tiles at 0 W unless the tile's whole run is in the build folder,
which `make signoff` ensures by running the tile first.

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
layout and timing checks on both routed levels. An own check that fails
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
then of the top, and then the own checks and the floorplan check.

A release is `make signoff` followed by `make handoff RUN=NAME`, with a
name such as release_ and the short commit. It writes the package for chip integration to
`build/handoff/`, one folder a level: GDS, LEF, Liberty at SS, TT and FF, the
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
| `flow/` | stage scripts, shared and by level, and the make rules |
| `tools/` | tool commands, synthesis script, equivalence job |
| `scripts/` | own checks (floorplan and scan, pin alignment) and helpers |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions for the sign-off command |
| `runs/` | run table, run records, layout pictures |

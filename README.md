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

The picture is the routed top of run route_dcbb649, with the supply straps
left out: x SRAM pairs and drain SRAMs in the west band, y SRAMs in the north
band, and the eight routed tiles in the south-east corner.

**Status: not signed off.** Both levels give SIGNOFF PASS in their whole
sign-off runs on the routed layouts of commit dcbb649 (excerpts in
`runs/signoff/`), and the project's own checks pass except the clock-tree
check at the top, where three of the ten SRAM clocks miss their lead. That
miss stands in `signoff/pending`, so the design is not signed off until it
is mended.

## Targets and results

Figures are from run route_dcbb649, which is `make layout` at commit
dcbb649 followed by the whole sign-off run of each level and the project's
own checks. Timing is with extracted parasitics, 5% OCV and the specified
uncertainty; figures that rest on the SRAMs' typical-only view are
estimates.

| Target | Limit | Tile | Top | Source |
|---|---|---|---|---|
| Setup, every mode and corner | 904 ps, no negative slack | +2.2 ps | +39.4 ps | sign-off slack |
| Hold, every mode and corner | no negative slack | +7.3 ps | +0.9 ps | sign-off slack |
| Flat timing, every neighbour path | setup and hold met at SS and FF | all 63 path groups met (worst hold +1.8 ps at FF) | | `make flat` |
| Tile-to-tile pins on matching tracks | every net | 1,970 of 1,970 nets, and all 544 passing-bus ports under their pins | | `make pin-alignment` |
| Throughput | at most 2.00 cycles per update | 2.00 at K = 8, K = 256 and over 300 tiles | | testbench |
| Insertion delay | at most 646 ps | | 404 ps at SS, 250 ps at FF | `make clock-skew` |
| Skew across the hierarchy | at most 120 ps | | 51 ps at SS, 37 ps at FF | `make clock-skew` |
| Neighbouring tile clock pins | within 20 ps at SS and FF | | 1.5 ps | `make clock-skew` |
| SRAM clock lead | about 40 ps (25 to 55 at SS) | | 29 to 42 ps at seven SRAMs; 16.1, 18.9 and -22.3 ps at three (open) | `make clock-skew` |
| Port registers | within 30 ps of the mean at every corner | | 13.5 ps | `make clock-skew`, sign-off clocks |
| Hold-buffer area | under 7% of cell area | 4.9% | 5.4% | `make hold-buffers` |
| SLVT share | at most 32% of cells | 10.6% (placed) | 4.6% (placed) | `make flow-check` |
| Channels | at most 10 um | 9.984 um | | floorplan |
| Tile utilization | 64% at RTL freeze | 60.1% routed (outline not frozen) | | final report |
| IR drop | 1% tile, 2% top | passes | passes, grid fed over every M9 strap | sign-off ir |
| DRC and LVS | no class beyond a stock block's | pass | pass | sign-off |
| Cells | about 37,000 a tile, 32,000 top's own | 14,683 (synthesis), 17,278 routed | 30,433 (synthesis) | synthesis |

The tile came out at 44% of its cell estimate; the specification, section
"Size", says why.

## Testbench

The self-checking testbench (`tb/opa_tb.sv`) is written from the
specification and the interface document, and checks every result against
its own reference, which is cross-checked with the Python model's case
files. Its runs are listed in `designs/duckweed_opa.json`; misses are listed
in `tb/pending` and `signoff/pending`.

## What is closed and what is open

Closed: the specification and interface document, the reference model and
its tests, the full RTL of both levels, the testbench (all 11 runs pass),
coverage and mutants at both levels, constraints for both modes at both
levels, synthesis, scan insertion and stitching, floorplan, power grid,
placement, clock trees, routing, extraction, GDS and hand-off views at full
size (`make handoff`), the equivalence of both routed netlists with the
RTL, the scan shift and four-state reset simulations, flat timing, pin
alignment, the hold-buffer area, and the whole sign-off runs of both levels.

Open: the SRAM clock lead at three of the ten SRAMs (listed in
`signoff/pending`), an IR-drop analysis fed at modelled bump sites instead
of over every M9 strap, and RTL freeze with the outline fixed. The top
dissipates 162.5 mW on the sustained workload (sign-off power check), with
each tile at 10.3 mW.

## Building and testing

The test command, which CI runs, is

    make test

It runs the flow at full size to routed layouts and GDS at both levels,
with the tile's routed views in between, then the model's tests, the check
of the generated case files, the testbench and mutants at both levels
through the sign-off command, the early sign-off of both placed levels,
the floorplan and scan check, the equivalence of both routed netlists with
the RTL, the project's own checks (scan shift, four-state reset, hold-buffer
area, clock tree, flat timing) and sign-off's layout and timing checks on
both routed levels. An own check that fails passes the build only while
`signoff/pending` lists its key. Stages are keyed on the content of their
inputs, so only what changed is rebuilt. `THREADS` sets the thread count
(6 by default).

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

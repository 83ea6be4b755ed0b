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

![Placed top level](runs/pictures/duckweed_opa_place.png)

The picture is the placed top of run place_94c597e, with the supply straps
left out: x SRAM pairs and drain SRAMs in the west band, y SRAMs in the north
band, and the eight placed tiles in the south-east corner.

**Status: not signed off.** Both levels are synthesized, scan-swapped,
floorplanned, powered and placed at full size. Clock trees, routing, GDS and
the full sign-off runs have not been done yet.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock | 904 ps (1105.92 MHz) | tile WNS +9.1 ps, top WNS +46.6 ps, placed, ideal clocks, SS | place_94c597e, 94c597e |
| Placed WNS for this stage | no worse than -45 ps at each level | met at both levels | place_94c597e, 94c597e |
| Throughput | at most 2.00 cycles per update | see "Testbench" below | bench |
| Tile utilization | 64% at RTL freeze | 55.4% placed (outline not frozen) | place_94c597e, 94c597e |
| Channels | at most 10 um | 9.984 um both ways | place_94c597e, 94c597e |
| Tile-to-tile pins on matching tracks | every net | 1,970 of 1,970 nets | place_94c597e, 94c597e |
| SLVT share | at most 32% of cells | tile 10.6%, top 4.6% | place_94c597e, 94c597e |
| Cells | about 37,000 a tile, 32,000 top's own | 14,683 a tile, 29,687 top's own (synthesis) | place_94c597e, 94c597e |
| Insertion delay, skew, hold buffers, IR drop, flat timing | see the specification | not measured: no clock tree or routing yet | |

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
its tests, the full RTL of both levels, the testbench, constraints for both
modes at both levels, synthesis, scan flop swap and stitching, floorplan,
power grid and placement at full size, the tile's abstract views, the
equivalence of both placed netlists with the RTL, and the early sign-off of
both levels' constraints and taps (SIGNOFF PARTIAL, no failure).

Open: clock trees, hold repair, routing, GDS and hand-off views, the full
sign-off run at both levels, flat timing across the hierarchy, the scan
shift and four-state reset simulations, IR drop, coverage and RTL freeze.

## Building and testing

The test command, which CI runs, is

    make test

It runs the model's tests, the check of the generated case files, the
testbench at both levels through the sign-off command, the flow at full size
to placement at both levels with the tile's views, the early sign-off of
both placed levels, the floorplan and scan check, and the equivalence of
both placed netlists with the RTL. Stages are keyed on the content of their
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

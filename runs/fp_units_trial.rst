FP units: trial synthesis and placement
=======================================

The FP adder and multiplier were synthesized and placed on their own at the
slow corner before the tile, to show that each half of each unit fits one
clock cycle and that the accumulate loop closes in two. The design review asks
for this run under DR-8.

Units
-----

opa_fp32_add has a near and a far path. The near path takes effective
subtractions with exponents at most one apart. It subtracts in a compound
adder and counts the leading zeros by anticipation in the first half, and
shifts in the second half. Every result it is chosen for is exact, so it never
rounds. The far path aligns and jams the lost bits into a sticky bit in the
first half. In the second half it adds with the rounding folded into a
compound adder (sum and sum + 1) for all three normalizations. opa_fp32_mul
forms the 24 x 24 significand product as radix-4 Booth rows reduced to carry
save form in five levels, and registers the two rows. Its second half sums
them twice, each time with the rounding half unit of one normalization, and
picks one by the leading bit. Ties in both units clear the last bit after a
half-up round, and the multiplier knows them in advance from the trailing
zeros of its inputs. opa_fp16_widen is combinational.

.. list-table::
   :header-rows: 1

   * - Unit
     - Stage flops
     - Latency, caller's output register included
   * - opa_fp32_add
     - 98
     - 2 cycles
   * - opa_fp32_mul
     - 103
     - 2 cycles
   * - opa_fp16_widen
     - none
     - combinational

Verification
------------

Each unit has its own testbench (tb/unit/opa_fp_add_tb.sv, opa_fp_mul_tb.sv,
opa_fp_widen_tb.sv). It reads a case file with $readmemh, by default the
model's file in tests/cases/ and any other through +cases=, feeds one vector a
cycle, and holds the stage with enable low every 16th cycle to check that the
output does not move. Every vector passed in Verilator and in the four-state
simulator.

.. list-table::
   :header-rows: 1

   * - Vector set
     - Add
     - Multiply
     - Widen
   * - model case files in tests/cases/
     - 4,802
     - 4,036
     - 4,000
   * - directed and biased random, seed 1
     - 121,477
     - 122,345
     - 65,536 (every FP16 value)
   * - biased random, seeds 2 to 4
     - 3 x 301,477
     - 3 x 302,345
     -

The larger sets came from a second integer-exact reference written apart from
the project model. The two references agree on all 309,358 vectors of seed 1.
The random operands are biased toward equal and adjacent exponents, exponent
sums near both ends of the range, and significands with few set bits, all
ones or forced trailing zeros. Seed 1 contains, among others:

.. list-table::
   :header-rows: 1

   * - Case
     - Add
     - Multiply
   * - subnormal input
     - 5,053
     - 3,443
   * - NaN result
     - 4,952
     - from 3,734 NaN operands and 34 of 0 x inf
   * - near path range (exponents 0 or 1 apart, effective subtraction)
     - 23,029
     -
   * - massive cancellation
     - 5,666
     -
   * - exact cancellation
     - 297
     -
   * - far path with sticky bits (shift of 4 to 26)
     - 27,423
     -
   * - exact tie
     - 12,756
     - 8,591
   * - result flushed to zero
     - 829
     - 21,829
   * - product rounded up to 2^-126
     -
     - 200
   * - significand rounded up into the next binade
     -
     - 1,000
   * - overflow to infinity
     - 311
     - 13,231

An adder result below 2^-126 is always exact, because both inputs are
multiples of 2^-149, so the adder has no case that rounds up to 2^-126.

Timing setup
------------

Each unit sat between registers in a small wrapper, so every path was
register to register. A fourth wrapper rebuilt the accumulate loop of a tile
half: eight 32-bit accumulators with load enables, the one-hot AND-OR read
port with the -0 clear, a second read port for the drain, the 2:1 swap of the
post-add registers and the negation through subtract, then the adder, whose
second half writes the eight accumulators. The constraints were a 904 ps clock
on clk with 27 ps of setup uncertainty and derates of 0.95 early and 1.05
late, on the ASAP7 SS libraries (0.63 V, 100 C). Synthesis used the balanced
goal at its higher effort, the kit's usual dont-use list, and flops kept in
their own polarity. Placement was a square floorplan at 60% utilization, pins
on M4 and M5, global placement at a target density of 0.65, detailed placement
and estimate_parasitics -placement with the platform's layer RC. The synthesis
slack below is static timing of the netlist without wires, the placed slack is
after the parasitic estimate, and both are against the constraint above.
Every stage flop of the RTL survives synthesis in both units. Two redundant
stage bits were dropped by the synthesizer at first, a copy of
effective_subtract in the far operand and low bits of the Booth carry row that
are always zero, and they are no longer registered.

Results
-------

The final netlists were synthesized against the clock with 100 ps of extra
setup uncertainty, for the reason given below, and timed against the real
constraint. Cells and area exclude the wrapper's own registers, except for the
loop, where they cover everything (adder, accumulators, ports and swap).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - WNS synthesis (ps)
     - WNS placed (ps)
     - First half placed (ps)
     - Second half placed (ps)
   * - opa_fp32_add
     - 1,615
     - 183.0
     - +166.5
     - +85.9
     - +85.9
     - +99.6
   * - opa_fp32_mul
     - 1,832
     - 245.3
     - +173.6
     - +62.5
     - +62.5
     - +83.7
   * - accumulate loop
     - 2,985
     - 399.2
     - +163.1
     - +70.3
     - +70.3
     - +87.5
   * - opa_fp16_widen
     - 110
     - 9.3
     - +492.5
     - +463.5
     -
     -

Every cell is LVT, so the SLVT share is 0%. The worst placed loop path runs
from the read select through the accumulator read port into the near path's
anticipation and subtraction:

::

   Startpoint: read_select_q[1]$_DFF_P_
   Endpoint: u_acc.near_mag_q[6]$_DFFE_PP_
                                790.7   data arrival time
                                 70.3   slack (MET)

First synthesis against the plain clock
---------------------------------------

The first netlists were synthesized against the real constraint. They met it
without wires and missed it once placed, with the first halves worst:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - WNS synthesis (ps)
     - WNS placed (ps)
     - After repair_design and repair_timing (ps)
   * - opa_fp32_add
     - 1,597
     - +80.9
     - -3.6
     - +76.8
   * - opa_fp32_mul
     - 1,838
     - +64.7
     - -33.1
     - +106.7
   * - accumulate loop
     - 2,968
     - +73.1
     - -39.7
     - +59.5

The synthesizer gives back spare time for area until the clock is just met by
its own layout estimate, and placed wires then cost 85 to 115 ps. Synthesizing
against 127 ps of setup uncertainty (the 27 ps plus 100 ps of margin) costs
about 1% of area and leaves the placed slack shown above. Timing repair
after placement also recovered every unit, with no area growth, so the flow can
use either.

Multiplier tree
---------------

A plain array of 24 AND rows in a seven-level carry-save tree was tried first.
The radix-4 Booth rows reduce the tree to five levels and won on every count,
so the array was dropped. Both runs used the 100 ps synthesis margin.

.. list-table::
   :header-rows: 1

   * - Tree
     - Wrapper cells
     - Wrapper area (um2)
     - WNS synthesis (ps)
     - WNS placed (ps)
   * - plain array, 7 levels
     - 2,208
     - 291.4
     - +154.9
     - +28.0
   * - radix-4 Booth, 5 levels
     - 1,929
     - 273.6
     - +173.6
     - +62.5

The plain array's placed path was seven full adders deep, at 85 to 95 ps
each.

SLVT
----

LVT alone meets with margin. A loop run that allowed SLVT as well used it for
14.9% of its cells and gained only 3 ps (+73.4 ps placed against +70.3), so
the FP units need no SLVT.

Not checked
-----------

- Scan flops were not substituted, so the extra setup time of the scan
  flops is not in these figures.
- Clocks were ideal. The insertion delay of the accumulators' clock gates in
  the tile, and skew in general, are not included, and the wrapper loads the
  accumulators through enable muxes instead.
- There was no routing, extraction or hold analysis, and no fast corner.
- The netlists were not simulated at gate level and were not compared with
  the RTL by the equivalence checker. Only the synthesizer's own step check
  covers them.
- The widening unit was timed alone, not behind an SRAM read.

These units contain no SRAM, so no figure here rests on the typical-only SRAM
model and none needs the estimate flag.

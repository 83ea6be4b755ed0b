Duckweed-OPA integration notes
==============================

Duckweed-OPA is a rectangular ASAP7 hard macro of 368.550 x 206.550 um,
fixed at RTL freeze, that holds one complex FP32 outer-product engine. It uses metal up to M7 for signals and M8 and M9 for its power mesh.
Its behaviour at the ports and registers is given in the Duckweed-OPA
interface document, and its design in the Duckweed-OPA specification. These
notes cover what the chip has to provide around it.

Ports and edges
---------------

Every port except the passing bus is on the west edge. The passing bus
enters on the north edge and leaves on the south edge, with column c's pins
(pb_*_data[128c + 127:128c] and pb_*_ctrl[8c + 7:8c]) over and under tile
column c.

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 52

   * - Group
     - Edge
     - Clock
     - External delay assumed, input and output
   * - clk, aclk, rst_n, aresetn
     - W
     -
     -
   * - ld_*, res_*
     - W
     - clk
     - 407 ps
   * - s_axi_*, irq
     - W
     - aclk
     - 904 ps
   * - pb_in_*
     - N
     - clk
     - 362 ps
   * - pb_out_*
     - S
     - clk
     - 362 ps
   * - scan_en, test_mode, scan_in[15:0], scan_out[15:0]
     - W
     -
     - 40% of the 10 ns shift period

The minimum external delay is 0 on every port. Inputs are assumed to be
driven by a BUFx4_ASAP7_75t_R and outputs to see 5 fF. Every output comes
from a register, and the handshake outputs pass one AND gate with the reset
after it.

Clocks
------

clk runs at 1105.92 MHz (904 ps) and aclk at 552.96 MHz (1808 ps). aclk must
be clk's source divided by two, with its rising edges on every second rising
edge of clk, because the block times the paths between the two domains as
synchronous paths of 904 ps and has no synchronizers between them.

The chip must deliver clk and aclk to the block's ports within 30 ps of each
other at every corner. The block's constraints add these 30 ps to the setup
and hold uncertainty of the crossing, so a larger difference is not covered
by its sign-off.

Inside the block, every clk and aclk register has at most 646 ps of
insertion delay from its port at SS. In shift mode both clocks run at
100 MHz.

Resets
------

rst_n resets the clk domain and aresetn the aclk domain, both active low.
They may change at any time. Each is synchronized inside the block by two
flops of its own clock, for assertion as well as release, and takes effect
at the second (rarely the third) rising edge of that clock.

* Both clocks must run while either reset is asserted.
* rst_n must be held for at least 16 clk cycles and aresetn for at least
  8 aclk cycles.
* Both must be asserted after power-up. Afterwards either can be asserted
  alone, and the two can be asserted and released in any order.
* aresetn drops any AXI transfer in progress. The AXI master should be reset
  with it, or treat it as the end of every outstanding transfer.
* The operand buffers keep their contents through both resets, and the
  passing bus is not reset at all.

Passing bus
-----------

The 512 data bits and 32 control bits leave the south edge exactly three clk
cycles after they enter the north edge, in every cycle, whatever the block
is doing. The bus is not reset and not clock-gated, and the block neither
reads nor changes it.

Power
-----

The block has one supply, VDD and VSS, and is fed from flip-chip bumps
that the chip places over it. The bumps land on the block's M9 mesh, whose
straps run north to south, 2.0 um wide, with each net's straps 7.2 um
apart. Counted from the die's west edge, the first VSS strap is centred at
6.16 um and the first VDD strap at 9.76 um.

The chip must provide this bump array over the block:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Requirement
   * - Arrangement
     - VDD and VSS alternate along every row and column (a checkerboard),
       with a VDD bump at the south-west corner of the array
   * - Pitch
     - 50 um between neighbouring bumps in x and in y
   * - Pad
     - 25 x 25 um, joined over its whole area to every M9 strap of its own
       net that lies fully under it
   * - Extent
     - as many columns and rows as fit with the whole pad on the die,
       centred on the die

For the die of 368.550 x 206.550 um this gives 7 columns and 4 rows, 14
bumps a rail, with the south-west bump centred at (34.275, 28.275) um.

A die this small would get only one or two bumps a rail from a C4 array at
150 um or more, and the block's top metal is too thin to spread that, so
we assume a fine-pitch array of copper pillars at 50 um, with pads of half
the pitch as is usual for such arrays. A pad has to be at least one strap
pitch plus one strap width wide (7.2 + 2.0 = 9.2 um) to cover a whole
strap of its own net wherever the array falls on the block, and a 25 um
pad covers three or four. At the workload's 162 mW and 0.7 V each rail
carries about 231 mA, or 16.5 mA a bump.

Sign-off feeds the top's grid at these pads, holding each covered strap at
the supply over the length of the pad. The static IR-drop limit of 3% a
rail counts from the pads to the cells. It is split 2% for the block's top
level and 1% inside each tile, with each SRAM taken at 3 mW and the tiles
loaded with the power measured under the sustained workload. The chip's
own drop above the pads is not part of this budget.

Test
----

With test_mode = 1 and scan_en = 1, sixteen scan chains shift at 100 MHz on
both clocks. Chains 0 to 7 run through the tile rows, 8 to 14 hold the top's
clk flops and 15 its aclk flops. A row chain passes the four tiles of its
row, with a lockup latch at each tile's exit, and ends in one flop of the
top beside the last tile, so its length is the tiles' flops plus one. The
scan flops have an inverting output, so a chain inverts its data once per
flop: a chain of odd length delivers the complement of what was shifted
in. The chain lengths are in the flow's scan report of each level. In
functional use scan_en and test_mode must be held at 0.

Views handed over
-----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - the top and the tile
   * - LEF
     - the top's abstract and the tile's abstract
   * - Liberty
     - the top's timing model. Its figures rest on the SRAMs' typical-only
       view and are estimates
   * - Verilog netlists
     - the top and the tile, after layout
   * - SPEF
     - extracted parasitics of the top and the tile
   * - SDC
     - constraints of both levels, for func and shift mode
   * - Reference model
     - the bit-exact Python model of the arithmetic
   * - Sign-off reports
     - the reports of both levels

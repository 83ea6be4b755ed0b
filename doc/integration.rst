Duckweed-OPA integration notes
==============================

Duckweed-OPA is an ASAP7 hard macro of 368.550 x 206.550 um that holds the
complex FP32 outer-product engine of a DSP core's matrix extension and runs
at 1105.92 MHz, or at 1228.8 MHz in its second speed grade (section "1228.8
MHz grade"). Eight hardened tiles (opa_tile) stand in two rows of four in
its south-east corner. The top level's own logic and its ten 256 x 64 SRAMs
fill a band along the west edge and one along the north edge, and a 544-bit
passing bus crosses the block from north to south. What the block does at
its ports and registers is given in the Duckweed-OPA interface document,
and how it does it in the Duckweed-OPA specification. These notes give what
the chip must provide to place, connect, time and power the block.

Figures come from run closure_48b30c7, whose whole sign-off run gave SIGNOFF
PASS at both levels, and each table names its run. Positions are in um from
the block's south-west corner in orientation N, as in its LEF.

Outline and pins
----------------

The die is a rectangle of 368.550 x 206.550 um (76,124 um2), fixed at RTL
freeze, and its core lies 2.16 um inside each edge (run closure_48b30c7). The tiles
are placed unmirrored, each 62.208 x 64.800 um, with channels of 9.984 um
between them, so column c starts at x = 87.600 + 72.192c. Row 0 (the north
row) spans y = 79.488 to 144.288 and row 1 y = 4.704 to 69.504.

The block has 1,888 signal pins. Every port except the passing bus is on
the west edge, on M4. Each west pin is a 0.084 x 0.024 um shape at the
edge, at least 0.096 um (two M4 tracks) from the next. Each port group sits
in a window beside the logic that serves it, and within its window the
pins follow the layout and not the bit order, so the LEF is the reference
for each pin.

.. list-table:: West edge, M4 (run closure_48b30c7)
   :header-rows: 1
   :widths: 22 62 16

   * - y
     - Ports
     - Pins
   * - 160.380 to 180.732
     - res_data[127:0], res_valid, res_ready, res_last, beside the drain
       SRAMs in the north-west corner
     - 131
   * - 79.548 to 160.284
     - ld_data[511:0], ld_addr[7:0] (86.940 to 88.188), ld_valid,
       ld_ready, ld_wr_x, ld_wr_y (92.604 to 92.892)
     - 524
   * - 72.540 to 76.476
     - aclk at 72.540, aresetn at 73.308, rst_n at 74.076, clk at 76.476,
       level with the channel between the tile rows
     - 4
   * - 57.756 to 69.468
     - s_axi_* and irq, except the thirteen below
     - 94
   * - 23.196 to 24.348
     - s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:24] and
       s_axi_wstrb[3], which the block does not read
     - 13
   * - 2.076 to 23.100
     - scan_in[7:0] (22.332 to 23.004), scan_in[15:8] (2.076 to 2.748),
       scan_out[15:0] (20.796 to 22.236), scan_en (23.100), test_mode
       (20.700)
     - 34

The passing bus enters on the north edge and leaves on the south edge, on
M5. Each pin is a 0.024 x 0.084 um shape centred on the edge, so it reaches
0.042 um beyond the outline. Column c of the bus is pb_*_data[128c+127:128c]
with pb_*_ctrl[8c+7:8c], and its pins lie over and under tile column c, on
the tracks of the tile pins that they feed or are driven by. pb_out_data[k]
lies exactly below pb_in_data[k], and the same holds for pb_*_ctrl. Within
a column the pins run in bit order from west to east, data first and then
control, 0.144 um apart with nine steps of 0.192 um. Each column repeats
the pattern of column 0 72.192 um further east.

.. list-table:: Passing-bus columns, north and south edges, M5 (run closure_48b30c7)
   :header-rows: 1
   :widths: 10 16 12 22 20 20

   * - Column
     - Data bits
     - Control bits
     - Tile column x
     - pb_*_data x
     - pb_*_ctrl x
   * - 0
     - 127:0
     - 7:0
     - 87.600 to 149.808
     - 108.780 to 127.452
     - 127.644 to 128.652
   * - 1
     - 255:128
     - 15:8
     - 159.792 to 222.000
     - 180.972 to 199.644
     - 199.836 to 200.844
   * - 2
     - 383:256
     - 23:16
     - 231.984 to 294.192
     - 253.164 to 271.836
     - 272.028 to 273.036
   * - 3
     - 511:384
     - 31:24
     - 304.176 to 366.384
     - 325.356 to 344.028
     - 344.220 to 345.228

Blocks north and south of Duckweed-OPA that carry the bus on should put
their pins on the same x, so each bus net is one straight wire. The bus
leaves the south edge exactly three clk cycles after it enters the north
edge, in every cycle. It is neither reset nor clock-gated, so it runs
through both resets as long as clk runs.

Every output comes from a register. The pb_out ports are driven through one
BUFx2 each, placed in the rows under tile row 1 on the line of its pin, and
the handshake outputs (ld_ready, res_valid, every AXI ready and valid, irq)
pass an AND with their domain's reset after the register.

Layers and blockages
--------------------

The block routes signals on M2 to M7, and the tiles inside it on M2 to M6.
Its supply uses M7 straps between the signals, and M8 and M9 carry nothing
but the supply mesh. The LEF obstructs M1 to M9, and the threshold-voltage
layers, over the whole outline (and over the 0.042 um that the north and
south pins reach beyond it), so the chip can route nothing across the
block on any layer. Chip nets must go around it, and connect to it only at
its signal pins and at the M9 supply straps under the bumps (see "Power").

.. list-table:: Layers (run closure_48b30c7)
   :header-rows: 1
   :widths: 20 80

   * - Layer
     - Use in the block
   * - M1 to M3
     - cells, rails, local routing
   * - M4
     - routing, west edge pins
   * - M5
     - routing, north and south edge pins, supply straps over the SRAMs
   * - M6
     - routing, supply straps of the tiles and over the SRAMs
   * - M7
     - the top's signals, and supply straps of 0.544 um every 10.8 um a
       net joined to the tiles' M6 straps
   * - M8, M9
     - supply mesh only, M9 being the supply pins

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 14 16 58

   * - Clock
     - Period
     - Frequency
     - Domain
   * - clk
     - 904 ps
     - 1105.92 MHz
     - everything except the register block
   * - aclk
     - 1808 ps
     - 552.96 MHz
     - AXI4-Lite slave, registers and irq

aclk must be clk's source divided by two outside the block, with its rising
edges on every second rising edge of clk. The block times the paths between
the two domains as synchronous paths of 904 ps and has no synchronizers
between them. The chip must deliver the two clocks to the block's ports
within 30 ps of each other at every corner. The block's constraints add
those 30 ps to the uncertainty of every crossing path (57 ps for setup and
38 ps for hold), so a larger difference is not covered by its sign-off.

Inside the block each clock has one tree from its west port. The tables
below give the insertion delay that the block presents to the chip. The
first comes from the block's clock-tree check, which times every register
of the top and the tiles flat, with extracted parasitics, at SS and FF. The
second gives the mean arrival from which sign-off counts the port delays,
at all three corners.

.. list-table:: Clock tree, flat over the top and the tiles (run closure_48b30c7)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (ps)
     - SS
     - FF
     - Limit
   * - Mean arrival at the clk registers
     - 381.7
     - 229.9
     -
   * - Mean arrival at the aclk registers
     - 374.3
     - 227.1
     -
   * - Latest register (insertion delay)
     - 431.4
     - 259.8
     - 646 at SS
   * - Skew over every clk and aclk register
     - 44.0
     - 29.0
     - 120
   * - aclk registers against clk registers
     - -7.4
     - -2.8
     - 20
   * - Port registers, farthest from their clock's mean
     - 13.6
     - 8.6
     - 30

.. list-table:: Mean arrival for the port delays, func mode (run closure_48b30c7)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - clk
     - 388.8
     - 290.0
     - 235.0
   * - aclk
     - 379.6
     - 285.7
     - 232.2
   * - Port registers off the clk mean, farthest
     - 9.6
     - 9.5
     - 10.4
   * - Port registers off the aclk mean, farthest
     - 2.1
     - 1.9
     - 1.8

The port delays in "Port budgets" count from this mean arrival, not from
the clock port. The chip's tree should therefore treat each clock port of
the block as a sink with this insertion delay, so that the registers on the
chip's side of a port see the clock when the block's registers do.

In shift mode both clocks run at 100 MHz (10 ns) from the same edge.

Each clock pin of the timing views carries a minimum_period, the least
period at which every register-to-register path inside the level meets
setup at that corner, with the level's own 27 ps setup uncertainty and 5%
derate counted. Paths from and to the ports are not in it, because their
arcs in the views cover them. The figures below are the views' values and
leave the 904 ps period 19.5 ps of margin in a tile at SS. Release 1.1's
top has the same clk figures, and its aclk figures grow with the paths of
the result interrupt.

.. list-table:: Minimum period in the timing views, ps (run release_323b6d3)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock pin
     - SS
     - TT
     - FF
   * - opa_tile clk
     - 884.5
     - 638.1
     - 507.5
   * - duckweed_opa clk
     - 871.7
     - 624.8
     - 506.6
   * - duckweed_opa aclk
     - 602.5
     - 414.4
     - 309.2
   * - duckweed_opa aclk, release 1.1
     - 618.3
     - 425.7
     - 317.8

The views of release 1.0 gave the tile 904.0 ps at SS, which was the clock
period itself and not a property of the tile. The view writer's own figure
follows the period of the constraints at SS (written from constraints with
a 1000 ps period, it gave 999.996 ps), and the timer warns that its least
period is a guess because it opens latches, so we take the figure to come
from time borrowed through the scan lockup latches. The views are now
written with the figure of the level's own register paths instead, and the
flow's report views_min_period_CORNER.txt gives both.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 40 28

   * - Reset
     - Clock
     - Active
     - Synchronizer
     - Minimum length
   * - rst_n
     - clk
     - low
     - u_clk_reset_sync, two flops of clk
     - 16 clk cycles
   * - aresetn
     - aclk
     - low
     - u_aclk_reset_sync, two flops of aclk
     - 8 aclk cycles

Both resets may change at any time. Each passes assertion as well as
release through its synchronizer and takes effect at the second rising
edge of its clock after the port changes, or the third when the change
falls in the first edge's setup window. The domain's handshake outputs are
0 from that edge until the reset ends inside the block, at the second edge
after the port is released. ld_ready and the AXI ready outputs are 1 from
then on, and a transfer in the following cycle is taken. The minimum
lengths cover the
synchronizer, the tiles' registered reset and the flush of every pipeline,
queue and handshake (the Duckweed-OPA specification, section "Minimum
lengths").

* Both clocks must run while either reset is asserted.
* Both resets must be asserted after power-up, and the AXI master, the
  load source, the result sink and the interrupt controller must ignore the
  block's handshake outputs and irq until the second rising edge of each
  clock. After that either can be asserted alone, and the two can be
  asserted and released in any order.
* aresetn drops any AXI transfer in progress, so the AXI master should be
  reset with it or treat it as the end of every outstanding transfer.
* The operand buffers keep their contents through both resets, and the
  passing bus is not reset at all.

What each reset clears and keeps is given in the Duckweed-OPA interface
document, section "Resets". The path from each reset port to the first flop
of its synchronizer is held to at most 904 ps inside the block and has no
hold requirement, so the chip needs no timing on rst_n and aresetn beyond
glitch-free edges and the minimum lengths. With test_mode = 1 both
synchronizers are bypassed and each reset follows its port directly. In
functional use test_mode must be 0.

Port budgets
------------

The budgets below are the block's constraints and the specification's
limits, which sign-off checks. They hold at SS (0.63 V, 100 C), TT (0.70 V,
25 C) and FF (0.77 V, 0 C), with 5% OCV (derate 0.95 early, 1.05 late),
27 ps of setup and 8 ps of hold uncertainty, and 57 ps and 38 ps on paths
between clk and aclk. Every input is assumed driven by a BUFx4_ASAP7_75t_R
and every output to drive 5 fF. Port delays count from the mean arrival in
"Clocks", and the minimum delay is 0 on every port.

.. list-table:: Functional mode (scan_en = 0, test_mode = 0)
   :header-rows: 1
   :widths: 46 10 22 22

   * - Ports
     - Clock
     - External delay, input and output
     - Left to the block
   * - ld_valid, ld_addr[7:0], ld_wr_x, ld_wr_y, ld_data[511:0], ld_ready
     - clk
     - 407 ps
     - 497 ps
   * - res_ready, res_valid, res_last, res_data[127:0]
     - clk
     - 407 ps
     - 497 ps
   * - pb_in_data, pb_in_ctrl, pb_out_data, pb_out_ctrl
     - clk
     - 362 ps
     - 542 ps
   * - s_axi_* and irq
     - aclk
     - 904 ps
     - 904 ps of 1808
   * - scan_in[14:0], scan_out[14:0], scan_en, test_mode
     - clk
     - 361.6 ps (40%)
     - 542.4 ps
   * - scan_in[15], scan_out[15]
     - aclk
     - 723.2 ps (40%)
     - 1084.8 ps
   * - rst_n, aresetn
     -
     - none, asynchronous
     - 904 ps to the first synchronizer flop

Sign-off holds scan_en and test_mode at 0 in this mode.

.. list-table:: Shift mode (scan_en = 1, test_mode = 1)
   :header-rows: 1
   :widths: 56 10 34

   * - Ports
     - Clock
     - External delay, input and output
   * - s_axi_*, irq, aresetn, scan_in[15], scan_out[15]
     - aclk
     - 4,000 ps (40% of 10 ns)
   * - every other port except clk and aclk, rst_n included
     - clk
     - 4,000 ps (40% of 10 ns)

The block is constrained and signed off in these two modes only. Run closure_48b30c7
meets them with at least 42.2 ps of setup slack and 0.8 ps of hold slack
over both modes and the three corners (sign-off).

Power
-----

The block has one supply, VDD and VSS, at 0.70 V nominal, and takes it only
from above, through bumps that the chip places over the block onto its M9
straps. The top's mesh is built for that feed.

.. list-table:: Supply mesh of the top (run closure_48b30c7)
   :header-rows: 1
   :widths: 10 14 12 18 24 22

   * - Layer
     - Direction
     - Width
     - Pitch, one net
     - First VSS, first VDD
     - Straps, VSS and VDD
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - x = 4.16, x = 9.56
     - 34, 34
   * - M8
     - horizontal
     - 2.0 um
     - 7.2 um
     - y = 6.16, y = 9.76
     - 28, 28
   * - M9
     - vertical
     - 2.0 um
     - 7.2 um
     - x = 6.16, x = 9.76
     - 51, 50

Positions are strap centres. On M8 and M9 each VDD strap lies 3.6 um from
the VSS strap before it, with 1.6 um of space between them, and 2 um is the
widest strap these layers allow. The LEF gives the M9 straps as the VDD and
VSS pins.

The chip must provide this bump array over the block:

.. list-table::
   :header-rows: 1
   :widths: 24 76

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

On this die that gives 7 columns and 4 rows, 14 bumps a rail. Bump (i, j)
is centred at x = 34.275 + 50i and y = 28.275 + 50j, for i from 0 to 6 and
j from 0 to 3, and carries VDD where i + j is even. Each pad covers three or
four straps of its own net. Sign-off feeds the top's grid at these pads,
holding each covered strap at the supply at six points 5 um apart, which
gives 264 feed points a rail (run closure_48b30c7). The feed points are generated
from the routed layout, so a change of die or mesh generates them again.

We need an array this fine because the block is small and M9 is thin. A C4
array at 150 um or more would put only one or two bumps of a rail on the
die, and the mesh cannot spread that. A pad has to be at least one strap
pitch plus one strap width wide (7.2 + 2.0 = 9.2 um) to cover a whole strap
of its own net wherever the array falls, and a 25 um pad, half the pitch as
usual for fine-pitch copper pillars, covers three or four. The run record
"Top level: static IR drop at the bump sites" shows what the feed and the
mesh each cost:

.. list-table:: Top level IR drop by feed and mesh
   :header-rows: 1
   :widths: 22 30 22 13 13

   * - Run
     - Mesh on M8 and M9, one net
     - Feed
     - VDD
     - VSS
   * - ir_straps_tiles
     - 1.6 um straps, 21.6 um apart
     - every M9 strap
     - 1.58%
     - 1.37%
   * - ir_bumps_tiles
     - 1.6 um straps, 21.6 um apart
     - bump array
     - 4.00%
     - 4.19%
   * - grid_dea66a2
     - 2 um straps, 7.2 um apart
     - bump array
     - 1.66%
     - 1.43%
   * - closure_48b30c7
     - 2 um straps, 7.2 um apart
     - bump array
     - 1.64%
     - 1.54%

Runs ir_straps_tiles and ir_bumps_tiles were made on the earlier die, on
which the same rules gave 8 x 4 bumps.

Power is measured on the sustained workload (K = 8, func mode, TT), with
the activity of the testbench's run and extracted parasitics. Each tile
counts with the power of its own whole sign-off run, and each SRAM with its
Liberty power plus the 3 mW that the specification's limits add.

.. list-table:: Power on the sustained workload, sign-off (run closure_48b30c7)
   :header-rows: 1
   :widths: 46 12 20 22

   * - Part
     - Count
     - Each (mW)
     - Total (mW)
   * - opa_tile
     - 8
     - 10.15
     - 81.23
   * - fakeram_256x64, Liberty
     - 10
     - 3.12 to 3.15
     - 31.43
   * - fakeram_256x64, added by the limits
     - 10
     - 3.00
     - 30.00
   * - top's own cells
     -
     -
     - 18.40
   * - Duckweed-OPA
     -
     -
     - 161.06

At 0.70 V each rail carries about 230 mA, or 16.4 mA a bump.

The static IR-drop limit of 3% a rail counts from the pads to the cells. It
is split 2% for the top, from the pads to its cells and to the tiles'
straps, and 1% inside each tile, because the two drops add at a tile's
cells. The chip's own drop above the pads is not part of this budget.

.. list-table:: Static IR drop, sign-off (run closure_48b30c7)
   :header-rows: 1
   :widths: 12 10 28 28 22

   * - Level
     - Limit
     - VDD
     - VSS
     - Fed at
   * - top
     - 2%
     - 1.64%, 11.5 mV at u_tile_r1_c2
     - 1.54%, 10.8 mV at a clk tree buffer (296.784, 191.700)
     - the bump array
   * - opa_tile
     - 1%
     - 0.51%, 3.55 mV
     - 0.24%, 1.68 mV
     - its M6 strap pins

Added up, the worst figures of the two levels give 1.64 + 0.51 = 2.15% on
VDD and 1.54 + 0.24 = 1.78% on VSS, against 3%.

Scan
----

The block has sixteen scan chains, shifted at 100 MHz on both clocks with
scan_en = 1 and test_mode = 1. scan_en drives every clock gate's test
enable, so every gated register shifts.

.. list-table:: Scan chains (run closure_48b30c7)
   :header-rows: 1
   :widths: 14 10 52 24

   * - Chains
     - Clock
     - Contents
     - Scan flops
   * - 4r + j, j = 0 or 2 (0, 2, 4, 6)
     - clk
     - chain j of the four tiles in row r, then one flop of the top
     - 4 x 482 + 1 = 1,929
   * - 4r + j, j = 1 or 3 (1, 3, 5, 7)
     - clk
     - chain j of the four tiles in row r, then one flop of the top
     - 4 x 483 + 1 = 1,933
   * - 8 to 14
     - clk
     - the top's clk flops
     - 931, 930, 931, 931, 931, 930, 931
   * - 15
     - aclk
     - the top's aclk flops
     - 134 (135 in release 1.1, whose RESULT_IE flop follows ctrl_q[0])

A row chain runs from scan_in[4r + j] through tile (r, 0) to tile (r, 3)
and back to scan_out[4r + j] on the west edge. Each tile leaves each of its
chains through a lockup latch (DLLx1, transparent while clk is low), so the
next tile's first flop has half a cycle of hold margin. The last latch of
a row feeds one rising-edge scan flop of the top just north of tile
(r, 3), which drives the port. The tile chain lengths come from the tile's
scan report and those of chains 8 to 15 from the top's. The scan flops
(SDFH) pass the chain on from their inverted output, so a pattern generator
must take each chain's inversions from the netlist.

The four flops of the two reset synchronizers (u_stage_0 and u_stage_1 of
u_clk_reset_sync and u_aclk_reset_sync) are the only flops without scan,
and test_mode = 1 bypasses them. The ten SRAMs are on no chain.

Figures that rest on the SRAM model
-----------------------------------

The fakeram_256x64 macros have a typical Liberty view only, which is used
at every corner. The block's constraints and sign-off therefore derate the
SRAMs by 10% (0.90 early, 1.10 late) instead of the 5% of every other cell.
The following figures rest on that view and are estimates:

* the slack of every path into or out of an SRAM, at every corner, and the
  worst internal slack where such a path sets it,
* the power of the SRAMs (31.43 mW of Liberty power plus the 30 mW that the
  limits add, in run closure_48b30c7), and so the block's power and the top's IR
  drop on both rails.

The port budgets and the tiles' own timing do not rest on the SRAM model,
because every port and every tile pin is registered inside the block.

Release 1.1
-----------

Release 1.1 adds a result interrupt to the register block (CTRL.RESULT_IE,
IRQ_STATUS.RESULT) and reads version 2 in ID (0x4F504102), as the
interface document gives them. It was made as an ECO on the routed top of
release 1.0, so the outline, every pin, the tiles, the SRAMs, the supply
grid and the clock tree are unchanged, and so is everything in these notes
outside this section and the scan table. An integrator of release 1.0
changes only software: the driver can enable RESULT_IE to be told when a
finished tile waits at the result port instead of polling
STATUS.RESULT_TILES, and a check of ID must accept the new version. Nothing
changes at the pins, in the LEF or in the constraints, and the timing views
of the top are written from the ECO layout again (figures in the README,
section "Release 1.1").

1228.8 MHz grade
----------------

Release 1.2 is a second speed grade of the block for a chip that runs clk
at 1228.8 MHz (813.8 ps) and aclk at 614.4 MHz (1627.6 ps), again divided
by two from clk's source. It has the function of release 1.1, result
interrupt included, and ID reads 0x4F504102 in both grades, so software
cannot tell them apart. Its levels are opa_tile_grade2 and
duckweed_opa_grade2. The macro and its tiles keep the names duckweed_opa
and opa_tile, and the grade shows in the hand-off folders, the file names
and the Liberty library names (duckweed_opa_grade2_slow, _typical, _fast).

The outline, every pin with its layer and place, the pin order, the
blockages, the supply straps and pins and the bump array are those of
release 1.0. The project's LEF comparison finds no difference between the
two grades' abstracts at either level, so one grade's macro takes the
other's place without a change to the floorplan or the pin-level routing.
An integrator of release 1.0 or 1.1 changes the following:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - 1228.8 MHz grade
   * - Clocks
     - 813.8 ps and 1627.6 ps, delivered within 30 ps of each other at
       every corner as before. The chip's tree balances each clock port to
       the grade's own arrival below, about 7 ps later than release
       1.0's at every corner
   * - Port budgets
     - the chip's side of each port, the input and output delay from the
       mean arrival, is the 1105.92 MHz figure scaled with the period: load
       and result ports 366.4 ps, passing bus 325.9 ps, AXI4-Lite and irq
       813.8 ps, minimum 0. The reset ports are bounded to 813.8 ps. Shift
       mode is unchanged at 10 ns
   * - Views
     - the grade's own LEF (equal to release 1.0's), Liberty at SS, TT and
       FF, netlist, SPEF and SDC in the folders duckweed_opa_grade2 and
       opa_tile_grade2
   * - Power
     - 183.2 mW on the sustained workload, against 161.1 mW, so each rail
       carries about 262 mA, or 18.7 mA a bump. The top's IR drop is
       1.90% on VDD and 1.64% on VSS of its 2%

.. list-table:: Clock tree of the grade, flat over the top and the tiles (run g2_final)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure (ps)
     - SS
     - FF
     - Limit
   * - Mean arrival at the clk registers
     - 387.2
     - 236.3
     -
   * - Mean arrival at the aclk registers
     - 395.0
     - 241.2
     -
   * - Latest register (insertion delay)
     - 439.3
     - 268.9
     - 646 at SS
   * - Skew over every clk and aclk register
     - 53.8
     - 35.0
     - 120
   * - aclk registers against clk registers
     - +7.8
     - +4.9
     - 20
   * - Port registers, farthest from their clock's mean
     - 19.9
     - 13.5
     - 30

.. list-table:: Mean arrival for the port delays of the grade, func mode (run g2_record)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure (ps)
     - SS
     - TT
     - FF
   * - clk
     - 395.5
     - 297.1
     - 242.3
   * - aclk
     - 400.1
     - 302.2
     - 246.1
   * - Port registers off the clk mean, farthest
     - 22.0
     - 17.1
     - 15.2
   * - Port registers off the aclk mean, farthest
     - 2.1
     - 2.0
     - 2.0

.. list-table:: Minimum period in the grade's timing views, ps (run g2_final)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Clock pin
     - SS
     - TT
     - FF
   * - opa_tile clk (opa_tile_grade2)
     - 786.6
     - 562.9
     - 452.2
   * - duckweed_opa clk (duckweed_opa_grade2)
     - 790.6
     - 575.5
     - 472.4
   * - duckweed_opa aclk (duckweed_opa_grade2)
     - 621.2
     - 426.4
     - 318.8

.. list-table:: Power of the grade on the sustained workload, sign-off (run g2_record)
   :header-rows: 1
   :widths: 46 12 20 22

   * - Part
     - Count
     - Each (mW)
     - Total (mW)
   * - opa_tile
     - 8
     - 11.76
     - 94.04
   * - fakeram_256x64, Liberty
     - 10
     - about 3.5
     - 35.09
   * - fakeram_256x64, added by the limits
     - 10
     - 3.34
     - 33.40
   * - top's own cells
     -
     -
     - 20.69
   * - Duckweed-OPA
     -
     -
     - 183.22

Both grades' power comes from the same workload runs (K = 256 for the
tile, K = 8 for the top), each at its own clock. The SRAMs' added 3.34 mW
are the 3 mW of the statement of work scaled with the clock.

Release 1.3: spare cells
------------------------

Release 1.3 is the 1228.8 MHz grade of release 1.2 with spare cells in
both of its levels, so that a later fix to the grade can be made in the
metal masks alone. Function, clocks, port budgets, outlines, pins, pin
order and the LEF abstracts are those of release 1.2 (the LEF comparison
finds no difference at either level), and ID reads 0x4F504102 as before.
An integrator of release 1.2 takes new GDS, netlists, Liberty views and
SPEF for opa_tile_grade2 and duckweed_opa_grade2, and the power figures
(11.47 mW a tile and 180.7 mW in all on the workload runs of release 1.2,
against 11.76 and 183.2 mW, with 1.85% of static IR drop on VDD at the
top); nothing changes at the pins, in the LEF or in the chip's floorplan
and routing. The 1105.92 MHz releases (1.0, 1.0.1, 1.1) hold no spares,
so a later fix to that grade stays an all-layer ECO like release 1.1.

The spares sit in clusters over the logic of each level, never in a
channel or under a tile or SRAM. Every spare gate's inputs are on one of
its cluster's two tie cells and its output is open; every spare flop is
an SDFHx1 scan flop on an ungated leaf of its domain's clock tree, with SE
on scan_en, in that domain's scan chain, so the scan chains are longer
than in release 1.2 by the spare flops on them.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Spares
     - opa_tile_grade2 (in each tile)
     - duckweed_opa_grade2 (the top's own)
   * - Clusters
     - 16, over the whole tile, 8 of them near the control registers
     - 22: 7 near the register block, sequencer and drain, 5 dense ones
       at the register block, the rest over the west and north bands
   * - Gates
     - 32 INVx2, 32 NAND2x1, 32 NOR2x1, 16 each of AOI22x1, OAI22x1,
       AO22x1 and XOR2x1, 32 BUFx4
     - 44 INVx2, 59 NAND2x1, 44 NOR2x1, 17 AOI22x1, 17 OAI22x1, 22
       AO22x1, 17 XOR2x1, 34 BUFx4
   * - Scan flops (SDFHx1)
     - 16 of clk
     - 22 of clk, 9 of aclk (at the register block)
   * - Tie cells
     - 16 TIELOx1, 16 TIEHIx1
     - 22 TIELOx1, 22 TIEHIx1

The figures are those of release 1.3 (run release_537208f, whose layouts
equal those of run sp_layout3).

A fix takes the nearest free spare of each kind (an instance named
spare_*, all inputs on a spare tie net, output open), cuts its inputs off
the tie and routes the new nets on M1 to M4, holding every other wire, and
is proved by the frozen check against the release's DEF and by
equivalence with the resynthesized RTL (specification, section "Spare
cells"). ``make grade2-spare-fix`` runs the procedure once as a worked
example, with one spare inverter in the tile. reports/spares.txt in each grade-2 folder lists every cluster's
place, and reports/spare_check.txt the counts, distances and pin rules.

Release 1.3.1: command-space interrupt
--------------------------------------

Release 1.3.1 changes the 1228.8 MHz grade's top alone, in the metal
masks of release 1.3: it adds CTRL.SPACE_IE and IRQ_STATUS.SPACE, and ID
reads 0x4F504103. The grade's tile, the 1105.92 MHz levels and the
grade's base layers are those of release 1.3. An integrator of release
1.3 orders these masks again, which the mask list of the two GDS files
gives (make eco2-mask-list, run e2_checks):

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Mask
     - GDS layer
     - Change
   * - M1, V1
     - 19/0, 21/0
     - pin access of the used spares and of the branches
   * - M2, V2, M3, V3
     - 20/0, 25/0, 30/0, 35/0
     - the new nets, the branches of the tapped nets and the ties
   * - M4
     - 40/0
     - part of the new nets and branches

Every other mask, base layers and M5 to M9 with V4 to V8 included, is
unchanged, and so are the pins and the LEF abstract (the LEF comparison
with release 1.3's finds no difference). The LEF file itself is not
byte for byte release 1.3's: in run release_65c23d1 the two files hold
the same lines, but release 1.3.1's lists the VDD and VSS pins first and
release 1.3's lists them after the signal pins, so a plain text
comparison of the two shows the supply pins moved. The integrator also
takes the new netlist, SPEF, Liberty views and power figures of the level
duckweed_opa_grade2_eco2 (package folder duckweed_opa_grade2_eco2).
Nothing changes at the pins, in the floorplan or in the chip's routing.

For software, the new bits are:

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 58

   * - Field
     - Access
     - Reset
     - Meaning
   * - CTRL[3] SPACE_IE
     - RW
     - 0
     - enables irq while IRQ_STATUS.SPACE is 1; cleared by aresetn
   * - IRQ_STATUS[3] SPACE
     - RO
     - see meaning
     - 1 while the command queue is not full and the clk domain is out of
       reset, so in exactly the cycles in which a CMD_GO would be taken;
       0 during rst_n; writes are ignored
   * - ID
     - RO
     - 0x4F504103
     - version 3 marks release 1.3.1

IRQ_STATUS reads 0x8 in an idle block after reset, where it read 0 in
release 1.3. irq stays 1 while the queue has room and SPACE_IE is set, so
firmware sets SPACE_IE after a refused CMD_GO and clears it once it has
queued its burst.

Scan: the chains keep their lengths and order. CTRL.SPACE_IE is the flop
named spare_c20_flop_aclk in the netlist, in the aclk chain between
u_regs.r_data_q[0] and u_regs.w_strb_q[1], and it, irq_q and r_data_q[3]
and r_data_q[0] capture new logic, so test patterns made from release
1.3's netlist must be made again from 1.3.1's.

Spares left: 37 spare gates and one aclk flop are used
(reports/spares_used.txt in the package). Within 19 um of the register block
there remain 13 NAND2, 4 NOR2, 11 inverters, 2 AO22, an AOI22 and 3
BUFx4, and 8 aclk spare flops are left on the top. A next register bit
there should tap this change's decodes (specification, section "Release
1.3.1: command-space interrupt").

Release 1.4: low-power revision
-------------------------------

Release 1.4 is the 1105.92 MHz block of release 1.1 at lower power: the
levels opa_tile_lp and duckweed_opa_lp, with module and macro names
opa_tile and duckweed_opa. It has not been released yet; the figures below
are from the levels' first whole sign-off runs (run record "Release 1.4:
building the low-power levels"). An integrator of release 1.1 changes the
following and nothing at the pins:

* Every mask: the cells, their thresholds and the wiring are new, in the
  same outline, pin places and pin order (the LEF comparison against
  release 1.0 gives 0 differences at both levels).
* The views: GDS, LEF, Liberty at three corners, netlist, SPEF and power
  report of the new levels, with the same SDC by mode as release 1.1.
* Power and IR drop: 148.55 mW on the sustained workload (161.06 in
  release 1.1), with the tiles at 8.90 mW each, and an IR drop at the bump
  array of 1.60% on VDD and 1.46% on VSS (1.64% and 1.54%).
* Clock insertion: the block's latest register sits 495 ps after its clk
  pin at SS and 294 ps at FF (431 ps at SS in release 1.1), and the chip's
  tree balances to that. aclk's registers stay within 20 ps of clk's.
* Scan: the chains keep their order and lengths, but the capture logic
  has new clock gates and registers that load only with valid data, so
  the test patterns of release 1.1 must be made again from the new
  netlist.

The register map and the ID (0x4F504102) are those of release 1.1, and
the design keeps every cycle at the ports as release 1.1 has it. The
bench and the simulation checks of every gated register show that; a
proof of it against release 1.1's RTL was tried and ended undecided.

Hand-off package
----------------

The block is handed over in one folder a level, opa_tile for the tile and
duckweed_opa for the top of release 1.0, duckweed_opa_eco1 for the top of
release 1.1, opa_tile_grade2 and duckweed_opa_grade2 for the 1228.8 MHz
grade (releases 1.2 and 1.3), and duckweed_opa_grade2_eco2 for the grade's
top of release 1.3.1, which the release writes with ``make handoff`` after
the whole sign-off run of every level. The grade's folders name their
files after the level (gds/duckweed_opa_grade2.gds and so on) and also
hold the LEF comparison's report; the base levels' folders hold the bench
comparison's too. Release 1.3.1's folder holds no tile: its GDS holds the
grade-2 tiles of release 1.3, whose folder opa_tile_grade2 is unchanged.
Paths below are inside a level's folder, with LEVEL for its name
(duckweed_opa in the folders of release 1.0's and 1.1's tops). The
release 1.1 folder also holds the tile's views of release 1.0 under tile/
(gds/, lef/ and lib/, as in the tile's own folder), since its GDS holds
that tile's layout.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Path
     - Contents
   * - gds/LEVEL.gds
     - the layout. The top's holds the tiles' layouts
   * - lef/LEVEL.lef
     - the abstract
   * - lib/LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - the timing model at SS, TT and FF. The top's rests on the SRAMs'
       typical-only view, so its figures are estimates
   * - netlist/LEVEL.v
     - the netlist after layout, which is proved equal to the RTL
   * - spef/LEVEL_slow.spef, LEVEL_fast.spef
     - extracted parasitics of that netlist for the slow and the fast
       corner. The kit has one set of extraction rules, so the two files
       are equal
   * - sdc/LEVEL.func.sdc, LEVEL.shift.sdc
     - constraints of the functional and the scan-shift mode
   * - reports/signoff/report.json
     - the report of the level's whole sign-off run
   * - reports/signoff/summary.txt
     - the console summary of that same run, one line a check and the
       verdict
   * - reports/hold_buffers.txt, reports/slvt_share.txt
     - hold-buffer area and SLVT share of the final layout
   * - reports/spares.txt, reports/spare_check.txt (grade 2, from release 1.3)
     - the spare clusters with their places, and the spare check's counts,
       distances and pin rules. Release 1.3.1's folder has no spares.txt,
       since its clusters are release 1.3's
   * - reports/spares_used.txt, reports/6_eco_gates.txt,
       reports/6_eco_splice.txt, reports/mask_list.txt (release 1.3.1)
     - the spares that the ECO took with the net on each of their pins,
       each gate of the change with its spare kind, the spare that it took
       and their distance, each net that the splice wrote with its layers,
       and the GDS layers that differ from release 1.3's top (see
       "Release 1.3.1: command-space interrupt")
   * - reports/signoff/power.log (release 1.3.1)
     - the power report of the level's whole sign-off run
   * - reports/pin_alignment.txt (top)
     - tile-to-tile pins on matching tracks
   * - reports/flat_timing.txt (top)
     - flat timing across the hierarchy at SS and FF
   * - reports/clock_skew_slow.txt, clock_skew_fast.txt (top)
     - insertion delay, skew and SRAM clock leads at SS and FF
   * - reports/signoff/ir/VDD.log, VSS.log (top)
     - static IR drop of each rail in the whole sign-off run, worst and
       average
   * - reports/signoff/ir/VDD.voltage.csv, VSS.voltage.csv (top)
     - the voltage at every supply pin of every cell and macro in that run
   * - reports/signoff/ir/sources.toml (top)
     - the feed points at the bump array (see Power), where that run held
       each rail at the supply
   * - model/, tests/cases/ (top)
     - the bit-exact reference model and the case files that it writes.
       ``python3 model/gen_cases.py --check``, run in the folder, writes
       them again and compares

Each folder also holds MANIFEST.txt. Its first lines name the level, the
run and the commit that the folder was built from, with -dirty after the
commit where the work tree held changes that were not committed, and the
number of files. After a blank line and a header line, every other file of
the folder follows in path order with its size in bytes and its SHA-256:

::

    level LEVEL
    run RUN
    commit COMMIT
    files COUNT

    path bytes sha256
    gds/LEVEL.gds BYTES SHA256

The manifest is written only when every expected file is present and not
empty and no other file is in the folder. The files can be checked against
it with

::

    awk 'NF == 3 && $1 != "path" {print $3 "  " $1}' MANIFEST.txt | sha256sum -c

Low-power revision: release 1.1's power, measured
=================================================

Before any change for release 1.4 we measured where release 1.1 spends
its power (specification, section "Low-power revision"). Run lp_measure
is four power-only sign-off runs (`signoff run ... --only power`) on the
layouts that make builds from commit 1fd24c2: the tile and the ECO top,
whose DEFs and netlists carry the SHA-256 sums of run release_323b6d3.
Each level ran on both workload runs. The tile's K = 8 run and the top's
K = 256 run used scratch copies of the two configurations that name the
other workload, written into the build folder and not committed, as run
release_323b6d3 did. The top counts each tile at 10.15 mW, the power of
the tile's K = 8 run, as release 1.1's figure of 161.06 mW does.

`make power-breakdown` (scripts/power_breakdown.py) splits each run's
per-instance table by unit. Registers go to the unit of their RTL name.
Logic cells, repair buffers and port buffers go to the units whose
registers, macro pins or ports they feed, shared equally where they feed
several. Cells on the clock nets (tree buffers and clock gates) and the
enable logic of the gates are the clock tree, and cells named hold* are
the hold buffers.

Figures of the sign-off report
------------------------------

.. list-table:: Power (mW), typical corner, func mode
   :header-rows: 1

   * - Figure
     - Tile, K = 256
     - Tile, K = 8
     - Top, K = 8
     - Top, K = 256
   * - power_mw
     - 10.158
     - 10.153
     - 161.062
     - 160.242
   * - internal
     - 5.878
     - 5.855
     - 41.252
     - 40.820
   * - switching
     - 4.253
     - 4.272
     - 7.255
     - 6.867
   * - leakage
     - 0.026
     - 0.026
     - 1.328
     - 1.329
   * - clock network
     - 1.637
     - 1.617
     - 4.866
     - 4.772
   * - sequential
     - 3.132
     - 3.130
     - 6.354
     - 6.045
   * - combinational
     - 5.388
     - 5.406
     - 7.182
     - 6.789
   * - macro
     - 0
     - 0
     - 142.660
     - 142.637

The top's macro figure is the eight tiles at 10.153 mW (81.23), the SRAMs'
Liberty power (31.43 at K = 8, 31.41 at K = 256) and the 3 mW an SRAM that
the limits add (30.00). The SRAMs' Liberty power is also in the top's
internal, switching and leakage figures. The top's own cells draw 18.40 mW
at K = 8 and 17.61 mW at K = 256.

By unit
-------

.. list-table:: Tile (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - K = 256
     - K = 8
   * - post-adds (two FP32 adders and p_q)
     - 3,568
     - 1.641
     - 1.608
   * - clock tree, gates and their enable logic
     - 275
     - 1.639
     - 1.619
   * - accumulate adders, with the rotation and bank read
     - 2,550
     - 1.221
     - 1.211
   * - k1 multiplier, with both k1_q copies
     - 1,878
     - 1.033
     - 1.013
   * - k2 multiplier
     - 1,864
     - 0.951
     - 0.931
   * - k3 multiplier
     - 1,845
     - 0.945
     - 0.929
   * - broadcast feedthroughs (x and y registers)
     - 803
     - 0.778
     - 0.765
   * - passing-bus stage
     - 571
     - 0.699
     - 0.699
   * - accumulator banks
     - 2,026
     - 0.680
     - 0.708
   * - bank select and control
     - 209
     - 0.259
     - 0.258
   * - hold buffers
     - 1,417
     - 0.159
     - 0.171
   * - drain chain
     - 620
     - 0.146
     - 0.234
   * - scan lockup latches and scan ports
     - 8
     - 0.006
     - 0.006

The tile has no pre-adds: the pre-sums s, t and u are formed in the top's
feeders.

.. list-table:: Top's own cells and the SRAMs' Liberty power (mW)
   :header-rows: 1

   * - Unit
     - Cells
     - K = 8
     - K = 256
   * - SRAM macros, Liberty
     - 10
     - 31.433
     - 31.410
   * - clock tree, gates and their enable logic
     - 1,051
     - 4.915
     - 4.819
   * - y feeders and broadcasts
     - 16,320
     - 4.268
     - 4.352
   * - x feeders and broadcasts
     - 5,690
     - 3.128
     - 3.185
   * - passing-bus entry
     - 1,677
     - 2.222
     - 2.222
   * - load port
     - 2,887
     - 0.878
     - 0.859
   * - drain and result path
     - 1,983
     - 0.790
     - 0.261
   * - buffers to the tiles
     - 1,922
     - 0.727
     - 0.730
   * - buffer access path
     - 3,394
     - 0.564
     - 0.517
   * - SRAM wrappers (logic at the SRAM pins)
     - 2,167
     - 0.387
     - 0.201
   * - hold buffers
     - 4,579
     - 0.262
     - 0.246
   * - sequencer and registers
     - 1,197
     - 0.192
     - 0.146
   * - resets and scan
     - 173
     - 0.068
     - 0.069

The y feeders hold most of the top's cells because each carries two FP32
adders (t and u) and the y half of the load path runs through them.

Clock gating
------------

At both levels most registers are behind a clock gate: 1,604 of 1,934 in
the tile (82.9%) and 5,349 of 6,662 in the top (80.3%). The registers
clocked on every edge are the passing-bus stages (136 a tile, 544 at the
top), which the specification leaves ungated, the tile's drain chain (64)
and bank read selects (64), the top's load port register (522), and valid
and control bits.

.. list-table:: Tile's gate groups, enable duty over the workload run
   :header-rows: 1

   * - Gate group
     - Gates
     - Registers
     - K = 256
     - K = 8
   * - accumulator bank entries
     - 16
     - 512
     - 0.109
     - 0.106
   * - multiplier stages (k1, k2, k3) and the x register
     - 4
     - 412
     - 0.868
     - 0.851
   * - post-add and accumulate stages
     - 4
     - 392
     - 0.868
     - 0.851
   * - y register, product and post-add output registers
     - 5
     - 288
     - 0.868
     - 0.851

.. list-table:: Top's gate groups, enable duty over the workload run
   :header-rows: 1

   * - Gate group
     - Gates
     - Registers
     - K = 8
     - K = 256
   * - load buffer entries
     - 2
     - 1,044
     - 0.000
     - 0.000
   * - buffer access data stages
     - 5
     - 1,024
     - 0.100
     - 0.087
   * - y feeders (read, adders, output)
     - 16
     - 1,424
     - 0.426
     - 0.434
   * - x feeders (read)
     - 2
     - 268
     - 0.426
     - 0.434
   * - x feeders (adder, hold, output)
     - 6
     - 544
     - 0.851
     - 0.868
   * - drain entries
     - 3
     - 387
     - 0.000
     - 0.000
   * - drain output register
     - 1
     - 129
     - 1.000
     - 1.000
   * - drain write data and row 0 delay
     - 2
     - 192
     - 0.426
     - 0.014
   * - sequencer and registers
     - 11
     - 297
     - 0.001 to 0.526
     - 0.000 to 0.521

Cell swaps on the same layouts (run lp_whatif)
----------------------------------------------

To price the levers that change cells and not logic, `make power-whatif`
(scripts/power_whatif.tcl) reads a run's final DEF, typical SPEF, port
loads and activity into the router's timer, swaps masters step by step and
prints the total of its power report. Wires, sizes elsewhere and activity
stay as they were, so a smaller clock buffer is priced without the slower
slews and extra buffers that a real tree would have. The timer's total for
the top is 1.12 mW above the sign-off table's (50.96 against 49.84 mW for
its own cells and the SRAMs' Liberty power), so only the differences are
used. Steps within one row are applied in turn.

.. list-table:: Power after each swap (mW)
   :header-rows: 1

   * - Swap
     - Tile, K = 256
     - Top, K = 8
   * - none
     - 10.158
     - 50.959
   * - every scan flop from LVT to RVT
     - 10.036 (-0.122)
     - 50.694 (-0.265)
   * - then every clock gate to RVT
     - 10.026 (-0.010)
     - 50.678 (-0.016)
   * - then every BUFx12 to BUFx6f, RVT
     - 9.563 (-0.463)
     - 49.255 (-1.423)
   * - then every BUFx16f to BUFx8, RVT
     - 9.493 (-0.070)
     - 49.081 (-0.174)
   * - from none: every BUFx12 to BUFx4f and BUFx16f to BUFx6f, RVT
     - 9.513 (-0.645)
     -
   * - from none: every LVT cell to RVT
     - 9.762 (-0.396)
     - 50.156 (-0.803)
   * - then every SLVT cell to RVT
     - 9.653 (-0.109)
     - 50.092 (-0.064)

Every BUFx12 and BUFx16f in the tile is a clock tree buffer. At the top a
few of them are the tile trunk, the SRAM repeaters and the aclk pads. The
all-RVT rows are a bound that timing cannot reach: they include the
registers and the tree, so what the logic alone could give back is about
0.27 mW a tile and 0.3 mW at the top.

Near-path use (run lp_nearcount)
--------------------------------

Each FP32 adder registers both a near and a far path result, and uses the
near one only for an effective subtraction of operands whose exponents
are at most one apart. To price a gate on the near path's registers, a
scratch copy of release 1.1's RTL (not committed) counted, in every
opa_fp32_add instance, the stage edges and the edges whose operands need
the near path, over both workload runs in the simulator:

.. list-table:: Share of stage edges that need the near path
   :header-rows: 1

   * - Adders
     - K = 256
     - K = 8
   * - tile post-adds (16)
     - 26 to 32%
     - 27 to 31%
   * - tile accumulate adders (16)
     - 2 to 5%
     - 7 to 9%
   * - x feeder adders (2)
     - 12 to 14%
     - 12 to 14%
   * - y feeder adders (8)
     - 11 to 15%
     - 11 to 17%

The near path's 32 registers of one adder draw 0.06 mW in the tile (0.03
in a y feeder), and the logic that only they feed about 0.1 mW more
(0.04), in run lp_measure's tables.

Where the power goes, and what the figure leaves out
-----------------------------------------------------

* In the tile the arithmetic (three multipliers, four adders) draws 5.8 mW
  of 10.16, and it is busy in 87% of the cycles of the workload run, so
  gating the stages further saves little. The clock tree and gates draw
  1.64 mW, half as much as the registers that they clock (3.13 mW).
* The tile's passing-bus stage, drain chain and read selects are clocked
  on every edge. The passing bus carries new data in every cycle of the
  workload run (0.25 toggles a bit a cycle), so it gains nothing from a
  gate. The drain chain changes in 0.3% of its clock edges at K = 256.
* At the top, the clock tree and gates draw 4.9 mW (the report's clock
  network figure, 4.87 mW, leaves out the gates' enable logic), the
  largest part of the top's own 18.40 mW. Its tree drives the 6,662 registers through 833
  buffers, 804 of them BUFx12. The load port register (522 bits) takes
  ld_data on every edge, although a beat is accepted in about one cycle
  in ten.
* The drain output register's gate is enabled in every cycle, because the
  result port's register takes a new value whenever res_ready allows. It
  drives res_data, a port, so it stays as it is.
* Leakage is 0.3% of the tile's power and 2.7% of the top's own cells'
  (the SRAMs' 1.29 mW aside), because the typical corner is at 25 C.
* Left out of every figure: glitches, since the activity comes from a run
  without cell delays; the tile's own clock port driver and the top's port
  drivers outside the block. The SRAMs' 61.4 mW is fixed, so no change of
  the tiles or the top's cells can recover any of it.

The breakdown's own files are build/lp_measure/*.breakdown.txt of this
run; they are not committed.

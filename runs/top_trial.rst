Top level: trial floorplan, power grid and placement
====================================================

These runs took duckweed_opa through synthesis, scan swap, floorplan, power
grid, placement and repair at the slow corner, to check the floorplan of the
plan ("Floorplan") against the synthesized netlist. The first runs used a
stand-in tile abstract (90 x 90 um, Liberty at the 60% boundary budgets). The
decisive ones used the views that the tile flow writes from its placed tile
(65.664 x 64.800 um, ideal clock inside the tile), so every figure below that
crosses a tile pin is an estimate until the tile is routed.

Floorplan
---------

The floorplan script derives every size from the tile and SRAM LEFs. Tile
origins sit on a common multiple of the pitches of the tile's pin layers
(48 nm, for M4 and M5), and the tile pitch is the largest multiple of that
grid within the tile width plus 10 um, which gives channels of 9.984 um in
both directions. The die comes out at 382.374 x 204.120 um.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - array, south-east corner
     - u_tile_r0_c0 to u_tile_r1_c3, R0, tile row 1 on the core's south edge,
       column 3 on its east edge
   * - vertical channels
     - placement blockages and no rows, so no cells, taps or end caps
   * - west band, 85.4 um
     - a 16 um strip of port logic, then for each tile row u_xbuf_2r (MY) and
       u_xbuf_2r+1 (R0) facing each other across a 20 um feeder strip, then
       one channel width of wires to column 0
   * - north-west corner
     - u_drain_0 (MY) and u_drain_1 (R0), facing a 20 um strip of result
       logic between them
   * - north band, 60 um
     - u_ybuf_c above column c, at the column's east end and R0, so that its
       pins face the tile's y inputs in the west part of the column, with a
       14 um strip below for the passing-bus entry registers
   * - north and south edges
     - pb_in and pb_out ports on the M5 track of the tile pin that each one
       feeds or is driven by

The plan had each row's x SRAMs stacked beside the row, which needs a row at
least 88 um tall. The placed tile is 64.8 um tall, so the pair now stands side
by side and the west band is 85.4 um wide instead of about 60.

The power grid has M1 and M2 rails under M7 straps (0.544 um every 10.8 um),
with M8 and M9 straps (1.6 um every 21.6 um) above, and M9 as the supply pins.
Each SRAM gets M5 and M6 straps over it, and each tile is joined from the M7
straps to its M6 straps. check_power_grid found every shape of VDD and VSS
connected.

Results
-------

With the placed tile's views and the scan tails described below:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells (tiles and SRAMs aside)
     - 29,687, of which 6,653 registers
   * - cells after placement and repair (taps aside)
     - 29,647, of which 146 hold buffers, SLVT 4.0%
   * - die
     - 382.374 x 204.120 um
   * - standard-cell area over free core area
     - 5,254 um2 over 25,224 um2, 21%
   * - core utilization with macros
     - 62%
   * - setup WNS and TNS at SS, func as sign-off reads it
     - -10.2 ps and -69.0 ps, on the seven lockup latches of chains 8 to 14
   * - setup WNS at SS, every other endpoint
     - +8.3 ps
   * - hold WNS at SS, ideal clocks
     - -6.8 ps, at input ports before the tree
   * - pin alignment (scripts/pin_alignment.py)
     - PASS, 1,970 tile-to-tile nets and 544 pb_out ports on their tracks
   * - the same with u_tile_r0_c1 moved up by one M4 track
     - FAIL, 579 nets misaligned
   * - global route of the placed design
     - 2 gcell edges 2 tracks over, beside the pins of u_drain_1; WNS -10.3 ps
   * - signoff --early on the placed DEF
     - lock, placement (taps), sdc, constrained and exceptions pass

By path class, the worst setup slack at placement was:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack
   * - SRAM read data to registers
     - +155.6 ps
   * - registers to SRAM inputs
     - +219.8 ps
   * - top registers to tile inputs
     - +164.7 ps
   * - tile to tile
     - +324.5 ps
   * - tile outputs to top registers
     - +62.9 ps
   * - input ports
     - +130.9 ps
   * - output ports
     - -10.2 ps
   * - clk to aclk, aclk to clk
     - +405.0 ps, +386.8 ps

Runs that decided something
---------------------------

The first placement on the stand-in missed by 912 ps, with test_mode paths at
-550 ps and scan_en paths at -362 ps behind the scan_out paths. Layout had
left both test controls free, so that the shift paths get hold repair. That
timed test_mode through the reset bypass to every register, and scan_en to
every SE pin and to the eight tiles, at the functional period, which sign-off
never does. Repair strung 20 inverters on scan_en. The functional SDC now
holds test_mode low in layout too, and cuts only the setup check from scan_en,
in layout only.

The placed tile's views then left only the scan_out ports of chains 0 to 7.
These chains leave tile column 3 through the tile's lockup latch, which opens
on the falling edge, and func times scan_out at 40% of the period:

::

    452.0  clock clk (fall edge)
    526.3 v u_tile_r0_c3/scan_out[3] (opa_tile)
    886.6 v scan_out[2] (out), after 11 buffers over some 300 um
    515.4   data required time

The latch alone arrives after the required time, so no repair can close it.
flow/duckweed_opa/scan_tail.tcl ends each of these chains in one rising-edge
scan flop of the top, fixed on the first row above its tile. The latch then
has half a cycle to that flop and the flop a whole cycle to the port. A run
that also left out the lockup latches at the ends of chains 8 to 14 met at
+43 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Failing ends
   * - stand-in, test controls free in layout
     - -912 ps
     - -14,129 ps
     - 56
   * - stand-in, test_mode held, scan_en setup cut
     - -914 ps
     - -6,735 ps
     - 15
   * - placed tile views
     - -371 ps
     - -2,705 ps
     - 15
   * - placed tile views, scan tails
     - -10.2 ps
     - -69.0 ps
     - 7
   * - placed tile views, scan tails, no lockups at port ends
     - +43.0 ps
     - 0
     - 0

Two smaller faults showed on the way. The shared stitch named the lockup
latches of each clock domain from 0 again, so the aclk chain stopped it, and
it placed every latch at the core's east edge while the top's scan_out ports
are on the west edge. The trial used a copy with one count for all latches and
each latch at the edge nearest its port. And the placement step first kept
every net from a tile to a port untouched, which left the 300 um scan_out nets
unbuffered (-598 ps). Only nets that run straight across to their port (the
passing bus out) are kept now.

Open items
----------

- scan_tail.tcl must run after the chains are stitched, which the shared
  placement script does not do yet, and the flow check then counts the eight
  tail flops as on no chain, since it does not follow chains through tiles.
- The lockup latches at the ends of chains 8 to 14 miss their port budget by
  about 10 ps. A chain that ends at a port needs no lockup latch.
- The tile views were written from the placed tile without its clock tree,
  so the boundary paths above will move once the tile is routed.
- Static IR drop, the clock tree, hold repair, routing and the fast corner
  were not run.

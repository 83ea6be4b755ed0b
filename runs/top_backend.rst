Top level: clock tree and the first global route
=================================================

These runs took duckweed_opa from its placed layout through the clock tree
and its repair at the slow and fast corners, with the views of the routed
tile (T_tile of 108 to 155 ps at SS and 67 to 95 ps at FF, clk pin 6 fF).
The tiles are read as Liberty views, so a tile's registers are counted at
its clk pin plus the view's clock tree path, and flat timing across the
hierarchy was not run. Every figure uses placement parasitics unless it says
otherwise, and figures that rest on the SRAMs are estimates.

Clock structure
---------------

The tree builder builds clk and aclk from their west ports over the top's
own registers and clock gates only. flow/duckweed_opa/cts.tcl takes the
clock pins of the ten SRAMs and eight tiles off the net first, and
flow/duckweed_opa/cts_post.tcl builds the rest once the tree stands:

.. list-table::
   :header-rows: 1

   * - Part
     - How it is built
   * - tile trunk
     - BUFx16f repeaters every 60 um from the clk port east along the
       horizontal channel to one root midway between columns 1 and 2, a
       branch for each pair of columns, and a leaf for each tile in the
       channel on the tile's column, so every leaf has the same 37 um to its
       pin
   * - trunk against registers
     - pads (BUFx2) on whichever side is early, until the tile registers
       (pin plus the mean of the view's min and max tree path) meet the
       top's mean at both corners
   * - SRAM clocks
     - a tap buffer on an ungated tree net, repeaters where the tap is far,
       a buffer beside the SRAM's clk pin, and pads beside the tap, aimed
       40 ps ahead of the mean arrival of the registers that drive the SRAM
   * - aclk
     - BUFx12 pads after the port, each driving 40 um of wire like a tree
       stage, until aclk's registers meet clk's mean at both corners
   * - scan_en
     - the buffer tree from placement, unchanged

Each hand-built cell is set dont_touch, so repair leaves the structure alone.

Results
-------

The last run (build/topcts/v3, settings as committed) with the shared clock
tree stage, measured by scripts/clock_skew.tcl at each corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - insertion delay, latest register
     - 444.0 ps
     - 276.3 ps
     - 646 ps
   * - skew over top and tile registers
     - 48.5 ps
     - 29.5 ps
     - 120 ps
   * - mean arrival, clk registers
     - 401.8 ps
     - 244.3 ps
     -
   * - neighbouring tile clock pins, worst pair
     - 1.3 ps
     - 1.1 ps
     - 20 ps
   * - tile registers against the clk mean
     - -4.0 to -2.4 ps
     - -0.2 to +1.3 ps
     -
   * - SRAM lead, nine SRAMs
     - 33.2 to 50.5 ps
     - 23.0 to 39.3 ps
     - 25 to 55 ps (SS), 10 to 55 ps (FF)
   * - SRAM lead, u_ybuf_3
     - -6.5 ps (miss)
     - 10.1 ps
     -
   * - aclk registers against clk registers
     - +0.3 ps
     - +1.7 ps
     - within 20 ps
   * - port registers off their clock's mean, worst group
     - 9.9 ps (passing_in)
     - 7.3 ps (passing_in)
     - 30 ps
   * - setup WNS and TNS after repair
     - +36.8 ps, 0
     - +223.1 ps, 0
     -
   * - hold WNS and TNS after repair
     - +19.6 ps, 0
     - +6.2 ps, 0
     -
   * - slew, capacitance and fanout violations
     - none
     -
     -

The SS bar of 25 to 55 ps puts the 40 ps lead within 15 ps. At FF the same
lead shrinks with the cells to about 60%, so that corner checks only that it
stays 10 ps ahead. The aclk bar of 20 ps is our own. The tree builder gave
369.5 to 398.3 ps of latency and 28.8 ps of skew for clk (its own figures,
without derates), and the trunk and pads added one register pad of about
25 ps.

Hold repair added 4,099 cells (HB1 1,540, HB2 1,372, HB3 586, HB4 574, and
BUFx2), 301.4 um2, which is 5.3% of the top's 5,660 um2 of cell area against
the limit of 7%.

Runs that decided something
---------------------------

**Placed tile views.** The first runs used the tile views written from the
placed tile, whose clk pin is the whole unbuffered tile net (215 fF). The
leaf drove it through 37 um of channel wire, which alone took 200 ps, so the
trunk reached the pins at 526 ps at SS and the register tree had to be padded
to 542 ps. At FF the wire part does not shrink with the cells, and the tiles
were 110 ps behind the top's registers (skew 138 ps). The routed tile's
views replaced them, with a 6 fF pin, and the trunk fell to 268 ps at SS.

**SRAM taps.** A single buffer beside the tap drove up to 150 um to the SRAM
pin (slew 147 ps), and a single buffer beside the SRAM put that wire on the
tree net and moved the registers on it by 29 ps. Two buffers, one at each
end, fixed both. A tap at the tree's root for u_ybuf_3 then gave a 422 ps
slew at the pin-side buffer and a lead of 0 ps at FF, because the long wire
does not scale with the cells. Repeaters every 60 um cleared the slew, but
no ungated tree net in the north-east corner is early enough once the
repeaters are counted, so u_ybuf_3's clock comes 6.5 ps after its input
registers at SS. Its inputs are held by hold repair instead.

**aclk pads.** A chain of BUFx2 pads with no wire brought aclk's registers
to clk's mean at SS, but at FF they were 24 ps early, since cells alone
speed up more than the tree's mix of cells and wire. Matching at both
corners left SS and FF 20 ps apart in opposite directions. BUFx12 pads that
each drive 40 um of wire track the tree, and both corners are within 2 ps.

**T_tile.** Matching the trunk to the view's max clock tree path put the
tile registers 22.8 ps early on average, as the view's paths span 108 to
155 ps. The hook now aims at the middle of the two.

**Hold at the input ports.** Port delays count from one register's arrival
(the SDC's mean-arrival reference pin), and the timer gives no reconvergence
credit between that pin's clock path and the capturing register's. Every
input port register therefore loses the early and late derates on the whole
insertion delay, about 40 ps at SS:

::

    243.5 ^ u_seq.read_pointer_q[0]$_DFF_P_/CLK   (reference pin, early)
    246.5 v u_load.port_beat_q[148]$_DFF_P_/D
    278.0 ^ u_load.port_beat_q[148]$_DFF_P_/CLK   (late)
      0.0   clock reconvergence pessimism
    -44.2   slack (VIOLATED)                      (FF)

The stage's default cap of 10% more cells stopped hold repair (RSZ-0060),
so the settings raise it to 20%. Of the 2,300 endpoints that missed hold at
FF before repair, 512 were ld_data, about 50 the AXI inputs, 140 the aclk to
clk crossing and most of the rest scan shift neighbours.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - Register pads
     - aclk offset SS, FF
     - Skew SS, FF
     - Hold cells, area share
   * - first trunk
     - placed
     - 3
     - +4.5 ps, -21.7 ps
     - 13.2 ps, 138.0 ps
     - not repaired
   * - routed views, T_tile at max path
     - routed
     - 2
     - +12.3 ps, -23.9 ps
     - 62.8 ps, 43.4 ps
     - 4,798, 6.3%
   * - mid path, wire pads, repeated SRAM taps
     - routed
     - 1
     - +0.3 ps, +1.7 ps
     - 48.5 ps, 29.5 ps
     - 4,099, 5.3%

Global route
------------

The shared route stage was run to the end of its global route and repair on
the layout of the second row above (before the wire pads and SRAM
repeaters). Global routing left 3 gcell edges 3 tracks over before repair
and 5 edges 5 tracks over after. On global-route wires hold repair added a
further 4,790 cells, which takes the hold cells to 9,514 and 10.6% of the
cell area, and still left FF hold at -11.7 ps (TNS -1,379 ps), with setup at
+28.3 ps at SS. This repair did not converge, and its cause is not found
yet. The clock latencies rose by 12 to 16 ps from placement to global-route
wires, and the reference pin of the port delays is chosen when the
constraints are read, so both want looking at first. The clock figures were
not measured on global-route wires.

Not run or not checked
----------------------

- Flat timing with the tiles' netlists and parasitics, so the tile
  registers' arrivals come from the view's two tree-path figures.
- The last layout was not taken through global or detailed routing.
- signoff was not run on any of these layouts.
- scripts/clock_skew.tcl reads placement or global-route estimates, or a
  SPEF. It was seen to fail on a stand-in (tests/cases/clock_skew_fault.tcl,
  three BUFx2 ahead of u_tile_r0_c1's clk pin): three neighbour pairs at
  59 to 61 ps, exit 1.

The check runs in the layout tool from the project's root, once a corner,
with the level's variables of the flow set and CORNER (slow or fast) and
CLOCK_STAGE (5_cts) added. It writes reports/clock_skew_CORNER.txt under the
build folder and exits 1 on any miss.

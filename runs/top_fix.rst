Top level: passing-bus port buffers and routed clock aims
=========================================================

These runs used a copy of the routed top (duckweed_opa, routed tile views)
to look at two open items: the 544 pb_out ports that have no buffer, and the
SRAM clock leads and aclk offset that miss once the layout is routed. Neither
item is fixed yet, and the committed scripts are unchanged.

Starting point
--------------

Figures of the routed layout, from the final stage and scripts/clock_skew.tcl
on its SPEF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, SS
     - +35.6 ps
   * - hold WNS, FF and SS
     - +2.4 ps, +18.2 ps
   * - hold cells (hold*), share of cell area
     - 4,505, 5.60%
   * - router violations
     - 0
   * - pin alignment
     - PASS, 1,970 tile-to-tile nets, 544 pb_out ports
   * - SRAM lead, SS (25 to 55 ps)
     - u_drain_1 14.3 ps, u_xbuf_3 19.2 ps, u_ybuf_3 -7.5 ps, the rest 28.8 to 47.0 ps
   * - SRAM lead, FF (10 to 55 ps)
     - u_ybuf_3 7.7 ps, the rest 14.4 to 34.8 ps
   * - aclk registers after clk's, SS and FF (20 ps)
     - 32.8 ps, 15.6 ps

Passing-bus outputs
-------------------

The tile's pb_out pins are 0.144 um apart at the closest, and a BUFx2 is
0.27 um wide, so two rows under tile row 1 let each port buffer sit under its
own pin. The derivation moves the array up by two rows plus the 2 um halo
(array origin y from 2.160 to 4.704 um, die 382.374 x 206.550 um). The
straight-net rule of the placement step would then keep only tile-to-tile
nets dont_touch, and leave the port nets free for their buffer. The port
buffer step stays as it is, since it rightly skips every dont_touch net.

The two rows did not survive. With the tiles at 4.704 um, cut_rows with a
y halo of 2.0 um removed every row under the array, although the lowest one
ends 2.27 um below the tile. With a y halo of 1.0 to 1.8 um it kept every
row up to 4.59 to 4.86 um, which is one that overlaps the tile:

::

    halo_y 2.0    rows under the array: only 6 um stubs in the vertical channels
    halo_y 1.8    full-width rows at 2.16, 2.43, ..., 4.59 um

Laying the two rows again after cut_rows did not help, because the tap step
cuts the rows again around the macros and removes them a second time. Before
this strip can be built, we need to know how the cut treats a halo in y. It
may then take a halo of its own for the tap step, which the shared
floorplan script reads as tap_halo.

Clock aims on placement wires
-----------------------------

The same routed database was timed twice, with placement estimates and with
its extracted SPEF. Read this way, the estimate puts the clk tree 41.2 ps
late at SS (404.6 against 363.5 ps at the mean register) and 26.6 ps late at
FF. The excess grows along the tree at about 11% of the estimated arrival at
both corners. At the tree nets it is 14.4 ps at clkbuf_0_clk (124 ps) and
36 to 46 ps at the leaf buffers (290 to 400 ps). Pads that drive no wire
add nothing to it:

.. list-table::
   :header-rows: 1

   * - SRAM, tap net
     - Pads
     - Estimate minus extracted at its clk pin, SS
     - Change in lead once routed, SS
   * - u_drain_1, clkbuf_0_clk
     - 7
     - 17.7 ps
     - -22.6 ps
   * - u_xbuf_3, clkbuf_0_clk
     - 7
     - 16.5 ps
     - -27.3 ps
   * - u_xbuf_0 to u_xbuf_2, leaf nets
     - 0 to 1
     - 39.4 to 41.9 ps
     - within 2 ps
   * - u_ybuf_3, clkbuf_1_0__f_clk and 4 repeaters
     - 0
     - 47.4 ps
     - +5.7 ps

The driving registers lose the whole excess of the tree and an SRAM tapped
at the root loses only the root's share, so every lead aimed from a root tap
with pads comes out 20 to 27 ps short. The aclk pads are BUFx12 cells, each
driving a 40 um hop. Their chain has an excess of only 1 to 2 ps a pad, and
all of aclk only 19.7 ps at SS. The pads therefore keep their delay once
routed while clk's tree gets 41.2 ps faster, which is the 22.5 ps by which
aclk ends up later than at placement (estimate -10.3 ps, routed +32.8 ps).

Two corrections follow from this, neither of them run yet. The first scales
the tree part of each estimated arrival by the measured ratio (0.89 at both
corners) and leaves pad delay as it is, when the SRAM taps and the aclk pads
are aimed. The second ranks SRAM taps on how much of the tree they share
with the driving registers, so that the two lose the same excess. The
simple ratio does not fit the aclk chain. It predicts 42 ps against the
32.8 ps measured, because the hops have some excess of their own. u_ybuf_3
also has no tree net in the north-east corner that is early enough even on
extracted wires, so it needs a different tap structure.

Not run or not checked
----------------------

- No layout with a south strip was placed, routed or timed, so there are no
  figures after a fix for either item.
- The set_wire_rc clock and signal values (M4 to M7) left the placement
  estimate within 0.5 ps of the committed figures, so the excess does not
  come from the per-micron wire values.

South strip for the passing-bus port buffers
--------------------------------------------

The cut of the rows around the macros was probed on the floorplan alone,
with the array at 4.704 um and the x halo at 2.0 um. The y halo is exact:
at 0.5 to 1.73 um every row that ends below the tile less the halo stays.
cut_rows also drops a strip of fewer than three rows (0.81 um) between a
halo and the core edge. With the 2.0 um halo the strip under the array is
0.544 um high, so its two rows go although neither touches the halo:

::

    halo_y 1.73    full-width rows at 2.16, 2.43, 2.70 um (strip 0.814 um)
    halo_y 1.74    none under the array (strip 0.804 um)

The tap step cuts the rows again with a default halo of 2.0 um, and so
drops any rows laid again after cut_rows. The earlier reading that a halo
of 1.0 to 1.8 um keeps a row over the tile came from the row stubs in the
vertical channels, which reach above 4.704 um.

The fix keeps the 2.0 um halo for cut_rows, and then lays the two strip
rows again across the core (south_row_0 and south_row_1, 2.16 to 2.70 um,
2.004 um below the tile). The top's settings give the tap step a halo of
its own, tap_halo {2.0 1.0}, which the shared floorplan script already reads
and which the tile leaves unset. The tap step then keeps the strip and taps
it (34 taps and end caps in the two rows). The level's floorplan stops with
an error if that y halo would leave fewer than three rows under the array.
The straight-net rule of the placement step now keeps only tile-to-tile nets
dont_touch, so the port buffer step buffers each pb_out port at its pin.
All 544 buffers land in the strip, 292 in the lower row and 252 in the upper
one, with their centres within 0.17 um of the tile pin's x. Each tile pin
drives its buffer alone, and every pb_out port stays at the x of its tile
pin. The die grows from 204.120 to 206.550 um in height.

The layout was run from the floorplan to the final stage twice, on copies
of the routed top. One used the working clock-tree scripts, which had other
edits in progress, and the other the committed ones. The sign-off columns
come from signoff run --only electrical,slack on each copy's routed DEF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - Strip, committed tree scripts
     - Strip, tree scripts being edited
   * - unbuffered outputs, tree and route logs
     - 544, 544
     - 0, 0
     - 0, 0
   * - outputs buffered at the tree stage
     - 21
     - 559
     - 559
   * - sign-off electrical
     - port_buffers fails
     - PASS, 13 of 13
     - PASS, 13 of 13
   * - pb_out setup slack, SS (362 ps output delay)
     - 270.2 ps
     - 231.0 ps
     - 246.4 ps
   * - pb_out hold slack, FF
     - 11.1 ps
     - 46.2 ps
     - 37.3 ps
   * - slowest pb_out port slew, SS
     - 65.2 ps
     - 44.7 ps
     - 44.7 ps
   * - setup WNS, SS (flow)
     - +35.6 ps
     - +39.0 ps
     - +29.9 ps
   * - hold WNS, FF and SS (flow)
     - +2.4 ps, +18.2 ps
     - -1.3 ps, +10.8 ps
     - +0.7 ps, +16.5 ps
   * - sign-off setup and hold slack
     - +44.6 ps, +1.3 ps
     - +47.0 ps, +1.6 ps
     - +37.8 ps, -3.3 ps
   * - hold cells, share of cell area
     - 4,505, 5.60%
     - 3,499, 4.51%
     - 4,121, 5.10%
   * - router violations
     - 0
     - 0
     - 0
   * - pin alignment
     - PASS, 1,970 nets
     - PASS, 1,970 nets
     - PASS, 1,970 nets

The worst pb_out path now runs from u_tile_r1_c0's clock pin through
pb_out[134] (315.2 ps) and its BUFx2 (34.7 ps) to pb_out_ctrl[6], which
arrives at 603.7 ps against 850.1 ps required. The flow's -1.3 ps of hold
with the committed tree scripts is on scan_in[4] to u_tile_r1_c0/scan_in[0]
and is met at sign-off. The -3.3 ps at sign-off with the scripts being
edited is on u_seq.done_count_q[0] to u_regs.done_copy_q[0], the path that
had 1.3 ps before. Both are hold margins of a few picoseconds, not pb_out
paths.

Not run or not checked:

- scripts/pin_alignment.py checks a port only on a net from a tile pin
  straight to the port, so it no longer sees the pb_out ports once each
  passes through a buffer. They were checked instead by tracing each port
  through its buffer to the tile pin on the routed database. The script
  should follow one buffer to keep this check.
- With the committed tree scripts the placement, macros, routing and clocks
  sign-off checks pass. DRC, LVS, antenna, IR and the rest of sign-off were
  not run on either copy, and no GDS was written.

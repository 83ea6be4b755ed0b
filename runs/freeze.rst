RTL freeze: the tile outline at 64% and the routed clock trims
===============================================================

Two runs fixed the tile outline for RTL freeze and closed the clock-tree
check at the top. Both are ``make layout`` with six threads, followed by
``make own-checks`` and sign-off's layout and timing checks on the routed
layouts.

Tile outline
------------

The tile of run route_dcbb649 was sized from its first synthesis and
routed at 60.1%, against the 64% that the specification asks for at RTL
freeze. It placed 2,374 um2 of cells, so at 64% the core needs 3,710 um2.
We kept the core height of 62.64 um, since the die height must stay a
multiple of 4.32 um for the west and east pins, and snapped the width up to
36 steps of 1.728 um. Run route_f83ccd4 is the layout of both levels with
that outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - route_dcbb649
     - route_f83ccd4
   * - tile die (um)
     - 65.664 x 64.800
     - 62.208 x 64.800
   * - tile core (um2)
     - 3,951
     - 3,734
   * - tile utilization, placed and routed
     - 55.4%, 60.1%
     - 58.7%, 63.3%
   * - tile setup WNS at SS, placed (ideal clocks)
     - +9.1 ps
     - +16.1 ps
   * - tile cells, routed
     - 17,278
     - 17,179
   * - router violations, tile and top
     - 0, 0
     - 0, 0
   * - top die (um)
     - 382.374 x 206.550
     - 368.550 x 206.550

The narrower tile placed with more slack, since its longest wires got
shorter. The flow's own final report of the tile shows -4.4 ps of hold at
FF on ten paths from scan_en to scan-enable pins. The flow leaves scan_en
free and gives it the 50 ps neighbour lead of a data input, so that shift
paths get hold repair. Repair took those buffers back because they cost
setup on the same paths. Sign-off holds scan_en constant in the functional
mode and gives it 0 to 40% of the 10 ns period in shift mode, and it reads
+7.6 ps of hold on this tile.

The scan shift check failed on the new tile. Its chain trace stopped at a
CKINVDCx16 that timing repair had put on the chain from scan_in[3], since it
followed only BUF, HB and INV cells. The trace now follows clock-type
inverters too, and the check passes at both levels.

SRAM clock leads and aclk
-------------------------

The clock-tree check missed three items on route_f83ccd4. The tree stage
aims the SRAM taps and the aclk pads on placement wires, which put the tree
about 11% later than extraction (runs/top_fix.rst). The new ECO stage
(6_eco) measures the leads and the aclk offset on extracted parasitics,
edits the clock chains and routes the changed nets in place. Its report,
build/duckweed_opa/reports/6_eco_clock.txt, gave these rounds:

::

    round 1: pad 23.2 ps, chain 61.2 ps + 0.538 ps/um at SS
    round 1: u_drain_1.u_macro taps clkbuf_2_0__f_clk (chain), 73.0 ps lead foreseen before 1 pads
    round 1: u_ybuf_2.u_macro taps clkbuf_1_0_0_clk (chain), 62.8 ps lead foreseen before 1 pads
    round 1: u_ybuf_3.u_macro taps clkbuf_3_3__f_clk (single), 61.5 ps lead foreseen before 1 pads
    round 1: one aclk pad fewer
    round 2: u_ybuf_2.u_macro lead +25.6 ps SS, +23.9 ps FF, 1 pads
    round 2: u_ybuf_2.u_macro 1 pads fewer

u_ybuf_3 sits in the north-east corner, where the nearest ungated tree nets
are register leaves that arrive only 8 ps before its drivers. A chain of a
tap buffer, a repeater and the SRAM's buffer from clkbuf_3_3__f_clk took
108 ps over 73 um, so the stage feeds a near SRAM from one buffer beside the
tree net's driver instead (the single form, up to 80 um away). The chain
model is a straight-line fit over the ten chains, and it missed u_ybuf_2
and u_ybuf_3 by 10 to 14 ps, which the pad rounds take up.

A first version of the stage aimed at 30 to 50 ps, a window narrower than
one pad. u_ybuf_3 then went from 50.1 ps with one pad to 29.0 ps with two
and back, and only the round limit stopped it. The window is now 28 to
52 ps at SS and at least 13 ps at FF, 3 ps inside the check's limits, and
the run settled in two rounds.

.. list-table::
   :header-rows: 1

   * - Clock-tree check item
     - Limit
     - route_f83ccd4, SS / FF
     - after the ECO stage, SS / FF
   * - u_drain_0 lead
     - 25 to 55 / at least 10 ps
     - 43.6 / 34.4
     - 42.0 / 33.0
   * - u_drain_1 lead
     -
     - 25.7 / 19.9
     - 45.8 / 35.6
   * - u_xbuf_0 to u_xbuf_3 leads
     -
     - 36.0 to 44.1 / 25.7 to 27.7
     - 36.0 to 44.1 / 25.7 to 27.7
   * - u_ybuf_0 lead
     -
     - 31.3 / 17.7
     - 31.4 / 17.6
   * - u_ybuf_1 lead
     -
     - 44.1 / 34.6
     - 44.4 / 34.9
   * - u_ybuf_2 lead
     -
     - 24.7 (miss) / 18.0
     - 42.1 / 32.3
   * - u_ybuf_3 lead
     -
     - 22.9 (miss) / 16.9
     - 47.4 / 25.2
   * - aclk registers against clk
     - within 20 ps
     - 30.9 (miss) / 22.1 (miss)
     - -4.6 / +0.8
   * - insertion delay, latest register
     - at most 646 ps
     - 419.3 / 255.1
     - 409.9 / 254.4
   * - skew, top and tile registers
     - at most 120 ps
     - 47.7 / 39.4
     - 47.6 / 39.3
   * - port registers, worst off the mean
     - 30 ps
     - 15.6 / 15.7
     - 16.5 / 15.2

The stage routed 11 and then 1 nets again in its two rounds, with no router
violation, and the flow's slack moved from +14.4 to +13.2 ps of setup at SS
and from +2.6 to +2.2 ps of hold at FF. Sign-off's figures for the trimmed
layouts are in runs/README.rst (run freeze_13c6072).

Not run or not checked here: DRC, LVS, IR drop, power, gate-level
simulation and the other whole-run checks, which the whole sign-off runs
of both levels cover (runs/README.rst).

Tile: clock tree, routing and GDS
=================================

These runs took the placed opa_tile (4_place, 15,429 cells, 2,189 um2,
55.4% utilization) through the clock tree, hold repair, routing,
extraction and the GDS merge, and wrote its routed views for the top. The
outline and pins stayed as placed. The tree, repair and routing stages load
the slow and the fast libraries together, so setup is repaired at SS and
hold at both corners. Timing is with 5% OCV, 27 ps of setup and 8 ps of
hold uncertainty, and the 50 ps neighbour lead on every input. Figures
after the tree use placement estimates, and figures after routing use the
extracted wires. The kit has one set of extraction rules, so both corners
read the same parasitics.

Runs
----

Both runs are ``make opa_tile-final opa_tile-views`` on the same placement.
Run backend_first had no port buffers and no hold margin at global route.
Run backend_ports buffers the inputs right after the tree and keeps 5 ps of
hold in hand at the tree and at global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - backend_first
     - backend_ports
   * - Cells, routed (no taps or fill)
     - 17,092
     - 17,262
   * - Cell area, routed
     - 2,339.5 um2
     - 2,352.7 um2
   * - Utilization, routed (cells and taps)
     - 59.7%
     - 60.1%
   * - SS setup WNS, TNS after the tree, before repair
     - -11.1 ps, -44.6 ps
     - -11.1 ps, -119.8 ps
   * - SS setup WNS after tree repair
     - +0.6 ps
     - +0.6 ps
   * - FF hold WNS, TNS after tree repair
     - -14.5 ps, -47.1 ps
     - -10.0 ps, -20.4 ps
   * - SS setup WNS, TNS routed
     - +2.2 ps, 0
     - +4.2 ps, 0
   * - SS hold WNS routed
     - +20.2 ps
     - +25.1 ps
   * - FF hold WNS, TNS routed
     - -17.7 ps, -55.7 ps
     - -12.6 ps, -37.7 ps
   * - FF setup WNS routed
     - +70.1 ps
     - +73.4 ps
   * - Hold cells, share of cell area
     - about 1,400, 4.8% (cells added by repair)
     - 1,222 (95.4 um2), 4.1%
   * - Input port buffers
     - none
     - 344
   * - Router violations, unrouted nets
     - 0, 0
     - 0, 0
   * - Antenna violations
     - 0 (the kit has no rules)
     - 0 (the kit has no rules)
   * - Sign-off, routed (own --out, --only)
     - slack and electrical fail
     - slack fails on four scan inputs

In both runs the only failing endpoints after routing are the four scan
inputs (see below). Sign-off read backend_ports within 3 ps of the flow:
setup +1.0 ps at SS (x_in_data[50] into x_data_q[50]), hold -12.6 ps at FF
on the same four scan paths, hold +8.7 ps at TT.

Clock tree
----------

The tree has 267 buffers (a BUFx16f root and BUFx12 elsewhere, five levels,
232 leaf buffers) for 1,934 sinks, with 3,930 um of wire. The builder was
held to 25 ps of skew and 60 ps of slew at the registers. It reported a
latency of 154.6 to 181.8 ps and a largest register slew of 20.5 ps.

Insertion is measured at the 1,930 rising-edge registers, each midway
between its early and late arrival. The first figure is with the SDC's
BUFx4 driving the clk pin, and the second from an ideal edge at the pin,
as the Liberty views see it.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean insertion (with driver)
     - T_tile, from the pin
     - Spread at the registers
   * - SS
     - 159.0 ps
     - 139.4 ps (123.7 to 148.5)
     - 24.8 ps
   * - FF
     - 92.4 ps
     - 84.3 ps (74.8 to 91.5)
     - 16.6 ps

The top drives each tile's clk pin T_tile ahead of its own registers. The
clock gates sit up to 122 ps ahead of their last register, so the skew
report, which counts gating checks, shows more than the spread above.
Sign-off's clocks check passed, with every port register inside its 30 ps
window at every corner.

Hold repair
-----------

Almost all hold cells sit on the input paths, which have to cover the
50 ps lead, 8 ps of uncertainty and a capture clock that comes about 15 ps
after the mean at FF, because the input registers hang behind the x and y
clock gates.

.. list-table::
   :header-rows: 1

   * - Path from
     - Cells
     - Area
   * - x_in_data, x_in_ctrl
     - 253
     - 22.0 um2
   * - y_in_data
     - 227
     - 19.9 um2
   * - pb_in
     - 286
     - 23.0 um2
   * - dr_in_data, rst_n, scan_in
     - 15
     - 1.4 um2
   * - scan_en
     - 66
     - 4.2 um2
   * - registers inside the tile
     - 375
     - 24.9 um2

The input paths are held between two limits: the repair at FF adds HB
cells that are about three times slower at SS, and the 60% input budget
leaves 335 ps at SS. They ended with about 4 ps of setup (1 ps in
sign-off) and about 5 ps of hold. scan_en is held constant by both of
sign-off's modes, so its 66 cells are spent only on the flow's own view.

Scan inputs
-----------

Four endpoints, the first flop of each chain, fail hold at FF in every run::

    fail hold/func/FF: -0.012623 ns (at least 0), scan_in[3] to x_data_q[47]$_DFF_P_/SI; 4 of 3893 endpoints miss
    fail hold/shift/FF: -0.012623 ns (at least 0), scan_in[3] to x_data_q[47]$_DFF_P_/SI; 4 of 3893 endpoints miss

The functional constraints give scan_in a window from -50 ps to 633 ps.
The repair log shows the conflict: the hold cells that these paths need at
FF cost more than their whole setup margin at SS, so the repair takes them
back (RSZ-9487). In backend_first the same paths also missed setup at SS by
1.5 ps in sign-off. No cell choice fixes this. The constraints are
pessimistic here, because scan_in comes from a neighbour's lockup latch,
which opens on the falling edge, so it cannot change earlier than half a
period after the neighbour's clock. A trial on a scratch copy, with only
the functional SDC's minimum delay on scan_in raised to half the period
less the 50 ps lead (402 ps), gave FF hold +1.6 ps and SS setup +3.4 ps
after routing, with no failing endpoint. The shift constraints need the
same change (4,950 ps), and the tile's sign-off configuration then needs
scan_in entries to match. The first tile of each row takes scan_in from the
top, which must then meet the tile's hold at that pin itself.

Port buffers
------------

Sign-off failed backend_first on three inputs that fan out to logic
directly::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: dr_in_valid, x_in_ctrl[0], y_in_valid

The other inputs passed only because hold repair had put delay cells in
front of them. The tree stage now puts a BUFx2 at the pin of every input
that meets anything but a buffer, ahead of repair, and the route stage puts
back any that repair took out (none). That buffered 344 inputs. With the
same 5 ps hold margin, a run that added the buffers after repair instead
needed 1,512 hold cells, against 1,222 here, since each port buffer carries
part of the hold delay. The electrical check then passed.

Routing and GDS
---------------

Global routing took 0.3 s, with layer adjustments of 0.5 on M2, 0.4 on M3,
0.2 on M4 and 0.15 on M5 and M6. A routability check on the same placement
reads::

    [INFO GRT-9041] The design will route. The tightest area, (21.7, 11.4) (23.9, 13.7) um, asks for 89% of what detailed routing fills with ease; 0% of the die asks for over 100%

Fill and decap of all three flavours were placed before detailed routing.
The router went from 1,232 violations after its first pass to 0 after
eight optimization iterations, with 82,400 um of wire (M2 15,800, M3
25,300, M4 16,400, M5 17,300, M6 7,500). A fresh run of the router's
checker and a count of the nets without wire found nothing. The GDS merge
takes the kit's three cell libraries and found every cell in them. Pins come
out on datatype 251, which sign-off reads, so no pin copy is needed on this
kit.

Sign-off ran on the routed DEF and GDS with ``--only
placement,grid,routing,antenna,drc,lvs,slack,electrical,clocks,parasitics,corners``.
Everything but slack passed: drc on 36 of 49 windows (14,561 markers in the
nine stock classes, none other), lvs by the net trace, routing with no
open or short. Antenna is N/A on this kit.

Run times
---------

With 6 threads, under 1 GB of memory in every stage:

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - 5_cts (tree, port buffers, repair at both corners)
     - 12.3 s
   * - 6_route (global route, repair, fill, detailed route, extraction)
     - 9.0 s
   * - 7_final (extraction, SPEF, reports)
     - 2.1 s
   * - GDS merge
     - 1.3 s
   * - Views (LEF, one Liberty)
     - 0.7 s, 1.9 s each
   * - Sign-off, the checks above
     - 5 min 21 s

Equivalence
-----------

The routed netlist (6_route.v) went through the same equivalence recipe as
the placed one, on a scratch copy, with scan_en held at 0::

    Verdict: EQUIVALENT (exit 0) ... instances dropped: 0 in the golden, 15258 in the candidate

The dropped instances are the 14,560 fill and decap cells and the 698 taps.

Not checked
-----------

The routed views were not read back by the top's flow, and flat timing
across the hierarchy was not run. Power, IR drop and the rest of sign-off
(function, logic, sdc, constrained, exceptions) were not run on the routed
tile.

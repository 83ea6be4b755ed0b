Top level: hold cells after routing
===================================

The routed top (duckweed_opa, with the routed tile's views) met setup at SS
and hold at FF, but its hold cells took 7.13% of its cell area, over the
specification's limit of 7%. After the clock tree they had been 3,349 cells
and 4.35%, so global-route repair nearly doubled them. These runs start from
the same placed layout (4_place.odb) and rerun the clock tree, routing and
final stages under build/tophold/. build/tophold/base reproduces the routed
layout exactly, figure for figure.

Where the hold cells go
-----------------------

Each hold cell was traced back through its chain to the driver and forward
to the pins that it feeds:

.. list-table::
   :header-rows: 1

   * - Start and end
     - After the tree
     - Added at global route
     - Total
   * - passing bus in (pb_in_data, pb_in_ctrl to pb_q)
     - 964
     - 1,315
     - 2,279
   * - load port (ld_* to u_load)
     - 579
     - 589
     - 1,168
   * - scan shift (Q to SI, scan_in)
     - 1,581
     - 526
     - 2,107
   * - register paths through logic, the clk and aclk crossing among them
     - 122
     - 403
     - 525
   * - AXI inputs
     - 52
     - 7
     - 59
   * - SRAM inputs
     - 51
     - 0
     - 51
   * - scan_en to SE pins
     - 0
     - 3
     - 3
   * - total
     - 3,349
     - 2,843
     - 6,192

Tile inputs took one cell (a scan_in). The two input ports with the most bits
take over half of all hold cells, but their registers did not need them. On
the routed layout, timed in sta with the flow's SPEF, their hold slack at FF
was:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Least slack
     - Median slack
   * - pb_q D
     - 544
     - 18.0 ps
     - 60.8 ps
   * - u_load.port_beat_q D
     - 522
     - 14.9 ps
     - 31.0 ps
   * - SI pins
     - 6,657
     - 5.5 ps
     - 18.3 ps

Cause
-----

Two things add up. First, hold repair with a margin of 0 also pads every end
that meets hold narrowly, up to about 7 ps. At global route only 3 endpoints
still missed hold when the hold pass began, by 0.05 ps at most, and it still
inserted 2,779 cells:

::

    [INFO RSZ-0046] Found 3 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -0.050 |  -0.117 | pb_q\[261\]$_DFF_P_/D
        final |     233 |    2779 |            0 |    +0.3% |   7.152 |   0.000 | u_seq.entry_2_q\[20\]$_DFF_P_/SI

Second, the global-route estimate puts the long clock branches to the port
registers far later than extraction does. The port delays count from one
reference register near the mean arrival, and the timer gives a port path no
reconvergence credit, so each picosecond by which a port register's clock is
estimated late turns into hold that repair then pads. For pb_q[105] at FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Global-route estimate
     - Extracted
   * - reference register, early arrival
     - 220.2 ps
     - 199.1 ps
   * - pb_q[105] clock pin, late arrival
     - 271.6 ps
     - 227.8 ps
   * - gap that the port path must cover
     - 51.4 ps
     - 28.7 ps

The gap was 23 ps too wide at global route, so nearly every passing-bus and
load register fell under the 7 ps that repair keeps in hand and took two or
three more delay cells. The clock mean itself fell from 397 ps on
global-route wires to 358 ps once extracted (SS). The same pessimism, smaller
on placement wires, explains the port cells after the tree.

Fix
---

flow/duckweed_opa/settings.tcl sets route_hold_margin to -0.5 ps, so that
hold repair on global-route wires mends only the ends that miss and no longer
pads those that meet hold narrowly. The explicit hold pass then adds nothing,
and the setup pass's own hold steps add 64 cells. The clock-tree stage keeps
its margin of 0, since its in-hand padding covers the ends that global
routing moves. Detailed routing and extraction then leave FF hold at +2.3 ps
(worst end u_access.origin_x_data_q[59]/SI), and setup at SS gains 19 ps
because fewer delay cells stand in the routing.

Results
-------

Figures from the final stage (SPEF by corner), the clock skew script on the
same SPEF, and the hold-buffer area script. The flow's count takes the cells
named hold*; the script also counts HB cells that setup repair and port
buffering placed under other names (about 1,010 in both runs).

.. list-table::
   :header-rows: 1

   * - Figure
     - base
     - hold_fix
   * - hold cells (hold*), area, share
     - 6,192, 410.9 um2, 7.13%
     - 3,413, 247.6 um2, 4.42%
   * - hold-buffer script (all HB cells)
     - 7,207, 8.15%, FAIL
     - 4,425, 5.47%, PASS
   * - setup WNS, SS
     - +15.6 ps
     - +34.5 ps
   * - hold WNS, FF and SS
     - +5.0 ps, +20.7 ps
     - +2.3 ps, +14.4 ps
   * - port registers off their mean, worst group, SS
     - 10.9 ps (passing_in)
     - 10.6 ps (passing_in)
   * - port registers off their mean, worst group, FF
     - 8.2 ps (passing_out)
     - 8.2 ps (passing_out)
   * - insertion delay, latest register, SS and FF
     - 429.0 ps, 258.9 ps
     - 429.4 ps, 259.0 ps
   * - skew over top and tile registers, SS and FF
     - 70.9 ps, 39.1 ps
     - 71.2 ps, 39.2 ps
   * - neighbouring tile pins, worst pair
     - 1.6 ps
     - 1.6 ps
   * - router violations
     - 0
     - 0

sta on the hold_fix netlist and SPEF, with the functional constraints as
sign-off reads them (scan_en held low), agrees: hold +2.3 ps at FF and
+14.5 ps at SS, setup +35.9 ps at SS, and no failing end. After the fix the
hold cells split as scan shift 1,589, passing bus in 991, load port 608,
register paths through logic 122, AXI inputs 52 and SRAM inputs 51.

Other runs and candidates
-------------------------

**Both stages without in-hand padding** (build/tophold/cts_route_narrow,
margin -0.5 ps after the tree as well). The tree stage took 3,185 cells, but
global routing then found more misses and took the total to 4,257 (5.29%),
with setup at SS down to +8.2 ps. The tree stage's margin stays at 0.

**Estimates from the extraction rules** (build/tophold/rules_estimate). With
the rules read after the tree builder, the estimated clk mean fell to
307 ps against 343 ps (placement wires) and about 330 ps extracted, so the
estimate turned optimistic. The SRAM tap search then found no tree net early
enough for u_ybuf_3 and the stage stopped. Not taken further.

**Reconvergence pessimism removal.** It is already on in the flow's timer
(same_pin), and register paths get their credit there (for example -23.6 ps
on an aclk path). OpenSTA, which sign-off runs, gives a port path with a
reference pin none (0.0 ps on pb_in_data[105] and ld_data[148]), exactly as
the flow does, so there is nothing to add without timing more optimistically
than sign-off.

**Earlier clocks on the input-port registers.** Not needed once the padding
stopped, and with the passing-bus registers already 10.6 ps off the mean at
SS, a lead of more than about 15 ps would leave little of the 30 ps window.

**Hold on scan_en.** Both sign-off modes hold scan_en constant, so its paths
to the SE pins need no hold cells. They took 3 cells in the base run and none
after the fix, so the constraints are left as they are.

**SRAM lead.** u_ybuf_3's clock still comes after its input registers
(-6.1 ps at SS, -1.3 ps at FF) and its inputs are held by repair. All SRAM
inputs together take 51 cells, so this was left alone.

Not run or not checked
----------------------

- signoff itself was not run on these layouts, so its own extraction was
  not compared with the flow's. The FF hold margin of 2.3 ps rests on the
  flow's SPEF.
- Shift-mode timing at 10 ns was not run. The flow times the shift paths with
  scan_en free, and sta's functional run includes every SI end.
- The clock skew script fails in both runs on the same misses, which predate
  this change: the SRAM leads of u_drain_1 (16.3 ps at SS), u_xbuf_2
  (21.7 ps) and u_ybuf_3 (-6.1 ps at SS, -1.3 ps at FF), and aclk registers
  39.0 ps (SS) and 24.7 ps (FF) behind clk's, against 20 ps. Placement wires
  had matched aclk to clk. The extracted clk tree is faster than estimated and
  the aclk pads' wire is not.
- Both runs report max slew at six tile test_mode pins (up to 411.7 ps
  against 320 ps), unchanged by this work.
- Flat timing with the tiles' netlists was not run.

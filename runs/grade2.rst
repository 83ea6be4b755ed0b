1228.8 MHz grade
================

The grade's levels, opa_tile_grade2 and duckweed_opa_grade2, are built by
make from the ECO level's patched sources with the grade's constraints and
the released levels' scripts, with 6 threads. Timing is at SS with 5% OCV
and 27 ps of setup uncertainty unless a line says FF. Worst paths by class
come from scripts/path_classes.tcl, which times a stage on placement
parasitics or, from routing on, on freshly extracted ones.

Run g2_trial_60: first trial at the new clock
---------------------------------------------

The release 1.1 sources went through the whole flow at 813.8 ps, with the
tile constraints of the 1105.92 MHz grade scaled (60% of the period on every
tile input and output, scan 35% out and 70% in). Synthesis gave 14,928
cells (15.6% SLVT) and placement met setup by 10.3 ps with ideal clocks.
Routed, the tile missed setup by 7.2 ps (TNS -25.5 ps), and every internal
class had at least 21.9 ps to spare. The misses were all at the boundary:

::

    class                  slack  startpoint -> endpoint
    boundary_in             -3.5  x_in_data[36] -> x_data_q[36]$_DFF_P_/D
    boundary_out            -7.5  scan_lockup_1/Q -> scan_out[0]

The x input passes a port buffer and four HB delay cells (about 260 ps at
SS) on its way to the register. They are there for the 50 ps neighbour
lead at FF, so they do not shrink with the period, and 60% outside left
the tile 326 ps for them. The outputs had 60 to 98 ps to spare. scan_out
leaves through a lockup latch that opens at the falling edge, which now
comes 45 ps earlier than at 904 ps, and the latch's clock, D to Q and
buffer took 240 ps after it.

Hold at FF missed by 20.6 ps (TNS -4,103 ps) after routing, worst on
scan_en to the flops' SE pins, which the layout leaves free for hold repair
and sign-off holds constant in both modes. The hold repair after global
routing was taken back because it cost setup that setup repair did not win
back, and hold cells took 5.7% of the cell area.

Run g2_trial_55: the grade's own tile split
-------------------------------------------

The grade's tile constraints put 55% of the period on inputs and 65% on
outputs, 120% together as before, and split scan 30% out and 75% in (the
specification, "1228.8 MHz grade"). Synthesis gave 14,925 cells (20.3%
SLVT), placement +11.1 ps. The routed tile meets setup and hold:

.. list-table::
   :header-rows: 1

   * - Tile
     - g2_trial_60
     - g2_trial_55
   * - Setup WNS, TNS at SS (ps)
     - -7.2, -25.5
     - +3.1, 0
   * - Hold WNS at SS, FF (ps)
     - -9.3, -20.6
     - +20.6, +2.5
   * - Hold cells (share of cell area)
     - 5.68%
     - 4.21%
   * - Cell area (um2)
     - 2,456.7
     - 2,354.6
   * - SLVT share of the final netlist
     -
     - 16.4%
   * - Mean clk insertion at SS (ps)
     - 152.7
     - 171.6

The top, synthesized on the new tile's views (30,324 cells, 15.7% SLVT),
met setup by 22.1 ps placed, 5.1 ps after the tree and 1.0 ps routed (a y
feeder's adder into its output register), with hold +14.8 ps at SS and
+5.8 ps at FF and hold cells at 6.57% of its cell area. Its mean clk
insertion is 398 ps at SS with 62 ps of register skew.

Its routed-clock stage (6_eco) then failed. The tree stage had placed 11
aclk pads, which left aclk 15.9 ps late on placement wires and 32.8 ps late
once extracted, over the 20 ps that the clock-tree check allows, and
u_ybuf_0's lead was 54.4 ps, over the stage's 52 ps window. The stage took
an aclk pad out and put a pad in front of u_ybuf_0's clock chain, and the
router left both changed nets without wire:

::

    Violations left: 2 Open.
      1 at ( 3.17 63.85 ) - ( 3.17 63.85 ): more nets than tracks
      1 at ( 185.22 201.58 ) - ( 185.22 201.58 ): more nets than tracks
    eco: 0 violations, 2 unrouted nets after round 1 (aclk clknet_leaf_1_clk)

Both nets keep the tree's wide rule. The aclk port now feeds aclk_pad_9,
which sits with four other BUFx12 pads in three rows within 0.9 um, and the
new pad at u_ybuf_0 stands next to the north edge's port buffers, so the
router found no way in to either pin.

Run g2_eco_clear: routing the clock trim again
----------------------------------------------

The ECO stage's routing step (flow/common/eco.tcl) now clears the wires of
every net with a pin within 3 um of an unrouted net's cells, and then 6 um,
and routes the patch again before it gives up. In the grade-2 top the first
retry cleared 608 nets and routed clean, and the second round of trims
found every lead and aclk inside its window:

::

    eco: round 1, 2 unrouted nets (aclk clknet_leaf_1_clk), 608 nets within 3.0 um cleared
    eco: final: u_ybuf_0.u_macro lead +35.2 ps SS, +24.1 ps FF
    eco: final: aclk registers against clk -3.5 ps SS, -0.1 ps FF

Setup and hold stayed at +1.0 ps and +14.8 ps (SS) and +5.8 ps (FF). The
released levels never take the retry, and make rebuilt their DEFs and
netlists with the sums of run release_323b6d3.

Run g2_pins: the released pins, and hold cells
----------------------------------------------

The LEF comparison had been seen to fail once on a copy of the released
tile's LEF with dr_in_data[0] moved by one track (0.048 um), naming that
pin, and it passed on the grade's tile. Its first run on the grade's top
failed: 637 of 1,888 pins were elsewhere than in release 1.0, because the
pin placer puts the west-edge pins against the synthesized netlist. The
grade's pins.tcl now takes every pin's layer and place from the released
top's floorplan DEF, and the comparison found no difference at either
level. With the pins fixed, hold repair on global-route wires padded 1,630
ends of the north band's port registers (1.6% of the cell area), where that
estimate puts the clock 20 to 45 ps later than extraction. Repair there is
now limited to misses over 10 ps, as the released top's settings explain
for their own margin. The project's hold-cell check then still gave 7.18%:

::

    hold buffers named hold*: 4801, 352.68 um2
    HB delay cells under other names: 1109, 64.68 um2
    FAIL hold buffers: 5910 cells, 417.35 um2, 7.18% of the cell area, under 7% wanted

The passing-bus entry registers sat up to 14.1 ps off the clk mean at FF
(8.6 ps in the 1105.92 MHz top), which costs about 200 more hold cells on
their inputs. A tighter skew bound for the tree builder (12 ps in place of
20) changed nothing, since the builder reported the same tree, and was
taken out again. Four pb_out nets also got a delay cell between the tile
pin and the port buffer, which the pin-alignment check could not trace
through; it now follows buffers and delay cells and still compares the
tracks.

Run g2_hold: delay cells for hold repair alone
----------------------------------------------

936 of the HB cells under other names were rebuffers: setup repair takes
the HB1 delay cell as a small buffer. The grade's top now keeps the HB
cells for hold repair alone (hold_only_cells), and the count fell to
5.38%. That layout missed hold at FF by 0.3 ps once extracted, from
scan_in[15] to u_regs.aw_word_q[9], which repair on global-route wires
had not seen. The ECO stage now repairs hold on extracted wires for any
miss, not only for one that its own edits made, and the top met hold by
7.7 ps at FF with 6.23% of hold cells.

Run g2_review: the plan's review
--------------------------------

A reader with no part in the plan reviewed it on the trial's reports
(the design review, GR-1 to GR-5). GR-1 (pins) and GR-2 (hold cells) were
fixed by the two runs above. For GR-4 the tile split was derived again
from what a tile-to-tile path needs outside the tiles (about 31 ps at SS),
and inputs now take 50% of the period in place of 55%.

Run g2_final: the grade's layouts
---------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - opa_tile_grade2
     - duckweed_opa_grade2
   * - Cells at synthesis
     - 14,972
     - 30,350
   * - Setup WNS at SS, flow's report (ps)
     - +8.1 (scan_en, free in layout)
     - +23.2
   * - Worst functional class at SS (ps)
     - +19.9 (tile inputs)
     - +23.2 (feeders)
   * - Hold WNS at SS, FF (ps)
     - +23.5, +7.5
     - +19.0, +3.4
   * - Hold cells, the project's count
     - 5.08%
     - 6.24%
   * - SLVT share of the final netlist
     - 25.2%
     - 5.6%
   * - Mean clk insertion at SS (ps)
     - 169.0 (from the tile pin)
     - 387.2

Every own check of the grade passes on these layouts: both LEF and bench
comparisons, pin alignment (1,970 tile-to-tile nets), scan shift at both
levels, the four-state reset, hold cells, SLVT share, the clock tree at SS
and FF (latest register 439.3 ps, skew 53.8 ps, neighbouring tile pins
within 1.5 ps, port registers within 19.9 ps of their mean), flat timing
(63 groups at SS and FF; between tiles the worst setup is +206.4 ps and the
worst hold +98.5 ps) and the bump sites.

Run g2_record: the grade's whole sign-off runs
----------------------------------------------

Both levels were signed off whole on the layouts of run g2_final at commit
6a1678c, the tile first, each with ``--record`` since runs/signoff.csv had
no rows for them yet (a plain tile run just before had failed only that
check). Excerpts are in runs/signoff/opa_tile_grade2.txt and
runs/signoff/duckweed_opa_grade2.txt.

::

    SIGNOFF PASS opa_tile_grade2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS duckweed_opa_grade2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - opa_tile_grade2
     - duckweed_opa_grade2
     - opa_tile (1.0)
     - duckweed_opa (1.0)
   * - Setup slack (ps)
     - +20.5
     - +31.2
     - +13.4
     - +42.2
   * - Hold slack (ps)
     - +5.3 (FF)
     - +3.4 (FF)
     - +8.6
     - +0.8
   * - Power (mW)
     - 11.76 (K = 256)
     - 183.2 (K = 8)
     - 10.15
     - 161.1
   * - IR drop, VDD and VSS
     - 0.56%, 0.32%
     - 1.90%, 1.64%
     - 0.51%, 0.24%
     - 1.64%, 1.54%

The tile took 10 minutes and the top 27. The top's IR drop on VDD keeps
only 0.1% of its 2% limit, at the cells of u_tile_r1_c2, since the grade
draws 14% more current through the same mesh.

Release 1.3: spare cells in the 1228.8 MHz grade
=================================================

The spare stage (flow/common/spares.tcl) puts clusters of spare gates, ties
and scan flops into both grade-2 levels after the first global placement,
by the rules of the specification's section "Spare cells". Every run below
is make on the working tree with 6 threads, from synthesis of the tile
onwards, since the tile's views feed the top. Timing figures are the
flow's own reports at SS unless a line says FF or sign-off.

Plan and review
---------------

The plan (commit 3f868a3) sized the clusters from the control logic's
fan-in cones and three cases. The review found SP-1 to SP-4 (design
review, section "Spare cells"): the register block's case did not fit the
spares near u_regs, the wire cost used a buffer's slope for x1 gates,
unused inputs of a used spare cannot stay on their ties, and clusters
landed in the channel between the tile rows. Each is fixed before the
layouts below: dense clusters at u_regs (spare_capacity), per-kind costs
and an 8 um control reach in the tile, the proved forms of
scripts/spare_forms.py, and covering only registers with logic in front of
them, outside the channels.

Run sp_layout1: first layouts
-----------------------------

Tile: 16 clusters, 240 cells. Top: 23 clusters (5 dense), 344 cells. Both
netlists were proved equal to the RTL, the tile passed every check, and
the top's sign-off layout and timing checks passed. Two own checks
failed at the top:

::

    all      design         FF            217.0         -0.7             0             2
    FAIL: 63 groups at 2 corners, 1 rows failing or untimed
    FAIL channels: 15 spares in a channel, such as spare_c10_ao22_0

Flat timing read the hold of res_data[7] at FF 1.8 ps below the top's own
timing (-0.7 against +1.1 ps): the port's budget counts from a register
inside a tile, whose clock the top sees only through the tile's view. The
spare check found cluster c10 in the channel under tile r0_c2. Its target
was the nearest placed cell to the mean of its registers, and global
placement had left that cell over the tile, so legalization moved the
whole cluster into the channel. Targets now avoid macros and their halos,
and the top's ECO stage repairs hold to 3 ps (eco_hold_margin).

Run sp_layout2: the tree moved
------------------------------

With those two fixes the top got 22 clusters, and the tree builder put the
whole clk tree 48 ps later than in sp_layout1 (mean insertion 436 against
388 ps at SS after routing, 477 against 432 ps at the tree stage, one
level more). Setup missed by 1.4 ps at a y feeder, flat timing missed hold
at FF on 23 res_data ports by up to 4.4 ps, and the 3 ps hold margin
padded the top to 6.64% hold cells. The spare flops were sinks of the tree
builder, and the only change before the tree stage was where a few
clusters sat. At the top the spare flops now leave the clock net before
the tree is built and join the finished tree at the nearest ungated leaf
of their domain (spare_flops_after_tree); the tile keeps them as sinks.

Run sp_layout3: final layouts
-----------------------------

Tile as in sp_layout1. Top: 22 clusters (7 for control registers, 5
dense), 329 cells; the tree stage's mean arrival was 432.6 ps (release
1.2: 429.0). Every own check of release 1.2 and the spare check pass at
both levels, both netlists are proved equal to the RTL, and the released
levels' DEFs and netlists keep run release_323b6d3's SHA-256.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Tile 1.2
     - Tile 1.3
     - Top 1.2
     - Top 1.3
   * - Spare cells
     - 0
     - 240
     - 0
     - 329
   * - Cells (own check count)
     - 17,583
     - 17,649
     - 43,506
     - 43,466
   * - Cell area (um2, own check count)
     - 2,392.5
     - 2,375.6
     - 5,830.6
     - 5,854.3
   * - Utilization, placed and routed
     - 58%, 65%
     - 59%, 64%
     - 61%, 61%
     - 61%, 61%
   * - Setup at SS, flow (ps)
     - +8.1
     - +12.7
     - +23.2
     - +25.5
   * - Hold at FF, flow (ps)
     - +7.5
     - +8.0
     - +3.4
     - +4.2
   * - Hold cells
     - 5.08%
     - 5.09%
     - 6.24%
     - 4.96%
   * - SLVT share
     - 25.2%
     - 15.2%
     - 5.6%
     - 6.2%
   * - Clock: latest register, skew at SS (ps)
     -
     -
     - 439.3, 53.8
     - 453.2, 62.1
   * - Flat timing, worst setup and hold of the whole design (ps)
     -
     -
     -
     - +12.7 SS, +0.5 FF

Release 1.2's figures are those of run g2_final. The spares' own area is
27.5 um2 in the tile and 39.1 um2 at the top. Repair and the tree came out
differently around them, so the cell area, the hold cells and the SLVT
share moved by more than the spares themselves in both directions: the
tile has 17 um2 less cell area and 10 points less SLVT than release 1.2,
the top 24 um2 more and 1.28 points fewer hold cells. What the spares
cost directly is their area, about 1% of either level's cells, and their
leakage and clock load.

Whole sign-off runs
-------------------

The whole sign-off run of the tile on the layouts of sp_layout3 (make
grade2-signoff, without --record, beside a CI dry run; run sp_signoff)
passed 27 checks and failed one, the record check:

::

    FAIL  record       14 of 15 items passed, 0 s
            fail power_mw: 11.466, recorded as 11.755 (within 0.235)
    figures: ... cell_area_um2=2375.6 wire_length_um=82624 power_mw=11.466
             setup_slack_ns=0.022258 hold_slack_ns=0.008667 timed_endpoints=8630 ...
    SIGNOFF FAIL opa_tile_grade2 (not signed off): 27 passed; failed: record

The record check holds a run's main figures within 2% of runs/signoff.csv,
which holds release 1.2's. The tile with spares draws 11.47 mW on the same
K = 256 workload against release 1.2's 11.76 mW (2.5% less, with 15.2%
SLVT cells against 25.2%), and its sign-off slack is +22.3 ps setup and
+8.7 ps hold (release 1.2: +20.5 and +5.3). The grade's figures have to
be written again with --record, since this is a new base; until then a
plain whole run of either grade-2 level fails that check. The top's whole
run did not start, because make stopped at the tile's failure.

Run sp_record then ran both levels with --record on the same layouts
(runs/signoff/opa_tile_grade2_spares.txt and
duckweed_opa_grade2_spares.txt), which wrote the grade's figures to
runs/signoff.csv: SIGNOFF PASS at both, 27 and 29 checks passed.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Sign-off figure
     - Tile 1.2
     - Tile 1.3
     - Top 1.2
     - Top 1.3
   * - Setup slack, every mode and corner (ps)
     - +20.5
     - +22.3
     - +31.2
     - +32.3
   * - Hold slack, every mode and corner (ps)
     - +5.3
     - +8.7
     - +3.4
     - +4.4
   * - Power on the same workload run (mW)
     - 11.76 (K = 256)
     - 11.47
     - 183.2 (K = 8)
     - 180.7
   * - IR drop, VDD and VSS
     - 0.56%, 0.32%
     - 0.51%, 0.30%
     - 1.90%, 1.64%
     - 1.85%, 1.60%
   * - Cell area (um2)
     - 2,392.5
     - 2,375.6
     - 5,830.6
     - 5,854.3
   * - Cells at synthesis
     - 14,972
     - 14,972
     - 30,350
     - 30,921

Release 1.2's figures are those of run g2_record. The tile's synthesis is
unchanged; the top's changed with the tile's new views. Power fell with
the tile's SLVT share (leakage) and its smaller cell area; the spares
themselves are idle, and their flops' clock load is part of the figures.

Run sp_fix_trial: a metal-only fix on the base
-----------------------------------------------

make grade2-spare-fix takes the routed tile of sp_layout3 through the
specification's procedure once: drain_active_q takes the inverse of
acc_drain_q (eco/opa_tile_spare_fix_trial.patch). The first try stopped
at the tie cut, since the database refuses to reconnect a dont_touch cell
(ODB-0370); the procedure now clears dont_touch on the spare, its tie net
and the net it joins first.

::

    spare fix: _27855_ (NOR2x1_ASAP7_75t_R) pin A on _01924_
    spare fix: spare_c05_inv_1, 1.4 um from the gate
    spare fix: 0 router violations
    worst slack max 12.7
    worst slack min 8.0
    PASS  frozen       7 of 7 items passed, 42 s
            pass base_layers: 0 changes
            pass layer/M5: 0 changes
            pass layer/V4: 0 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=3

The incremental route on M2 to M4 changed only the three nets concerned
(the source net, the tie net and the new one), so no held-wire session was
needed here; the frozen check proves it either way. The tile's worst setup
and hold in the flow's timing are those of the base (+12.7 and +8.0 ps).
The fixed netlist was proved equal to the patched RTL, and in a scratch
run of the same proof against the unpatched RTL it was not equivalent, so
the proof sees the change. The whole target takes about a minute and is
not part of CI. Not tried: a fix at the top, a fix that needs several
spares or a flop, one at the check's distance bounds, and the held-wire
session.

Release 1.4: building the low-power levels
==========================================

Release 1.4 builds opa_tile_lp and duckweed_opa_lp from release 1.1's
sources with the revision's patch, to bring the block from 161.06 mW to at
most 150.0 mW on the top's sustained workload run (specification, section
"Low-power revision"; measurements in run record "Low-power revision:
release 1.1's power, measured"). Every layout run below is make on the
working tree with 6 threads. Timing figures are the flow's own at SS
(setup) and FF (hold) on extracted wires unless a line says sign-off, and
power figures are the sign-off command's power check on the routed
netlist (power-only runs unless a line says whole run).

RTL and bench
-------------

The patch gates the near-path registers of every opa_fp32_add (four in a
tile, ten in the feeders), the tile's y and drain registers and the load
port register, and drops opa_drain.row_0_valid_q. Each gated register
has a copy that loads as release 1.1's register does, kept for simulation
only, and the patched module stops the simulation if the register differs
from its copy in a cycle in which the logic reads it.

* Release 1.1's eleven bench runs pass on the patched RTL in the
  simulator, and in the sign-off bench of both levels (runs lp_bench).
* Each check was seen to fail on a broken copy of the patched RTL: the
  near gate without the adjacent-exponent term (workload_k8, stopped in
  g_xfeed[0]'s adder), the y gate skipping the wrong element, the drain
  gate without dr_in_valid (both in u_tile_r0_c0) and the port gate
  enabled by ld_valid and ld_wr_x alone (load_during_command).
* Mutants: the top 30 of 30 and 19 of 20 (survivor 92, as in release 1.1);
  the tile 28 of 30 and 15 of 20 (at least 85% and 70%). Coverage 100% of
  lines and branches at both levels. The tile's survivors are discussed
  under "Mutant survivors" below.

Tile runs
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup (ps)
     - Hold (ps)
     - Hold cells
     - Result
   * - lp_tile1
     - kit flavours RVT first (registers, gates, tree), tree BUFx4f and
       BUFx6f under a BUFx8 root, recovery by the router's own option
     - -11.8
     - +1.8
     - 4.40%
     - lockup latches to scan_out, inputs into dr_data_q and scan_en miss
   * - lp_tile2
     - as lp_tile1, LVT scan flops and the LVT lockup latch free for repair
     - -1.9
     - +0.3
     - 4.63%
     - inputs into x_data_q miss behind two HB4 cells
   * - lp_tile3
     - as lp_tile2, LVT delay cells only
     - 
     - -76
     - 
     - stopped at the tree stage: hold repair reached its cell limit
   * - lp_tile4
     - flavours as in release 1.1 (LVT first), the same tree
     - +0.1
     - +1.6
     - 4.56%
     - the router's recovery option changed no cell
   * - lp_tile5
     - as lp_tile4, the flow's own recovery (flow/common/recover_power.tcl)
     - +0.1
     - +2.5
     - 4.68%
     - 5,916 cells raised; 8.81 mW; whole sign-off missed setup by 0.36 ps
   * - lp_tile6
     - as lp_tile5, tree BUFx6f and BUFx8
     - +8.9
     - +4.4
     - 4.38%
     - 5,465 cells raised; 8.90 mW
   * - release 1.1
     - 
     - +10.3
     - +5.4
     - 4.63%
     - 10.16 mW

Runs lp_tile1 to lp_tile3 show why the registers and the tree stay LVT.
With every clock cell RVT the tree slows from FF to SS about as much as
the RVT delay cells on the inputs do, so an input register's early clock
no longer pays for the delay cells that its hold at FF needs, and the
inputs lost about 10 ps of setup against release 1.1:

.. code-block:: text

   x_in_data[44] -> x_data_q[44]  (lp_tile2, SS)
     542.0  771.2 v input external delay
     104.7  938.8 v hold2518/Y (HB4xp67_ASAP7_75t_R)
     111.4 1050.2 v hold2519/Y (HB4xp67_ASAP7_75t_R)
                   -1.9  slack (VIOLATED)

LVT delay cells alone (lp_tile3) slow less from FF to SS, but each gives
less delay, and the tree stage's hold repair reached its limit of 10% more
cells with 76 ps still missing.

In lp_tile4 the router's repair with power recovery rebuilt logic for
area and changed no cell's threshold, so the flow got its own recovery
step on the routed layout: every cell off the clock network whose pins
all keep 10 ps of setup slack takes the next higher threshold (SLVT to
LVT, LVT to RVT), most slack first, and a swap that leaves a pin under
the margin is taken back. A flavour swap keeps the footprint, so no wire
moves. In lp_tile5 it raised 5,916 cells in 73 seconds (1,030 of them scan
flops), and hold repair then added 46 cells for the RVT flops' hold at FF.

The whole sign-off run of lp_tile5 (not recorded) passed every check but
setup, by 0.36 ps on y_in_data[20] into y_data_q[20], an input path with
four delay cells like the one above, since BUFx4f leaves brought the
input registers' clock 20 ps ahead of the mean. lp_tile6 takes BUFx6f
and BUFx8 (the first reserve lever of the plan turned round) and keeps
8.9 ps for 0.09 mW.

Top runs
--------

.. list-table::
   :header-rows: 1

   * - Run
     - Tiles
     - Change
     - Setup (ps)
     - Hold (ps)
     - Hold cells
     - Result
   * - lp_top1
     - lp_tile5
     - tree BUFx4f and BUFx6f, recovery
     - +9.8
     - +9.7
     - 6.45%
     - 11,718 cells raised; 147.29 mW with tiles at 8.81 mW
   * - lp_top2
     - lp_tile6
     - the same
     - +9.6
     - +9.7
     - 7.07%
     - hold cells over the 7% limit
   * - lp_top3
     - lp_tile6
     - hold repair on the routed layout only at failing ends
     - +9.6
     - +3.4
     - 6.31%
     - flat timing -18.2 ps, res_ready into u_drain.u_entry_1_gate
   * - lp_top4
     - lp_tile6
     - 40 ps of recovery margin on paths from the inputs
     - +9.6
     - +3.4
     - 6.31%
     - flat timing -0.7 ps, pb_q[542] to scan_out[10]
   * - lp_top5
     - lp_tile6
     - 40 ps of recovery margin on paths to the outputs too
     - +9.6
     - +3.4
     - 6.31%
     - every own check passes; flat timing +1.0 ps

Hold cells are the flow's count of cells named hold*; the own hold-buffer
check, which also counts delay cells that repair placed for other reasons,
gives 6.96% for lp_top5 (release 1.1: 6.51%).

In lp_top2 the ECO stage's hold repair, aiming at 0 ps, padded 824 ends
to fix five clk to aclk copies (u_regs.done_copy_q) that the routed-clock
fixes left up to 5.7 ps short at FF, because a repair at 0 also pads ends
that meet hold narrowly. lp_top3 repairs only ends that miss, as the
routing stage already did, and took two cells.

Flat timing counts each port's budget from a register inside a tile,
which the top's own timing sees only through the tile's view, and in
lp_top3 it read the path from res_ready into a drain entry gate 28.5 ps
worse than the top's own timing, after recovery had taken that path down
to its 10 ps margin:

.. code-block:: text

   res_ready -> u_drain.u_entry_1_gate.u_icg/ENA (SS)
     top's own timing (6_eco)          +10.3 ps
     flat timing                       -18.2 ps

Recovery therefore keeps 40 ps on every path from an input port and to an
output port (12,510 cells, with the registers at their ends), and raises
10,721 cells elsewhere.

Sign-off
--------

Runs lp_tile_record (opa_tile_lp, on lp_tile6's layout, commit 5e8bee0)
and lp_top_record (duckweed_opa_lp, on lp_top5's, commit 840c62c) are the
levels' first whole sign-off runs with --record, and both gave SIGNOFF
PASS. The top counts each tile at 8.90 mW, the tile run's power, and
draws 148.55 mW against the goal of 150.0 (runs/signoff/opa_tile_lp.txt
and runs/signoff/duckweed_opa_lp.txt hold the runs' verdict lines). A
first whole run of the top, on lp_top3, failed its netlist simulation:
with a random start state the tile's y check tripped before the first
reset, so the patch's checks now start after four edges of reset in a row
(commit 2238193), and each still fails on its broken copy.

.. list-table:: Figures against release 1.1 (run release_323b6d3)
   :header-rows: 1

   * - Figure
     - opa_tile_lp
     - opa_tile
     - duckweed_opa_lp
     - duckweed_opa_eco1
   * - Power, K = 256 (mW)
     - 8.90
     - 10.16
     - 147.72
     - 160.24
   * - Power, K = 8 (mW)
     - 8.97
     - 10.15
     - 148.55
     - 161.06
   * - Setup, worst of both modes, SS (ps)
     - +13.3
     - +13.4
     - +13.1
     - +42.2
   * - Hold, worst of both modes, FF (ps)
     - +5.8
     - +8.6
     - +1.9
     - +1.0
   * - Cells, cell area (um2)
     - 17,614, 2,360.8
     - 17,634, 2,372.1
     - 44,307, 5,897.7
     - 43,040, 5,812.9
   * - Hold-buffer area (own check)
     - 4.75%
     - 5.12%
     - 6.96%
     - 6.51%
   * - SLVT share (own check)
     - 4.8%
     - 9.3%
     - 1.4%
     - 2.1%
   * - Insertion delay and skew at SS (ps), the tile's alone by sign-off,
       the top's flat by the clock check
     - 163, 17
     - 154, 19
     - 495, 58
     - 431, 44
   * - IR drop, VDD and VSS
     - 0.46%, 0.25%
     - 0.52%, 0.25%
     - 1.60%, 1.46%
     - 1.64%, 1.54%

The top's K = 256 figures count each tile at its K = 256 run, and its
K = 8 figures as the goal does. The tile's K = 8 run is now its higher one,
by 0.07 mW (design review, LP-6). The top's IR check loads each tile with
the K = 256 run, and 1.60% leaves 0.4% of the 2%, against 0.6 mW more on
the eight tiles at K = 8.

Run lp_handoff_trial (make handoff-lp, commit 7151da0, 39 minutes)
made both levels' whole sign-off runs again without --record, so that the
record check compared them with the recorded figures: SIGNOFF PASS at
both (28 and 30 checks passed). It then ran the own checks and wrote the
two hand-off folders with passing manifests (16 and 66 files). It is a
trial of the package and not release 1.4.

Own checks on the new levels (make lp-checks, on lp_top5): pin alignment
1,970 of 1,970 nets, the LEF comparison against release 1.0's views with 0
differences in 815 and 1,888 signal pins, flat timing over all 63 groups
at SS and FF (whole design +1.0 ps setup at SS, +3.4 ps hold at FF), the
clock check (insertion 495 ps SS and 294 ps FF, skew 58 and 43 ps,
neighbouring tile pins within 1.3 ps, tile registers +19.5 ps from the
clk mean, SRAM leads 32.1 to 47.5 ps SS and 17.2 to 29.4 ps FF, aclk -1.4
and +7.6 ps, port registers at most 21.3 ps from their mean), scan shift
through every chain, the four-state reset check on both netlists, and the
bump sites.

Power by unit
-------------

.. list-table:: Tile (mW)
   :header-rows: 1

   * - Unit
     - 1.1, K = 256
     - 1.4, K = 256
     - 1.1, K = 8
     - 1.4, K = 8
     - Lever
   * - post-adds
     - 1.641
     - 1.407
     - 1.608
     - 1.378
     - near-path gates, recovery
   * - clock tree, gates and their enable logic
     - 1.639
     - 1.128
     - 1.619
     - 1.146
     - smaller tree buffers
   * - accumulate adders
     - 1.221
     - 1.082
     - 1.211
     - 1.073
     - near-path gates, recovery
   * - k1, k2, k3 multipliers
     - 2.929
     - 2.880
     - 2.873
     - 2.824
     - recovery
   * - broadcast feedthroughs
     - 0.778
     - 0.703
     - 0.765
     - 0.691
     - y register once a slot
   * - passing-bus stage
     - 0.699
     - 0.684
     - 0.699
     - 0.684
     - recovery
   * - accumulator banks
     - 0.680
     - 0.549
     - 0.708
     - 0.584
     - recovery (RVT bank registers)
   * - bank select and control
     - 0.259
     - 0.250
     - 0.258
     - 0.248
     - recovery
   * - hold buffers
     - 0.159
     - 0.152
     - 0.171
     - 0.167
     - 
   * - drain chain
     - 0.146
     - 0.061
     - 0.234
     - 0.171
     - drain gate
   * - scan lockup latches and scan ports
     - 0.006
     - 0.006
     - 0.006
     - 0.006
     - 
   * - Tile
     - 10.158
     - 8.900
     - 10.153
     - 8.973
     - 

.. list-table:: Top's own cells and the SRAMs' Liberty power (mW)
   :header-rows: 1

   * - Unit
     - 1.1, K = 8
     - 1.4, K = 8
     - 1.1, K = 256
     - 1.4, K = 256
     - Lever
   * - SRAM macros, Liberty
     - 31.433
     - 31.432
     - 31.410
     - 31.410
     - none (fixed)
   * - clock tree, gates and their enable logic
     - 4.915
     - 3.844
     - 4.819
     - 3.758
     - smaller tree buffers
   * - y feeders and broadcasts
     - 4.268
     - 3.649
     - 4.352
     - 3.721
     - near-path gates, recovery
   * - x feeders and broadcasts
     - 3.128
     - 2.807
     - 3.185
     - 2.862
     - near-path gates, recovery
   * - passing-bus entry
     - 2.222
     - 2.163
     - 2.222
     - 2.163
     - recovery
   * - buffers to the tiles
     - 0.727
     - 0.832
     - 0.730
     - 0.836
     - 
   * - drain and result path
     - 0.790
     - 0.762
     - 0.261
     - 0.253
     - 
   * - load port
     - 0.878
     - 0.249
     - 0.859
     - 0.218
     - load port gate
   * - buffer access path
     - 0.564
     - 0.571
     - 0.517
     - 0.522
     - 
   * - SRAM wrappers
     - 0.387
     - 0.435
     - 0.201
     - 0.225
     - 
   * - hold buffers
     - 0.262
     - 0.351
     - 0.246
     - 0.336
     - 
   * - sequencer, registers, resets and scan
     - 0.260
     - 0.253
     - 0.215
     - 0.208
     - 
   * - Top's own cells and SRAM Liberty
     - 49.836
     - 47.348
     - 49.016
     - 46.511
     - 

Against the plan: the tile gave -1.26 mW where the plan expected -1.08,
mostly from the tree (-0.51 against -0.45) and the recovery, which raised
5,465 cells including 1,030 registers. The top's own cells gave -2.49 mW
where the plan expected -2.80: the load port gate -0.63 (against -1.00,
since its 58 leaf buffers are counted in the tree here), the tree -1.07,
and the feeders -0.94 with their share of the recovery. The hold buffers
and the buffers to the tiles grew by 0.19 mW between them. Engine: 71.20
mW in tiles, 15.92 mW in the top's own cells and 61.43 mW in SRAMs,
148.55 mW.

Equivalence
-----------

* Each level's routed netlist is equal to its patched RTL (sign-off's
  equiv in both whole runs; make lp-equiv in CI).
* opa_tile_lp's synthesized netlist against release 1.1's tile RTL, with
  registers free and both sides from a 16-cycle reset on (make
  lp-rtl-proof-tile, run lp_rtl_proof): not equivalent, at dr_out_data[0].
  This is the planned difference: the drain register holds its last word
  while dr_out_valid is low, which no register reads.
* duckweed_opa_lp's synthesized netlist with the new tile against release
  1.1's whole RTL, the same way (make lp-rtl-proof-top, run
  lp_rtl_proof, and the same job run by hand before the target existed):
  undecided both times. The search for a relation between the registers
  used up its share at 1,349 of 1,800 seconds (exit 2), and the checker
  notes that the reset leaves the data registers unset, so the ports may
  agree only for some start values of those registers. No proof that the
  block's ports match release 1.1's in every cycle exists; the bench, the
  simulation checks of each gated register and the netlist simulation at
  random start states are what stand for it.

Mutant survivors
----------------

The tile's draw leaves seven survivors (sign-off numbers of run
lp_tile_record). Five are those of release 1.1 under new numbers, with the
same reasons as the testbench document gives: 1 (y_valid_q is 1 during
reset), 92 and 106 (mul_valid_q and post_valid_q not reset, release 1.1's
91 and 95), 108 (rst_n_q stuck at 1, release 1.1's 96) and 14 (the exact
Booth encoding). Two are new, and both change only a new gate's enable:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no register differs
   * - opa_tile 94
     - drain_active stuck at 1 in the drain gate's enable
     - dr_data_q then loads on every edge, as release 1.1's register does
   * - opa_tile 98
     - x_in_ctrl[1] stuck at 0 in the y gate's enable
     - y_data_q then loads with every valid y, as release 1.1's register
       does

Rule: a mutant that opens a new clock gate in more cycles gives release
1.1's register in every cycle, and only adds power, which the bench does
not measure. The top's draw leaves mutant 92 alone, as in release 1.1.

Not done, and weak points
-------------------------

* Recovery spends slack down to its margins. The tile's own timing keeps
  +8.9 ps of setup against release 1.1's +10.3 (sign-off +13.3 against
  +13.4), and the top's flat timing +1.0 ps over the whole design against
  +19.4; every check passes.
* The top's hold cells are 6.96% of its cell area against the 7% limit.
* The top's RTL proof against release 1.1 is undecided (above).
* The recovery step is the flow's own script: the router's recovery
  option, tried in lp_tile4, changed no cell's threshold.

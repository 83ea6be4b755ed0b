Release 1.1: the result interrupt as an ECO
===========================================

Release 1.1 adds CTRL.RESULT_IE and IRQ_STATUS.RESULT to the register block
and reads version 2 in ID. We made it as a late change is made to a block
that is already laid out: the patch eco/duckweed_opa_eco1.patch changes
opa_regs and the benches in a copy of the sources, and the ECO stage
(flow/duckweed_opa_eco1/result_interrupt.tcl) edits the routed database of
the released top as make rebuilds it. Every run below used six threads.

Expected before the first run
-----------------------------

Counting the gates of the plan before the script existed, we expected about
33 cells and 75 nets routed again: a decode of three read addresses and one
write address, the new flop with its load and reset, the OR of RESULT into
irq's next state and three read data bits. The script shares the high
address bits of each decode, so its first run built 28 cells and changed the
pins of 68 nets (28 new, 40 existing). The ECO stage took about 15 seconds.

First sign-off run
------------------

A sign-off run of the ECO level without the bench (run eco1_layout_probe)
failed one item:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.001978 ns (at least 0), rst_n to u_regs.irq_q$_SDFF_PP0_/D

In shift mode test_mode bypasses the reset synchronizer, so rst_n reached
irq_q's D through its port buffer, the bypass AO22, the new AND2 of
IRQ_STATUS.RESULT and the new AO21, at 287.8 ps against 289.8 ps required
at FF. The same endpoint had +23.3 ps in the released top, and the ECO
stage did not see the path, since it times the functional mode only. We
took the clk domain's reset into the new AND2 through an HB2 delay cell.
Slack then passed (run eco1_slack_probe) with the worst hold at +0.96 ps,
on the path that was already the top's worst (aresetn to
u_regs.b_error_q, +0.8 ps in the released top).

In that first layout the frozen check counted 69 nets rerouted for 68
touched. The extra net, _32572_, kept its pins: the router moved one M2 jog
of it by one track (36 nm) to make way for eco1_tiles_none_b. The router may
move wires that are already in place, so the ECO stage's list of touched
nets and sign-off's nets_rerouted can differ by such neighbours. In the
final layout, with the delay cell, the two agree at 69 (40 existing nets
and 29 new ones), and a comparison of the two DEFs finds no other net
changed.

Checks
------

The ECO netlist is equivalent to the patched RTL (make
duckweed_opa_eco1-equiv, 10 s, and sign-off's equiv). The same netlist
against the released RTL was NOT-EQUIVALENT, first at s_axi_rdata[0], so
the proof sees the change. The scan shift simulation passes with
scan_out[15] at 135 flops (134 before), and with the start's chain report,
which still says 134, the chain count no longer matches. All own checks
passed on the ECO layout with the tiles of release 1.0: pin alignment 1,970
of 1,970 nets, four-state reset on the patched RTL and the ECO netlist,
hold buffers 6.51%, SLVT 2.1%, clock tree at SS and FF, flat timing with
all 63 groups met.

Before and after
----------------

Sign-off slack of the released top (run closure_48b30c7, the same DEF as
every later build of it) and of the ECO top (run release_323b6d3), in ps:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 top
     - ECO top
   * - Setup, func, SS / TT / FF
     - +42.2 / +192.3 / +258.5
     - +42.2 / +192.3 / +258.5
   * - Hold, func, SS / TT / FF
     - +11.6 / +7.5 / +4.9
     - +11.6 / +7.5 / +4.9
   * - Hold, shift, FF
     - +0.8
     - +1.0
   * - Cells added, moved, removed, resized
     -
     - 29, 0, 0, 0
   * - Nets rerouted
     -
     - 69
   * - Hold-buffer area
     - 378.45 um2, 6.51%
     - 378.53 um2, 6.51%
   * - Cells in the final netlist, SLVT share
     - 43,011, 2.1%
     - 43,040, 2.1%
   * - Scan chain 15
     - 134 flops
     - 135 flops

The change's own paths have room at SS: the worst new setup path, from the
clk side's result_tiles_q to irq_q, has about 250 ps, and the new flop's
hold paths meet at FF without padding.

What failed or went unchecked
-----------------------------

* At release 1.1 the ECO stage timed the functional mode only, so the
  shift-mode miss above was first found by sign-off's slack check. The
  stage has timed both modes since (see below).
* The mutant draw of the ECO level differs from the top's. It reads the
  patched copy under the build folder, and the draw left mutant 27
  (opa_fp32_add, far_exp[6] stuck at 0 in the overflow compare) alive
  beside mutant 92, which the top's draw also leaves. The overflow cases
  added after the release catch it (see below). None of the drawn
  mutants lies in the new logic. The testbench found one mutant of the new
  logic that no test written from the interface document can catch:
  without the clk reset term in IRQ_STATUS.RESULT, irq falls at most one
  aclk cycle later on rst_n, which the document allows.

After release 1.1
-----------------

Release 1.1 stands: the changes below touch the bench's cases, the ECO
stage's checks and the documents, and the ECO layout rebuilds with the same
DEF and netlist (SHA-256 2ca4d728... and 4de47f51..., as in run
release_323b6d3).

Mutant 27 of the ECO level
~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 27 sticks bit 6 of far_exp at 0 in the adder's overflow compare,
so a sum that carries out of exponent 254 is written with the all-ones
exponent and its rounded fraction: an infinity when the fraction is 0 and
a NaN otherwise. The draw at the top and ECO levels is made on the
flattened design, so the mutant sits in one instance only, row 0's x
pre-sum (g_xfeed[0].u_xfeed.u_add). The top's draw caught it by chance,
through a random operand whose pre-sum is 0xFF0F0482 + 0xFF0F0482. The
patched bench calls one more register check at the start of random_ops,
which shifts the random draws, so the ECO level's run never met that
operand, and special_values overflows with a nonzero fraction only in the
accumulators.

The bench now runs four more generated cases in random_ops (testbench
document, section "Far path cases"): overflow, in which a sum rounds past
the largest finite value with a nonzero fraction in each adder (s, t, u,
both post-adds and both accumulators, each sign once), and three sets of
far-path sums at exponent differences of 2, 24, 25 and 26 with sticky bits
set and rounding that carries into the exponent. Each element of x and of y
holds the same value, so every feeder and tile instance sees every sum. In
scratch copies of the RTL with the mutation at one adder at a time (a
renamed, mutated module at that instance), the bench failed on exactly that
adder's overflow commands at each of the seven positions; the old bench
missed it at t, both post-adds and the imaginary accumulator. Eight
far-path faults (sticky dropped or moved to the round or guard bit, round
bit dropped, add carry lost, the view chosen before rounding, ties to even
lost in either view) at each of the seven adders made every one of the 110
new commands fail at least once; the old bench missed the lost add carry in
t, p_im and both accumulators.

Bench-only sign-off runs (run bench_250019a, lock, design, bench, coverage
and mutants, the ECO level with --record):

.. list-table::
   :header-rows: 1

   * - Level
     - Mutants before (release_323b6d3)
     - Mutants after (bench_250019a)
     - Coverage after
   * - Tile
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
     - 100%, 100%
   * - Top
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 100%, 100%
   * - ECO top
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 100%, 100%

The ECO level's one survivor is 92, which the top's draw also leaves
(testbench document, section "Mutant survivors"); mutant 94 is set aside
by the draw, as at the top. The tile's six survivors are unchanged. The
record run of the ECO level wrote only bench_cycles_per_update (2.00, as
before) to the figures table, which holds no mutant figure. The runs took
2.1, 7.6 and 7.7 minutes, and the bench keeps its eleven runs.

The ECO stage's own stop
~~~~~~~~~~~~~~~~~~~~~~~~

The stage used to stop on a hold miss in the layout flow's constraints,
which leave scan_en and test_mode free and give rst_n no port budget, so
it could not see the shift-mode path above. It now times the start and the
result in func and shift at slow, typical and fast, in a session of its
own for each (flow/duckweed_opa_eco1/mode_timing.tcl). Each session reads
the extracted parasitics before the constraints, because the port budgets
count from the mean clock arrival. With the constraints read first they
took another reference register, and the start's functional hold at fast
read -3.0 ps where it reads +2.3 ps with the parasitics first. Even so, this timing reads the first
layout's miss 3.5 ps more optimistic than sign-off:

.. code-block:: text

   stage, shift, fast:    arrival 285.7  required 284.2  slack +1.5 ps
   sign-off, shift, FF:   arrival 287.8  required 289.8  slack -2.0 ps

so the stage lists every endpoint within 5 ps of slack, at the start and
after the change, and stops on any endpoint in that list that is new or
worse than at the start, printing its path. When it stops it removes its
outputs, so make starts it again on the next call.

We rebuilt the first layout in a scratch folder from a copy of the script
without the delay cell. It stopped in shift mode at fast, as sign-off did:

.. code-block:: text

   eco: hold slack at u_regs.irq_q$_SDFF_PP0_/D in shift mode at fast is 1.50 ps, above before the change
   eco: the change left 1 endpoints within 5.0 ps in shift mode at fast: u_regs.irq_q$_SDFF_PP0_/D hold 1.50 ps

On the released ECO layout the stage passes. Its worst figures, in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, start / ECO
     - Hold, start / ECO
   * - func, slow
     - +32.3 / +32.3
     - +11.6 / +11.6
   * - func, typical
     - +193.0 / +192.6
     - +7.7 / +7.7
   * - func, fast
     - +259.1 / +259.8
     - +2.3 / +3.0
   * - shift, slow
     - +1686.8 / +1685.7
     - +11.6 / +11.6
   * - shift, typical
     - +1777.6 / +1776.9
     - +7.7 / +7.7
   * - shift, fast
     - +1824.8 / +1824.5
     - +2.2 / +2.5

irq_q's hold in shift mode at fast goes from +25.6 to +15.3 ps with the
delay cell. The two endpoints within 5 ps (aresetn to u_regs.b_error_q in
shift mode, and scan_in[4] into u_tile_r1_c0) were there at the start and
get better. The stage's setup at SS reads about 10 ps below sign-off's
(+32.3 against +42.2 ps), and its hold at FF 1.4 to 1.5 ps above it in
shift mode (+2.2 and +2.5 ps against +0.8 and +1.0 ps). The twelve sessions take about 20 s in all.

Synthesis of the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of the patched RTL gives 29,721 cells, against 30,601 for the
released RTL, although the change adds logic. The patched copy is
synthesized by the same script with the same settings, libraries, tile
views, constraints, blackbox and thread count as the released top; only
the paths of its sources differ. We synthesized the top again in a scratch
folder, changing one thing at a time:

.. list-table::
   :header-rows: 1

   * - Sources
     - Cells
     - Worst slack before repair (ps)
   * - released RTL, as make builds it
     - 30,601
     - -96.1
   * - released RTL, copied to another folder
     - 30,601
     - -96.1
   * - released RTL, files read in reverse order
     - 30,601
     - -96.1
   * - released RTL, two threads in place of six
     - 30,601
     - -96.1
   * - released RTL with only ID's value changed (0x4F504101 to 0x4F504102)
     - 29,854
     - -137.7
   * - patched RTL
     - 29,721
     - -69.3

The path, the file order and the thread count change nothing, and a single
constant in the read mux moves 747 cells. The named registers are the same
in every variant apart from the new flop (u_regs has 139 and 140 named
cells), and the difference lies in the unnamed logic. The worst paths
before repair lie in the feeders' adders (g_yfeed and g_xfeed,
far_operand_q and near_mag_q), far from opa_regs, and the total negative
slack moves from -21,870 to -12,849 ps. Synthesis is repeatable for the
same input but not stable under small edits: its timing-driven mapping
takes another course through the feeders' adders when anything in the
design changes. The setup is the released top's, so we left it as it is.
The patched netlist serves only as the reference of the equivalence proof
and of the gate-level bench; the ECO layout is the released layout with
29 cells added, and its netlist is proved equal to the patched RTL.

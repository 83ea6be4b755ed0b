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

* The ECO stage times the functional mode only. Shift-mode hold is judged
  by sign-off's slack check, in CI and in make signoff, which is where the
  miss above was found.
* The mutant draw of the ECO level differs from the top's. It reads the
  patched copy under the build folder, and the draw left mutant 27
  (opa_fp32_add, far_exp[6] stuck at 0 in the overflow compare) alive
  beside mutant 92, which the top's draw also leaves. None of the drawn
  mutants lies in the new logic. The testbench found one mutant of the new
  logic that no test written from the interface document can catch:
  without the clk reset term in IRQ_STATUS.RESULT, irq falls at most one
  aclk cycle later on rst_n, which the document allows.

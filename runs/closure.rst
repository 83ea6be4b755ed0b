Closure after test_mode left the tile
=====================================

Removing test_mode from opa_tile (design review finding DR-11) changed the
tile's netlist and views, and with them the top's placement and clock
tree. Every run below is ``make layout`` with six threads and
``make own-checks``, then the whole sign-off run of each level.

Tile
----

The tile lost one west-edge pin and its unread-input exception. Synthesis
gave 14,856 cells (14,683 before), and the routed tile kept its outline.
Its whole sign-off run passes with two timing exceptions instead of four:
setup +13.4 ps and hold +8.6 ps over both modes and all corners, 10.15 mW.

The top's clock tree
--------------------

The first layout of the top after the change failed two of the own checks:

.. code-block:: text

   SRAM u_ybuf_3.u_macro lead (ps)                  -6.6  25.0 to 55.0   MISS
   aclk registers against clk registers (ps)       28.5  within 20.0    MISS
   pin_alignment: FAIL, 1970 tile-to-tile nets, 40 misaligned

u_ybuf_3 is the SRAM farthest from the clk port, in the north-east corner.
Every tree net near it arrived within 10 ps of the registers that drive
it. The nearest upper net of the tree lay 76 um away, and a tap there, with
the tap buffer, a repeater and the SRAM's own buffer, still left the SRAM
41 ps late at the tree stage. The ECO stage found no tap either. We tried
three ways out at the tree stage alone:

.. list-table::
   :header-rows: 1

   * - Tree stage
     - clk mean insertion at SS, tree stage
     - SRAM leads at SS
     - Notes
   * - every SRAM tapped after the tree (as before)
     - not kept (357 ps once routed)
     - u_ybuf_3 late by 41 ps on its best tap
     - nine SRAMs within 10 ps of their aim
   * - every SRAM on the tree with a latency of -40 ps, built as skew
     - 487 ps
     - 28.1 to 50.6 ps at the tree stage
     - the tile trunk then needed seven pads; once routed, the tile
       registers came 42 to 43 ps after the clk mean and the passing-bus exit
       registers 44 ps off it (limit 30)
   * - u_ybuf_3 alone on the tree with -40 ps, the others tapped
     - 420 ps
     - 30.3 to 46.2 ps once routed
     - taken

The tree builder reaches the corner 40 ps early by making the rest of the
tree later, so the tree grows with every SRAM that stays on it: 420 ps
with one and 487 ps with all ten at the tree stage.

aclk swung in the ECO stage between +22 and -18 ps, since one of the tree
stage's aclk pads, a BUFx12 with its 40 um hop, moves it by about 40 ps.
The ECO stage now takes a pad off a late aclk and puts BUFx2 pads of about
20 ps beside the first load of an early one. It ended at -7.4 ps at SS.

The 40 misaligned passing-bus ports had a hold buffer between the tile pin
and the port buffer. The faster tree had clocked the tiles' exit registers
ahead of the port reference, and hold repair padded 40 of the 544 outputs
by 3 ps. With the tree at 420 ps no output needs one, and pin alignment
passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - first layout after DR-11
     - final layout
   * - clk insertion, latest register, SS and FF (flow's routed report)
     - 366 ps, 222 ps
     - 389 ps, 239 ps
   * - SRAM leads at SS
     - -6.6 to 50.1 ps
     - 30.3 to 46.2 ps
   * - SRAM leads at FF
     - -5.3 to 32.8 ps
     - 17.8 to 27.7 ps
   * - aclk against clk, SS and FF
     - +28.5 ps, +18.1 ps
     - -7.4 ps, -2.8 ps
   * - hold cells, share of the top's cell area
     - 5.73%
     - 6.51%
   * - pin alignment
     - 40 ports off their tile pin's trace
     - 1,970 nets and 544 ports
   * - sign-off setup and hold, top
     - not run
     - +42.2 ps, +0.8 ps

The top's whole sign-off run passes. Its hold slack is thin: +0.8 ps in
shift mode at FF, from aresetn to u_regs.b_error_q, a path that exists
only while test_mode bypasses the reset synchronizer. In the functional
mode hold is +4.9 ps at FF. Setup is +42.2 ps, power 161.1 mW, and the IR
drop 1.64% on VDD and 1.54% on VSS.

Not run or not checked: the first layout after DR-11 was not given a
sign-off run, and the experiment with every SRAM on the tree was taken
through routing without its ECO stage, so its aclk offset (+53 ps) and hold
(-15 ps at FF in the flow's report) are figures before any trim.

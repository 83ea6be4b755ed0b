Release 1.3.1: the command-space interrupt in the metal masks
==============================================================

Release 1.3.1 adds CTRL.SPACE_IE, IRQ_STATUS.SPACE and ID version 3 to
the 1228.8 MHz grade's top, on the spare base of release 1.3, with no
change to any base layer (specification, section "Release 1.3.1:
command-space interrupt"). Every run below is make on the working tree
with 6 threads, starting from the grade's routed top whose DEF and
netlist have the sums of runs/grade2_base.sha256. Timing figures are the
ECO stage's own at the corner named, unless a line says sign-off.

Plan and review
---------------

The plan was written beside the stage's first runs and reviewed before
any sign-off run by one reader with no part in it (design review,
section "Command-space interrupt"). The reader evaluated every new gate of
the ECO netlist against the patched RTL over all input states and found
them equal, and worked the eight cases of the plan. Findings:

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - ID
     - Finding
     - Done
   * - CS-1
     - the gate table's write row and the count of nets routed whole
       were wrong
     - 8 NAND2 and 5 NOR2 in that row, 14 whole nets, 82 in all, which
       the frozen check counts (82 nets rerouted)
   * - CS-2
     - SPACE_IE's multiplexer on complemented data (AOI22 and an
       inverter) was no proved form
     - the form is in scripts/spare_forms.py, proved with the kit's
       Liberty, and its test fails with the data pins swapped
   * - CS-3
     - what is left near u_regs, and the wider control reach, were not
       stated
     - the plan lists the spares left (13 NAND2, 4 NOR2, 11 inverters, 2
       AO22, an AOI22, 3 BUFx4), how a next bit would tap this change's
       decodes, and the 23 um control reach with its reason
   * - CS-4
     - hold rested on the stage's own timing, and r_data_q[3] was as
       tight as irq_q
     - both endpoints and sign-off's figures below (+13.1 and +13.2 ps
       at FF in both modes)
   * - CS-5
     - scan patterns of release 1.3 fail at capture on 1.3.1, and no
       note said which flop is SPACE_IE
     - the integration notes' section on release 1.3.1

Run e2_layout1: the held-wire routing
-------------------------------------

The stage picked 37 spare gates and spare_c20_flop_aclk by query, 0.3 to
8.2 um from their targets. The first scratch session held every other
net near the change as special wiring and left the 31 tapped nets as
ordinary nets with their wires, routing on M2 to M4. Three line-end
violations on M2 stayed at irq's AO22 (spare_c18_ao22_0), whose B1 and B2
pins now carry different nets, through three calls of the router:

::

    eco2: router call 3 leaves 3 violations
    violation type: Lef58EolKeepOut
        srcs: net:eco2_space net:eco2_space_ie_d
        bbox = (8.5730, 63.3240) - (8.5990, 63.3240) on Layer M2

With M1 open to the router the scratch session routed clean, but the
spliced layout had a short between two tapped nets on M2
(net6694 and scan_link_30): the router had changed one to four old shapes
of most tapped nets while adding their branches, and the splice, which
adds only the new shapes, kept the old ones. Tapped nets are now held
like every other net, and each net's new loads go on a branch net with
the net's own pin nearest them, so the router draws only the branch. The
scratch checker then sees, for each branch, a short on the pin and a
lone via pad of the held net; those findings between a net and its own
branch are left to the check of the spliced layout. Result: 0 router
violations and 0 unrouted nets on the spliced layout, and sign-off's
frozen check keeps every base layer, the pins, the outline and M5 to M9
with V4 to V8 (run e2_frozen, 0 changes each).

Run e2_layout2: hold where the count crosses from clk
-----------------------------------------------------

The stage's mode timing stopped on a new endpoint within 5 ps:

::

    eco: hold slack at u_regs.irq_q$_SDFF_PP0_/D in func mode at fast is 4.29 ps, above before the change

u_seq.count_q[2] reached irq_q through the OAI22, an inverter and the
AO22 (72 ps), against clk's tree reaching u_regs 27 ps ahead of aclk's
and 38 ps of crossing uncertainty. A spare BUFx4 on count_q[2] alone left
count_q[1] at +4.44 ps through the NAND2, so the buffer went on SPACE
before irq's AO22 instead: +16.5 ps in the stage's timing, which then
found no endpoint made new or worse in either mode at SS, TT or FF. The
stage takes 31 s.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Endpoint at FF, hold (ps)
     - stage, func
     - sign-off, func
     - sign-off, shift
   * - u_regs.irq_q (from u_seq.count_q[2])
     - +16.5
     - +13.2
     - +13.2
   * - u_regs.r_data_q[3] (from u_seq.count_q[2])
     - +16.6
     - +13.1
     - +13.1
   * - u_regs.r_data_q[0]
     - +41.3
     - +39.7
     - +33.7 (aresetn)
   * - spare_c20_flop_aclk D (CTRL.SPACE_IE)
     - +45.2
     - +44.3
     - +31.9 (aresetn)

The stage's timing read hold 3.3 to 3.5 ps kinder than sign-off's on
these paths, as on release 1.1's. At SS the closest path through the
change is irq_q's old cone with the extra AO22, +35.4 ps; the clk to aclk
paths keep +325.6 ps and more.

Run e2_record: whole sign-off
-----------------------------

signoff run --record on the layout of e2_layout2 gave SIGNOFF PASS, 30
checks passed (runs/signoff/duckweed_opa_grade2_eco2.txt, 25 minutes),
and the level's rows of runs/signoff.csv. Against release 1.3's top (run
release_537208f, the same sign-off):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.3.1
     - 1.3
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
     -
   * - Nets rerouted
     - 82 (goal at most 90)
     -
   * - Setup at SS, func and shift
     - +32.3 ps, +4,741 ps
     - +32.3 ps, +4,741 ps
   * - Hold at FF, func and shift
     - +4.9 ps, +4.9 ps
     - +4.4 ps, +4.4 ps
   * - Worst hold endpoint at FF
     - u_load.port_beat_q[505] from ld_data[505]
     - spare_c20_flop_clk SI from scan_in[9]
   * - Power, workload K = 8
     - 180.71 mW
     - 180.71 mW
   * - IR drop, VDD and VSS
     - 1.85%, 1.60%
     - 1.85%, 1.60%
   * - Wire length
     - 351,530 um
     - 351,330 um
   * - Bench, coverage, mutants
     - pass, 100% lines and branches, 30 of 30 and 19 of 20
     - release 1.1's bench

The scan-in path to spare_c20_flop_clk gained 0.6 ps from the new
wiring beside it. The power differs by 1 uW.

Runs e2_checks, e2_unpatched and e2_bench
-----------------------------------------

make eco2-checks on the same layout:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - LEF against release 1.3's top
     - lef_compare: PASS, no difference
   * - Pin alignment
     - 1,970 tile-to-tile nets, 0 misaligned
   * - Flat timing with the grade's tiles
     - all 63 groups at SS and FF; whole design +12.7 ps setup at SS,
       +0.8 ps hold at FF (release 1.3: +0.5 ps)
   * - Clock tree at SS
     - latest register 453.2 ps, skew 62.1 ps, neighbouring tile pins
       within 1.4 ps (as release 1.3)
   * - Hold-buffer area, SLVT share
     - 4.96%, 6.2% (as release 1.3)
   * - Bumps
     - the sources file matches the ECO DEF
   * - Scan shift
     - every chain of the top and the tiles, with the base's chain report
   * - Four-state reset, RTL and netlist
     - 600 cycles, 8 result beats, 0 errors
   * - Spare check
     - 38 used spares held to reports/spares_used.txt; counts, reach and
       pins of the rest pass with the level's settings; base bar for a
       next fix: NAND2 13 of 26, NOR2 4 of 10, AO22 2 of 4 (no longer
       met), inverters 11 of 11, AOI22 1 of 1, BUFx4 3 of 2
   * - Mask list
     - M1, V1, M2, V2, M3, V3 and M4 differ (XOR 0.01, 0.07, 1.14, 0.09,
       2.56, 0.04 and 1.10 um2); 38 other layers the same

make eco2-unpatched-equiv proves the ECO netlist unequal to release 1.1's
RTL, with the difference found at s_axi_rdata[0] (ID bit 0), in 8 s.
The bench runs of the patched testbench passed on the patched RTL and
failed on release 1.1's RTL in five runs (backpressure 497 errors,
random_ops 11, reset_first_access 13, reset_midtraffic 23, reset_minimum
107); each check that release 1.1 also passes failed on a broken copy of
opa_regs (tb/README.rst of the patched copy). Mutants: 30 of 30 and 19 of
20 in control, the survivor being the known 92; no mutant fell in the
new logic.

Run e2_wire_anchor: a branch from the nearest wire
--------------------------------------------------

To start each branch at the tapped net's nearest wire rather than its
nearest pin, a scratch copy of the held-wire session took the held
segment of the net on M2 to M4 nearest the new loads out of the held
wiring and made it a pin of the branch net. The router then left 238
findings after three calls, of which six lay between different nets of
the final layout (corner and line-end spacing on M2 and M3, and M3
spacing to VSS), against none with the nearest pin. The stage keeps the
nearest pin, and the trial is not part of the flow.

What was not done
-----------------

- Only sign-off and the ECO stage timed the result; no silicon or
  gate-level timing simulation was run.
- The branch of a tapped net starts at the net's nearest pin, not at its
  nearest wire (run e2_wire_anchor); the pins are 0.8 to 6.6 um from the
  new loads' mean place.
- The release run of 1.3.1 (a clean checkout, make signoff at all six
  configurations and signoff run --release) is not part of these runs.

Duckweed-OPA design review
==========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it in three
passes, on ordinary operation, on limits, errors and mode changes, and on
budgets, and reported only faults they could show. A second review of the
same kind found SR-1 to SR-3, and a review of the implementation at commit
0a47180 found DR-11 to DR-14. Every fix below is in the specification. Cases
that were worked and found sound include the three-multiply identities, the
systolic alignment, the two-cycle accumulate loop, the drain capacity, the
tile and die sizes, the port budgets and the 1% and 2% IR-drop split.

Findings that need a routed layout name run route_1e7a19a, the first
routing of both levels, and say what it showed. Runs named "first full
pass" have not been made yet.
The testbench runs are selected by their plusarg.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - high
     - A load beat taken in a free cycle writes all four x SRAMs at once
       while row 1's x SRAMs, read one cycle late, are being read. With all
       SRAMs read together instead, the eastward y write reaches u_ybuf_1
       and u_ybuf_3 in read cycles. A read or a write is lost.
     - One pipelined access path delays reads and writes alike, row r by r
       cycles and column c by c cycles, so every write lands in its SRAM's
       free cycle.
     - +test=load_during_command
   * - DR-2
     - high
     - A drain as a control word of its own costs an update slot. K = 8
       gives 2.25 cycles per update and K = 256 gives 2.008, printed 2.01,
       against the limit of 2.00.
     - The drain is a flag on the last update of a tile, read through a
       second accumulator read port.
     - +test=workload_k8, +test=workload_k256
   * - DR-3
     - high
     - Commands of one to three updates start drains four to six cycles
       apart. The second drain overwrites the first on the drain chain (four
       of eight words lost at K = 1).
     - The sequencer spaces drain flags at least eight cycles apart and
       stalls issue for short commands.
     - +test=short_commands
   * - DR-4
     - medium
     - Row 1's drain stream lags row 0's by one cycle, so the result port
       finds seven joint free cycles for eight beats at K = 8. The drain
       SRAMs fill after about 250 tiles and the rate falls to 2.13 to 2.29
       cycles per update.
     - Row 0's stream is delayed by one register, so both drain SRAMs are
       written in the same eight cycles.
     - +test=drain_full_rate
   * - DR-5
     - medium
     - x = +inf, y = 1, rotation 90, first update. p_im is the canonical NaN,
       the rotation's exact negation gives 0xFFC00000, and copying r into
       the bank stores it.
     - The first update adds r to -0, which returns r exactly and makes a
       NaN canonical.
     - tests/test_model.py, +test=random_ops
   * - DR-6
     - medium
     - rst_n falls 300 ps after an edge while ld_valid and the registered
       ld_ready are high. The source retires the beat at the next edge while
       the load logic resets and drops it. res_valid and the AXI handshakes
       fail in the same way under aresetn.
     - Every handshake output is ANDed after its register with its domain's
       synchronizer output.
     - +test=reset_midtraffic, +test=reset_first_access
   * - DR-7
     - high
     - Tiles were hold-fixed for a 50 ps lead while 120 ps of skew was
       allowed. At FF a 70 ps neighbour lead plus about 25 ps of OCV makes
       about 1,000 x, drain and scan nets across the cell-free vertical
       channels miss hold by about 30 ps, and only a new tile can fix them.
     - Neighbouring tile clock pins within 20 ps at SS and FF. Tile inputs
       hold-fixed inside the tile for a 50 ps lead that includes OCV.
     - Run route_1e7a19a: flat timing at SS and FF meets setup and hold on
       all 63 path groups, every neighbour path included (the tightest tile
       to tile hold is x at FF), and neighbouring tile clock pins differ by
       at most 1.6 ps at both corners
   * - DR-8
     - medium
     - A textbook FP32 adder in the two-cycle accumulate loop needs about
       1.9 ns at SS against about 1.48 ns usable, and the loop cannot take a
       third stage.
     - Near and far path adder with leading-zero anticipation and rounding
       folded into a compound add, SLVT allowed, synthesized and timed on
       its own first.
     - +test=random_ops for its results. Placed timing of the accumulate
       unit at SS before the tile, then placed tile timing.
   * - DR-9
     - medium
     - Each of the 740 SRAM inputs needs 55 ps of hold plus uncertainty,
       about five BUFx2 each, which is 5.9% of the top's cell area before
       scan and crossing hold. The 7% limit fails.
     - SRAM clocks about 40 ps ahead of their input registers, HB delay
       cells allowed for hold, hold-buffer area counted for each level.
     - Run route_1e7a19a: hold cells are 4.5% of the tile's cell area and
       5.6% of the top's. The SRAM clock lead is 14.3 ps at u_drain_1,
       19.2 ps at u_xbuf_3 and -7.5 ps at u_ybuf_3 at SS against about
       40 ps, which is listed as open
   * - DR-10
     - medium
     - Port registers must lie within 5% of the period or 30 ps of the mean
       arrival at every corner, but the 544 passing-bus entry registers span
       400 um of the north band and the plan targeted only 120 ps of skew at
       SS.
     - Port registers balanced into sign-off's window at every corner.
     - Run route_1e7a19a: the clock tree script finds every port register
       group within 10.9 ps of its clock's mean at SS and 8.2 ps at FF, and
       sign-off's clock check at the top passes at every corner
   * - DR-11
     - low
     - The tile's test_mode input is read by nothing inside the tile, since
       its resets are synchronous and its clock gates take scan_en. The
       top still buffers and routes test_mode to eight tile pins, and the
       tile's sign-off configuration carries an unread-input exception for
       it.
     - test_mode removed from opa_tile's ports and from the top's
       distribution to the tiles; the top keeps its own test_mode for the
       reset synchronizers' bypass. Recorded as an RTL change after freeze.
     - The tile's whole sign-off run with no unread-input exception, and
       both levels' runs after it (run closure_48b30c7)
   * - DR-12
     - low
     - The SLVT share is reported from the placed netlists only, while the
       clock tree, hold repair and the routed ECO stage add cells later, so
       the handed-over netlists are never measured against the 32% limit.
     - make slvt-share counts the flavours in each level's final netlist
       and fails above 32%, as one of the own checks.
     - Run closure_48b30c7: tile 9.3%, top 2.1% of the standard cells
   * - DR-13
     - low
     - The testbench's document gives the simulator's own command line
       outside the folder that holds everything tool-specific.
     - The command lines moved to the tools' notes; the testbench's
       document speaks of the simulator and of make bench.
     - Not a run: a search of the tree outside that folder finds none of
       the four tools' names
   * - DR-14
     - low
     - Hold cells take 6.6% of the top's cell area against the 7% limit,
       so the RTL change of DR-11 or a new tree can push it over.
     - Kept under 7% by the hold-buffer check, with the cause to be found
       in the hold-cell breakdown if it crosses.
     - Run closure_48b30c7: 6.51% of the top's cell area, 5.12% of the
       tile's
   * - SR-1
     - high
     - rst_n asserts asynchronously 100 ps before a clk edge. The
       synchronizer output reaches the synchronous resets and the handshake
       ANDs at an untimed moment, so some registers clear at that edge and
       others one edge later, and ld_ready can fall inside the source's
       setup window. aresetn changes aclk registers between edges, and the
       clk side samples them across the unsynchronized crossing, which is
       timed only from aclk edges.
     - The synchronizers pass assertion as well as release through both
       flops, so the logic and the ports of a domain enter reset on the
       same timed clock edge. The handshake ANDs stay.
     - +test=reset_midtraffic, +test=reset_minimum
   * - SR-2
     - medium
     - The crossing is timed as synchronous with 8 ps of hold uncertainty,
       but nothing limits the difference between clk and aclk at the
       block's ports. With aclk arriving 40 ps after clk, a clk to aclk path
       with 30 ps of hold slack fails in silicon while the block's sign-off
       passes.
     - The chip delivers clk and aclk within 30 ps of each other at every
       corner, as the integration notes state. The 30 ps are added to the
       setup and hold uncertainty of both crossing directions.
     - No testbench run can see it. Run route_1e7a19a: flat timing at SS
       and FF meets setup and hold on the crossing paths with the added
       uncertainty
   * - SR-3
     - medium
     - The top's IR-drop analysis loads the top's cells and the ten SRAMs
       but none of the eight tiles. Their current flows through the top's
       grid to the tiles' straps, so a top that meets 2% without it can
       exceed 2% in use, and the 1% and 2% split no longer bounds the drop
       at a tile's cells.
     - Rule: the top's analysis loads every tile's supply connections with
       the tile power measured under the sustained workload, and fails if
       any opa_tile instance has no load.
     - Sign-off's IR-drop check of the top counts each tile at the
       10.26 mW of its own run under the sustained workload. Fed at the
       bump array of the integration notes, the top dropped 4.00% on VDD
       and 4.19% on VSS (run ir_bumps_tiles); with the denser M8 and M9
       mesh it drops 1.66% and 1.43% and passes (run final_79ba8e9)

1228.8 MHz grade
----------------

The plan of the grade (the specification's section "1228.8 MHz grade", at
commit 1ed38bf) was reviewed before the layout work by one reader with no
part in it, who had the requirements, the plan, its constraints and the
reports of the trial runs. The reader ran nothing but the project's own
read-only checks and small counts on the trial's files, worked the cases
below, and found sound the budget arithmetic, the tile-to-tile hold at FF,
the scan path between tiles, the SRAM read budget, the three passing-bus
stages, the clk to aclk crossing with 30 ps at the ports, the IR drop at
the grade's power (about 1.8% at the top), the clock insertion, the SLVT
shares and the unchanged outlines, supply pins and bench.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - GR-1
     - high
     - The grade's top sourced the released pins script, whose pin placer
       puts the west-edge pins against the synthesized netlist. The LEF
       comparison found 637 of 1,888 pins moved (ld_valid from 92.700 to
       106.332 um, aresetn onto rst_n's released track), so a chip built
       for release 1.0 would need about 640 nets rerouted.
     - The grade's top places every pin at the layer and place of the
       released top's floorplan DEF and stops on a pin left over or
       missing.
     - make grade2-lef-compare in CI and make signoff: 0 differences at
       both levels (run g2_final)
   * - GR-2
     - high
     - The plan quoted 6.6% hold cells at the top, the flow's count of
       cells named hold*. The project's check also counts HB cells under
       other names (1,328 rebuffers, 235 port buffers) and gave 8.12%, and
       7.18% with the pins of GR-1, against under 7%.
     - Setup and design repair may not use the HB cells at the grade's
       top, and repair on global-route wires only takes misses over
       10 ps. Figures are quoted from the project's check.
     - make grade2-checks, hold_buffers: 6.24% of the top, 5.08% of the
       tile (run g2_final)
   * - GR-3
     - medium
     - The integration notes and the interface document described only the
       1105.92 MHz releases: no clock arrival for the grade, which is 5 to
       16 ps later, no port budgets, reset bound, minimum periods, supply
       current or library names for it, and no hand-off rule.
     - A section of the integration notes for the grade, both periods in
       the interface document's clock rows, and make handoff for the
       grade's two levels.
     - make handoff (the grade's folders and manifests), the notes'
       figures from run g2_final's clock-tree check and views
   * - GR-4
     - low
     - The tile split kept the 120% sum of the 1105.92 MHz grade, which
       leaves 163 ps outside the tiles where about 31 ps are needed,
       while the tightest path in the tile was an input at +3.1 ps.
     - Inputs take 50% and outputs 65%, derived in the specification from
       the pins, the top's OCV and the channel, which leaves 122 ps.
     - The tile's boundary_in class at +19.9 ps routed, and flat timing on
       every neighbour path at SS and FF (run g2_final)
   * - GR-5
     - low
     - Figures that the trial did not bear out. The tile tree is about 10%
       deeper, not unchanged, so the 50 ps lead keeps only a few ps at SS.
       The 62 ps of skew was the top's own, and the clock paragraph still
       named two routing opens that the retry had closed.
     - The lead is derived again with the grade's tile tree and the top's
       branches, skew is quoted from the clock-tree check across the
       hierarchy, and the figures are those of run g2_final.
     - make grade2-checks, clock skew at SS and FF, and flat timing hold
       on the neighbour paths (run g2_final)

Spare cells
-----------

The plan of release 1.3's spare cells (the specification's section "Spare
cells", at commit 3f868a3) was reviewed before the layout work by one
reader with no part in it, who had the requirements, the plan and the
layouts, reports and netlists of release 1.2's grade. The reader ran no
layout, synthesis or sign-off job, only small counts on those files, the
kit's LVT SS Liberty and LEF and the platform's wire RC. Found sound: the
cluster's cells and area, the fan-in cone counts, the wire RC, the aclk
flops near u_regs joining aclk's own chain, the sequencer's case at the
corrected costs, an inverted enable made on the next-state side, the
connection rules against the sign-off tool's notes, the proof by the
frozen check and equivalence, and the shares, four-state reset and power.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - SP-1
     - high
     - The register block's case (release 1.1's result interrupt) is 53
       gates in spare kinds, 26 of them NAND2, but covering release
       1.2's top with the plan's reaches put only 3 clusters (30 gates, 6
       NAND2) within 19 um of u_regs, and the spare check measured only
       the nearest spare of each kind, so it could not see the shortfall.
     - Dense clusters (5 NAND2, 2 NOR2, 2 inverters, an AO22) are added
       at u_regs' registers until 26 NAND2, 10 NOR2, 11 inverters, 4
       AO22, an AOI22 and 2 BUFx4 lie within 19 um of its mean place
       (spare_capacity), and the spare check counts every kind there.
     - The spare check's capacity items on the routed top (run
       sp_layout3). A trial of the procedure with one spare inverter in
       the tile passes the frozen check and equivalence (make
       grade2-spare-fix, run sp_fix_trial); the register block's case
       itself was not built.
   * - SP-2
     - medium
     - The wire cost used BUFx4's 1.6 ps per fF for every spare, where
       an x1 NAND2 takes 5.1, an XOR2 4.3 and a register's QN 6.0. An
       XOR2 on read_select into the accumulate loop (+43.8 ps) from a
       cluster at the tile's 16 um bound then misses by about 20 ps.
     - Each kind's own delay and slope are stated from the Liberty, the
       tile's control reach is 8 um (12 um checked), and the plan says
       which fixes need the nearest cluster: an XOR2 on read_select
       within about 9 um, a NAND2 on the drain's res_ready path within
       about 10 um.
     - The spare check's reach items on the routed tile (run
       sp_layout3). The trial fix's inverter, 1.4 um from its gate, left
       the tile's worst setup and hold unchanged (run sp_fix_trial); no
       fix at the bounds was timed.
   * - SP-3
     - low
     - Leaving a used spare's unused inputs on their ties breaks several
       forms: an AO22 on tie-high used as an AND2 gives 1, an AOI22 as an
       AOI21 needs its fourth input high, an OAI22 as an OAI21 low.
     - Each form names the tie of every constant input, which may be the
       cluster's other tie, and the procedure moves it there.
     - tests/test_spare_forms.py proves every form of
       scripts/spare_forms.py against the kit's Liberty functions, and
       fails on the AND2 left on tie-high.
   * - SP-4
     - low
     - Four clusters of the covering landed in the horizontal channel
       between the tile rows, snapped to tile reset registers and scan
       tails, and four more served only the passing bus's registers,
       which have no logic in front of them.
     - Only registers with logic in front of D, outside the channels,
       are covered, and no cluster is snapped into a channel.
     - The spare check's channel item, and the registers left out
       reported with their distance (run sp_layout3).

Command-space interrupt
-----------------------

The plan of release 1.3.1 (the specification's section "Release 1.3.1:
command-space interrupt", before it was committed) and its gate mapping
were reviewed by one reader with no part in the change, who had the
requirements, the plan and the sections it rests on, the interface
document, the RTL part of eco/duckweed_opa_grade2_eco2.patch, the ECO
stage's scripts and the level's reports, logs, DEF and netlist. The reader
ran no layout, synthesis or sign-off job. A small script evaluated the new
gates of the ECO netlist from the registers' QN nets, the two reset
branches and the spare ties over every input state of each changed D pin
(about 4.2 million for irq_q) and found each equal to the patched RTL, with
net6694 and net4301 traced through buffers and two inverter pairs to the
synchronizer outputs in true polarity. A comparison of the base and ECO DEF
files found cells, pins and supply wiring unchanged, no shape of any other
net moved, no shape of a tapped net lost, and the base wiring of every
changed net on M1 to M4. The spare check was run into a scratch folder, and
the timer read the saved layout with the stage's constraints at SS and FF.
The bench, the scan shift and four-state simulations, the mask list, the
proof against the unpatched RTL and sign-off were not run, and eqcheck's
EQUIVALENT verdict was read from the level's folder. Found sound: every
form in context, with each QN polarity and tie value, the setup figures
(+333.7 and +325.6 ps at SS from clk_reset_n, +35.4 ps on irq_q's old
cone), the hold into irq_q (+16.5 ps at FF), the shift-mode reset paths
(+34.1 ps and more) and the layer and mask claims. A CMD_GO carried out
while SPACE reads 1 with three commands queued leaves irq at 1 for one more
aclk cycle, count_q reaches 4 at the clk edge inside it, and at the next
aclk edge irq falls and a read returns SPACE 0 with QUEUE_FULL 1. A read
beside the write returns SPACE 1 next to irq 1, and the open write response
keeps a second write out of that cycle, so nothing disagrees. rst_n alone
takes SPACE and irq to 0 at the first aclk edge after E, keeps SPACE_IE and
raises irq at the first aclk edge after R, from which a CMD_GO is taken
again. aresetn alone takes irq to 0 through its AND, clears
SPACE_IE at the next aclk edge and leaves SPACE following the queue. A
write of 1 to IRQ_STATUS bit 3 answers OKAY and changes nothing, because
the clear uses bits 1:0 and the CTRL decode needs aw_word_q[1] at 0. With
all four enables set and every source pending, irq is the OR of the four
terms and IRQ_STATUS reads 0xF. In shift, spare_c20_flop_aclk keeps its place between r_data_q[0] and
w_strb_q[1] in its aclk chain, and its two new loads only delay the link
(+17.8 ps of hold at FF). A tapped net with wiring above M4 near the tap
would keep all of it held and get a branch on M1 to M4 from its nearest own
pin, and the splice refuses wiring on any other layer, so the upper wiring
is never touched. The stage would stop only where that pin is a tile pin
on M5 or M6, and a far pin gives a long branch that only the timing check
bounds.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - CS-1
     - low
     - The gate table's row for the write of byte 0 to CTRL gives 9 NAND2
       and 6 NOR2, where its own description, space_interrupt.tcl and the
       netlist have 8 and 5, so the rows add up to 39 gates against the
       stated 37. The taps paragraph says 12 existing nets are routed
       again whole, but reports/6_eco_nets.txt lists 14 (the three old
       next-state nets and 11 tie nets).
     - The row reads 8 NAND2, 5 NOR2 and an INVx2, and the paragraph 14
       nets, which with the 37 new nets and the 31 taps make 82 against
       the frozen goal of 90.
     - Counts by kind of reports/6_eco_gates.txt and of the whole lines of
       reports/6_eco_nets.txt after the next ECO run, compared with the
       table
   * - CS-2
     - low
     - SPACE_IE's next state uses an AOI22 as a MUX2 on complemented data,
       with the select's complement from a spare inverter.
       scripts/spare_forms.py has no such form (its MUX2 is built from an
       AO22), so tests/test_spare_forms.py never proves it, although the
       table cites that file for every form. Only this review's evaluation
       and the equivalence check show it right in this netlist.
     - The form (AOI22 with A1 = s, A2 = not a, B1 = not s, B2 = not b,
       which gives a when s is 1) is added to scripts/spare_forms.py.
     - tests/test_spare_forms.py with the new form
   * - CS-3
     - medium
     - After the change, 13 NAND2, 4 NOR2, 11 inverters, 2 AO22, an AOI22
       and 3 BUFx4 are free within 19 um of u_regs' mean place, and the
       nearest free AOI22 and OAI22 lie 21.9 and 22.4 um from
       cmd_addr_q[7]. The plan names only the NAND2, so a next fix in the
       register block planned on release 1.1's case (26 NAND2, 10 NOR2, 4
       AO22) would find late that it does not fit. The level's settings
       also widen the control reach to 19 um (23 um checked), which the
       plan does not state.
     - The plan lists what is left and how a next register bit is built
       from it by tapping this change's decodes (eco2_ar_high_n,
       eco2_aw_high_n, eco2_write_ctrl and its inverse, eco2_ar_odd,
       eco2_bit_3_gate). Another CTRL enable with a read-only IRQ_STATUS
       bit then needs an AOI22, four AO22 (two of them as NAND2 and
       inverter forms), a NOR2 and one of the eight aclk flops left. The
       wider reach is stated with its reason.
     - The spare check's base capacity and reach items on the ECO layout
       (this review's run gave the counts above), and the next bit's gate
       list checked against them
   * - CS-4
     - low
     - The hold reasoning names irq_q alone and rests on the stage's own
       timing with a 3.5 ps offset measured on release 1.1's rst_n path,
       in a sentence that reads as if the clock lead and the uncertainty
       made the offset. count_q reaches r_data_q[3] without the buffer at
       +16.6 ps at FF, as close as irq_q's +16.5 ps. Runs e2_layout1 and
       e2_layout2 have no record in runs/, so no sign-off figure backs
       either endpoint.
     - The Hold paragraph gives both endpoints from u_seq.count_q, says
       that the 26.7 ps lead of clk's tree at FF and the 38 ps of crossing
       uncertainty make them tight, and quotes sign-off's slack for them in
       func and shift at FF. Both runs get records.
     - Sign-off's timing of duckweed_opa_grade2_eco2 (make
       eco2-layout-signoff) at FF in both modes, with its lines for
       u_regs.irq_q and u_regs.r_data_q[3], and the two run records
   * - CS-5
     - low
     - Scan patterns made from release 1.3's netlist expect
       spare_c20_flop_aclk to capture its tie, and irq_q, r_data_q[3] and
       r_data_q[0] to capture release 1.3's logic, so their capture fails
       on 1.3.1 silicon in the aclk chain although shift passes. Neither
       the plan nor the integration notes, which have no 1.3.1 section
       yet, tell the integrator this, or that CTRL.SPACE_IE is the
       register named spare_c20_flop_aclk.
     - A 1.3.1 section of the integration notes gives the masks to order
       again from the mask list, the chains as unchanged in length and
       order, patterns to be made again from the 1.3.1 netlist, and
       spare_c20_flop_aclk as CTRL.SPACE_IE.
     - make eco2-mask-list and the scan shift of make eco2-checks on the
       ECO netlist, with the notes' figures taken from their reports

Results of the tests and runs above (runs/eco2.rst): CS-1, the gate
report counts 16 NAND2, 10 NOR2, 3 inverters, 5 AO22, an AOI22, an OAI22
and a BUFx4, the net list 51 nets routed whole (37 new, 3 old next-state
nets, 11 ties) and 31 tapped, and the frozen check 82 nets rerouted. CS-2,
tests/test_spare_forms.py proves the new form and fails it with the data
pins swapped. CS-3, the spare check's base capacity lines read 13 NAND2,
4 NOR2, 11 inverters, 2 AO22, an AOI22 and 3 BUFx4, and its reach items
pass at the level's 23 um; the next bit's gate list was not drawn up.
CS-4, sign-off gives irq_q +13.2 ps and r_data_q[3] +13.1 ps of hold at
FF in func and shift mode (run e2_record). CS-5, the integration notes'
section on release 1.3.1, with the masks from the mask list and the scan
shift passing on every chain.

Low-power revision
------------------

The plan of release 1.4 (the specification's section "Low-power
revision", at commit 8e4565e) was reviewed by one reader with no part in
it, who had the requirements, the plan and the sections it rests on, run
record lp_measure, release 1.1's patched RTL, the released layouts,
netlists, parasitics and reports of both levels, the flow settings and the
power runs' instance tables and activity. The patch and the flow folders
that landed during the review (commits be17a46 and 45d0476) were read only
where they settle what the plan leaves open. The reader ran no layout,
synthesis or sign-off job. Small scripts traced the released netlists (the
near registers' fan-out cones, the leaf buffers behind each register group
and the endpoint of every hold cell) and summed the power runs' instance
tables over them. The timer read both released levels with their extracted
parasitics at SS and FF, and the new trees were estimated from Liberty cell
delays summed along today's clock paths at today's loads, wires left out.
The bench, equivalence, flat timing and the power check of a changed
netlist were not run, and run lp_nearcount's shares were taken as
recorded. Found sound: the budget's sums (81.26 and 18.40 mW make
99.67 mW, 99.66 from rounded parts, 150.0 less 61.43 leaves 88.57, and
72.0, 15.6 and 61.43 make 149.0). The accumulate adder's near gate loads
near_mag_q, near_count_q, near_sign_q and near_cancel_q at every stage edge
with an effective subtraction and exponents at most one apart, and
near_selected reads them only when effective_subtract_q and exp_equal_q or
exp_adjacent_q, loaded at that same edge, say so. NaN, zero and infinity
operands and the first update's -0 go to nan_q, zero_q or pass_q, which
come ahead of the near result, an idle cycle loads neither group, and
across the loop the bank is written at the end of T6 from registers loaded
at the end of T5, so no cycle reads a stale value. The exponent compare
reaches exp_adjacent_q 662 to 695 ps after the edge at SS, and a gate
beside the stage gate sees the next edge at about 977 ps, which leaves
about 160 ps of gating slack with an RVT gate. Every new gate takes
scan_en, so shift opens it and capture uses its functional enable, and no
chain of either level ends in a changed register, so scan_out keeps its
functional value. The y feeder loads its output once a read and reads are
at least two cycles apart, so y_in_data at the skipped edge equals y_data_q
and y_out_data never differs. dr_out_data differs only while dr_out_valid
is low, and the west tile and the top's row_0_q and write data registers
take it only with its valid. port_beat_q reaches the head or a buffer entry
only with port_valid_q, and no port of the block differs. row_0_valid_q is
already absent from the released netlist, so its removal changes neither
power nor chains. The load gate's enable comes from ld_valid, which keeps
497 ps inside the block, 135 ps more than a tile input, and was not timed.
The power check's activity comes from the simulated final netlist, and
every pin is annotated today (68,969 in the tile and 164,194 at the top,
clock buffers and gates included), as new gates and buffers will be. The
top's IR drop (1.64% and 1.54% at 161 mW) can only fall with less current
in every tile and in the top. BUFx6f RVT meets the tree's 60 ps slew on
today's loads at all 200 tile leaves and at 687 of the top's 692, and the
646 ps insertion, 120 ps skew and 20 ps between neighbouring tile pins hold
by the estimate of LP-2 (latest register about 545 ps, skew about 80 ps,
every tile pin on one trunk).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - LP-1
     - medium
     - The y gate (y_in_valid and not bits 0 and 1 of x_in_ctrl) and the
       drain gate (drain_active or dr_in_valid) put logic between tile
       inputs and a clock gate, which the tile rule in "Levels" (an input
       reaches a register through at most a buffer, a mux or hold cells)
       has not allowed, and the plan times only the first-stage compare.
       Today u_y_gate takes y_in_valid through its port buffer alone with
       96.6 ps of gating setup slack at SS, because its clock pin sits 42
       to 50 ps after the edge against a register mean of 155 ps and the
       RVT gate needs 70 ps of setup. The new tree moves the mean about
       73 ps later and a gate at the root about 26 ps, and the new NAND
       and AND, or the OR, cost 25 to 35 ps, which leaves about 15 to
       25 ps before power recovery slows anything.
     - The rule gets a written exception for clock-gate enables, with at
       most one cell between the port buffer and a gate that sits at the
       root of the tree. The plan gives these enables' budget, and the
       tile's path classes report gate enables from inputs as a class of
       their own.
     - Gating-check slack at SS of u_y_gate and u_dr_gate in the sign-off
       run of opa_tile_lp (make lp-layout-signoff), and that class in the
       tile's path-class report
   * - LP-2
     - medium
     - The plan prices the top's tree as a change of leaves, but the tree
       stage builds every level below the root from its buffer list, and
       run lp_whatif's -1.42 mW swaps all 804 BUFx12. Cell delays along
       today's paths put the top's registers 78 to 114 ps later at SS but
       only about 10 ps later at FF, and the tile's worst gated path 73 ps
       later at SS and 26 ps at FF, so its 118 to 152 ps becomes about 190
       to 225 ps. The RVT tree scales by 1.9 to 2.05 from FF to SS and the
       LVT trunk, taps and pads that the plan keeps by 1.6 to 1.8, so
       offsets tuned at SS move at FF. With the tile registers set against
       the clk mean at SS as today (+13.6 ps), they come out about +27 ps
       at FF (today +8.6 ps) against the 30 ps port window, flat hold from
       the top into the tiles at FF loses about 18 ps (scan top>r1_c0 has
       8.3 ps today), and an SRAM lead of 40 ps at SS gives about 17 ps at
       FF (today 18 to 28 ps) against the ECO stage's 15 ps. The make rules
       of the new levels also put RVT first, so the trunk, pads, taps and
       repeaters are built RVT, unlike the plan's text.
     - Either both levels swap only their leaf level after the tree is
       built and keep the levels above it LVT like the trunk (about 0.2 of
       the top's 1.42 mW and 0.08 of a tile's 0.53 mW given up), or the
       trunk, taps and pads take the tree's RVT cells. The plan states
       which, and gives the new insertion, the tile offset, the SRAM leads
       and the aclk offset at SS and FF.
     - The clock-tree check of duckweed_opa_lp at SS and FF (tile pins and
       offsets, port groups, SRAM leads, aclk), and flat timing hold at FF
       on every top to tile path (make lp-own-checks)
   * - LP-3
     - medium
     - The top's hold cells are 6.51% of its cell area, 28.5 um2 under 7%,
       and the plan expects the repair to shrink (-0.05 mW) without a
       cause. The smaller tree alone removes about 70 um2 of cell area (804
       BUFx12 of 0.233 um2 become BUFx6f of 0.146 um2), which puts the same
       hold cells at 6.59%. The largest consumer is the load port that the
       new gate re-clocks, with 141.1 of the 378.5 um2 (1,106 cells on ld_*
       into port_beat_q, for example three on ld_data[100] for 22.8 ps of
       slack at FF, and 912 between port_beat_q and the buffer entries), so
       a 17% growth there passes 7%. RVT registers add about 6 ps of clock
       to output at FF, which helps paths between registers but not the
       inputs, whose hold is set against the mean arrival. For the same
       reason the tile's "a later tree needs fewer" does not reach about
       two thirds of its hold cells (1,090 of 1,614 end at pb_q, y_data_q,
       x_data_q and dr_data_q).
     - port_beat_q keeps today's arrival against the clk mean at SS and FF
       behind its gate. The hold levers (0.21 mW in all) stay out of the
       budget until a run shows them, and the top's share is read with the
       load port's part beside it.
     - The hold-buffer check of both new levels on their final layouts
       (make lp-own-checks), with the load port's hold area given beside
       the total
   * - LP-4
     - low
     - The tile's near-path lever rests on about 0.16 mW an adder. In
       release 1.1's tile netlist the 32 near registers draw 0.061 to
       0.064 mW and the cells fed only by them 0.052 to 0.055 mW, 0.115 mW
       an adder, and another 0.042 to 0.056 mW is in cells that also take
       big_exp_q or other stage registers, which keep switching. At the
       K = 256 run's near-path use (2 to 5% of accumulate and 26 to 32% of
       post-add operations) the four adders give at most about 0.39 mW
       before the four new gates and their leaves, so -0.35 keeps 0.04 mW.
       The recovery lever's rule counts only the RVT flop's slower clock to
       output, while its setup at SS is 11 ps longer as well (37.9 against
       26.5 ps in the Liberty table).
     - The lever is stated from the netlist's cone, with its bound and the
       gates' cost, and the recovery rule asks for both margins.
     - make power-breakdown on the sign-off run of opa_tile_lp, with the
       near registers and their cone for each adder against the bound
   * - LP-5
     - low
     - The load lever's -0.75 mW is more than its 522 registers can give. They
       draw 0.752 mW of internal power, nearly all of it on clock edges, and
       0.018 mW of switching, and with ld_valid high for 10% of the K = 8 run,
       in one burst, the gate saves at most 0.68 mW there. The rest of its
       saving is in the 58 leaf buffers that clock them (0.584 mW), which the
       top's tree lever also swaps and prices, so about 0.09 mW is counted
       twice. The y lever leaves out the 14 leaves that clock only y_data_q
       (0.112 mW, half of it saved). Counted this way the two levers give about
       0.8 mW more than the table, so the total holds, but the table's lines
       will not match a measured breakdown.
     - Each gate lever counts its registers and the leaves behind its gate,
       and the tree lever leaves those leaves out.
     - make power-breakdown on the sign-off runs of both new levels,
       compared lever by lever with the table
   * - LP-6
     - low
     - In release 1.1 the tile's two runs differ by 0.005 mW (10.158 at
       K = 256, 10.153 at K = 8). The drain gate saves about 0.086 mW at
       K = 256, where the chain is busy in 1.4% of the cycles, but about
       0.05 mW at K = 8 (43%), and the near gates save a little more at
       K = 256, so K = 8 becomes the tile's higher run by about 0.04 mW.
       "Power and IR drop" has the top's IR analysis take the higher run,
       while the customer's figure and the locked limits of opa_tile_lp
       take K = 256.
     - The plan keeps K = 256 for the power goal, as the customer measures
       it, and has the top's IR check load the tiles with the higher run.
     - Power-only runs of opa_tile_lp on both workloads in the level's run
       record, and the top's IR check with the higher figure

Results of the tests and runs above (run record "Release 1.4: building
the low-power levels"). LP-1: the tile's sign-off timing passes every
gating check, since its worst setup path at SS is a data path
(+13.3 ps, dr_in_data[41] into dr_data_q[41]); on the flow's extracted
timing the worst enable of the gates fed from inputs (x, y and drain) is
the drain gate's at +24.2 ps. The exception and its budget are in the
plan. LP-2: every clock cell stays LVT at both
levels, as the first fix proposed for the trunk, after an RVT tile missed
setup by 11.8 ps (runs lp_tile1 to lp_tile3); the clock check of the new
top passes at SS and FF (insertion 495 ps SS, skew 58 ps, tile registers
+19.5 ps and +17.9 ps from the clk mean, SRAM leads 32.1 to 47.5 ps SS and
17.2 to 29.4 ps FF, aclk -1.4 and +7.6 ps). LP-3: the hold levers left the
budget; the new top's hold cells came to 7.07% in run lp_top2 and to
6.96% after the routed layout's repair was held to failing ends (lp_top5),
with the load port's registers 6.3 ps and 4.8 ps from the clk mean at SS
and FF. LP-4 and LP-5: the run record's breakdown compares each lever with
the plan; the tile's adders fell by 0.37 mW with their share of the
recovery, and the load port by 0.63 mW. LP-6: the new tile's K = 8 run is
0.07 mW above its K = 256 run (8.97 against 8.90 mW); the goal and the
top's IR check use K = 256, and the top's 1.60% IR drop leaves room for
the difference.

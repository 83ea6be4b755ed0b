Duckweed-OPA specification
==========================

Duckweed-OPA is the complex floating-point outer-product engine of a DSP
core's matrix extension, built as an ASAP7 hard macro that runs at
1105.92 MHz (904 ps). It holds a 4 x 4 tile of complex FP32 accumulators in
each of four banks and performs rank-one updates

    C = C + rot(op_x(x) * op_y(y)^T)

where x and y are vectors of four complex elements read from on-chip operand
buffers, op is identity or conjugation per operand, and rot is a rotation by
0, 90, 180 or 270 degrees. The engine sustains one update, which is 16
complex multiply-accumulates, every two clk cycles. The work is spread over
eight identical tiles in two rows of four. Each tile holds one complex cell
that serves two elements of C on alternate cycles.

What software and the DSP core see at the ports and registers is given in
the Duckweed-OPA interface document. This document describes how the block
produces it.

Arithmetic
----------

An operand element is complex, x = a + bi and y = c + di. An operand buffer
entry holds it either as two FP32 values (real part in bits 31:0, imaginary
part in bits 63:32) or as two FP16 values (real part in bits 15:0, imaginary
part in bits 31:16, bits 63:32 ignored). The command chooses FP32 or FP16
for x and for y separately when the entry is read.

Products use the three-multiply form. Every step in the table below is one
FP32 operation with its own rounding, and the steps are carried out in this
order and no other. The results are bit-exact against the reference model,
which works on integer bit patterns rather than on the host's floating
point.

.. list-table::
   :header-rows: 1
   :widths: 16 12 72

   * - Step
     - Unit
     - Operations
   * - widening
     - feeder
     - With FP16 selected, each half becomes the FP32 value it stands for
   * - conjugation
     - feeder
     - b = -b with CONJ_X, d = -d with CONJ_Y
   * - pre-sums
     - feeder
     - s = a + b, t = c + d, u = d - c
   * - products
     - tile
     - k1 = s * c, k2 = a * u, k3 = b * t
   * - post-adds
     - tile
     - p_re = k1 - k3, p_im = k1 + k2
   * - rotation
     - tile
     - 0: (p_re, p_im), 90: (-p_im, p_re), 180: (-p_re, -p_im),
       270: (p_im, -p_re)
   * - accumulate
     - tile
     - C_re = C_re + r_re, C_im = C_im + r_im, where (r_re, r_im) is the
       rotated product

The identities behind the products are k1 - k3 = ac - bd and
k1 + k2 = ad + bc. Note that the three-multiply form does not round like
the four-multiply form, so a model that computes ac - bd directly is not a
reference for this block.

Rounding, flushing and NaN
~~~~~~~~~~~~~~~~~~~~~~~~~~

The pre-sums, products, post-adds and accumulate adds follow these rules.

* Rounding is to nearest, ties to even.
* A subnormal FP32 input is taken as a zero of the same sign before the
  operation. The feeder may pass subnormal values of a, b, c and d to the
  tiles unflushed, because each operation flushes its inputs.
* Tininess is detected after rounding. The exact result is rounded to a
  24-bit significand with an unbounded exponent. If that rounded value is
  below 2^-126 in magnitude, the result is a zero with the sign of the exact
  result. Otherwise the rounded value is the result.
* A result that overflows after rounding is an infinity with the sign of the
  exact result.
* Every NaN result is the canonical 0x7FC00000. This includes a NaN input,
  inf - inf and 0 * inf.
* An exact zero sum of two operands of opposite sign is +0. (-0) + (-0) is
  -0 and (+0) + (-0) is +0. The sign of a zero product is the exclusive OR
  of the operands' signs.

Three operations are not rounded at all:

* FP16 widening is exact. Normal and subnormal FP16 values become the same
  value in FP32 (an FP16 subnormal is an FP32 normal, so widening never
  flushes). Zeros and infinities keep their sign, and any FP16 NaN becomes
  0x7FC00000. Widening happens before conjugation.
* Conjugation flips the sign bit of b or d, also when the value is a NaN or
  a zero.
* Rotation swaps the halves and flips sign bits exactly, also of a NaN, so
  a rotated product can carry 0xFFC00000.

The first update of a tile (the first update of a command with CLEAR) adds
the rotated product to -0 (0x80000000) in both halves instead of to the
bank's contents. -0 + r returns r exactly for any number that the
post-adds can produce, including both zeros, and it turns a negated NaN back
into 0x7FC00000. A bank therefore holds only canonical NaNs.

Examples:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Result
   * - 0x3F7FFFFE * 0x00800001 (product (1 - 2^-46) * 2^-126)
     - 0x00800000. The value rounds up to 2^-126, so it is not tiny. A
       check of tininess before rounding would give +0 here.
   * - 0x3F7FFFFF * 0x00800000 (product (1 - 2^-24) * 2^-126)
     - +0. The value needs no rounding and is below 2^-126.
   * - x = +inf + 0i, y = 1 + 0i, rotation 90, first update
     - s = inf, t = 1, u = -1, k1 = inf, k2 = -inf, k3 = 0, p_re = inf,
       p_im = 0x7FC00000. The rotation gives (0xFFC00000, inf) and the add
       to -0 stores (0x7FC00000, 0x7F800000).
   * - a positive subnormal, b = +0, y = +inf
     - a is taken as +0, so k2 = 0 * (-inf) gives 0x7FC00000.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 26 10 46

   * - Unit
     - Module
     - Level
     - Contents
   * - Operand buffers
     - opa_sram_256x64, 8 instances
     - top
     - x SRAM i holds element x[i] of all x vectors and y SRAM j element
       y[j] of all y vectors, 256 vectors a set
   * - Load port and access path
     - opa_load, opa_access
     - top
     - the load port's register and two-beat buffer, and the pipelined path
       that carries command reads and load writes to the eight operand SRAMs
       in the west and north bands
   * - Feeders
     - opa_xfeed (2, one per tile row), opa_yfeed (4, one per column)
     - top
     - FP16 widening, conjugation, pre-sums and the 96-bit broadcasts
       {s, b, a} and {u, t, c}
   * - Tile
     - opa_tile, 8 instances
     - tile
     - input registers and feedthroughs, the k1 to k3 multipliers, post-adds,
       rotation, the accumulator bank and one stage of the drain chain and
       of the passing bus
   * - Accumulator bank
     - inside opa_tile
     - tile
     - two sets of four complex FP32 accumulators, acc[element][bank], with
       one real and one imaginary accumulate adder
   * - Drain
     - opa_drain, plus the chain through the tiles
     - both
     - a westward drain chain per tile row, the two drain SRAMs and the
       result port
   * - Sequencer
     - opa_seq
     - top
     - command queue (four commands), buffer read addresses, drain spacing
       and drain buffer accounting, clk domain
   * - Registers
     - opa_regs
     - top
     - AXI4-Lite slave, registers and irq, aclk domain
   * - Floating-point operators
     - opa_fp32_mul, opa_fp32_add, opa_fp16_widen
     - both
     - one adder design for the pre-sums, post-adds and accumulate
   * - Wrappers
     - opa_sram_256x64, opa_clock_gate, opa_reset_sync
     - both
     - the only modules that instantiate SRAM macros, clock-gate cells and
       reset synchronizer flops

opa_fp32_mul and opa_fp32_add take their inputs from the caller's registers,
compute the first half, load one internal register (on enable, without
reset) and compute the second half, whose result the caller registers. An
operation is therefore two cycles from the caller's input registers to its
output register. opa_fp32_add is a near and far path adder with leading-zero
anticipation and rounding folded into a compound add, because a textbook
adder (align, add, count leading zeros, normalize, round) needs about 1.9 ns
at SS against about 1.48 ns of logic in two stages. It may use SLVT cells and
is synthesized and timed on its own before the rest of the tile.

In each cell the real half (k3, p_re, C_re) and the imaginary half (k2,
p_im, C_im) are placed side by side with the k1 multiplier between them.
k1's output register is duplicated, one copy in each half, so the shared
product crosses between the halves as a whole-cycle register path. The
rotation crosses the halves once more, from the registered post-add outputs.

Pipeline
--------

Buffer access
~~~~~~~~~~~~~

The command's reads and the load port's writes share one pipelined access
path. In each cycle the path's origin carries one operation, a read for one
update or a write for one load beat, never both. Row 0's x SRAMs and column
0's y SRAM perform the operation in the cycle it is at the origin, row r's
x SRAMs (2r and 2r + 1) r cycles later and column c's y SRAM c cycles later.
The write data of each SRAM travels with its operation.

.. list-table:: Operation at the origin in cycle o
   :header-rows: 1
   :widths: 40 20 40

   * - SRAM
     - Cycle of its access
     - Instances
   * - x SRAMs of row 0
     - o
     - u_xbuf_0, u_xbuf_1
   * - x SRAMs of row 1
     - o + 1
     - u_xbuf_2, u_xbuf_3
   * - y SRAM of column c
     - o + c
     - u_ybuf_0 to u_ybuf_3

A command puts one read at the origin for each update, and reads are at
least two cycles apart. In steady state the origin alternates between a
read and a free cycle, and a load beat can take any free cycle. Because
reads and writes are delayed alike, each SRAM sees the same alternation
shifted by its own delay, and a write always lands in a cycle in which that
SRAM is not read. Operands can therefore be loaded at half the port's rate
while a command runs, into entries that the command does not read.

The load port registers each beat at the pins and holds up to two beats in
a buffer while the origin is busy with reads. A beat taken at edge m has at
most two beats ahead of it, each of which needs a free cycle, so it is at
the origin by cycle m + 6. Operations keep their order along the path, so a
read that is at the origin after a beat sees that beat in every SRAM. This
is what makes a beat taken eight cycles ahead of a CMD_GO visible to the
whole command.

Feeders
~~~~~~~

Each feeder receives the read data of its SRAMs together with the read's
control word (valid, bank, rotation, first, drain, conj_x, conj_y, fp16_x,
fp16_y), which the access path delays with the read. Row r's x feeder works
on x[2r] and x[2r + 1] and column c's y feeder on y[c]. With A the cycle in
which the feeder's SRAMs are read (o + r for row r, o + c for column c):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Cycle
     - x feeder of row r
     - y feeder of column c
   * - A
     - address at the SRAM pins
     - address at the SRAM pins
   * - A + 1
     - read data out, widening, conjugation, into the W register
     - the same
   * - A + 2
     - pre-sum of element 0, first half
     - t and u, first half
   * - A + 3
     - element 0 second half, element 1 first half
     - t and u second half
   * - A + 4
     - output register holds {s, b, a} of x[2r]
     - output register holds {u, t, c} of y[c]
   * - A + 5
     - output register holds {s, b, a} of x[2r + 1]
     - output register holds the same {u, t, c}

Element 1 waits in the W register for its turn at the single pre-sum adder.
The feeder output drives x_in_data and x_in_ctrl of tile (r, 0), or
y_in_data and y_in_valid of tile (0, c), with y_in_valid at 1 in both
cycles.

Systolic alignment
~~~~~~~~~~~~~~~~~~

Each tile registers its x and y inputs once and forwards the registered
copy, so x moves one tile east and y one tile south per cycle. For an update
read at the origin in cycle o, x[2r] reaches the inputs of tile (r, c) in
cycle o + 4 + r + c, because row r's feeder starts r cycles late and the x
broadcast passes c tiles. y[c] reaches tile (r, c) in the same cycle, because
column c's feeder starts c cycles late and the y broadcast passes r tiles.
With t0 = o + 4, tile (r, c) sees matching x and y in cycle t0 + r + c for
element 0 (C[2r][c]) and in t0 + r + c + 1 for element 1 (C[2r + 1][c]).

Tile pipeline
~~~~~~~~~~~~~

Each stage is named by the cycle at whose end its register is loaded. For
element 0 of an update, T0 is cycle t0 + r + c of tile (r, c). Element 1
follows one cycle behind.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Stage
     - Work in the cycle, and the register loaded at its end
   * - T0
     - x_in and y_in into the input registers x_q and y_q, which also drive
       x_out and y_out
   * - T1
     - multiplier first half, into the multipliers' internal registers
   * - T2
     - multiplier second half, into k1 (one copy in each half), k2 and k3
   * - T3
     - post-add first half, into the adders' internal registers
   * - T4
     - post-add second half, into p_re and p_im
   * - T5
     - rotation and accumulate first half, reading acc[element][bank] (or
       -0 with first), into the accumulate adders' internal registers
   * - T6
     - accumulate second half, writing acc[element][bank]

The accumulate loop is fixed at two cycles. Accumulator (e, b) is read at
the start of T5 and written at the end of T6, and the next update of element
e enters T5 two cycles later, so the loop has exactly two register
boundaries and no bypass. Elements 0 and 1 alternate, so each accumulator is
read at most every other cycle and the three multipliers and four adders of
a cell are busy in each cycle. The block has no multicycle paths.

If placed timing needs it, the products may take a third stage. Every later
stage then moves one cycle, and the drain timing below, which counts from
T5, stays as it is.

Drain
~~~~~

The last update of a command with DRAIN carries the drain flag. A drain
costs no update slot. With n the cycle in which element 0 of the flagged
update is in T5 at tile (r, c):

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Tile (r, c)
   * - n
     - element 0 in T5
   * - n + 1
     - element 1 in T5, element 0 written at the end of the cycle
   * - n + 2
     - second read port reads acc[0][bank] into dr_out, element 1 written
       at the end of the cycle
   * - n + 3
     - second read port reads acc[1][bank] into dr_out, which holds
       C[2r][c]
   * - n + 4
     - dr_out holds C[2r + 1][c]

The drain reads come after the flagged update's last writes and before the
first write of the next command, which enters T5 at n + 2 at the earliest
and writes at the end of n + 3. In a cycle in which a tile is not
draining its own bank, dr_out_data and dr_out_valid take dr_in_data and
dr_in_valid from the tile to the east, so a row's chain is a westward shift
register. Column 3's dr_in is tied to zero.

Tile c sees the drain flag one cycle after tile c - 1, and its words reach
the west edge one tile per cycle later, so a row's eight words leave tile
(r, 0) in eight consecutive cycles without arbitration. For an update read
at the origin in cycle o, word w (w = 0 to 7) of row r is in dr_out of tile
(r, 0) in cycle o + 12 + r + w, and it is element C[2r + (w mod 2)][w div 2]
(real part in bits 31:0, imaginary part in bits 63:32). The stream of row 0
is C[0][0], C[1][0], C[0][1], C[1][1] and so on to C[1][3].

Row 1's stream is one cycle behind row 0's, so row 0's stream passes one
register in the west band. Both drain SRAMs are then written with word w in
cycle o + 13 + w, u_drain_0 with row 0 and u_drain_1 with row 1, at entry
8 * slot + w, where slot (0 to 31) is the tile's place in the drain buffers.
Without this register the result port would find only seven joint free
cycles for its eight beats at K = 8.

A row's chain is busy for eight cycles per drain. The sequencer therefore
puts drain-flagged reads at least eight cycles apart at the origin, which
stalls issue only when commands with DRAIN have fewer than four updates.

Result port
~~~~~~~~~~~

The result port reads both drain SRAMs at the same entry and sends the two
words as one 128-bit beat, eight beats per finished tile. Drain writes win
the SRAM port and result reads use the other cycles. A tile of K updates
therefore occupies max(2K, 16) cycles of the drain SRAMs' time, and the
stated throughput holds for K of 8 or more. Read data is valid in the cycle
after the read, so the port keeps a small output queue and issues a read
only when the queue has room for its data. This keeps res_data and res_last
unchanged while res_ready is 0.

The drain SRAMs hold 32 finished tiles (256 entries, eight to a tile). The
sequencer counts the tiles held and those whose drain has been issued, and
holds a command with DRAIN before its first update while that count is 32.
The commands behind it wait too.

Sequencer
~~~~~~~~~

Commands run in queue order with no gap between them. Update k of a command
reads x entry (X_ADDR + k) mod 256 and y entry (Y_ADDR + k) mod 256 and
carries first = CLEAR and k = 0, and drain = DRAIN and k = K - 1. Issue
stalls only for the drain spacing and the drain buffer count above. A
command is complete when its last update has been written in all tiles
(T6 of element 1 at tile (1, 3), cycle o + 15 for its last read at o) and,
with DRAIN, when word 7 of its tile has been written to the drain SRAMs
(cycle o + 20).

Passing bus
~~~~~~~~~~~

The 512-bit vector load return bus and its 32 control bits cross the block
from north to south on their way to the neighbouring vector unit. Column c
of the bus, pb_*_data[128c + 127:128c] with pb_*_ctrl[8c + 7:8c], passes
through column c's tiles on pb_in and pb_out, with the data in bits 127:0
and the control in bits 135:128. The bus has three register stages from
port to port: one in the north band, one in tile row 0 and one in tile row
1, which drives pb_out_data and pb_out_ctrl at the south edge. The stages
have no reset and no clock gate, because the bus's encoding is not the
block's to know.

Memories
--------

The block uses ten fakeram_256x64 macros from the ASAP7 platform, each
wrapped in opa_sram_256x64 and instantiated directly in duckweed_opa.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Instances
     - Contents
   * - u_xbuf_0 to u_xbuf_3
     - element x[i] of x vectors 0 to 255
   * - u_ybuf_0 to u_ybuf_3
     - element y[j] of y vectors 0 to 255
   * - u_drain_0, u_drain_1
     - finished tiles of tile row 0 and row 1, 32 tiles of eight words

Each macro is 16.72 x 42 um and single-ported (clk, ce_in, we_in,
addr_in[7:0], wd_in[63:0], rd_out[63:0]). Its signal pins are on M4 along
one 42 um edge. Its supply pins are M4 stripes that run across the macro's
width, and it has obstructions on M1 to M4, so M5 and above cross it and the
power grid reaches its supply stripes from M5. Read data is valid in the
cycle after a read with ce = 1 and must not be used otherwise.

The macro has a typical Liberty view only (clock to output 218 ps, setup
and hold 50 ps). Sign-off derates it by 10%, and any timing figure that
rests on it is an estimate. The kit's simulation model ORs a write into the
old word. No logic and no model may rely on that, and the project keeps a
behavioural model that overwrites the word.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Clock
     - Period
     - Domain
   * - clk
     - 904 ps
     - everything except the register block
   * - aclk
     - 1808 ps
     - AXI4-Lite slave, registers and irq (opa_regs)

aclk is clk's source divided by two outside the block, with its rising edges
on every second rising edge of clk. The two are related clocks, and paths
between them are timed as synchronous paths of 904 ps, from a clk edge to
the next aclk edge and from an aclk edge to the next clk edge. There are no
synchronizers between them. The aclk tree is balanced to clk's insertion
delay, so the crossing sees the same skew budget as any other path.

The chip must deliver the two clocks to the block's ports within 30 ps of
each other at every corner. That difference is added to the setup and hold
uncertainty of both crossing directions, which gives 57 ps for setup and
38 ps for hold on those paths.

The crossing follows these rules.

* Every signal that crosses leaves a register of its source domain.
* The clk side sees each aclk register value for two clk cycles, so a
  request from aclk must be taken once. A CMD_GO crosses as a change of a
  toggle register. The clk side keeps a copy that follows the toggle in
  each cycle and queues a command when the two differ, so each change is
  taken once. It does so at the first clk edge after the aclk edge that
  made the change, before the write response can be taken at the next aclk
  edge, so the command is in the queue by the time the response is taken.
* The aclk side samples clk values at its own edges and can miss a value
  that lasts one clk cycle. Status therefore crosses as levels and counts
  (STATUS fields, DONE_COUNT and the clk domain's reset), never as a pulse.
  IRQ_STATUS.DONE is set when the sampled DONE_COUNT differs from the aclk
  side's copy, which then follows it.
* The register block judges QUEUE_FULL and CLK_RESET, for STATUS and for
  refusing a CMD_GO, from the same sampled values, which trail the clk
  domain by at most one aclk cycle.
* While either domain is in reset, the clk side's copy follows the toggle
  without queuing anything, so no request is seen when a reset ends.

Resets
------

rst_n resets the clk domain and aresetn the aclk domain. Each port feeds an
opa_reset_sync of its own domain, two plain flops (u_stage_0, u_stage_1)
without an asynchronous clear, which pass assertion as well as release. A
change at the port reaches the synchronizer output at the second rising edge
of its clock, or at the third when the change falls in the first edge's
setup window and the first flop resolves to the old value. The logic and the
ports of a domain therefore enter and leave reset on one timed edge, and the
other domain only ever samples registers that change on that edge. These
four flops are the only flops without scan, and test_mode = 1 bypasses them
(the output follows the port).

Below, E is the edge at which a synchronizer output falls and R the edge at
which it rises.

* Handshake outputs. Every handshake output (ld_ready, res_valid, every AXI
  ready and valid, irq) is its register ANDed with its domain's synchronizer
  output. It is 0 from E, one edge before its register could clear, so no
  transfer is taken at E + 1 or later while the logic behind it is in reset.
  A transfer at E itself is taken by logic that is not yet in reset.
* Top logic. Registers with a reset take their reset value at E + 1 and
  every edge up to and including R. The logic runs again from R + 1.
* Tiles. The top registers the clk synchronizer output once more, in one
  register per tile, and drives each tile's rst_n from it. The tile
  registers its rst_n pin again, because a tile input may reach only one
  register. Tile registers with a reset take their reset value from E + 3
  and run again from R + 3. No update can reach a tile before then, because
  an update reaches the first tile four cycles after its read is at the
  origin, and the origin carries nothing before R + 1.
* Ready after reset. The registers behind ld_ready and the AXI ready outputs
  reset to 1, so these outputs are 1 from R and a transfer at R + 1 is
  taken. res_valid and the AXI valid outputs reset to 0.

Every valid bit, state machine, pointer, counter, queue entry and handshake
register has a synchronous reset. Data registers, the floating-point units'
internal registers, the passing bus, the accumulator banks and the SRAM
contents have none. The access path's stages behind the origin have none
either, and the reset flushes them. An operation that has left the origin
before the reset takes effect therefore finishes in all its SRAMs, so a load
beat is written to all its SRAMs or to none, and a read lands in a feeder
that is held in reset and is dropped.

What each reset alone does:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect
   * - rst_n alone
     - The command queue, the running command, the load port, the drain
       buffer pointers and the result port are cleared, and DONE_COUNT
       returns to 0. Beats that have not reached the origin are dropped and
       bank contents become undefined. The register block goes on answering
       AXI accesses. STATUS reads CLK_RESET = 1 with every other field 0, a
       CMD_GO is refused, and no IRQ_STATUS bit is set by the reset itself,
       because the aclk side's copy of DONE_COUNT follows the clk side's
       while CLK_RESET is seen. A CMD_GO accepted just before CLK_RESET is
       seen may have answered OKAY and is cleared with the queue. Operand
       buffer contents, CTRL, IRQ_STATUS.DONE and ERROR, CMD_ADDR, CMD_MODE
       and the passing bus are kept, and IRQ_STATUS.RESULT (release 1.1)
       reads 0.
   * - aresetn alone
     - CTRL, IRQ_STATUS.DONE and ERROR, CMD_ADDR and CMD_MODE are cleared and any AXI
       transfer in progress is dropped. Queued and running commands go on
       and their results come out of the result port. A CMD_GO whose write
       response had not been taken may or may not have reached the queue.
       The aclk side's copy of DONE_COUNT follows the clk side's while
       aresetn is asserted, so a completion during the reset sets no
       IRQ_STATUS bit after it.

Note that DONE_COUNT clears one edge after the clk synchronizer output
falls, and the aclk side can sample the cleared count in the same cycle as
the reset itself. The comparison that sets IRQ_STATUS.DONE must use
CLK_RESET from the same sample, to avoid setting DONE on a clk reset.

Minimum lengths
~~~~~~~~~~~~~~~

The Duckweed-OPA interface document ("Resets") gives the minimum lengths as
16 clk cycles for rst_n and 8 aclk cycles for aresetn, with both clocks
running. They suffice for the following reasons.

For rst_n, a port held low for N clk cycles keeps the synchronizer output
low for N cycles, or N - 1 when the first sample resolves late, and the
tiles see the same length two edges later. One edge of reset clears all
registers that have a reset. The longest flush is the access path. The last
operation at the origin, the one there in the cycle after E, reaches column
3's y SRAM three cycles later, and its read data reaches the feeder's W
register at E + 5, so the top must still be in reset then (five edges). On
the crossing, a CMD_GO accepted at the aclk edge that coincides with E
changes the toggle, and the clk side's copy must follow that change while
still in reset, at E + 1. The tiles' two extra registers move their reset
later but do not shorten it. Six cycles at the port would therefore do,
and 16 cycles leave ten of margin. 16 clk cycles are also the same time as
8 aclk cycles.

For aresetn, the aclk registers clear at the first aclk edge after E,
including the command toggle, and the clk side's copy follows the cleared
toggle at its next clk edge. Two aclk edges of reset cover that, three with
a late first sample, so 8 aclk cycles leave five cycles of margin.

The two resets can be asserted and released in any order and at any time
relative to each other. A reset of one domain leaves the other running,
and the crossing rules above keep either side from seeing a request when
the other side's reset ends.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 12 14 60

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk 904 ps, aclk 1808 ps
   * - shift
     - 1
     - 1
     - clk and aclk at 10 ns each (100 MHz)

Functional behaviour is defined only in func. Constraints and sign-off
exist for both modes.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 28 24 20

   * - Level
     - Module
     - Sign-off configuration
     - Instances
     - Own cells, estimate
   * - tile
     - opa_tile
     - signoff/opa_tile.toml
     - u_tile_r0_c0 to u_tile_r1_c3
     - 37,000
   * - top
     - duckweed_opa
     - signoff/duckweed_opa.toml
     - one
     - 32,000, plus 8 tiles and 10 SRAMs

The tile is hardened once and placed eight times. The limits of both
levels are the specification's, kept in signoff/opa_tile.limits.toml and
signoff/duckweed_opa.limits.toml. The tile is tested where it stands, by
the top's testbench, as dut.u_tile_r0_c0.

Every tile output comes straight from a register through at most a buffer,
and every input reaches a register through at most a buffer, a mux or hold
delay cells. An input and the output that forwards it sit on the same track
on opposite edges. The tiles are placed unmirrored on the routing grid, so
each tile-to-tile net is one straight wire across its channel. The outputs
that lead nowhere (x_out of column 3, y_out of row 1) are left unconnected
at the top.

.. list-table:: Tile ports and edges
   :header-rows: 1
   :widths: 18 52 30

   * - Group
     - Ports
     - Edges
   * - clock, reset
     - clk, rst_n
     - W, clk at the middle of the edge
   * - x broadcast
     - x_in_data[95:0], x_in_ctrl[7:0] to x_out_data, x_out_ctrl
     - W in, E out
   * - y broadcast
     - y_in_data[95:0], y_in_valid to y_out_data, y_out_valid
     - N in, S out
   * - passing bus
     - pb_in[135:0] to pb_out[135:0]
     - N in, S out
   * - drain
     - dr_in_data[63:0], dr_in_valid to dr_out_data, dr_out_valid
     - E in, W out
   * - test
     - scan_en, scan_in[3:0] to scan_out[3:0]
     - W in, E out

x_in_data is {s, b, a} with a in bits 31:0, and y_in_data is {u, t, c} with
c in bits 31:0. x_in_ctrl is {drain, first, rotation[1:0], bank[1:0],
element, valid} from bit 7 down to bit 0.

Floorplan
---------

The figures below are the first estimate, to be replaced by the first
placement.

The die is a rectangle. A band along the west edge holds the ports,
opa_regs, opa_seq, both x feeders, the four x SRAMs (row r's pair beside row
r) and the two drain SRAMs with the result logic. A band along the north
edge holds the four y feeders and y SRAMs, each above its column, the
passing-bus entry registers and the pipelined y half of the load path. The
2 x 4 tile array fills the south-east corner. Each SRAM is placed with its
pin edge toward the logic it serves and away from the tiles' M4 pin faces.

Tile. 37,000 cells at about 0.12 um2 are 4,440 um2. Adding 20% for scan,
the clock tree and repair gives 5,330 um2, and at 64% utilization the tile
needs 8,330 um2, about 91 x 91 um. We planned with 90 x 90 um, and the
outline was fixed at RTL freeze (below).

Array. Four columns and three vertical channels of at most 10 um give
4 x 91 + 3 x 10 = 394 um, and two rows with one horizontal channel give
2 x 91 + 10 = 192 um, so the array is about 390 x 190 um. The vertical
channels carry only tile-to-tile wires and straps and no cells, since their
rows are too short for taps. The horizontal channel and the bands hold the
top's buffers for the tiles' clock, reset and scan enable.

Bands. A band is about 60 um deep. The depth is set by an SRAM and the
logic in front of its pins rather than by cell area. The top's own 32,000
cells need about 7,200 um2 at 64% with the same 20%, and the ten SRAMs
7,020 um2, while the two bands offer about 60 x 260 + 60 x 400 = 39,600 um2,
so the bands start at about 36% and have room for repair and buffering.

Die. 60 + 394 um by 60 + 192 um, with a few microns at the east and south
edges for the edge rows and pins, gives a die of about 460 x 260 um.

First placement. The first synthesis of the tile gave 16,123 cells and
2,085 um2 (see "Size"), so the same rule of 20% on top of the cell area at
64% gave a tile of 65.664 x 64.800 um. That tile routed at 60% utilization,
because later syntheses were smaller and the tree and repair added less
than 20%.

RTL freeze. The outline is now fixed from the routed tile of run
route_dcbb649, which placed 2,374 um2 of cells. At 64% that needs a core of
3,710 um2. The core keeps its 62.64 um height (the die height of 64.8 um is
a whole number of the 4.32 um steps that keep the west and east pins on M4
tracks), and its width of 59.2 um snaps up to 36 steps of 1.728 um, so the
tile is 62.208 x 64.800 um with a core of 59.616 x 62.640 um (3,734 um2).
The frozen tile places 58.7% of its core and routes at 63.3%. The array is
4 x 62.208 + 3 x 9.984 = 278.8 um by 2 x 64.8 + 9.984 = 139.6 um. A tile row
is shorter than two x SRAMs stacked (2 x 42 um plus their halo), so each
row's pair stands side by side with the row's x feeder between them, and the
west band is 85.4 um wide. The north band keeps one SRAM height plus its
feeder logic. Two rows of cells run under tile row 1, for one buffer at
each passing-bus output on the line of its tile pin. The die is
368.550 x 206.550 um (76,124 um2), and the channels are 9.984 um wide.

Pins per tile edge are far below the track count. The north and south
edges each carry 233 pins (y broadcast and passing bus) on M5, which has
about 1,900 tracks along a 90 um edge. The west edge carries 176 pins and
the east edge 173, on M4 and M6.

.. list-table:: Layers
   :header-rows: 1
   :widths: 20 40 40

   * - Layer
     - Tile
     - Top
   * - M1 to M3
     - cells, rails, local routing
     - the same
   * - M4, M6
     - west and east pins, routing, M6 power straps
     - routing, west edge ports
   * - M5
     - north and south pins, routing
     - routing, north and south edge ports
   * - M7
     -
     - top signals, straps joined to the tiles' M6 straps
   * - M8, M9
     -
     - power mesh only

.. list-table:: Top ports and edges
   :header-rows: 1
   :widths: 30 12 58

   * - Group
     - Edge
     - Ports
   * - clocks, resets
     - W
     - clk, aclk, rst_n, aresetn
   * - load, result
     - W
     - ld_*, res_*
   * - registers
     - W
     - s_axi_*, irq
   * - test
     - W
     - scan_en, test_mode, scan_in[15:0], scan_out[15:0]
   * - passing bus in
     - N
     - pb_in_data, pb_in_ctrl, column c's pins over column c
   * - passing bus out
     - S
     - pb_out_data, pb_out_ctrl, column c's pins under column c

Timing budgets
--------------

Setup and hold are signed off at SS (0.63 V, 100 C) and hold also at FF,
with 5% OCV, 27 ps of setup and 8 ps of hold uncertainty. The usable
period is 904 - 27 = 877 ps.

Tile boundary. The tile constraints put 60% of the period (542 ps) on every
tile input and output as external delay, so each tile keeps 362 ps of its
own on each side. A path from one tile to the next uses 2 x 362 = 724 ps
inside the two tiles, and the remaining 180 ps (20%) cover the channel wire,
the 20 ps between neighbouring tile clock pins and the uncertainty.

Tile hold. Tile inputs are hold-fixed inside the tile for a launching clock
that leads by 50 ps. This covers the 20 ps between neighbouring tile pins
and about 25 ps of OCV on the unshared clock paths below the common node.
With 5% late on one side and 5% early on the other, the 50 ps hold as long
as each unshared path stays under about 300 ps. No hold cell can go in the
vertical channels, so the tile must carry this margin itself.

Ports. Before uncertainty, the load and result ports keep 904 - 407 =
497 ps inside the block, the passing bus 904 - 362 = 542 ps and the AXI
ports 1808 - 904 = 904 ps. The passing bus takes three cycles port to port,
one register in the north band and one in each tile row, so no stage needs
more than one period.

SRAMs. Read paths start from a clock-to-output of 218 ps plus 10%, about
240 ps, which the early SRAM clock reduces to about 200 ps measured from the
registers' clock, leaving about 670 ps for widening and conjugation into the
W register. Paths into the SRAM pins lose the 40 ps of early clock and the
55 ps of derated setup and still have about 780 ps.

Clock tree
----------

Each clock has one tree from its west port. The tile's own tree starts at
its clk pin with insertion delay T_tile, and the top drives each tile's clk
pin T_tile earlier than its own registers. The top drives the eight tile
clock pins from one balanced node. aclk's registers get the same insertion
delay as clk's.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Target
     - Limit
   * - Insertion delay of every clk and aclk register, top and tile, flat
       at SS
     - at most 646 ps
   * - Skew between those registers
     - at most 120 ps
   * - Difference between neighbouring tile clock pins, SS and FF
     - at most 20 ps
   * - SRAM clock pins against the registers that drive their inputs
     - about 40 ps early
   * - Registers on port paths (load, result, AXI, both passing-bus ends),
       every corner
     - within 30 ps of their mean arrival
   * - clk and aclk arrival at the ports (chip's side)
     - within 30 ps at every corner

Each SRAM input needs 50 ps of hold plus derate and uncertainty (about
63 ps), while its write and address paths have setup to spare. The early
SRAM clock turns most of that hold into setup, which keeps hold buffers at
the SRAM inputs within the hold-area limit. Sign-off's window for port
registers is 5% of the period or 30 ps on ASAP7, and the tree is built for
30 ps. A project script measures each row of this table from flat timing
at SS and FF.

The tree stage aims the SRAM taps, the aclk pads and the tile trunk on
placement wires, which put the tree about 11% later than extraction does.
An SRAM tapped near the root loses less of that excess than the registers
that drive it, so its lead comes out short once routed, and aclk, whose
pads keep their delay, comes out late. The ECO stage on the routed top
(6_eco) therefore measures each SRAM lead and the aclk offset again on
extracted parasitics at SS and FF. It takes a pad out or puts one in at the
head of an SRAM's clock chain, or moves the chain to an earlier ungated tree
net, until each lead is 30 to 50 ps at SS and at least 15 ps at FF, and does
the same with aclk's pads until aclk is within 12 ps of clk. Only the
changed nets are routed again. These windows keep 5 ps and 8 ps inside the
clock-tree check's limits, which are 25 to 55 ps at SS, at least 10 ps at FF
and 20 ps for aclk.

Hold repair may use the HB delay cells and buffers. Hold-buffer area is
counted for each level and must stay under 7% of that level's cell area.
The main consumers are the SRAM inputs, the scan shift paths, the tile
inputs and the clk to aclk crossing.

Power and IR drop
-----------------

The static IR-drop limit of 3% a rail is shared between the levels, because
their drops add at a tile's cells. The tile gets 1% from its M6 straps to
its cells, and the top 2% from its supply to the tiles' straps and to its
own cells. The top is fed at modelled bump sites on M9, not over each
strap, and each SRAM is counted at 3 mW. The bump array is the one that
the integration notes require of the chip (50 um pitch, 25 um pads, VDD and
VSS in a checkerboard). M9 is thin, so the mesh carries most of the drop
between bumps. With 1.6 um straps 21.6 um apart a net the top dropped 4.2%,
so M8 and M9 have straps of their maximum width of 2 um, 7.2 um apart a
net, and the top then drops 1.64% on VDD and 1.54% on VSS (run
closure_48b30c7).

The top's analysis must load each tile's supply connections with the tile
power measured under the sustained workload, taking the higher of the two
workload runs (K = 8 and K = 256). The analysis fails if any opa_tile
instance has no load, because a top grid that carries no tile current
passes its 2% without testing it.

Each level's sign-off measures power on one run, so each level names the
workload run that gives it the higher power. For the tile this is K = 256,
whose updates keep the multipliers and banks busy with fewer idle cycles
between tiles. For the top it is K = 8, whose drain after every eighth
update keeps the drain SRAMs and the result port busy. The two runs differ
by less than 1% at either level (run record of run release_323b6d3).

Scan and clock gating
---------------------

Every flop except the four synchronizer flops becomes an SDFH scan flop (QN
output, no asynchronous reset). The RTL ties scan_out to 0 and leaves
scan_in unread, and the flow inserts the chains.

Each tile has four chains. They are joined along the tile row through the
west and east scan pins, with a lockup latch at each tile exit, so these
nets also line up across the channels. The top's chains are numbered as
follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Chain
     - Contents
   * - 4r + j (0 to 7)
     - chain j of every tile in row r, from tile (r, 0) to tile (r, 3),
       returning to scan_out[4r + j] at the west edge through the top
   * - 8 to 14
     - the top's clk flops
   * - 15
     - the top's aclk flops

Clock gates are opa_clock_gate instances (ICGx1_ASAP7_75t_R behind the
wrapper) on each register group that has an enable, with scan_en on each
gate's test enable. The passing-bus stages are not gated.

Size
----

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Level
     - Instances
     - Cells, estimate
     - First synthesis
   * - opa_tile
     - 8
     - 37,000 each, 296,000 in all
     - 16,123 each, 128,984 in all
   * - duckweed_opa, own logic
     - 1
     - 32,000
     - 29,687
   * - whole block
     -
     - 328,000 plus 10 SRAMs
     - 158,671 plus 10 SRAMs

The tile comes out at 44% of its estimate. The area per cell is as planned
(0.129 um2 against 0.12 um2), but the arithmetic is far smaller than the
estimate assumed: the radix-4 Booth multiplier synthesizes to about 1,830
cells and the near and far path adder to about 1,620, so the three
multipliers and four adders of a tile take about 12,000 cells, and its 1,930
registers and the accumulator selects most of the rest. Nothing was left out
of the tile to get there, and nothing is added to reach the estimate. The
top's own logic is within 8% of its estimate.

The tile's estimate is corrected from its first synthesis to 16,000 cells,
and its planned size, which the size check holds it to, is twice that:
32,000 cells (it was 74,000, twice the first estimate). The top keeps its
planned size of 64,000 cells for its own logic. Later syntheses of the
tile, after RTL changes, gave 14,683 and, once test_mode left the tile
(see "RTL freeze"), 14,856 cells; the runs record each count with its run.

RTL freeze
----------

The RTL was frozen at commit dcbb649, with the tile outline fixed at
62.208 x 64.800 um (64% utilization, see "Floorplan") and the channels at
9.984 um. At freeze the benches covered 100% of the lines and branches of
both levels, and sign-off passed at both levels (run freeze_13c6072 in the
run records). Any later RTL change needs a reason from a report, a review or
a failing test, and the change names it.

The frozen outlines are goals of the size check: the tile's die at most
4,031.1 um2 (62.208 x 64.800 um) and the top's at most 76,124.1 um2
(368.550 x 206.550 um).

Changes after freeze:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Change
     - Reason
     - Effect
   * - test_mode removed from opa_tile's ports and from the top's
       distribution to the eight tiles
     - Design review finding DR-11: nothing inside the tile reads
       test_mode (its resets are synchronous and its clock gates take
       scan_en), so the top buffered and routed it to eight tile pins for
       no function, and the tile's sign-off configuration carried an
       unread-input exception for it
     - The tile has 815 pins, 176 of them on the west edge. The top keeps
       its own test_mode for the reset synchronizers' bypass. The tile
       outline and its other pins stay where they were

Release 1.1 ECO
---------------

Release 1.1 adds a result interrupt to the register block (CTRL.RESULT_IE,
IRQ_STATUS.RESULT, ID version 2, as the interface document gives them). It
is made as a functional ECO on the routed top of release 1.0, so the tiles,
the SRAMs, the floorplan, the clock tree and every untouched net stay as
they are. The released RTL, constraints and scripts are not changed, and
make still builds release 1.0 from them. The change is the patch
eco/duckweed_opa_eco1.patch (opa_regs, the testbench and the reset check's
bench), which make applies to a copy of the sources under
build/duckweed_opa_eco1/src.

The ECO stage (flow/duckweed_opa_eco1/result_interrupt.tcl) starts from the
released top's 6_eco database as make rebuilds it. It finds the registers
that the change joins by their RTL names and builds the new logic from kit
cells next to them:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Cells
   * - read address decode of ID, CTRL and IRQ_STATUS
     - AND4 of the high address bits twice, two inverters, three AND4
   * - write of byte 0 to CTRL
     - AND4 twice for the address, an inverter each for bit 0 and the strobe,
       AND4 of the channel states, AND5, an inverter
   * - CTRL.RESULT_IE
     - an SDFH scan flop named u_regs.ctrl_q[2] like the others, with its
       hold, load and synchronous reset in an AOI22 and an AND2, and an
       inverter for its true value
   * - IRQ_STATUS.RESULT
     - AND3 twice over the complements of u_drain.result_tiles_q, a NAND2,
       and an AND2 with the clk domain's reset, which comes through an HB2
       delay cell (see below)
   * - irq
     - an AO21 that ORs RESULT_IE's next state with RESULT into irq_q's old
       next state
   * - read data bits 2, 1 and 0
     - an AO22 and an AO21 for bit 2, an AO21 for bit 1 and an inverter and
       AND2 for bit 0, each around the old next state of r_data_q
   * - scan
     - the new flop joins the aclk chain (scan_out[15]) after ctrl_q[0],
       which makes that chain 135 flops long
   * - total
     - 29 cells, 69 nets with changed pins

The loads on the resets are taken from the branch of each reset's buffer
tree nearest the register block. In shift mode test_mode bypasses the reset
synchronizer, so rst_n reached irq_q's D through three gates and missed
hold at FF by 2 ps in the first sign-off run. The delay cell on the clk
domain's reset into IRQ_STATUS.RESULT is there for that path. Each new cell starts at the mean position
of the cells that it joins, and the legalizer places it with every existing
cell locked. Fill and decap cells give way and are placed again. Only the
nets with changed pins lose their wires, and the router routes them again
incrementally. The stage stops on a router violation or an unrouted net,
and it writes the chain report with the longer chain for the scan check.
The start and the result are then extracted and timed in both sign-off
modes (func and shift) at SS, TT and FF, one corner a session. Because
this timing read the first layout's shift-mode miss at +1.5 ps where
sign-off read -2.0 ps, the stage lists every endpoint within 5 ps of slack
and stops on one that the change made new or worse, printing its path.

The ECO netlist is proved equal to the patched RTL by the equivalence check
of make and of sign-off. Sign-off's configuration duckweed_opa_eco1 has the
same limits as the top and a frozen table against the released layout
(placement, pins, pin order and outline kept), and holds the change to no
cell moved or removed, at most 34 cells added and at most 80 nets rerouted.

1228.8 MHz grade
----------------

Release 1.2 adds a second speed grade for the customer's faster SoC bin,
whose DSP cores run at ten times the 122.88 MHz sample clock. It is the
engine of release 1.1, result interrupt included, built from the released
RTL with the patch in eco/ applied, as make prepares it for the ECO level.
No RTL changes for the grade. It has two levels of its own, opa_tile_grade2
and duckweed_opa_grade2 (eight opa_tile_grade2 instances), in the outlines
and pins of release 1.0, so that one grade's macro can replace the other's
without a change to the chip's floorplan or pin-level routing. The modules
keep their names (opa_tile and duckweed_opa), and ID reads the same in both
grades up to release 1.3. Release 1.3.1 applies to this grade's top alone
(section "Release 1.3.1: command-space interrupt"). The grade shows in the build folders, the Liberty library names
(opa_tile_grade2_slow and so on) and the hand-off folders.

The flow folders flow/opa_tile_grade2 and flow/duckweed_opa_grade2 source
the released levels' scripts and settings and change only what the clock
needs. The constraints are constraints/opa_tile_grade2.func.sdc and
constraints/duckweed_opa_grade2.func.sdc, and shift mode uses the released
shift constraints, since its 10 ns clock is the same.

The pins must not move. The tile's pins.tcl places them by rule (each pair
on one track), so the grade's tile gets release 1.0's pins from the same
script. The top's west-edge pins, however, come from the pin placer, which
places them against the synthesized netlist, and the grade's first top had
637 of its 1,888 pins elsewhere. The grade's top therefore takes every
pin's layer and place from the released top's floorplan DEF. An own check
(scripts/lef_compare.py, in CI and make signoff) compares each grade-2
LEF with the released level's: size, every signal pin's name, direction,
layer, side and shapes, and the supply pins' shapes.

Targets
~~~~~~~

Where this table is silent, the targets of the 1105.92 MHz grade hold.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Value
   * - clk, aclk (aclk divided by two from clk's source)
     - 813.8 ps (1228.8 MHz), 1627.6 ps (614.4 MHz)
   * - Uncertainty, OCV, corners
     - setup 27 ps, hold 8 ps, 5% OCV, SS for setup, SS and FF for hold
   * - Scan shift
     - 100 MHz
   * - Load and result ports, passing bus, AXI4-Lite
     - 366.4 ps, 325.9 ps, 813.8 ps
   * - Passing bus port to port
     - at most three cycles
   * - Clock insertion delay and skew across the hierarchy
     - at most 646 ps and 120 ps
   * - Neighbouring tile clock pins, port registers
     - within 20 ps, within 30 ps of their mean
   * - Outlines, channels, pins and pin order
     - those of release 1.0 at both levels
   * - SLVT share, hold-buffer area
     - at most 32% of cells, under 7% of cell area, at each level
   * - Static IR drop at the grade's power
     - tile 1%, top 2%, with 3.34 mW a SRAM
   * - Layers
     - tiles to M6, top to M7, M8 and M9 for power
   * - Throughput in the bench
     - 2.00 cycles per update (614.4 million updates a second)
   * - Acceptance
     - every tile-to-tile net on matching tracks, and flat timing that
       meets setup and hold on every neighbour path

The 3.34 mW a SRAM is the statement of work's 3 mW scaled with the clock.
Power has no limit and is given for both grades on the same workload runs.

Budgets at 813.8 ps
~~~~~~~~~~~~~~~~~~~

The usable period is 813.8 - 27 = 786.8 ps.

Tile boundary. The 60% split of the 1105.92 MHz tile does not carry over.
An input reaches its register through a port buffer and the hold cells for
the 50 ps neighbour lead, which is an absolute figure and does not shrink
with the period. In the first routed grade-2 tile (run g2_trial_60) those
cells took about 260 ps at SS, and the x inputs missed setup by 3.5 ps with
60% outside, while the outputs, which leave a register through a buffer or
two in about 200 ps, had 60 ps to spare.

What a path from one tile to the next needs outside the two tiles is
worked at SS for the x path from tile (r, 1) to tile (r, 2), which hang on
different branches of the top's tile trunk:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - neighbouring tile clock pins, at most
     - 20
   * - OCV, 5% early and late on the top's unshared branches (about 75 ps)
     - 7.5
   * - channel wire, 10 um of M4
     - about 3
   * - total
     - about 31

The tile puts 50% of the period (407 ps) on its inputs and 65% (529 ps)
on its outputs as external delay, so it keeps 407 ps for an input and
285 ps for an output. Together that is 115% of the period, and the 122 ps
left outside the tiles hold the 31 ps about four times over. Scan between
tiles has its own split below.

Scan between tiles. The lockup latch at a chain's exit opens on the falling
edge, 407 ps into the cycle, and its clock, D to Q and output buffer take
about 240 ps more at SS, so scan_out missed its 35% budget by 7.5 ps in run
g2_trial_60. The chain's ports now take 30% out (244 ps) and 75% in
(610 ps), 105% together as before. scan_in cannot change before half the
period less the lead, 357 ps.

Tile hold. The neighbour lead stays 50 ps. The grade's tile tree is about
10% deeper than the 1105.92 MHz tile's: 122 to 158 ps from its clock pin
to its registers at SS (76 to 99 ps at FF). With the top's unshared
branches (about 75 ps at SS and 47 ps at FF), 5% early on one side and 5%
late on the other take 10% of 233 ps, 23 ps, at SS and 15 ps at FF. With
the 20 ps between pins the lead needs 43 ps at SS and 35 ps at FF, so it
keeps 7 ps in hand at SS, less than in the 1105.92 MHz grade. Flat timing
checks every neighbour path at both corners.

Ports. Before uncertainty, the load and result ports keep 813.8 - 366.4 =
447.4 ps inside the block, the passing bus 487.9 ps and the AXI ports
813.8 ps of their 1627.6 ps. The passing bus keeps its three registers,
one in the north band and one in each tile row.

SRAMs. Reads start from about 240 ps of derated clock-to-output, less the
40 ps of early SRAM clock, which leaves about 560 ps for widening and
conjugation into the feeder's register.

Classes of paths
~~~~~~~~~~~~~~~~

Before any change, the release 1.1 sources were synthesized and placed at
the new clock with scan flops, clock gates, OCV and uncertainty in, and
then routed (run g2_trial_60). The table gives the worst setup slack of
each class at SS in the grade's final layouts (run g2_final), on placement
parasitics with ideal clocks and on extracted parasitics after the routed
clock fixes. scripts/path_classes.tcl reports it for any level and stage.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 52

   * - Class
     - Placed (ps)
     - Routed (ps)
     - Closes by
   * - accumulate loop, first half
     - +10.9
     - +43.8
     - Vt and sizing. Synthesis maps the loop's compound adder and
       leading-zero count with SLVT cells, which the LVT-only trial of
       the FP units did not have. The two-cycle loop stays as it is
   * - accumulate loop, second half
     - +35.3
     - +77.0
     - Vt and sizing
   * - multipliers, first and second stage
     - +11.3, +10.5
     - +27.2, +45.8
     - Vt and sizing
   * - post-adds, first and second stage
     - +11.9, +21.2
     - +31.5, +45.6
     - Vt and sizing
   * - tile boundary, in and out
     - +137.7, +26.8
     - +19.9, +41.8
     - the budget split above (constraints), with the floorplan and pins
       of release 1.0
   * - SRAM reads
     - +121.6
     - +131.0
     - the early SRAM clocks of release 1.0 (useful skew)
   * - SRAM inputs
     - +208.3
     - +219.2
     - nothing needed
   * - feeders
     - +13.2
     - +23.2
     - Vt and sizing
   * - drain and result port
     - +98.8
     - +32.2
     - nothing needed
   * - load path, sequencer
     - +120.7, +161.7
     - +138.3, +162.0
     - nothing needed
   * - AXI4-Lite registers
     - +270.3
     - +147.1
     - nothing needed
   * - passing bus
     - +394.1
     - +205.9
     - nothing needed

Every class meets its budget with Vt, sizing, the early SRAM clocks and
the tile split, so the grade changes no RTL, and its RTL is frozen as
release 1.1's. The placed tile has 18.3% SLVT cells and the routed one
25.2%, the routed top 5.6%, all under 32%.

Clock tree. The grade's top has 387 ps of mean clk insertion at SS (release
1.0: 382 ps), and its latest register, in a tile, is at 439 ps. Skew across
the hierarchy is 54 ps at SS and 35 ps at FF by the clock-tree check, and
neighbouring tile clock pins lie within 2 ps. The tree stage aims aclk's
pads on placement wires, and extracted, aclk came out 33 ps late. The ECO
stage's trim, unchanged from release 1.0, takes a pad out, and its reroute
of the changed clock nets first left two of them without wire, because
their pins sit among other clock cells. The ECO stage now clears the
wires round such a pin and routes again (run g2_eco_clear), and aclk ends
within 8 ps of clk at both corners.

Hold. Repair on global-route wires reads the north band's port-register
clocks late and padded 1,630 ends that met hold once extracted, and setup
repair used the HB1 delay cell as a small buffer 936 times. The grade's
top therefore repairs on global-route wires only misses over 10 ps, keeps
the HB cells for hold repair alone, and repairs on extracted wires in the
ECO stage whatever still misses. The project's hold-cell check, which
counts every HB cell, gives 5.08% of the tile's cell area and 6.24% of the
top's (run g2_final), under 7%.

Spare cells
-----------

Release 1.3 is the 1228.8 MHz grade's base with spare cells in it, so that
a late fix to the grade can be made in the metal masks alone, on the base
layers as taped out. Its function, bench, clocks, targets, outlines, pins
and pin order are release 1.2's. The 1105.92 MHz levels and the ECO top
hold no spares and stay as released; a later fix to them stays an
all-layer ECO like release 1.1.

What a fix needs
~~~~~~~~~~~~~~~~

A late fix is a change to control logic: the tile's control (u_control,
122 registers), and at the top the register block (u_regs, 140), the
sequencer (u_seq, 260) and the drain (u_drain, 759). The fan-in cones of
those registers in the grade's synthesized netlists hold 73 gates at the
tile and 1,227 at the top: inverters (456 at the top), AND, OR, AO21,
AO32 and OA33x gates, NOR2, OAI22, a few NAND2 and XOR2. A spare need not
be the same master as the gate it replaces, so the spares are a small set
from which any of these is built: inverters, NAND2, NOR2, AOI22 and
OAI22, AO22 (the kit has no MUX cell), XOR2, and BUFx4 for repair, all at
x1 or larger and of the LVT flavour that the flops and the clock tree use.
None is an HB delay cell, which the hold-buffer check counts. Every spare
gate's inputs are held by a tie cell of its cluster, a TIELO or a TIEHI.
scripts/spare_forms.py lists how each gate of the synthesized control
logic is built from them (an AND2 from an AO22 with its B pair on tie-low,
an AND4 from two NAND2 and a NOR2, a MUX2 from an AO22 and an inverter,
and so on) and proves every form against the kit's Liberty functions.

Three cases set the numbers:

- A register bit added to the register block. Release 1.1's result
  interrupt is such a change (run record "Release 1.1: the result
  interrupt as an ECO"): one aclk flop, address decodes, the new bit's
  load and read, and its term in irq's next state, 28 gates of the full
  library (8 AND4, an AND5, 7 inverters, 3 AND2, 2 AND3, a NAND2, 3 AO21,
  an AO22, an AOI22 and a delay cell). In spare kinds that is 53 gates:
  26 NAND2, 10 NOR2, 11 inverters, 4 AO22, an AOI22 and a BUFx4, and one
  scan flop of aclk, all within reach of u_regs.
- A gate added to a sequencer or drain condition: one or two gates,
  often a NAND2 or NOR2 and an inverter, beside the register whose next
  state changes, and at most one clk flop where the condition needs a
  delayed copy.
- An inverted enable in a tile's control: one inverter, or an XOR2 where
  the polarity is chosen by another signal, beside u_control.

Spares therefore come in clusters, each with one of every kind and two of
the commonest: 2 INVx2, 2 NAND2x1, 2 NOR2x1, one each of AOI22x1, OAI22x1,
AO22x1 and XOR2x1, 2 BUFx4, one TIELOx1, one TIEHIx1, and one SDFHx1 scan
flop for each clock domain whose registers it serves (15 cells and
1.72 um2 with one flop). No number of such clusters near u_regs gives
the first case's 26 NAND2 without many idle kinds, so the top adds dense
clusters there: 5 NAND2x1, 2 NOR2x1, 2 INVx2, an AO22x1 and the two ties
(12 cells and 1.14 um2, and flops as above).

Counts and placement
~~~~~~~~~~~~~~~~~~~~

The spare stage places clusters after the first global placement, when
every register has a place, by covering the registers that a fix could
change: those with logic in front of their D. Registers fed straight from
a port, a macro or another register (the passing bus, the SRAM read
registers) are left out, and so are the tile resets in the top's channel
between the tile rows. While such a register is farther than the reach
from every cluster, a new cluster goes to the mean place of the uncovered
registers within the reach of the first one (by place, west to east),
snapped to the nearest placed cell of the level's own logic outside the
channels, so that clusters never land in a macro, its halo or a channel
(a place with a macro within 10 um on two opposite sides). Control
registers are covered first with the shorter reach, which makes the
clusters denser there, and all of them then with the longer one. A
cluster gets a flop of each domain that has such a register within the
longer reach. Then, where a level names a group in spare_capacity, dense
clusters go to that group's registers nearest its mean place until every
kind that the group's case needs is within the distance:

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 50

   * - Level
     - Control reach
     - Other reach
     - Capacity
   * - opa_tile_grade2
     - 8 um
     - 18 um
     - none
   * - duckweed_opa_grade2
     - 15 um
     - 40 um
     - within 19 um of u_regs' mean place: 26 NAND2, 10 NOR2, 11
       inverters, 4 AO22, an AOI22 and 2 BUFx4

Legalization moves a spare a few um from its target, so the spare check
holds the greatest distance from any such register to the nearest spare
of each kind (centre to centre, x plus y) to the reach plus 4 um: 12 and
22 um at the tile, 19 and 44 um at the top. For a flop, register and
spare are of one domain. The registers left out are reported with their
distance and no bound. The counts that the layouts hold are in "Spare
cells in the layouts" below.

What the distance costs at SS. A fix that takes a signal to a spare and
back adds a branch of d um to the source's net and a net of d um from the
spare, each of about 0.173 fF and 32 ohm an um. Its own delay and the
extra delay per fF of load, for each kind of the LVT flavour at SS with
a 20 ps input slew, are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Cell
     - Own delay (ps)
     - ps per fF
   * - INVx2
     - 6.8
     - 2.7
   * - NAND2x1, NOR2x1
     - 13.0, 10.6
     - 5.1, 4.9
   * - AOI22x1, OAI22x1
     - 14.1, 14.2
     - 4.8, 4.9
   * - AO22x1
     - 27.5
     - 4.9
   * - XOR2x1
     - 26.1
     - 4.3
   * - BUFx4
     - 30.1
     - 1.4
   * - SDFHx1 (clock to QN, as a source)
     - 45.9
     - 6.0

A detour of d um each way from a register's QN through a spare of slope
k therefore costs about (6.0 + k) x 0.173 d + 0.0056 d^2 ps on top of the
spare's own delay. At the tile's control bound of 12 um that is 19 ps
with an INVx2 (26 ps with its own delay) and 22 ps with an XOR2 (48 ps
with its own). In the grade's routed layouts at SS (run g2_final), the
paths into the tile's control registers keep +390 ps, so any fix in their
next-state logic fits. A control output that selects data (read_select
into the accumulate loop, +43.8 ps) takes an inverter from any cluster
within the bound, but an XOR2 only from one within about 9 um. At the top
the sequencer keeps +162 ps and the register block +147 ps, which a few
gates at 19 um fit easily. The drain's tightest path, +32.2 ps from the
res_ready port, takes a NAND2 only from a cluster within about 10 um;
entry_count_q has one within 2 um.

Connection
~~~~~~~~~~

- Logic inputs on the cluster's tie cells: inverters, buffers, NAND2,
  AOI22, XOR2 and the flop's D on TIELO; NOR2, OAI22 and AO22 on TIEHI.
  Each tie's net runs inside its cluster, so a fix cuts one spare pin off
  it by rerouting that short net alone.
- Logic outputs open.
- Spare flops are SDFHx1 on an ungated leaf of their domain's tree, so
  that a fix needs no new clock route. In the tile they are sinks of the
  tree builder like any other flop. At the top, where the spare flops as
  sinks once put the whole clk tree 48 ps later, they leave the clock net
  before the tree is built and join the finished tree at the nearest
  ungated leaf of their domain (spare_flops_after_tree). SE is on scan_en, and the scan stitch, which runs after the
  spare stage, places them in that domain's chains by location like any
  other flop: a flop that a fix makes functional must already be in a
  chain, since no metal change can make it a scan flop. Its QN drives the
  next element's SI and nothing else.
- The spare gates, their tie cells and the tie nets are dont_touch, so
  that no repair or resizing step buffers, sizes or removes them. The
  flops cannot be (the tree builder stops on a dont_touch sink), so the
  spare check finds them by name after every step; repair may size them
  and leaves them in place.
- Names: spare_cNN_KIND_I for cells (spare_c03_nand2_1, spare_c03_flop_clk),
  spare_cNN_lo and spare_cNN_hi for the tie nets. The stage lists each
  cluster's place, variant, cells and domains in reports/spares.txt.

The 1105.92 MHz levels' settings name no spares, so the stage does
nothing there and their layouts keep their released SHA-256.

Spare cells in the layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~

Run sp_layout3 (commit a8f0487) gives these clusters; the spare check
passes on both routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - opa_tile_grade2
     - duckweed_opa_grade2
   * - Clusters
     - 16 (8 for control registers)
     - 22 (7 for control registers, 5 dense)
   * - Spare cells, area
     - 240 cells (1.36% of 17,649), 27.5 um2 (1.15% of the cell area)
     - 329 cells (0.76% of 43,466), 39.1 um2 (0.67%)
   * - Gates
     - 32 INVx2, 32 NAND2x1, 32 NOR2x1, 16 each of AOI22x1, OAI22x1,
       AO22x1 and XOR2x1, 32 BUFx4
     - 44 INVx2, 59 NAND2x1, 44 NOR2x1, 17 AOI22x1, 17 OAI22x1, 22
       AO22x1, 17 XOR2x1, 34 BUFx4
   * - Flops, ties
     - 16 of clk; 16 TIELO, 16 TIEHI
     - 22 of clk, 9 of aclk; 22 TIELO, 22 TIEHI
   * - Greatest distance to the nearest spare of a kind, control and
       other registers
     - 7.3 and 15.7 um (bounds 12 and 22)
     - 14.7 and 39.1 um (bounds 19 and 44); 29 NAND2, 14 NOR2, 14
       inverters, 7 AO22, 2 AOI22 and 4 BUFx4 within 19 um of u_regs
   * - Utilization, placed and routed (release 1.2)
     - 59% and 64% (58% and 65%)
     - 61% and 61% (61% and 61%)

The top's count is under 1% because most of its registers have no logic
in front of them: the passing bus, the SRAM read registers and the load
path's port registers need no spares. The run record has the sign-off
figures against release 1.2's.

How the spares meet each check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Equivalence: a spare flop is a register that the RTL lacks, with D tied
  and QN read only by the next SI, which scan_en = 0 deselects; no output
  depends on it, and the spare gates drive nothing. Sign-off's equivalence
  and rtl checks and the project's proof run on the netlist with spares.
- Structure: open outputs and tie nets are neither unread inputs nor
  undriven nets; nothing is listed.
- Scan shift: every chain is longer by its spares, and the shift check
  reads the lengths from the stitch's report.
- Four-state reset: a spare flop starts unknown and reads 0 after the
  first clock edge; its QN reaches only an SI, so no control output is
  unknown after reset.
- Power and IR drop: a few dozen idle flops on the clock and leakage of
  a few hundred cells, well under 1% of either level's power.
- Hold-buffer area and SLVT share: spares count as cells in both; none is
  an HB cell or SLVT, so both shares can only fall.
- Clock tree and skew: the spare flops are ordinary sinks near other
  registers.
- The spare check (scripts/spare_check.py) holds every spare pin to the
  rules above, counts each kind against the level's spare_min_clusters
  and spare_min_flops and against the stage's list, measures the reach,
  counts each kind of a spare_capacity group within its distance, and
  finds no spare in a channel.

The metal-only fix
~~~~~~~~~~~~~~~~~~

The later fix starts from the routed database of release 1.3 and changes
no base layer: no cell is added, removed, moved, resized or swapped, and
fill stays. At the top, every layer above M4 and its vias stay unchanged
(M5 to M9, V4 to V8), so the fix routes on M1 to M4; at the tile, the aim
is the same, with M5 and M6 open to it only where M1 to M4 cannot route.

1. The fix's gates are worked out from the resynthesized RTL: the changed
   registers' fan-in cones, restated in spare kinds by the forms of
   scripts/spare_forms.py.
2. Each gate takes the nearest free spare of its kind, by query: an
   instance named spare_*, of the kind's master, whose inputs are all on
   a spare tie net and whose output is open, nearest (x plus y) to the
   mean place of the pins it will join. A flop takes a free spare flop
   of its domain; it keeps its place in its chain. The dense clusters
   near u_regs are for the register block's fixes.
3. A tie is cut by clearing dont_touch on the spare, its tie net and the
   net it joins (the database refuses to reconnect a dont_touch cell),
   disconnecting the spare's input from its tie net and connecting it to
   the fix's net. Each input that the form holds at a
   constant goes to the tie that the form names, which may be the other
   tie of the cluster (an AO22 used as an AND2 moves its B pair from
   tie-high to tie-low); both tie nets are rerouted as changed nets.
4. Timing is repaired with spare buffers and rerouting only; a resized or
   swapped cell changes the base. Hold, too, is met with spare buffers as
   delay.
5. The router moves neighbours and clock trunks of a routed database
   even when their wires are fixed, so the wires of untouched nets are
   held by routing the changed nets in a scratch session from the DEF in
   which every other net is special, with its shapes as special wires,
   and splicing the changed nets' wiring into the patched DEF.
6. The result is proved by sign-off's frozen check against the base's
   DEF, keeping base_layers, pins and outline and listing the unchanged
   layers under layers, and by equivalence with the resynthesized RTL
   (files.synth the new netlist). The spare check then counts the spares
   still free, with the used ones taken off its least counts.

make grade2-spare-fix runs the procedure once on the tile as a trial
(flow/opa_tile_grade2/spare_fix_trial.tcl): drain_active_q takes the
inverse of acc_drain_q (eco/opa_tile_spare_fix_trial.patch), built from
the nearest free spare inverter. In run sp_fix_trial the router changed
only the three nets concerned, on M2 to M4; the frozen check kept the
base layers, pins, outline, M5, M6, V4 and V5 (0 cells added, removed,
resized or moved, 3 nets rerouted), and the netlist was proved equal to
the patched RTL and unequal to the unpatched one.

Release 1.3.1: command-space interrupt
--------------------------------------

Release 1.3.1 gives the 1228.8 MHz grade's top an interrupt that says the
block would now take a command (CTRL.SPACE_IE, IRQ_STATUS.SPACE and ID
version 3, as the interface document gives them). Firmware that queues
commands in bursts then waits for irq instead of polling STATUS after a
refused CMD_GO. The grade's base layers of release 1.3 are being taped
out, so the change is made in the metal masks alone, with the spare cells
of release 1.3 and the procedure under "The metal-only fix". This is the
procedure's first use at the top, with several spares and a flop.

The new level is duckweed_opa_grade2_eco2 (build folder
build/duckweed_opa_grade2_eco2), with the grade's tile unchanged. The
1105.92 MHz grade keeps release 1.1's function, and the grade's base
levels stay as released in 1.3. The change is the patch
eco/duckweed_opa_grade2_eco2.patch (opa_regs, the testbench, the reset
check's bench and the testbench document), which make applies after
release 1.1's patch to a source copy of the level's own. The patched RTL
is synthesized once, as the reference for equivalence and sign-off
(files.synth). The ECO stage starts only from a grade-2 top whose DEF and
netlist have the sums of runs/grade2_base.sha256.

Function
~~~~~~~~

SPACE is clk_reset_n and not (queue_count = 4), the same two values that
refuse a CMD_GO, so it is 1 in exactly the cycles in which a CMD_GO would
be taken. irq_q's next state gains the term SPACE and SPACE_IE's next
state, as RESULT's term uses RESULT_IE's, so irq moves at the same aclk
edge at which a read would first return the new SPACE. CTRL bit 3 loads
w_data_q[3] with the other CTRL bits and is cleared by aresetn.

Gates of the change
~~~~~~~~~~~~~~~~~~~

Like release 1.1's table, the change is only the added logic, built on
the base's named registers and on the old next-state nets of irq_q,
r_data_q[3] and r_data_q[0], which it ORs into. The resynthesized cones
of those registers (the DONE_COUNT compare, the read multiplexer) are not
rebuilt. Scan flops give QN only, so every register is read inverted.

.. list-table::
   :header-rows: 1
   :widths: 28 48 24

   * - Logic
     - Form (scripts/spare_forms.py)
     - Spares
   * - SPACE
     - NAND2 of count_q[1:0]'s complements, OAI21 from OAI22 with
       count_q[2]'s complement and clk_reset_n (SPACE's complement), an
       inverter, and a buffer as a hold delay on the way to irq_q
     - NAND2, OAI22, INVx2, BUFx4
   * - read word 0, 1 or 3 (ar_word_q[9:2] all zero)
     - AND8 as four NAND2, two NOR2 and a NAND2 (its complement)
     - 5 NAND2, 2 NOR2
   * - read data bit 3
     - NOR2 for word 1 or 3, an inverter of ar_word_q[1], MUX2 of the
       complements of SPACE_IE and SPACE from AO22 (the bit's
       complement), NAND2 with aclk's reset, NOR2, and OR2 from AO22 into
       r_data_q[3]'s old next state
     - 2 NOR2, INVx2, 2 AO22, NAND2
   * - ID bit 0 (0x4F504102 to 0x4F504103)
     - NAND2 and NOR2 for word 0, AO21 from AO22 with aclk's reset into
       r_data_q[0]'s old next state
     - NAND2, NOR2, AO22
   * - write of byte 0 to CTRL
     - AND8 of aw_word_q[9:2] as above, NAND2 of the two channels' full
       flags, NAND2 of b_valid_q's complement and aw_word_q[1]'s, NOR2 of
       aw_word_q[0] and the strobe, NOR2, NAND2 and NOR2 to join them,
       and an inverter for the complement
     - 8 NAND2, 5 NOR2, INVx2
   * - CTRL.SPACE_IE
     - MUX2 of w_data_q[3] and the flop's own value from AOI22 on the
       complements (the inverter of the row above gives the select's
       complement), AND2 from AO22 with aclk's reset, into a spare aclk
       flop
     - AOI22, AO22, SDFHx1
   * - irq
     - AO21 from AO22: SPACE and SPACE_IE's next state, ORed into irq_q's
       old next state
     - AO22
   * - total
     - 37 gates and a flop
     - 16 NAND2, 10 NOR2, 3 INVx2, 5 AO22, an AOI22, an OAI22, a BUFx4
       and an aclk SDFHx1

Within 19 um of u_regs' mean place the base holds 29 NAND2, 14 NOR2, 14
inverters, 7 AO22, 2 AOI22 and 4 BUFx4 ("Spare cells in the layouts"), so
every kind fits, and the OAI22 comes from the normal cluster spare_c00 in
the register block. The spare check reports what is left near u_regs
after the change against the base's bar for a next fix (26 NAND2, 10
NOR2, 11 inverters, 4 AO22, an AOI22 and 2 BUFx4). Within 19 um there
remain 13 NAND2, 4 NOR2, 11 inverters, 2 AO22, an AOI22 and 3 BUFx4, so
the bar no longer holds for NAND2, NOR2 and AO22, and a register bit
built from scratch like release 1.1's would not fit there. A next bit in
the register block can instead tap this change's decodes (eco2_ar_high_n,
eco2_aw_high_n, eco2_write_ctrl and eco2_write_ctrl_n, eco2_ar_odd),
which leaves it about an AOI22, four AO22 (or NAND2 and inverter forms),
a NOR2 and one of the eight aclk spare flops left, and can take further
gates from the normal clusters spare_c01 to spare_c03, 10 to 25 um away.
The change also takes spare_c00's AOI22 and OAI22, the nearest to the
CMD_ADDR registers, whose next ones lie 21.9 and 22.4 um away. The level's
own settings therefore check control registers' reach at 23 um (19 um
for the base), and its spare check names no capacity group.

Each gate takes the free spare of its kind nearest the mean place of the
registers and gates that feed it (6_eco_gates.txt in the level's reports).
In the first layout (run e2_layout1) the spares come from clusters
spare_c00 and spare_c17 to spare_c21 and lie 0.3 to 8.2 um from their
targets; the write address decode's NAND2 are the farthest (6.5 to
8.2 um), since the dense clusters sit nearer the read address registers.
At SS a detour of d um through a spare of slope k costs about
(6.0 + k) x 0.173 d + 0.0056 d^2 ps (section "Counts and placement"): at
8.2 um with a NAND2 that is 16 ps, against an aclk period of 1,627.6 ps.
The paths that cross from clk (count_q and clk_reset_n into irq_q and
r_data_q[3]) have one clk period, 813.8 ps, and keep +333.7 and +325.6 ps
at SS. The tightest path through the change is irq_q's old cone, which
now passes one more AO22: +35.4 ps at SS from u_seq.done_count_q.

Nets that the change taps
~~~~~~~~~~~~~~~~~~~~~~~~~

The change adds loads to 31 existing nets: the QN nets of ar_word_q[9:0],
aw_word_q[9:0], w_strb_q[0], w_data_q[3], aw_empty_q, w_empty_q,
b_valid_q and u_seq.count_q[2:0], the spare flop's QN (scan_link_30,
which also runs to the next SI), and the branches of the two resets
nearest the register block (net6694 of aclk's reset, net4301 of
clk_reset_n, found through buffers and inverter pairs of the reset trees).
All of their wiring in the base is on M1 to M4. The three old next-state
nets (net8996 of irq_q, _32801_ and _32781_ of the read data) lose their
register's D and gain a gate input, and the spare tie nets lose or gain
spare inputs; those 14 nets (the three old next-state nets and 11 tie
nets), all on M1 to M4, are routed again whole. With the 37 new nets and
the 31 tapped ones, 82 nets change.

Flop
~~~~

CTRL.SPACE_IE is spare_c20_flop_aclk, the free aclk spare flop nearest
ctrl_q[0]. It keeps its name, its place in its aclk chain (SI from
_05600_, QN to the next SI), its clock leaf and its scan enable, and only
its D moves from the tie to the new next state. Equivalence proves it
equal to u_regs.ctrl_q[3] by function: the checker's registers are free,
and sign-off's handles renamed registers.

Hold
~~~~

Hold is tight where the sampled count crosses from clk: clk's tree
reaches the register block about 27 ps before aclk's at FF, and the
crossing carries 38 ps of uncertainty. In the first layout u_seq.count_q
reached irq_q through three gates with +4.3 ps of hold at FF in the
stage's own timing, which read release 1.1's rst_n path 3.5 ps kinder
than sign-off did. SPACE therefore passes a spare BUFx4 on its way to
irq_q, which gives +16.5 ps; count_q reaches r_data_q[3] through four
gates without it at +16.6 ps (run e2_layout2). Sign-off's figures for both
are in the run record. In shift mode test_mode bypasses both reset
synchronizers, so rst_n and aresetn reach the new logic through the reset
trees; the closest are aresetn into SPACE_IE's D (+34.1 ps at FF) and
into r_data_q[0] (+35.7 ps). Release 1.1's miss (rst_n into irq_q through
three gates, -2 ps) has no counterpart here: rst_n reaches irq_q through
the reset tree, the OAI22, the inverter, the buffer and the AO22.

Layers and masks
~~~~~~~~~~~~~~~~

The change routes on M1 to M4 with V1 to V3 (VIA12, VIA23 and VIA34), and
every layer above with its vias (M5 to M9, V4 to V8) keeps the base's
shapes. M1 is open to the router because two inputs of one AO22 on
different nets left three line-end violations on M2 that no further
router call closed (run e2_layout1). An integrator of release 1.3 orders
again the masks that the mask list (scripts/mask_list.py) finds changed
between the two GDS files, which can only be M1, V1, M2, V2, M3, V3 and
M4; the integration notes take the list from its report.

How the stage works
~~~~~~~~~~~~~~~~~~~

The ECO stage runs four sessions and a splice, from the base's 6_eco
database copied as 0_start:

1. flow/duckweed_opa_grade2_eco2/space_interrupt.tcl extracts the base's
   parasitics, finds the registers by their RTL names and the spares by
   query, clears dont_touch, cuts each spare input off its tie and
   connects it, and writes the patched DEF with the nets routed again
   whole, the tapped nets with their new loads, and the spares used with
   every pin's net (reports/spares_used.txt).
2. flow/duckweed_opa_grade2_eco2/held_route.tcl reads the patched DEF in a
   scratch session. Every net within 20 um of the change's pins becomes a
   special net whose wiring is special wires, so the router cannot move
   it, and the rest are dropped. The nets routed whole lose their wires.
   Each tapped net keeps all its wiring held, and its new loads go on a
   branch net with the net's own pin nearest them, so the router draws
   only the branch, from that pin. The router works on M1 to M4.
3. scripts/def_splice.py puts the new wiring into the patched DEF: the
   whole nets' wiring in place of their old, and each branch's wiring
   added to its tapped net, and refuses wiring on any other layer.
4. flow/duckweed_opa_grade2_eco2/wire_in.tcl and eco_result.tcl read the
   spliced DEF, check it with the router's checker, look for unrouted
   nets, extract it and save 6_eco.
5. mode_timing.tcl times the base and the result in func and shift at SS,
   TT and FF, one corner a session, and stops on an endpoint within 5 ps
   that the change made new or worse.

A tapped net's branch starts at the net's nearest pin, not at its
nearest wire: on the pin the router meets no held wire of another net,
while on a held wire of the same net it would see a short that it cannot
remove. The scratch session's checker therefore finds a short and a
lone via pad where each branch lands on its pin; those findings, between
a tapped net and its own branch, are left to the check of the spliced
layout, where both are one net.

Checks
~~~~~~

Sign-off's configuration duckweed_opa_grade2_eco2 has the locked limits
of the grade's top, files.synth the resynthesized netlist of the patched
RTL, and a frozen table against the base's DEF that keeps base_layers,
pins, pin_order and outline, and lists M5 to M9 and V4 to V8 as unchanged
layers. Its goals allow no cell added, removed, moved or resized, and
nets rerouted up to the change's own nets and tie nets with a little
room. The ECO netlist is proved equal to the patched RTL by make's
equivalence check and by sign-off's, and once, as a recorded run, unequal
to the unpatched one. Every own check of the grade's top runs on the ECO
layout, with the grade's tiles: pin alignment, the LEF comparison with
the released top's abstract, flat timing at SS and FF, the clock tree,
hold-buffer area, SLVT share, IR drop at the bumps, scan shift through
every chain, four-state reset with the new flop, and the spare check,
which holds the used spares to spares_used.txt instead of the spare
rules and the rest to the level's own settings. The mask list compares
the two GDS files layer by layer.

Low-power revision
------------------

Release 1.4 is a low-power revision of the 1105.92 MHz block for a radio
unit with a tighter thermal budget. One engine may draw at most 150.0 mW
on the top's sustained workload run (K = 8), measured as release 1.1's
161.06 mW was: the sign-off power of the final netlist with extracted
parasitics at the typical corner, each tile counted at its own run's power
(K = 256) and each SRAM at its Liberty power plus the 3 mW that the limits
add. Function, clocks, port budgets, every other target, the ten SRAMs,
the outlines, pins and pin order, and the workload runs stay as in release
1.1. The new levels are opa_tile_lp (eight instances) and duckweed_opa_lp,
with module names opa_tile and duckweed_opa. They are built from a source
copy of their own: the frozen RTL, release 1.1's patch, then
eco/duckweed_opa_lp.patch. Release 1.1's copy, which also feeds the ECO
top and the grade-2 levels, stays untouched.

Budget
~~~~~~

Run lp_measure (run record "Low-power revision: release 1.1's power,
measured") splits release 1.1's 161.06 mW into the eight tiles (81.23 mW
at the tile's K = 8 figure, 81.26 at K = 256), the SRAMs' Liberty power
(31.43), the 30.00 mW that the limits add and the top's own cells
(18.40). The SRAM model charges nearly all its power to each clock edge,
enabled or not, so a saving from gating or skipping SRAM clocks would be
the model's and not the memory's. The SRAMs' clocking, enables and
accesses therefore stay as they are, and their 61.43 mW is fixed. The
tiles and the top's own cells, which drew 99.66 mW with the tiles at
their K = 256 figure, must come down to 88.57 mW, 11.1% less.

Each lever below has its expected saving from the breakdown of run
lp_measure, the cell swaps of run lp_whatif (which keep wires and
activity, so each is derated for the slower slews and added buffers of a
real tree), or the near path's use on the workload runs (run
lp_nearcount). All three are in the same run record.

.. list-table:: Tile levers, per tile, against 10.158 mW (K = 256)
   :header-rows: 1
   :widths: 24 34 12 30

   * - Lever
     - Reason in the breakdown
     - Expected (mW)
     - Cost
   * - clock tree of smaller buffers at every level (root BUFx8, others
       BUFx6f and BUFx8, in place of BUFx16f and BUFx12)
     - tree and gates 1.64 mW, 16% of the tile; the swap alone gives
       -0.53 to -0.65
     - -0.45
     - more tree levels and buffers for the 60 ps slew limit; insertion
       delay from 118 to 152 ps up to about 190 to 225 ps at SS, which
       the top's tile trunk must lead by
   * - near-path registers of the four FP32 adders behind their own gate
     - the near path's 32 registers and the cells that only they feed
       (0.115 mW an adder) load on every stage edge, but only 26 to 32% of
       the post-adds' and 2 to 9% of the accumulate adders' operations
       use the near path; bound 0.39 mW before the gates' own cost
     - -0.30
     - one clock gate an adder, and an enable of the exponent compare
       in the first stage, which must meet the gate's setup
   * - drain chain register loaded only with a valid word
     - dr_data_q (64 registers, 0.09 mW) is clocked on every edge and
       changes on 0.3% of them at K = 256
     - -0.08
     - one clock gate, enabled by drain_active or dr_in_valid
   * - y register loaded once an update slot
     - y_data_q (96 registers, 0.16 mW) and the 14 leaves that clock it
       (0.11 mW) take the same y in both cycles of a slot
     - -0.10
     - one gate term from x_in_ctrl's valid and element bits
   * - power recovery on the routed layout: the next higher threshold
       for every cell whose paths keep 10 ps of setup slack (40 ps on the
       top's paths from and to its ports), registers included
     - logic and registers in LVT and SLVT; all-RVT bound -0.40 for the
       logic and registers
     - -0.15
     - spends setup slack down to the margin; an RVT scan flop is 18 to
       27 ps slower from clock to output and needs 11 ps more setup at SS,
       so only registers with that much slack on every pin take it
   * - Tile
     -
     - -1.08
     - 9.08 mW a tile, 72.6 mW for eight

.. list-table:: Top levers, against the top's own 18.40 mW (K = 8)
   :header-rows: 1
   :widths: 24 34 12 30

   * - Lever
     - Reason in the breakdown
     - Expected (mW)
     - Cost
   * - clock tree of smaller buffers at every level below the root
       (BUFx4f and BUFx6f in place of BUFx12); the tile trunk, SRAM taps
       and aclk pads as in release 1.1
     - tree and gates 4.9 mW, 27% of the top's own cells; 804 BUFx12
       for 6,662 registers; the swap alone gives -1.42, of which about
       0.2 is in the leaves behind the load port's new gate
     - -1.20
     - registers 78 to 114 ps later at SS; the SRAM leads, the aclk
       offset and the port register window are tuned again on the new
       tree
   * - load port register loaded only with an accepted beat
     - port_beat_q (522 registers, 0.77 mW) takes ld_data on every edge,
       and a beat is accepted in about one cycle in ten; the registers
       give at most 0.68 mW and the 58 leaves behind the gate about 0.34
       once smaller
     - -1.00
     - one clock gate enabled by ld_valid and ld_ready; the port
       registers' window holds through the gate
   * - near-path registers of the ten feeder adders behind their own gate
     - the feeders' adders use the near path in 11 to 17% of their
       operations
     - -0.45
     - as in the tile
   * - power recovery, as in the tile
     - all-RVT bound about -0.3 for the logic
     - -0.15
     - as in the tile
   * - dead register opa_drain.row_0_valid_q removed
     - loaded every cycle and never read
     - 0
     - none
   * - Top's own cells
     - 
     - -2.80
     - 15.6 mW

If every lever gives what the tables expect, the block draws 72.6 mW in
tiles, 15.6 mW in the top's own cells and 61.43 mW in SRAMs, 149.6 mW,
0.4 mW under the goal. The tile's tree and the near-path gates carry most
of the doubt, since the swaps and event counts leave out the new tree's
wires and slews. Fewer hold cells, which the RVT registers could give, is
left out of the budget: most hold cells sit on inputs whose hold is set
against the clock's mean arrival, which the registers' flavour does not
move (design review, LP-3). Levers
held in reserve, in order: a denser tile placement for shorter wires, and
the top's tree all BUFx4f. BUFx4f in the tile's tree (-0.1 mW a tile more
in run lp_whatif) was tried and left, because it took the tile's input
paths to 0.1 ps of setup (run lp_tile5).

Levers not taken, and why:

* The passing-bus stages stay ungated: the bus carries new data in every
  cycle of the workload run, and the specification leaves its encoding
  to the core.
* The drain output register drives res_data, a port, so its gate keeps
  its enable.
* Taking out the input port buffers of a tile or of the top would move
  their wires' power to a driver outside the level that measures it.
* No register is duplicated, retimed or moved by a cycle.

Rules of the RTL changes
~~~~~~~~~~~~~~~~~~~~~~~~

Every RTL change is in eco/duckweed_opa_lp.patch, which touches no test
file. A new clock gate is an opa_clock_gate instance whose test enable is
scan_en, so scan shift opens every new gate, and capture uses the
functional enables. No port of the block and no software-visible register
may differ from release 1.1's in any cycle. A register that differs from
release 1.1's (a gated one that holds an old value) must never be read
while it differs. Each patched module carries an assertion of that, which
the bench checks on the RTL: a copy of release 1.1's register, kept for
simulation only, must equal the gated register in every cycle in which
the logic reads it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Change
     - Enable of the new gate
     - Read only when
   * - near-path registers of opa_fp32_add (near_mag_q, near_count_q,
       near_sign_q, near_cancel_q)
     - the stage's enable, an effective subtraction and exponents at most
       one apart
     - the same three were true at the last stage edge, which the stage
       registers carry (near_selected needs them)
   * - dr_data_q of opa_tile
     - drain_active or dr_in_valid
     - dr_valid_q, the same condition one edge later; the top's drain
       takes row data only with their valid
   * - y_data_q of opa_tile
     - y_in_valid, and not the second element of a valid x word
     - always: the y feeders hold y for both cycles of a slot, so the
       register never differs (the assertion checks the input at the
       skipped edge)
   * - port_beat_q of opa_load
     - ld_valid and ld_ready
     - port_valid_q, the accept one edge later
   * - opa_drain.row_0_valid_q
     - removed
     - never read

The y and drain gates take their enables from tile inputs through one
gate (an AND of y_in_valid with the complement of x_in_ctrl's valid and
element bits, and an OR of dr_in_valid with drain_active). The rule of
"Levels" that an input reaches a register through at most a buffer, a mux
or hold cells gets this exception for a clock gate's enable: at most one
cell between the input's port buffer and the gate. The enable path has the
input's budget of 362 ps inside the tile less the gate's setup, which
sign-off's timing checks as a gating check.

The tile's outputs dr_out_data differ from release 1.1's while
dr_out_valid is low, which only another tile's drain register or the top's
drain sees, and neither reads them then. Every other tile output and every
port of the block keep release 1.1's value in every cycle. Equivalence of
each level's patched RTL with release 1.1's is tried with the changed
registers matched under their enables, and the result is recorded as
proved, failed or undecided.

Layout
~~~~~~

The levels use the 1105.92 MHz levels' floorplans, pins, power grids and
scan order, and change the tree's cells, the clock-gate and register
flavours and the repair's power recovery. Every clock cell stays LVT, as
in release 1.1, so that all of the clock paths scale alike from SS to FF.
A first tile with the kit's flavours RVT first (registers, gates and tree
RVT) missed setup by 11.8 ps on its input and lockup-latch paths, because
an RVT tree slows from FF to SS about as much as the RVT hold cells on the
inputs do, and the inputs' early clock no longer pays for those cells
(runs lp_tile1 to lp_tile3 in the revision's run record). Registers take
RVT only through the power recovery, where their paths have the slack.
The tile's new
insertion delay moves its clock pin's lead at the top. The top's tree is
balanced to it by the tile trunk, as before, and the flat clock check
holds 646 ps of insertion, 120 ps of skew, 20 ps between neighbouring
tile clock pins and the port registers within 30 ps of their mean, at SS
and FF. The run record gives the new insertion, the tile offset, the SRAM
leads and the aclk offset at both corners.

The top's hold cells are 6.51% of its cell area in release 1.1, and the
smaller tree alone takes about 70 um2 of cell area away, so the same hold
cells would be 6.59%. The load port, which the new gate clocks through a
gate, holds 141 of the top's 379 um2 of hold cells, so its registers keep
their arrival against the clock's mean behind the gate, and the
hold-buffer check gives the load port's share beside the total.

The power goal counts each tile at its K = 256 run, as the customer's
figure and the locked limits do. The drain gate saves less at K = 8,
where the drain chain is busier, so the tile's K = 8 run may come out a
little higher than its K = 256 run, against "Power and IR drop", which
loads the top's grid with the higher run. The revision's run record gives
both runs of the new tile, and the top's IR drop is judged against its
2% with the difference.

CI and thread count
~~~~~~~~~~~~~~~~~~~

CI gains a lane for the two new levels beside the released, grade-2 and
bench lanes: the flow of opa_tile_lp and then duckweed_opa_lp through
detailed routing and the ECO stage, the early and flow checks, equivalence
of each last netlist, and the level's bench, coverage and mutants. The
layouts run at 6 threads, the count that make signoff and the recorded
sums use, since another count gives another layout. A CI dry run is timed
as soon as the lane exists. If it passes 30 minutes, the bench lanes' -j
is lowered first, since it does not touch a layout.

The first dry run with the lane took 1,928 s, and one with the bench
lanes at 2 and 3 threads 1,923 s. The released levels' lane is the
longest, as before, and the new lane slows it by about three minutes by
sharing the cores, which fewer bench threads did not change. CI stays
at about 32 minutes; the next move would be to take the released lane's
ECO top into another lane.

Test plan
---------

The self-checking top-level testbench is written from this document and the
Duckweed-OPA interface document and compares each result beat with the
reference model. Each run is selected by a plusarg.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Run
     - What it covers
   * - +test=workload_k8
     - Sustained workload at K = 8 with a drain after each tile. Prints
       FIGURE cycles_per_update, measured at the ports over at least 1,024
       updates in steady state, to two decimals. The limit is 2.00.
   * - +test=workload_k256
     - The same at K = 256. The two workload runs give the activity for
       power.
   * - +test=drain_full_rate
     - 300 tiles at K = 8 with res_ready held high, cycles_per_update at
       most 2.00 after the drain buffers would have filled without the
       row alignment
   * - +test=random_ops
     - Random commands with special values (zeros of both signs, subnormals,
       infinities, NaNs, values near 2^-126 and near overflow), FP16 operands,
       conjugation and all four rotations, on the first update and later ones.
       The directed operands include multiplier operands that put the Booth
       triple 111 in every digit. The cases include sums that overflow with
       a nonzero fraction in every adder (x and y pre-sums, post-adds and
       accumulators, both signs), and far-path sums at exponent differences
       of 2, 24, 25 and 26 with sticky bits set and with rounding that
       carries into the exponent.
   * - +test=load_during_command
     - Loads in every free cycle while a command runs on other entries,
       then a command on the newly loaded entries
   * - +test=short_commands
     - Back-to-back commands of K = 1, 2 and 3 with DRAIN on alternating
       banks
   * - +test=backpressure
     - res_ready held low until the drain buffers hold 32 tiles and
       commands wait, then released, with all results in order
   * - +test=reset_midtraffic
     - Each reset alone in mid-traffic, and each reset asserted during a
       transfer on each port, checking that no handshake completes while
       its domain is in reset. Then rst_n is asserted in every clk cycle
       from the CMD_GO write of a command of 8 updates with DRAIN to its
       last result beat, at 16 cycles, at 17 to 32 cycles and under random
       back-pressure. After each of these resets STATUS must read 0, and a
       CLEAR command and a continued one on the same bank must match the
       reference exactly, with DONE_COUNT at 2.
   * - +test=reset_first_access
     - An access on each port in the first cycle after each reset ends
   * - +test=reset_minimum
     - Both resets at minimum length, alone and together, from a random
       start state, and asserted in each cycle of a clk to aclk transfer
   * - +test=passing_bus
     - Random passing-bus data every cycle, checked three cycles later,
       through both resets

The model's own tests (tests/test_model.py) cover the rounding order, the
flush rule with tininess after rounding, canonical NaN, FP16 widening and
the rotations with NaN and -0 products on the first update and later ones.

Outside the testbench, project scripts check what sign-off does not
measure: pin alignment across the channels, flat timing across the
hierarchy on every neighbour path, the clock tree table above, tile
utilization, SLVT share (at most 32% of cells), hold-buffer area, a scan
shift through each chain and a four-state simulation in which no control
output is unknown after reset. For the 1228.8 MHz grade two more compare
it with the released levels: each grade-2 LEF against the 1105.92 MHz
level's (scripts/lef_compare.py), and each grade-2 level's bench section
against the ECO level's (scripts/bench_compare.py), since the grade runs
release 1.1's bench unchanged. From release 1.3 the spare check
(scripts/spare_check.py) counts each grade-2 level's spares of each kind,
measures the distance from every register to the nearest of each kind,
and holds every spare pin to its rule in "Spare cells".

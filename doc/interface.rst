Duckweed-OPA interface
======================

Duckweed-OPA is driven from three sides. The DSP core fills the operand
buffers through the load port, software writes commands and reads status
through the AXI4-Lite register block, and finished tiles of C leave through
the result port. This page gives everything that can be seen at the ports and
registers, so that a testbench can be written from it alone. The arithmetic
itself is defined in the specification, section "Arithmetic".

Ports
-----

All clk ports are sampled and driven on the rising edge of clk, and all AXI
ports on the rising edge of aclk. Every output comes from a register. The
handshake outputs (ld_ready, res_valid, every AXI ready and valid, and irq)
then pass an AND with their domain's reset, see "Resets".

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - Port
     - Dir
     - Clock
     - Meaning
   * - clk
     - in
     -
     - Core clock, 1105.92 MHz (904 ps), or 1228.8 MHz (813.8 ps) in the
       1228.8 MHz grade
   * - aclk
     - in
     -
     - Register clock, clk's source divided by two (1808 ps, or 1627.6 ps
       in the 1228.8 MHz grade). Its rising edges coincide with every
       second rising edge of clk.
   * - rst_n
     - in
     - async
     - Reset of the clk domain, active low
   * - aresetn
     - in
     - async
     - Reset of the aclk domain, active low
   * - ld_valid, ld_ready
     - in, out
     - clk
     - Load handshake. A beat is transferred in a cycle where both are 1.
   * - ld_addr[7:0]
     - in
     - clk
     - Operand buffer entry written by the beat
   * - ld_wr_x, ld_wr_y
     - in
     - clk
     - Write the x vector, the y vector, or both. A beat with neither is
       accepted and has no effect.
   * - ld_data[511:0]
     - in
     - clk
     - x vector in bits 255:0 (element i in bits 64i+63:64i), y vector in
       bits 511:256 (element j in bits 256+64j+63:256+64j)
   * - res_valid, res_ready
     - out, in
     - clk
     - Result handshake
   * - res_data[127:0]
     - out
     - clk
     - Two elements of a finished tile, see "Result port"
   * - res_last
     - out
     - clk
     - Last of the eight beats of a tile
   * - s_axi_awvalid, s_axi_awready, s_axi_awaddr[11:0]
     - in, out, in
     - aclk
     - Write address channel
   * - s_axi_wvalid, s_axi_wready, s_axi_wdata[31:0], s_axi_wstrb[3:0]
     - in, out, in, in
     - aclk
     - Write data channel
   * - s_axi_bvalid, s_axi_bready, s_axi_bresp[1:0]
     - out, in, out
     - aclk
     - Write response channel
   * - s_axi_arvalid, s_axi_arready, s_axi_araddr[11:0]
     - in, out, in
     - aclk
     - Read address channel
   * - s_axi_rvalid, s_axi_rready, s_axi_rdata[31:0], s_axi_rresp[1:0]
     - out, in, out, out
     - aclk
     - Read data channel
   * - irq
     - out
     - aclk
     - Interrupt, active high, level
   * - pb_in_data[511:0], pb_in_ctrl[31:0]
     - in
     - clk
     - Passing bus from the north
   * - pb_out_data[511:0], pb_out_ctrl[31:0]
     - out
     - clk
     - Passing bus to the south
   * - scan_en, test_mode
     - in
     -
     - Test controls, 0 in functional use
   * - scan_in[15:0], scan_out[15:0]
     - in, out
     -
     - Scan chains, used only with test_mode = 1

Operand elements
----------------

An operand buffer entry holds one complex element in a 64-bit word. In FP32
the real part is in bits 31:0 and the imaginary part in bits 63:32. In FP16
the real part is in bits 15:0 and the imaginary part in bits 31:16, and bits
63:32 are ignored. The format is chosen by the command, for x and y apart, when
the entry is read, so the same entry can be read in either format.

Registers
---------

The releases of the block differ in their register block alone. Release 1.1
adds a result interrupt (CTRL.RESULT_IE and IRQ_STATUS.RESULT) and reads
version 2 in ID. Release 1.0 reads ID 0x4F504101, and its CTRL bit 2 and
IRQ_STATUS bit 2 are not implemented and read 0. Release 1.3.1 applies to
the 1228.8 MHz grade only: it adds a command-space interrupt (CTRL.SPACE_IE
and IRQ_STATUS.SPACE) and reads version 3 in ID. The 1105.92 MHz grade, and
the 1228.8 MHz grade before release 1.3.1, read ID 0x4F504102, and their
CTRL bit 3 and IRQ_STATUS bit 3 are not implemented and read 0. Everything
else on this page holds for all of them.

The register block is an AXI4-Lite slave with a 4 KB window. Address bits 1:0
are ignored, and a write changes only the bytes whose strobe is set (CMD_GO
and IRQ_STATUS act on any write whose strobe of byte 0 is set, and a write
to them with that strobe clear has no effect and answers OKAY). Unmapped
addresses read as 0 and answer SLVERR, and a write to them has no effect and
answers SLVERR. Writes to read-only fields are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 12 54

   * - Offset
     - Register
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x4F504102
     - Block identity and version (0x4F504101 in release 1.0, 0x4F504103
       in the 1228.8 MHz grade from release 1.3.1)
   * - 0x004
     - CTRL
     - RW
     - 0
     - [0] DONE_IE, [1] ERROR_IE, [2] RESULT_IE, [3] SPACE_IE: interrupt
       enables (RESULT_IE from release 1.1, SPACE_IE in the 1228.8 MHz
       grade from release 1.3.1)
   * - 0x008
     - STATUS
     - RO
     - see below
     - [0] BUSY, [1] QUEUE_FULL, [4:2] QUEUE_COUNT, [5] CLK_RESET,
       [13:8] RESULT_TILES, [23:16] DONE_COUNT
   * - 0x00C
     - IRQ_STATUS
     - RW1C
     - 0, RESULT and SPACE aside
     - [0] DONE, [1] ERROR. Writing 1 clears a bit. [2] RESULT (from
       release 1.1) and [3] SPACE (1228.8 MHz grade, from release 1.3.1)
       are read-only.
   * - 0x010
     - CMD_ADDR
     - RW
     - 0
     - [7:0] X_ADDR, [15:8] Y_ADDR, [23:16] COUNT (updates minus one)
   * - 0x014
     - CMD_MODE
     - RW
     - 0
     - [1:0] BANK, [3:2] ROTATION, [4] CONJ_X, [5] CONJ_Y, [6] FP16_X,
       [7] FP16_Y, [8] CLEAR, [9] DRAIN
   * - 0x018
     - CMD_GO
     - WO
     -
     - A write queues the command held in CMD_ADDR and CMD_MODE. Reads 0.

STATUS fields:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Field
     - Meaning
   * - BUSY
     - 1 while a command is queued or running, until the last command is
       complete as defined under DONE_COUNT
   * - QUEUE_FULL
     - The command queue holds four commands
   * - QUEUE_COUNT
     - Commands queued and not yet started (0 to 4)
   * - CLK_RESET
     - The clk domain is in reset
   * - RESULT_TILES
     - Finished tiles held in the drain buffers whose last beat has not been
       transferred (0 to 32). A tile leaves the count at the clk edge after
       its last beat is taken.
   * - DONE_COUNT
     - Commands completed since the clk domain's reset, modulo 256. A command
       is complete when its last update has been accumulated and, with DRAIN,
       its tile has been written to the drain buffers.

Out of reset STATUS reads 0, except CLK_RESET while the clk domain is in reset.

irq is 1 while (IRQ_STATUS & CTRL) is not zero. IRQ_STATUS.DONE is set at
the first aclk edge after DONE_COUNT changes, and IRQ_STATUS.ERROR at the
edge at which a refused CMD_GO write acts. irq changes at the same edge as
DONE, ERROR and CTRL. A set event wins over a clear written in the same
cycle.

IRQ_STATUS.RESULT is not stored. It reads 1 while STATUS.RESULT_TILES is not
zero and ignores writes, so a RESULT interrupt stays up until the waiting
tiles have been taken from the result port or RESULT_IE is cleared. Like
STATUS, it reads 0 while the clk domain is in reset, and no reset clears
it otherwise. irq is registered and changes at the first aclk edge after
RESULT_TILES changes, the same edge at which a read would first return the
new IRQ_STATUS.RESULT. For example, software that sets CTRL to 0x4 and queues a command
with DRAIN sees irq rise once the finished tile is counted in RESULT_TILES,
and fall once the last beat of the last waiting tile has been taken.

IRQ_STATUS.SPACE, in the 1228.8 MHz grade from release 1.3.1, is not stored
either. It reads 1 while the command queue is not full and the clk domain
is out of reset, judged from the same values that STATUS shows as
QUEUE_FULL and CLK_RESET and that decide whether a CMD_GO write is refused.
It therefore reads 1 in exactly the cycles in which a CMD_GO write would be
taken. It ignores writes, and reads 0 while the clk domain is in reset.
Like RESULT, irq follows it at the first aclk edge after it changes, the
same edge at which a read would first return the new value. Software that
finds the queue full sets CTRL.SPACE_IE and waits for irq instead of
polling STATUS, and clears SPACE_IE again once it has queued its commands,
since irq stays 1 while the queue has room.

Commands
--------

A command is a sequence of K = COUNT + 1 updates (1 to 256) on one of the
four accumulator banks. Update k, for k from 0 to K - 1, reads x vector
(X_ADDR + k) mod 256 and y vector (Y_ADDR + k) mod 256 and computes, for
every i and j from 0 to 3,

    C[i][j] = C[i][j] + rot(op_x(x[i]) * op_y(y[j]))

in bank BANK, with the rounding order of the specification. op_x negates the
imaginary part of x when CONJ_X is 1, and op_y that of y when CONJ_Y is 1.
rot multiplies by 1, i, -1 or -i for ROTATION 0, 1, 2 or 3 (0, 90, 180 and 270
degrees). With CLEAR, the first update adds its product to -0 instead of the
bank's contents, which starts a new tile. Without CLEAR the command continues
the bank's tile. With DRAIN, the bank is copied to the result port after the
last update as one finished tile. Draining does not clear the bank.

Commands run in the order of their CMD_GO writes. A CMD_GO write is refused
(SLVERR, IRQ_STATUS.ERROR set, command discarded) when the queue is full or
the clk domain is in reset; otherwise it answers OKAY and the command is in
the queue when the write response is given. Both conditions are judged from
the values that STATUS shows in the same cycle (QUEUE_FULL and CLK_RESET),
which trail the clk domain by at most one aclk cycle. A CMD_GO written while a
command runs is queued and starts after it without a gap. Commands on the same
bank follow each other in order, so a command continues from its predecessor's
result. A bank's contents after a reset are undefined until a command with
CLEAR.

Throughput is one update every two clk cycles, including the drain of each
tile, when every command has at least eight updates, the results are taken
and no load is pending. A command with DRAIN starts its drain at least eight
cycles after the previous drain, so commands of one to three updates with
DRAIN run at one command per eight cycles. A command with DRAIN waits before
its first update while 32 finished tiles, counting those on their way, are
held in the drain buffers, and the commands behind it wait too.

Load port
---------

A beat with ld_wr_x writes the x vector to x entry ld_addr, and one with
ld_wr_y the y vector to y entry ld_addr. The source may lower ld_valid, or
change the beat, before the beat is taken. The port accepts a beat every
cycle while no command reads the buffers, and at least one in every two
consecutive cycles while one does.
Beats are written in the order they are accepted.

A beat accepted at least 8 clk cycles before the AW handshake of a CMD_GO
write is seen by every update of that command. A later beat to an entry that
a queued or running command reads may be seen by that command or not. Either
way an update reads the whole vector of one beat, never a mix of two. The
buffers keep their contents through both resets.

Result port
-----------

A finished tile leaves as eight beats, j = 0 to 7, with res_last on beat 7.
Beat j carries element C[j mod 2][j div 2] in bits 63:0 and element
C[2 + (j mod 2)][j div 2] in bits 127:64, each with the real part in the low
32 bits and the imaginary part in the high 32 bits. Tiles leave in the order
in which their commands complete. res_valid stays 1 and res_data and res_last
stay unchanged until the beat is taken.

While res_ready is 0 the drain buffers fill, up to 32 tiles, and then
commands with DRAIN wait as described under "Commands". No result is lost or
reordered by back-pressure.

Passing bus
-----------

pb_out_data and pb_out_ctrl equal pb_in_data and pb_in_ctrl of three clk
cycles earlier, in every cycle. Column c of the bus is pb_*_data[128c+127:128c]
with pb_*_ctrl[8c+7:8c]. The bus is not reset and is unaffected by commands,
by rst_n and by aresetn, so it carries whatever it is given while both
resets are asserted.

Resets
------

Both resets assert and release through a two-flop synchronizer of their own
domain, so each takes effect at the second rising edge of its clock after the
port changes (the third when the change falls in the first edge's setup
window), and the clocks must run during reset. The minimum lengths are
16 clk cycles for rst_n and 8 aclk cycles for aresetn, with both clocks
running. That covers the synchronizer, the registered reset of the tiles and
the flush of every pipeline, queue and handshake. The two resets can be
asserted and released in any order and at any time relative to each other.

After power-up the handshake outputs and irq are undefined until the second
rising edge of their clock with the reset asserted.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - Cleared
     - Kept
   * - rst_n alone
     - command queue, sequencer, running command, load port and pending
       beats, drain buffers' contents and pointers, result port, DONE_COUNT.
       ld_ready and res_valid are 0 from the edge at which the reset takes
       effect until it ends.
     - register block, CTRL, IRQ_STATUS.DONE and ERROR, CMD_ADDR, CMD_MODE,
       operand buffers, passing bus. Bank contents become undefined, and
       IRQ_STATUS.RESULT reads 0 as RESULT_TILES does. IRQ_STATUS.SPACE
       reads 0.
   * - aresetn alone
     - CTRL, IRQ_STATUS.DONE and ERROR, CMD_ADDR, CMD_MODE, any AXI transfer
       in progress. IRQ_STATUS.RESULT goes on following RESULT_TILES, and
       IRQ_STATUS.SPACE the queue.
       Every AXI ready and valid output and irq are 0 from the edge at which
       the reset takes effect until it ends.
     - everything on the clk side: queued and running commands go on and
       their results come out. Completions while aresetn is asserted set no
       IRQ_STATUS bit.

While only rst_n is asserted the register block keeps answering. STATUS reads
CLK_RESET = 1 with every other field 0, and a CMD_GO write is refused as
described under "Commands". A reset of the clk domain alone sets no
IRQ_STATUS bit.

After a reset ends, each port is usable in its first cycle: ld_ready and the
AXI ready outputs are 1 from the edge at which the reset ends inside the
block (the second edge after the port is released), and a transfer in the
cycle that follows is taken.

Requests that meet
------------------

A write acts at the aclk edge at which its bvalid rises, and a read returns
the state just before the aclk edge at which its rvalid rises. The same
cycle, in this table and under Registers and Commands, means that edge.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - AXI read and write of one register complete in the same cycle
     - The read returns the value before the write.
   * - Write and read channels both valid
     - Both are served; their order is free, with the rule above.
   * - AW and W arrive in different cycles, in either order
     - The write acts once both have been taken, at the edge given above.
   * - Load beat to an entry that a queued or running command reads
     - See "Load port": defined only when the beat is at least 8 cycles
       ahead of the CMD_GO write.
   * - Two beats to one entry
     - The later one wins.
   * - CMD_GO with the queue full, or with the clk domain in reset
     - Refused with SLVERR, IRQ_STATUS.ERROR set.
   * - IRQ_STATUS event and a clear of the same bit in one cycle
     - The bit stays set.
   * - Result back-pressure with 32 tiles held
     - Commands with DRAIN wait; nothing is lost.

Test modes
----------

With test_mode = 1 the reset synchronizers are bypassed and both resets
follow their ports directly. With scan_en = 1 as well, every register except
the four synchronizer flops shifts along its chain at 100 MHz on both
clocks. Functional behaviour is defined only with scan_en = 0 and
test_mode = 0.

diff -ruN a/rtl/opa_regs.sv b/rtl/opa_regs.sv
--- a/rtl/opa_regs.sv
+++ b/rtl/opa_regs.sv
@@ -7,6 +7,8 @@
 // from the clk side and is compared with a copy that follows it every cycle,
 // and a change raises IRQ_STATUS.DONE only while both domains are out of reset.
 // IRQ_STATUS.RESULT follows STATUS.RESULT_TILES and is not stored.
+// IRQ_STATUS.SPACE reads 1 in exactly the cycles in which a CMD_GO would be
+// taken, from the same queue count and clk-side reset, and is not stored.
 module opa_regs (
     input  logic        aclk,
     input  logic        reset_n,
@@ -44,7 +46,7 @@
     input  logic [7:0]  done_count
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4F50_4102;
+    localparam logic [31:0] ID_VALUE = 32'h4F50_4103;
     // Responses are OKAY (00) or SLVERR (10), so only the high bit is stored.
 
     localparam logic [9:0]  WORD_ID = 10'd0;
@@ -80,16 +82,17 @@
     logic        go_refused;
 
     logic        command_clk;
-    logic [2:0]  ctrl_q;
+    logic [3:0]  ctrl_q;
     logic [23:0] cmd_addr_q;
     logic [9:0]  cmd_mode_q;
     logic        toggle_q;
-    logic [2:0]  ctrl_next;
+    logic [3:0]  ctrl_next;
     logic [1:0]  irq_status_q;
     logic [1:0]  irq_status_next;
     logic [1:0]  irq_set;
     logic [1:0]  irq_clear;
     logic        result_waiting;
+    logic        space;
     logic        irq_q;
     logic [7:0]  done_copy_q;
     logic        done_event;
@@ -170,11 +173,11 @@
     assign s_axi_bresp = {b_error_q, 1'b0};
 
     // CTRL
-    assign ctrl_next = (write_byte_0 & (aw_word_q == WORD_CTRL)) ? w_data_q[2:0] : ctrl_q;
+    assign ctrl_next = (write_byte_0 & (aw_word_q == WORD_CTRL)) ? w_data_q[3:0] : ctrl_q;
 
     always_ff @(posedge aclk) begin
         if (!reset_n) begin
-            ctrl_q <= 3'b0;
+            ctrl_q <= 4'b0;
         end else begin
             ctrl_q <= ctrl_next;
         end
@@ -237,6 +240,7 @@
     assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
 
     assign result_waiting = clk_reset_n & (result_tiles != 6'd0);
+    assign space = clk_reset_n & (queue_count != 3'd4);
 
     always_ff @(posedge aclk) begin
         if (!reset_n) begin
@@ -244,7 +248,7 @@
             irq_q <= 1'b0;
         end else begin
             irq_status_q <= irq_status_next;
-            irq_q <= |({result_waiting, irq_status_next} & ctrl_next);
+            irq_q <= |({space, result_waiting, irq_status_next} & ctrl_next);
         end
     end
 
@@ -286,9 +290,9 @@
         read_mapped = 1'b1;
         case (ar_word_q)
             WORD_ID: read_value = ID_VALUE;
-            WORD_CTRL: read_value = {29'd0, ctrl_q};
+            WORD_CTRL: read_value = {28'd0, ctrl_q};
             WORD_STATUS: read_value = status;
-            WORD_IRQ_STATUS: read_value = {29'd0, result_waiting, irq_status_q};
+            WORD_IRQ_STATUS: read_value = {28'd0, space, result_waiting, irq_status_q};
             WORD_CMD_ADDR: read_value = {8'd0, cmd_addr_q};
             WORD_CMD_MODE: read_value = {22'd0, cmd_mode_q};
             WORD_CMD_GO: read_value = 32'd0;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -32,6 +32,12 @@
 Runs
 ----
 
+This copy of the bench checks release 1.3.1 of the 1228.8 MHz grade, which
+reads ID 0x4F504103 and adds CTRL.SPACE_IE and IRQ_STATUS.SPACE. Every
+IRQ_STATUS value that the bench expects therefore holds SPACE in bit 3. It
+is 1 whenever the queue has room and the clk domain is out of reset, so an
+idle block reads 0x8.
+
 .. list-table::
    :header-rows: 1
    :widths: 24 76
@@ -52,8 +58,9 @@
        tiles and over the last 50
    * - +test=random_ops
      - register map, strobes and unmapped addresses, with the ID of release
-       1.1, the reset value and strobe of CTRL.RESULT_IE, and a write to
-       IRQ_STATUS.RESULT while no tile waits, random operands with
+       1.3.1, the reset values and strobe of CTRL.RESULT_IE and SPACE_IE,
+       irq with SPACE_IE in an idle block, and a write of 1 to
+       IRQ_STATUS.RESULT and SPACE while no tile waits, random operands with
        special values in FP32 and FP16, random commands on every bank,
        rotation and conjugation, CLEAR and continued tiles, the DONE
        interrupt, the directed operands below, then the cases
@@ -71,26 +78,38 @@
        behind a long command so that they run back to back
    * - +test=backpressure
      - res_ready low until STATUS.RESULT_TILES is 32 and the queue is full,
-       a refused CMD_GO and the ERROR interrupt, then random res_ready.
-       The RESULT interrupt follows with res_ready low: IRQ_STATUS.RESULT
-       against RESULT_TILES as tiles are counted up to 32, writes to
-       IRQ_STATUS, irq under each set of enables, aresetn alone (CTRL
-       cleared, the tile kept) and rst_n alone (RESULT reads 0) while a tile
-       waits, and the tiles taken beat by beat. irq must be 0 from the second
-       aclk edge after the edge at which rst_n takes effect or the last beat
-       is taken.
+       a refused CMD_GO and the ERROR interrupt. While the queue stays full,
+       SPACE reads 0 beside a refused CMD_GO and ignores writes of 1, which
+       still clear DONE and ERROR, and irq is checked under all 16 values
+       of CTRL. aresetn alone then clears SPACE_IE, SPACE still reads 0,
+       and with SPACE_IE set again irq rises once random res_ready frees a
+       place in the queue. The RESULT interrupt follows with res_ready low:
+       IRQ_STATUS.RESULT against RESULT_TILES as tiles are counted up to
+       32, writes to IRQ_STATUS, irq under each set of enables (all 16 with
+       SPACE at 1), aresetn alone (CTRL cleared, the tile kept) and rst_n
+       alone (RESULT reads 0) while a tile waits, and the tiles taken beat
+       by beat. irq must be 0 from the second aclk edge after the edge at
+       which rst_n takes effect or the last beat is taken. Last comes the
+       command-space interrupt with SPACE_IE alone. CMD_GO writes of
+       commands without DRAIN fill the queue, keep it full over 32 more
+       commands and let it run out, with SPACE read between two STATUS
+       reads after each step. Then rst_n alone with two commands queued
+       (SPACE reads 0, irq falls by the same rule, CTRL keeps SPACE_IE,
+       irq under all 16 values of CTRL) and aresetn alone (SPACE_IE
+       cleared).
    * - +test=reset_midtraffic
      - each reset alone, asserted mid-cycle during load, result and AXI
-       transfers, with what each reset keeps and clears, and CMD_GO refused
-       while only rst_n is low. Then rst_n is asserted in every clk cycle
-       from the CMD_GO write of a command of 8 updates with DRAIN to its
-       last result beat, at 16 cycles, at 17 to 32 cycles and under random
+       transfers, with what each reset keeps and clears (CTRL.SPACE_IE
+       included), and CMD_GO refused while only rst_n is low, with SPACE
+       at 0. Then rst_n is asserted in every clk cycle from the CMD_GO
+       write of a command of 8 updates with DRAIN to its last result beat, at 16 cycles, at 17 to 32 cycles and under random
        back-pressure. After each of these resets STATUS must read 0, and a
        CLEAR command and a continued one on the same bank must match the
        reference exactly, with DONE_COUNT at 2.
    * - +test=reset_first_access
      - a transfer on each port in the first cycle after each reset ends,
-       alone and together, released in either order
+       alone and together, released in either order. The CMD_GO in the
+       first aclk cycle after rst_n goes beside an IRQ_STATUS read.
    * - +test=reset_minimum
      - random traffic on every input, then both resets at their minimum
        length, alone and together, also asserted in each clk cycle around a
@@ -183,6 +202,18 @@
 for the read channels, and every command through one process, so the code
 for each is generated once. Tests post requests and wait for their answers.
 
+Two checks tie SPACE to the cycle. First, a CMD_GO write and an IRQ_STATUS
+read are driven straight onto the ports with every valid up at the same
+aclk edge, so that both are taken in one cycle, and SPACE in the read must
+be 1 exactly when the CMD_GO answers OKAY. While the queue is kept full, a
+refused CMD_GO is repeated after a random pause of 0 to 3 aclk cycles, so
+that some of them fall in the first cycle with room. Second, while CTRL
+enables no more than RESULT and SPACE, a monitor compares irq with each
+IRQ_STATUS read in the first cycle of its data. irq and a read take a new RESULT or
+SPACE at the same aclk edge, so irq must equal the enabled bits of that
+data. The monitor runs on aclk itself, where the inputs are steady, because
+the drivers on tb_aclk may already have moved them in the same time step.
+
 Outcomes that the interface leaves open
 ---------------------------------------
 
@@ -191,8 +222,9 @@
 * A CMD_GO whose write is cut by aresetn may or may not have been queued.
   Its tile is expected as optional, and its bank is unknown afterwards.
 * A CMD_GO in the first aclk cycle after rst_n ends may be taken or
-  refused. Its answer must agree with IRQ_STATUS.ERROR, with DONE_COUNT and
-  with whether its tile comes out.
+  refused. Its answer must agree with IRQ_STATUS.SPACE read in the same
+  cycle, with IRQ_STATUS.ERROR, with DONE_COUNT and with whether its tile
+  comes out.
 * Beats accepted in the 16 cycles before rst_n takes effect may be
   dropped, so those entries are reloaded before a command reads them.
 * Around resets in reset_minimum that include rst_n, result beats are not
@@ -204,15 +236,15 @@
 ----------------
 
 Sign-off's mutant check leaves six mutants of the tile and one of the top
-alive, and the release 1.1 level leaves the same mutant 92 of the top. None
-of them can change a port of the block while the inputs follow the interface
-document, so the bench cannot catch them, and the reset sweep
-and the first-cycle checks above pass on all seven. Note that the tile's
-draw builds the block with the mutated tile in all eight tile instances. Cycles are
-counted from the edge E at which clk_reset_n, the output of the clk
-synchronizer, falls. The feeders' valids (out_valid_q of opa_xfeed and
-opa_yfeed) are 0 from E + 1, and the tile's own reset (tile_reset_n_q, then
-rst_n_q) clears its valid flags from E + 3.
+alive, and the levels of release 1.1 and of release 1.3.1 leave the same
+mutant 92 of the top. None of them can change a port of the block while the
+inputs follow the interface document, so the bench cannot catch them, and
+the reset sweep and the first-cycle checks above pass on all seven. Note
+that the tile's draw builds the block with the mutated tile in all eight
+tile instances. Cycles are counted from the edge E at which clk_reset_n, the
+output of the clk synchronizer, falls. The feeders' valids (out_valid_q of
+opa_xfeed and opa_yfeed) are 0 from E + 1, and the tile's own reset
+(tile_reset_n_q, then rst_n_q) clears its valid flags from E + 3.
 
 .. list-table::
    :header-rows: 1
diff -ruN a/tb/opa_tb.sv b/tb/opa_tb.sv
--- a/tb/opa_tb.sv
+++ b/tb/opa_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] REG_CMD_ADDR = 12'h010;
   localparam logic [11:0] REG_CMD_MODE = 12'h014;
   localparam logic [11:0] REG_CMD_GO = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4F50_4102;
+  localparam logic [31:0] ID_VALUE = 32'h4F50_4103;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -1306,9 +1306,10 @@
       reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, 32'h0, what);
       reg_expect(REG_CMD_MODE, 32'hFFFF_FFFF, 32'h0, what);
     end
-    // RESULT follows RESULT_TILES, which aresetn does not clear
+    // RESULT follows RESULT_TILES, which aresetn does not clear. SPACE reads
+    // 1, because no caller leaves more than three commands in the queue.
     if (irq_fields)
-      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFB, 32'h0, what);
+      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFB, 32'h8, what);
     check(irq === 1'b0, $sformatf("%s: irq is %b", what, irq));
   endtask
 
@@ -1352,9 +1353,9 @@
     shadow_valid = 1'b1;
 
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL fields");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'hF, "CTRL fields");
     axi_write(REG_CTRL, 32'h0, 4'b1110, resp, aborted);
-    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL without strobe of byte 0");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'hF, "CTRL without strobe of byte 0");
     reg_write(REG_CTRL, 32'h0);
     reg_read(REG_STATUS, data);
     check(data[13:0] === 14'h0, $sformatf("STATUS %h while the block is idle", data));
@@ -1376,29 +1377,40 @@
     check(wrong == 0, $sformatf("%s: irq is not %b in %0d of 6 aclk cycles", what, value, wrong));
   endtask
 
-  // Release 1.1 fields with no tile waiting: CTRL.RESULT_IE with its strobe,
-  // and IRQ_STATUS.RESULT, which ignores writes
-  task automatic check_result_registers();
+  // Interrupt fields of releases 1.1 and 1.3.1 in an idle block:
+  // CTRL.RESULT_IE and SPACE_IE with their strobe, and IRQ_STATUS.RESULT and
+  // SPACE, which ignore writes. SPACE reads 1 because the queue is empty.
+  task automatic check_interrupt_registers();
     logic [1:0] resp;
     bit aborted;
 
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL out of reset");
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS out of reset");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS out of reset");
+    expect_irq(1'b0, "out of reset");
 
-    axi_write(REG_CTRL, 32'h4, 4'b1110, resp, aborted);
-    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL.RESULT_IE written without strobe of byte 0");
+    axi_write(REG_CTRL, 32'hC, 4'b1110, resp, aborted);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0,
+               "CTRL.RESULT_IE and SPACE_IE written without strobe of byte 0");
     axi_write(REG_CTRL, 32'h4, 4'b0001, resp, aborted);
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "CTRL.RESULT_IE alone");
     axi_write(REG_CTRL, 32'hFFFF_FFFB, 4'b0001, resp, aborted);
-    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL with RESULT_IE cleared");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'hB, "CTRL with RESULT_IE cleared");
+    axi_write(REG_CTRL, 32'h8, 4'b0001, resp, aborted);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h8, "CTRL.SPACE_IE alone");
+    expect_irq(1'b1, "SPACE_IE with the queue empty");
+    axi_write(REG_CTRL, 32'hFFFF_FFF7, 4'b0001, resp, aborted);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL with SPACE_IE cleared");
     reg_write(REG_CTRL, 32'h4);
     expect_irq(1'b0, "RESULT_IE set and no tile waiting");
 
-    reg_write(REG_IRQ_STATUS, 32'h4);
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0,
-               "IRQ_STATUS after a write of 1 to RESULT with no tile waiting");
-    expect_irq(1'b0, "RESULT written with no tile waiting");
+    reg_write(REG_IRQ_STATUS, 32'hC);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8,
+               "IRQ_STATUS after a write of 1 to RESULT and SPACE in an idle block");
+    expect_irq(1'b0, "RESULT and SPACE written in an idle block");
+    reg_write(REG_CTRL, 32'h8);
+    expect_irq(1'b1, "SPACE_IE after a write of 1 to SPACE");
     reg_write(REG_CTRL, 32'h0);
+    expect_irq(1'b0, "every enable cleared in an idle block");
   endtask
 
   // Interrupts: DONE after a completion, ERROR after a refused CMD_GO
@@ -1829,7 +1841,7 @@
     ready_mode = 1;
     ready_percent = 70;
     load_gap_percent = 30;
-    check_result_registers();
+    check_interrupt_registers();
     check_registers();
 
     load_entries(0, 256, 1);
@@ -2039,6 +2051,7 @@
     check(irq === 1'b0, "irq after IRQ_STATUS.ERROR was cleared");
     reg_write(REG_CTRL, 32'h0);
     reg_expect(REG_STATUS, 32'h00FF_3F1F, held_status, "STATUS after the refused CMD_GO");
+    space_with_queue_full();
 
     // Random back-pressure drains it all in order
     ready_mode = 1;
@@ -2052,6 +2065,7 @@
     random_commands(40, 16);
     wait_idle(40000);
     result_interrupt();
+    space_interrupt();
   endtask
 
   // Result interrupt
@@ -2161,21 +2175,21 @@
     ready_mode = 2;
     reg_write(REG_IRQ_STATUS, 32'h3);
     reg_write(REG_CTRL, 32'h4);
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with no tile waiting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS with no tile waiting");
     expect_irq(1'b0, "RESULT_IE with no tile waiting");
 
     // One tile waits
     command($urandom_range(255), $urandom_range(255), 8, mode_word(0, 1, 0, 0, 0, 0, 1, 1));
     wait_result_tiles(1, 1'b1, "one tile");
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS with one tile waiting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hD, "IRQ_STATUS with one tile waiting");
     reg_write(REG_IRQ_STATUS, 32'h4);
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS after a write of 1 to RESULT");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hD, "IRQ_STATUS after a write of 1 to RESULT");
     expect_irq(1'b1, "RESULT written while a tile waits");
 
     // aresetn alone clears CTRL and DONE, and the tile still waits
     pulse_resets(1'b0, 1'b1, 2 * ARESETN_MIN_CYCLES);
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after aresetn alone");
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after aresetn alone with a tile waiting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS after aresetn alone with a tile waiting");
     expect_irq(1'b0, "after aresetn alone with a tile waiting");
     check_result_tiles(1, "after aresetn alone");
     reg_write(REG_CTRL, 32'h4);
@@ -2202,7 +2216,7 @@
     repeat (10) @(posedge tb_clk);
     reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n alone");
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "CTRL.RESULT_IE kept by rst_n");
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after rst_n emptied the drain buffers");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hA, "IRQ_STATUS after rst_n emptied the drain buffers");
     expect_irq(1'b0, "RESULT_IE after rst_n emptied the drain buffers");
 
     // The drain buffers fill up, with DONE and ERROR pending as well. Each
@@ -2217,15 +2231,18 @@
     irq_watch = 1'b0;
     check(irq_watch_wrong == 0,
           $sformatf("irq fell in %0d aclk cycles while the drain buffers filled", irq_watch_wrong));
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h7, "IRQ_STATUS with 32 tiles, DONE and ERROR");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hF, "IRQ_STATUS with 32 tiles, DONE and ERROR");
     reg_write(REG_IRQ_STATUS, 32'h4);
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h7, "IRQ_STATUS after a write of 1 to RESULT alone");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hF, "IRQ_STATUS after a write of 1 to RESULT alone");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hF, "IRQ_STATUS after a write of 1 to SPACE alone");
+    sweep_enables(4'hF, "32 tiles waiting, DONE and ERROR, queue empty");
 
     // Enables while the tiles wait
     reg_write(REG_CTRL, 32'h3);
     expect_irq(1'b1, "DONE_IE and ERROR_IE with DONE and ERROR pending");
     reg_write(REG_IRQ_STATUS, 32'h7);
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after a write of 7 with tiles waiting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS after a write of 7 with tiles waiting");
     expect_irq(1'b0, "DONE_IE and ERROR_IE with only RESULT pending");
     reg_write(REG_CTRL, 32'h7);
     expect_irq(1'b1, "every enable with only RESULT pending");
@@ -2237,22 +2254,363 @@
     expect_irq(1'b0, "RESULT_IE cleared with DONE_IE and ERROR_IE set");
     reg_write(REG_CTRL, 32'h4);
     expect_irq(1'b1, "RESULT_IE alone while tiles wait");
+    sweep_enables(4'hC, "32 tiles waiting, queue empty");
+    reg_write(REG_CTRL, 32'h4);
 
     // RESULT holds until the last beat of the last tile is taken
     take_beats(8 * (DRAIN_TILES - 1), 1'b1, "every tile but the last");
     expect_irq(1'b1, "one tile still waiting");
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS with one tile left");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS with one tile left");
     check_result_tiles(1, "one tile left");
     take_beats(7, 1'b1, "seven beats of the last tile");
     expect_irq(1'b1, "last beat still waiting");
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS with the last beat waiting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hC, "IRQ_STATUS with the last beat waiting");
     check_result_tiles(1, "last beat waiting");
     take_beats(1, 1'b1, "last beat");
     check_irq_fall(tile_end_cycle[tile_end_cycle.size() - 1], "last beat taken");
-    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the last beat");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS after the last beat");
     check_result_tiles(0, "after the last beat");
+    sweep_enables(4'h8, "idle block");
+
+    reg_write(REG_CTRL, 32'h0);
+    ready_mode = 0;
+    wait_idle(4000);
+  endtask
+
+  // Command-space interrupt
+
+  // irq against IRQ_STATUS reads. irq and a read both take a new RESULT or
+  // SPACE at the same aclk edge, so while CTRL holds irq_read_enables, with
+  // neither DONE_IE nor ERROR_IE, irq in the first cycle of an IRQ_STATUS
+  // read's data must match the enabled bits of that data. The monitor runs
+  // on aclk itself, where the bench's inputs are steady, because the
+  // drivers on tb_aclk may already have moved them.
+  bit irq_read_watch = 1'b0;
+  logic [3:0] irq_read_enables = 4'h0;
+  int irq_read_checks = 0;
+
+  initial begin : irq_read_monitor
+    logic [11:0] read_addr [$];
+    bit data_shown;
+
+    data_shown = 1'b0;
+    forever begin
+      @(posedge aclk);
+      if (aresetn !== 1'b1 || aclk_quiet) begin
+        read_addr.delete();
+        data_shown = 1'b0;
+        continue;
+      end
+      if (s_axi_rvalid === 1'b1 && !data_shown && read_addr.size() > 0 && irq_read_watch &&
+          read_addr[0][11:2] == REG_IRQ_STATUS[11:2]) begin
+        check(irq === |(s_axi_rdata[3:0] & irq_read_enables),
+              $sformatf("irq %b beside an IRQ_STATUS read of %h with CTRL %h", irq, s_axi_rdata,
+                        irq_read_enables));
+        irq_read_checks++;
+      end
+      data_shown = s_axi_rvalid === 1'b1;
+      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
+        if (read_addr.size() > 0)
+          void'(read_addr.pop_front());
+        data_shown = 1'b0;
+      end
+      if (s_axi_arvalid && s_axi_arready === 1'b1)
+        read_addr.push_back(s_axi_araddr);
+    end
+  end
+
+  // A CMD_GO write and an IRQ_STATUS read driven straight onto the ports,
+  // with every valid up at the same aclk edge, so that both handshakes
+  // fall in one cycle
+  int go_reads = 0;
+
+  task automatic go_beside_read(output logic [1:0] resp, output logic [31:0] data, input string what);
+    longint aw_at;
+    longint w_at;
+    longint ar_at;
+    bit b_seen;
+    bit r_seen;
+    int guard;
+
+    wait_axi_idle();
+    axi_direct = 1'b1;
+    if ($realtime != aclk_rise_time)
+      @(posedge tb_aclk);
+    s_axi_awvalid <= 1'b1;
+    s_axi_awaddr <= REG_CMD_GO;
+    s_axi_wvalid <= 1'b1;
+    s_axi_wdata <= 32'h1;
+    s_axi_wstrb <= 4'h1;
+    s_axi_bready <= 1'b1;
+    s_axi_arvalid <= 1'b1;
+    s_axi_araddr <= REG_IRQ_STATUS;
+    s_axi_rready <= 1'b1;
+    aw_at = 0;
+    w_at = 0;
+    ar_at = 0;
+    b_seen = 1'b0;
+    r_seen = 1'b0;
+    resp = 2'bxx;
+    data = 'x;
+    guard = 0;
+    while (!(b_seen && r_seen) && guard < 40) begin
+      @(posedge tb_aclk);
+      guard++;
+      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
+        aw_at = aclk_edges;
+        s_axi_awvalid <= 1'b0;
+      end
+      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
+        w_at = aclk_edges;
+        s_axi_wvalid <= 1'b0;
+      end
+      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
+        ar_at = aclk_edges;
+        s_axi_arvalid <= 1'b0;
+      end
+      if (aw_at != 0 && w_at != 0 && (aw_at == aclk_edges || w_at == aclk_edges)) begin
+        results_closed = 1'b0;
+        go_taken_count++;
+        go_taken_edge = clk_edges;
+      end
+      if (s_axi_bvalid === 1'b1 && s_axi_bready && !b_seen) begin
+        b_seen = 1'b1;
+        resp = s_axi_bresp;
+        s_axi_bready <= 1'b0;
+      end
+      if (s_axi_rvalid === 1'b1 && s_axi_rready && !r_seen) begin
+        r_seen = 1'b1;
+        data = s_axi_rdata;
+        check(s_axi_rresp === RESP_OKAY, $sformatf("%s: IRQ_STATUS read answered %b", what, s_axi_rresp));
+        s_axi_rready <= 1'b0;
+      end
+    end
+    s_axi_awvalid <= 1'b0;
+    s_axi_wvalid <= 1'b0;
+    s_axi_arvalid <= 1'b0;
+    s_axi_bready <= 1'b0;
+    s_axi_rready <= 1'b0;
+    @(posedge tb_aclk);
+    axi_direct = 1'b0;
+    go_reads++;
+    check(aw_at == ar_at && w_at == ar_at,
+          $sformatf("%s: AW, W and AR taken at aclk edges %0d, %0d and %0d, not in one cycle", what,
+                    aw_at, w_at, ar_at));
+    check(resp === RESP_OKAY || resp === RESP_SLVERR, $sformatf("%s: CMD_GO answered %b", what, resp));
+    check(data[3] === (resp === RESP_OKAY),
+          $sformatf("%s: IRQ_STATUS.SPACE %b read in the cycle of a CMD_GO that answered %b", what,
+                    data[3], resp));
+  endtask
+
+  // A command through go_beside_read, with the bench's model applied when
+  // it is taken
+  task automatic space_go(input logic [31:0] cmd_addr, input logic [31:0] cmd_mode, input string what,
+                          output bit taken);
+    logic [1:0] resp;
+    logic [31:0] data;
+
+    if (!shadow_valid || shadow_cmd_addr != cmd_addr)
+      reg_write(REG_CMD_ADDR, cmd_addr);
+    if (!shadow_valid || shadow_cmd_mode != cmd_mode)
+      reg_write(REG_CMD_MODE, cmd_mode);
+    shadow_cmd_addr = cmd_addr;
+    shadow_cmd_mode = cmd_mode;
+    shadow_valid = 1'b1;
+    wait_operands(cmd_addr);
+    model_command(cmd_addr, cmd_mode);
+    go_beside_read(resp, data, what);
+    taken = resp === RESP_OKAY;
+    queue_room = 0;
+    if (taken) begin
+      commands_accepted++;
+      done_since_reset++;
+      commit_command(cmd_mode, 1'b0);
+    end else begin
+      commands_refused++;
+    end
+  endtask
 
+  // STATUS, IRQ_STATUS and STATUS again. With no CMD_GO among them the
+  // queue can only lose commands, so when both STATUS reads show the same
+  // room, SPACE must show it too.
+  int space_agreed [2] = '{0, 0};
+
+  task automatic check_space(input string what, output bit room);
+    logic [31:0] status_before;
+    logic [31:0] irq_status;
+    logic [31:0] status_after;
+    bit room_before;
+    bit room_after;
+
+    reg_read(REG_STATUS, status_before);
+    reg_read(REG_IRQ_STATUS, irq_status);
+    reg_read(REG_STATUS, status_after);
+    room_before = status_before[1] === 1'b0 && status_before[5] === 1'b0;
+    room_after = status_after[1] === 1'b0 && status_after[5] === 1'b0;
+    if (room_before == room_after) begin
+      check(irq_status[3] === room_after,
+            $sformatf("%s: IRQ_STATUS.SPACE %b between STATUS reads of %h and %h", what,
+                      irq_status[3], status_before, status_after));
+      space_agreed[room_after]++;
+    end
+    room = irq_status[3];
+  endtask
+
+  // irq under every value of CTRL while IRQ_STATUS holds pending
+  task automatic sweep_enables(input logic [3:0] pending, input string what);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'(pending), {"IRQ_STATUS before the sweep, ", what});
+    for (int enables = 0; enables < 16; enables++) begin
+      reg_write(REG_CTRL, 32'(enables));
+      expect_irq(|(4'(enables) & pending), $sformatf("CTRL %h, %s", enables, what));
+    end
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'(pending), {"IRQ_STATUS after the sweep, ", what});
+  endtask
+
+  // The queue and the drain buffers are full and res_ready is low, so the
+  // queue stays full until the port takes beats. DONE is pending and ERROR
+  // was cleared.
+  task automatic space_with_queue_full();
+    logic [31:0] cmd_addr;
+    logic [31:0] cmd_mode;
+    bit taken;
+    bit room;
+    int guard;
+
+    cmd_addr = addr_word(8, 24, 8);
+    cmd_mode = mode_word(1, 0, 0, 0, 0, 0, 1, 1);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS with the queue full, DONE and RESULT");
+    space_go(cmd_addr, cmd_mode, "CMD_GO into a full queue", taken);
+    check(!taken, "CMD_GO into a full queue taken");
+    reg_write(REG_IRQ_STATUS, 32'h8);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h7,
+               "IRQ_STATUS after a write of 1 to SPACE with the queue full");
+    sweep_enables(4'h7, "queue full, 32 tiles waiting, DONE and ERROR");
+    reg_write(REG_IRQ_STATUS, 32'hB);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4,
+               "IRQ_STATUS after a write of 1 to DONE, ERROR and SPACE with the queue full");
+    sweep_enables(4'h4, "queue full, 32 tiles waiting");
+
+    // aresetn alone clears SPACE_IE, and SPACE goes on following the queue
+    reg_write(REG_CTRL, 32'hC);
+    expect_irq(1'b1, "RESULT_IE and SPACE_IE with the queue full");
+    pulse_resets(1'b0, 1'b1, 2 * ARESETN_MIN_CYCLES);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after aresetn alone with the queue full");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after aresetn alone with the queue full");
+    expect_irq(1'b0, "after aresetn alone with the queue full");
+    reg_write(REG_CTRL, 32'h8);
+    expect_irq(1'b0, "SPACE_IE with the queue full after aresetn");
+    irq_read_enables = 4'h8;
+    irq_read_watch = 1'b1;
+    ready_mode = 1;
+    ready_percent = 40;
+    guard = 0;
+    do begin
+      check_space("queue full after aresetn, tiles taken", room);
+      guard++;
+    end while (!room && guard < 400);
+    check(room, "SPACE did not rise as the result port took the waiting tiles");
+    expect_irq(1'b1, "SPACE_IE once the queue has room after aresetn");
+    irq_read_watch = 1'b0;
     reg_write(REG_CTRL, 32'h0);
+  endtask
+
+  // SPACE and irq with SPACE_IE alone as CMD_GO writes fill the queue, keep
+  // it full and let it run out, then each reset alone
+  task automatic space_interrupt();
+    logic [31:0] long_addr;
+    logic [31:0] short_addr;
+    logic [31:0] short_mode;
+    bit taken;
+    bit room;
+    int refused;
+    int guard;
+
+    ready_mode = 0;
+    long_addr = addr_word(0, 128, 256);
+    short_addr = addr_word(40, 90, 8);
+    short_mode = mode_word(1, 2, 0, 1, 0, 0, 1, 0);
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    reg_write(REG_CTRL, 32'h8);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS with the queue empty");
+    expect_irq(1'b1, "SPACE_IE with the queue empty");
+    irq_read_enables = 4'h8;
+    irq_read_watch = 1'b1;
+
+    // One long command runs and four short ones wait behind it, so the
+    // sixth CMD_GO finds the queue full
+    for (int n = 0; n < 6; n++) begin
+      string what;
+      what = $sformatf("CMD_GO %0d into an empty queue", n + 1);
+      if (n == 0)
+        space_go(long_addr, mode_word(0, 0, 0, 0, 0, 0, 1, 0), what, taken);
+      else
+        space_go(short_addr, short_mode, what, taken);
+      check(taken == (n < 5), $sformatf("%s answered %s", what, taken ? "OKAY" : "SLVERR"));
+      check_space(what, room);
+      check(room == (n < 4), $sformatf("%s: IRQ_STATUS.SPACE %b", what, room));
+    end
+    expect_irq(1'b0, "SPACE_IE with the queue full");
+
+    // Whenever a command starts the next CMD_GO is taken. Refused ones are
+    // repeated after a random pause, so that over the commands some land
+    // in the first cycle with room.
+    for (int n = 0; n < 32; n++) begin
+      refused = 0;
+      do begin
+        space_go(short_addr, short_mode, "CMD_GO into a full queue", taken);
+        if (!taken) begin
+          refused++;
+          repeat ($urandom_range(3)) @(posedge tb_aclk);
+        end
+      end while (!taken && refused < 200);
+      check(taken, "the queue stayed full while commands ran");
+    end
+
+    // The queue runs out
+    for (int n = 0; n < 10; n++)
+      check_space("queue running out", room);
+    check(room, "SPACE is 0 after the queue ran out");
+    expect_irq(1'b1, "SPACE_IE once the queue has room");
+    wait_idle(4000);
+
+    // rst_n alone: SPACE reads 0 while the clk domain is in reset, CTRL
+    // keeps SPACE_IE, and irq follows SPACE
+    space_go(long_addr, mode_word(0, 1, 0, 0, 0, 0, 1, 0), "first of two long commands", taken);
+    space_go(long_addr, mode_word(1, 1, 0, 0, 0, 0, 1, 0), "second of two long commands", taken);
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    expect_irq(1'b1, "SPACE_IE with one command running and one queued");
+    @(posedge tb_clk);
+    mid_cycle_delay();
+    rst_n = 1'b0;
+    while (clk_sync_1 !== 1'b0)
+      @(posedge tb_clk);
+    check_irq_fall(clk_edges, "rst_n taken effect with SPACE_IE set");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS in rst_n with SPACE_IE set");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h8, "CTRL in rst_n with SPACE_IE set");
+    space_go(short_addr, short_mode, "CMD_GO in rst_n", taken);
+    check(!taken, "CMD_GO in rst_n taken");
+    irq_read_watch = 1'b0;
+    sweep_enables(4'h2, "rst_n with ERROR pending");
+    reg_write(REG_CTRL, 32'h8);
+    irq_read_watch = 1'b1;
+    mid_cycle_delay();
+    rst_n = 1'b1;
+    after_resets(1'b1, 1'b0);
+    expect_irq(1'b1, "SPACE_IE after rst_n alone");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'hA, "IRQ_STATUS after rst_n alone with SPACE_IE set");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h8, "CTRL.SPACE_IE kept by rst_n");
+    irq_read_watch = 1'b0;
+
+    // aresetn alone clears SPACE_IE while the queue has room
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    pulse_resets(1'b0, 1'b1, 2 * ARESETN_MIN_CYCLES);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after aresetn alone with SPACE_IE set");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS after aresetn alone in an idle block");
+    expect_irq(1'b0, "after aresetn alone with room in the queue");
+    note($sformatf("SPACE: %0d CMD_GO writes beside an IRQ_STATUS read, %0d reads against irq",
+                   go_reads, irq_read_checks));
+    note($sformatf("SPACE: %0d reads against a full queue and %0d against room in STATUS",
+                   space_agreed[0], space_agreed[1]));
     ready_mode = 0;
     wait_idle(4000);
   endtask
@@ -2281,7 +2639,7 @@
     bit aborted;
     int guard;
 
-    ctrl_value = $urandom_range(3);
+    ctrl_value = $urandom_range(15);
     addr_value = addr_word($urandom_range(255), $urandom_range(255), $urandom_range(256, 1));
     mode_value = 32'($urandom_range(1023));
     reg_write(REG_IRQ_STATUS, 32'h3);
@@ -2321,7 +2679,7 @@
     axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
     check(resp === RESP_SLVERR, $sformatf("CMD_GO while rst_n is low answered %b", resp));
     commands_refused++;
-    reg_expect(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.ERROR after CMD_GO in rst_n");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFE, 32'h2, "IRQ_STATUS.ERROR after CMD_GO in rst_n");
     reg_write(REG_IRQ_STATUS, 32'h3);
     reg_write(REG_CTRL, ctrl_value);
     reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS still in rst_n");
@@ -2334,7 +2692,7 @@
     reg_expect(REG_CTRL, 32'hFFFF_FFFF, ctrl_value, "CTRL kept by rst_n");
     reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, addr_value & 32'h00FF_FFFF, "CMD_ADDR kept by rst_n");
     reg_expect(REG_CMD_MODE, 32'hFFFF_FFFF, mode_value, "CMD_MODE kept by rst_n");
-    reg_expect(REG_IRQ_STATUS, 32'h3, 32'h0, "IRQ_STATUS after rst_n alone");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h8, "IRQ_STATUS after rst_n alone");
     reg_write(REG_CTRL, 32'h0);
     wait_loads_done();
     check_operands_kept();
@@ -2346,7 +2704,7 @@
     logic [1:0] resp;
     bit aborted;
 
-    reg_write(REG_CTRL, 32'h3);
+    reg_write(REG_CTRL, 32'hB);
     reg_write(REG_IRQ_STATUS, 32'h3);
     keep_traffic(20);
     repeat ($urandom_range(20)) @(posedge tb_clk);
@@ -2534,9 +2892,9 @@
   // be refused or taken, but its answer must match what the block does.
   task automatic first_access_cmd_go();
     logic [31:0] status;
+    logic [31:0] beside;
     logic [31:0] irq_status;
     logic [1:0] resp;
-    bit aborted;
     longint released;
 
     reg_write(REG_CMD_ADDR, addr_word(30, 40, 2));
@@ -2557,7 +2915,7 @@
     while (clk_edges < released + 2 || $realtime != aclk_rise_time)
       @(posedge tb_clk);
     model_command(addr_word(30, 40, 2), mode_word(2, 3, 1, 1, 0, 0, 1, 1));
-    axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
+    go_beside_read(resp, beside, "CMD_GO in the first aclk cycle after rst_n");
     reg_read(REG_IRQ_STATUS, irq_status);
     if (resp === RESP_OKAY) begin
       note("CMD_GO in the first aclk cycle after rst_n was taken");
@@ -2592,7 +2950,7 @@
     int guard;
     longint ld_at;
 
-    value = 32'($urandom_range(3));
+    value = 32'($urandom_range(15));
     @(posedge tb_clk);
     mid_cycle_delay();
     aresetn = 1'b0;
diff -ruN a/tb/reset_xcheck_tb.sv b/tb/reset_xcheck_tb.sv
--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -227,11 +227,13 @@
             end
         join_none
 
-        // STATUS at once, then ID
+        // STATUS and IRQ_STATUS at once, then ID
         axi_read(12'h008, data);
         if (data !== 32'd0 && data !== 32'h20) fail($sformatf("STATUS after reset reads %h", data));
+        axi_read(12'h00C, data);
+        if (data !== 32'd0 && data !== 32'h8) fail($sformatf("IRQ_STATUS after reset reads %h", data));
         axi_read(12'h000, data);
-        if (data !== 32'h4F50_4102) fail($sformatf("ID reads %h", data));
+        if (data !== 32'h4F50_4103) fail($sformatf("ID reads %h", data));
 
         // a two-update command with clear and drain
         load_ones(8'd0);
@@ -257,7 +259,15 @@
         repeat (4) @(negedge clk);
         if (irq !== 1'b0) fail("irq not cleared");
         axi_read(12'h00C, data);
-        if (data !== 32'd0) fail($sformatf("IRQ_STATUS after the clear reads %h", data));
+        if (data !== 32'h8) fail($sformatf("IRQ_STATUS after the clear reads %h", data));
+
+        // command-space interrupt with the queue empty
+        axi_write(12'h004, 32'h8, resp);
+        repeat (4) @(negedge clk);
+        if (irq !== 1'b1) fail("irq not set by SPACE_IE with the queue empty");
+        axi_write(12'h004, 32'h0, resp);
+        repeat (4) @(negedge clk);
+        if (irq !== 1'b0) fail("irq not cleared with SPACE_IE");
 
         while (cycle < RunCycles) @(negedge clk);
         foreach (unknown_cycles[name]) begin

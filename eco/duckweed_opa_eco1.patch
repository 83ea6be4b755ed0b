diff -ruN a/rtl/opa_regs.sv b/rtl/opa_regs.sv
--- a/rtl/opa_regs.sv
+++ b/rtl/opa_regs.sv
@@ -6,6 +6,7 @@
 // CMD_ADDR and CMD_MODE sampled there in the next clk cycle. DONE_COUNT comes
 // from the clk side and is compared with a copy that follows it every cycle,
 // and a change raises IRQ_STATUS.DONE only while both domains are out of reset.
+// IRQ_STATUS.RESULT follows STATUS.RESULT_TILES and is not stored.
 module opa_regs (
     input  logic        aclk,
     input  logic        reset_n,
@@ -43,7 +44,7 @@
     input  logic [7:0]  done_count
 );
 
-    localparam logic [31:0] ID_VALUE = 32'h4F50_4101;
+    localparam logic [31:0] ID_VALUE = 32'h4F50_4102;
     // Responses are OKAY (00) or SLVERR (10), so only the high bit is stored.
 
     localparam logic [9:0]  WORD_ID = 10'd0;
@@ -79,15 +80,16 @@
     logic        go_refused;
 
     logic        command_clk;
-    logic [1:0]  ctrl_q;
+    logic [2:0]  ctrl_q;
     logic [23:0] cmd_addr_q;
     logic [9:0]  cmd_mode_q;
     logic        toggle_q;
-    logic [1:0]  ctrl_next;
+    logic [2:0]  ctrl_next;
     logic [1:0]  irq_status_q;
     logic [1:0]  irq_status_next;
     logic [1:0]  irq_set;
     logic [1:0]  irq_clear;
+    logic        result_waiting;
     logic        irq_q;
     logic [7:0]  done_copy_q;
     logic        done_event;
@@ -168,11 +170,11 @@
     assign s_axi_bresp = {b_error_q, 1'b0};
 
     // CTRL
-    assign ctrl_next = (write_byte_0 & (aw_word_q == WORD_CTRL)) ? w_data_q[1:0] : ctrl_q;
+    assign ctrl_next = (write_byte_0 & (aw_word_q == WORD_CTRL)) ? w_data_q[2:0] : ctrl_q;
 
     always_ff @(posedge aclk) begin
         if (!reset_n) begin
-            ctrl_q <= 2'b0;
+            ctrl_q <= 3'b0;
         end else begin
             ctrl_q <= ctrl_next;
         end
@@ -234,13 +236,15 @@
     assign irq_clear = (write_byte_0 & (aw_word_q == WORD_IRQ_STATUS)) ? w_data_q[1:0] : 2'b0;
     assign irq_status_next = (irq_status_q & ~irq_clear) | irq_set;
 
+    assign result_waiting = clk_reset_n & (result_tiles != 6'd0);
+
     always_ff @(posedge aclk) begin
         if (!reset_n) begin
             irq_status_q <= 2'b0;
             irq_q <= 1'b0;
         end else begin
             irq_status_q <= irq_status_next;
-            irq_q <= |(irq_status_next & ctrl_next);
+            irq_q <= |({result_waiting, irq_status_next} & ctrl_next);
         end
     end
 
@@ -282,9 +286,9 @@
         read_mapped = 1'b1;
         case (ar_word_q)
             WORD_ID: read_value = ID_VALUE;
-            WORD_CTRL: read_value = {30'd0, ctrl_q};
+            WORD_CTRL: read_value = {29'd0, ctrl_q};
             WORD_STATUS: read_value = status;
-            WORD_IRQ_STATUS: read_value = {30'd0, irq_status_q};
+            WORD_IRQ_STATUS: read_value = {29'd0, result_waiting, irq_status_q};
             WORD_CMD_ADDR: read_value = {8'd0, cmd_addr_q};
             WORD_CMD_MODE: read_value = {22'd0, cmd_mode_q};
             WORD_CMD_GO: read_value = 32'd0;
diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -51,7 +51,9 @@
      - 312 tiles of 8 updates with res_ready high, rate checked over 300
        tiles and over the last 50
    * - +test=random_ops
-     - register map, strobes and unmapped addresses, random operands with
+     - register map, strobes and unmapped addresses, with the ID of release
+       1.1, the reset value and strobe of CTRL.RESULT_IE, and a write to
+       IRQ_STATUS.RESULT while no tile waits, random operands with
        special values in FP32 and FP16, random commands on every bank,
        rotation and conjugation, CLEAR and continued tiles, the DONE
        interrupt, the directed operands below, then the cases
@@ -69,7 +71,14 @@
        behind a long command so that they run back to back
    * - +test=backpressure
      - res_ready low until STATUS.RESULT_TILES is 32 and the queue is full,
-       a refused CMD_GO and the ERROR interrupt, then random res_ready
+       a refused CMD_GO and the ERROR interrupt, then random res_ready.
+       The RESULT interrupt follows with res_ready low: IRQ_STATUS.RESULT
+       against RESULT_TILES as tiles are counted up to 32, writes to
+       IRQ_STATUS, irq under each set of enables, aresetn alone (CTRL
+       cleared, the tile kept) and rst_n alone (RESULT reads 0) while a tile
+       waits, and the tiles taken beat by beat. irq must be 0 from the second
+       aclk edge after the edge at which rst_n takes effect or the last beat
+       is taken.
    * - +test=reset_midtraffic
      - each reset alone, asserted mid-cycle during load, result and AXI
        transfers, with what each reset keeps and clears, and CMD_GO refused
diff -ruN a/tb/opa_tb.sv b/tb/opa_tb.sv
--- a/tb/opa_tb.sv
+++ b/tb/opa_tb.sv
@@ -11,7 +11,7 @@
   localparam logic [11:0] REG_CMD_ADDR = 12'h010;
   localparam logic [11:0] REG_CMD_MODE = 12'h014;
   localparam logic [11:0] REG_CMD_GO = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h4F50_4101;
+  localparam logic [31:0] ID_VALUE = 32'h4F50_4102;
 
   localparam logic [1:0] RESP_OKAY = 2'b00;
   localparam logic [1:0] RESP_SLVERR = 2'b10;
@@ -473,6 +473,7 @@
 
   int ready_mode = 0;
   int ready_percent = 100;
+  int ready_beat_limit = 0;
 
   logic [1023:0] expected_tiles [$];
   int expected_ids [$];
@@ -594,6 +595,7 @@
     case (ready_mode)
       0: res_ready <= 1'b1;
       1: res_ready <= ($urandom_range(99) < ready_percent);
+      3: res_ready <= (beats_taken < ready_beat_limit);
       default: res_ready <= 1'b0;
     endcase
   end
@@ -1304,8 +1306,9 @@
       reg_expect(REG_CMD_ADDR, 32'hFFFF_FFFF, 32'h0, what);
       reg_expect(REG_CMD_MODE, 32'hFFFF_FFFF, 32'h0, what);
     end
+    // RESULT follows RESULT_TILES, which aresetn does not clear
     if (irq_fields)
-      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, what);
+      reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFB, 32'h0, what);
     check(irq === 1'b0, $sformatf("%s: irq is %b", what, irq));
   endtask
 
@@ -1349,9 +1352,9 @@
     shadow_valid = 1'b1;
 
     reg_write(REG_CTRL, 32'hFFFF_FFFF);
-    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL fields");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL fields");
     axi_write(REG_CTRL, 32'h0, 4'b1110, resp, aborted);
-    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL without strobe of byte 0");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h7, "CTRL without strobe of byte 0");
     reg_write(REG_CTRL, 32'h0);
     reg_read(REG_STATUS, data);
     check(data[13:0] === 14'h0, $sformatf("STATUS %h while the block is idle", data));
@@ -1359,6 +1362,45 @@
     reg_expect(REG_STATUS, 32'hFFFF_FFFF, data, "STATUS after a write");
   endtask
 
+  // irq is registered, so it is judged two aclk cycles after the change
+  // that moves it, and must then hold for a few cycles
+  task automatic expect_irq(input logic value, input string what);
+    int wrong;
+    repeat (2) @(posedge tb_aclk);
+    wrong = 0;
+    repeat (6) begin
+      if (irq !== value)
+        wrong++;
+      @(posedge tb_aclk);
+    end
+    check(wrong == 0, $sformatf("%s: irq is not %b in %0d of 6 aclk cycles", what, value, wrong));
+  endtask
+
+  // Release 1.1 fields with no tile waiting: CTRL.RESULT_IE with its strobe,
+  // and IRQ_STATUS.RESULT, which ignores writes
+  task automatic check_result_registers();
+    logic [1:0] resp;
+    bit aborted;
+
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL out of reset");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS out of reset");
+
+    axi_write(REG_CTRL, 32'h4, 4'b1110, resp, aborted);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL.RESULT_IE written without strobe of byte 0");
+    axi_write(REG_CTRL, 32'h4, 4'b0001, resp, aborted);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "CTRL.RESULT_IE alone");
+    axi_write(REG_CTRL, 32'hFFFF_FFFB, 4'b0001, resp, aborted);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h3, "CTRL with RESULT_IE cleared");
+    reg_write(REG_CTRL, 32'h4);
+    expect_irq(1'b0, "RESULT_IE set and no tile waiting");
+
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0,
+               "IRQ_STATUS after a write of 1 to RESULT with no tile waiting");
+    expect_irq(1'b0, "RESULT written with no tile waiting");
+    reg_write(REG_CTRL, 32'h0);
+  endtask
+
   // Interrupts: DONE after a completion, ERROR after a refused CMD_GO
 
   task automatic check_done_interrupt();
@@ -1787,6 +1829,7 @@
     ready_mode = 1;
     ready_percent = 70;
     load_gap_percent = 30;
+    check_result_registers();
     check_registers();
 
     load_entries(0, 256, 1);
@@ -2008,6 +2051,210 @@
     axi_random_timing = 1'b1;
     random_commands(40, 16);
     wait_idle(40000);
+    result_interrupt();
+  endtask
+
+  // Result interrupt
+
+  // Reads STATUS and IRQ_STATUS in turn until RESULT_TILES reaches the
+  // target. res_ready is low, so the count can only grow, and each
+  // IRQ_STATUS.RESULT must lie between the RESULT_TILES != 0 of the STATUS
+  // reads on either side of it. With RESULT_IE alone, irq must still be 0
+  // when a STATUS read that finds no tile is posted.
+  task automatic wait_result_tiles(input int target, input bit result_ie, input string what);
+    logic [31:0] status;
+    logic [31:0] irq_status;
+    logic irq_before;
+    bit waiting_before;
+    int guard;
+
+    irq_before = irq;
+    reg_read(REG_STATUS, status);
+    guard = 0;
+    forever begin
+      if (result_ie && status[13:8] == 6'd0)
+        check(irq_before === 1'b0, $sformatf("%s: irq was 1 before RESULT_TILES counted a tile", what));
+      if (status[13:8] >= 6'(target) || guard > 400)
+        break;
+      waiting_before = status[13:8] != 6'd0;
+      reg_read(REG_IRQ_STATUS, irq_status);
+      irq_before = irq;
+      reg_read(REG_STATUS, status);
+      check(waiting_before <= irq_status[2] && irq_status[2] <= (status[13:8] != 6'd0),
+            $sformatf("%s: IRQ_STATUS.RESULT %b read between RESULT_TILES reads of %b and %0d",
+                      what, irq_status[2], waiting_before, status[13:8]));
+      guard++;
+    end
+    check(status[13:8] == 6'(target),
+          $sformatf("%s: STATUS.RESULT_TILES %0d, expected %0d", what, status[13:8], target));
+    if (result_ie)
+      expect_irq(1'b1, {what, " once the tiles are counted"});
+  endtask
+
+  // Lets exactly count beats through the result port and checks irq in
+  // every cycle until the last of them is taken
+  task automatic take_beats(input int count, input logic irq_value, input string what);
+    int wrong;
+    int cycles;
+
+    ready_beat_limit = beats_taken + count;
+    ready_mode = 3;
+    wrong = 0;
+    cycles = 0;
+    while (beats_taken < ready_beat_limit && cycles < 2000) begin
+      @(posedge tb_clk);
+      if (beats_taken < ready_beat_limit && irq !== irq_value)
+        wrong++;
+      cycles++;
+    end
+    ready_mode = 2;
+    check(beats_taken == ready_beat_limit, $sformatf("%s: %0d beats of %0d taken", what,
+                                                     count - (ready_beat_limit - beats_taken), count));
+    check(wrong == 0, $sformatf("%s: irq is not %b in %0d cycles before the last beat", what,
+                                irq_value, wrong));
+  endtask
+
+  // irq after the clk edge event_edge that ends IRQ_STATUS.RESULT, where the
+  // last beat is taken or rst_n takes effect. STATUS trails the clk domain by
+  // at most one aclk cycle and irq follows an aclk cycle later, so irq must
+  // be 0 from the second aclk edge after event_edge on. The task must start
+  // at event_edge or at the clk edge after it.
+  task automatic check_irq_fall(input longint event_edge, input string what);
+    int aclk_after;
+    int late;
+
+    aclk_after = (clk_edges > event_edge && aclk_rising) ? 1 : 0;
+    late = 0;
+    while (clk_edges < event_edge + 40) begin
+      @(posedge tb_clk);
+      if (aclk_after >= 2 && irq !== 1'b0)
+        late++;
+      if (aclk_rising)
+        aclk_after++;
+    end
+    check(late == 0, $sformatf("%s: irq is still 1 in %0d cycles", what, late));
+  endtask
+
+  // irq watched in every aclk cycle while tiles are counted
+  bit irq_watch = 1'b0;
+  int irq_watch_wrong = 0;
+
+  initial forever begin
+    @(posedge tb_aclk);
+    if (irq_watch && irq !== 1'b1)
+      irq_watch_wrong++;
+  end
+
+  task automatic check_result_tiles(input int tiles, input string what);
+    logic [31:0] status;
+    reg_read(REG_STATUS, status);
+    check(status[13:8] == 6'(tiles),
+          $sformatf("%s: STATUS.RESULT_TILES %0d, expected %0d", what, status[13:8], tiles));
+  endtask
+
+  // IRQ_STATUS.RESULT and irq while tiles wait with res_ready low, across
+  // each reset alone, with each set of enables, and as the tiles are taken
+  task automatic result_interrupt();
+    logic [1:0] resp;
+    bit aborted;
+
+    ready_mode = 2;
+    reg_write(REG_IRQ_STATUS, 32'h3);
+    reg_write(REG_CTRL, 32'h4);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS with no tile waiting");
+    expect_irq(1'b0, "RESULT_IE with no tile waiting");
+
+    // One tile waits
+    command($urandom_range(255), $urandom_range(255), 8, mode_word(0, 1, 0, 0, 0, 0, 1, 1));
+    wait_result_tiles(1, 1'b1, "one tile");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS with one tile waiting");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h5, "IRQ_STATUS after a write of 1 to RESULT");
+    expect_irq(1'b1, "RESULT written while a tile waits");
+
+    // aresetn alone clears CTRL and DONE, and the tile still waits
+    pulse_resets(1'b0, 1'b1, 2 * ARESETN_MIN_CYCLES);
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL after aresetn alone");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after aresetn alone with a tile waiting");
+    expect_irq(1'b0, "after aresetn alone with a tile waiting");
+    check_result_tiles(1, "after aresetn alone");
+    reg_write(REG_CTRL, 32'h4);
+    expect_irq(1'b1, "RESULT_IE set again after aresetn");
+
+    // rst_n alone: RESULT reads 0 while the clk domain is in reset, and the
+    // reset empties the drain buffers
+    @(posedge tb_clk);
+    mid_cycle_delay();
+    rst_n = 1'b0;
+    while (clk_sync_1 !== 1'b0)
+      @(posedge tb_clk);
+    check_irq_fall(clk_edges, "rst_n taken effect with a tile waiting");
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h20, "STATUS in rst_n with a tile waiting before");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS in rst_n with a tile waiting before");
+    expect_irq(1'b0, "RESULT_IE in rst_n");
+    axi_write(REG_CMD_GO, 32'h1, 4'h1, resp, aborted);
+    check(resp === RESP_SLVERR, $sformatf("CMD_GO in rst_n answered %b", resp));
+    commands_refused++;
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after CMD_GO in rst_n");
+    mid_cycle_delay();
+    rst_n = 1'b1;
+    after_resets(1'b1, 1'b0);
+    repeat (10) @(posedge tb_clk);
+    reg_expect(REG_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS after rst_n alone");
+    reg_expect(REG_CTRL, 32'hFFFF_FFFF, 32'h4, "CTRL.RESULT_IE kept by rst_n");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h2, "IRQ_STATUS after rst_n emptied the drain buffers");
+    expect_irq(1'b0, "RESULT_IE after rst_n emptied the drain buffers");
+
+    // The drain buffers fill up, with DONE and ERROR pending as well. Each
+    // bit of RESULT_TILES is alone in some count on the way.
+    command($urandom_range(255), $urandom_range(255), 8, mode_word(1, 2, 1, 0, 0, 0, 1, 1));
+    wait_result_tiles(1, 1'b1, "first tile after rst_n");
+    irq_watch_wrong = 0;
+    irq_watch = 1'b1;
+    for (int n = 1; n < DRAIN_TILES; n++)
+      command($urandom_range(255), $urandom_range(255), 8, mode_word(2, 3, 0, 1, 0, 0, 1, 1));
+    wait_result_tiles(DRAIN_TILES, 1'b1, "full drain buffers");
+    irq_watch = 1'b0;
+    check(irq_watch_wrong == 0,
+          $sformatf("irq fell in %0d aclk cycles while the drain buffers filled", irq_watch_wrong));
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h7, "IRQ_STATUS with 32 tiles, DONE and ERROR");
+    reg_write(REG_IRQ_STATUS, 32'h4);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h7, "IRQ_STATUS after a write of 1 to RESULT alone");
+
+    // Enables while the tiles wait
+    reg_write(REG_CTRL, 32'h3);
+    expect_irq(1'b1, "DONE_IE and ERROR_IE with DONE and ERROR pending");
+    reg_write(REG_IRQ_STATUS, 32'h7);
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS after a write of 7 with tiles waiting");
+    expect_irq(1'b0, "DONE_IE and ERROR_IE with only RESULT pending");
+    reg_write(REG_CTRL, 32'h7);
+    expect_irq(1'b1, "every enable with only RESULT pending");
+    reg_write(REG_CTRL, 32'h0);
+    expect_irq(1'b0, "RESULT_IE cleared while tiles wait");
+    reg_write(REG_CTRL, 32'h4);
+    expect_irq(1'b1, "RESULT_IE set again while tiles wait");
+    reg_write(REG_CTRL, 32'h3);
+    expect_irq(1'b0, "RESULT_IE cleared with DONE_IE and ERROR_IE set");
+    reg_write(REG_CTRL, 32'h4);
+    expect_irq(1'b1, "RESULT_IE alone while tiles wait");
+
+    // RESULT holds until the last beat of the last tile is taken
+    take_beats(8 * (DRAIN_TILES - 1), 1'b1, "every tile but the last");
+    expect_irq(1'b1, "one tile still waiting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS with one tile left");
+    check_result_tiles(1, "one tile left");
+    take_beats(7, 1'b1, "seven beats of the last tile");
+    expect_irq(1'b1, "last beat still waiting");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h4, "IRQ_STATUS with the last beat waiting");
+    check_result_tiles(1, "last beat waiting");
+    take_beats(1, 1'b1, "last beat");
+    check_irq_fall(tile_end_cycle[tile_end_cycle.size() - 1], "last beat taken");
+    reg_expect(REG_IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after the last beat");
+    check_result_tiles(0, "after the last beat");
+
+    reg_write(REG_CTRL, 32'h0);
+    ready_mode = 0;
+    wait_idle(4000);
   endtask
 
   // Mid-traffic resets
diff -ruN a/tb/reset_xcheck_tb.sv b/tb/reset_xcheck_tb.sv
--- a/tb/reset_xcheck_tb.sv
+++ b/tb/reset_xcheck_tb.sv
@@ -231,7 +231,7 @@
         axi_read(12'h008, data);
         if (data !== 32'd0 && data !== 32'h20) fail($sformatf("STATUS after reset reads %h", data));
         axi_read(12'h000, data);
-        if (data !== 32'h4F50_4101) fail($sformatf("ID reads %h", data));
+        if (data !== 32'h4F50_4102) fail($sformatf("ID reads %h", data));
 
         // a two-update command with clear and drain
         load_ones(8'd0);

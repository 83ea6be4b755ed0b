diff -ruN a/rtl/opa_drain.sv b/rtl/opa_drain.sv
--- a/rtl/opa_drain.sv
+++ b/rtl/opa_drain.sv
@@ -33,7 +33,6 @@
 
     logic         row_0_clk;
     logic [63:0]  row_0_q;
-    logic         row_0_valid_q;
 
     logic         write;
     logic         read;
@@ -83,14 +82,6 @@
         row_0_q <= row_0_data;
     end
 
-    always_ff @(posedge clk) begin
-        if (!reset_n) begin
-            row_0_valid_q <= 1'b0;
-        end else begin
-            row_0_valid_q <= row_0_valid;
-        end
-    end
-
 
     // port arbitration
     assign occupancy = 3'(out_valid_q) + 3'(entry_count_q) + 3'(ce_q & !we_q) + 3'(returned_q);
diff -ruN a/rtl/opa_fp32_add.sv b/rtl/opa_fp32_add.sv
--- a/rtl/opa_fp32_add.sv
+++ b/rtl/opa_fp32_add.sv
@@ -4,6 +4,8 @@
 // and anticipates the leading zeros before the register, normalizes after it,
 // and never has to round. The far path aligns before the register and adds
 // after it, with the rounding folded into a compound adder.
+// The near path's registers load only when the operation may take the near
+// path, so its normalizer is still for the far path's operations.
 module opa_fp32_add (
     input  logic        clk,
     input  logic        enable,
@@ -150,6 +152,8 @@
 
     // stage register, clock gated
     logic stage_clk;
+    logic near_needed;
+    logic near_clk;
 
     opa_clock_gate u_stage_gate (
         .clk         (clk),
@@ -170,6 +174,19 @@
         effective_subtract_q <= effective_subtract;
         exp_equal_q <= exp_equal;
         exp_adjacent_q <= a_next | b_next;
+    end
+
+    // near path registers, loaded only for an operation that may use them
+    assign near_needed = enable & effective_subtract & (exp_equal | a_next | b_next);
+
+    opa_clock_gate u_near_gate (
+        .clk         (clk),
+        .enable      (near_needed),
+        .test_enable (test_enable),
+        .gated_clk   (near_clk)
+    );
+
+    always_ff @(posedge near_clk) begin
         near_mag_q <= near_mag;
         near_count_q <= near_count;
         near_sign_q <= near_sign;
@@ -270,4 +287,36 @@
         end
     end
 
+`ifndef SYNTHESIS
+    // The near registers may hold an older operation's values, but only
+    // while the stage registers say that the near path is not taken. The
+    // copies below load as the stage registers do, and must agree with the
+    // near registers whenever near_selected can read them.
+    logic        stage_loaded;
+    logic [24:0] near_mag_copy;
+    logic [4:0]  near_count_copy;
+    logic        near_sign_copy;
+    logic        near_cancel_copy;
+
+    // An initial block, not a declaration, so that a random start state
+    // cannot set the flag.
+    initial stage_loaded = 1'b0;
+
+    always @(posedge stage_clk) begin
+        stage_loaded <= 1'b1;
+        near_mag_copy <= near_mag;
+        near_count_copy <= near_count;
+        near_sign_copy <= near_sign;
+        near_cancel_copy <= near_cancel;
+    end
+
+    always @(posedge clk) begin
+        if (!test_enable && stage_loaded && effective_subtract_q && (exp_equal_q || exp_adjacent_q)
+                && {near_mag_q, near_count_q, near_sign_q, near_cancel_q}
+                   !== {near_mag_copy, near_count_copy, near_sign_copy, near_cancel_copy}) begin
+            $fatal(1, "%m: near path registers read while they hold an older operation");
+        end
+    end
+`endif
+
 endmodule
diff -ruN a/rtl/opa_load.sv b/rtl/opa_load.sv
--- a/rtl/opa_load.sv
+++ b/rtl/opa_load.sv
@@ -27,6 +27,7 @@
     logic                 ready_q;
     logic                 accept;
     logic                 port_valid_q;
+    logic                 port_clk;
     logic [BEAT_BITS-1:0] port_beat_q;
 
     logic [1:0]           entry_clk;
@@ -43,10 +44,18 @@
     logic                 bypass;
     logic [BEAT_BITS-1:0] head;
 
-    // port register
+    // Port register. It loads only an accepted beat, and is read only
+    // while port_valid_q marks it as holding one.
     assign accept = ld_valid & ld_ready;
 
-    always_ff @(posedge clk) begin
+    opa_clock_gate u_port_gate (
+        .clk         (clk),
+        .enable      (accept),
+        .test_enable (scan_en),
+        .gated_clk   (port_clk)
+    );
+
+    always_ff @(posedge port_clk) begin
         port_beat_q <= {ld_wr_y, ld_wr_x, ld_addr, ld_data};
     end
 
@@ -124,4 +133,37 @@
     assign beat_addr = head[519:512];
     assign beat_data = head[511:0];
 
+`ifndef SYNTHESIS
+    // Copy of the port register as release 1.1 loads it, on every edge. The
+    // two must agree whenever the head or a buffer entry can take the beat.
+    // The check starts after four edges of reset in a row, so that a random
+    // start state before the first reset cannot trip it.
+    logic [2:0]           reset_edges;
+    logic                 reset_seen;
+    logic [BEAT_BITS-1:0] port_beat_copy;
+
+    initial begin
+        reset_edges = 3'd0;
+        reset_seen = 1'b0;
+    end
+
+    always @(posedge clk) begin
+        if (reset_n) begin
+            reset_edges <= 3'd0;
+        end else if (reset_edges != 3'd4) begin
+            reset_edges <= reset_edges + 3'd1;
+        end
+        if (reset_edges == 3'd4) begin
+            reset_seen <= 1'b1;
+        end
+        port_beat_copy <= {ld_wr_y, ld_wr_x, ld_addr, ld_data};
+    end
+
+    always @(posedge clk) begin
+        if (!scan_en && reset_seen && port_valid_q && port_beat_q !== port_beat_copy) begin
+            $fatal(1, "%m: port register read while it holds an older beat");
+        end
+    end
+`endif
+
 endmodule
diff -ruN a/rtl/opa_tile.sv b/rtl/opa_tile.sv
--- a/rtl/opa_tile.sv
+++ b/rtl/opa_tile.sv
@@ -35,6 +35,7 @@
     logic [95:0]  x_data_q;
     logic [6:0]   x_fields_q;
     logic         x_valid_q;
+    logic         y_load;
     logic         y_clk;
     logic [95:0]  y_data_q;
     logic         y_valid_q;
@@ -68,6 +69,8 @@
     logic [31:0]  p_im;
     logic [31:0]  drain_re;
     logic [31:0]  drain_im;
+    logic         dr_load;
+    logic         dr_clk;
     logic [63:0]  dr_data_q;
     logic         dr_valid_q;
 
@@ -100,10 +103,14 @@
     assign x_out_data = x_data_q;
     assign x_out_ctrl = {x_fields_q, x_valid_q};
 
-    // y input register, forwarded south
+    // y input register, forwarded south. The feeders hold y for both
+    // cycles of an update slot, so the register loads only in the cycle of
+    // element 0, and in any cycle without a valid x word.
+    assign y_load = y_in_valid & ~(x_in_ctrl[0] & x_in_ctrl[1]);
+
     opa_clock_gate u_y_gate (
         .clk         (clk),
-        .enable      (y_in_valid),
+        .enable      (y_load),
         .test_enable (scan_en),
         .gated_clk   (y_clk)
     );
@@ -221,8 +228,19 @@
     );
 
     // Drain chain. A draining tile loads its own element, and otherwise the
-    // register shifts in what the tile to the east sends.
-    always_ff @(posedge clk) begin
+    // register shifts in what the tile to the east sends. It loads only a
+    // valid word, so dr_out_data holds its last word while dr_out_valid is
+    // low.
+    assign dr_load = drain_active | dr_in_valid;
+
+    opa_clock_gate u_dr_gate (
+        .clk         (clk),
+        .enable      (dr_load),
+        .test_enable (scan_en),
+        .gated_clk   (dr_clk)
+    );
+
+    always_ff @(posedge dr_clk) begin
         if (drain_active) begin
             dr_data_q <= {drain_im, drain_re};
         end else begin
@@ -243,4 +261,52 @@
 
     assign scan_out = 4'b0;
 
+`ifndef SYNTHESIS
+    // Copies of the y and drain registers as release 1.1 loads them. Once
+    // the tile has been reset, the y register must agree with its copy from
+    // its first load, and the drain register whenever dr_out_valid says that
+    // it holds a word. The checks start after four edges of reset in a row,
+    // so that a random start state before the first reset cannot trip them.
+    logic [2:0]  reset_edges;
+    logic        reset_seen;
+    logic        y_loaded;
+    logic [95:0] y_data_copy;
+    logic [63:0] dr_data_copy;
+
+    initial begin
+        reset_edges = 3'd0;
+        reset_seen = 1'b0;
+        y_loaded = 1'b0;
+    end
+
+    always @(posedge clk) begin
+        if (rst_n_q) begin
+            reset_edges <= 3'd0;
+        end else if (reset_edges != 3'd4) begin
+            reset_edges <= reset_edges + 3'd1;
+        end
+        if (reset_edges == 3'd4) begin
+            reset_seen <= 1'b1;
+        end
+        if (!rst_n_q) begin
+            y_loaded <= 1'b0;
+        end else if (y_load && reset_seen) begin
+            y_loaded <= 1'b1;
+        end
+        if (y_in_valid) begin
+            y_data_copy <= y_in_data;
+        end
+        dr_data_copy <= drain_active ? {drain_im, drain_re} : dr_in_data;
+    end
+
+    always @(posedge clk) begin
+        if (!scan_en && y_loaded && y_data_q !== y_data_copy) begin
+            $fatal(1, "%m: y register differs from release 1.1's");
+        end
+        if (!scan_en && reset_seen && dr_valid_q && dr_data_q !== dr_data_copy) begin
+            $fatal(1, "%m: drain register read while it holds an older word");
+        end
+    end
+`endif
+
 endmodule

--- a/rtl/opa_tile_control.sv
+++ b/rtl/opa_tile_control.sv
@@ -73,7 +73,7 @@
             p_valid_q <= post_valid_q;
             write_enable_q <= p_entry_select_q & {8{p_valid_q}};
             acc_drain_q <= p_drain_q & p_valid_q;
-            drain_active_q <= acc_drain_q;
+            drain_active_q <= !acc_drain_q;
         end
     end
 

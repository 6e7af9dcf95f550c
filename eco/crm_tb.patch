--- a/tb/crm_tb.sv
+++ b/tb/crm_tb.sv
@@ -748,6 +748,7 @@
     disable_all();
 
     ramp_choice_limits();
+    test_history();
   endtask
 
   // Every lane gets the same bins. A(s) makes set s cheapest, and B(s, q) puts set s at or just past
@@ -1292,6 +1293,8 @@
     disable_all();
   endtask
 
+`include "crm_tb_history.svh"
+
   // ---------------------------------------------------------------------------
   // Main
 
@@ -1318,6 +1321,7 @@
       "ring_reset": test_ring_reset();
       "both_resets": test_both_resets();
       "random": test_random();
+      "history": test_history();
       default: bench.fail($sformatf("unknown test %s", test_name));
     endcase
 

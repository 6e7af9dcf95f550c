Deliberate fault for the proof of the ECO revision, which must fail on it.
--- a/rtl/crm_set_choice.sv
+++ b/rtl/crm_set_choice.sv
@@ -235,7 +235,7 @@
 
     // Add the 1 in bit 0, where 2P is 0
     // The row's carry out of bit 0 is then m[0] | ~c_q[0], and no carry leaves bit 0 of the chain.
-    NAND2x1_ASAP7_75t_L u_row_start (
+    NOR2x1_ASAP7_75t_L u_row_start (
       .A (!minimum_s6[0]),
       .B (selected_s6[0]),
       .Y (carry_s6[1])

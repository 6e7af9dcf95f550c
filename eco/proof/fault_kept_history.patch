Deliberate fault for the proof of the ECO revision, which must fail on it.
--- a/rtl/crm_set_choice.sv
+++ b/rtl/crm_set_choice.sv
@@ -395,7 +395,7 @@
   );
 
   NOR2x1_ASAP7_75t_L u_clear (
-    .A (reset),
+    .A (1'b0),
     .B (not_next_h),
     .Y (next_h)
   );

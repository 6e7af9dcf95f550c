Deliberate fault for the proof of the ECO revision, which must fail on it.
--- a/rtl/crm_set_choice.sv
+++ b/rtl/crm_set_choice.sv
@@ -132,9 +132,9 @@
     // Hold lowest_s7 through bubbles
     for (genvar set_bit = 0; set_bit < 3; set_bit++) begin : g_hold
       AOI22x1_ASAP7_75t_L u_mux (
-        .A1 (valid_s6),
+        .A1 (1'b1),
         .A2 (~lowest_s6[set_bit]),
-        .B1 (!valid_s6),
+        .B1 (1'b0),
         .B2 (~lowest_s7[set_bit]),
         .Y  (lowest_next_s6[set_bit])
       );

Deliberate fault for the proof of the ECO revision, which must fail on it.
--- a/rtl/crm_set_choice.sv
+++ b/rtl/crm_set_choice.sv
@@ -129,18 +129,18 @@
     // Form the set's bits and the two more that the select needs
     for (genvar set_bit = 0; set_bit < 3; set_bit++) begin : g_moved
       AO22x2_ASAP7_75t_L u_mux (
-        .A1 (valid_s7),
+        .A1 (1'b0),
         .A2 (lowest_s7[set_bit]),
-        .B1 (!valid_s7),
+        .B1 (1'b1),
         .B2 (state[set_bit]),
         .Y  (moved_set_s6[set_bit])
       );
     end
 
     OAI22x1_ASAP7_75t_L u_even (
-      .A1 (!valid_s7),
+      .A1 (1'b1),
       .A2 (lowest_s7[0]),
-      .B1 (valid_s7),
+      .B1 (1'b0),
       .B2 (state[0]),
       .Y  (moved_even_s6)
     );
@@ -158,9 +158,9 @@
     );
 
     AO22x2_ASAP7_75t_L u_below_two (
-      .A1 (valid_s7),
+      .A1 (1'b0),
       .A2 (lowest_below_two_s7),
-      .B1 (!valid_s7),
+      .B1 (1'b1),
       .B2 (state_below_two),
       .Y  (moved_below_two_s6)
     );

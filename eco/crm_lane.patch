--- a/rtl/crm_lane.sv
+++ b/rtl/crm_lane.sv
@@ -187,6 +187,7 @@
     .cost_s5  (cost_s5),
     .mask_s5  (mask_s5),
     .penalty  (penalty),
+    .valid_s6 (valid_stage[6]),
     .valid_s7 (valid_stage[7]),
     .first_s7 (first_stage[7]),
     .state    (chosen_set_s8)

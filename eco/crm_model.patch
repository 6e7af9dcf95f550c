--- a/model/crm_model.sv
+++ b/model/crm_model.sv
@@ -442,14 +442,18 @@
     endfunction
 
     // Pattern of the last taken pixel for a lane in the given state; the state moves to the chosen set.
+    // The caller's state holds the set in bits 2:0 and h in bit 3, so whatever clears the state
+    // clears h too. h is set when the last pixel changed the set, and doubles the penalty.
     function logic [23:0] lane_result(int lane, inout int state);
       int chosen;
       int set_cost[NUM_SETS];
+      int current = state % 8;
+      bit moved = state >= 8;
       logic [7:0] code;
       logic [63:0] pattern_word;
       for (int j = 0; j < NUM_SETS; j++) set_cost[j] = cost[lane][j];
-      chosen = choose_set(set_cost, permitted[lane], state, int'(penalty[lane]));
-      state = chosen;
+      chosen = choose_set(set_cost, permitted[lane], current, (moved ? 2 : 1) * int'(penalty[lane]));
+      state = chosen + ((chosen != current) ? 8 : 0);
       if (256 * residual[lane][chosen] > int'(threshold[lane]) * step[lane][chosen]) code = code_high[lane][chosen];
       else code = code_low[lane][chosen];
       pattern_word = pattern_table[lane][code[7:1]];

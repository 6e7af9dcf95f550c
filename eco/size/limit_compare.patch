Size variant: the select as plain RTL, and the compare with limit_s6 + P as written.
--- a/rtl/crm_set_choice.sv
+++ b/rtl/crm_set_choice.sv
@@ -106,6 +106,8 @@
   logic [2:0] lowest_next_s6;
   logic [2:0] first_choice_s7;
 
+  assign lowest_next_s6 = valid_s6 ? lowest_s6 : lowest_s7;
+
   always_ff @(posedge clk) begin
     stay_s7 <= 8'(stay_s6);
     lowest_s7 <= lowest_next_s6;
@@ -116,225 +118,27 @@
   // The previous valid pixel is in S7 now or has already left it. When h is set, that pixel
   // moved the state to its lowest-cost set, which lowest_s7 still holds, so only this set
   // needs the doubled penalty.
-  logic [2:0] moved_set_s6;
-  logic       stay2_s6;
-
-  // Place the select and compare as kit cells at six sets
-  // ABC maps this logic to about three times as many cells, and the ECO may change at most 300
-  // instances. Inputs written inverted (~cost_s6, ~lowest_s7) are taken from the flops' QN
-  // outputs, which cost no cell. Other set counts keep the select and compare as plain RTL.
-  if (NUM_SETS == 6) begin : g_cells
-    logic        moved_even_s6;
-    logic        moved_below_two_s6;
-    logic [12:0] not_candidate_s6 [6];
-    logic [12:0] selected_s6;
-
-    // Hold lowest_s7 through bubbles
-    for (genvar set_bit = 0; set_bit < 3; set_bit++) begin : g_hold
-      AOI22x1_ASAP7_75t_L u_mux (
-        .A1 (valid_s6),
-        .A2 (~lowest_s6[set_bit]),
-        .B1 (!valid_s6),
-        .B2 (~lowest_s7[set_bit]),
-        .Y  (lowest_next_s6[set_bit])
-      );
-    end
-
-    // Drive the select lines from lowest_s7
-    // Each line drives 13 or 26 select inputs, so each gets a strong gate of its own rather
-    // than a share of the register's own inverters.
-    INVx3_ASAP7_75t_L u_set_zero (
-      .A (~lowest_s7[0]),
-      .Y (moved_set_s6[0])
-    );
-
-    INVx2_ASAP7_75t_L u_even (
-      .A (moved_set_s6[0]),
-      .Y (moved_even_s6)
-    );
-
-    INVx4_ASAP7_75t_L u_set_one (
-      .A (~lowest_s7[1]),
-      .Y (moved_set_s6[1])
-    );
-
-    INVx4_ASAP7_75t_L u_set_two (
-      .A (~lowest_s7[2]),
-      .Y (moved_set_s6[2])
-    );
-
-    AND2x4_ASAP7_75t_L u_below_two (
-      .A (~lowest_s7[1]),
-      .B (~lowest_s7[2]),
-      .Y (moved_below_two_s6)
-    );
-
-    // Select the cost and mask bit of that set
-    // Sets 6 and 7 never occur, so bit 1 alone marks sets 2 and 3, and bit 2 sets 4 and 5. The
-    // AO222 cells pass the inverted bits, and the AOI22 that merges them gives c_q and p_q.
-    for (genvar set = 0; set < 6; set++) begin : g_candidate
-      assign not_candidate_s6[set] = ~{mask_s6[set], cost_s6[12*set +: 12]};
-    end
-
-    for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : g_select
-      logic not_even_s6;
-      logic not_odd_s6;
-
-      // Leave out the mask bit of set 0, which the score unit always sets
-      // Its inverted value is a constant 0, which would cost a tie cell.
-      if (bit_index == 12) begin : g_mask
-        AO22x2_ASAP7_75t_L u_even (
-          .A1 (moved_set_s6[1]),
-          .A2 (not_candidate_s6[2][bit_index]),
-          .B1 (moved_set_s6[2]),
-          .B2 (not_candidate_s6[4][bit_index]),
-          .Y  (not_even_s6)
-        );
-      end else begin : g_cost
-        AO222x2_ASAP7_75t_L u_even (
-          .A1 (moved_below_two_s6),
-          .A2 (not_candidate_s6[0][bit_index]),
-          .B1 (moved_set_s6[1]),
-          .B2 (not_candidate_s6[2][bit_index]),
-          .C1 (moved_set_s6[2]),
-          .C2 (not_candidate_s6[4][bit_index]),
-          .Y  (not_even_s6)
-        );
+  logic [2:0]  moved_set_s6;
+  logic [11:0] moved_cost_s6;
+  logic        moved_permitted_s6;
+
+  assign moved_set_s6 = lowest_s7;
+
+  always_comb begin
+    moved_cost_s6 = 12'd0;
+    moved_permitted_s6 = 1'b0;
+    for (int set = 0; set < NUM_SETS; set++) begin
+      if (moved_set_s6 == 3'(set)) begin
+        moved_cost_s6 = moved_cost_s6 | cost_s6[12*set +: 12];
+        moved_permitted_s6 = moved_permitted_s6 | mask_s6[set];
       end
-
-      AO222x2_ASAP7_75t_L u_odd (
-        .A1 (moved_below_two_s6),
-        .A2 (not_candidate_s6[1][bit_index]),
-        .B1 (moved_set_s6[1]),
-        .B2 (not_candidate_s6[3][bit_index]),
-        .C1 (moved_set_s6[2]),
-        .C2 (not_candidate_s6[5][bit_index]),
-        .Y  (not_odd_s6)
-      );
-
-      AOI22x1_ASAP7_75t_L u_merge (
-        .A1 (moved_even_s6),
-        .A2 (not_even_s6),
-        .B1 (moved_set_s6[0]),
-        .B2 (not_odd_s6),
-        .Y  (selected_s6[bit_index])
-      );
-    end
-
-    // Compare its cost with the minimum plus twice the penalty
-    // A carry-save row adds m, 2P and ~c_q, and the carry out of the sum plus 1 is set when the
-    // cost is within the limit. The terms come straight from their registers because limit_s6
-    // arrives too late in S6 for a second compare behind it. FAx1 drives both outputs inverted,
-    // so it takes ~m, ~2P and c_q and gives the true sum and carry of m, 2P and ~c_q.
-    logic [11:1] sum_s6;
-    logic [12:1] carry_s6;
-    logic [7:2]  chain_s6;
-    logic [12:8] chain_zero_s6;
-    logic [12:8] chain_one_s6;
-    logic        chain_end_s6;
-
-    // Add the 1 in bit 0, where 2P is 0
-    // The row's carry out of bit 0 is then m[0] | ~c_q[0], and no carry leaves bit 0 of the chain.
-    NAND2x1_ASAP7_75t_L u_row_start (
-      .A (!minimum_s6[0]),
-      .B (selected_s6[0]),
-      .Y (carry_s6[1])
-    );
-
-    for (genvar bit_index = 1; bit_index < 12; bit_index++) begin : g_row
-      FAx1_ASAP7_75t_L u_full_adder (
-        .A   (!minimum_s6[bit_index]),
-        .B   (!penalty[bit_index-1]),
-        .CI  (selected_s6[bit_index]),
-        .CON (carry_s6[bit_index+1]),
-        .SN  (sum_s6[bit_index])
-      );
-    end
-
-    // Ripple the carry through bits 1 to 6
-    AND2x2_ASAP7_75t_L u_chain_start (
-      .A (sum_s6[1]),
-      .B (carry_s6[1]),
-      .Y (chain_s6[2])
-    );
-
-    for (genvar bit_index = 2; bit_index < 7; bit_index++) begin : g_chain
-      MAJx2_ASAP7_75t_L u_majority (
-        .A (sum_s6[bit_index]),
-        .B (carry_s6[bit_index]),
-        .C (chain_s6[bit_index]),
-        .Y (chain_s6[bit_index+1])
-      );
-    end
-
-    // Ripple bits 7 to 11 for either carry into bit 7
-    // One chain of 11 majority gates takes about 360 ps at SS, too much of S6 behind the select.
-    // The upper five bits run for both carries at once, and the lower chain picks one.
-    AND2x2_ASAP7_75t_L u_zero_start (
-      .A (sum_s6[7]),
-      .B (carry_s6[7]),
-      .Y (chain_zero_s6[8])
-    );
-
-    OR2x2_ASAP7_75t_L u_one_start (
-      .A (sum_s6[7]),
-      .B (carry_s6[7]),
-      .Y (chain_one_s6[8])
-    );
-
-    for (genvar bit_index = 8; bit_index < 12; bit_index++) begin : g_upper
-      MAJx2_ASAP7_75t_L u_majority_zero (
-        .A (sum_s6[bit_index]),
-        .B (carry_s6[bit_index]),
-        .C (chain_zero_s6[bit_index]),
-        .Y (chain_zero_s6[bit_index+1])
-      );
-
-      MAJx2_ASAP7_75t_L u_majority_one (
-        .A (sum_s6[bit_index]),
-        .B (carry_s6[bit_index]),
-        .C (chain_one_s6[bit_index]),
-        .Y (chain_one_s6[bit_index+1])
-      );
     end
+  end
 
-    // Pick the upper chain, then take the carry out and the mask bit
-    // The chain for a carry of 0 never gives a higher carry out, so an AO21 picks between them.
-    AO21x1_ASAP7_75t_L u_chain_select (
-      .A1 (chain_s6[7]),
-      .A2 (chain_one_s6[12]),
-      .B  (chain_zero_s6[12]),
-      .Y  (chain_end_s6)
-    );
-
-    OA21x2_ASAP7_75t_L u_stay (
-      .A1 (carry_s6[12]),
-      .A2 (chain_end_s6),
-      .B  (selected_s6[12]),
-      .Y  (stay2_s6)
-    );
-  end else begin : g_plain
-    logic [11:0] moved_cost_s6;
-    logic        moved_permitted_s6;
-    logic [12:0] limit;
-
-    assign lowest_next_s6 = valid_s6 ? lowest_s6 : lowest_s7;
-    assign moved_set_s6 = lowest_s7;
-
-    always_comb begin
-      moved_cost_s6 = 12'd0;
-      moved_permitted_s6 = 1'b0;
-      for (int set = 0; set < NUM_SETS; set++) begin
-        if (moved_set_s6 == 3'(set)) begin
-          moved_cost_s6 = moved_cost_s6 | cost_s6[12*set +: 12];
-          moved_permitted_s6 = moved_permitted_s6 | mask_s6[set];
-        end
-      end
-    end
+  // Compare its cost with the limit plus the penalty
+  logic stay2_s6;
 
-    assign limit = {1'b0, minimum_s6} + {1'b0, penalty, 1'b0};
-    assign stay2_s6 = moved_permitted_s6 & ({1'b0, moved_cost_s6} <= limit);
-  end
+  assign stay2_s6 = moved_permitted_s6 & ({1'b0, moved_cost_s6} <= limit_s6 + {2'b0, penalty});
 
   // S7 stay under the doubled penalty
   logic stay2_s7;
@@ -358,50 +162,11 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       state <= 3'd0;
+      h <= 1'b0;
     end else if (valid_s7) begin
       state <= next_state;
+      h <= first_s7 ? (first_choice_s7 != 3'd0) : !keep;
     end
   end
 
-  // Record whether a valid pixel moved the state
-  // A first pixel stays when its choice is set 0. These cells replace about nine that ABC maps
-  // for the same select, enable and reset.
-  logic first_choice_zero_s7;
-  logic kept_s7;
-  logic not_next_h;
-  logic next_h;
-
-  AND3x1_ASAP7_75t_L u_first_choice_zero (
-    .A (!first_choice_s7[0]),
-    .B (!first_choice_s7[1]),
-    .C (!first_choice_s7[2]),
-    .Y (first_choice_zero_s7)
-  );
-
-  AO22x1_ASAP7_75t_L u_kept (
-    .A1 (first_s7),
-    .A2 (first_choice_zero_s7),
-    .B1 (!first_s7),
-    .B2 (keep),
-    .Y  (kept_s7)
-  );
-
-  AO22x1_ASAP7_75t_L u_hold (
-    .A1 (valid_s7),
-    .A2 (kept_s7),
-    .B1 (!valid_s7),
-    .B2 (!h),
-    .Y  (not_next_h)
-  );
-
-  NOR2x1_ASAP7_75t_L u_clear (
-    .A (reset),
-    .B (not_next_h),
-    .Y (next_h)
-  );
-
-  always_ff @(posedge clk) begin
-    h <= next_h;
-  end
-
 endmodule

// Set choice equivalence miter with history

// Select the proof role
// Each task checks one group of facts and may assume only groups that other tasks
// check without assuming it, so the argument never runs in a circle.
`ifdef CHECK_STAGES
  `define STAGE_FACT(fact) assert (fact)
`elsif ASSUME_STAGES
  `define STAGE_FACT(fact) assume (fact)
`else
  `define STAGE_FACT(fact)
`endif

`ifdef CHECK_ORDER
  `define ORDER_FACT(fact) assert (fact)
`elsif ASSUME_ORDER
  `define ORDER_FACT(fact) assume (fact)
`else
  `define ORDER_FACT(fact)
`endif

`ifdef CHECK_UNIQUE
  `define UNIQUE_FACT(fact) assert (fact)
`elsif ASSUME_UNIQUE
  `define UNIQUE_FACT(fact) assume (fact)
`else
  `define UNIQUE_FACT(fact)
`endif

`ifdef CHECK_MOVED
  `define MOVED_FACT(fact) assert (fact)
`elsif ASSUME_MOVED
  `define MOVED_FACT(fact) assume (fact)
`else
  `define MOVED_FACT(fact)
`endif

`ifdef CHECK_STATE
  `define STATE_FACT(fact) assert (fact)
`else
  `define STATE_FACT(fact)
`endif

module crm_set_choice_eco_miter #(
  parameter int NUM_SETS = 8
) (
  input logic                   clk,
  input logic                   reset,
  input logic [12*NUM_SETS-1:0] cost_s5,
  input logic [NUM_SETS-1:0]    mask_s5,
  input logic                   valid_s5,
  input logic                   first_s5
);

  // Hold the penalty at an arbitrary constant
  // The lane changes its penalty only while idle, so no pixel in flight sees two values.
  logic [10:0] penalty;

  always_ff @(posedge clk) begin
    penalty <= penalty;
  end

  // Carry valid and first to S7, as the lane does
  logic valid_s6;
  logic valid_s7;
  logic first_s6;
  logic first_s7;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_s6 <= 1'b0;
      valid_s7 <= 1'b0;
    end else begin
      valid_s6 <= valid_s5;
      valid_s7 <= valid_s6;
    end
    first_s6 <= first_s5;
    first_s7 <= first_s6;
  end

  // Instantiate the restructured form
  logic [2:0] state_restructured;

  crm_set_choice #(
    .NUM_SETS (NUM_SETS)
  ) u_set_choice (
    .clk      (clk),
    .reset    (reset),
    .cost_s5  (cost_s5),
    .mask_s5  (mask_s5),
    .penalty  (penalty),
    .valid_s6 (valid_s6),
    .valid_s7 (valid_s7),
    .first_s7 (first_s7),
    .state    (state_restructured)
  );

  // Delay the costs and mask to S7
  logic [12*NUM_SETS-1:0] cost_s6;
  logic [12*NUM_SETS-1:0] cost_s7;
  logic [NUM_SETS-1:0]    mask_s6;
  logic [NUM_SETS-1:0]    mask_s7;

  always_ff @(posedge clk) begin
    cost_s6 <= cost_s5;
    cost_s7 <= cost_s6;
    mask_s6 <= mask_s5;
    mask_s7 <= mask_s6;
  end

  // Instantiate the direct form
  logic [2:0] state_direct;

  crm_set_choice_eco_direct #(
    .NUM_SETS (NUM_SETS)
  ) u_direct (
    .clk     (clk),
    .reset   (reset),
    .cost    (cost_s7),
    .mask    (mask_s7),
    .penalty (penalty),
    .valid   (valid_s7),
    .first   (first_s7),
    .state   (state_direct)
  );

  // Count the first two cycles
  logic started = 1'b0;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    settled <= started;
  end

  // Start from reset
  always_comb begin
    if (!started) begin
      assume (reset);
    end
  end

  // Permit set 0, as the score unit does
  always_comb begin
    assume (mask_s5[0]);
  end

  // Check the minimum stage at S6
  always_comb begin
    if (started) begin
      `STAGE_FACT(u_set_choice.cost_s6 == cost_s6);
      `STAGE_FACT(u_set_choice.mask_s6 == mask_s6);
      `STAGE_FACT(mask_s6[0]);
      `STAGE_FACT(u_set_choice.lowest_s6 < NUM_SETS);
      for (int set = 0; set < NUM_SETS; set++) begin
        if (mask_s6[set]) begin
          `STAGE_FACT(u_set_choice.minimum_s6 <= cost_s6[12*set +: 12]);
        end
        if (u_set_choice.lowest_s6 == 3'(set)) begin
          `STAGE_FACT(mask_s6[set] && cost_s6[12*set +: 12] == u_set_choice.minimum_s6);
        end
        if (3'(set) < u_set_choice.lowest_s6 && mask_s6[set]) begin
          `STAGE_FACT(cost_s6[12*set +: 12] != u_set_choice.minimum_s6);
        end
      end
    end
  end

  // Check the stay stage at S7
  // The RTL keeps no minimum past S6, and no record of the set that it compared against twice
  // the penalty, so the miter carries its own copies.
  logic [11:0] minimum_s7;
  logic [2:0]  moved_set_s7;

  always_ff @(posedge clk) begin
    minimum_s7 <= u_set_choice.minimum_s6;
    moved_set_s7 <= u_set_choice.moved_set_s6;
  end

  always_comb begin
    if (started && !settled) begin
      `STAGE_FACT(!valid_s7);
    end
    if (settled) begin
      `STAGE_FACT(mask_s7[0]);
      for (int set = 0; set < 8; set++) begin
        if (set < NUM_SETS) begin
          `STAGE_FACT(u_set_choice.stay_s7[set]
                      == (mask_s7[set] && cost_s7[12*set +: 12] - minimum_s7 <= {1'b0, penalty}));
        end else begin
          `STAGE_FACT(!u_set_choice.stay_s7[set]);
        end
      end
      for (int set = 0; set < NUM_SETS; set++) begin
        if (mask_s7[set]) begin
          `STAGE_FACT(minimum_s7 <= cost_s7[12*set +: 12]);
        end
      end
    end

    // lowest_s7 holds through bubbles, so it matches the S7 costs only on a valid pixel
    if (settled && valid_s7) begin
      `STAGE_FACT(u_set_choice.lowest_s7 < NUM_SETS);
      `STAGE_FACT(u_set_choice.first_choice_s7
                  == (u_set_choice.stay_s7[0] ? 3'd0 : u_set_choice.lowest_s7));
      for (int set = 0; set < NUM_SETS; set++) begin
        if (u_set_choice.lowest_s7 == 3'(set)) begin
          `STAGE_FACT(mask_s7[set] && cost_s7[12*set +: 12] == minimum_s7);
        end
        if (3'(set) < u_set_choice.lowest_s7 && mask_s7[set]) begin
          `STAGE_FACT(cost_s7[12*set +: 12] != minimum_s7);
        end
      end
    end
  end

  // Check the stay under the doubled penalty at S7
  // This group is apart from the stage facts because z3 does not finish the induction at
  // 8 sets with both together.
  always_comb begin
    if (settled) begin
      for (int set = 0; set < NUM_SETS; set++) begin
        if (moved_set_s7 == 3'(set)) begin
          `MOVED_FACT(u_set_choice.stay2_s7
                      == (mask_s7[set]
                          && {1'b0, cost_s7[12*set +: 12]} <= {1'b0, minimum_s7} + {1'b0, penalty, 1'b0}));
        end
      end
    end
  end

  // Repeat the decision on the direct state and history
  // Using the direct state keeps the order facts free of the state comparison. The stay under
  // the doubled penalty is formed here for the direct state, and the state group ties it to the
  // set that the RTL compared.
  logic       stay2_direct;
  logic       keep_direct;
  logic [2:0] decision;

  always_comb begin
    stay2_direct = 1'b0;
    for (int set = 0; set < NUM_SETS; set++) begin
      if (state_direct == 3'(set)) begin
        stay2_direct = mask_s7[set]
                       && {1'b0, cost_s7[12*set +: 12]} <= {1'b0, minimum_s7} + {1'b0, penalty, 1'b0};
      end
    end
    keep_direct = u_direct.h ? stay2_direct : u_set_choice.stay_s7[state_direct];
    if (first_s7) begin
      decision = u_set_choice.first_choice_s7;
    end else if (keep_direct) begin
      decision = state_direct;
    end else begin
      decision = u_set_choice.lowest_s7;
    end
  end

  // Order the decision before every other set
  // Each pair of sets is a property of its own, which the PDR engine proves quickly
  // one at a time, while a solver call on all of them together does not finish. Only a valid
  // pixel's decision loads the state.
  always_comb begin
    if (settled && valid_s7) begin
      `ORDER_FACT(decision < NUM_SETS);
      for (int set = 0; set < NUM_SETS; set++) begin
        for (int other = 0; other < NUM_SETS; other++) begin
          if (other != set && decision == 3'(set) && mask_s7[other]) begin
            `ORDER_FACT(u_direct.precedes[set][other]);
          end
        end
      end
    end
  end

  // Check that one set wins
  always_comb begin
    for (int set = 0; set < NUM_SETS; set++) begin
      for (int other = set + 1; other < NUM_SETS; other++) begin
        `UNIQUE_FACT(!(u_direct.wins[set] && u_direct.wins[other]));
      end
    end
  end

  // Compare the chosen sets and the history in every cycle
  // When h is set, the set that S6 compared against twice the penalty is the direct state.
  // Between valid pixels, lowest_s7 still holds the set that the last one moved to.
  always_comb begin
    if (started) begin
      `STATE_FACT(state_restructured == state_direct);
      `STATE_FACT(state_direct < NUM_SETS);
      `STATE_FACT(u_set_choice.h == u_direct.h);
      if (u_direct.h) begin
        `STATE_FACT(moved_set_s7 == state_direct);
      end
      if (u_direct.h && !valid_s7) begin
        `STATE_FACT(u_set_choice.lowest_s7 == state_direct);
      end
    end
  end

endmodule

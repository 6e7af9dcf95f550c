// Set-choice recurrence

module crm_set_choice #(
  parameter int NUM_SETS = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [12*NUM_SETS-1:0] cost_s5,
  input  logic [NUM_SETS-1:0]    mask_s5,
  input  logic [10:0]            penalty,
  input  logic                   valid_s7,
  input  logic                   first_s7,
  output logic [2:0]             state
);

  // S5 keys
  // A set that is not permitted gets a key above every cost.
  logic [12:0] key_s5 [NUM_SETS];

  for (genvar set = 0; set < NUM_SETS; set++) begin : g_key
    assign key_s5[set] = mask_s5[set] ? {1'b0, cost_s5[12*set +: 12]} : 13'h1fff;
  end

  // Compare every pair of keys at once
  // A tree of comparisons is three compare-and-select steps deep. With every pair compared in
  // parallel, the winner is one AND of compare results, so the stage is one comparison deep.
  logic [NUM_SETS-1:0] below_s5 [NUM_SETS];

  always_comb begin
    for (int set = 0; set < NUM_SETS; set++) begin
      for (int other = 0; other < NUM_SETS; other++) begin
        below_s5[set][other] = key_s5[set] < key_s5[other];
      end
    end
  end

  // Mark the lowest key, lower index on a tie
  logic [NUM_SETS-1:0] winner_s5;

  always_comb begin
    for (int set = 0; set < NUM_SETS; set++) begin
      winner_s5[set] = 1'b1;
      for (int other = 0; other < NUM_SETS; other++) begin
        if (other < set) begin
          winner_s5[set] = winner_s5[set] & below_s5[set][other];
        end
        if (other > set) begin
          winner_s5[set] = winner_s5[set] & !below_s5[other][set];
        end
      end
    end
  end

  // Select the minimum and encode its index
  logic [11:0] minimum_s5;
  logic [2:0]  index_lowest_s5;

  always_comb begin
    minimum_s5 = 12'd0;
    index_lowest_s5 = 3'd0;
    for (int set = 0; set < NUM_SETS; set++) begin
      if (winner_s5[set]) begin
        minimum_s5 = minimum_s5 | cost_s5[12*set +: 12];
        index_lowest_s5 = index_lowest_s5 | 3'(set);
      end
    end
  end

  // S6 minimum and costs
  logic [12*NUM_SETS-1:0] cost_s6;
  logic [NUM_SETS-1:0]    mask_s6;
  logic [11:0]            minimum_s6;
  logic [2:0]             lowest_s6;

  always_ff @(posedge clk) begin
    cost_s6 <= cost_s5;
    mask_s6 <= mask_s5;
    minimum_s6 <= minimum_s5;
    lowest_s6 <= index_lowest_s5;
  end

  // Decide for every set whether it may stay
  // A set stays when it is permitted and its excess over the minimum is within the penalty,
  // that is when its cost is at most the minimum plus the penalty. Deciding this for every
  // set here leaves the loop only a select by the state.
  logic [12:0]         limit_s6;
  logic [NUM_SETS-1:0] stay_s6;

  assign limit_s6 = {1'b0, minimum_s6} + {2'b0, penalty};

  for (genvar set = 0; set < NUM_SETS; set++) begin : g_stay
    assign stay_s6[set] = mask_s6[set] & ({1'b0, cost_s6[12*set +: 12]} <= limit_s6);
  end

  // Choice for a first pixel, whose state is 0
  logic [2:0] first_choice_s6;

  assign first_choice_s6 = stay_s6[0] ? 3'd0 : lowest_s6;

  // S7 inputs of the recurrence
  logic [7:0] stay_s7;
  logic [2:0] lowest_s7;
  logic [2:0] first_choice_s7;

  always_ff @(posedge clk) begin
    stay_s7 <= 8'(stay_s6);
    lowest_s7 <= lowest_s6;
    first_choice_s7 <= first_choice_s6;
  end

  // Stay or move to the lowest cost
  logic       keep;
  logic [2:0] next_state;

  assign keep = stay_s7[state];
  assign next_state = first_s7 ? first_choice_s7 : (keep ? state : lowest_s7);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 3'd0;
    end else if (valid_s7) begin
      state <= next_state;
    end
  end

endmodule

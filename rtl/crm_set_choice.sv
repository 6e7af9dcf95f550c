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

  // Pad the S5 keys to eight
  // A set that is not permitted, or does not exist, gets a key above every cost.
  logic [12:0] key_s5 [8];

  for (genvar set = 0; set < 8; set++) begin : g_key
    if (set < NUM_SETS) begin : g_set
      assign key_s5[set] = mask_s5[set] ? {1'b0, cost_s5[12*set +: 12]} : 13'h1fff;
    end else begin : g_absent
      assign key_s5[set] = 13'h1fff;
    end
  end

  // Find the lowest key, lower index on a tie
  logic [12:0] key_pair_s5 [4];
  logic [2:0]  index_pair_s5 [4];
  logic [12:0] key_quad_s5 [2];
  logic [2:0]  index_quad_s5 [2];
  logic [11:0] minimum_s5;
  logic [2:0]  index_lowest_s5;

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (key_s5[2*pair+1] < key_s5[2*pair]) begin
        key_pair_s5[pair] = key_s5[2*pair+1];
        index_pair_s5[pair] = 3'(2*pair+1);
      end else begin
        key_pair_s5[pair] = key_s5[2*pair];
        index_pair_s5[pair] = 3'(2*pair);
      end
    end
    for (int quad = 0; quad < 2; quad++) begin
      if (key_pair_s5[2*quad+1] < key_pair_s5[2*quad]) begin
        key_quad_s5[quad] = key_pair_s5[2*quad+1];
        index_quad_s5[quad] = index_pair_s5[2*quad+1];
      end else begin
        key_quad_s5[quad] = key_pair_s5[2*quad];
        index_quad_s5[quad] = index_pair_s5[2*quad];
      end
    end
    if (key_quad_s5[1] < key_quad_s5[0]) begin
      minimum_s5 = key_quad_s5[1][11:0];
      index_lowest_s5 = index_quad_s5[1];
    end else begin
      minimum_s5 = key_quad_s5[0][11:0];
      index_lowest_s5 = index_quad_s5[0];
    end
  end

  // Register the S6 minimum and costs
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

  // Form the excess of every set
  logic [12*NUM_SETS-1:0] excess_s6;

  for (genvar set = 0; set < NUM_SETS; set++) begin : g_excess
    assign excess_s6[12*set +: 12] = cost_s6[12*set +: 12] - minimum_s6;
  end

  // Choose for a first pixel, whose state is 0
  logic       stay_zero_s6;
  logic [2:0] first_choice_s6;

  assign stay_zero_s6 = mask_s6[0] & (excess_s6[11:0] <= {1'b0, penalty});
  assign first_choice_s6 = stay_zero_s6 ? 3'd0 : lowest_s6;

  // Register the S7 recurrence inputs
  logic [12*NUM_SETS-1:0] excess_s7;
  logic [NUM_SETS-1:0]    mask_s7;
  logic [2:0]             lowest_s7;
  logic [2:0]             first_choice_s7;

  always_ff @(posedge clk) begin
    excess_s7 <= excess_s6;
    mask_s7 <= mask_s6;
    lowest_s7 <= lowest_s6;
    first_choice_s7 <= first_choice_s6;
  end

  // Select the current set's excess
  logic [11:0] current_excess;
  logic        current_permitted;

  always_comb begin
    current_excess = 12'd0;
    current_permitted = 1'b0;
    for (int set = 0; set < NUM_SETS; set++) begin
      if (state == 3'(set)) begin
        current_excess = current_excess | excess_s7[12*set +: 12];
        current_permitted = current_permitted | mask_s7[set];
      end
    end
  end

  // Stay within the penalty, else take the minimum
  logic       keep;
  logic [2:0] next_state;

  assign keep = current_permitted & (current_excess <= {1'b0, penalty});
  assign next_state = first_s7 ? first_choice_s7 : (keep ? state : lowest_s7);

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 3'd0;
    end else if (valid_s7) begin
      state <= next_state;
    end
  end

endmodule

// Set choice with history, direct form

module crm_set_choice_eco_direct #(
  parameter int NUM_SETS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [12*NUM_SETS-1:0] cost,
  input  logic [NUM_SETS-1:0]    mask,
  input  logic [10:0]            penalty,
  input  logic                   valid,
  input  logic                   first,
  output logic [2:0]             state
);

  logic                h;
  logic [2:0]          current;
  logic [11:0]         switch_penalty;
  logic [12:0]         score [NUM_SETS];
  logic [NUM_SETS-1:0] precedes [NUM_SETS];
  logic [NUM_SETS-1:0] wins;
  logic [2:0]          choice;

  always_comb begin
    current = first ? 3'd0 : state;

    // Double the penalty after a change of set, but never for a first pixel
    switch_penalty = (h && !first) ? {penalty, 1'b0} : {1'b0, penalty};

    // Score every set against the current one
    for (int set = 0; set < NUM_SETS; set++) begin
      if (current == 3'(set)) begin
        score[set] = {1'b0, cost[12*set +: 12]};
      end else begin
        score[set] = {1'b0, cost[12*set +: 12]} + {1'b0, switch_penalty};
      end
    end

    // Order the sets by score, then the current set first, then by index
    for (int set = 0; set < NUM_SETS; set++) begin
      for (int other = 0; other < NUM_SETS; other++) begin
        precedes[set][other] = score[set] < score[other]
                               || (score[set] == score[other]
                                   && (current == 3'(set) || (current != 3'(other) && set < other)));
      end
    end

    // Find the permitted set that comes before every other permitted set
    for (int set = 0; set < NUM_SETS; set++) begin
      wins[set] = mask[set];
      for (int other = 0; other < NUM_SETS; other++) begin
        if (other != set && mask[other] && !precedes[set][other]) begin
          wins[set] = 1'b0;
        end
      end
    end

    // Encode the winner
    choice = 3'd0;
    for (int set = 0; set < NUM_SETS; set++) begin
      if (wins[set]) begin
        choice = choice | 3'(set);
      end
    end
  end

  // Record whether the pixel changed the set
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= 3'd0;
      h <= 1'b0;
    end else if (valid) begin
      state <= choice;
      h <= choice != current;
    end
  end

endmodule

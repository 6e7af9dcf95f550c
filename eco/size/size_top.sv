// Set choice as placed in a lane

module crm_set_choice_size #(
  parameter int NUM_SETS = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic [12*NUM_SETS-1:0] cost_s5,
  input  logic [NUM_SETS-1:1]    mask_s5,
  input  logic [10:0]            penalty,
  input  logic                   valid_s6,
  input  logic                   first_s6,
  output logic [2:0]             state
);

  // Drive the other inputs from flops, as the lane does
  // A flop gives its inverted output at no cost, so the mapping must see one behind each input.
  logic        reset_registered;
  logic [10:0] penalty_registered;
  logic        valid_s7;
  logic        first_s7;

  always_ff @(posedge clk) begin
    reset_registered <= reset;
    penalty_registered <= penalty;
    valid_s7 <= valid_s6;
    first_s7 <= first_s6;
  end

  // Permit set 0, as the score unit does
  crm_set_choice #(
    .NUM_SETS (NUM_SETS)
  ) u_set_choice (
    .clk      (clk),
    .reset    (reset_registered),
    .cost_s5  (cost_s5),
    .mask_s5  ({mask_s5, 1'b1}),
    .penalty  (penalty_registered),
`ifdef SIZE_ECO
    .valid_s6 (valid_s6),
`endif
    .valid_s7 (valid_s7),
    .first_s7 (first_s7),
    .state    (state)
  );

endmodule

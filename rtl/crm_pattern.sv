// Pattern unit

module crm_pattern (
  input  logic        clk,
  input  logic        reset,
  input  logic        valid_s12,
  input  logic [7:0]  code_s10,
  output logic [6:0]  pattern_addr_s10,
  input  logic [23:0] pattern_low,
  input  logic [23:0] pattern_high,
  output logic [23:0] pattern
);

  // Address the pattern table in S10
  assign pattern_addr_s10 = code_s10[7:1];

  // Select the half
  logic        half_s11;
  logic [23:0] selected_s12;

  always_ff @(posedge clk) begin
    half_s11 <= code_s10[0];
    selected_s12 <= half_s11 ? pattern_high : pattern_low;
  end

  // Clear the S13 output without a pixel
  always_ff @(posedge clk) begin
    if (reset || !valid_s12) begin
      pattern <= 24'd0;
    end else begin
      pattern <= selected_s12;
    end
  end

endmodule

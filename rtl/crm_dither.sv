// Dither unit

module crm_dither (
  input  logic        clk,
  input  logic [1:0]  field_s1,
  input  logic [3:0]  y_low_s1,
  input  logic [3:0]  x_low_s1,
  output logic [6:0]  dither_addr_s7,
  input  logic [63:0] dither_rdata,
  input  logic [11:0] residual_s9,
  input  logic [7:0]  step_s9,
  input  logic [7:0]  code_low_s9,
  input  logic [7:0]  code_high_s9,
  output logic [7:0]  code_s10
);

  // Carry the matrix address and byte
  logic [9:0] position_s2;
  logic [9:0] position_s3;
  logic [9:0] position_s4;
  logic [9:0] position_s5;
  logic [9:0] position_s6;
  logic [9:0] position_s7;
  logic [2:0] byte_s8;

  always_ff @(posedge clk) begin
    position_s2 <= {field_s1, y_low_s1, x_low_s1};
    position_s3 <= position_s2;
    position_s4 <= position_s3;
    position_s5 <= position_s4;
    position_s6 <= position_s5;
    position_s7 <= position_s6;
    byte_s8 <= position_s7[2:0];
  end

  assign dither_addr_s7 = position_s7[9:3];

  // Pick the S8 threshold
  logic [7:0] threshold_s9;

  always_ff @(posedge clk) begin
    threshold_s9 <= dither_rdata[8*byte_s8 +: 8];
  end

  // Multiply threshold and step in S9
  logic [11:0] scaled_s10;
  logic [11:0] residual_s10;
  logic [7:0]  code_low_s10;
  logic [7:0]  code_high_s10;

  always_ff @(posedge clk) begin
    scaled_s10 <= 12'(({8'd0, threshold_s9} * {8'd0, step_s9}) >> 4);
    residual_s10 <= residual_s9;
    code_low_s10 <= code_low_s9;
    code_high_s10 <= code_high_s9;
  end

  // Compare and select the code in S10
  // 256 r > t S with S = 16 T reduces to r > floor(t T / 16) for an integer r.
  assign code_s10 = residual_s10 > scaled_s10 ? code_high_s10 : code_low_s10;

endmodule

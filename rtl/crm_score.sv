// Score unit

module crm_score #(
  parameter int NUM_SETS = 6
) (
  input  logic                clk,
  input  logic [3:0]          motion_s1,
  input  logic [10:0]         magnitude_s4,
  input  logic [10:0]         gradient_threshold_0,
  input  logic [10:0]         gradient_threshold_1,
  input  logic [10:0]         gradient_threshold_2,
  input  logic [3:0]          motion_threshold_0,
  input  logic [3:0]          motion_threshold_1,
  input  logic [3:0]          motion_threshold_2,
  input  logic [127:0]        mask_table,
  output logic [NUM_SETS-1:0] mask_s5
);

  // Count the S1 motion class
  logic [1:0] motion_class_s1;

  assign motion_class_s1 = {1'b0, motion_s1 >= motion_threshold_0}
                         + {1'b0, motion_s1 >= motion_threshold_1}
                         + {1'b0, motion_s1 >= motion_threshold_2};

  // Carry the class to S4
  logic [1:0] motion_class_s2;
  logic [1:0] motion_class_s3;
  logic [1:0] motion_class_s4;

  always_ff @(posedge clk) begin
    motion_class_s2 <= motion_class_s1;
    motion_class_s3 <= motion_class_s2;
    motion_class_s4 <= motion_class_s3;
  end

  // Count the S4 gradient class
  logic [1:0] gradient_class_s4;

  assign gradient_class_s4 = {1'b0, magnitude_s4 >= gradient_threshold_0}
                           + {1'b0, magnitude_s4 >= gradient_threshold_1}
                           + {1'b0, magnitude_s4 >= gradient_threshold_2};

  // Look up the mask entry
  logic [7:0] entry_s4;

  assign entry_s4 = mask_table[8*{motion_class_s4, gradient_class_s4} +: 8];

  // Permit set 0 always
  always_ff @(posedge clk) begin
    mask_s5 <= entry_s4[NUM_SETS-1:0] | NUM_SETS'(1);
  end

endmodule

// Gradient window mutant miter

module crm_gradient_window_miter (
  input logic         clk,
  input logic         reset,
  input logic         valid_s1,
  input logic         valid_s2,
  input logic [7:0]   value_s1,
  input logic [11:0]  x_s1,
  input logic         eol_s1,
  input logic [1:0]   rows_above_s1,
  input logic [12:0]  len1_s1,
  input logic [12:0]  len2_s1,
  input logic [127:0] buffer_1_rdata,
  input logic [127:0] buffer_2_rdata
);

  // Instantiate the unchanged RTL
  logic         reference_ce;
  logic         reference_we;
  logic [7:0]   reference_addr;
  logic [127:0] reference_1_wdata;
  logic [127:0] reference_2_wdata;
  logic         reference_pending;
  logic [10:0]  reference_magnitude_s4;

  crm_gradient u_reference (
    .clk            (clk),
    .reset          (reset),
    .valid_s1       (valid_s1),
    .valid_s2       (valid_s2),
    .value_s1       (value_s1),
    .x_s1           (x_s1),
    .eol_s1         (eol_s1),
    .rows_above_s1  (rows_above_s1),
    .len1_s1        (len1_s1),
    .len2_s1        (len2_s1),
    .buffer_ce      (reference_ce),
    .buffer_we      (reference_we),
    .buffer_addr    (reference_addr),
    .buffer_1_wdata (reference_1_wdata),
    .buffer_2_wdata (reference_2_wdata),
    .buffer_1_rdata (buffer_1_rdata),
    .buffer_2_rdata (buffer_2_rdata),
    .buffer_pending (reference_pending),
    .magnitude_s4   (reference_magnitude_s4)
  );

  // Instantiate the mutant
  logic         mutant_ce;
  logic         mutant_we;
  logic [7:0]   mutant_addr;
  logic [127:0] mutant_1_wdata;
  logic [127:0] mutant_2_wdata;
  logic         mutant_pending;
  logic [10:0]  mutant_magnitude_s4;

  crm_gradient_mutant u_mutant (
    .clk            (clk),
    .reset          (reset),
    .valid_s1       (valid_s1),
    .valid_s2       (valid_s2),
    .value_s1       (value_s1),
    .x_s1           (x_s1),
    .eol_s1         (eol_s1),
    .rows_above_s1  (rows_above_s1),
    .len1_s1        (len1_s1),
    .len2_s1        (len2_s1),
    .buffer_ce      (mutant_ce),
    .buffer_we      (mutant_we),
    .buffer_addr    (mutant_addr),
    .buffer_1_wdata (mutant_1_wdata),
    .buffer_2_wdata (mutant_2_wdata),
    .buffer_1_rdata (buffer_1_rdata),
    .buffer_2_rdata (buffer_2_rdata),
    .buffer_pending (mutant_pending),
    .magnitude_s4   (mutant_magnitude_s4)
  );

  // Follow valid_s2 to S4
  logic valid_s3;
  logic valid_s4;

  always_ff @(posedge clk) begin
    valid_s3 <= valid_s2;
    valid_s4 <= valid_s3;
  end

  // Mark the first cycle
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // Start from reset, both copies in one state
  // Most flops of the unit have no reset and power up at any value. The copies must start
  // from the same one, because unequal row or window words would differ at once.
  always_comb begin
    if (!started) begin
      assume (reset);
      assume (u_mutant.pending == u_reference.pending);
      assume (u_mutant.pending_late == u_reference.pending_late);
      assume (u_mutant.pending_word == u_reference.pending_word);
      assume (u_mutant.pending_value == u_reference.pending_value);
      assume (u_mutant.row_word == u_reference.row_word);
      assume (u_mutant.value_s2 == u_reference.value_s2);
      assume (u_mutant.byte_index_s2 == u_reference.byte_index_s2);
      assume (u_mutant.word_start_s2 == u_reference.word_start_s2);
      assume (u_mutant.column_zero_s2 == u_reference.column_zero_s2);
      assume (u_mutant.substitute_1_s2 == u_reference.substitute_1_s2);
      assume (u_mutant.substitute_2_s2 == u_reference.substitute_2_s2);
      assume (u_mutant.above_word_1 == u_reference.above_word_1);
      assume (u_mutant.above_word_2 == u_reference.above_word_2);
      for (int row = 0; row < 3; row++) begin
        for (int column = 0; column < 3; column++) begin
          assume (u_mutant.window_s3[row][column] == u_reference.window_s3[row][column]);
        end
      end
      assume (u_mutant.gradient_x_s4 == u_reference.gradient_x_s4);
      assume (u_mutant.gradient_y_s4 == u_reference.gradient_y_s4);
    end
  end

  // Compare the line-buffer side in every cycle
  always_comb begin
    assert (mutant_ce == reference_ce);
    assert (mutant_we == reference_we);
    assert (mutant_addr == reference_addr);
    assert (mutant_1_wdata == reference_1_wdata);
    assert (mutant_2_wdata == reference_2_wdata);
    assert (mutant_pending == reference_pending);
  end

  // Compare the magnitude of a valid pixel
  always_comb begin
    if (valid_s4) begin
      assert (mutant_magnitude_s4 == reference_magnitude_s4);
    end
  end

endmodule

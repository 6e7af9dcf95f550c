// Gradient unit

module crm_gradient (
  input  logic         clk,
  input  logic         reset,
  input  logic         valid_s1,
  input  logic         valid_s2,
  input  logic [7:0]   value_s1,
  input  logic [11:0]  x_s1,
  input  logic         eol_s1,
  input  logic [1:0]   rows_above_s1,
  input  logic [12:0]  len1_s1,
  input  logic [12:0]  len2_s1,
  output logic         buffer_ce,
  output logic         buffer_we,
  output logic [7:0]   buffer_addr,
  output logic [127:0] buffer_1_wdata,
  output logic [127:0] buffer_2_wdata,
  input  logic [127:0] buffer_1_rdata,
  input  logic [127:0] buffer_2_rdata,
  output logic         buffer_pending,
  output logic [10:0]  magnitude_s4
);

  // Locate the pixel in its word
  logic [3:0] byte_index_s1;
  logic [7:0] word_s1;
  logic       word_start_s1;
  logic       read_s1;
  logic       word_done_s1;
  logic       defer_s1;

  assign byte_index_s1 = x_s1[3:0];
  assign word_s1 = x_s1[11:4];
  assign word_start_s1 = byte_index_s1 == 4'd0;
  assign read_s1 = valid_s1 & word_start_s1;
  assign word_done_s1 = valid_s1 & ~word_start_s1 & (eol_s1 | byte_index_s1 == 4'd15);

  // Defer a write at a short last word
  // A line that ends on the first byte of a word cannot write in its read cycle, and the
  // copy for buffer 2 arrives one cycle later. The write is held until a cycle without a
  // read, which comes within two cycles because lines are at least 16 pixels long.
  assign defer_s1 = valid_s1 & word_start_s1 & eol_s1;

  // Track the deferred write
  logic       pending;
  logic       pending_late;
  logic [7:0] pending_word;
  logic [7:0] pending_value;
  logic       flush;

  assign flush = pending & ~read_s1;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= 1'b0;
      pending_late <= 1'b0;
    end else if (defer_s1) begin
      pending <= 1'b1;
      pending_late <= 1'b0;
    end else if (flush) begin
      pending <= 1'b0;
      pending_late <= 1'b0;
    end else if (pending) begin
      pending_late <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (defer_s1) begin
      pending_word <= word_s1;
      pending_value <= value_s1;
    end
  end

  assign buffer_pending = pending;

  // Assemble the current row word
  logic [127:0] row_word;
  logic [127:0] row_word_merged;

  always_comb begin
    row_word_merged = row_word;
    for (int index = 0; index < 16; index++) begin
      if (byte_index_s1 == 4'(index)) begin
        row_word_merged[8*index +: 8] = value_s1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_s1) begin
      row_word <= row_word_merged;
    end
  end

  // Register the S2 column fields
  logic [7:0] value_s2;
  logic [3:0] byte_index_s2;
  logic       word_start_s2;
  logic       column_zero_s2;
  logic       substitute_1_s2;
  logic       substitute_2_s2;

  always_ff @(posedge clk) begin
    value_s2 <= value_s1;
    byte_index_s2 <= byte_index_s1;
    word_start_s2 <= word_start_s1;
    column_zero_s2 <= x_s1 == 12'd0;
    substitute_1_s2 <= rows_above_s1 == 2'd0 || {1'b0, x_s1} >= len1_s1;
    substitute_2_s2 <= rows_above_s1 < 2'd2 || {1'b0, x_s1} >= len2_s1;
  end

  // Hold the words read for this group of 16
  logic [127:0] above_word_1;
  logic [127:0] above_word_2;

  always_ff @(posedge clk) begin
    if (valid_s2 & word_start_s2) begin
      above_word_1 <= buffer_1_rdata;
      above_word_2 <= buffer_2_rdata;
    end
  end

  // Drive the line buffers
  // The copy for buffer 2 comes straight from the read port in the cycle after the read,
  // except for a late deferred write, by which time the next line has read word 0.
  logic copy_from_read;

  assign copy_from_read = valid_s2 & word_start_s2 & ~pending_late;
  assign buffer_we = word_done_s1 | flush;
  assign buffer_ce = read_s1 | buffer_we;
  assign buffer_addr = flush ? pending_word : word_s1;
  assign buffer_1_wdata = flush ? {row_word[127:8], pending_value} : row_word_merged;
  assign buffer_2_wdata = copy_from_read ? buffer_1_rdata : above_word_1;

  // Pick the S2 column of the window
  logic [7:0] above_1_s2;
  logic [7:0] above_2_s2;
  logic [7:0] column_s2 [0:2];

  assign above_1_s2 = word_start_s2 ? buffer_1_rdata[7:0] : above_word_1[8*byte_index_s2 +: 8];
  assign above_2_s2 = word_start_s2 ? buffer_2_rdata[7:0] : above_word_2[8*byte_index_s2 +: 8];
  assign column_s2[0] = substitute_2_s2 ? value_s2 : above_2_s2;
  assign column_s2[1] = substitute_1_s2 ? value_s2 : above_1_s2;
  assign column_s2[2] = value_s2;

  // Shift the window, or fill it with column 0
  logic [7:0] window_s3 [0:2][0:2];

  always_ff @(posedge clk) begin
    if (valid_s2) begin
      for (int row = 0; row < 3; row++) begin
        window_s3[row][2] <= column_s2[row];
        if (column_zero_s2) begin
          window_s3[row][1] <= column_s2[row];
          window_s3[row][0] <= column_s2[row];
        end else begin
          window_s3[row][1] <= window_s3[row][2];
          window_s3[row][0] <= window_s3[row][1];
        end
      end
    end
  end

  // Add the S3 Sobel sums
  logic [9:0] right_s3;
  logic [9:0] left_s3;
  logic [9:0] bottom_s3;
  logic [9:0] top_s3;

  assign right_s3 = {2'b0, window_s3[0][2]} + {1'b0, window_s3[1][2], 1'b0} + {2'b0, window_s3[2][2]};
  assign left_s3 = {2'b0, window_s3[0][0]} + {1'b0, window_s3[1][0], 1'b0} + {2'b0, window_s3[2][0]};
  assign bottom_s3 = {2'b0, window_s3[2][0]} + {1'b0, window_s3[2][1], 1'b0} + {2'b0, window_s3[2][2]};
  assign top_s3 = {2'b0, window_s3[0][0]} + {1'b0, window_s3[0][1], 1'b0} + {2'b0, window_s3[0][2]};

  // Take the absolute differences
  logic [9:0] gradient_x_s4;
  logic [9:0] gradient_y_s4;

  always_ff @(posedge clk) begin
    gradient_x_s4 <= right_s3 >= left_s3 ? right_s3 - left_s3 : left_s3 - right_s3;
    gradient_y_s4 <= bottom_s3 >= top_s3 ? bottom_s3 - top_s3 : top_s3 - bottom_s3;
  end

  // Add the S4 magnitude
  assign magnitude_s4 = {1'b0, gradient_x_s4} + {1'b0, gradient_y_s4};

endmodule

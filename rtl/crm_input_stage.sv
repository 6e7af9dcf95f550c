// Pixel input stage

module crm_input_stage (
  input  logic        clk,
  input  logic        reset,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [35:0] pix_in_intensity,
  input  logic [11:0] pix_in_motion,
  output logic        valid,
  output logic        sof,
  output logic        eol,
  output logic [35:0] intensity,
  output logic [11:0] motion,
  output logic [11:0] x,
  output logic [3:0]  y_low,
  output logic [1:0]  rows_above,
  output logic [12:0] len1,
  output logic [12:0] len2,
  output logic [1:0]  field,
  output logic        code_out_valid
);

  logic        taken;
  logic [11:0] next_x;
  logic [3:0]  next_y_low;
  logic [1:0]  next_rows_above;
  logic [12:0] next_len1;
  logic [12:0] next_len2;
  logic [12:0] row_length;
  logic [12:0] shorter_length;
  logic [1:0]  rows_after_line;
  logic [13:1] valid_delay;

  assign taken = pix_in_valid & !reset;

  // Precompute line-end values
  // These come from registers alone, so the late pixel inputs only drive the final selects.
  assign row_length = {1'b0, next_x} + 13'd1;
  assign shorter_length = (next_len1 < row_length) ? next_len1 : row_length;
  assign rows_after_line = (next_rows_above == 2'd2) ? 2'd2 : next_rows_above + 2'd1;

  // Register the pixel valid
  always_ff @(posedge clk) begin
    if (reset) begin
      valid <= 1'b0;
    end else begin
      valid <= pix_in_valid;
    end
  end

  // Register the pixel and its position
  always_ff @(posedge clk) begin
    if (taken) begin
      sof <= pix_in_sof;
      eol <= pix_in_eol;
      intensity <= pix_in_intensity;
      motion <= pix_in_motion;
      x <= pix_in_sof ? 12'd0 : next_x;
      y_low <= pix_in_sof ? 4'd0 : next_y_low;
      rows_above <= pix_in_sof ? 2'd0 : next_rows_above;
      len1 <= next_len1;
      len2 <= next_len2;
    end
  end

  // Count fields
  always_ff @(posedge clk) begin
    if (reset) begin
      field <= 2'd0;
    end else if (taken && pix_in_sof) begin
      field <= field + 2'd1;
    end
  end

  // Advance the position
  // A start-of-field pixel that also ends its line is outside the specification. It still leaves
  // row 1 with defined values, and len2 is unused there.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_x <= 12'd0;
      next_y_low <= 4'd0;
      next_rows_above <= 2'd0;
      next_len1 <= 13'd0;
      next_len2 <= 13'd0;
    end else if (taken) begin
      case ({pix_in_sof, pix_in_eol})
        2'b00: begin
          next_x <= row_length[11:0];
        end
        2'b01: begin
          next_x <= 12'd0;
          next_y_low <= next_y_low + 4'd1;
          next_rows_above <= rows_after_line;
          next_len1 <= row_length;
          next_len2 <= shorter_length;
        end
        2'b10: begin
          next_x <= 12'd1;
          next_y_low <= 4'd0;
          next_rows_above <= 2'd0;
        end
        default: begin
          next_x <= 12'd0;
          next_y_low <= 4'd1;
          next_rows_above <= 2'd1;
          next_len1 <= 13'd1;
          next_len2 <= 13'd1;
        end
      endcase
    end
  end

  // Delay the valid to the output
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= 13'd0;
    end else begin
      valid_delay <= {valid_delay[12:1], valid};
    end
  end

  assign code_out_valid = valid_delay[13];

endmodule

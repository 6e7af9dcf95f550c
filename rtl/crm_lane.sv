// Lane pipeline

module crm_lane #(
  parameter int NUM_SETS = 6
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         take,
  input  logic         first,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         sof,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         eol,
  input  logic [11:0]  intensity,
  input  logic [3:0]   motion,
  input  logic [11:0]  x,
  input  logic [3:0]   y_low,
  input  logic [1:0]   rows_above,
  input  logic [12:0]  len1,
  input  logic [12:0]  len2,
  input  logic [1:0]   field,
  input  logic [10:0]  penalty,
  input  logic [10:0]  gradient_threshold_0,
  input  logic [10:0]  gradient_threshold_1,
  input  logic [10:0]  gradient_threshold_2,
  input  logic [3:0]   motion_threshold_0,
  input  logic [3:0]   motion_threshold_1,
  input  logic [3:0]   motion_threshold_2,
  input  logic [127:0] mask_table,
  input  logic         table_access,
  input  logic [2:0]   table_region,
  input  logic [7:0]   table_word,
  input  logic         table_write,
  input  logic [127:0] table_write_data,
  output logic [127:0] table_read_data,
  output logic         busy,
  output logic [23:0]  pattern
);

  // Pipeline valid and first bits
  logic [13:1] valid_stage;
  logic [7:1]  first_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_stage <= 13'd0;
    end else begin
      valid_stage <= {valid_stage[12:1], take};
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= {first_stage[6:1], first};
  end

  // Register the S1 pixel fields
  logic [11:0] intensity_s1;
  logic [3:0]  motion_s1;
  logic        eol_s1;
  logic [11:0] x_s1;
  logic [3:0]  y_low_s1;
  logic [1:0]  rows_above_s1;
  logic [12:0] len1_s1;
  logic [12:0] len2_s1;
  logic [1:0]  field_s1;

  always_ff @(posedge clk) begin
    intensity_s1 <= intensity;
    motion_s1 <= motion;
    eol_s1 <= eol;
    x_s1 <= x;
    y_low_s1 <= y_low;
    rows_above_s1 <= rows_above;
    len1_s1 <= len1;
    len2_s1 <= len2;
    field_s1 <= field;
  end

  // Build the window from the line buffers
  logic         buffer_ce;
  logic         buffer_we;
  logic [7:0]   buffer_addr;
  logic [127:0] buffer_1_wdata;
  logic [127:0] buffer_2_wdata;
  logic [127:0] buffer_1_rdata;
  logic [127:0] buffer_2_rdata;
  logic         buffer_pending;
  logic [10:0]  magnitude_s4;

  crm_gradient u_gradient (
    .clk            (clk),
    .reset          (reset),
    .valid_s1       (valid_stage[1]),
    .valid_s2       (valid_stage[2]),
    .value_s1       (intensity_s1[11:4]),
    .x_s1           (x_s1),
    .eol_s1         (eol_s1),
    .rows_above_s1  (rows_above_s1),
    .len1_s1        (len1_s1),
    .len2_s1        (len2_s1),
    .buffer_ce      (buffer_ce),
    .buffer_we      (buffer_we),
    .buffer_addr    (buffer_addr),
    .buffer_1_wdata (buffer_1_wdata),
    .buffer_2_wdata (buffer_2_wdata),
    .buffer_1_rdata (buffer_1_rdata),
    .buffer_2_rdata (buffer_2_rdata),
    .buffer_pending (buffer_pending),
    .magnitude_s4   (magnitude_s4)
  );

  crm_sram_256x128 u_line_buffer_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce),
    .we      (buffer_we),
    .addr    (buffer_addr),
    .wdata   (buffer_1_wdata),
    .rdata   (buffer_1_rdata)
  );

  crm_sram_256x128 u_line_buffer_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (buffer_ce),
    .we      (buffer_we),
    .addr    (buffer_addr),
    .wdata   (buffer_2_wdata),
    .rdata   (buffer_2_rdata)
  );

  // Classify and look up the mask
  logic [NUM_SETS-1:0] mask_s5;

  crm_score #(
    .NUM_SETS (NUM_SETS)
  ) u_score (
    .clk                  (clk),
    .motion_s1            (motion_s1),
    .magnitude_s4         (magnitude_s4),
    .gradient_threshold_0 (gradient_threshold_0),
    .gradient_threshold_1 (gradient_threshold_1),
    .gradient_threshold_2 (gradient_threshold_2),
    .motion_threshold_0   (motion_threshold_0),
    .motion_threshold_1   (motion_threshold_1),
    .motion_threshold_2   (motion_threshold_2),
    .mask_table           (mask_table),
    .mask_s5              (mask_s5)
  );

  // Form the candidates
  logic [7:0]             level_addr_s1;
  logic [7:0]             code_addr_s7;
  logic [127:0]           level_rdata;
  logic [127:0]           code_rdata;
  logic [2:0]             chosen_set_s8;
  logic [12*NUM_SETS-1:0] cost_s5;
  logic [11:0]            residual_s9;
  logic [7:0]             step_s9;
  logic [7:0]             code_low_s9;
  logic [7:0]             code_high_s9;

  crm_candidate #(
    .NUM_SETS (NUM_SETS)
  ) u_candidate (
    .clk           (clk),
    .intensity_s1  (intensity_s1),
    .level_addr_s1 (level_addr_s1),
    .level_rdata   (level_rdata),
    .code_addr_s7  (code_addr_s7),
    .code_rdata    (code_rdata),
    .chosen_set_s8 (chosen_set_s8),
    .cost_s5       (cost_s5),
    .residual_s9   (residual_s9),
    .step_s9       (step_s9),
    .code_low_s9   (code_low_s9),
    .code_high_s9  (code_high_s9)
  );

  // Choose the set
  crm_set_choice #(
    .NUM_SETS (NUM_SETS)
  ) u_set_choice (
    .clk      (clk),
    .reset    (reset),
    .cost_s5  (cost_s5),
    .mask_s5  (mask_s5),
    .penalty  (penalty),
    .valid_s7 (valid_stage[7]),
    .first_s7 (first_stage[7]),
    .state    (chosen_set_s8)
  );

  // Dither to a code
  logic [6:0] dither_addr_s7;
  logic [63:0] dither_rdata;
  logic [7:0] code_s10;

  crm_dither u_dither (
    .clk            (clk),
    .field_s1       (field_s1),
    .y_low_s1       (y_low_s1),
    .x_low_s1       (x_s1[3:0]),
    .dither_addr_s7 (dither_addr_s7),
    .dither_rdata   (dither_rdata),
    .residual_s9    (residual_s9),
    .step_s9        (step_s9),
    .code_low_s9    (code_low_s9),
    .code_high_s9   (code_high_s9),
    .code_s10       (code_s10)
  );

  // Map the code to a pattern
  logic [6:0]  pattern_addr_s10;
  logic [63:0] pattern_rdata;

  crm_pattern u_pattern (
    .clk              (clk),
    .reset            (reset),
    .valid_s12        (valid_stage[12]),
    .code_s10         (code_s10),
    .pattern_addr_s10 (pattern_addr_s10),
    .pattern_low      (pattern_rdata[23:0]),
    .pattern_high     (pattern_rdata[55:32]),
    .pattern          (pattern)
  );

  // Share the tables with the table port
  // Tables are accessed only while the lane is idle, so the table port and the
  // pixel path never drive one macro in the same cycle.
  logic level_select;
  logic code_select;
  logic dither_select;
  logic pattern_select;

  assign level_select = table_access & (table_region == 3'd1);
  assign code_select = table_access & (table_region == 3'd2);
  assign dither_select = table_access & (table_region == 3'd3);
  assign pattern_select = table_access & (table_region == 3'd4);

  crm_sram_256x128 u_level_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (valid_stage[1] | level_select),
    .we      (level_select & table_write),
    .addr    (table_access ? table_word : level_addr_s1),
    .wdata   (table_write_data),
    .rdata   (level_rdata)
  );

  crm_sram_256x128 u_code_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (valid_stage[7] | code_select),
    .we      (code_select & table_write),
    .addr    (table_access ? table_word : code_addr_s7),
    .wdata   (table_write_data),
    .rdata   (code_rdata)
  );

  crm_sram_128x64 u_dither_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (valid_stage[7] | dither_select),
    .we      (dither_select & table_write),
    .addr    (table_access ? table_word[6:0] : dither_addr_s7),
    .wdata   (table_write_data[63:0]),
    .rdata   (dither_rdata)
  );

  crm_sram_128x64 u_pattern_table (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (valid_stage[10] | pattern_select),
    .we      (pattern_select & table_write),
    .addr    (table_access ? table_word[6:0] : pattern_addr_s10),
    .wdata   (table_write_data[63:0]),
    .rdata   (pattern_rdata)
  );

  // Return table read data
  logic [2:0] read_region;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_region <= 3'd0;
    end else if (table_access) begin
      read_region <= table_region;
    end
  end

  always_comb begin
    case (read_region)
      3'd1:    table_read_data = level_rdata;
      3'd2:    table_read_data = code_rdata;
      3'd3:    table_read_data = {64'd0, dither_rdata};
      3'd4:    table_read_data = {64'd0, pattern_rdata};
      default: table_read_data = 128'd0;
    endcase
  end

  // Report a busy lane
  assign busy = (|valid_stage) | buffer_pending;

endmodule

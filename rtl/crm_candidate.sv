// Candidate unit

module crm_candidate #(
  parameter int NUM_SETS = 6
) (
  input  logic                   clk,
  input  logic [11:0]            intensity_s1,
  output logic [7:0]             level_addr_s1,
  input  logic [127:0]           level_rdata,
  output logic [7:0]             code_addr_s7,
  input  logic [127:0]           code_rdata,
  input  logic [2:0]             chosen_set_s8,
  output logic [12*NUM_SETS-1:0] cost_s5,
  output logic [11:0]            residual_s9,
  output logic [7:0]             step_s9,
  output logic [7:0]             code_low_s9,
  output logic [7:0]             code_high_s9
);

  // Address the level table in S1
  assign level_addr_s1 = intensity_s1[11:4];

  // Carry the intensity and bin
  logic [11:0] intensity_s2;
  logic [7:0]  bin_s3;
  logic [7:0]  bin_s4;
  logic [7:0]  bin_s5;
  logic [7:0]  bin_s6;
  logic [7:0]  bin_s7;

  always_ff @(posedge clk) begin
    intensity_s2 <= intensity_s1;
    bin_s3 <= intensity_s2[11:4];
    bin_s4 <= bin_s3;
    bin_s5 <= bin_s4;
    bin_s6 <= bin_s5;
    bin_s7 <= bin_s6;
  end

  assign code_addr_s7 = bin_s7;

  // Clip the S2 residual and its complement
  // Both differences are formed from the level word in parallel and the clip selects
  // between them, to keep the adder chain short after the SRAM read. The complement
  // needs only 13 bits, because its sign is read only when the residual is not negative.
  logic [11:0] residual_s3 [NUM_SETS];
  logic [11:0] complement_s3 [NUM_SETS];
  logic [7:0]  step_s3 [NUM_SETS];

  for (genvar set = 0; set < NUM_SETS; set++) begin : g_residual
    logic [7:0]  lower;
    logic [7:0]  step;
    logic [11:0] span;
    logic [12:0] difference;
    logic [12:0] room;
    logic        below;
    logic        above;

    assign lower = level_rdata[16*set +: 8];
    assign step = level_rdata[16*set+8 +: 8];
    assign span = {step, 4'b0};
    assign difference = {1'b0, intensity_s2} - {1'b0, lower, 4'b0};
    assign room = {1'b0, step, 4'b0} + {1'b0, lower, 4'b0} - {1'b0, intensity_s2};
    assign below = difference[12];
    assign above = room[12];

    always_ff @(posedge clk) begin
      step_s3[set] <= step;
      if (below) begin
        residual_s3[set] <= 12'd0;
        complement_s3[set] <= span;
      end else if (above) begin
        residual_s3[set] <= span;
        complement_s3[set] <= 12'd0;
      end else begin
        residual_s3[set] <= difference[11:0];
        complement_s3[set] <= room[11:0];
      end
    end
  end

  // Reduce the S3 cost product to carry-save form
  // The twelve partial products go through five levels of full adders, written as plain
  // logic so that synthesis keeps the tree. The carry-propagate addition waits for S4.
  logic [23:0] product_sum_s4 [NUM_SETS];
  logic [23:0] product_carry_s4 [NUM_SETS];

  for (genvar set = 0; set < NUM_SETS; set++) begin : g_cost
    logic [23:0] row [12];
    logic [23:0] level_1 [8];
    logic [23:0] level_2 [6];
    logic [23:0] level_3 [4];
    logic [23:0] level_4 [3];
    logic [23:0] level_5 [2];

    // Form the partial products
    for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_row
      assign row[bit_index] = complement_s3[set][bit_index] ? (24'(residual_s3[set]) << bit_index) : 24'd0;
    end

    // Reduce twelve rows to eight
    for (genvar group = 0; group < 4; group++) begin : g_level_1
      assign level_1[2*group] = row[3*group] ^ row[3*group+1] ^ row[3*group+2];
      assign level_1[2*group+1] = ((row[3*group] & row[3*group+1]) | (row[3*group] & row[3*group+2]) | (row[3*group+1] & row[3*group+2])) << 1;
    end

    // Reduce eight rows to six
    for (genvar group = 0; group < 2; group++) begin : g_level_2
      assign level_2[2*group] = level_1[3*group] ^ level_1[3*group+1] ^ level_1[3*group+2];
      assign level_2[2*group+1] = ((level_1[3*group] & level_1[3*group+1]) | (level_1[3*group] & level_1[3*group+2]) | (level_1[3*group+1] & level_1[3*group+2])) << 1;
    end
    assign level_2[4] = level_1[6];
    assign level_2[5] = level_1[7];

    // Reduce six rows to four
    for (genvar group = 0; group < 2; group++) begin : g_level_3
      assign level_3[2*group] = level_2[3*group] ^ level_2[3*group+1] ^ level_2[3*group+2];
      assign level_3[2*group+1] = ((level_2[3*group] & level_2[3*group+1]) | (level_2[3*group] & level_2[3*group+2]) | (level_2[3*group+1] & level_2[3*group+2])) << 1;
    end

    // Reduce four rows to three
    assign level_4[0] = level_3[0] ^ level_3[1] ^ level_3[2];
    assign level_4[1] = ((level_3[0] & level_3[1]) | (level_3[0] & level_3[2]) | (level_3[1] & level_3[2])) << 1;
    assign level_4[2] = level_3[3];

    // Reduce three rows to two
    assign level_5[0] = level_4[0] ^ level_4[1] ^ level_4[2];
    assign level_5[1] = ((level_4[0] & level_4[1]) | (level_4[0] & level_4[2]) | (level_4[1] & level_4[2])) << 1;

    always_ff @(posedge clk) begin
      product_sum_s4[set] <= level_5[0];
      product_carry_s4[set] <= level_5[1];
    end

    // Add in S4, drop four bits and saturate the cost to 12 bits
    logic [23:0] product;

    assign product = product_sum_s4[set] + product_carry_s4[set];

    always_ff @(posedge clk) begin
      if (|product[23:16]) begin
        cost_s5[12*set +: 12] <= 12'hfff;
      end else begin
        cost_s5[12*set +: 12] <= product[15:4];
      end
    end
  end

  // Carry residual and step of every set to S8
  logic [19:0] carried_s4 [NUM_SETS];
  logic [19:0] carried_s5 [NUM_SETS];
  logic [19:0] carried_s6 [NUM_SETS];
  logic [19:0] carried_s7 [NUM_SETS];
  logic [19:0] carried_s8 [NUM_SETS];

  always_ff @(posedge clk) begin
    for (int set = 0; set < NUM_SETS; set++) begin
      carried_s4[set] <= {step_s3[set], residual_s3[set]};
      carried_s5[set] <= carried_s4[set];
      carried_s6[set] <= carried_s5[set];
      carried_s7[set] <= carried_s6[set];
      carried_s8[set] <= carried_s7[set];
    end
  end

  // Select the chosen set in S8
  logic [19:0] chosen_carried_s8;
  logic [15:0] chosen_codes_s8;

  always_comb begin
    chosen_carried_s8 = 20'd0;
    chosen_codes_s8 = 16'd0;
    for (int set = 0; set < NUM_SETS; set++) begin
      if (chosen_set_s8 == 3'(set)) begin
        chosen_carried_s8 = chosen_carried_s8 | carried_s8[set];
        chosen_codes_s8 = chosen_codes_s8 | code_rdata[16*set +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    residual_s9 <= chosen_carried_s8[11:0];
    step_s9 <= chosen_carried_s8[19:12];
    code_low_s9 <= chosen_codes_s8[7:0];
    code_high_s9 <= chosen_codes_s8[15:8];
  end

endmodule

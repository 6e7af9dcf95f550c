// Lane registers and activation

module crm_lane_control (
  input  logic         clk,
  input  logic         reset,
  input  logic         pixel_valid,
  input  logic         pixel_sof,
  input  logic         lane_busy,
  input  logic         port_active,
  input  logic         register_write,
  input  logic [3:0]   register_index,
  input  logic [31:0]  register_write_data,
  output logic [31:0]  register_read_data,
  output logic         take,
  output logic         first,
  output logic         idle,
  output logic         clock_enable,
  output logic [10:0]  penalty,
  output logic [10:0]  gradient_threshold_0,
  output logic [10:0]  gradient_threshold_1,
  output logic [10:0]  gradient_threshold_2,
  output logic [3:0]   motion_threshold_0,
  output logic [3:0]   motion_threshold_1,
  output logic [3:0]   motion_threshold_2,
  output logic [127:0] mask_table
);

  logic enable;
  logic active;
  logic control_write;

  // Admit pixels
  assign take = pixel_valid & (active | (pixel_sof & enable));
  assign first = take & !active;
  assign idle = !enable & !active & !lane_busy;

  // Keep the gate open in reset, because every lane flop clears synchronously.
  assign clock_enable = take | lane_busy | port_active | reset;

  // Write the enable
  assign control_write = register_write & (register_index == 4'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
    end else if (control_write) begin
      enable <= register_write_data[0];
    end
  end

  // Track activation
  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (control_write && !register_write_data[0]) begin
      active <= 1'b0;
    end else if (take) begin
      active <= 1'b1;
    end
  end

  // Write the settings
  always_ff @(posedge clk) begin
    if (reset) begin
      penalty <= 11'd0;
      gradient_threshold_0 <= 11'd0;
      gradient_threshold_1 <= 11'd0;
      gradient_threshold_2 <= 11'd0;
      motion_threshold_0 <= 4'd0;
      motion_threshold_1 <= 4'd0;
      motion_threshold_2 <= 4'd0;
      mask_table <= 128'd0;
    end else if (register_write) begin
      case (register_index)
        4'd1: begin
          penalty <= register_write_data[10:0];
        end
        4'd2: begin
          gradient_threshold_0 <= register_write_data[10:0];
        end
        4'd3: begin
          gradient_threshold_1 <= register_write_data[10:0];
        end
        4'd4: begin
          gradient_threshold_2 <= register_write_data[10:0];
        end
        4'd5: begin
          motion_threshold_0 <= register_write_data[3:0];
          motion_threshold_1 <= register_write_data[7:4];
          motion_threshold_2 <= register_write_data[11:8];
        end
        4'd8: begin
          mask_table[31:0] <= register_write_data;
        end
        4'd9: begin
          mask_table[63:32] <= register_write_data;
        end
        4'd10: begin
          mask_table[95:64] <= register_write_data;
        end
        4'd11: begin
          mask_table[127:96] <= register_write_data;
        end
        default: begin
        end
      endcase
    end
  end

  // Read back registers
  always_comb begin
    case (register_index)
      4'd0: register_read_data = {29'd0, idle, active, enable};
      4'd1: register_read_data = {21'd0, penalty};
      4'd2: register_read_data = {21'd0, gradient_threshold_0};
      4'd3: register_read_data = {21'd0, gradient_threshold_1};
      4'd4: register_read_data = {21'd0, gradient_threshold_2};
      4'd5: register_read_data = {20'd0, motion_threshold_2, motion_threshold_1, motion_threshold_0};
      4'd8: register_read_data = mask_table[31:0];
      4'd9: register_read_data = mask_table[63:32];
      4'd10: register_read_data = mask_table[95:64];
      4'd11: register_read_data = mask_table[127:96];
      default: register_read_data = 32'd0;
    endcase
  end

endmodule

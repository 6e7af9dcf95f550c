// Applique-CRM top level

module crm #(
  parameter int NUM_SETS = 6,
  parameter int RING_STATION = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pix_in_valid,
  input  logic        pix_in_sof,
  input  logic        pix_in_eol,
  input  logic [35:0] pix_in_intensity,
  input  logic [11:0] pix_in_motion,
  output logic        code_out_valid,
  output logic [71:0] code_out_data,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [55:0] ring_out_data,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [7:0]  scan_out
);

  logic core_reset;
  logic ring_reset;

  // Synchronize the resets
  crm_reset_sync u_reset_sync_core (
    .clk       (clk),
    .reset_n   (rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  crm_reset_sync u_reset_sync_ring (
    .clk       (ring_clk),
    .reset_n   (ring_rst_n),
    .scan_mode (scan_mode),
    .reset     (ring_reset)
  );

  // Register the pixel stream
  logic        pixel_valid;
  logic        pixel_sof;
  logic        pixel_eol;
  logic [35:0] pixel_intensity;
  logic [11:0] pixel_motion;
  logic [11:0] pixel_x;
  logic [3:0]  pixel_y_low;
  logic [1:0]  pixel_rows_above;
  logic [12:0] pixel_len1;
  logic [12:0] pixel_len2;
  logic [1:0]  pixel_field;

  crm_input_stage u_input_stage (
    .clk              (clk),
    .reset            (core_reset),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .pix_in_intensity (pix_in_intensity),
    .pix_in_motion    (pix_in_motion),
    .valid            (pixel_valid),
    .sof              (pixel_sof),
    .eol              (pixel_eol),
    .intensity        (pixel_intensity),
    .motion           (pixel_motion),
    .x                (pixel_x),
    .y_low            (pixel_y_low),
    .rows_above       (pixel_rows_above),
    .len1             (pixel_len1),
    .len2             (pixel_len2),
    .field            (pixel_field),
    .code_out_valid   (code_out_valid)
  );

  // Serve the register ring
  logic [2:0]  request;
  logic        payload_write;
  logic [2:0]  payload_region;
  logic [9:0]  payload_index;
  logic [31:0] payload_data;
  logic [95:0] payload_staged;
  logic [2:0]  acknowledge;
  logic [5:0]  answer_status;
  logic [95:0] answer_read_data;

  crm_ring_station #(
    .RING_STATION (RING_STATION)
  ) u_ring_station (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .rst_n            (rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .request          (request),
    .payload_write    (payload_write),
    .payload_region   (payload_region),
    .payload_index    (payload_index),
    .payload_data     (payload_data),
    .payload_staged   (payload_staged),
    .acknowledge      (acknowledge),
    .answer_status    (answer_status),
    .answer_read_data (answer_read_data)
  );

  // Build the lanes
  for (genvar k = 0; k < 3; k++) begin : lane
    logic         take;
    logic         first;
    logic         idle;
    logic         busy;
    logic         port_active;
    logic         clock_enable;
    logic         gated_clk;
    logic         register_write;
    logic [3:0]   register_index;
    logic [31:0]  register_write_data;
    logic [31:0]  register_read_data;
    logic [10:0]  penalty;
    logic [10:0]  gradient_threshold_0;
    logic [10:0]  gradient_threshold_1;
    logic [10:0]  gradient_threshold_2;
    logic [3:0]   motion_threshold_0;
    logic [3:0]   motion_threshold_1;
    logic [3:0]   motion_threshold_2;
    logic [127:0] mask_table;
    logic         table_access;
    logic [2:0]   table_region;
    logic [7:0]   table_word;
    logic         table_write;
    logic [127:0] table_write_data;
    logic [127:0] table_read_data;
    logic [23:0]  pattern;

    crm_lane_control u_lane_control (
      .clk                  (clk),
      .reset                (core_reset),
      .pixel_valid          (pixel_valid),
      .pixel_sof            (pixel_sof),
      .lane_busy            (busy),
      .port_active          (port_active),
      .register_write       (register_write),
      .register_index       (register_index),
      .register_write_data  (register_write_data),
      .register_read_data   (register_read_data),
      .take                 (take),
      .first                (first),
      .idle                 (idle),
      .clock_enable         (clock_enable),
      .penalty              (penalty),
      .gradient_threshold_0 (gradient_threshold_0),
      .gradient_threshold_1 (gradient_threshold_1),
      .gradient_threshold_2 (gradient_threshold_2),
      .motion_threshold_0   (motion_threshold_0),
      .motion_threshold_1   (motion_threshold_1),
      .motion_threshold_2   (motion_threshold_2),
      .mask_table           (mask_table)
    );

    crm_table_port u_table_port (
      .clk                 (clk),
      .reset               (core_reset),
      .request             (request[k]),
      .payload_write       (payload_write),
      .payload_region      (payload_region),
      .payload_index       (payload_index),
      .payload_data        (payload_data),
      .payload_staged      (payload_staged),
      .acknowledge         (acknowledge[k]),
      .answer_status       (answer_status[2*k +: 2]),
      .answer_read_data    (answer_read_data[32*k +: 32]),
      .lane_idle           (idle),
      .register_read_data  (register_read_data),
      .register_write      (register_write),
      .register_index      (register_index),
      .register_write_data (register_write_data),
      .active              (port_active),
      .table_access        (table_access),
      .table_region        (table_region),
      .table_word          (table_word),
      .table_write         (table_write),
      .table_write_data    (table_write_data),
      .table_read_data     (table_read_data)
    );

    crm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clock_enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    crm_lane #(
      .NUM_SETS (NUM_SETS)
    ) u_lane (
      .clk                  (gated_clk),
      .reset                (core_reset),
      .scan_en              (scan_en),
      .take                 (take),
      .first                (first),
      .sof                  (pixel_sof),
      .eol                  (pixel_eol),
      .intensity            (pixel_intensity[12*k +: 12]),
      .motion               (pixel_motion[4*k +: 4]),
      .x                    (pixel_x),
      .y_low                (pixel_y_low),
      .rows_above           (pixel_rows_above),
      .len1                 (pixel_len1),
      .len2                 (pixel_len2),
      .field                (pixel_field),
      .penalty              (penalty),
      .gradient_threshold_0 (gradient_threshold_0),
      .gradient_threshold_1 (gradient_threshold_1),
      .gradient_threshold_2 (gradient_threshold_2),
      .motion_threshold_0   (motion_threshold_0),
      .motion_threshold_1   (motion_threshold_1),
      .motion_threshold_2   (motion_threshold_2),
      .mask_table           (mask_table),
      .table_access         (table_access),
      .table_region         (table_region),
      .table_word           (table_word),
      .table_write          (table_write),
      .table_write_data     (table_write_data),
      .table_read_data      (table_read_data),
      .busy                 (busy),
      .pattern              (pattern)
    );

    assign code_out_data[24*k +: 24] = pattern;
  end

  // Tie off scan outputs until the flow stitches the chains
  assign scan_out = 8'd0;

endmodule

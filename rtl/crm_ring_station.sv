// Register ring station

module crm_ring_station #(
  parameter int RING_STATION = 0
) (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [55:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [55:0] ring_out_data,
  output logic [2:0]  request,
  output logic        payload_write,
  output logic [2:0]  payload_region,
  output logic [9:0]  payload_index,
  output logic [31:0] payload_data,
  output logic [95:0] payload_staged,
  input  logic [2:0]  acknowledge,
  input  logic [5:0]  answer_status,
  input  logic [95:0] answer_read_data
);

  localparam logic [3:0]  STATION = 4'(RING_STATION);
  localparam logic [31:0] IDENTIFICATION = 32'h43524D01;
  localparam logic [1:0]  STATUS_OK = 2'd0;
  localparam logic [1:0]  STATUS_NO_ADDRESS = 2'd2;
  localparam logic [1:0]  STATUS_CORE_RESET = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    RELEASE,
    WAIT_ANSWER
  } phase_t;

  phase_t      phase;
  logic        in_full;
  logic [55:0] in_frame;
  logic        out_full;
  logic [55:0] out_frame;
  logic        armed;
  logic [2:0]  acknowledge_seen;
  logic        core_running_seen;
  logic        core_in_reset_seen;
  logic        frame_taken;
  logic        frame_sent;
  logic        frame_moved;

  // Synchronize acknowledges and core reset
  crm_sync #(
    .WIDTH (3)
  ) u_sync_acknowledge (
    .clk      (ring_clk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  crm_sync u_sync_core_reset (
    .clk      (ring_clk),
    .data_in  (rst_n),
    .data_out (core_running_seen)
  );

  assign core_in_reset_seen = !core_running_seen;

  // Mask the ring handshakes in reset
  // The slice flops clear one edge after reset starts, so the ports are gated with the reset itself.
  assign ring_in_ready = !in_full & armed & !ring_reset;
  assign ring_out_valid = out_full & !ring_reset;
  assign ring_out_data = out_frame;
  assign frame_taken = ring_in_valid & ring_in_ready;
  assign frame_sent = ring_out_valid & ring_out_ready;

  // Split the frame
  logic        is_request;
  logic        is_read;
  logic [1:0]  frame_lane;
  logic [2:0]  frame_region;
  logic [10:0] frame_index;
  logic [31:0] frame_data;
  logic        serve;

  assign is_request = !in_frame[55] & (in_frame[51:48] == STATION);
  assign is_read = in_frame[54];
  assign frame_lane = in_frame[47:46];
  assign frame_region = in_frame[45:43];
  assign frame_index = in_frame[42:32];
  assign frame_data = in_frame[31:0];
  assign serve = in_full & is_request & (phase == IDLE);

  // Decode the address
  logic        wide;
  logic        narrow;
  logic        in_table;
  logic        register_exists;
  logic        address_exists;
  logic        top_sub_word;
  logic [1:0]  sub_word;
  logic [7:0]  word;
  logic [12:0] tag;

  assign wide = (frame_region == 3'd1) | (frame_region == 3'd2);
  assign narrow = (frame_region == 3'd3) | (frame_region == 3'd4);
  assign in_table = wide | narrow;
  assign register_exists = (frame_index[10:4] == 7'd0)
                         & ((frame_index[3:0] <= 4'd5) | (frame_index[3:2] == 2'b10));
  assign address_exists = (frame_region == 3'd0) ? register_exists
                        : wide ? !frame_index[10]
                        : narrow & (frame_index[10:8] == 3'd0);
  assign top_sub_word = wide ? (frame_index[1:0] == 2'd3) : frame_index[0];
  assign sub_word = wide ? frame_index[1:0] : {1'b0, frame_index[0]};
  assign word = wide ? frame_index[9:2] : {1'b0, frame_index[7:1]};
  assign tag = {frame_lane, frame_region, word};

  // Stage lower sub-words
  logic [2:0]  staged_valid;
  logic [12:0] staged_tag;
  logic [95:0] staged_data;
  logic        tag_match;
  logic        staged_complete;
  logic        sub_word_write;
  logic        stage_now;
  logic        empty_staging;

  assign tag_match = staged_tag == tag;
  assign staged_complete = tag_match & staged_valid[0] & (narrow | (staged_valid[1] & staged_valid[2]));
  assign sub_word_write = (frame_lane != 2'd3) & address_exists & in_table & !is_read;
  assign stage_now = serve & sub_word_write & !top_sub_word;
  assign empty_staging = serve & sub_word_write & top_sub_word;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      staged_valid <= 3'd0;
    end else if (stage_now) begin
      staged_valid <= (tag_match ? staged_valid : 3'd0) | (3'd1 << sub_word);
    end else if (empty_staging) begin
      staged_valid <= 3'd0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (stage_now) begin
      staged_tag <= tag;
      case (sub_word)
        2'd0: staged_data[31:0] <= frame_data;
        2'd1: staged_data[63:32] <= frame_data;
        default: staged_data[95:64] <= frame_data;
      endcase
    end
  end

  // Answer locally where possible
  logic        send_to_lane;
  logic [1:0]  local_status;
  logic [31:0] local_read_data;

  always_comb begin
    send_to_lane = 1'b0;
    local_status = STATUS_OK;
    local_read_data = 32'd0;
    if (frame_lane == 2'd3) begin
      if (frame_region == 3'd0 && frame_index == 11'd0 && is_read) begin
        local_read_data = IDENTIFICATION;
      end else begin
        local_status = STATUS_NO_ADDRESS;
      end
    end else if (!address_exists) begin
      local_status = STATUS_NO_ADDRESS;
    end else if (sub_word_write && !top_sub_word) begin
      local_status = STATUS_OK;
    end else if (sub_word_write && !staged_complete) begin
      local_status = STATUS_NO_ADDRESS;
    end else if (core_in_reset_seen) begin
      local_status = STATUS_CORE_RESET;
    end else begin
      send_to_lane = 1'b1;
    end
  end

  // Select the lane answer
  logic        lane_acknowledged;
  logic [1:0]  lane_status;
  logic [31:0] lane_read_data;

  always_comb begin
    case (frame_lane)
      2'd0: begin
        lane_acknowledged = acknowledge_seen[0];
        lane_status = answer_status[1:0];
        lane_read_data = answer_read_data[31:0];
      end
      2'd1: begin
        lane_acknowledged = acknowledge_seen[1];
        lane_status = answer_status[3:2];
        lane_read_data = answer_read_data[63:32];
      end
      default: begin
        lane_acknowledged = acknowledge_seen[2];
        lane_status = answer_status[5:4];
        lane_read_data = answer_read_data[95:64];
      end
    endcase
  end

  // Form the response
  logic        answer_ready;
  logic [1:0]  response_status;
  logic [31:0] response_read_data;

  always_comb begin
    answer_ready = 1'b0;
    response_status = STATUS_CORE_RESET;
    response_read_data = 32'd0;
    case (phase)
      IDLE: begin
        answer_ready = serve & !send_to_lane;
        response_status = local_status;
        response_read_data = local_read_data;
      end
      RELEASE: begin
        answer_ready = core_in_reset_seen;
      end
      default: begin
        answer_ready = lane_acknowledged | core_in_reset_seen;
        if (lane_acknowledged) begin
          response_status = lane_status;
          response_read_data = lane_read_data;
        end
      end
    endcase
  end

  // Serve one request
  // A request rises only while the lane's acknowledge is low, which also covers a late
  // acknowledge from a request abandoned at a reset.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      phase <= IDLE;
      request <= 3'd0;
    end else begin
      case (phase)
        IDLE: begin
          if (serve && send_to_lane && !lane_acknowledged) begin
            phase <= WAIT_ANSWER;
            request <= 3'd1 << frame_lane;
          end else if (serve && send_to_lane) begin
            phase <= RELEASE;
          end
        end
        RELEASE: begin
          if (core_in_reset_seen) begin
            phase <= IDLE;
          end else if (!lane_acknowledged) begin
            phase <= WAIT_ANSWER;
            request <= 3'd1 << frame_lane;
          end
        end
        default: begin
          if (answer_ready) begin
            phase <= IDLE;
            request <= 3'd0;
          end
        end
      endcase
    end
  end

  // Drive the payload
  assign payload_write = !is_read;
  assign payload_region = frame_region;
  assign payload_index = frame_index[9:0];
  assign payload_data = frame_data;
  assign payload_staged = staged_data;

  // Hold the incoming frame
  // The frame is turned into its response in place and then leaves like any passing frame.
  assign frame_moved = in_full & !is_request & (!out_full | frame_sent);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      in_full <= 1'b0;
    end else if (frame_taken) begin
      in_full <= 1'b1;
    end else if (frame_moved) begin
      in_full <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_taken) begin
      in_frame <= ring_in_data;
    end else if (answer_ready) begin
      in_frame[55] <= 1'b1;
      in_frame[53:52] <= response_status;
      if (is_read) begin
        in_frame[31:0] <= response_read_data;
      end
    end
  end

  // Hold the outgoing frame
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_full <= 1'b0;
    end else if (frame_moved) begin
      out_full <= 1'b1;
    end else if (frame_sent) begin
      out_full <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (frame_moved) begin
      out_frame <= in_frame;
    end
  end

  // Wait for acknowledges after ring reset
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      armed <= 1'b0;
    end else if (acknowledge_seen == 3'd0) begin
      armed <= 1'b1;
    end
  end

endmodule

// Lane table port

module crm_table_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         request,
  input  logic         payload_write,
  input  logic [2:0]   payload_region,
  input  logic [9:0]   payload_index,
  input  logic [31:0]  payload_data,
  input  logic [95:0]  payload_staged,
  output logic         acknowledge,
  output logic [1:0]   answer_status,
  output logic [31:0]  answer_read_data,
  input  logic         lane_idle,
  input  logic [31:0]  register_read_data,
  output logic         register_write,
  output logic [3:0]   register_index,
  output logic [31:0]  register_write_data,
  output logic         active,
  output logic         table_access,
  output logic [2:0]   table_region,
  output logic [7:0]   table_word,
  output logic         table_write,
  output logic [127:0] table_write_data,
  input  logic [127:0] table_read_data
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;

  typedef enum logic [2:0] {
    WAIT_LOW,
    READY,
    DECIDE,
    ACCESS,
    COLLECT,
    ANSWERED
  } port_state_t;

  port_state_t state;
  logic        request_seen;
  logic        capture;
  logic        payload_wide;
  logic [1:0]  sub_word;
  logic        is_register;
  logic        allowed;
  logic [31:0] read_sub_word;

  // Synchronize the request
  crm_sync u_sync_request (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Capture the payload
  // The station holds the payload from before the request rises, so these flops load on the
  // synchronized request alone.
  assign capture = (state == READY) & request_seen;
  assign payload_wide = (payload_region == 3'd1) | (payload_region == 3'd2);

  always_ff @(posedge clk) begin
    if (capture) begin
      table_write <= payload_write;
      table_region <= payload_region;
      register_index <= payload_index[3:0];
      table_word <= payload_wide ? payload_index[9:2] : {1'b0, payload_index[7:1]};
      sub_word <= payload_wide ? payload_index[1:0] : {1'b0, payload_index[0]};
      table_write_data[31:0] <= payload_staged[31:0];
      table_write_data[63:32] <= payload_wide ? payload_staged[63:32] : payload_data;
      table_write_data[95:64] <= payload_staged[95:64];
      table_write_data[127:96] <= payload_data;
    end
  end

  // Decide on the request
  assign is_register = table_region == 3'd0;
  assign allowed = lane_idle | (is_register & (!table_write | (register_index == 4'd0)));
  assign register_write = (state == DECIDE) & is_register & table_write & allowed;
  assign register_write_data = table_write_data[127:96];
  assign active = (state == DECIDE) | (state == ACCESS) | (state == COLLECT);

  // Select the sub-word read
  always_comb begin
    case (sub_word)
      2'd0: read_sub_word = table_read_data[31:0];
      2'd1: read_sub_word = table_read_data[63:32];
      2'd2: read_sub_word = table_read_data[95:64];
      default: read_sub_word = table_read_data[127:96];
    endcase
  end

  // Run the handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WAIT_LOW;
      acknowledge <= 1'b0;
      table_access <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= READY;
          end
        end
        READY: begin
          if (request_seen) begin
            state <= DECIDE;
          end
        end
        DECIDE: begin
          if (!allowed || is_register) begin
            state <= ANSWERED;
            acknowledge <= 1'b1;
          end else begin
            state <= ACCESS;
            table_access <= 1'b1;
          end
        end
        ACCESS: begin
          table_access <= 1'b0;
          if (table_write) begin
            state <= ANSWERED;
            acknowledge <= 1'b1;
          end else begin
            state <= COLLECT;
          end
        end
        COLLECT: begin
          state <= ANSWERED;
          acknowledge <= 1'b1;
        end
        default: begin
          if (!request_seen) begin
            state <= READY;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Load the answer
  // These flops have no reset, so an acknowledged answer survives a core reset until the station
  // has taken it.
  always_ff @(posedge clk) begin
    if (state == DECIDE && !allowed) begin
      answer_status <= STATUS_BUSY;
      answer_read_data <= 32'd0;
    end else if (state == DECIDE && is_register) begin
      answer_status <= STATUS_OK;
      answer_read_data <= register_read_data;
    end else if (state == ACCESS && table_write) begin
      answer_status <= STATUS_OK;
      answer_read_data <= 32'd0;
    end else if (state == COLLECT) begin
      answer_status <= STATUS_OK;
      answer_read_data <= read_sub_word;
    end
  end

endmodule

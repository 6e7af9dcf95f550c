// Applique-CRM reference model

package crm_model_pkg;

  localparam int NUM_LANES = 3;
  localparam int NUM_SETS = 6;
  localparam int LATENCY = 14;
  localparam int MAX_LINE = 4096;
  localparam int RING_STATION = 0;
  localparam logic [31:0] IDENTIFICATION = 32'h43524D01;

  // frame kinds
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_WRITE_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_READ_RESPONSE = 2'd3;

  // answer status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_BUSY = 2'd1;
  localparam logic [1:0] STATUS_NO_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd3;

  // regions
  localparam logic [2:0] REGION_REGISTERS = 3'd0;
  localparam logic [2:0] REGION_LEVEL = 3'd1;
  localparam logic [2:0] REGION_CODE = 3'd2;
  localparam logic [2:0] REGION_DITHER = 3'd3;
  localparam logic [2:0] REGION_PATTERN = 3'd4;

  // lane registers
  localparam int REGISTER_CONTROL = 0;
  localparam int REGISTER_PENALTY = 1;
  localparam int REGISTER_GRADIENT_THRESHOLD = 2;
  localparam int REGISTER_MOTION_THRESHOLDS = 5;
  localparam int REGISTER_MASK_TABLE = 8;

  typedef logic [55:0] frame_t;

  // read frame fields
  function automatic frame_t make_frame(logic [1:0] kind, logic [3:0] station, logic [1:0] lane, logic [2:0] region,
                                        logic [10:0] index, logic [31:0] data);
    return {kind, STATUS_OK, station, lane, region, index, data};
  endfunction

  function automatic logic [1:0] frame_kind(frame_t frame);
    return frame[55:54];
  endfunction

  function automatic logic [1:0] frame_status(frame_t frame);
    return frame[53:52];
  endfunction

  function automatic logic [3:0] frame_station(frame_t frame);
    return frame[51:48];
  endfunction

  function automatic logic [1:0] frame_lane(frame_t frame);
    return frame[47:46];
  endfunction

  function automatic logic [2:0] frame_region(frame_t frame);
    return frame[45:43];
  endfunction

  function automatic logic [10:0] frame_index(frame_t frame);
    return frame[42:32];
  endfunction

  function automatic logic [31:0] frame_data(frame_t frame);
    return frame[31:0];
  endfunction

  function automatic bit frame_is_request(frame_t frame);
    return frame[55] == 1'b0 && frame[51:48] == 4'(RING_STATION);
  endfunction

  // Turn a request into its response with the given status and data.
  function automatic frame_t make_response(frame_t request, logic [1:0] status, logic [31:0] data);
    frame_t response = request;
    response[55] = 1'b1;
    response[53:52] = status;
    response[31:0] = data;
    return response;
  endfunction

  // table shapes
  function automatic int table_subwords(logic [2:0] region);
    return (region == REGION_LEVEL || region == REGION_CODE) ? 4 : 2;
  endfunction

  function automatic int table_words(logic [2:0] region);
    return (region == REGION_LEVEL || region == REGION_CODE) ? 256 : 128;
  endfunction

  function automatic logic [31:0] register_mask(int index);
    case (index)
      REGISTER_CONTROL: return 32'h1;
      REGISTER_PENALTY: return 32'h7ff;
      2, 3, 4: return 32'h7ff;
      REGISTER_MOTION_THRESHOLDS: return 32'hfff;
      8, 9, 10, 11: return 32'hffff_ffff;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_exists(int index);
    return (index >= 0 && index <= 5) || (index >= 8 && index <= 11);
  endfunction

  // Pick the set with the lowest score, ties to the state, then to the lowest index.
  function automatic int choose_set(int cost[NUM_SETS], logic [7:0] permitted, int state, int penalty);
    int best = -1;
    int best_score = 0;
    for (int j = 0; j < NUM_SETS; j++) begin
      int score;
      if (!permitted[j]) continue;
      score = cost[j] + ((j == state) ? 0 : penalty);
      if (best < 0 || score < best_score) begin
        best = j;
        best_score = score;
      end
    end
    if (permitted[state] && cost[state] == best_score) best = state;
    return best;
  endfunction

  class crm_model;

    // tables
    logic [127:0] level_table[NUM_LANES][256];
    logic [127:0] code_table[NUM_LANES][256];
    logic [63:0] dither_table[NUM_LANES][128];
    logic [63:0] pattern_table[NUM_LANES][128];

    bit known[NUM_LANES][5][256];
    bit used_unknown[NUM_LANES];

    // lane registers other than control
    logic [10:0] penalty[NUM_LANES];
    logic [10:0] gradient_threshold[NUM_LANES][3];
    logic [11:0] motion_thresholds[NUM_LANES];
    logic [31:0] mask_table[NUM_LANES][4];

    // station staging
    bit staging_valid[4];
    logic [1:0] staging_lane;
    logic [2:0] staging_region;
    logic [7:0] staging_word;
    logic [31:0] staging_data[4];

    // stream counters
    int column;
    int row;
    logic [1:0] field;
    int next_column;
    int next_row;
    int length_above1;
    int length_above2;

    // line store, rotated at each end of line
    byte unsigned lines[NUM_LANES][3][MAX_LINE];
    int slot_current;
    int slot_above1;
    int slot_above2;

    // last pixel, per lane
    int gradient[NUM_LANES];
    logic [7:0] permitted[NUM_LANES];
    int cost[NUM_LANES][NUM_SETS];
    int residual[NUM_LANES][NUM_SETS];
    int step[NUM_LANES][NUM_SETS];
    logic [7:0] code_low[NUM_LANES][NUM_SETS];
    logic [7:0] code_high[NUM_LANES][NUM_SETS];
    logic [7:0] threshold[NUM_LANES];

    function new();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        for (int word = 0; word < 256; word++) begin
          level_table[lane][word] = 'x;
          code_table[lane][word] = 'x;
        end
        for (int word = 0; word < 128; word++) begin
          dither_table[lane][word] = 'x;
          pattern_table[lane][word] = 'x;
        end
        for (int region = 0; region < 5; region++)
          for (int word = 0; word < 256; word++) known[lane][region][word] = 0;
      end
      clear_staging();
      core_reset();
    endfunction

    // Return registers, counters and line store to their reset state.
    function void core_reset();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        penalty[lane] = '0;
        motion_thresholds[lane] = '0;
        for (int i = 0; i < 3; i++) gradient_threshold[lane][i] = '0;
        for (int i = 0; i < 4; i++) mask_table[lane][i] = '0;
      end
      column = 0;
      row = 0;
      field = 2'd0;
      next_column = 0;
      next_row = 0;
      length_above1 = 0;
      length_above2 = 0;
      slot_current = 0;
      slot_above1 = 1;
      slot_above2 = 2;
    endfunction

    function void clear_staging();
      for (int i = 0; i < 4; i++) begin
        staging_valid[i] = 0;
        staging_data[i] = '0;
      end
      staging_lane = '0;
      staging_region = '0;
      staging_word = '0;
    endfunction

    // Station checks 1 to 4, with their effect on the staging. Returns 1 when the
    // answer is decided here; otherwise the request crosses to the lane and word
    // holds the assembled table word of a write.
    function bit station_decode(frame_t request, output logic [1:0] status, output logic [31:0] data,
                                output logic [127:0] word);
      logic [1:0] lane = frame_lane(request);
      logic [2:0] region = frame_region(request);
      int index = int'(frame_index(request));
      bit write = frame_kind(request) == KIND_WRITE;
      int subwords;
      int subword;
      int word_address;

      word = '0;
      status = STATUS_OK;
      data = write ? frame_data(request) : 32'h0;

      // answer the common registers
      if (lane == 2'd3) begin
        if (!write && region == REGION_REGISTERS && index == 0) data = IDENTIFICATION;
        else status = STATUS_NO_ADDRESS;
        return 1;
      end

      // check the address range
      if (region > REGION_PATTERN) begin
        status = STATUS_NO_ADDRESS;
        return 1;
      end
      if (region == REGION_REGISTERS) begin
        if (!register_exists(index)) begin
          status = STATUS_NO_ADDRESS;
          return 1;
        end
        return 0;
      end
      subwords = table_subwords(region);
      if (index >= table_words(region) * subwords) begin
        status = STATUS_NO_ADDRESS;
        return 1;
      end
      if (!write) return 0;

      subword = index % subwords;
      word_address = index / subwords;

      // stage a lower sub-word
      if (subword < subwords - 1) begin
        if (staging_lane != lane || staging_region != region || staging_word != 8'(word_address)) begin
          clear_staging();
          staging_lane = lane;
          staging_region = region;
          staging_word = 8'(word_address);
        end
        staging_valid[subword] = 1;
        staging_data[subword] = frame_data(request);
        return 1;
      end

      // assemble the word on its highest sub-word
      begin
        bit complete = staging_lane == lane && staging_region == region && staging_word == 8'(word_address);
        for (int i = 0; i < subwords - 1; i++) begin
          if (!staging_valid[i]) complete = 0;
          word[32*i +: 32] = staging_data[i];
        end
        word[32*(subwords-1) +: 32] = frame_data(request);
        clear_staging();
        if (!complete) begin
          status = STATUS_NO_ADDRESS;
          return 1;
        end
      end
      return 0;
    endfunction

    // Carry out a write that the lane answered ok. Control is kept by the bench.
    function void commit_write(frame_t request, logic [127:0] word);
      int lane = int'(frame_lane(request));
      int index = int'(frame_index(request));
      logic [31:0] value = frame_data(request) & register_mask(index);
      case (frame_region(request))
        REGION_REGISTERS: begin
          if (index == REGISTER_PENALTY) penalty[lane] = value[10:0];
          else if (index >= 2 && index <= 4) gradient_threshold[lane][index-2] = value[10:0];
          else if (index == REGISTER_MOTION_THRESHOLDS) motion_thresholds[lane] = value[11:0];
          else if (index >= 8 && index <= 11) mask_table[lane][index-8] = value;
        end
        REGION_LEVEL: level_table[lane][index/4] = word;
        REGION_CODE: code_table[lane][index/4] = word;
        REGION_DITHER: dither_table[lane][index/2] = word[63:0];
        REGION_PATTERN: pattern_table[lane][index/2] = word[63:0];
        default: ;
      endcase
      if (frame_region(request) != REGION_REGISTERS) known[lane][frame_region(request)][index / table_subwords(frame_region(request))] = 1;
    endfunction

    // Forget a table word whose write may or may not have been carried out.
    function void forget_word(int lane, logic [2:0] region, int word_address);
      known[lane][region][word_address] = 0;
    endfunction

    // Value of a register (other than control) or table sub-word as read through the ring.
    function logic [31:0] read_value(frame_t request);
      int lane = int'(frame_lane(request));
      int index = int'(frame_index(request));
      case (frame_region(request))
        REGION_REGISTERS: begin
          if (index == REGISTER_PENALTY) return 32'(penalty[lane]);
          if (index >= 2 && index <= 4) return 32'(gradient_threshold[lane][index-2]);
          if (index == REGISTER_MOTION_THRESHOLDS) return 32'(motion_thresholds[lane]);
          if (index >= 8 && index <= 11) return mask_table[lane][index-8];
          return 32'h0;
        end
        REGION_LEVEL: return level_table[lane][index/4][32*(index%4) +: 32];
        REGION_CODE: return code_table[lane][index/4][32*(index%4) +: 32];
        REGION_DITHER: return dither_table[lane][index/2][32*(index%2) +: 32];
        REGION_PATTERN: return pattern_table[lane][index/2][32*(index%2) +: 32];
        default: return 32'h0;
      endcase
    endfunction

    // Window value of row above or current row at a clamped column
    function int window_value(int lane, int row_offset, int window_column);
      int at = (window_column < 0) ? 0 : window_column;
      if (row_offset == 1) begin
        if (row >= 1 && at < length_above1) return lines[lane][slot_above1][at];
      end else if (row_offset == 2) begin
        if (row >= 2 && at < ((length_above2 < length_above1) ? length_above2 : length_above1))
          return lines[lane][slot_above2][at];
      end
      return lines[lane][slot_current][at];
    endfunction

    // Advance the stream counters and work out every lane's candidates for a taken pixel.
    function void take_pixel(bit sof, bit eol, logic [35:0] intensity, logic [11:0] motion);
      // find the position
      if (sof) begin
        column = 0;
        row = 0;
        field = field + 2'd1;
      end else begin
        column = next_column;
        row = next_row;
      end

      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int value = int'(intensity[12*lane +: 12]);
        int motion_value = int'(motion[4*lane +: 4]);
        int w[3][3];
        int gx;
        int gy;
        int gradient_class;
        int motion_class;
        int entry;
        logic [127:0] level_word;
        logic [127:0] code_word;
        logic [63:0] dither_word;
        int bin = value >> 4;

        lines[lane][slot_current][column] = byte'(value >> 4);
        used_unknown[lane] = !known[lane][REGION_LEVEL][bin] || !known[lane][REGION_CODE][bin];

        // form the Sobel window
        for (int i = 0; i < 3; i++)
          for (int j = 0; j < 3; j++)
            w[i][j] = window_value(lane, 2 - i, column - 2 + j);
        gx = (w[0][2] + 2 * w[1][2] + w[2][2]) - (w[0][0] + 2 * w[1][0] + w[2][0]);
        gy = (w[2][0] + 2 * w[2][1] + w[2][2]) - (w[0][0] + 2 * w[0][1] + w[0][2]);
        gradient[lane] = ((gx < 0) ? -gx : gx) + ((gy < 0) ? -gy : gy);

        // look up the mask
        gradient_class = 0;
        for (int i = 0; i < 3; i++)
          if (gradient[lane] >= int'(gradient_threshold[lane][i])) gradient_class++;
        motion_class = 0;
        for (int i = 0; i < 3; i++)
          if (motion_value >= int'(motion_thresholds[lane][4*i +: 4])) motion_class++;
        entry = 4 * motion_class + gradient_class;
        permitted[lane] = mask_table[lane][entry / 4][8 * (entry % 4) +: 8] | 8'h01;

        // form the candidates
        level_word = level_table[lane][bin];
        code_word = code_table[lane][bin];
        for (int j = 0; j < NUM_SETS; j++) begin
          int lower = int'(level_word[16*j +: 8]);
          int r = value - 16 * lower;
          int c;
          step[lane][j] = 16 * int'(level_word[16*j+8 +: 8]);
          if (r < 0) r = 0;
          if (r > step[lane][j]) r = step[lane][j];
          residual[lane][j] = r;
          c = (r * (step[lane][j] - r)) >> 4;
          cost[lane][j] = (c > 4095) ? 4095 : c;
          code_low[lane][j] = code_word[16*j +: 8];
          code_high[lane][j] = code_word[16*j+8 +: 8];
        end

        // read the dither threshold
        dither_word = dither_table[lane][32 * int'(field) + 2 * (row % 16) + ((column >> 3) & 1)];
        if (!known[lane][REGION_DITHER][32 * int'(field) + 2 * (row % 16) + ((column >> 3) & 1)]) used_unknown[lane] = 1;
        threshold[lane] = dither_word[8 * (column % 8) +: 8];
      end

      // advance the position and the line store
      if (eol) begin
        int spare = slot_above2;
        next_column = 0;
        next_row = row + 1;
        length_above2 = length_above1;
        length_above1 = column + 1;
        slot_above2 = slot_above1;
        slot_above1 = slot_current;
        slot_current = spare;
      end else begin
        next_column = (column + 1) % MAX_LINE;
        next_row = row;
      end
    endfunction

    // Pattern of the last taken pixel for a lane in the given state; the state moves to the chosen set.
    function logic [23:0] lane_result(int lane, inout int state);
      int chosen;
      int set_cost[NUM_SETS];
      logic [7:0] code;
      logic [63:0] pattern_word;
      for (int j = 0; j < NUM_SETS; j++) set_cost[j] = cost[lane][j];
      chosen = choose_set(set_cost, permitted[lane], state, int'(penalty[lane]));
      state = chosen;
      if (256 * residual[lane][chosen] > int'(threshold[lane]) * step[lane][chosen]) code = code_high[lane][chosen];
      else code = code_low[lane][chosen];
      pattern_word = pattern_table[lane][code[7:1]];
      if (!known[lane][REGION_PATTERN][code[7:1]]) used_unknown[lane] = 1;
      return code[0] ? pattern_word[55:32] : pattern_word[23:0];
    endfunction

  endclass

endpackage

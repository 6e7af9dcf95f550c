// Applique-CRM testbench checks

package crm_bench_pkg;
  import crm_model_pkg::*;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int SCENE_ROWS = 6;

  // Per-lane state of the bench's view of a lane; several exist while a control write is in flight.
  class lane_candidate;
    int lane;
    bit enable;
    bit active;
    int state;
    bit pending;
    bit pending_enable;
    logic [23:0] expected[$];

    function lane_candidate clone();
      lane_candidate copy = new();
      copy.lane = lane;
      copy.enable = enable;
      copy.active = active;
      copy.state = state;
      copy.pending = pending;
      copy.pending_enable = pending_enable;
      copy.expected = expected;
      return copy;
    endfunction

    function void apply_pending();
      enable = pending_enable;
      if (!pending_enable) begin
        active = 0;
        state = 0;
      end
      pending = 0;
    endfunction

    function void reset();
      enable = 0;
      active = 0;
      state = 0;
      pending = 0;
    endfunction
  endclass

  // One ring frame from offer to answer
  class ring_entry;
    frame_t request;
    bit passthrough;
    bit decided;
    logic [1:0] status;
    logic [31:0] data;
    logic [127:0] word;
    logic [3:0] allowed;
    bit check_control;
    logic [31:0] control_expect;
    bit collect;
    bit unchecked_read;
    logic [31:0] value_at_take;
    realtime taken_at;
  endclass

  // pixel stream
  typedef struct packed {
    logic valid;
    logic sof;
    logic eol;
    logic [35:0] intensity;
    logic [11:0] motion;
  } pixel_t;

  // expected outputs in pixel order
  typedef struct packed {
    longint taken_edge;
    logic optional;
  } expected_t;

  // table words and registers whose write may or may not have been done
  typedef struct packed {
    logic [1:0] lane;
    logic [2:0] region;
    logic [10:0] index;
    logic [127:0] old_value;
    logic [127:0] new_value;
  } uncertain_t;

  class crm_bench;
    crm_model model = new();
    int seed = 1;
    int errors = 0;
    logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

    // Arrays of queues are avoided because Verilator 5.046 mixes up their elements inside loops.
    lane_candidate candidates[$];
    longint last_take_edge[NUM_LANES];
    int forks_seen[NUM_LANES];
    int sof_races = 0;

    // pixel stream
    pixel_t pixel_queue[$];
    bit pixel_pause = 0;
    bit resume_on_rise = 0;
    bit stream_on = 0;
    longint clk_edges = 0;
    longint pixels_taken = 0;
    longint outputs_checked = 0;
    longint outputs_unknown_until = 3;
    expected_t expected_queue[$];

    // core reset
    bit request_rst_fall = 0;
    bit request_rst_rise = 0;
    bit core_reset_held = 0;
    longint reset_fall_edge = 0;
    longint reset_rise_edge = -1;
    realtime core_reset_fall_time[$];
    realtime core_reset_rise_time[$];

    // throughput window
    bit measure = 0;
    longint measure_first_edge = -1;
    longint measure_last_edge = -1;
    longint measure_pixels = 0;
    longint first_output_edge = -1;

    // ring
    ring_entry send_queue[$];
    ring_entry outstanding[$];
    ring_entry offered;
    frame_t collected[$];
    longint ring_edges = 0;
    longint frames_answered = 0;
    bit ring_backpressure = 0;
    bit ring_reset_active = 0;
    longint ring_reset_fall_edge = 0;
    longint ring_reset_rise_edge = -1;
    bit ring_flushed = 1;
    bit ring_power_up = 1;
    uncertain_t uncertain[$];

    // scenes
    int lane_bins[NUM_LANES][256];
    int bin_count[NUM_LANES];
    logic [7:0] lane_codes[NUM_LANES][256];
    int code_count[NUM_LANES];

    function new();
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        lane_candidate first = new();
        first.lane = lane;
        first.reset();
        candidates.push_back(first);
        last_take_edge[lane] = -100;
        forks_seen[lane] = 0;
        bin_count[lane] = 0;
        code_count[lane] = 0;
      end
    endfunction

    // draw random numbers
    function logic [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state[47:16];
    endfunction

    function int random_range(int low, int high);
      return low + int'(random_word() % 32'(high - low + 1));
    endfunction

    function bit random_chance(int percent);
      return random_range(0, 99) < percent;
    endfunction

    // report an error
    function void fail(string text);
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, text);
      if (errors >= 20) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $finish;
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Pixel side

    function void core_reset_begin();
      int keep = 0;
      reset_fall_edge = clk_edges;
      reset_rise_edge = -1;
      core_reset_held = 1;
      core_reset_fall_time.push_back($realtime);

      // Keep the outputs due before the reset can act; the one at its second edge may go either way.
      foreach (expected_queue[i]) begin
        if (expected_queue[i].taken_edge + 13 <= reset_fall_edge + 2) keep++;
        if (expected_queue[i].taken_edge + 13 == reset_fall_edge + 2) expected_queue[i].optional = 1;
      end
      while (expected_queue.size() > keep) void'(expected_queue.pop_back());
      foreach (candidates[c]) begin
        lane_candidate candidate = candidates[c];
        while (candidate.expected.size() > keep) void'(candidate.expected.pop_back());
        candidate.reset();
      end
      model.core_reset();
    endfunction

    function void process_pixel(bit sof, bit eol, logic [35:0] intensity, logic [11:0] motion);
      model.take_pixel(sof, eol, intensity, motion);
      expected_queue.push_back('{taken_edge: clk_edges, optional: 1'b0});
      pixels_taken++;

      // fork where a write in flight would change this pixel
      begin
        lane_candidate forked[$];
        foreach (candidates[c]) begin
          lane_candidate candidate = candidates[c];
          if (candidate.pending) begin
            bit take_now = candidate.active || (sof && candidate.enable);
            bit take_after = (candidate.pending_enable && candidate.active) || (sof && candidate.pending_enable);
            if (take_now != take_after) begin
              lane_candidate copy = candidate.clone();
              copy.apply_pending();
              forked.push_back(copy);
              forks_seen[candidate.lane]++;
              if (sof && candidate.pending_enable && !candidate.active) sof_races++;
            end
          end
        end
        foreach (forked[f]) candidates.push_back(forked[f]);
        if (candidates.size() > 1000) fail("too many open outcomes of control writes");
      end

      // step every candidate
      foreach (candidates[c]) begin
        lane_candidate candidate = candidates[c];
        int lane = candidate.lane;
        logic [23:0] result = '0;
        if (candidate.active || (sof && candidate.enable)) begin
          int state;
          if (!candidate.active) begin
            candidate.active = 1;
            candidate.state = 0;
          end
          state = candidate.state;
          model.used_unknown[lane] = 0;
          result = model.lane_result(lane, state);
          if (model.used_unknown[lane])
            fail($sformatf("lane %0d: the bench uses a table word it never loaded (x %0d, y %0d)", lane, model.column, model.row));
          candidate.state = state;
          last_take_edge[lane] = clk_edges;
        end
        candidate.expected.push_back(result);
      end
    endfunction

    function void check_outputs(logic code_out_valid, logic [71:0] code_out_data);
      longint cycle = clk_edges;
      if (cycle < outputs_unknown_until) return;
      if (expected_queue.size() > 0 && expected_queue[0].taken_edge + 13 < cycle) begin
        fail($sformatf("no output for the pixel taken at edge %0d", expected_queue[0].taken_edge));
        void'(expected_queue.pop_front());
        foreach (candidates[c]) void'(candidates[c].expected.pop_front());
      end
      if (expected_queue.size() > 0 && expected_queue[0].taken_edge + 13 == cycle) begin
        expected_t entry = expected_queue.pop_front();
        if (!code_out_valid && entry.optional && code_out_data == '0) begin
          foreach (candidates[c]) void'(candidates[c].expected.pop_front());
          return;
        end
        if (!code_out_valid) fail($sformatf("code_out_valid low for the pixel taken at edge %0d", entry.taken_edge));
        if (first_output_edge < 0 && code_out_valid) first_output_edge = cycle;
        outputs_checked++;
        begin
          logic [23:0] value[$];
          lane_candidate kept[$];
          foreach (candidates[c]) value.push_back(candidates[c].expected.pop_front());
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            logic [23:0] seen = code_out_data[24*lane +: 24];
            int first = -1;
            int matched = 0;
            int outcomes = 0;
            foreach (candidates[c])
              if (candidates[c].lane == lane) begin
                outcomes++;
                if (first < 0) first = c;
                if (value[c] === seen) begin
                  kept.push_back(candidates[c]);
                  matched++;
                end
              end
            if (matched == 0) begin
              fail($sformatf("lane %0d mismatch for the pixel taken at edge %0d: got %06h, expected %06h%s", lane, entry.taken_edge,
                             seen, value[first], outcomes > 1 ? " or another allowed outcome" : ""));
              kept.push_back(candidates[first]);
            end
          end
          candidates = kept;
        end
      end else if (code_out_valid || code_out_data != '0) begin
        fail($sformatf("output in a cycle with no pixel due (valid %0b, data %018h)", code_out_valid, code_out_data));
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Ring side

    function bit core_reset_seen(realtime from, realtime to, output bit whole);
      bit overlap = 0;
      whole = 0;
      foreach (core_reset_fall_time[i]) begin
        realtime fall = core_reset_fall_time[i];
        realtime rise = (i < core_reset_rise_time.size()) ? core_reset_rise_time[i] : 1.0e12;
        if (fall <= to && rise + 4 * RING_PERIOD_NS >= from - 2 * RING_PERIOD_NS) overlap = 1;
        if (fall + 4 * RING_PERIOD_NS <= from && rise >= to) whole = 1;
      end
      return overlap;
    endfunction

    function bit lane_surely_idle(int lane);
      foreach (candidates[c])
        if (candidates[c].lane == lane && (candidates[c].enable || candidates[c].active || candidates[c].pending)) return 0;
      return clk_edges - last_take_edge[lane] > 16;
    endfunction

    function bit lane_surely_busy(int lane);
      foreach (candidates[c])
        if (candidates[c].lane == lane && (!(candidates[c].enable || candidates[c].active) || candidates[c].pending)) return 0;
      return 1;
    endfunction

    // decide what the station must answer for a frame it takes
    function void ring_take(ring_entry entry);
      frame_t request = entry.request;
      int lane = int'(frame_lane(request));
      entry.taken_at = $realtime;
      entry.passthrough = !frame_is_request(request);
      entry.value_at_take = frame_is_request(request) ? model.read_value(request) : '0;
      if (!entry.passthrough) begin
        entry.decided = model.station_decode(request, entry.status, entry.data, entry.word);
        if (!entry.decided) begin
          bit control = frame_region(request) == REGION_REGISTERS && frame_index(request) == 11'(REGISTER_CONTROL);
          bit write = frame_kind(request) == KIND_WRITE;
          if (entry.allowed == 4'b0) begin
            if (control || (!write && frame_region(request) == REGION_REGISTERS)) entry.allowed = 4'b0001;
            else if (lane_surely_idle(lane)) entry.allowed = 4'b0001;
            else if (lane_surely_busy(lane)) entry.allowed = 4'b0010;
            else entry.allowed = 4'b0011;
          end
          if (control && write) begin
            foreach (candidates[c])
              if (candidates[c].lane == lane && candidates[c].pending) fail("bench: two control writes to one lane in flight");
            foreach (candidates[c])
              if (candidates[c].lane == lane) begin
                candidates[c].pending = 1;
                candidates[c].pending_enable = frame_data(request)[0];
              end
          end
          if (control && !write && !entry.check_control && open_outcomes(lane) == 1 && !only_outcome(lane).pending) begin
            lane_candidate candidate = only_outcome(lane);
            if (!candidate.enable && !candidate.active && lane_surely_idle(lane)) begin
              entry.check_control = 1;
              entry.control_expect = 32'h4;
            end else if (candidate.enable && candidate.active) begin
              entry.check_control = 1;
              entry.control_expect = 32'h3;
            end
          end
        end
      end
      outstanding.push_back(entry);
    endfunction

    function void resolve_control(int lane, bit carried_out);
      foreach (candidates[c])
        if (candidates[c].lane == lane && candidates[c].pending) begin
          if (carried_out) candidates[c].apply_pending();
          else candidates[c].pending = 0;
        end
    endfunction

    function void ring_receive(frame_t frame);
      ring_entry entry;
      frame_t expected;
      frames_answered++;
      if (outstanding.size() == 0) begin
        fail($sformatf("ring output frame %014h with nothing outstanding", frame));
        return;
      end
      entry = outstanding.pop_front();
      if (entry.collect) collected.push_back(frame);
      if (entry.passthrough) begin
        if (frame !== entry.request) fail($sformatf("frame %014h passed through as %014h", entry.request, frame));
        return;
      end
      if (entry.decided) begin
        expected = make_response(entry.request, entry.status, entry.data);
        if (frame !== expected) fail($sformatf("request %014h answered %014h, expected %014h", entry.request, frame, expected));
        return;
      end
      check_crossing(entry, frame);
    endfunction

    // check the answer of a request that crossed to a lane
    function void check_crossing(ring_entry entry, frame_t frame);
      frame_t request = entry.request;
      int lane = int'(frame_lane(request));
      logic [1:0] status = frame_status(frame);
      bit write = frame_kind(request) == KIND_WRITE;
      bit control = frame_region(request) == REGION_REGISTERS && frame_index(request) == 11'(REGISTER_CONTROL);
      bit whole;
      bit near_reset = core_reset_seen(entry.taken_at, $realtime, whole);
      logic [3:0] allowed = entry.allowed;
      logic [31:0] value;

      if (near_reset) allowed[STATUS_CORE_RESET] = 1'b1;
      if (whole) allowed = 4'b1000;
      if (make_response(request, status, frame_data(frame)) !== frame) begin
        fail($sformatf("request %014h answered with a changed frame %014h", request, frame));
        return;
      end
      if (!allowed[status]) fail($sformatf("request %014h answered status %0d, allowed %04b", request, status, allowed));

      // check the data
      if (write) begin
        if (frame_data(frame) !== frame_data(request)) fail($sformatf("write %014h answered with data %08h", request, frame_data(frame)));
      end else if (status != STATUS_OK) begin
        if (frame_data(frame) !== 32'h0) fail($sformatf("read %014h answered status %0d with data %08h", request, status, frame_data(frame)));
      end else if (control) begin
        if (entry.check_control && frame_data(frame) !== entry.control_expect)
          fail($sformatf("lane %0d control read %08h, expected %08h", lane, frame_data(frame), entry.control_expect));
        else if (frame_data(frame) & 32'hffff_fff8) fail($sformatf("lane %0d control read %08h", lane, frame_data(frame)));
      end else if (!entry.unchecked_read && word_known(request)) begin
        value = model.read_value(request);
        // A register read that meets a core reset may return the value before it or 0.
      if (frame_data(frame) !== value && !(near_reset && frame_region(request) == REGION_REGISTERS &&
                                           (frame_data(frame) == 32'h0 || frame_data(frame) == entry.value_at_take)))
          fail($sformatf("read %014h gave %08h, expected %08h", request, frame_data(frame), value));
      end

      // apply the effect
      if (write && control) resolve_control(lane, status == STATUS_OK);
      else if (write && status == STATUS_OK) model.commit_write(request, entry.word);
      else if (write && status == STATUS_CORE_RESET && frame_region(request) != REGION_REGISTERS) note_uncertain(entry);
    endfunction

    // tell whether the model knows a table word, which it does only once written
    function bit word_known(frame_t request);
      logic [2:0] region = frame_region(request);
      if (region == REGION_REGISTERS) return 1;
      return model.known[frame_lane(request)][region][int'(frame_index(request)) / table_subwords(region)];
    endfunction

    function void note_uncertain(ring_entry entry);
      frame_t request = entry.request;
      logic [2:0] region = frame_region(request);
      int lane = int'(frame_lane(request));
      int word_address = int'(frame_index(request)) / table_subwords(region);
      logic [127:0] old_value;
      case (region)
        REGION_LEVEL: old_value = model.level_table[lane][word_address];
        REGION_CODE: old_value = model.code_table[lane][word_address];
        REGION_DITHER: old_value = 128'(model.dither_table[lane][word_address]);
        default: old_value = 128'(model.pattern_table[lane][word_address]);
      endcase
      uncertain.push_back('{lane: 2'(lane), region: region, index: 11'(word_address), old_value: old_value, new_value: entry.word});
      model.forget_word(lane, region, word_address);
    endfunction

    // drop the frames held in the station at its reset
    function void ring_reset_flush();
      while (outstanding.size() > 0) begin
        ring_entry entry = outstanding.pop_front();
        if (!entry.passthrough && !entry.decided && frame_kind(entry.request) == KIND_WRITE) begin
          if (frame_region(entry.request) == REGION_REGISTERS) begin
            if (frame_index(entry.request) == 11'(REGISTER_CONTROL))
              fail("bench: a control write was dropped by the ring reset, which the bench cannot follow");
            else
              fail("bench: a register write was dropped by the ring reset, which the bench cannot follow");
          end else begin
            note_uncertain(entry);
          end
        end
      end
      model.clear_staging();
    endfunction

    function void ring_post(frame_t request, logic [3:0] allowed = 4'b0, bit collect = 0, bit unchecked_read = 0);
      ring_entry entry = new();
      entry.request = request;
      entry.allowed = allowed;
      entry.collect = collect;
      entry.unchecked_read = unchecked_read;
      entry.check_control = 0;
      send_queue.push_back(entry);
    endfunction

    function void write_register(int lane, int index, logic [31:0] value, logic [3:0] allowed = 4'b0);
      ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'(lane), REGION_REGISTERS, 11'(index), value), allowed);
    endfunction

    function void read_register(int lane, int index, logic [3:0] allowed = 4'b0);
      ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_REGISTERS, 11'(index), random_word()), allowed);
    endfunction

    function void read_control(int lane, logic [31:0] expect_value);
      ring_entry entry = new();
      entry.request = make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_REGISTERS, 11'(REGISTER_CONTROL), 32'h0);
      entry.allowed = 4'b0001;
      entry.check_control = 1;
      entry.control_expect = expect_value;
      send_queue.push_back(entry);
    endfunction

    function void write_subword(int lane, logic [2:0] region, int word_address, int subword, logic [31:0] value,
                                 logic [3:0] allowed = 4'b0);
      ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'(lane), region, 11'(word_address * table_subwords(region) + subword), value),
                allowed);
    endfunction

    function void write_word(int lane, logic [2:0] region, int word_address, logic [127:0] value, logic [3:0] allowed = 4'b0);
      for (int i = 0; i < table_subwords(region); i++) write_subword(lane, region, word_address, i, value[32*i +: 32], allowed);
    endfunction

    function void read_subword(int lane, logic [2:0] region, int word_address, int subword, logic [3:0] allowed = 4'b0);
      ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), region, 11'(word_address * table_subwords(region) + subword),
                           random_word()), allowed);
    endfunction

    function void read_word(int lane, logic [2:0] region, int word_address, logic [3:0] allowed = 4'b0);
      for (int i = 0; i < table_subwords(region); i++) read_subword(lane, region, word_address, i, allowed);
    endfunction

    function logic [127:0] model_word(int lane, logic [2:0] region, int word_address);
      case (region)
        REGION_LEVEL: return model.level_table[lane][word_address];
        REGION_CODE: return model.code_table[lane][word_address];
        REGION_DITHER: return 128'(model.dither_table[lane][word_address]);
        default: return 128'(model.pattern_table[lane][word_address]);
      endcase
    endfunction

    function void set_model_word(int lane, logic [2:0] region, int word_address, logic [127:0] value);
      case (region)
        REGION_LEVEL: model.level_table[lane][word_address] = value;
        REGION_CODE: model.code_table[lane][word_address] = value;
        REGION_DITHER: model.dither_table[lane][word_address] = value[63:0];
        default: model.pattern_table[lane][word_address] = value[63:0];
      endcase
      model.known[lane][region][word_address] = 1;
    endfunction

    // ---------------------------------------------------------------------------
    // Scenes and tables

    function void add_bin(int lane, int bin);
      int at = bin_count[lane];
      while (at > 0 && lane_bins[lane][at-1] > bin) begin
        lane_bins[lane][at] = lane_bins[lane][at-1];
        at--;
      end
      lane_bins[lane][at] = bin;
      bin_count[lane]++;
    endfunction

    function void add_code(int lane, logic [7:0] code);
      lane_codes[lane][code_count[lane]] = code;
      code_count[lane]++;
    endfunction

    function int random_bin(int lane);
      return lane_bins[lane][random_range(0, bin_count[lane] - 1)];
    endfunction

    function logic [127:0] make_level_word(int bin);
      logic [127:0] word;
      for (int j = 0; j < NUM_SETS; j++) begin
        int kind = random_range(0, 9);
        int lower;
        int step_units;
        if (kind == 0) begin
          lower = random_range(0, 255);
          step_units = random_range(0, 255);
        end else if (kind == 1) begin
          lower = bin;
          step_units = 0;
        end else if (kind == 3) begin
          step_units = random_range(7, 80);
          lower = bin - random_range(0, step_units);
          if (lower < 0) lower = 0;
        end else if (kind == 2 && j > 0) begin
          // repeat the set before, for exact ties
          lower = int'(word[16*(j-1) +: 8]);
          step_units = int'(word[16*(j-1)+8 +: 8]);
        end else begin
          step_units = random_range(1, 6);
          lower = bin - random_range(0, step_units);
          if (lower < 0) lower = 0;
        end
        word[16*j +: 16] = {8'(step_units), 8'(lower)};
      end
      return word;
    endfunction

    function logic [127:0] make_code_word(int lane);
      logic [127:0] word;
      for (int j = 0; j < NUM_SETS; j++) begin
        word[16*j +: 8] = lane_codes[lane][random_range(0, code_count[lane] - 1)];
        word[16*j+8 +: 8] = lane_codes[lane][random_range(0, code_count[lane] - 1)];
      end
      return word;
    endfunction

    // Steps stay small enough that most costs are exact, and some sets clip below or above.
    function logic [127:0] make_cost_level_word(int bin);
      logic [127:0] word = '0;
      for (int j = 0; j < NUM_SETS; j++) begin
        int kind = random_range(0, 9);
        int step_units = (kind == 0) ? random_range(25, 70) : random_range(4, 24);
        int lower;
        if (kind == 1) lower = bin + random_range(1, 3);
        else if (kind == 2) lower = bin - step_units - random_range(1, 3);
        else lower = bin - random_range(0, step_units);
        if (lower < 0) lower = 0;
        if (lower > 255) lower = 255;
        word[16*j +: 16] = {8'(step_units), 8'(lower)};
      end
      return word;
    endfunction

    // give every set its own two codes, so that any change of set shows
    function logic [127:0] make_distinct_code_word(int lane);
      logic [127:0] word = '0;
      int first = random_range(0, code_count[lane] - 1);
      if (code_count[lane] < 2 * NUM_SETS) fail($sformatf("bench: lane %0d has %0d codes, too few for distinct codes", lane, code_count[lane]));
      for (int j = 0; j < NUM_SETS; j++) begin
        word[16*j +: 8] = lane_codes[lane][(first + 2 * j) % code_count[lane]];
        word[16*j+8 +: 8] = lane_codes[lane][(first + 2 * j + 1) % code_count[lane]];
      end
      return word;
    endfunction

    function logic [63:0] make_pattern_word();
      logic [63:0] word = {random_word(), random_word()};
      word[23] = 1'b1;
      word[55] = 1'b1;
      return word;
    endfunction

    // set the registers of one lane at random, thresholds within the range the scenes reach
    function void configure_lane(int lane);
      int penalty_value = random_chance(20) ? random_range(0, 2047) : random_range(0, 300);
      write_register(lane, REGISTER_PENALTY, {random_word()} & 32'hffff_f800 | 32'(penalty_value));
      for (int i = 0; i < 3; i++)
        write_register(lane, REGISTER_GRADIENT_THRESHOLD + i, 32'(random_range(0, 600)) | (random_word() & 32'hffff_f800));
      write_register(lane, REGISTER_MOTION_THRESHOLDS, random_word());
      for (int i = 0; i < 4; i++) write_register(lane, REGISTER_MASK_TABLE + i, make_mask_word());
    endfunction

    // Some mask entries permit set 0 alone or one other set, so that costly sets get chosen too.
    function logic [31:0] make_mask_word();
      logic [31:0] word = random_word();
      for (int m = 0; m < 4; m++) begin
        int kind = random_range(0, 3);
        if (kind == 0) word[8*m +: 8] = 8'h00;
        else if (kind == 1) word[8*m +: 8] = 8'h01 << random_range(0, NUM_SETS - 1);
      end
      return word;
    endfunction

    // choose bins and codes for a lane and load the words that scenes over them use
    function void load_lane(int lane, int bin_total, int code_total, logic [3:0] fields, int dither_rows, bit exact_costs = 0);
      bit used_bin[256];
      bit used_code[256];
      bit used_pattern[128];
      bin_count[lane] = 0;
      code_count[lane] = 0;
      foreach (used_bin[i]) used_bin[i] = 0;
      foreach (used_code[i]) used_code[i] = 0;
      foreach (used_pattern[i]) used_pattern[i] = 0;
      while (code_count[lane] < code_total) begin
        int code = random_range(0, 255);
        if (!used_code[code]) begin
          used_code[code] = 1;
          add_code(lane, 8'(code));
        end
      end
      while (bin_count[lane] < bin_total) begin
        int bin = random_range(0, 255);
        if (!used_bin[bin]) begin
          used_bin[bin] = 1;
          add_bin(lane, bin);
        end
      end
      for (int i = 0; i < bin_count[lane]; i++) begin
        if (exact_costs) begin
          write_word(lane, REGION_LEVEL, lane_bins[lane][i], make_cost_level_word(lane_bins[lane][i]));
          write_word(lane, REGION_CODE, lane_bins[lane][i], make_distinct_code_word(lane));
        end else begin
          write_word(lane, REGION_LEVEL, lane_bins[lane][i], make_level_word(lane_bins[lane][i]));
          write_word(lane, REGION_CODE, lane_bins[lane][i], make_code_word(lane));
        end
      end
      for (int i = 0; i < code_count[lane]; i++)
        if (!used_pattern[lane_codes[lane][i] >> 1]) begin
          used_pattern[lane_codes[lane][i] >> 1] = 1;
          write_word(lane, REGION_PATTERN, lane_codes[lane][i] >> 1, 128'(make_pattern_word()));
        end
      for (int field = 0; field < 4; field++)
        if (fields[field])
          for (int row = 0; row < dither_rows; row++)
            for (int half = 0; half < 2; half++) write_word(lane, REGION_DITHER, 32 * field + 2 * row + half, {random_word(), random_word()});
    endfunction

    // Set 0 costs 4095 and sets 1 to 3 cost 0 with motion class 3, so the set chosen is the gradient class.
    // The bins are flat A, flat B, stripe P and stripe Q. With A, B, P and Q at 30, 50 and 15 apart the
    // magnitudes 0, 30, 60, 120 and 150 of the striped field fall in classes 0, 1, 2, 2 and 3.
    function void load_probe_lane(int lane);
      int base = 40 + 10 * lane;
      int levels[4] = '{base, base + 30, base + 80, base + 95};
      bin_count[lane] = 0;
      foreach (levels[i]) begin
        logic [127:0] level_word = '0;
        logic [127:0] code_word = '0;
        add_bin(lane, levels[i]);
        level_word[15:0] = {8'd255, 8'd0};
        for (int j = 1; j < NUM_SETS; j++) level_word[16*j +: 16] = {8'd0, 8'(levels[i])};
        for (int j = 0; j < NUM_SETS; j++) code_word[16*j +: 16] = {2{lane_codes[lane][j]}};
        write_word(lane, REGION_LEVEL, levels[i], level_word);
        write_word(lane, REGION_CODE, levels[i], code_word);
      end
      write_register(lane, REGISTER_PENALTY, 32'h0);
      write_register(lane, REGISTER_GRADIENT_THRESHOLD, 32'd1);
      write_register(lane, REGISTER_GRADIENT_THRESHOLD + 1, 32'd45);
      write_register(lane, REGISTER_GRADIENT_THRESHOLD + 2, 32'd135);
      write_register(lane, REGISTER_MOTION_THRESHOLDS, 32'h0);
      for (int i = 0; i < 3; i++) write_register(lane, REGISTER_MASK_TABLE + i, random_word());
      write_register(lane, REGISTER_MASK_TABLE + 3, 32'h0804_0200);
    endfunction

    // Push rows flat at A, striped, flat at B and striped in turn. In an even row the two rows above
    // differ from it and from each other, so a row above used past its length, or cut short, changes the class.
    function void push_stripes(int lengths[$], int gap_percent = 0);
      foreach (lengths[y])
        for (int x = 0; x < lengths[y]; x++) begin
          pixel_t pixel;
          if (gap_percent > 0 && x > 0 && random_chance(gap_percent)) push_gap(random_range(1, 6));
          pixel.valid = 1'b1;
          pixel.sof = y == 0 && x == 0;
          pixel.eol = x == lengths[y] - 1;
          for (int lane = 0; lane < NUM_LANES; lane++) begin
            int level = (y % 2 == 0) ? (y % 4) / 2 : 2 + (x / 3) % 2;
            pixel.intensity[12*lane +: 12] = 12'(16 * lane_bins[lane][level] + random_range(0, 15));
          end
          pixel.motion = 12'(random_word());
          pixel_queue.push_back(pixel);
        end
    endfunction

    // give a scene value from 0 to 16 bins - 1, as ramps, bars, blocks, noise or rows
    function int scene_value(int lane, int kind, int x, int y, int length);
      int span = 16 * bin_count[lane];
      int value;
      case (kind % 7)
        0: value = (x * span) / length;
        1: value = ((x / 7) % 2) ? span - 1 - (x % 13) : (x % 11);
        2: value = random_range(0, span - 1);
        3: value = (((x / 5) + (y / 3)) % 2) ? span / 2 + (x % 16) : (y * 37) % span;
        4: value = ((x + 3 * y) * span / (length + 12) + random_range(0, 9)) % span;
        5: value = (x < length / 2) ? span / 4 : (3 * span) / 4 + (y % 5);
      default: value = ((y % 3 == 0) ? span / 8 : (y % 3 == 1) ? (7 * span) / 8 - 16 : span / 2) + random_range(0, 15);
      endcase
      if (value < 0) value = 0;
      if (value >= span) value = span - 1;
      return value;
    endfunction

    function logic [11:0] scene_intensity(int lane, int value);
      return 12'(16 * lane_bins[lane][value / 16] + value % 16);
    endfunction

    function void push_gap(int length);
      repeat (length) pixel_queue.push_back('{valid: 1'b0, sof: 1'b0, eol: 1'b0, intensity: '0, motion: '0});
    endfunction

    function void push_line(int length, bit sof, int kind, int y, int gap_percent = 0, int motion_mode = 0);
      for (int x = 0; x < length; x++) begin
        pixel_t pixel;
        if (gap_percent > 0 && x > 0 && random_chance(gap_percent)) push_gap(random_range(1, 6));
        pixel.valid = 1'b1;
        pixel.sof = sof && x == 0;
        pixel.eol = x == length - 1;
        for (int lane = 0; lane < NUM_LANES; lane++)
          pixel.intensity[12*lane +: 12] = scene_intensity(lane, scene_value(lane, (kind == SCENE_ROWS) ? kind : kind + lane, x, y, length));
        pixel.motion = (motion_mode == 0) ? 12'(random_word()) : 12'({3{4'((x / 9 + y) % 16)}});
        pixel_queue.push_back(pixel);
      end
    endfunction

    // count the cycles until the driver puts the next start of field on the inputs
    function int cycles_to_sof();
      foreach (pixel_queue[i])
        if (pixel_queue[i].valid && pixel_queue[i].sof) return i + 1;
      return -1;
    endfunction

    // push valid pixels with no marks, for edges where nothing may be taken
    function void push_loose_pixels(int count);
      repeat (count) pixel_queue.push_back('{valid: 1'b1, sof: 1'b0, eol: 1'b0, intensity: {random_word(), random_word()}, motion: random_word()});
    endfunction

    function void push_field(int lines, int length, int kind, int gap_percent = 0, int line_gap = 0);
      for (int y = 0; y < lines; y++) begin
        push_line(length, y == 0, kind + y, y, gap_percent, y % 2);
        if (line_gap > 0) push_gap(line_gap);
      end
    endfunction

    // push rows of the given lengths as one field, or continuing the current one
    function void push_rows(int lengths[$], bit sof, int kind, int gap_percent = 0);
      foreach (lengths[i]) push_line(lengths[i], sof && i == 0, (kind == SCENE_ROWS) ? kind : kind + i, i, gap_percent, i % 2);
    endfunction

    // post ring frames that need no follow-up (reads, errors, frames passing through, lane 2 table writes)
    function void random_ring_traffic(int count);
      for (int i = 0; i < count; i++) begin
        int choice = random_range(0, 5);
        frame_t frame = {random_word(), random_word()};
        if (choice == 0) begin
          frame[55] = 1'b1;
          ring_post(frame);
        end else if (choice == 1) begin
          read_subword(random_range(0, 2), 3'(random_range(1, 4)), lane_bins[0][0] % 128, random_range(0, 1), 4'b0011);
        end else if (choice == 2) begin
          ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(random_range(0, 3)), 3'(random_range(0, 7)), 11'(random_range(0, 2047)),
                               random_word()), 4'b0011);
        end else if (choice == 3) begin
          int word = random_bin(2);
          write_word(2, REGION_LEVEL, word, make_level_word(word));
        end else if (choice == 4) begin
          read_register(random_range(0, 2), random_range(1, 5));
        end else begin
          frame[55] = 1'b0;
          frame[51:48] = 4'(random_range(1, 15));
          frame[53:52] = 2'd0;
          ring_post(frame);
        end
      end
    endfunction

    // read back every word of one table of a lane that the model knows
    function void read_known_words(int lane, logic [2:0] region);
      for (int word = 0; word < table_words(region); word++)
        if (model.known[lane][region][word]) read_word(lane, region, word);
    endfunction

    function void set_enable(int lane, bit value);
      write_register(lane, REGISTER_CONTROL, {random_word()} & 32'hffff_fffe | 32'(value));
    endfunction

    function lane_candidate only_outcome(int lane);
      foreach (candidates[c])
        if (candidates[c].lane == lane) return candidates[c];
      return null;
    endfunction

    function int open_outcomes(int lane);
      int count = 0;
      foreach (candidates[c])
        if (candidates[c].lane == lane) count++;
      return count;
    endfunction

  endclass

endpackage

// Applique-CRM testbench

module crm_tb;
  import crm_model_pkg::*;
  import crm_bench_pkg::*;

  // design ports
  logic clk;
  logic rst_n;
  logic pix_in_valid;
  logic pix_in_sof;
  logic pix_in_eol;
  logic [35:0] pix_in_intensity;
  logic [11:0] pix_in_motion;
  logic code_out_valid;
  logic [71:0] code_out_data;
  logic ring_clk;
  logic ring_rst_n;
  logic ring_in_valid;
  logic ring_in_ready;
  logic [55:0] ring_in_data;
  logic ring_out_valid;
  logic ring_out_ready;
  logic [55:0] ring_out_data;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  crm dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_in_valid(pix_in_valid),
    .pix_in_sof(pix_in_sof),
    .pix_in_eol(pix_in_eol),
    .pix_in_intensity(pix_in_intensity),
    .pix_in_motion(pix_in_motion),
    .code_out_valid(code_out_valid),
    .code_out_data(code_out_data),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  localparam real RESET_NS = 40.0;
  localparam int RING_TIMEOUT = 400;

  string test_name = "workload";
  real clk_period_ns = 0.8417;
  real clk_half_ns = 0.42085;
  crm_bench bench = new();

  // drive the clocks
  initial begin
    clk = 1'b0;
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2);
      ring_clk = ~ring_clk;
    end
  end

  // sample the pixel on the inputs
  always @(posedge clk) begin
    bench.clk_edges++;
    if (bench.core_reset_held && bench.reset_rise_edge >= 0 && bench.clk_edges >= bench.reset_rise_edge + 3) bench.core_reset_held = 0;
    if (pix_in_valid && !bench.core_reset_held) begin
      bench.process_pixel(pix_in_sof, pix_in_eol, pix_in_intensity, pix_in_motion);
      if (bench.measure) begin
        if (bench.measure_first_edge < 0) bench.measure_first_edge = bench.clk_edges;
        bench.measure_last_edge = bench.clk_edges;
        bench.measure_pixels++;
      end
    end
  end

  // check the outputs, apply reset requests and drive the next pixel
  always @(negedge clk) begin
    bench.check_outputs(code_out_valid, code_out_data);
    if (scan_out !== 8'h0) bench.fail($sformatf("scan_out %02h with scan_en low", scan_out));
    if (bench.request_rst_fall) begin
      bench.request_rst_fall = 0;
      rst_n = 1'b0;
      bench.core_reset_begin();
    end
    if (bench.request_rst_rise) begin
      bench.request_rst_rise = 0;
      rst_n = 1'b1;
      bench.reset_rise_edge = bench.clk_edges;
      bench.core_reset_rise_time.push_back($realtime);
      if (bench.resume_on_rise) begin
        bench.resume_on_rise = 0;
        bench.pixel_pause = 0;
      end
    end
    if (!bench.pixel_pause && bench.pixel_queue.size() > 0) begin
      pixel_t pixel;
      pixel = bench.pixel_queue.pop_front();
      if (pixel.valid) begin
        pix_in_valid = 1'b1;
        pix_in_sof = pixel.sof;
        pix_in_eol = pixel.eol;
        pix_in_intensity = pixel.intensity;
        pix_in_motion = pixel.motion;
      end else begin
        drive_gap();
      end
    end else begin
      drive_gap();
    end
  end

  // drive a gap with random marks and data, which must change nothing
  function automatic void drive_gap();
    pix_in_valid = 1'b0;
    pix_in_sof = bench.random_word() % 2;
    pix_in_eol = bench.random_word() % 2;
    pix_in_intensity = {bench.random_word(), bench.random_word()};
    pix_in_motion = bench.random_word();
  endfunction

  // sample both ring handshakes, then offer the next frame
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_out_ready = 1'b1;
    bench.offered = null;
    forever begin
      @(posedge ring_clk);
      bench.ring_edges++;

      // take answers first, so that a frame taken at the same edge sees their effect
      if (ring_out_valid && ring_out_ready && !(bench.ring_power_up && bench.ring_edges < 4)) bench.ring_receive(ring_out_data);
      if (ring_in_valid && ring_in_ready) begin
        bench.ring_take(bench.offered);
        bench.offered = null;
      end
      if (bench.ring_reset_active || (bench.ring_reset_rise_edge >= 0 && !scan_mode && bench.ring_edges <= bench.ring_reset_rise_edge + 2)) begin
        if (bench.ring_edges >= bench.ring_reset_fall_edge + 4) begin
          if (ring_in_ready) bench.fail("ring_in_ready high while the station is in reset");
          if (ring_out_valid) bench.fail("ring_out_valid high while the station is in reset");
          if (!bench.ring_flushed) begin
            bench.ring_reset_flush();
            bench.ring_flushed = 1;
          end
        end
      end

      @(negedge ring_clk);
      if (bench.offered == null && bench.send_queue.size() > 0) bench.offered = bench.send_queue.pop_front();
      ring_in_valid = bench.offered != null;
      ring_in_data = (bench.offered != null) ? bench.offered.request : {bench.random_word(), bench.random_word()};
      ring_out_ready = bench.ring_backpressure ? bench.random_chance(60) : 1'b1;
    end
  end

  task automatic ring_wait_idle();
    int waited = 0;
    longint answered = bench.frames_answered;
    while (bench.send_queue.size() > 0 || bench.offered != null || bench.outstanding.size() > 0) begin
      @(posedge ring_clk);
      waited++;
      if (bench.frames_answered != answered) begin
        answered = bench.frames_answered;
        waited = 0;
      end
      if (waited > RING_TIMEOUT) begin
        bench.fail($sformatf("ring hangs: %0d frames unsent, %0d unanswered, first %014h, ring_in_ready %0b, ring_out_valid %0b",
                             bench.send_queue.size(), bench.outstanding.size(),
                             bench.outstanding.size() > 0 ? bench.outstanding[0].request : (bench.offered != null ? bench.offered.request : '0),
                             ring_in_ready, ring_out_valid));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic ring_exchange(frame_t request, output frame_t response, input logic [3:0] allowed = 4'b0, input bit unchecked_read = 0);
    ring_wait_idle();
    bench.collected.delete();
    bench.ring_post(request, allowed, 1, unchecked_read);
    ring_wait_idle();
    response = (bench.collected.size() > 0) ? bench.collected.pop_front() : '0;
  endtask

  // read back every word whose write met a reset, which must hold the old or the new word, whole
  task automatic resolve_uncertain();
    while (bench.uncertain.size() > 0) begin
      uncertain_t item = bench.uncertain.pop_front();
      logic [127:0] seen = '0;
      frame_t response;
      int subwords = table_subwords(item.region);
      for (int i = 0; i < subwords; i++) begin
        ring_exchange(make_frame(KIND_READ, 4'(RING_STATION), item.lane, item.region, 11'(int'(item.index) * subwords + i), 32'h0),
                      response, 4'b1111, 1);
        if (frame_status(response) != STATUS_OK) bench.fail($sformatf("read back of an uncertain word answered %0d", frame_status(response)));
        seen[32*i +: 32] = frame_data(response);
      end
      if (subwords == 2) begin
        item.old_value[127:64] = '0;
        item.new_value[127:64] = '0;
      end
      if (seen !== item.old_value && seen !== item.new_value)
        bench.fail($sformatf("lane %0d region %0d word %0d holds %032h, neither the old %032h nor the new %032h", item.lane, item.region,
                       item.index, seen, item.old_value, item.new_value));
      bench.set_model_word(int'(item.lane), item.region, int'(item.index), seen);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  task automatic core_reset_pulse(real length_ns = RESET_NS);
    bench.request_rst_fall = 1;
    wait (rst_n == 1'b0);
    #(length_ns);
    bench.request_rst_rise = 1;
    wait (rst_n == 1'b1);
  endtask

  task automatic ring_reset_pulse(real length_ns = RESET_NS);
    ring_rst_n = 1'b0;
    bench.ring_reset_fall_edge = bench.ring_edges;
    bench.ring_reset_rise_edge = -1;
    bench.ring_reset_active = 1;
    bench.ring_flushed = 0;
    #(length_ns);
    ring_rst_n = 1'b1;
    bench.ring_reset_rise_edge = bench.ring_edges;
    bench.ring_reset_active = 0;
  endtask

  // hold both resets from power-up, beyond the minimum
  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    pix_in_valid = 1'b0;
    pix_in_sof = 1'b0;
    pix_in_eol = 1'b0;
    pix_in_intensity = '0;
    pix_in_motion = '0;
    bench.core_reset_held = 1;
    bench.core_reset_fall_time.push_back(0.0);
    bench.ring_reset_active = 1;
    bench.ring_reset_fall_edge = 0;
    bench.ring_flushed = 0;
    #60.0;
    bench.request_rst_rise = 1;
    wait (rst_n == 1'b1);
    ring_rst_n = 1'b1;
    bench.ring_reset_rise_edge = bench.ring_edges;
    bench.ring_reset_active = 0;
    repeat (4) @(posedge ring_clk);
    bench.ring_power_up = 0;
  endtask

  task automatic wait_pixels_done();
    int waited = 0;
    while (bench.pixel_queue.size() > 0 || bench.expected_queue.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 4_000_000) begin
        bench.fail("the pixel stream never drains");
        $display("BENCH FAIL");
        $finish;
      end
    end
    repeat (3) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  task automatic enable_all(logic [2:0] lanes);
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (lanes[lane]) bench.set_enable(lane, 1);
    ring_wait_idle();
  endtask

  task automatic disable_all();
    for (int lane = 0; lane < NUM_LANES; lane++) bench.set_enable(lane, 0);
    ring_wait_idle();
    repeat (20) @(posedge clk);
  endtask

  // keep short fields streaming in the background while stream_on is set
  task automatic start_stream(int lines, int length, int gap_percent);
    bench.stream_on = 1;
    fork
      begin
        int kind = 0;
        while (bench.stream_on) begin
          if (bench.pixel_queue.size() < 300) begin
            bench.push_field(lines, length, kind, gap_percent, bench.random_chance(30) ? bench.random_range(1, 20) : 0);
            kind++;
          end
          @(posedge clk);
        end
      end
    join_none
  endtask

  task automatic stop_stream();
    bench.stream_on = 0;
    @(posedge clk);
    wait_pixels_done();
  endtask

  task automatic test_workload();
    int line_length = 320;
    int lines = 6;
    real peak;
    longint cycles;
    int latency;

    $display("workload: loading registers and tables of three lanes");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.load_lane(lane, 20, 12, 4'b0110, lines);
    end
    ring_wait_idle();
    enable_all(3'b111);

    $display("workload: two fields of %0d lines of %0d pixels, one pixel per cycle", lines, line_length);
    bench.measure = 1;
    bench.first_output_edge = -1;
    bench.push_field(lines, line_length, 0);
    bench.push_field(lines, line_length, 3);
    wait_pixels_done();
    bench.measure = 0;

    cycles = bench.measure_last_edge - bench.measure_first_edge + 1;
    latency = int'(bench.first_output_edge + 1 - bench.measure_first_edge);
    peak = (1000.0 / clk_period_ns) * real'(bench.measure_pixels) / real'(cycles);
    $display("workload: %0d pixels in %0d cycles, latency %0d cycles", bench.measure_pixels, cycles, latency);
    if (latency != LATENCY) bench.fail($sformatf("latency %0d cycles, expected %0d", latency, LATENCY));
    if (latency > line_length + 24) bench.fail($sformatf("latency %0d cycles is over one line plus 24", latency));
    if (bench.outputs_checked != bench.measure_pixels) bench.fail($sformatf("%0d outputs checked for %0d pixels", bench.outputs_checked, bench.measure_pixels));
    $display("FIGURE peak_mpixels_per_s %0.1f", peak);
    disable_all();
  endtask

  task automatic test_tables();
    int words[$];
    logic [2:0] region;

    $display("tables: words of every table of every lane, written and read back");
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int r = 1; r <= 4; r++) begin
        region = 3'(r);
        words = '{0, table_words(region) - 1, bench.random_range(1, 60), bench.random_range(61, 120), bench.random_range(1, table_words(region) - 2)};
        foreach (words[i]) bench.write_word(lane, region, words[i], {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()});
        ring_wait_idle();
        foreach (words[i]) bench.read_word(lane, region, words[i]);
        ring_wait_idle();
      end

    $display("tables: sub-words out of order below the highest, rewritten, and with reads between them");
    bench.write_subword(1, REGION_LEVEL, 7, 0, bench.random_word());
    bench.write_subword(1, REGION_LEVEL, 7, 2, bench.random_word());
    bench.write_subword(1, REGION_LEVEL, 7, 1, bench.random_word());
    bench.write_subword(1, REGION_LEVEL, 7, 1, bench.random_word());
    bench.write_subword(1, REGION_LEVEL, 7, 0, bench.random_word());
    bench.write_subword(1, REGION_LEVEL, 7, 3, bench.random_word());
    bench.write_subword(2, REGION_CODE, 9, 0, bench.random_word());
    bench.read_subword(0, REGION_LEVEL, 0, 1);
    bench.write_subword(2, REGION_CODE, 9, 1, bench.random_word());
    bench.read_register(1, REGISTER_PENALTY);
    bench.write_subword(2, REGION_CODE, 9, 2, bench.random_word());
    bench.write_subword(2, REGION_CODE, 9, 3, bench.random_word());
    bench.write_subword(0, REGION_PATTERN, 127, 0, bench.random_word());
    bench.read_subword(0, REGION_PATTERN, 0, 0);
    bench.write_subword(0, REGION_PATTERN, 127, 1, bench.random_word());
    ring_wait_idle();
    bench.read_word(1, REGION_LEVEL, 7);
    bench.read_word(2, REGION_CODE, 9);
    bench.read_word(0, REGION_PATTERN, 127);
    ring_wait_idle();

    $display("tables: every lane register, with bits that are not defined");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int index = 1; index <= 11; index++)
        if (register_exists(index)) bench.write_register(lane, index, bench.random_word());
      for (int index = 1; index <= 11; index++)
        if (register_exists(index)) bench.read_register(lane, index);
    end
    ring_wait_idle();

    $display("tables: control register");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.read_control(lane, 32'h4);
      bench.write_register(lane, REGISTER_CONTROL, 32'hffff_ffff);
      ring_wait_idle();
      bench.read_control(lane, 32'h1);
      bench.write_register(lane, REGISTER_CONTROL, 32'hffff_fffe);
      ring_wait_idle();
      bench.read_control(lane, 32'h4);
    end
    ring_wait_idle();

    $display("tables: identification");
    bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
    ring_wait_idle();

    $display("tables: second read of every word, after all other writes");
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int r = 1; r <= 4; r++)
        for (int word = 0; word < table_words(3'(r)); word++)
          if (bench.model.known[lane][r][word]) bench.read_word(lane, 3'(r), word);
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int index = 1; index <= 11; index++)
        if (register_exists(index)) bench.read_register(lane, index);
    ring_wait_idle();
  endtask

  task automatic test_ring_errors();
    int bad_indexes[$];
    logic [2:0] region;

    $display("ring_errors: common registers");
    bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
    bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
    bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd1, bench.random_word()));
    bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_LEVEL, 11'd0, bench.random_word()));
    bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd5, bench.random_word()));
    bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, 3'd6, 11'd0, bench.random_word()));

    $display("ring_errors: regions, register indexes and table indexes out of range");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      for (int r = 5; r <= 7; r++) begin
        bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), 3'(r), 11'(bench.random_range(0, 2047)), bench.random_word()));
        bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'(lane), 3'(r), 11'(bench.random_range(0, 2047)), bench.random_word()));
      end
      bad_indexes = '{6, 7, 12, 15, 100, 2047};
      foreach (bad_indexes[i]) begin
        bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_REGISTERS, 11'(bad_indexes[i]), bench.random_word()));
        bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'(lane), REGION_REGISTERS, 11'(bad_indexes[i]), bench.random_word()));
      end
      bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_LEVEL, 11'd1024, bench.random_word()));
      bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_LEVEL, 11'd2047, bench.random_word()));
      bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'(lane), REGION_CODE, 11'd1024, bench.random_word()));
      bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_DITHER, 11'd256, bench.random_word()));
      bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'(lane), REGION_DITHER, 11'd1022, bench.random_word()));
      bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_PATTERN, 11'd256, bench.random_word()));
      bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'(lane), REGION_PATTERN, 11'd1500, bench.random_word()));
    end
    ring_wait_idle();

    // load complete words first, which also leaves the staging empty
    $display("ring_errors: highest sub-word without staging");
    bench.write_word(0, REGION_LEVEL, 10, {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()});
    bench.write_word(0, REGION_CODE, 10, {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()});
    bench.write_word(0, REGION_DITHER, 5, {bench.random_word(), bench.random_word()});
    bench.write_word(1, REGION_LEVEL, 10, {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()});
    bench.write_subword(0, REGION_LEVEL, 10, 3, bench.random_word());
    bench.write_subword(0, REGION_DITHER, 5, 1, bench.random_word());
    bench.write_subword(0, REGION_PATTERN, 3, 1, bench.random_word());
    bench.read_word(0, REGION_LEVEL, 10);
    bench.read_word(0, REGION_DITHER, 5);
    ring_wait_idle();

    $display("ring_errors: sub-words in the order 3, 2, 1, 0");
    for (int i = 3; i >= 0; i--) bench.write_subword(0, REGION_LEVEL, 10, i, bench.random_word());
    bench.read_word(0, REGION_LEVEL, 10);
    bench.write_subword(0, REGION_LEVEL, 11, 0, bench.random_word());
    bench.write_subword(0, REGION_LEVEL, 10, 3, bench.random_word());
    bench.read_word(0, REGION_LEVEL, 10);
    ring_wait_idle();

    $display("ring_errors: interleaved sub-words of two tables and of two lanes");
    for (int i = 0; i < 4; i++) begin
      bench.write_subword(0, REGION_LEVEL, 10, i, bench.random_word());
      bench.write_subword(0, REGION_CODE, 10, i, bench.random_word());
    end
    for (int i = 0; i < 4; i++) begin
      bench.write_subword(0, REGION_LEVEL, 10, i, bench.random_word());
      bench.write_subword(1, REGION_LEVEL, 10, i, bench.random_word());
    end
    bench.write_subword(0, REGION_DITHER, 5, 0, bench.random_word());
    bench.write_subword(0, REGION_DITHER, 6, 0, bench.random_word());
    bench.write_subword(0, REGION_DITHER, 5, 1, bench.random_word());
    bench.read_word(0, REGION_LEVEL, 10);
    bench.read_word(0, REGION_CODE, 10);
    bench.read_word(1, REGION_LEVEL, 10);
    bench.read_word(0, REGION_DITHER, 5);
    bench.write_word(0, REGION_LEVEL, 10, {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()});
    bench.read_word(0, REGION_LEVEL, 10);
    ring_wait_idle();

    $display("ring_errors: busy while a lane is enabled and not yet active");
    bench.set_enable(1, 1);
    ring_wait_idle();
    bench.read_control(1, 32'h1);
    bench.read_subword(1, REGION_LEVEL, 10, 2, 4'b0010);
    for (int i = 0; i < 3; i++) bench.write_subword(1, REGION_LEVEL, 10, i, bench.random_word());
    bench.write_subword(1, REGION_LEVEL, 10, 3, bench.random_word(), 4'b0010);
    bench.write_subword(1, REGION_LEVEL, 10, 3, bench.random_word());
    bench.write_register(1, REGISTER_PENALTY, bench.random_word(), 4'b0010);
    bench.write_register(1, REGISTER_MASK_TABLE + 2, bench.random_word(), 4'b0010);
    bench.read_register(1, REGISTER_PENALTY);
    bench.set_enable(1, 0);
    ring_wait_idle();
    bench.read_control(1, 32'h4);
    bench.write_word(1, REGION_LEVEL, 10, {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()}, 4'b0001);
    bench.write_register(1, REGISTER_PENALTY, bench.random_word(), 4'b0001);
    bench.read_word(1, REGION_LEVEL, 10);
    ring_wait_idle();

    // A lane drains for 14 clk cycles, shorter than a ring round trip at full speed, so clk is slowed here.
    // Only the first request after the clearing write still meets the drain.
    $display("ring_errors: busy while a lane drains, with clk at 300 ns");
    bench.load_lane(1, 4, 4, 4'b1111, 1);
    ring_wait_idle();
    @(negedge clk);
    clk_half_ns = 150.0;
    for (int i = 0; i < 4; i++) begin
      longint taken = bench.pixels_taken;
      for (int j = 0; j < 3; j++) bench.write_subword(1, REGION_CODE, bench.lane_bins[1][0], j, bench.random_word());
      bench.set_enable(1, 1);
      ring_wait_idle();
      bench.push_field(1, 30, i);
      wait (bench.pixels_taken > taken + 12);
      bench.set_enable(1, 0);
      case (i)
        0: bench.write_subword(1, REGION_CODE, bench.lane_bins[1][0], 3, bench.random_word(), 4'b0010);
        1: bench.write_register(1, REGISTER_GRADIENT_THRESHOLD, bench.random_word(), 4'b0010);
        2: bench.read_control(1, 32'h0);
        default: bench.read_subword(1, REGION_LEVEL, bench.lane_bins[1][1], 1, 4'b0010);
      endcase
      ring_wait_idle();
      wait_pixels_done();
    end
    repeat (20) @(posedge clk);
    bench.read_control(1, 32'h4);
    bench.read_word(1, REGION_CODE, bench.lane_bins[1][0]);
    ring_wait_idle();
    @(negedge clk);
    clk_half_ns = clk_period_ns / 2.0;

    $display("ring_errors: frames for other stations and responses pass unchanged, with back-pressure");
    bench.ring_backpressure = 1;
    for (int i = 0; i < 60; i++) begin
      int choice = bench.random_range(0, 4);
      frame_t frame = {bench.random_word(), bench.random_word()};
      if (choice == 0) begin
        frame[55] = 1'b0;
        frame[51:48] = 4'(bench.random_range(1, 15));
        frame[53:52] = 2'd0;
        bench.ring_post(frame);
      end else if (choice == 1) begin
        frame[55] = 1'b1;
        bench.ring_post(frame);
      end else if (choice == 2) begin
        frame[55] = 1'b1;
        frame[51:48] = 4'(RING_STATION);
        bench.ring_post(frame);
      end else if (choice == 3) begin
        bench.read_subword(0, REGION_LEVEL, 10, bench.random_range(0, 3));
      end else begin
        bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
      end
    end
    ring_wait_idle();
    bench.ring_backpressure = 0;
  endtask


  task automatic test_edges();
    $display("edges: loading three lanes");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.write_register(lane, REGISTER_GRADIENT_THRESHOLD, 32'(bench.random_range(20, 120)));
      bench.write_register(lane, REGISTER_GRADIENT_THRESHOLD + 1, 32'(bench.random_range(120, 400)));
      bench.load_lane(lane, 16, 10, 4'b1111, 16);
    end
    ring_wait_idle();
    enable_all(3'b111);

    $display("edges: two rows of 4,096, then 64/32/64, 4,096/16/4,096 and 16/16/16 fields back to back");
    bench.push_rows('{4096, 4096}, 1, 2);
    bench.push_rows('{64, 32, 64}, 1, 4);
    bench.push_rows('{4096, 16, 4096}, 1, 1);
    bench.push_rows('{16, 16, 16}, 1, 3);
    wait_pixels_done();

    $display("edges: shortest and longest lines with gaps inside them");
    bench.push_rows('{16, 4096, 16}, 1, 5, 20);
    bench.push_gap(7);
    bench.push_rows('{32, 16, 48}, 1, 0, 40);
    wait_pixels_done();

    // Rows growing and shrinking in length set every bit of len(y-1) and len(y-2) against a longer row.
    $display("edges: fields of rows growing and shrinking in length");
    bench.push_rows('{16, 31, 47, 95, 191, 383, 767, 1535, 3071, 4096}, 1, SCENE_ROWS);
    bench.push_rows('{21, 42, 85, 170, 341, 682, 1365, 2730, 4095}, 1, SCENE_ROWS);
    bench.push_rows('{4096, 2730, 1365, 682, 341, 170, 85, 42, 21, 16}, 1, SCENE_ROWS);
    wait_pixels_done();

    // Rows of three brightness levels take turns, so a row above taken past its length changes the gradient.
    $display("edges: a field of 16 rows of random lengths, dark and bright in turn");
    begin
      int lengths[$];
      for (int y = 0; y < 16; y++) lengths.push_back(bench.random_chance(15) ? bench.random_range(600, 4096) : bench.random_range(16, 300));
      $display("edges: rows %p", lengths);
      for (int y = 0; y < 16; y++) bench.push_line(lengths[y], y == 0, SCENE_ROWS, y, 0, y % 2);
    end
    wait_pixels_done();
    disable_all();

    $display("edges: lanes loaded so that the chosen set shows the gradient class");
    for (int lane = 0; lane < NUM_LANES; lane++) bench.load_probe_lane(lane);
    ring_wait_idle();
    enable_all(3'b111);

    // Rows with many length bits set come before longer rows, and the row of 16 leaves the low bits clear.
    $display("edges: striped and flat rows over every bit of the row length");
    bench.push_stripes('{4096, 4095, 4096, 4095, 64, 16, 80, 18, 64, 34, 64, 35, 100, 67, 200, 131, 300, 259, 600, 515, 1100, 1027,
                         2100, 2051});
    wait_pixels_done();

    $display("edges: striped and flat rows of random lengths, with gaps");
    begin
      int lengths[$];
      for (int y = 0; y < 16; y++) lengths.push_back(bench.random_range(16, 300));
      $display("edges: rows %p", lengths);
      bench.push_stripes(lengths, 10);
    end
    wait_pixels_done();
    disable_all();
  endtask

  task automatic test_ramp();
    int first_bin = 40;
    int bin_count = 40;
    int cost[NUM_SETS];
    int staying_bin = 100;
    int switching_bin = 60;

    $display("ramp: lanes 0 and 1 load %0d consecutive bins with distinct codes", bin_count);
    for (int lane = 0; lane < 2; lane++) begin
      bit used_code[256];
      foreach (used_code[i]) used_code[i] = 0;
      bench.bin_count[lane] = 0;
      bench.code_count[lane] = 0;
      while (bench.code_count[lane] < 48) begin
        int code = bench.random_range(0, 255);
        if (!used_code[code]) begin
          used_code[code] = 1;
          bench.add_code(lane, 8'(code));
        end
      end
      for (int b = first_bin; b < first_bin + bin_count; b++) begin
        logic [127:0] code_word;
        bench.add_bin(lane, b);
        for (int j = 0; j < NUM_SETS; j++) code_word[16*j +: 16] = {bench.lane_codes[lane][(b + 3 * j) % 48], bench.lane_codes[lane][(b + 5 * j + 1) % 48]};
        bench.write_word(lane, REGION_LEVEL, b, bench.make_level_word(b));
        bench.write_word(lane, REGION_CODE, b, code_word);
      end
      for (int i = 0; i < 48; i++) bench.write_word(lane, REGION_PATTERN, bench.lane_codes[lane][i] >> 1, 128'(bench.make_pattern_word()));
      for (int w = 32; w < 32 + 8; w++) bench.write_word(lane, REGION_DITHER, w, {bench.random_word(), bench.random_word()});
      bench.write_register(lane, REGISTER_PENALTY, 32'(bench.random_range(0, 40)));
      for (int i = 0; i < 4; i++) bench.write_register(lane, REGISTER_MASK_TABLE + i, 32'hffff_ffff);
    end

    // Set 2 is cheapest on the switching bin; on the staying bin c0 = 100 and c2 = 130 at I = 16 b + 1.
    $display("ramp: lane 2 holds a line start where staying in set 2 beats switching to set 0");
    begin
      logic [127:0] staying_level = '0;
      logic [127:0] switching_level = '0;
      logic [127:0] code_word = '0;
      for (int j = 0; j < NUM_SETS; j++) code_word[16*j +: 16] = {8'(16 + 2 * j), 8'(16 + 2 * j)};
      staying_level[15:0] = {8'd7, 8'(staying_bin - 1)};
      staying_level[47:32] = {8'd131, 8'(staying_bin)};
      switching_level[15:0] = {8'd7, 8'(switching_bin - 1)};
      switching_level[47:32] = {8'd0, 8'(switching_bin)};
      bench.write_word(2, REGION_LEVEL, staying_bin, staying_level);
      bench.write_word(2, REGION_LEVEL, switching_bin, switching_level);
      bench.write_word(2, REGION_CODE, staying_bin, code_word);
      bench.write_word(2, REGION_CODE, switching_bin, code_word);
      for (int j = 0; j < NUM_SETS; j++) bench.write_word(2, REGION_PATTERN, 8 + j, 128'(bench.make_pattern_word()));
      for (int w = 32; w < 32 + 8; w++) bench.write_word(2, REGION_DITHER, w, {bench.random_word(), bench.random_word()});
      bench.write_register(2, REGISTER_PENALTY, 32'd64);
      for (int i = 0; i < 4; i++) bench.write_register(2, REGISTER_MASK_TABLE + i, 32'h0505_0505);
    end
    ring_wait_idle();

    // check the model on the case before trusting it
    cost = '{default: 0};
    cost[0] = 100;
    cost[2] = 130;
    if (choose_set(cost, 8'h05, 2, 64) != 2 || choose_set(cost, 8'h05, 0, 64) != 0)
      bench.fail("model: the line-start case does not choose as the set-choice rule says");
    enable_all(3'b111);

    $display("ramp: four lines, the bin changing every three pixels");
    for (int y = 0; y < 4; y++) begin
      for (int x = 0; x < 3 * bin_count; x++) begin
        pixel_t pixel;
        int position = (y % 2 == 0) ? x : 3 * bin_count - 1 - x;
        pixel.valid = 1'b1;
        pixel.sof = y == 0 && x == 0;
        pixel.eol = x == 3 * bin_count - 1;
        pixel.intensity[11:0] = 12'(16 * (first_bin + position / 3) + (position * 7 + y) % 16);
        pixel.intensity[23:12] = 12'(16 * (first_bin + (position + 1) / 3 % bin_count) + (position * 5) % 16);
        if (y == 1 || y == 3) pixel.intensity[35:24] = 12'(16 * staying_bin + 1);
        else pixel.intensity[35:24] = 12'(16 * switching_bin + 8);
        pixel.motion = 12'(bench.random_word());
        bench.pixel_queue.push_back(pixel);
      end
    end
    wait_pixels_done();
    disable_all();

    $display("ramp: three lanes with unsaturated costs, distinct codes for every set and small penalties");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.write_register(lane, REGISTER_PENALTY, 32'(bench.random_range(0, 40)));
      for (int i = 0; i < 4; i++) bench.write_register(lane, REGISTER_MASK_TABLE + i, bench.random_chance(50) ? 32'hffff_ffff : bench.random_word());
      bench.load_lane(lane, 16, 2 * NUM_SETS + 4, 4'b1111, 4, 1);
    end
    ring_wait_idle();
    enable_all(3'b111);

    $display("ramp: two fields where exact costs decide between permitted sets");
    bench.push_field(4, 256, 2);
    bench.push_field(4, 256, 4, 5);
    wait_pixels_done();
    disable_all();

    ramp_choice_limits();
  endtask

  // Every lane gets the same bins. A(s) makes set s cheapest, and B(s, q) puts set s at or just past
  // the minimum plus the penalty. C(k, b) gives set k a residual of 1,024 and a complement of 2^b, so
  // only one partial product of its cost is nonzero, and the other sets cost 768.
  task automatic ramp_choice_limits();
    int penalty_value = 256;
    int first_bin_a = 20;
    int first_bin_b = 40;
    int first_bin_c = 100;
    // residual and step of the lowest set and of the state set in units of 16, then 1 where the state stays
    int kinds[4][5] = '{'{4, 16, 8, 16, 1}, '{8, 16, 8, 18, 1}, '{12, 28, 13, 29, 1}, '{4, 16, 5, 18, 0}};
    int cost[NUM_SETS];
    int order[NUM_LANES][NUM_SETS * 24];
    int length = 0;

    $display("ramp: three lanes with costs at the stay limit, penalty %0d, all sets permitted", penalty_value);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [127:0] code_word = '0;
      for (int j = 0; j < NUM_SETS; j++) code_word[16*j +: 16] = {8'(2 * (40 + j) + 1), 8'(2 * (40 + j))};
      for (int j = 0; j < NUM_SETS; j++) bench.write_word(lane, REGION_PATTERN, 40 + j, 128'(bench.make_pattern_word()));
      bench.write_register(lane, REGISTER_PENALTY, 32'(penalty_value));
      for (int i = 0; i < 4; i++) bench.write_register(lane, REGISTER_MASK_TABLE + i, 32'hffff_ffff);

      // load the A and C bins
      for (int s = 0; s < NUM_SETS; s++) begin
        logic [127:0] level_a = '0;
        for (int j = 0; j < NUM_SETS; j++) level_a[16*j +: 16] = (j == s) ? {8'd0, 8'(first_bin_a + s)} : {8'd255, 8'd0};
        bench.write_word(lane, REGION_LEVEL, first_bin_a + s, level_a);
        bench.write_word(lane, REGION_CODE, first_bin_a + s, code_word);
        for (int b = 4; b < 12; b++) begin
          logic [127:0] level_c = '0;
          int bin_c = first_bin_c + 8 * s + b - 4;
          for (int j = 0; j < NUM_SETS; j++)
            level_c[16*j +: 16] = (j == s) ? {8'(64 + (1 << (b - 4))), 8'(bin_c - 64)} : {8'd16, 8'(bin_c - 4)};
          bench.write_word(lane, REGION_LEVEL, bin_c, level_c);
          bench.write_word(lane, REGION_CODE, bin_c, code_word);
        end
      end

      // load the B bins, the lowest set differing per lane
      for (int s = 0; s < NUM_SETS; s++) begin
        int lowest = (s + 1 + lane) % NUM_SETS;
        for (int q = 0; q < 4; q++) begin
          logic [127:0] level_b = '0;
          int bin_b = first_bin_b + NUM_SETS * q + s;
          for (int j = 0; j < NUM_SETS; j++) begin
            if (j == lowest) level_b[16*j +: 16] = {8'(kinds[q][1]), 8'(bin_b - kinds[q][0])};
            else if (j == s) level_b[16*j +: 16] = {8'(kinds[q][3]), 8'(bin_b - kinds[q][2])};
            else level_b[16*j +: 16] = {8'd255, 8'd0};
          end
          bench.write_word(lane, REGION_LEVEL, bin_b, level_b);
          bench.write_word(lane, REGION_CODE, bin_b, code_word);
        end
      end

      // order the pixels
      length = 0;
      for (int s = 0; s < NUM_SETS; s++) begin
        for (int q = 0; q < 4; q++) begin
          order[lane][length++] = first_bin_a + s;
          order[lane][length++] = first_bin_a + s;
          order[lane][length++] = first_bin_b + NUM_SETS * q + s;
          order[lane][length++] = first_bin_b + NUM_SETS * q + s;
        end
        for (int b = 4; b < 12; b++) order[lane][length++] = first_bin_c + 8 * s + b - 4;
      end
    end
    ring_wait_idle();

    // check the model on the kinds before trusting it
    for (int q = 0; q < 4; q++) begin
      cost = '{default: 4095};
      cost[1] = 16 * kinds[q][0] * (kinds[q][1] - kinds[q][0]);
      cost[0] = 16 * kinds[q][2] * (kinds[q][3] - kinds[q][2]);
      if ((choose_set(cost, 8'hff, 0, penalty_value) == 0) != kinds[q][4])
        bench.fail($sformatf("model: kind %0d, costs %0d and %0d, does not choose as the set-choice rule says", q, cost[1], cost[0]));
    end
    enable_all(3'b111);

    $display("ramp: two rows of %0d pixels over the limit bins", length);
    for (int y = 0; y < 2; y++)
      for (int x = 0; x < length; x++) begin
        pixel_t pixel;
        pixel.valid = 1'b1;
        pixel.sof = y == 0 && x == 0;
        pixel.eol = x == length - 1;
        for (int lane = 0; lane < NUM_LANES; lane++) pixel.intensity[12*lane +: 12] = 12'(16 * order[lane][x]);
        pixel.motion = 12'(bench.random_word());
        bench.pixel_queue.push_back(pixel);
      end
    wait_pixels_done();
    disable_all();
  endtask

  task automatic test_enable();
    int races = 0;

    $display("enable: loading three lanes");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.write_register(lane, REGISTER_PENALTY, 32'(bench.random_range(200, 600)));
      bench.load_lane(lane, 12, 8, 4'b1111, 4);
    end
    ring_wait_idle();

    $display("enable: a stream of short fields, the lanes off");
    start_stream(4, 48, 5);
    repeat (300) @(posedge clk);

    $display("enable: lane 0 set mid-field");
    bench.set_enable(0, 1);
    ring_wait_idle();
    repeat (600) @(posedge clk);
    bench.read_control(0, 32'h3);
    ring_wait_idle();

    $display("enable: table and register writes to an enabled lane are refused");
    bench.write_word(0, REGION_LEVEL, bench.lane_bins[0][0], {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()}, 4'b0010);
    bench.write_register(0, REGISTER_PENALTY, bench.random_word(), 4'b0010);
    bench.read_subword(0, REGION_DITHER, 40, 1, 4'b0010);
    bench.read_register(0, REGISTER_PENALTY);
    ring_wait_idle();

    $display("enable: lane 1 set and cleared at many points against a start of field");
    for (int i = 0; i < 16; i++) begin
      repeat (bench.random_range(0, 250)) @(posedge clk);
      bench.set_enable(1, i % 2 == 0);
      ring_wait_idle();
    end

    // Offer the write a little earlier each time, so that its crossing moves over the start of field.
    for (int lead = 16; lead <= 136; lead += 8) begin
      bench.set_enable(1, 0);
      ring_wait_idle();
      while (bench.cycles_to_sof() <= lead + 2) @(posedge clk);
      while (bench.cycles_to_sof() != lead) @(posedge clk);
      bench.set_enable(1, 1);
      ring_wait_idle();
    end
    races = bench.forks_seen[1];

    $display("enable: lane 0 cleared mid-field stops at once");
    bench.set_enable(0, 0);
    ring_wait_idle();
    repeat (300) @(posedge clk);
    bench.read_control(0, 32'h4);
    ring_wait_idle();

    $display("enable: lane 0 enabled again restarts from state 0");
    bench.set_enable(0, 1);
    ring_wait_idle();
    repeat (500) @(posedge clk);

    $display("enable: lane 2 set and cleared before a field can start it");
    bench.set_enable(2, 1);
    bench.set_enable(2, 0);
    ring_wait_idle();
    repeat (300) @(posedge clk);

    stop_stream();
    disable_all();
    $display("enable: %0d points where a control write met a pixel in flight, %0d of them a start of field, each outcome allowed and then checked",
             races + bench.forks_seen[0] + bench.forks_seen[2], bench.sof_races);
    if (bench.sof_races == 0) bench.fail("no enable write met a start of field");
    for (int lane = 0; lane < NUM_LANES; lane++) bench.read_control(lane, 32'h4);
    ring_wait_idle();
  endtask

  task automatic test_core_reset();
    int lane_word;
    int answers_ok = 0;
    int answers_in_reset = 0;

    $display("core_reset: loading three lanes");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.load_lane(lane, 10, 8, 4'b1111, 3);
    end
    ring_wait_idle();
    enable_all(3'b111);

    $display("core_reset: rst_n for 40 ns in blanking, every lane clock gate closed");
    bench.push_field(3, 64, 0);
    wait_pixels_done();
    repeat (60) @(posedge clk);

    // Two pixels at the first two edges after rst_n rises must not be taken; the field starts at the third.
    bench.pixel_pause = 1;
    bench.push_loose_pixels(2);
    bench.push_field(3, 40, 2);
    bench.resume_on_rise = 1;
    core_reset_pulse();
    bench.read_register(0, REGISTER_PENALTY);
    ring_wait_idle();
    wait_pixels_done();

    $display("core_reset: every register reads 0 and every lane is idle");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.read_control(lane, 32'h4);
      for (int index = 1; index <= 11; index++)
        if (register_exists(index)) bench.read_register(lane, index);
    end
    ring_wait_idle();

    $display("core_reset: lanes enabled with registers at 0, field numbering restarted");
    enable_all(3'b111);
    bench.push_field(3, 48, 1);
    wait_pixels_done();

    $display("core_reset: rst_n mid-traffic with active lanes");
    for (int lane = 0; lane < NUM_LANES; lane++) bench.configure_lane(lane);
    ring_wait_idle();
    bench.push_field(3, 200, 3);
    repeat (bench.random_range(150, 350)) @(posedge clk);
    core_reset_pulse();
    wait_pixels_done();
    for (int lane = 0; lane < NUM_LANES; lane++) bench.read_control(lane, 32'h4);
    ring_wait_idle();

    // Move the reset through the whole transfer, a quarter of a ring cycle at a time.
    $display("core_reset: rst_n at each point of a table read and of a table word write");
    lane_word = bench.lane_bins[0][1];
    bench.write_word(0, REGION_LEVEL, 0, {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()});
    for (int step = 0; step < 72; step++) begin
      real offset = 2.5 * (step / 2);
      bit write = step % 2 == 0;
      logic [127:0] value = {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()};
      int subword = write ? 3 : bench.random_range(0, 3);
      frame_t request = make_frame(write ? KIND_WRITE : KIND_READ, 4'(RING_STATION), 2'd0, REGION_LEVEL, 11'(4 * lane_word + subword),
                                   value[127:96]);
      if (write) begin
        for (int i = 0; i < 3; i++) bench.write_subword(0, REGION_LEVEL, lane_word, i, value[32*i +: 32]);
        ring_wait_idle();
      end
      bench.collected.delete();
      fork
        bench.ring_post(request, 4'b0001, 1);
        begin
          #(offset);
          core_reset_pulse();
        end
      join
      ring_wait_idle();
      if (bench.collected.size() > 0 && frame_status(bench.collected[0]) == STATUS_CORE_RESET) answers_in_reset++;
      else answers_ok++;

      // The staging is empty after any answer to a highest sub-word.
      if (write) bench.write_subword(0, REGION_LEVEL, lane_word, 3, bench.random_word());
      ring_wait_idle();
      #50.0;
      resolve_uncertain();
      bench.read_known_words(0, REGION_LEVEL);
    end
    bench.read_word(0, REGION_LEVEL, lane_word);
    ring_wait_idle();
    $display("core_reset: %0d transfers answered ok and %0d core in reset", answers_ok, answers_in_reset);
    if (answers_ok == 0 || answers_in_reset == 0) bench.fail("the reset sweep did not reach both answers");

    // Checks 1 to 4 come before the core reset check, so only requests that reach it answer core in reset.
    $display("core_reset: answers of every kind while rst_n is held low");
    fork
      core_reset_pulse(400.0);
      begin
        #80.0;
        bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
        bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd1, 3'd6, 11'd0, bench.random_word()));
        bench.write_subword(0, REGION_LEVEL, lane_word, 3, bench.random_word());
        for (int i = 0; i < 3; i++) bench.write_subword(0, REGION_LEVEL, lane_word, i, bench.random_word());
        bench.write_subword(0, REGION_LEVEL, lane_word, 3, bench.random_word());
        bench.read_subword(1, REGION_CODE, 5, 0);
        bench.read_register(2, REGISTER_PENALTY);
        bench.write_register(0, REGISTER_CONTROL, 32'h1);
        bench.write_subword(0, REGION_LEVEL, lane_word, 3, bench.random_word());
      end
    join
    ring_wait_idle();
    resolve_uncertain();
    for (int lane = 0; lane < NUM_LANES; lane++) bench.read_control(lane, 32'h4);
    bench.read_known_words(0, REGION_LEVEL);
    ring_wait_idle();

    $display("core_reset: a full field after the resets");
    for (int lane = 0; lane < NUM_LANES; lane++) bench.configure_lane(lane);
    ring_wait_idle();
    enable_all(3'b111);
    bench.push_field(3, 64, 4);
    wait_pixels_done();
    disable_all();
  endtask

  task automatic test_ring_reset();
    int answered = 0;
    int dropped = 0;
    int offered_again = 0;

    $display("ring_reset: loading three lanes, lanes 0 and 1 enabled");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.load_lane(lane, 10, 8, 4'b1111, 4);
    end
    ring_wait_idle();
    enable_all(3'b011);
    start_stream(4, 64, 10);

    $display("ring_reset: ring_rst_n for 40 ns at each point of a table word write to lane 2");
    bench.write_word(2, REGION_LEVEL, 0, {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()});
    for (int step = 0; step < 28; step++) begin
      real offset = 3.3 * (step - 4);
      int word = bench.lane_bins[2][step % bench.bin_count[2]];
      logic [127:0] value = {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()};
      for (int i = 0; i < 3; i++) bench.write_subword(2, REGION_LEVEL, word, i, value[32*i +: 32]);
      ring_wait_idle();
      bench.collected.delete();

      // Let the reset fall during the transfer, or offer the frame while the station is in reset.
      fork
        begin
          if (offset > 0.0) #(offset);
          ring_reset_pulse();
        end
        begin
          if (offset < 0.0) #(-offset);
          bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'd2, REGION_LEVEL, 11'(4 * word + 3), value[127:96]), 4'b0, 1);
        end
      join
      bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
      bench.write_subword(2, REGION_LEVEL, word, 3, bench.random_word());
      ring_wait_idle();
      if (bench.collected.size() == 0) dropped++;
      else if (frame_status(bench.collected[0]) == STATUS_OK) answered++;
      else offered_again++;
      resolve_uncertain();
      bench.read_known_words(2, REGION_LEVEL);
      ring_wait_idle();
    end
    $display("ring_reset: the write was answered %0d times, dropped %0d times and taken after the reset %0d times", answered, dropped,
             offered_again);
    if (dropped == 0) bench.fail("the ring reset sweep never met a transfer in the station");

    $display("ring_reset: staging emptied by the reset");
    for (int i = 0; i < 3; i++) bench.write_subword(2, REGION_CODE, bench.lane_bins[2][0], i, bench.random_word());
    ring_wait_idle();
    ring_reset_pulse();
    bench.write_subword(2, REGION_CODE, bench.lane_bins[2][0], 3, bench.random_word());
    bench.read_word(2, REGION_CODE, bench.lane_bins[2][0]);
    ring_wait_idle();

    $display("ring_reset: reset while reads stream through, with back-pressure");
    bench.ring_backpressure = 1;
    for (int i = 0; i < 12; i++) bench.read_subword(bench.random_range(0, 2), REGION_PATTERN, bench.lane_codes[0][0] >> 1, 0, 4'b0011);
    repeat (bench.random_range(5, 30)) @(posedge ring_clk);
    ring_reset_pulse();
    ring_wait_idle();
    bench.ring_backpressure = 0;
    bench.read_control(0, 32'h3);
    bench.read_control(2, 32'h4);
    ring_wait_idle();

    stop_stream();
    disable_all();

    // A port can still be executing when the station leaves its reset only with clk slower than ring_clk.
    // Only a read frame follows the reset, because a port this slow would carry out a write frame that
    // reaches the payload before its capture.
    $display("ring_reset: ring_rst_n during table word writes with clk at 300 ns, a read passing through after it");
    dropped = 0;
    for (int step = 0; step < 24; step++) begin
      int lane = step % NUM_LANES;
      real offset = 500.0 + 100.0 * (step / NUM_LANES);
      int word = bench.lane_bins[lane][step % bench.bin_count[lane]];
      int other = bench.lane_bins[lane][(step + 1) % bench.bin_count[lane]];
      logic [127:0] value = {bench.random_word(), bench.random_word(), bench.random_word(), bench.random_word()};
      frame_t passing = make_frame(KIND_READ, 4'(RING_STATION + 1), 2'(lane), REGION_CODE, 11'(4 * other), bench.random_word());

      for (int i = 0; i < 3; i++) bench.write_subword(lane, REGION_LEVEL, word, i, value[32*i +: 32]);
      ring_wait_idle();
      @(negedge clk);
      clk_half_ns = 150.0;
      fork
        bench.ring_post(make_frame(KIND_WRITE, 4'(RING_STATION), 2'(lane), REGION_LEVEL, 11'(4 * word + 3), value[127:96]), 4'b0001);
        begin
          #(offset);
          ring_reset_pulse();
          bench.ring_post(passing);
        end
      join
      ring_wait_idle();
      repeat (6) @(posedge clk);

      // check at full speed that only the word in flight may have changed
      @(negedge clk);
      clk_half_ns = clk_period_ns / 2.0;
      if (bench.uncertain.size() > 0) dropped++;
      resolve_uncertain();
      bench.read_word(lane, REGION_LEVEL, other);
      bench.read_word(lane, REGION_CODE, word);
      ring_wait_idle();
    end
    $display("ring_reset: the reset dropped the write %0d times out of 24", dropped);
    if (dropped == 0) bench.fail("the slow clk sweep never met a write in the station");
  endtask


  task automatic test_both_resets();
    $display("both_resets: loading three lanes, random traffic on both sides");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.load_lane(lane, 10, 8, 4'b1111, 4);
    end
    ring_wait_idle();
    enable_all(3'b011);
    start_stream(3, 80, 15);
    bench.ring_backpressure = 1;
    bench.random_ring_traffic(40);
    repeat (bench.random_range(200, 2000)) @(posedge clk);

    $display("both_resets: rst_n and ring_rst_n together for 40 ns");
    fork
      core_reset_pulse();
      begin
        @(negedge clk);
        ring_reset_pulse();
      end
    join
    bench.send_queue.delete();
    bench.ring_backpressure = 0;
    stop_stream();
    ring_wait_idle();

    $display("both_resets: state as after power-up, tables kept");
    bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.read_control(lane, 32'h4);
      for (int index = 1; index <= 11; index++)
        if (register_exists(index)) bench.read_register(lane, index);
    end
    bench.write_subword(0, REGION_LEVEL, bench.lane_bins[0][0], 3, bench.random_word());
    ring_wait_idle();
    resolve_uncertain();
    for (int lane = 0; lane < NUM_LANES; lane++)
      for (int i = 0; i < bench.bin_count[lane]; i++) bench.read_word(lane, REGION_LEVEL, bench.lane_bins[lane][i]);
    ring_wait_idle();

    $display("both_resets: a full check with new settings");
    for (int lane = 0; lane < NUM_LANES; lane++) bench.configure_lane(lane);
    ring_wait_idle();
    enable_all(3'b111);
    bench.push_field(3, 96, 2);
    bench.push_field(3, 50, 5, 10);
    wait_pixels_done();
    disable_all();

    // The synchronizers are bypassed, so the station must be in reset from the first ring edge.
    $display("both_resets: both resets again with scan_mode high");
    scan_mode = 1'b1;
    @(negedge ring_clk);
    fork
      ring_reset_pulse();
      begin
        repeat (2) @(posedge ring_clk);
        #1.0;
        if (ring_in_ready || ring_out_valid) bench.fail("the station is not in reset one ring cycle after ring_rst_n falls with scan_mode high");
      end
    join
    bench.pixel_pause = 1;
    core_reset_pulse();
    repeat (8) @(posedge clk);
    bench.pixel_pause = 0;
    ring_wait_idle();
    bench.ring_post(make_frame(KIND_READ, 4'(RING_STATION), 2'd3, REGION_REGISTERS, 11'd0, bench.random_word()));
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.read_control(lane, 32'h4);
      bench.read_register(lane, REGISTER_PENALTY);
      bench.configure_lane(lane);
    end
    ring_wait_idle();
    enable_all(3'b111);
    bench.push_field(2, 64, 1);
    wait_pixels_done();
    disable_all();
    scan_mode = 1'b0;
  endtask

  task automatic test_random();
    int fields = bench.random_range(8, 12);

    $display("random: settings and tables of three lanes from seed %0d", bench.seed);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      bench.configure_lane(lane);
      bench.load_lane(lane, bench.random_range(4, 24), bench.random_range(2, 16), 4'b1111, 4);
    end
    ring_wait_idle();
    enable_all(3'(bench.random_range(1, 7)));
    bench.ring_backpressure = bench.random_chance(50);

    for (int f = 0; f < fields; f++) begin
      int lines = bench.random_range(1, 4);
      int gap_percent = bench.random_chance(50) ? 0 : bench.random_range(1, 20);
      int lengths[$];
      for (int y = 0; y < lines; y++) lengths.push_back(bench.random_chance(10) ? bench.random_range(1000, 4096) : bench.random_range(16, 300));
      $display("random: field %0d, rows %p, gaps %0d%%", f, lengths, gap_percent);
      bench.push_rows(lengths, 1, bench.random_range(0, 5), gap_percent);
      if (bench.random_chance(30)) bench.push_gap(bench.random_range(1, 40));

      // add ring activity while the field streams
      while (bench.pixel_queue.size() > 30) begin
        int choice = bench.random_range(0, 9);
        repeat (bench.random_range(0, 120)) @(posedge clk);
        if (choice < 4) begin
          bench.set_enable(bench.random_range(0, 2), bench.random_chance(60));
          ring_wait_idle();
        end else if (choice < 7) begin
          bench.random_ring_traffic(bench.random_range(1, 4));
          ring_wait_idle();
        end else begin
          int lane = bench.random_range(0, 2);
          for (int index = 1; index <= 11; index++)
            if (register_exists(index)) bench.read_register(lane, index);
          ring_wait_idle();
        end
      end
      wait_pixels_done();

      // load new settings into one lane between fields
      if (bench.random_chance(50)) begin
        int lane = bench.random_range(0, 2);
        bench.set_enable(lane, 0);
        ring_wait_idle();
        repeat (20) @(posedge clk);
        bench.configure_lane(lane);
        for (int i = 0; i < 3; i++) begin
          int bin = bench.random_bin(lane);
          bench.write_word(lane, REGION_LEVEL, bin, bench.make_level_word(bin));
          bench.write_word(lane, REGION_CODE, bin, bench.make_code_word(lane));
        end
        bench.set_enable(lane, 1);
        ring_wait_idle();
      end
    end
    bench.ring_backpressure = 0;
    disable_all();
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real plusarg_period;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", bench.seed));
    if ($value$plusargs("period_ns=%f", plusarg_period)) clk_period_ns = plusarg_period;
    clk_half_ns = clk_period_ns / 2.0;
    bench.random_state = bench.random_state ^ (64'(bench.seed) * 64'h9e37_79b9_7f4a_7c15);
    repeat (4) void'(bench.random_word());
    $display("crm_tb: test %s, seed %0d, clk period %0.4f ns, ring_clk period %0.1f ns", test_name, bench.seed, clk_period_ns,
             RING_PERIOD_NS);

    power_up();
    case (test_name)
      "workload": test_workload();
      "tables": test_tables();
      "ring_errors": test_ring_errors();
      "edges": test_edges();
      "ramp": test_ramp();
      "enable": test_enable();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "random": test_random();
      default: bench.fail($sformatf("unknown test %s", test_name));
    endcase

    wait_pixels_done();
    ring_wait_idle();
    $display("crm_tb: %0d pixels taken, %0d outputs checked, %0d ring frames answered, %0d clk cycles", bench.pixels_taken,
             bench.outputs_checked, bench.frames_answered, bench.clk_edges);
    if (bench.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  // stop a run that hangs
  initial begin
    #3_000_000.0;
    bench.fail("watchdog: the run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

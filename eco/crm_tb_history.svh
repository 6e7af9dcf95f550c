// Testbench cases of the ECO revision

  // ---------------------------------------------------------------------------
  // Doubled penalty after a change of set

  // Step kinds
  // Each step is one pixel over two sets. The previous pixel is expected to leave set s in the
  // state, set k is the cheapest at the minimum m, and the kind sets the cost of s above m.
  localparam int STEP_FIRST_MOVE = 0;
  localparam int STEP_FIRST_STAY = 1;
  localparam int STEP_MIDWAY = 2;
  localparam int STEP_ONE_ABOVE = 3;
  localparam int STEP_TWICE = 4;
  localparam int STEP_OVER = 5;
  localparam int STEP_MASKED = 6;

  localparam int HISTORY_MINIMUM = 6;
  localparam int HISTORY_FIRST_BIN = 30;

  typedef struct {
    int kind;
    int from_role;
    int to_role;
    int gap;
    bit sof;
    bit eol;
    int expect_role;
  } history_step_t;

  // Map four roles to sets per lane
  // The lanes differ, so that some lane leaves every set in the state.
  int history_roles[NUM_LANES][4] = '{'{1, 2, 3, 4}, '{5, 3, 0, 1}, '{2, 4, 0, 5}};
  int history_penalty[NUM_LANES] = '{256, 208, 496};
  int history_bins[int];
  int history_bin_count = 0;

  function automatic int history_key(history_step_t step);
    return 100 * step.kind + 10 * (step.from_role + 1) + step.to_role;
  endfunction

  function automatic int history_set(int lane, int role);
    return (role < 0) ? 0 : history_roles[lane][role];
  endfunction

  // Give each set's cost in units of 16
  // A set that is priced out at 4,095 gets -1.
  function automatic void history_costs(int lane, history_step_t step, output int units[NUM_SETS]);
    int unit_penalty = history_penalty[lane] / 16;
    int above;
    case (step.kind)
      STEP_FIRST_MOVE, STEP_MIDWAY, STEP_MASKED: above = unit_penalty + unit_penalty / 2;
      STEP_FIRST_STAY: above = unit_penalty;
      STEP_ONE_ABOVE: above = unit_penalty + 1;
      STEP_TWICE: above = 2 * unit_penalty;
      default: above = 2 * unit_penalty + 1;
    endcase
    foreach (units[j]) units[j] = -1;
    units[history_set(lane, step.from_role)] = HISTORY_MINIMUM + above;
    units[history_set(lane, step.to_role)] = HISTORY_MINIMUM;
  endfunction

  // Build a level word
  // Residual 16 and step 16 (t + 1) give the cost 16 t exactly at I = 16 bin.
  function automatic logic [127:0] history_level_word(int lane, history_step_t step, int bin);
    logic [127:0] word = '0;
    int units[NUM_SETS];
    history_costs(lane, step, units);
    for (int j = 0; j < NUM_SETS; j++)
      word[16*j +: 16] = (units[j] < 0) ? {8'd255, 8'd0} : {8'(units[j] + 1), 8'(bin - 1)};
    return word;
  endfunction

  function automatic int history_bin(history_step_t step);
    int key = history_key(step);
    if (!history_bins.exists(key)) begin
      history_bins[key] = HISTORY_FIRST_BIN + history_bin_count;
      history_bin_count++;
    end
    return history_bins[key];
  endfunction

  function automatic history_step_t history_make(int kind, int from_role, int to_role, int expect_role, int gap = 0);
    history_step_t step;
    step.kind = kind;
    step.from_role = from_role;
    step.to_role = to_role;
    step.gap = gap;
    step.sof = 0;
    step.eol = 0;
    step.expect_role = expect_role;
    return step;
  endfunction

  // Walk the steps through the model
  // Each expected set is checked, and the count of pixels that the doubled penalty kept in
  // their set is returned.
  function automatic int history_walk(string name, history_step_t steps[$], int lane, inout int current, inout bit moved);
    int kept = 0;
    foreach (steps[i]) begin
      history_step_t step = steps[i];
      int units[NUM_SETS];
      int cost[NUM_SETS];
      logic [7:0] permitted = 8'hff;
      int chosen;
      history_costs(lane, step, units);
      foreach (units[j]) cost[j] = (units[j] < 0) ? 4095 : 16 * units[j];
      if (step.kind == STEP_MASKED) permitted[history_set(lane, step.from_role)] = 1'b0;
      if (step.sof) begin
        current = 0;
        moved = 0;
      end
      chosen = choose_set(cost, permitted, current, (moved ? 2 : 1) * history_penalty[lane]);
      if (moved && chosen == current && choose_set(cost, permitted, current, history_penalty[lane]) != current) kept++;
      if (step.expect_role != -2 && chosen != history_set(lane, step.expect_role))
        bench.fail($sformatf("model: %s step %0d of lane %0d chooses set %0d, the case expects set %0d", name, i, lane, chosen,
                             history_set(lane, step.expect_role)));
      moved = chosen != current;
      current = chosen;
    end
    return kept;
  endfunction

  function automatic int history_check(string name, history_step_t steps[$]);
    int kept = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      int current = 0;
      bit moved = 0;
      kept += history_walk(name, steps, lane, current, moved);
    end
    return kept;
  endfunction

  // Mark field starts and line ends
  function automatic void history_mark(ref history_step_t steps[$], input int line_length, input bit new_field);
    foreach (steps[i]) begin
      steps[i].sof = new_field && i == 0;
      steps[i].eol = (i % line_length == line_length - 1) || i == steps.size() - 1;
    end
  endfunction

  function automatic void history_push(history_step_t steps[$]);
    foreach (steps[i]) begin
      pixel_t pixel;
      if (steps[i].gap > 0) bench.push_gap(steps[i].gap);
      pixel.valid = 1'b1;
      pixel.sof = steps[i].sof;
      pixel.eol = steps[i].eol;
      pixel.intensity = {3{12'(16 * history_bin(steps[i]))}};
      pixel.motion = (steps[i].kind == STEP_MASKED) ? 12'h111 : 12'h000;
      bench.pixel_queue.push_back(pixel);
    end
  endfunction

  // Configure the lanes
  // Motion class 1 drops the set s of the masked steps, and the gradient class is always 0.
  function automatic void history_configure(history_step_t masked_steps[$]);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [7:0] masked = 8'hff;
      foreach (masked_steps[i])
        if (masked_steps[i].kind == STEP_MASKED) masked[history_set(lane, masked_steps[i].from_role)] = 1'b0;
      bench.write_register(lane, REGISTER_PENALTY, 32'(history_penalty[lane]));
      for (int i = 0; i < 3; i++) bench.write_register(lane, REGISTER_GRADIENT_THRESHOLD + i, 32'h7ff);
      bench.write_register(lane, REGISTER_MOTION_THRESHOLDS, 32'h321);
      bench.write_register(lane, REGISTER_MASK_TABLE, 32'hffff_ffff);
      bench.write_register(lane, REGISTER_MASK_TABLE + 1, {24'hff_ffff, masked});
      bench.write_register(lane, REGISTER_MASK_TABLE + 2, 32'hffff_ffff);
      bench.write_register(lane, REGISTER_MASK_TABLE + 3, 32'hffff_ffff);
    end
  endfunction

  task automatic test_history();
    history_step_t changes[$];
    history_step_t pan[$];
    history_step_t pan_line[$];
    history_step_t restart_stay[$];
    history_step_t restart_move[$];
    history_step_t before_ring[$];
    history_step_t after_ring[$];
    history_step_t mixed[$];
    history_step_t all[$];
    history_step_t kinds[$];
    int kept;
    int current[NUM_LANES];
    bit moved[NUM_LANES];

    // List changes of set, margins and bubbles
    // Roles A to D are 0 to 3, and -1 is set 0.
    changes = '{history_make(STEP_FIRST_MOVE, -1, 0, 0),
                history_make(STEP_MIDWAY, 0, 1, 0),
                history_make(STEP_ONE_ABOVE, 0, 1, 1),
                history_make(STEP_TWICE, 1, 2, 1),
                history_make(STEP_ONE_ABOVE, 1, 2, 2),
                history_make(STEP_OVER, 2, 3, 3),
                history_make(STEP_MIDWAY, 3, 0, 3),
                history_make(STEP_ONE_ABOVE, 3, 0, 0),
                history_make(STEP_MIDWAY, 0, 1, 0, 1),
                history_make(STEP_ONE_ABOVE, 0, 1, 1),
                history_make(STEP_TWICE, 1, 2, 1, 2),
                history_make(STEP_ONE_ABOVE, 1, 2, 2),
                history_make(STEP_OVER, 2, 3, 3, 6),
                history_make(STEP_MASKED, 3, 0, 0),
                history_make(STEP_MIDWAY, 0, 1, 0),
                history_make(STEP_MIDWAY, 0, 1, 1),
                history_make(STEP_ONE_ABOVE, 1, 2, 1)};
    history_mark(changes, changes.size(), 1);

    // List a slow pan
    // A soft edge between A and B moves three pixels a line. Inside the edge the sets alternate at
    // a margin between P and 2P, and outside it they differ by more than 2P.
    pan_line = {};
    for (int y = 0; y < 3; y++)
      for (int x = 0; x < 40; x++) begin
        int border = 8 + 3 * y;
        history_step_t step;
        if (x < border) step = history_make(STEP_OVER, 1, 0, -2);
        else if (x < border + 8) step = ((x - border) % 2 == 0) ? history_make(STEP_MIDWAY, 0, 1, -2) : history_make(STEP_MIDWAY, 1, 0, -2);
        else step = history_make(STEP_OVER, 0, 1, -2);
        if (y == 1 && x == border + 3) step.gap = 1;
        pan_line.push_back(step);
      end
    pan = pan_line;
    history_mark(pan, 40, 0);
    pan.push_back(history_make(STEP_OVER, 1, 2, 2));
    pan[pan.size() - 2].eol = 0;
    pan[pan.size() - 1].eol = 1;

    // List first pixels after activation and resets
    restart_stay = '{history_make(STEP_FIRST_STAY, -1, 0, -1),
                     history_make(STEP_ONE_ABOVE, -1, 0, 0),
                     history_make(STEP_MIDWAY, 0, 1, 0),
                     history_make(STEP_ONE_ABOVE, 0, 1, 1)};
    history_mark(restart_stay, 4, 1);
    restart_move = '{history_make(STEP_FIRST_MOVE, -1, 0, 0),
                     history_make(STEP_MIDWAY, 0, 1, 0),
                     history_make(STEP_ONE_ABOVE, 0, 1, 1),
                     history_make(STEP_OVER, 1, 2, 2)};
    history_mark(restart_move, 4, 1);
    before_ring = '{history_make(STEP_FIRST_MOVE, -1, 0, 0)};
    history_mark(before_ring, 8, 1);
    after_ring = '{history_make(STEP_MIDWAY, 0, 1, 0),
                   history_make(STEP_ONE_ABOVE, 0, 1, 1)};
    history_mark(after_ring, 8, 0);

    // Mix every kind in random order
    all = {changes, pan, restart_stay, restart_move, before_ring, after_ring};
    foreach (all[i]) begin
      bit seen = 0;
      foreach (kinds[j]) if (history_key(kinds[j]) == history_key(all[i])) seen = 1;
      if (!seen) kinds.push_back(all[i]);
    end
    for (int i = 0; i < 3 * 48; i++) begin
      history_step_t step = kinds[bench.random_range(0, kinds.size() - 1)];
      step.expect_role = -2;
      step.gap = bench.random_chance(15) ? bench.random_range(1, 3) : 0;
      mixed.push_back(step);
    end
    history_mark(mixed, 48, 1);

    // Check the model on the cases before trusting it
    kept = 0;
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      current[lane] = 0;
      moved[lane] = 0;
      void'(history_walk("changes", changes, lane, current[lane], moved[lane]));
      kept += history_walk("pan", pan, lane, current[lane], moved[lane]);
    end
    if (kept == 0) bench.fail("model: the slow pan keeps no pixel by the doubled penalty");
    void'(history_check("restart", restart_stay));
    void'(history_check("restart", restart_move));
    void'(history_check("ring reset", {before_ring, after_ring}));

    $display("history: loading %0d bins of three lanes, penalties %0d, %0d and %0d", kinds.size(), history_penalty[0],
             history_penalty[1], history_penalty[2]);
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      logic [127:0] code_word = '0;
      for (int j = 0; j < NUM_SETS; j++) code_word[16*j +: 16] = {8'(2 * (40 + j) + 1), 8'(2 * (40 + j))};
      for (int j = 0; j < NUM_SETS; j++) bench.write_word(lane, REGION_PATTERN, 40 + j, 128'(bench.make_pattern_word()));
      for (int w = 0; w < 128; w++)
        if (w % 32 < 8) bench.write_word(lane, REGION_DITHER, w, {bench.random_word(), bench.random_word()});
      foreach (kinds[i]) begin
        int bin = history_bin(kinds[i]);
        bench.write_word(lane, REGION_LEVEL, bin, history_level_word(lane, kinds[i], bin));
        bench.write_word(lane, REGION_CODE, bin, code_word);
      end
    end
    history_configure(kinds);
    ring_wait_idle();
    enable_all(3'b111);

    $display("history: changes of set at margins P + 16, 1.5 P, 2 P and 2 P + 16, two in a row, across 1, 2 and 6 bubbles");
    history_push(changes);
    wait_pixels_done();

    $display("history: slow pan, %0d pixels kept in their set by the doubled penalty", kept);
    history_push(pan);
    wait_pixels_done();

    $display("history: first pixels after the lanes are enabled again, staying in set 0 and moving from it");
    disable_all();
    enable_all(3'b111);
    history_push(restart_stay);
    wait_pixels_done();
    disable_all();
    enable_all(3'b111);
    history_push(restart_move);
    wait_pixels_done();

    $display("history: ring_rst_n between a change of set and the next pixel");
    history_push(before_ring);
    wait_pixels_done();
    ring_reset_pulse();
    repeat (8) @(posedge ring_clk);
    history_push(after_ring);
    wait_pixels_done();

    $display("history: rst_n after a change of set, then first pixels");
    core_reset_pulse();
    repeat (4) @(posedge clk);
    history_configure(kinds);
    ring_wait_idle();
    enable_all(3'b111);
    history_push(restart_stay);
    wait_pixels_done();

    $display("history: both resets after a change of set, then first pixels");
    fork
      core_reset_pulse();
      begin
        @(negedge clk);
        ring_reset_pulse();
      end
    join
    repeat (8) @(posedge ring_clk);
    history_configure(kinds);
    ring_wait_idle();
    enable_all(3'b111);
    history_push(restart_move);
    wait_pixels_done();

    $display("history: %0d pixels over every kind in random order, with bubbles", mixed.size());
    disable_all();
    enable_all(3'b111);
    history_push(mixed);
    wait_pixels_done();
    disable_all();
  endtask

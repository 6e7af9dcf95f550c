// Four-state power-up testbench

`timescale 1ns/1ps

module crm_four_state_tb;

  localparam real CLK_PERIOD_NS = 0.8417;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int RING_TIMEOUT = 100;
  localparam int REPORT_LIMIT = 10;
  localparam logic [31:0] IDENTIFICATION = 32'h4352_4d01;
  localparam logic [11:0] INTENSITY = 12'h808;
  localparam int LINE_LENGTH = 16;

  logic        clk;
  logic        rst_n;
  logic        pix_in_valid;
  logic        pix_in_sof;
  logic        pix_in_eol;
  logic [35:0] pix_in_intensity;
  logic [11:0] pix_in_motion;
  logic        code_out_valid;
  logic [71:0] code_out_data;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [55:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [55:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  crm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pix_in_valid     (pix_in_valid),
    .pix_in_sof       (pix_in_sof),
    .pix_in_eol       (pix_in_eol),
    .pix_in_intensity (pix_in_intensity),
    .pix_in_motion    (pix_in_motion),
    .code_out_valid   (code_out_valid),
    .code_out_data    (code_out_data),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (ring_out_ready),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Drive the clocks
  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  int  errors = 0;
  int  reports = 0;
  bit  core_released = 0;
  bit  ring_released = 0;
  bit  output_seen = 0;
  int  clk_edges = 0;
  int  ring_edges = 0;
  int  outputs = 0;
  int  unknown_outputs[3] = '{0, 0, 0};
  logic [71:0] first_output;

  // Tell whether any bit is X or Z
  // Icarus 13 gives wrong answers for $isunknown on variable selects, so a reduction is used instead.
  function automatic bit unknown(logic [71:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(string message);
    errors++;
    if (reports < REPORT_LIMIT) $display("crm_four_state_tb: ERROR %s", message);
    if (reports == REPORT_LIMIT) $display("crm_four_state_tb: further errors not shown");
    reports++;
  endtask

  // Sample the core outputs
  always @(posedge clk) begin
    clk_edges++;
    if (core_released) begin
      if (unknown(code_out_valid)) fail($sformatf("code_out_valid is %b at clk edge %0d", code_out_valid, clk_edges));
      if (!scan_en && unknown(scan_out)) fail($sformatf("scan_out is %b at clk edge %0d", scan_out, clk_edges));
      if (code_out_valid === 1'b1) begin
        if (!output_seen) first_output = code_out_data;
        output_seen = 1;
        outputs++;
      end
      if (output_seen)
        for (int lane = 0; lane < 3; lane++)
          if (unknown(code_out_data[24*lane +: 24])) unknown_outputs[lane]++;
    end
  end

  // Sample the ring outputs
  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_released) begin
      if (unknown(ring_in_ready)) fail($sformatf("ring_in_ready is %b at ring_clk edge %0d", ring_in_ready, ring_edges));
      if (unknown(ring_out_valid)) fail($sformatf("ring_out_valid is %b at ring_clk edge %0d", ring_out_valid, ring_edges));
      if (!scan_en && unknown(scan_out)) fail($sformatf("scan_out is %b at ring_clk edge %0d", scan_out, ring_edges));
    end
  end

  // ---------------------------------------------------------------------------
  // Ring access

  function automatic logic [55:0] make_frame(logic [1:0] kind, logic [1:0] lane, logic [2:0] region, logic [10:0] index,
                                             logic [31:0] data);
    return {kind, 2'd0, 4'd0, lane, region, index, data};
  endfunction

  // Offer one request and wait for its response
  task automatic ring_exchange(logic [55:0] request, output logic [55:0] response);
    int waited = 0;

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = request;
    forever begin
      @(posedge ring_clk);
      if (ring_in_ready === 1'b1) break;
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("request %014h never taken", request));
        response = 'x;
        ring_in_valid = 1'b0;
        return;
      end
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;

    waited = 0;
    forever begin
      @(posedge ring_clk);
      if (ring_out_valid === 1'b1) break;
      waited++;
      if (waited > RING_TIMEOUT) begin
        fail($sformatf("request %014h never answered", request));
        response = 'x;
        return;
      end
    end
    response = ring_out_data;
  endtask

  // Write one 32-bit sub-word or register and expect an ok write response
  task automatic ring_write(logic [1:0] lane, logic [2:0] region, logic [10:0] index, logic [31:0] data);
    logic [55:0] request;
    logic [55:0] response;

    request = make_frame(2'd0, lane, region, index, data);
    ring_exchange(request, response);
    if (response !== make_frame(2'd2, lane, region, index, data))
      fail($sformatf("write %014h answered %014h", request, response));
  endtask

  // Write a table word, highest sub-word last
  task automatic write_word(logic [1:0] lane, logic [2:0] region, int word, logic [127:0] data);
    int subwords = (region <= 3'd2) ? 4 : 2;
    for (int sub = 0; sub < subwords; sub++) ring_write(lane, region, 11'(word * subwords + sub), data[32*sub +: 32]);
  endtask

  // ---------------------------------------------------------------------------
  // Pixels

  // Fill a gap with unknown marks and data, which must change nothing
  task automatic drive_gap();
    pix_in_valid = 1'b0;
    pix_in_sof = 1'bx;
    pix_in_eol = 1'bx;
    pix_in_intensity = 'x;
    pix_in_motion = 'x;
  endtask

  task automatic drive_pixel(bit sof, bit eol);
    pix_in_valid = 1'b1;
    pix_in_sof = sof;
    pix_in_eol = eol;
    pix_in_intensity = {3{INTENSITY}};
    pix_in_motion = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Run

  initial begin
    logic [55:0] response;

    // Start from unknown state with both resets low
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    ring_out_ready = 1'b1;
    drive_gap();
    $display("crm_four_state_tb: both resets low for %0.1f ns from power-up, clk %0.4f ns, ring_clk %0.1f ns", RESET_NS, CLK_PERIOD_NS,
             RING_PERIOD_NS);

    // Release both resets after the minimum length
    #(RESET_NS);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_released = 1;
    ring_released = 1;
    $display("crm_four_state_tb: resets released at %0.1f ns, sampling outputs from here", $realtime);

    repeat (64) @(negedge clk);
    $display("crm_four_state_tb: %0d idle clk cycles", 64);

    // Read the identification and load lane 0 for one intensity
    $display("crm_four_state_tb: identification read, then lane 0 tables for intensity %03h and its enable", INTENSITY);
    ring_exchange(make_frame(2'd1, 2'd3, 3'd0, 11'd0, 32'd0), response);
    if (response !== make_frame(2'd3, 2'd3, 3'd0, 11'd0, IDENTIFICATION))
      fail($sformatf("identification read answered %014h", response));
    // Give every set level 80h, step 1 and codes 10h and 11h, which both use pattern word 8
    write_word(2'd0, 3'd1, INTENSITY[11:4], {8{8'h01, 8'h80}});
    write_word(2'd0, 3'd2, INTENSITY[11:4], {8{8'h11, 8'h10}});
    write_word(2'd0, 3'd3, 32, {64'd0, {8{8'h80}}});
    write_word(2'd0, 3'd3, 33, {64'd0, {8{8'h80}}});
    write_word(2'd0, 3'd4, 8, {64'd0, 64'h00ab_cdef_0012_3456});
    ring_write(2'd0, 3'd0, 11'd0, 32'd1);

    // Stream one line with a gap in it
    $display("crm_four_state_tb: one line of %0d pixels with a gap of 5 cycles", LINE_LENGTH);
    for (int x = 0; x < LINE_LENGTH; x++) begin
      if (x == LINE_LENGTH / 2) begin
        repeat (5) begin
          @(negedge clk);
          drive_gap();
        end
      end
      @(negedge clk);
      drive_pixel(x == 0, x == LINE_LENGTH - 1);
    end
    @(negedge clk);
    drive_gap();
    repeat (40) @(negedge clk);

    // Report
    if (outputs != LINE_LENGTH) fail($sformatf("%0d valid outputs for %0d pixels", outputs, LINE_LENGTH));
    $display("crm_four_state_tb: %0d clk and %0d ring_clk edges, %0d valid outputs, the first %018h", clk_edges, ring_edges, outputs,
             first_output);
    for (int lane = 0; lane < 3; lane++)
      $display("crm_four_state_tb: code_out_data lane %0d unknown at %0d of the clk edges after the first valid output", lane,
               unknown_outputs[lane]);
    if (errors == 0) $display("crm_four_state_tb: PASS");
    else $display("crm_four_state_tb: FAIL, %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20_000.0;
    fail("watchdog: the run did not finish");
    $display("crm_four_state_tb: FAIL, %0d errors", errors);
    $finish;
  end

endmodule

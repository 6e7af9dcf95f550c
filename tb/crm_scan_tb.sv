// Scan shift testbench

`timescale 1ns/1ps

module crm_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 8192;
  localparam int MARGIN = 256;
  localparam int MIN_WINDOW = 64;
  localparam int SNAPSHOTS = 16;
  localparam real PERIOD_NS = 10.0;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        ring_rst_n = 1'b1;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        code_out_valid;
  logic [71:0] code_out_data;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [55:0] ring_out_data;

  crm dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pix_in_valid     (1'b0),
    .pix_in_sof       (1'b0),
    .pix_in_eol       (1'b0),
    .pix_in_intensity (36'd0),
    .pix_in_motion    (12'd0),
    .code_out_valid   (code_out_valid),
    .code_out_data    (code_out_data),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (1'b0),
    .ring_in_ready    (ring_in_ready),
    .ring_in_data     (56'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_ready   (1'b1),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // Run both clocks in phase at the shift rate
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) ring_clk = ~ring_clk;

  int lengths[CHAINS];
  int longest;
  int cycles;
  int errors;
  int snapshot;
  int misplaced[CHAINS];
  int first_misplaced[CHAINS];
  string first_misplaced_name[CHAINS];
  logic [CHAINS-1:0] stimulus[MAX_LENGTH + MARGIN + 1];
  logic [CHAINS-1:0] observed[MAX_LENGTH + MARGIN + 1];

  task automatic fail(string message);
    $display("crm_scan_tb: ERROR %s", message);
    errors++;
  endtask

  // Read the chain lengths from the stitching report
  task automatic read_chains(string path);
    int file;
    int chain;
    int position;
    string line;
    string name;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    if (!$fgets(line, file) || line != "# chain position instance\n") fail($sformatf("%s has no '# chain position instance' header", path));
    while ($fgets(line, file)) begin
      if ($sscanf(line, "%d %d %s", chain, position, name) != 3) begin
        fail($sformatf("unreadable line in %s: %s", path, line));
      end else if (chain < 0 || chain >= CHAINS) begin
        fail($sformatf("chain %0d of %s is not one of the %0d scan ports", chain, name, CHAINS));
      end else if (position != lengths[chain]) begin
        fail($sformatf("%s is at position %0d of chain %0d, expected %0d", name, position, chain, lengths[chain]));
      end else begin
        lengths[chain]++;
      end
    end
    $fclose(file);
  endtask

  // Fill every chain's stream from its own generator
  // Each chain gets a different pseudo-random stream, so that crossed chains or ports show.
  task automatic make_stimulus();
    logic [31:0] state[CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) state[chain] = 32'h2545_f491 ^ (32'(chain + 1) * 32'h9e37_79b9);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        stimulus[cycle][chain] = state[chain][0];
      end
    end
  endtask

  // Compare a flop with what its listed position holds after the shift cycle of the snapshot
  task automatic probe(int chain, int position, string name, logic value);
    if (value !== (stimulus[snapshot - 1 - position][chain] ^ !position[0])) begin
      if (misplaced[chain] == 0 || position < first_misplaced[chain]) begin
        first_misplaced[chain] = position;
        first_misplaced_name[chain] = name;
      end
      misplaced[chain]++;
    end
  endtask

  // Probe every flop of the chain list by name
  // The driver writes one probe call per line of the chain list into this include.
  task automatic probe_positions();
`include "crm_scan_probes.svh"
  endtask

  // Tell whether a chain's output is its input delayed by some length and polarity
  function automatic bit follows(int chain, int delay, bit invert);
    for (int cycle = delay; cycle <= cycles; cycle++)
      if (observed[cycle][chain] !== (stimulus[cycle - delay][chain] ^ invert)) return 0;
    return 1;
  endfunction

  // Name a polarity
  function automatic string polarity(bit invert);
    if (invert) return "inverting";
    return "true";
  endfunction

  // Compare one chain and report it
  task automatic check_chain(int chain);
    int length = lengths[chain];
    bit invert = length[0];
    int wrong = 0;
    int unknown = 0;
    int first_wrong = -1;
    string seen = "no delay and polarity";

    for (int cycle = length; cycle <= cycles; cycle++) begin
      if ((observed[cycle][chain] ^ 1'b0) === 1'bx) unknown++;
      if (observed[cycle][chain] !== (stimulus[cycle - length][chain] ^ invert)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = cycle;
      end
    end

    for (int delay = 1; delay <= cycles - MIN_WINDOW; delay++) begin
      if (follows(chain, delay, delay[0])) begin
        seen = $sformatf("%0d, %s", delay, polarity(delay[0]));
        break;
      end else if (follows(chain, delay, !delay[0])) begin
        seen = $sformatf("%0d with the wrong polarity", delay);
        break;
      end
    end

    if (wrong == 0 && misplaced[chain] == 0) begin
      $display("crm_scan_tb: chain %0d  %5d flops, %s, %0d bits compared, every flop in place, pass", chain, length, polarity(invert),
               cycles - length + 1);
    end else if (wrong == 0) begin
      fail($sformatf("chain %0d  %5d flops, output as expected, but %0d flop samples differ from their listed positions, the first at %0d (%s)",
                     chain, length, misplaced[chain], first_misplaced[chain], first_misplaced_name[chain]));
    end else begin
      fail($sformatf("chain %0d  %5d flops, %0d of %0d bits wrong (%0d unknown) from shift cycle %0d, chain seen as %s", chain, length, wrong,
                     cycles - length + 1, unknown, first_wrong, seen));
      if (misplaced[chain] > 0)
        $display("crm_scan_tb: chain %0d has %0d flop samples that differ from their listed positions, the first at %0d (%s)", chain,
                 misplaced[chain], first_misplaced[chain], first_misplaced_name[chain]);
    end
  endtask

  initial begin
    string chains_path;
    int total;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      fail("no +chains=FILE given");
    end else begin
      read_chains(chains_path);
    end
    longest = 0;
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (lengths[chain] == 0) fail($sformatf("chain %0d has no flops", chain));
      if (lengths[chain] > longest) longest = lengths[chain];
      total += lengths[chain];
    end
    if (longest > MAX_LENGTH) fail($sformatf("a chain of %0d flops is longer than the %0d this testbench holds", longest, MAX_LENGTH));
    if (errors > 0) begin
      $display("crm_scan_tb: FAIL");
      $finish;
    end

    // Shift every chain at once
    // The input changes on the falling edge, after the output has been sampled there. Every flop is
    // also probed in the last cycles, so that a flop out of its listed place differs in some of them.
    cycles = longest + MARGIN;
    make_stimulus();
    $display("crm_scan_tb: %0d flops in %0d chains, shifting %0d cycles at %0.0f MHz", total, CHAINS, cycles, 1000.0 / PERIOD_NS);
    scan_in = stimulus[0];
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      @(negedge clk);
      observed[cycle] = scan_out;
      if (cycle > cycles - SNAPSHOTS) begin
        snapshot = cycle;
        probe_positions();
      end
      scan_in = stimulus[cycle];
    end

    // Check each chain against its length and inversion
    for (int chain = 0; chain < CHAINS; chain++) check_chain(chain);
    if (errors == 0) $display("crm_scan_tb: PASS");
    else $display("crm_scan_tb: FAIL");
    $finish;
  end

endmodule

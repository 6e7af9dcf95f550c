// Reset synchronizer

module crm_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  // The scan flops have no asynchronous clear, so assertion and release both pass the two stages.
  always_ff @(posedge clk) begin
    stage1 <= !reset_n;
    stage2 <= stage1;
  end

  // Give the pin straight to the tester in scan mode
  assign reset = scan_mode ? !reset_n : stage2;

endmodule

// Reset synchronizer with a test-mode bypass.
module nie_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic meta_stage;
  logic hold_stage;

  // SYNCHRONIZER
  // Both flops lack a reset, because no scan flop of the kit has an
  // asynchronous one. Assertion is therefore seen two edges late.
  always_ff @(posedge clk) begin
    meta_stage <= raw_rst_n;
    hold_stage <= meta_stage;
  end

  // TEST BYPASS
  assign sync_rst_n = test_mode ? raw_rst_n : hold_stage;

endmodule

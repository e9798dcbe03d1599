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
  // asynchronous one.
  always_ff @(posedge clk) begin
    meta_stage <= raw_rst_n;
    hold_stage <= meta_stage;
  end

  // ASSERTION AND BYPASS
  // The raw reset is ANDed in so that every port closes at the first edge of
  // the reset. Release still waits for hold_stage, two edges late, so the
  // path from the raw reset matters for assertion alone. A pulse that spans
  // a single edge can let go between edges, but hold_stage then falls and
  // gives one more synchronous reset edge before the clean release.
  assign sync_rst_n = raw_rst_n && (test_mode || hold_stage);

endmodule

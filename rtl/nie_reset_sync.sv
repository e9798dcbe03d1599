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
  // These two flops alone take the raw reset as an asynchronous clear, so
  // every port closes at the first edge of a reset, and the release still
  // reaches the domain two edges late. They are kept off the scan chains,
  // which is why a non-scan cell with a clear can serve here.
  always_ff @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      meta_stage <= 1'b0;
      hold_stage <= 1'b0;
    end else begin
      meta_stage <= 1'b1;
      hold_stage <= meta_stage;
    end
  end

  // TEST BYPASS
  // Written as an AND-OR rather than a mux, because synthesis turned the mux
  // into a consensus form in which test_mode at 0 no longer cut the raw reset
  // off the domain. Both forms agree, since hold_stage is clear while the raw
  // reset is low.
  assign sync_rst_n = hold_stage | (test_mode & raw_rst_n);

endmodule

// Two-flop synchronizer for one level signal.
module nie_sync2 (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic meta_stage;

  always_ff @(posedge clk) begin
    meta_stage <= data_in;
    data_out <= meta_stage;
  end

endmodule

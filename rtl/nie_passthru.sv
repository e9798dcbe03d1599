// Two-cycle pass-through of the host bus and its credit return.
module nie_passthru (
  input  logic         clk,
  input  logic [287:0] pt_in_data,
  output logic [287:0] pt_out_data,
  input  logic [7:0]   pt_cr_in,
  output logic [7:0]   pt_cr_out
);

  logic [287:0] fwd_stage_a;     // west strip
  logic [287:0] fwd_stage_b;     // east strip
  logic [7:0]   credit_stage_a;  // east strip
  logic [7:0]   credit_stage_b;  // west strip

  // WEST TO EAST
  always_ff @(posedge clk) begin
    fwd_stage_a <= pt_in_data;
    fwd_stage_b <= fwd_stage_a;
  end

  assign pt_out_data = fwd_stage_b;

  // EAST TO WEST
  always_ff @(posedge clk) begin
    credit_stage_a <= pt_cr_in;
    credit_stage_b <= credit_stage_a;
  end

  assign pt_cr_out = credit_stage_b;

endmodule

// Unit test of the pass-through latency in both directions.
`timescale 1ns/1ps
module nie_passthru_tb;

  logic         clk = 1'b0;
  logic [287:0] pt_in_data;
  logic [287:0] pt_out_data;
  logic [7:0]   pt_cr_in;
  logic [7:0]   pt_cr_out;
  logic [287:0] sent_data [$];
  logic [7:0]   sent_credit [$];
  int           errors = 0;

  nie_passthru dut (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .pt_cr_in    (pt_cr_in),
    .pt_cr_out   (pt_cr_out)
  );

  always #0.5 clk = ~clk;

  function automatic logic [287:0] random_bus();
    logic [287:0] value;
    for (int i = 0; i < 9; i++)
      value[32 * i +: 32] = $urandom();
    return value;
  endfunction

  // STIMULUS AND CHECK
  // Each cycle compares the outputs with the inputs of two edges before.
  initial begin
    pt_in_data = random_bus();
    pt_cr_in = 8'($urandom());
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge clk);
      sent_data.push_back(pt_in_data);
      sent_credit.push_back(pt_cr_in);
      #0.1;
      if (cycle >= 1) begin
        if (pt_out_data !== sent_data[cycle - 1]) begin
          $error("data out at cycle %0d is not the input of two cycles before", cycle);
          errors++;
        end
        if (pt_cr_out !== sent_credit[cycle - 1]) begin
          $error("credit out at cycle %0d is not the input of two cycles before", cycle);
          errors++;
        end
      end
      pt_in_data = random_bus();
      pt_cr_in = 8'($urandom());
    end
    if (errors == 0)
      $display("TEST PASS nie_passthru_tb");
    else
      $error("TEST FAIL nie_passthru_tb: %0d errors", errors);
    $finish;
  end

endmodule

// Unit test of the two-flop synchronizer.
`timescale 1ns/1ps
module nie_sync2_tb;

  logic clk = 1'b0;
  logic data_in;
  logic data_out;
  logic history [$];
  int   errors = 0;

  nie_sync2 dut (
    .clk      (clk),
    .data_in  (data_in),
    .data_out (data_out)
  );

  always #0.5 clk = ~clk;

  // TWO-EDGE DELAY
  initial begin
    data_in = 1'b0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(posedge clk);
      history.push_back(data_in);
      #0.1;
      if (cycle >= 1 && data_out !== history[cycle - 1]) begin
        $error("output at cycle %0d is not the input sampled one edge before", cycle);
        errors++;
      end
      data_in = 1'($urandom());
    end
    if (errors == 0)
      $display("TEST PASS nie_sync2_tb");
    else
      $error("TEST FAIL nie_sync2_tb: %0d errors", errors);
    $finish;
  end

endmodule

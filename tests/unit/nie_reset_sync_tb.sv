// Unit test of the reset synchronizer and its test bypass.
`timescale 1ns/1ps
module nie_reset_sync_tb;

  logic clk = 1'b0;
  logic raw_rst_n;
  logic test_mode;
  logic sync_rst_n;
  int   errors = 0;

  nie_reset_sync dut (
    .clk        (clk),
    .raw_rst_n  (raw_rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (sync_rst_n)
  );

  always #0.5 clk = ~clk;

  task automatic expect_level(input logic level, input string what);
    if (sync_rst_n !== level) begin
      $error("%s: sync_rst_n is %b", what, sync_rst_n);
      errors++;
    end
  endtask

  initial begin
    // ASSERTION AND RELEASE
    test_mode = 1'b0;
    raw_rst_n = 1'b0;
    #0.2;
    expect_level(1'b0, "at once after power-up assertion");
    repeat (3) @(posedge clk);
    #0.1;
    expect_level(1'b0, "held in reset");

    raw_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    expect_level(1'b0, "one edge after release");
    @(posedge clk);
    #0.1;
    expect_level(1'b1, "two edges after release");

    @(negedge clk);
    raw_rst_n = 1'b0;
    #0.1;
    expect_level(1'b0, "at once after assertion");
    @(posedge clk);
    #0.1;
    raw_rst_n = 1'b1;
    #0.1;
    expect_level(1'b0, "release between edges");
    @(posedge clk);
    #0.1;
    expect_level(1'b0, "one edge after a short reset");
    @(posedge clk);
    #0.1;
    expect_level(1'b1, "two edges after a short reset");

    // A pulse that falls between two edges must still give a full reset.
    @(posedge clk);
    #0.2;
    raw_rst_n = 1'b0;
    #0.2;
    raw_rst_n = 1'b1;
    #0.05;
    expect_level(1'b0, "after a pulse between edges");
    @(posedge clk);
    #0.1;
    expect_level(1'b0, "one edge after a pulse between edges");
    @(posedge clk);
    #0.1;
    expect_level(1'b1, "two edges after a pulse between edges");

    // TEST BYPASS
    test_mode = 1'b1;
    raw_rst_n = 1'b1;
    #0.1;
    expect_level(1'b1, "bypass follows a release at once");
    raw_rst_n = 1'b0;
    #0.1;
    expect_level(1'b0, "bypass follows an assertion at once");
    raw_rst_n = 1'b1;
    test_mode = 1'b0;
    repeat (2) @(posedge clk);
    #0.1;
    expect_level(1'b1, "synchronized after bypass");

    if (errors == 0)
      $display("TEST PASS nie_reset_sync_tb");
    else
      $error("TEST FAIL nie_reset_sync_tb: %0d errors", errors);
    $finish;
  end

endmodule

// Unit test of the clock gate wrapper.
`timescale 1ns/1ps
module nie_clock_gate_tb;

  logic clk = 1'b0;
  logic enable;
  logic test_enable;
  logic gated_clk;
  int   pulses = 0;
  int   errors = 0;

  nie_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #0.5 clk = ~clk;

  always @(posedge gated_clk)
    pulses++;

  task automatic count_pulses(input int cycles, input int expected, input string what);
    int start;
    start = pulses;
    repeat (cycles) @(posedge clk);
    #0.1;
    if (pulses - start != expected) begin
      $error("%s: %0d gated edges, expected %0d", what, pulses - start, expected);
      errors++;
    end
  endtask

  initial begin
    enable = 1'b0;
    test_enable = 1'b0;
    @(negedge clk);

    // FUNCTIONAL ENABLE
    count_pulses(4, 0, "closed");
    @(negedge clk);
    enable = 1'b1;
    count_pulses(3, 3, "open");
    @(negedge clk);
    enable = 1'b0;
    count_pulses(3, 0, "closed again");

    // ENABLE CHANGES WHILE CLOCK IS HIGH
    // A change in the high phase must not cut or start a pulse.
    @(posedge clk);
    #0.2;
    enable = 1'b1;
    #0.1;
    if (gated_clk !== 1'b0) begin
      $error("enable rising in the high phase made a pulse");
      errors++;
    end
    @(posedge clk);
    #0.2;
    enable = 1'b0;
    #0.1;
    if (gated_clk !== 1'b1) begin
      $error("enable falling in the high phase cut a pulse");
      errors++;
    end

    // TEST ENABLE
    @(negedge clk);
    test_enable = 1'b1;
    count_pulses(3, 3, "test enable");
    @(negedge clk);
    test_enable = 1'b0;
    count_pulses(3, 0, "test enable released");

    if (errors == 0)
      $display("TEST PASS nie_clock_gate_tb");
    else
      $error("TEST FAIL nie_clock_gate_tb: %0d errors", errors);
    $finish;
  end

endmodule

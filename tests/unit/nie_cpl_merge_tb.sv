// Unit testbench of the completion merge with random sources and a stalling sink.
`timescale 1ns/1ps
module nie_cpl_merge_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic        drv_cpl_valid;
  logic        drv_cpl_ready;
  logic        drv_cpl_engine;
  logic [15:0] drv_cpl_tag;
  logic [14:0] drv_cpl_status;
  logic [31:0] drv_cpl_dw0;
  logic        eng_cpl_valid;
  logic        eng_cpl_ready;
  logic [15:0] eng_cpl_tag;
  logic [14:0] eng_cpl_status;
  logic        rc_cpl_valid;
  logic        rc_cpl_ready;
  logic [63:0] rc_cpl_data;
  logic        reject_inc;

  nie_cpl_merge dut (.*);

  int drive_percent = 50;
  int engine_percent = 50;
  int sink_percent = 60;
  int errors = 0;
  int drive_sent = 0;
  int engine_sent = 0;
  int received = 0;
  int engine_received = 0;
  int rejects = 0;
  int drive_count = 0;
  int engine_count = 0;

  logic [63:0] drive_expected [$];
  logic [63:0] engine_expected [$];

  task automatic fail(input string text);
    errors++;
    $error("%0t %s", $time, text);
  endtask

  // SOURCES
  // Each source holds valid and data until its transfer, as the channel rules ask.
  always @(negedge clk) begin
    if (!rst_n) begin
      drv_cpl_valid <= 1'b0;
      eng_cpl_valid <= 1'b0;
    end else begin
      if (!drv_cpl_valid && $urandom_range(99) < drive_percent) begin
        drv_cpl_valid <= 1'b1;
        drv_cpl_engine <= $urandom_range(3) == 0;
        drv_cpl_tag <= 16'(drive_count);
        drv_cpl_status <= 15'($urandom);
        drv_cpl_dw0 <= $urandom;
        drive_count++;
      end
      if (!eng_cpl_valid && $urandom_range(99) < engine_percent) begin
        eng_cpl_valid <= 1'b1;
        eng_cpl_tag <= 16'h8000 | 16'(engine_count);
        eng_cpl_status <= 15'($urandom);
        engine_count++;
      end
      rc_cpl_ready <= $urandom_range(99) < sink_percent;
    end
  end

  always @(posedge clk) begin
    if (drv_cpl_valid && drv_cpl_ready) begin
      drive_expected.push_back({drv_cpl_dw0, drv_cpl_engine, drv_cpl_status, drv_cpl_tag});
      drive_sent++;
      drv_cpl_valid <= 1'b0;
    end
    if (eng_cpl_valid && eng_cpl_ready) begin
      engine_expected.push_back({32'd0, 1'b1, eng_cpl_status, eng_cpl_tag});
      engine_sent++;
      eng_cpl_valid <= 1'b0;
    end
  end

  // SINK AND CHECKS
  logic        out_held;
  logic [63:0] out_data_held;
  logic [1:0]  wait_both;

  always @(posedge clk) begin
    if (rst_n && rc_cpl_valid && rc_cpl_ready) begin
      received++;
      if (rc_cpl_data[15]) begin
        if (engine_expected.size() == 0 || engine_expected[0] != rc_cpl_data)
          fail($sformatf("engine completion %h out of order", rc_cpl_data));
        else
          void'(engine_expected.pop_front());
      end else begin
        if (drive_expected.size() == 0 || drive_expected[0] != rc_cpl_data)
          fail($sformatf("drive completion %h out of order", rc_cpl_data));
        else
          void'(drive_expected.pop_front());
      end
      if (rc_cpl_data[31])
        engine_received++;
    end
    if (rst_n && reject_inc)
      rejects++;
    if (out_held && !(rc_cpl_valid && rc_cpl_data == out_data_held))
      fail("rc_cpl changed before its transfer");
    out_held <= rst_n && rc_cpl_valid && !rc_cpl_ready;
    out_data_held <= rc_cpl_data;
    if (drv_cpl_ready && !drv_cpl_valid || eng_cpl_ready && !eng_cpl_valid)
      fail("ready without valid");
    // Both waiting: neither waits more than two grants
    if (drv_cpl_valid && eng_cpl_valid && (drv_cpl_ready || eng_cpl_ready)) begin
      wait_both <= {drv_cpl_ready, eng_cpl_ready};
      if (wait_both != 2'b00 && wait_both == {drv_cpl_ready, eng_cpl_ready})
        fail("round robin gave the same input twice while both waited");
    end else if (drv_cpl_ready || eng_cpl_ready) begin
      wait_both <= 2'b00;
    end
  end

  initial begin
    rc_cpl_ready = 1'b0;
    drv_cpl_valid = 1'b0;
    eng_cpl_valid = 1'b0;
    wait_both = 2'b00;
    repeat (3) @(negedge clk);
    if (rc_cpl_valid !== 1'b0 || $isunknown({drv_cpl_ready, eng_cpl_ready, reject_inc}))
      fail("rc_cpl_valid set or a control output unknown in reset");
    rst_n = 1'b1;

    repeat (3000) @(negedge clk);

    // Sink always ready: one completion a cycle
    sink_percent = 100;
    drive_percent = 100;
    engine_percent = 100;
    repeat (200) @(negedge clk);
    begin
      int start_count;
      start_count = received;
      repeat (100) @(negedge clk);
      if (received - start_count < 95)
        fail($sformatf("only %0d completions in 100 cycles with the sink ready", received - start_count));
    end

    // Core reset in mid-traffic: nothing valid during it, and traffic from the first cycle after it
    sink_percent = 50;
    drive_percent = 50;
    engine_percent = 50;
    repeat (100) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (rc_cpl_valid || drv_cpl_ready || eng_cpl_ready)
        fail("merge active during reset");
    end
    drive_expected.delete();
    engine_expected.delete();
    wait_both = 2'b00;
    rst_n = 1'b1;
    @(negedge clk);
    rejects = 0;
    engine_received = 0;
    repeat (1000) @(negedge clk);

    // Drain
    drive_percent = 0;
    engine_percent = 0;
    repeat (50) @(negedge clk);
    if (drive_expected.size() != 0 || engine_expected.size() != 0 || rc_cpl_valid)
      fail("completions left behind");
    if (rejects != engine_received)
      fail($sformatf("%0d rejects counted for %0d engine completions", rejects, engine_received));
    $display("drive %0d, engine %0d, received %0d, rejects %0d", drive_sent, engine_sent, received, rejects);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #100000;
    $error("watchdog");
    $finish;
  end

endmodule

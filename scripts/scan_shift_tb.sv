`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = 24;
  localparam int CHECKED_BITS = 64;
  localparam real HALF_PERIOD_NS = 5.0;

  `include "flexen_nie_ports.svh"

  flexen_nie dut (.*);

  // CLOCKS
  // Both clocks shift at 100 MHz in phase, as the tester drives them.
  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    forever begin
      #(HALF_PERIOD_NS);
      clk = ~clk;
      pclk = ~pclk;
    end
  end

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      int inverted;
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", c), inverted))
        $fatal(1, "SCAN SHIFT FAIL: no length or polarity for chain %0d", c);
      invert[c] = inverted != 0;
      if (length[c] > longest)
        longest = length[c];
    end
  end

  // SHIFT
  // Each chain gets its own pseudo-random stream, so that a chain one flop short or long, or two chains
  // swapped, cannot match.
  bit pattern [CHAINS][$];
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_miss [CHAINS];
  logic [31:0] lfsr [CHAINS];

  initial begin
    int cycles;
    int failures;

    drive_idle_inputs();
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_in = '0;
    #1;
    cycles = longest + CHECKED_BITS;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5677 + 32'h9e37_79b9 * (c + 1);
      first_miss[c] = -1;
    end

    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
      end
      @(posedge clk);
      @(negedge clk);

      // After t + 1 edges a chain of L flops presents the bit that entered L edges ago.
      for (int c = 0; c < CHAINS; c++) begin
        if (t + 1 >= length[c]) begin
          logic expected;
          expected = pattern[c][t + 1 - length[c]] ^ invert[c];
          if (scan_out[c] === expected) begin
            matched[c]++;
          end else begin
            mismatched[c]++;
            if (first_miss[c] < 0)
              first_miss[c] = t + 1;
          end
        end
      end
    end

    // REPORT
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatched[c] == 0 && matched[c] >= CHECKED_BITS) begin
        $display("chain %2d: %0d flops, %s, %0d bits out as shifted in", c, length[c],
                 invert[c] ? "inverting" : "in phase", matched[c]);
      end else begin
        $display("chain %2d: %0d flops, %s, %0d of %0d bits wrong, first after %0d edges", c, length[c],
                 invert[c] ? "inverting" : "in phase", mismatched[c], matched[c] + mismatched[c], first_miss[c]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(2.0 * HALF_PERIOD_NS * 2000);
    $fatal(1, "SCAN SHIFT FAIL: the shift did not end");
  end

endmodule

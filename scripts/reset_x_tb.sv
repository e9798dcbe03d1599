`timescale 1ns/1ps
module reset_x_tb;

  localparam real CLK_HALF_NS = 0.5;
  localparam real PCLK_HALF_NS = 5.0;
  localparam int RESET_CYCLES = 100;
  localparam int SETTLE_CYCLES = 30;
  localparam int CLEAR_CYCLES = 256;
  localparam int MARGIN_CYCLES = 64;

  `include "flexen_nie_ports.svh"

  flexen_nie dut (.*);

  // CLOCKS
  initial begin
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // CONTROL OUTPUTS
  localparam int CONTROLS = 18;
  logic [CONTROLS-1:0] controls;
  string control_names [CONTROLS] = '{
    "rc_cmd_ready", "rc_sg_ready", "rc_cpl_valid",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp[0]", "s_axi_bresp[1]",
    "s_axi_arready", "s_axi_rvalid", "s_axi_rlast", "s_axi_rresp[0]", "s_axi_rresp[1]",
    "m_axi_awvalid", "m_axi_wvalid", "m_axi_bready",
    "apb_pready", "apb_pslverr"
  };

  assign controls = {apb_pslverr, apb_pready,
                     m_axi_bready, m_axi_wvalid, m_axi_awvalid,
                     s_axi_rresp, s_axi_rlast, s_axi_rvalid, s_axi_arready,
                     s_axi_bresp, s_axi_bvalid, s_axi_wready, s_axi_awready,
                     rc_cpl_valid, rc_sg_ready, rc_cmd_ready};

  // RESET AND CHECK
  // The check starts once both synchronized resets have had a few edges of their clocks, and runs through
  // the release and the clear of the CQ and CID macros that follows it.
  int unknown_cycles [CONTROLS];
  int first_unknown [CONTROLS];
  int checked_cycles;

  task automatic sample(int cycle);
    for (int i = 0; i < CONTROLS; i++) begin
      if ($isunknown(controls[i])) begin
        if (unknown_cycles[i] == 0)
          first_unknown[i] = cycle;
        unknown_cycles[i]++;
      end
    end
    checked_cycles++;
  endtask

  function automatic int unknown_bits(logic [287:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += $isunknown(value[i]);
    return count;
  endfunction

  initial begin
    int failures;

    drive_idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    presetn = 1'b0;

    for (int cycle = 0; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle >= SETTLE_CYCLES)
        sample(cycle);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int cycle = RESET_CYCLES; cycle < RESET_CYCLES + CLEAR_CYCLES + MARGIN_CYCLES; cycle++) begin
      @(negedge clk);
      sample(cycle);
    end

    // REPORT
    failures = 0;
    for (int i = 0; i < CONTROLS; i++)
      $display("%-14s %b at the end", control_names[i], controls[i]);
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d", control_names[i], unknown_cycles[i],
                 checked_cycles, first_unknown[i]);
        failures++;
      end
    end
    $display("data outputs with unknown bits at the end: rc_cpl_data %0d, s_axi_rdata %0d, s_axi_rid %0d, s_axi_bid %0d, m_axi_awaddr %0d, m_axi_wdata %0d, m_axi_wstrb %0d, apb_prdata %0d, pt_out_data %0d, pt_cr_out %0d",
             unknown_bits(rc_cpl_data, 64), unknown_bits(s_axi_rdata, 256), unknown_bits(s_axi_rid, 8),
             unknown_bits(s_axi_bid, 8), unknown_bits(m_axi_awaddr, 64), unknown_bits(m_axi_wdata, 64),
             unknown_bits(m_axi_wstrb, 8), unknown_bits(apb_prdata, 32), unknown_bits(pt_out_data, 288),
             unknown_bits(pt_cr_out, 8));
    if (failures == 0) begin
      $display("RESET X PASS: %0d control outputs known in all %0d cycles from cycle %0d", CONTROLS, checked_cycles,
               SETTLE_CYCLES);
    end else begin
      $error("RESET X FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end
    $finish;
  end

endmodule

// Unit testbench of the doorbell unit with an AXI write slave model.
`timescale 1ns/1ps
module nie_doorbell_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  logic              init_done;
  logic              sq_tail_valid;
  logic [3:0]        sq_tail_drive;
  logic [4:0]        sq_tail_value;
  logic              cq_head_valid;
  logic [3:0]        cq_head_drive;
  logic [4:0]        cq_head_value;
  logic [15:0]       drive_enable;
  logic [15:0][3:0]  drive_dstrd;
  logic [15:0][63:2] db_base;
  logic [15:0]       flush_done;
  logic [63:0]       m_axi_awaddr;
  logic              m_axi_awvalid;
  logic              m_axi_awready;
  logic [63:0]       m_axi_wdata;
  logic [7:0]        m_axi_wstrb;
  logic              m_axi_wvalid;
  logic              m_axi_wready;
  logic [1:0]        m_axi_bresp;
  logic              m_axi_bvalid;
  logic              m_axi_bready;
  logic              db_error_inc;

  nie_doorbell dut (.*);

  int errors = 0;
  int post_percent = 30;
  int ready_percent = 60;
  int error_percent = 10;
  int b_delay_max = 6;
  int rings = 0;
  int error_responses = 0;
  int errors_counted = 0;
  int outstanding = 0;
  int max_outstanding = 0;

  logic [4:0] next_value [32];
  logic [4:0] last_posted [32];
  logic [4:0] last_rung [32];
  bit         rung_any [32];
  int         ring_count [32];
  int         ring_log [$];

  task automatic fail(input string text);
    errors++;
    $error("%0t %s", $time, text);
  endtask

  // POSTS
  // Every post to a source carries the next value, so a ring must move forward.
  task automatic post_random();
    int d;
    sq_tail_valid = 1'b0;
    cq_head_valid = 1'b0;
    if ($urandom_range(99) < post_percent) begin
      d = $urandom_range(15);
      sq_tail_valid = 1'b1;
      sq_tail_drive = 4'(d);
      sq_tail_value = next_value[2 * d];
      if (drive_enable[d])
        last_posted[2 * d] = next_value[2 * d];
      next_value[2 * d]++;
    end
    if ($urandom_range(99) < post_percent) begin
      d = $urandom_range(15);
      cq_head_valid = 1'b1;
      cq_head_drive = 4'(d);
      cq_head_value = next_value[2 * d + 1];
      if (drive_enable[d])
        last_posted[2 * d + 1] = next_value[2 * d + 1];
      next_value[2 * d + 1]++;
    end
  endtask

  // AXI SLAVE MODEL
  logic [63:0] aw_queue [$];
  logic [71:0] w_queue [$];
  int          b_delay [$];
  logic        enable_seen [16];
  logic        aw_last;
  logic        w_last;

  always @(negedge clk) begin
    m_axi_awready <= $urandom_range(99) < ready_percent;
    m_axi_wready <= $urandom_range(99) < ready_percent;
  end

  function automatic int source_of(input logic [63:0] address);
    int found;
    found = -1;
    for (int d = 0; d < 16; d++) begin
      if (address == {db_base[d], 2'b00})
        found = 2 * d;
      if (address == {db_base[d], 2'b00} + (64'd4 << drive_dstrd[d]))
        found = 2 * d + 1;
    end
    return found;
  endfunction

  always @(posedge clk) begin
    logic [63:0] address;
    logic [71:0] write;
    logic [31:0] value;
    int s;
    m_axi_bvalid <= 1'b0;
    if (rst_n) begin
      // Valids rise together and hold until their own transfer
      if (m_axi_awvalid && !aw_last && !(m_axi_wvalid && !w_last))
        fail("awvalid rose without wvalid");
      if (m_axi_wvalid && !w_last && !(m_axi_awvalid && !aw_last))
        fail("wvalid rose without awvalid");
      if (m_axi_awvalid && !aw_last) begin
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
        if (outstanding > 4)
          fail("more than 4 writes outstanding");
        s = source_of(m_axi_awaddr);
        if (s >= 0 && !enable_seen[s / 2])
          fail($sformatf("doorbell for disabled drive %0d", s / 2));
        if (!init_done)
          fail("doorbell before init_done");
      end
      if (m_axi_awvalid && m_axi_awready)
        aw_queue.push_back(m_axi_awaddr);
      if (m_axi_wvalid && m_axi_wready)
        w_queue.push_back({m_axi_wstrb, m_axi_wdata});
      aw_last <= m_axi_awvalid && !m_axi_awready;
      w_last <= m_axi_wvalid && !m_axi_wready;
      if (aw_queue.size() != 0 && w_queue.size() != 0) begin
        address = aw_queue.pop_front();
        write = w_queue.pop_front();
        rings++;
        s = source_of(address);
        if (address[1:0] != 2'b00)
          fail("unaligned doorbell");
        if (address[2] ? write[71:64] != 8'hF0 : write[71:64] != 8'h0F)
          fail($sformatf("strobes %h for address %h", write[71:64], address));
        value = address[2] ? write[63:32] : write[31:0];
        if ((address[2] ? write[31:0] : write[63:32]) != 32'd0)
          fail("other lane not zero");
        if (s < 0) begin
          fail($sformatf("doorbell to unknown address %h", address));
        end else begin
          if (value > 32'd31)
            fail("value wider than five bits");
          if (rung_any[s] && 5'(value) == last_rung[s])
            fail($sformatf("source %0d rung %0d twice", s, value));
          last_rung[s] = 5'(value);
          rung_any[s] = 1'b1;
          ring_count[s]++;
          ring_log.push_back(s);
        end
        b_delay.push_back($urandom_range(b_delay_max));
      end
      for (int i = 0; i < b_delay.size(); i++)
        b_delay[i]--;
      if (b_delay.size() != 0 && b_delay[0] <= 0) begin
        void'(b_delay.pop_front());
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= $urandom_range(99) < error_percent ? 2'b10 : 2'b00;
      end
      if (m_axi_bvalid) begin
        outstanding--;
        if (m_axi_bresp != 2'b00)
          error_responses++;
        if (!m_axi_bready)
          fail("bready low");
      end
      if (db_error_inc)
        errors_counted++;
    end
    for (int d = 0; d < 16; d++)
      enable_seen[d] <= drive_enable[d];
  end

  task automatic run(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      post_random();
    end
    @(negedge clk);
    sq_tail_valid = 1'b0;
    cq_head_valid = 1'b0;
  endtask

  task automatic settle();
    repeat (300) @(negedge clk);
    for (int s = 0; s < 32; s++) begin
      if (drive_enable[s / 2] && rung_any[s] && last_rung[s] != last_posted[s])
        fail($sformatf("source %0d last rung %0d, last posted %0d", s, last_rung[s], last_posted[s]));
    end
  endtask

  initial begin
    int start_rings;
    int held_rings;
    sq_tail_valid = 1'b0;
    cq_head_valid = 1'b0;
    m_axi_bvalid = 1'b0;
    init_done = 1'b0;
    flush_done = '0;
    drive_enable = '0;
    aw_last = 1'b0;
    w_last = 1'b0;
    for (int d = 0; d < 16; d++) begin
      drive_dstrd[d] = 4'(d % 5);
      db_base[d] = 62'({32'hF000_0000 + 32'(d) * 32'h0010_0000, 20'h0}) >> 2;
      db_base[d][2] = d[0];
    end
    for (int s = 0; s < 32; s++) begin
      next_value[s] = 5'(s);
      last_posted[s] = 5'(s) - 5'd1;
      rung_any[s] = 1'b0;
      ring_count[s] = 0;
    end
    repeat (4) @(negedge clk);
    if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_bready, db_error_inc}) || m_axi_awvalid || m_axi_wvalid)
      fail("doorbell valid set or unknown in reset");
    rst_n = 1'b1;

    // Posts before init_done ring nothing, and flush_done drops them
    drive_enable = '1;
    for (int i = 0; i < 4; i++) begin
      @(negedge clk);
      sq_tail_valid = 1'b1;
      sq_tail_drive = 4'd9;
      sq_tail_value = next_value[18];
      next_value[18]++;
      cq_head_valid = 1'b1;
      cq_head_drive = 4'd9;
      cq_head_value = next_value[19];
      next_value[19]++;
    end
    @(negedge clk);
    sq_tail_valid = 1'b0;
    cq_head_valid = 1'b0;
    repeat (10) @(negedge clk);
    flush_done[9] = 1'b1;
    @(negedge clk);
    flush_done[9] = 1'b0;
    repeat (20) @(negedge clk);
    if (rings != 0 || m_axi_awvalid)
      fail("doorbell before init_done");
    init_done = 1'b1;
    repeat (200) @(negedge clk);
    if (rung_any[18] || rung_any[19])
      fail("drive 9 rang values dropped by flush_done");
    last_posted[18] = next_value[18] - 5'd1;
    last_posted[19] = next_value[19] - 5'd1;

    // Random traffic on all drives
    run(4000);
    settle();

    // Disabled drives ring nothing, and their unrung values are dropped
    drive_enable = 16'h5A5A;
    run(2000);
    settle();
    held_rings = ring_count[0] + ring_count[1];
    drive_enable = '1;
    repeat (100) @(negedge clk);
    if (ring_count[0] + ring_count[1] != held_rings)
      fail("drive 0 rang values posted while disabled");
    for (int s = 0; s < 32; s++) begin
      last_posted[s] = last_rung[s];
      next_value[s] = last_rung[s] + 5'd1;
    end
    run(2000);
    settle();

    // Rate and fairness with every source busy and the bus always ready
    ready_percent = 100;
    error_percent = 0;
    post_percent = 100;
    repeat (100) @(negedge clk);
    start_rings = rings;
    for (int s = 0; s < 32; s++)
      ring_count[s] = 0;
    run(800);
    $display("doorbell rate: %0d doorbells in 800 cycles", rings - start_rings);
    if ((rings - start_rings) * 4 < 800)
      fail("fewer than two doorbells in 8 cycles");
    settle();

    // Fairness: with all 32 sources dirty and the bus stalled, the next 36 doorbells cover every source
    ready_percent = 0;
    repeat (20) @(negedge clk);
    for (int d = 0; d < 16; d++) begin
      @(negedge clk);
      sq_tail_valid = 1'b1;
      sq_tail_drive = 4'(d);
      sq_tail_value = next_value[2 * d];
      last_posted[2 * d] = next_value[2 * d];
      next_value[2 * d]++;
      cq_head_valid = 1'b1;
      cq_head_drive = 4'(d);
      cq_head_value = next_value[2 * d + 1];
      last_posted[2 * d + 1] = next_value[2 * d + 1];
      next_value[2 * d + 1]++;
    end
    @(negedge clk);
    sq_tail_valid = 1'b0;
    cq_head_valid = 1'b0;
    ring_log.delete();
    ready_percent = 100;
    // Drive 0 keeps posting its SQ tail, which must not hold the others off
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      sq_tail_valid = 1'b1;
      sq_tail_drive = 4'd0;
      sq_tail_value = next_value[0];
      last_posted[0] = next_value[0];
      next_value[0]++;
    end
    @(negedge clk);
    sq_tail_valid = 1'b0;
    for (int s = 0; s < 32; s++) begin
      bit seen;
      seen = 1'b0;
      for (int i = 0; i < 36 && i < ring_log.size(); i++)
        seen |= ring_log[i] == s;
      if (!seen)
        fail($sformatf("source %0d not served among the first 36 doorbells", s));
    end
    settle();

    // Short bursts to one drive, so that the last post often meets the pick of its source
    for (int b = 0; b < 60; b++) begin
      for (int i = 0; i <= b % 5; i++) begin
        @(negedge clk);
        sq_tail_valid = 1'b1;
        sq_tail_drive = 4'd4;
        sq_tail_value = next_value[8];
        last_posted[8] = next_value[8];
        next_value[8]++;
        cq_head_valid = 1'b1;
        cq_head_drive = 4'd4;
        cq_head_value = next_value[9];
        last_posted[9] = next_value[9];
        next_value[9]++;
      end
      @(negedge clk);
      sq_tail_valid = 1'b0;
      cq_head_valid = 1'b0;
      repeat (b % 7) @(negedge clk);
    end
    settle();

    post_percent = 30;
    ready_percent = 40;
    error_percent = 30;
    run(1000);
    settle();

    // Slow responses, so the limit of 4 outstanding holds the bus
    post_percent = 60;
    ready_percent = 100;
    b_delay_max = 30;
    run(1000);
    settle();

    // Core reset in mid-traffic: no valid during it, unrung values gone, bus usable in the first cycle after it
    b_delay_max = 6;
    error_percent = 0;
    run(200);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (m_axi_awvalid || m_axi_wvalid)
        fail("doorbell valid during reset");
    end
    aw_queue.delete();
    w_queue.delete();
    b_delay.delete();
    outstanding = 0;
    for (int s = 0; s < 32; s++)
      last_posted[s] = last_rung[s];
    rst_n = 1'b1;
    post_random();
    run(200);
    settle();

    if (max_outstanding < 4)
      fail("never reached 4 outstanding writes");
    if (errors_counted != error_responses)
      fail($sformatf("%0d errors counted, %0d answered", errors_counted, error_responses));
    $display("rings %0d, error responses %0d, most outstanding %0d", rings, error_responses, max_outstanding);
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

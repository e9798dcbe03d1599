// Smoke test of the integrated engine: one read command from intake to completion.
`timescale 1ns/1ps
module flexen_nie_smoke_tb;

  localparam logic [63:0] DB_BASE = 64'h0000_00F0_0000_1000;
  localparam logic [63:0] WINDOW_BASE = 64'h0000_0040_0002_0000;
  localparam logic [63:0] BUFFER = 64'h0000_0001_2345_6000;
  localparam logic [15:0] HOST_TAG = 16'hBEEF;
  localparam logic [31:0] NSID = 32'h0000_0001;
  localparam logic [47:0] LBA = 48'h0000_0000_0400;
  localparam logic [31:0] CQE_DW0 = 32'h1234_5678;

  logic          clk = 1'b0;
  logic          pclk = 1'b0;
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [23:0]   scan_in = '0;
  logic [23:0]   scan_out;
  logic [287:0]  pt_in_data = '0;
  logic [287:0]  pt_out_data;
  logic [7:0]    pt_cr_in = '0;
  logic [7:0]    pt_cr_out;
  logic          rc_cmd_valid = 1'b0;
  logic          rc_cmd_ready;
  logic [127:0]  rc_cmd_data = '0;
  logic          rc_sg_valid = 1'b0;
  logic          rc_sg_ready;
  logic [127:0]  rc_sg_data = '0;
  logic          rc_cpl_valid;
  logic          rc_cpl_ready = 1'b0;
  logic [63:0]   rc_cpl_data;
  logic [7:0]    s_axi_awid = '0;
  logic [16:0]   s_axi_awaddr = '0;
  logic [7:0]    s_axi_awlen = '0;
  logic [2:0]    s_axi_awsize = 3'd5;
  logic [1:0]    s_axi_awburst = 2'b01;
  logic          s_axi_awvalid = 1'b0;
  logic          s_axi_awready;
  logic [255:0]  s_axi_wdata = '0;
  logic [31:0]   s_axi_wstrb = '0;
  logic          s_axi_wlast = 1'b0;
  logic          s_axi_wvalid = 1'b0;
  logic          s_axi_wready;
  logic [7:0]    s_axi_bid;
  logic [1:0]    s_axi_bresp;
  logic          s_axi_bvalid;
  logic          s_axi_bready = 1'b1;
  logic [7:0]    s_axi_arid = '0;
  logic [16:0]   s_axi_araddr = '0;
  logic [7:0]    s_axi_arlen = '0;
  logic [2:0]    s_axi_arsize = 3'd5;
  logic [1:0]    s_axi_arburst = 2'b01;
  logic          s_axi_arvalid = 1'b0;
  logic          s_axi_arready;
  logic [7:0]    s_axi_rid;
  logic [255:0]  s_axi_rdata;
  logic [1:0]    s_axi_rresp;
  logic          s_axi_rlast;
  logic          s_axi_rvalid;
  logic          s_axi_rready = 1'b1;
  logic [63:0]   m_axi_awaddr;
  logic          m_axi_awvalid;
  logic          m_axi_awready = 1'b1;
  logic [63:0]   m_axi_wdata;
  logic [7:0]    m_axi_wstrb;
  logic          m_axi_wvalid;
  logic          m_axi_wready = 1'b1;
  logic [1:0]    m_axi_bresp = 2'b00;
  logic          m_axi_bvalid = 1'b0;
  logic          m_axi_bready;
  logic [11:0]   apb_paddr = '0;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;

  int errors = 0;

  // RELEASE
  // +eco2 expects release 1.3's ID (ECO 2). +eco3 implies it and adds ECO 3's handshake outputs, closed at every
  // clk edge while rst_n is low.
  bit eco2;
  bit eco3;

  flexen_nie dut (.*);

  // CLOCKS
  always #0.5 clk = ~clk;

  initial begin
    #2.7;
    forever #5.0 pclk = ~pclk;
  end

  task automatic fail(input string message);
    $error("%s", message);
    errors++;
  endtask

  // PASS-THROUGH
  // Every cycle after the first two, each output equals its input of two
  // cycles before.
  logic [287:0] pt_sent [$];
  logic [7:0]   cr_sent [$];
  int           pt_checked = 0;

  always @(posedge clk) begin
    pt_sent.push_back(pt_in_data);
    cr_sent.push_back(pt_cr_in);
    if (pt_sent.size() > 2) begin
      void'(pt_sent.pop_front());
      void'(cr_sent.pop_front());
    end
    #0.1;
    if (pt_sent.size() == 2) begin
      if (pt_out_data !== pt_sent[0] || pt_cr_out !== cr_sent[0])
        fail("pass-through output is not its input of two cycles before");
      pt_checked++;
    end
    for (int i = 0; i < 9; i++)
      pt_in_data[32 * i +: 32] = $urandom();
    pt_cr_in = 8'($urandom());
  end

  // DOORBELL MASTER
  // Both channels are always ready, and each write gets an OKAY response.
  logic [63:0] doorbell_addr [$];
  logic [31:0] doorbell_value [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      m_axi_bvalid <= 1'b0;
    end else if (m_axi_awvalid && m_axi_wvalid && m_axi_awready && m_axi_wready) begin
      doorbell_addr.push_back(m_axi_awaddr);
      doorbell_value.push_back(m_axi_wstrb == 8'hF0 ? m_axi_wdata[63:32] : m_axi_wdata[31:0]);
      if (m_axi_wstrb != 8'h0F && m_axi_wstrb != 8'hF0)
        fail($sformatf("doorbell strobes %h", m_axi_wstrb));
      m_axi_bvalid <= 1'b1;
    end else begin
      if (m_axi_awvalid != m_axi_wvalid)
        fail("doorbell address and data valid apart");
      m_axi_bvalid <= 1'b0;
    end
  end

  // APB
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err);
    @(posedge pclk);
    #0.1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(posedge pclk);
    #0.1;
    apb_penable = 1'b1;
    do
      @(posedge pclk);
    while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    err = apb_pslverr;
    #0.1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        err;
    apb_access(1'b1, addr, wdata, rdata, err);
    if (err !== 1'b0)
      fail($sformatf("APB write to %h answered with an error", addr));
  endtask

  // CHANNEL HELPERS
  task automatic send_command(input logic [127:0] data);
    @(negedge clk);
    rc_cmd_data = data;
    rc_cmd_valid = 1'b1;
    do
      @(posedge clk);
    while (rc_cmd_ready !== 1'b1);
    #0.1;
    rc_cmd_valid = 1'b0;
  endtask

  task automatic send_entry(input logic [127:0] data);
    @(negedge clk);
    rc_sg_data = data;
    rc_sg_valid = 1'b1;
    do
      @(posedge clk);
    while (rc_sg_ready !== 1'b1);
    #0.1;
    rc_sg_valid = 1'b0;
  endtask

  // One beat of 16 bytes to the slave, address and data offered together
  task automatic slave_write(input logic [16:0] addr, input logic [255:0] data);
    @(negedge clk);
    s_axi_awaddr = addr;
    s_axi_awlen = 8'd0;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 32'h0000_FFFF;
    s_axi_wlast = 1'b1;
    s_axi_wvalid = 1'b1;
    fork
      begin
        do
          @(posedge clk);
        while (s_axi_awready !== 1'b1);
        #0.1;
        s_axi_awvalid = 1'b0;
      end
      begin
        do
          @(posedge clk);
        while (s_axi_wready !== 1'b1);
        #0.1;
        s_axi_wvalid = 1'b0;
      end
    join
  endtask

  task automatic wait_doorbell(input logic [63:0] addr, input logic [31:0] value, input string what);
    int waited;
    waited = 0;
    while (doorbell_addr.size() == 0 && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (doorbell_addr.size() == 0) begin
      fail($sformatf("no %s doorbell", what));
    end else begin
      if (doorbell_addr[0] !== addr || doorbell_value[0] !== value)
        fail($sformatf("%s doorbell %h = %0d, expected %h = %0d", what, doorbell_addr[0],
                       doorbell_value[0], addr, value));
      void'(doorbell_addr.pop_front());
      void'(doorbell_value.pop_front());
    end
  endtask

  logic [31:0]  rdata;
  logic         err;
  logic [255:0] sqe_low;
  logic [255:0] sqe_high;
  logic [15:0]  cid;
  logic [127:0] cqe;
  int           waited;

  // CONTROL OUTPUTS KNOWN
  // From the second edge of the resets on, no handshake output may be X.
  function automatic logic controls_known();
    return !$isunknown({rc_cmd_ready, rc_sg_ready, rc_cpl_valid, s_axi_awready, s_axi_wready,
                        s_axi_bvalid, s_axi_arready, s_axi_rvalid, m_axi_awvalid, m_axi_wvalid,
                        m_axi_bready, apb_pready, apb_pslverr, scan_out});
  endfunction

  initial begin
    // RESET
    repeat (2) @(posedge clk);
    repeat (2) @(posedge pclk);
    while (!rst_n) begin
      @(negedge clk);
      if (!controls_known())
        fail("a control output is unknown during reset");
      if (rc_cmd_ready || rc_sg_ready || s_axi_awready || s_axi_wready || s_axi_arready)
        fail("a port is ready during reset");
    end
  end

  // HANDSHAKE OUTPUTS
  localparam string PORT_NAMES [10] = '{"rc_cmd_ready", "rc_sg_ready", "s_axi_awready", "s_axi_wready",
                                        "s_axi_arready", "rc_cpl_valid", "s_axi_bvalid", "s_axi_rvalid",
                                        "m_axi_awvalid", "m_axi_wvalid"};

  function automatic logic [9:0] open_vector();
    return {m_axi_wvalid, m_axi_awvalid, s_axi_rvalid, s_axi_bvalid, rc_cpl_valid, s_axi_arready, s_axi_wready,
            s_axi_awready, rc_sg_ready, rc_cmd_ready};
  endfunction

  function automatic string port_list(input logic [9:0] ports);
    string names;
    names = "";
    for (int i = 0; i < 10; i++)
      if (ports[i] !== 1'b0)
        names = {names, " ", PORT_NAMES[i]};
    return names;
  endfunction

  // CORE RESET WITH OPEN PORTS
  // rst_n falls 100 ps after a clk edge, with whatever the bench offers held across the reset. None of the ten
  // handshake outputs may be high at a clk edge while rst_n is low, the first included. The outputs high just
  // before are recorded, and READY must rise again after the reset.
  logic [9:0] opened_before_reset = '0;

  task automatic core_reset_with(input string what);
    logic [31:0] status;
    logic        status_err;
    int          polls;
    @(posedge clk);
    #0.1;
    if (open_vector() == '0)
      fail($sformatf("no handshake output high before the core reset with %s", what));
    opened_before_reset |= open_vector();
    rst_n = 1'b0;
    for (int edge_number = 1; edge_number <= 8; edge_number++) begin
      @(posedge clk);
      if (open_vector() != '0)
        fail($sformatf("high at edge %0d of the core reset with %s:%s", edge_number, what,
                       port_list(open_vector())));
    end
    #0.1;
    rc_cmd_valid = 1'b0;
    rc_sg_valid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    rc_cpl_ready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    rst_n = 1'b1;
    polls = 0;
    do begin
      apb_access(1'b0, 12'h004, 32'h0, status, status_err);
      polls++;
    end while (!(status[0] === 1'b1 && status_err === 1'b0) && polls < 100);
    if (status[0] !== 1'b1 || status_err !== 1'b0)
      fail($sformatf("STATUS.READY never rose after the core reset with %s", what));
    doorbell_addr.delete();
    doorbell_value.delete();
  endtask

  task automatic wait_high(input int port, input string what);
    int waited;
    waited = 0;
    while (open_vector()[port] !== 1'b1 && waited < 500) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (open_vector()[port] !== 1'b1)
      fail($sformatf("%s never rose with %s", PORT_NAMES[port], what));
  endtask

  initial begin
    eco3 = $test$plusargs("eco3");
    eco2 = $test$plusargs("eco2") || eco3;

    // RESET
    repeat (30) @(posedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (3) @(posedge clk);
    #0.1;
    if (!controls_known())
      fail("a control output is unknown after reset");

    // WAIT FOR READY
    waited = 0;
    do begin
      apb_access(1'b0, 12'h004, 32'h0, rdata, err);
      waited++;
    end while (rdata[0] !== 1'b1 && waited < 100);
    if (rdata[0] !== 1'b1)
      fail("STATUS.READY never rose");
    // +eco2 expects release 1.3's ID (ECO 2); without it, that of releases 1.0 to 1.2.
    apb_access(1'b0, 12'h000, 32'h0, rdata, err);
    if (rdata !== (eco2 ? 32'h4E49_0002 : 32'h4E49_0001) || err !== 1'b0)
      fail($sformatf("ID reads %h", rdata));

    // DRIVE 0 SET-UP
    apb_write(12'h008, WINDOW_BASE[31:0]);
    apb_write(12'h00C, WINDOW_BASE[63:32]);
    apb_write(12'h108, DB_BASE[31:0]);
    apb_write(12'h10C, DB_BASE[63:32]);
    apb_write(12'h110, NSID);
    apb_write(12'h100, 32'h0000_0101);
    apb_access(1'b0, 12'h104, 32'h0, rdata, err);
    if (rdata !== 32'h8000_0001)
      fail($sformatf("drive 0 STATE reads %h after enable", rdata));

    // ONE-PAGE READ COMMAND
    // Eight 512-byte blocks fill one page, so PRP1 alone carries it.
    fork
      send_command({16'd7, LBA, NSID, 4'h0, 8'h02, 4'd0, HOST_TAG});
      send_entry({31'd0, 1'b1, 32'd4096, BUFFER});
    join
    wait_doorbell(DB_BASE, 32'd1, "SQ tail");

    // SQE FETCH
    @(negedge clk);
    s_axi_araddr = 17'h0_0000;
    s_axi_arlen = 8'd1;
    s_axi_arid = 8'h5A;
    s_axi_arvalid = 1'b1;
    do
      @(posedge clk);
    while (s_axi_arready !== 1'b1);
    #0.1;
    s_axi_arvalid = 1'b0;
    for (int beat = 0; beat < 2; beat++) begin
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (s_axi_rvalid !== 1'b1 && waited < 100);
      if (s_axi_rresp !== 2'b00 || s_axi_rid !== 8'h5A || s_axi_rlast !== (beat == 1))
        fail($sformatf("SQE beat %0d: resp %b id %h last %b", beat, s_axi_rresp, s_axi_rid, s_axi_rlast));
      if (beat == 0)
        sqe_low = s_axi_rdata;
      else
        sqe_high = s_axi_rdata;
    end
    cid = sqe_low[31:16];
    if (sqe_low[7:0] !== 8'h02 || sqe_low[63:32] !== NSID || sqe_low[255:192] !== BUFFER
        || cid[15:13] !== 3'b000)
      fail($sformatf("SQE bytes 31:0 are %h", sqe_low));
    if (sqe_high[63:0] !== 64'h0 || sqe_high[127:64] !== 64'(LBA) || sqe_high[143:128] !== 16'd7
        || sqe_high[255:144] !== '0)
      fail($sformatf("SQE bytes 63:32 are %h", sqe_high));

    // CQE POST
    cqe = '0;
    cqe[31:0] = CQE_DW0;
    cqe[79:64] = 16'd1;
    cqe[111:96] = cid;
    cqe[112] = 1'b1;
    slave_write(17'h0_1000, {128'd0, cqe});
    waited = 0;
    while (s_axi_bvalid !== 1'b1 && waited < 100) begin
      @(posedge clk);
      waited++;
    end
    if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== 2'b00)
      fail($sformatf("CQE write response %b", s_axi_bresp));

    // COMPLETION
    @(negedge clk);
    rc_cpl_ready = 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (rc_cpl_valid !== 1'b1 && waited < 500);
    if (rc_cpl_valid !== 1'b1)
      fail("no completion on rc_cpl");
    else if (rc_cpl_data !== {CQE_DW0, 1'b0, 15'd0, HOST_TAG})
      fail($sformatf("completion %h", rc_cpl_data));
    wait_doorbell(DB_BASE + 64'd4, 32'd1, "CQ head");

    // DRIVE STATE AFTER THE ROUND TRIP
    apb_access(1'b0, 12'h104, 32'h0, rdata, err);
    if (rdata !== 32'h8101_0101)
      fail($sformatf("drive 0 STATE reads %h after the completion", rdata));

    // CORE RESETS WITH OPEN PORTS
    // With +eco3, each of the ten handshake outputs is brought high and held before one of the resets: the idle
    // readies, a command to a disabled drive that waits for its list and then for rc_cpl, a read held at rready,
    // a write held before its data and then at bready, and a doorbell held at both of its readies.
    if (eco3) begin
      core_reset_with("the ports idle");

      fork
        send_command({16'd7, LBA, NSID, 4'h0, 8'h02, 4'd0, HOST_TAG});
      join_none
      wait_high(1, "a read command to a disabled drive");
      core_reset_with("a command waiting for its list");
      disable fork;

      rc_cpl_ready = 1'b0;
      send_command({16'd0, 48'd0, NSID, 4'h0, 8'h00, 4'd0, HOST_TAG});
      wait_high(5, "a command to a disabled drive");
      core_reset_with("a completion held at rc_cpl_ready");

      s_axi_rready = 1'b0;
      @(negedge clk);
      s_axi_araddr = 17'h0_0000;
      s_axi_arlen = 8'd0;
      s_axi_arvalid = 1'b1;
      do
        @(posedge clk);
      while (s_axi_arready !== 1'b1);
      #0.1;
      s_axi_arvalid = 1'b0;
      wait_high(7, "a read held at rready");
      core_reset_with("a read held at rready");

      @(negedge clk);
      s_axi_awaddr = 17'h0_1000;
      s_axi_awlen = 8'd0;
      s_axi_awvalid = 1'b1;
      do
        @(posedge clk);
      while (s_axi_awready !== 1'b1);
      #0.1;
      s_axi_awvalid = 1'b0;
      wait_high(3, "a write address without its data");
      core_reset_with("a write waiting for its data");

      s_axi_bready = 1'b0;
      slave_write(17'h0_1000, '0);
      wait_high(6, "a write held at bready");
      core_reset_with("a write response held at bready");

      apb_write(12'h108, DB_BASE[31:0]);
      apb_write(12'h10C, DB_BASE[63:32]);
      apb_write(12'h110, NSID);
      apb_write(12'h100, 32'h0000_0101);
      m_axi_awready = 1'b0;
      m_axi_wready = 1'b0;
      send_command({16'd0, 48'd0, NSID, 4'h0, 8'h00, 4'd0, HOST_TAG});
      wait_high(8, "a doorbell held at its readies");
      wait_high(9, "a doorbell held at its readies");
      core_reset_with("a doorbell held at its readies");

      if (opened_before_reset != '1)
        fail($sformatf("never high before a core reset:%s", port_list(~opened_before_reset)));
    end

    if (pt_checked < 1000)
      fail($sformatf("pass-through checked on only %0d cycles", pt_checked));
    if (errors == 0)
      $display("TEST PASS flexen_nie_smoke_tb");
    else
      $error("TEST FAIL flexen_nie_smoke_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("TEST FAIL flexen_nie_smoke_tb: watchdog expired");
    $finish;
  end

endmodule

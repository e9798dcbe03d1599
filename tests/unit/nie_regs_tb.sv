// Unit test of the register map, driven at the clk side of the handshake.
`timescale 1ns/1ps
module nie_regs_tb;

  logic                   clk = 1'b0;
  logic                   rst_n;
  logic                   scan_en;
  logic                   reg_req;
  logic                   reg_ack;
  logic                   reg_write;
  logic [11:2]            reg_addr;
  logic [31:0]            reg_wdata;
  logic [31:0]            reg_rdata;
  logic                   reg_err;
  logic                   core_in_reset;
  logic                   init_done;
  logic [15:0]            flushing;
  logic [15:0][4:0]       sq_tail;
  logic [15:0][4:0]       sq_head;
  logic [15:0][4:0]       cq_head;
  logic [15:0]            cq_phase;
  logic                   unexpected_inc;
  logic                   db_error_inc;
  logic                   reject_inc;
  logic [15:0]            drive_enable;
  logic [15:0][3:0]       drive_dstrd;
  logic [15:0][3:0]       ns_active;
  logic [15:0][3:0]       ns_4k;
  logic [15:0][3:0][31:0] ns_id;
  logic [15:0][63:2]      db_base;
  logic [63:17]           window_base;
  logic [15:0]            flush_start;

  // REFERENCE STATE
  logic [15:0][15:0]      model_ctrl;
  logic [15:0][63:0]      model_db;
  logic [15:0][3:0][31:0] model_nsid;
  logic [63:0]            model_window;
  int                     flush_pulses [16];
  int                     errors = 0;

  // RELEASE
  // +eco2 expects the register rules of release 1.3 (ECO 2): ID reads 0x4E490002, and a write to a register
  // without a writable bit ends with an error and changes nothing. Without it, the bench expects releases 1.0 to 1.2.
  // +eco3 adds the reset state handshake of ECO 3 and implies +eco2.
  bit                     eco2;
  bit                     eco3;
  logic [31:0]            id_value;

  // The implicit connection takes reset_ack only where the block has the port, so the same bench elaborates on
  // every release and its ECO 3 checks can be run against release 1.3.
  logic                   reset_ack = 1'b0;

  nie_regs dut (.*);

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    for (int d = 0; d < 16; d++)
      if (flush_start[d] === 1'b1)
        flush_pulses[d]++;
  end

  // BRIDGE'S RESET ACKNOWLEDGE
  // With +eco3 the bench answers the reset state as the bridge does, through two flops and with its request low,
  // unless a check drives reset_ack by hand.
  bit                     ack_by_hand = 1'b0;
  logic [1:0]             reset_state_seen = '0;

  always @(posedge clk) begin
    reset_state_seen <= {reset_state_seen[0], core_in_reset === 1'b1};
    if (eco3 && !ack_by_hand)
      reset_ack <= reset_state_seen[1] && !reg_req;
  end

  // ACCESS
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output logic err);
    int waited;
    reg_write = write;
    reg_addr = addr[11:2];
    reg_wdata = wdata;
    @(negedge clk);
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > 50) begin
        $error("no ack for address %h", addr);
        errors++;
        break;
      end
    end
    rdata = reg_rdata;
    err = reg_err;
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0)
      @(negedge clk);
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    access(1'b1, addr, wdata, rdata, err);
    if (err !== expect_err) begin
      $error("write %h: err %b, expected %b", addr, err, expect_err);
      errors++;
    end
  endtask

  task automatic check_read(input logic [11:0] addr, input logic [31:0] expected, input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    access(1'b0, addr, 32'h0, rdata, err);
    if (rdata !== expected || err !== expect_err) begin
      $error("read %h: %h err %b, expected %h err %b", addr, rdata, err, expected, expect_err);
      errors++;
    end
  endtask

  function automatic logic [11:0] drive_addr(input int d, input int offset);
    return 12'(32'h100 + 32'h20 * d + offset);
  endfunction

  // ID, STATUS, UNEXPECTED, DB_ERRORS, REJECTS and every drive's STATE have no writable bit.
  function automatic logic refused(input logic [11:0] addr);
    logic read_only_global;
    logic drive_state;
    read_only_global = (addr <= 12'h018) && (addr != 12'h008) && (addr != 12'h00C);
    drive_state = (addr >= 12'h100) && (addr < 12'h300) && (addr[4:0] == 5'h04);
    return eco2 && (read_only_global || drive_state);
  endfunction

  // MODEL UPDATE AND OUTPUT CHECK
  task automatic model_write(input logic [11:0] addr, input logic [31:0] wdata);
    int d;
    int offset;
    if (addr >= 12'h100 && addr < 12'h300) begin
      d = (int'(addr) - 32'h100) / 32'h20;
      offset = (int'(addr) - 32'h100) % 32'h20;
      case (offset)
        0: if (!flushing[d]) model_ctrl[d] = wdata[15:0] & 16'hFFF1;
        8: model_db[d][31:0] = wdata & 32'hFFFF_FFFC;
        12: model_db[d][63:32] = wdata;
        16, 20, 24, 28: model_nsid[d][(offset - 16) / 4] = wdata;
        default: ;
      endcase
    end else if (addr == 12'h008) begin
      model_window[31:0] = wdata & 32'hFFFE_0000;
    end else if (addr == 12'h00C) begin
      model_window[63:32] = wdata;
    end
  endtask

  task automatic check_outputs(input string what);
    for (int d = 0; d < 16; d++) begin
      if (drive_enable[d] !== model_ctrl[d][0] || drive_dstrd[d] !== model_ctrl[d][7:4]
          || ns_active[d] !== model_ctrl[d][11:8] || ns_4k[d] !== model_ctrl[d][15:12]) begin
        $error("%s: drive %0d control outputs differ from the model", what, d);
        errors++;
      end
      if (db_base[d] !== model_db[d][63:2] || ns_id[d] !== model_nsid[d]) begin
        $error("%s: drive %0d doorbell base or NSID outputs differ from the model", what, d);
        errors++;
      end
    end
    if (window_base !== model_window[63:17]) begin
      $error("%s: window base differs from the model", what);
      errors++;
    end
  endtask

  task automatic check_all_reads();
    check_read(12'h008, model_window[31:0], 1'b0);
    check_read(12'h00C, model_window[63:32], 1'b0);
    for (int d = 0; d < 16; d++) begin
      check_read(drive_addr(d, 0), {16'h0, model_ctrl[d]}, 1'b0);
      check_read(drive_addr(d, 8), model_db[d][31:0], 1'b0);
      check_read(drive_addr(d, 12), model_db[d][63:32], 1'b0);
      for (int i = 0; i < 4; i++)
        check_read(drive_addr(d, 16 + 4 * i), model_nsid[d][i], 1'b0);
    end
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    model_ctrl = '0;
    model_db = '0;
    model_nsid = '0;
    model_window = '0;
  endtask

  // RESET STATE CHECKS
  task automatic expect_reset_state(input int cycles, input string what);
    for (int i = 1; i <= cycles; i++) begin
      @(negedge clk);
      if (core_in_reset !== 1'b1) begin
        $error("core_in_reset fell at cycle %0d %s", i, what);
        errors++;
        break;
      end
      if (reg_ack !== 1'b0) begin
        $error("request served in the reset state at cycle %0d %s", i, what);
        errors++;
        break;
      end
    end
  endtask

  task automatic expect_reset_state_change(input logic level, input string what);
    int waited;
    waited = 0;
    while (core_in_reset !== level && waited < 5) begin
      @(negedge clk);
      waited++;
    end
    if (core_in_reset !== level) begin
      $error("core_in_reset still %b 5 cycles %s", !level, what);
      errors++;
    end
  endtask

  task automatic raise_request(input logic [11:0] addr, input logic [31:0] wdata);
    reg_write = 1'b1;
    reg_addr = addr[11:2];
    reg_wdata = wdata;
    @(negedge clk);
    reg_req = 1'b1;
  endtask

  task automatic drop_request();
    reg_req = 1'b0;
    reg_write = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    while (reg_ack !== 1'b0)
      @(negedge clk);
  endtask

  task automatic expect_no_service(input int cycles, input string what);
    for (int i = 1; i <= cycles; i++) begin
      @(negedge clk);
      if (reg_ack !== 1'b0) begin
        $error("request served at cycle %0d %s", i, what);
        errors++;
        break;
      end
    end
  endtask

  task automatic expect_service(input string what);
    int waited;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    if (reg_ack !== 1'b1 || reg_err !== 1'b0) begin
      $error("request not served 10 cycles %s", what);
      errors++;
    end
  endtask

  logic [31:0] rdata;
  logic        err;
  logic [11:0] addr;
  logic [31:0] wdata;
  int          start_pulses;
  int          waited;
  logic [11:0] unmapped [7] = '{12'h01C, 12'h020, 12'h0FC, 12'h300, 12'h400, 12'h504, 12'hFFC};

  initial begin
    scan_en = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    eco3 = $test$plusargs("eco3");
    eco2 = $test$plusargs("eco2") || eco3;
    id_value = eco2 ? 32'h4E49_0002 : 32'h4E49_0001;
    reg_wdata = '0;
    init_done = 1'b0;
    flushing = '0;
    cq_phase = '1;
    unexpected_inc = 1'b0;
    db_error_inc = 1'b0;
    reject_inc = 1'b0;
    for (int d = 0; d < 16; d++) begin
      sq_tail[d] = 5'(d);
      sq_head[d] = 5'(d + 3);
      cq_head[d] = 5'(31 - d);
    end
    core_reset();
    #1;
    check_outputs("after reset");

    // GLOBAL REGISTERS
    check_read(12'h000, id_value, 1'b0);
    check_read(12'h004, 32'h0, 1'b0);
    init_done = 1'b1;
    check_read(12'h004, 32'h1, 1'b0);
    write_reg(12'h004, 32'h0, refused(12'h004));
    check_read(12'h004, 32'h1, 1'b0);
    for (int a = 12'h010; a <= 12'h018; a += 4)
      check_read(12'(a), 32'h0, 1'b0);
    write_reg(12'h000, 32'hFFFF_FFFF, refused(12'h000));
    check_read(12'h000, id_value, 1'b0);
    for (int n = 0; n < 4; n++) begin
      wdata = $urandom();
      write_reg(12'h008, wdata, 1'b0);
      model_write(12'h008, wdata);
      #1;
      check_outputs("window low written");
      check_read(12'h008, model_window[31:0], 1'b0);
    end
    write_reg(12'h00C, 32'h1234_5678, 1'b0);
    model_write(12'h00C, 32'h1234_5678);
    check_outputs("window written");

    // DRIVE REGISTERS, RANDOM WRITES
    for (int n = 0; n < 150; n++) begin
      addr = drive_addr($urandom_range(15), 4 * $urandom_range(7));
      wdata = $urandom();
      wdata[0] = 1'b0;
      write_reg(addr, wdata, refused(addr));
      model_write(addr, wdata);
      #1;
      check_outputs("random drive write");
    end
    check_all_reads();

    // STATE
    for (int d = 0; d < 16; d++) begin
      flushing[d] = d[0];
      cq_phase[d] = d[1];
      check_read(drive_addr(d, 4), {cq_phase[d], 2'b0, cq_head[d], 3'b0, sq_head[d], 3'b0, sq_tail[d],
                                    6'b0, flushing[d], model_ctrl[d][0]}, 1'b0);
      write_reg(drive_addr(d, 4), 32'hFFFF_FFFF, refused(drive_addr(d, 4)));
    end
    flushing = '0;
    #1;
    check_outputs("state writes ignored");

    // UNMAPPED ADDRESSES
    foreach (unmapped[i]) begin
      addr = unmapped[i];
      check_read(addr, 32'h0, 1'b1);
      write_reg(addr, 32'hFFFF_FFFF, 1'b1);
    end
    #1;
    check_outputs("unmapped writes");

    // ENABLE, DISABLE AND FLUSH START
    for (int d = 0; d < 16; d++) begin
      start_pulses = flush_pulses[d];
      write_reg(drive_addr(d, 0), 32'h0000_1301, 1'b0);
      model_write(drive_addr(d, 0), 32'h0000_1301);
      write_reg(drive_addr(d, 0), 32'h0000_1301, 1'b0);
      if (flush_pulses[d] != start_pulses) begin
        $error("drive %0d: flush started without a disable", d);
        errors++;
      end
      write_reg(drive_addr(d, 0), 32'h0000_0000, 1'b0);
      model_write(drive_addr(d, 0), 32'h0000_0000);
      #1;
      if (flush_pulses[d] != start_pulses + 1) begin
        $error("drive %0d: %0d flush pulses for one disable", d, flush_pulses[d] - start_pulses);
        errors++;
      end
      write_reg(drive_addr(d, 0), 32'h0000_0000, 1'b0);
      if (flush_pulses[d] != start_pulses + 1) begin
        $error("drive %0d: flush started by writing zero to a disabled drive", d);
        errors++;
      end
      check_outputs("enable and disable");
    end

    // CTRL REFUSED WHILE FLUSHING
    write_reg(drive_addr(5, 0), 32'h0000_0F01, 1'b0);
    model_write(drive_addr(5, 0), 32'h0000_0F01);
    flushing[5] = 1'b1;
    write_reg(drive_addr(5, 0), 32'h0000_0000, 1'b1);
    write_reg(drive_addr(5, 16), 32'hCAFE_0005, 1'b0);
    model_write(drive_addr(5, 16), 32'hCAFE_0005);
    write_reg(drive_addr(6, 0), 32'h0000_0201, 1'b0);
    model_write(drive_addr(6, 0), 32'h0000_0201);
    #1;
    check_outputs("refused control write");
    flushing[5] = 1'b0;

    // EVENT COUNTERS
    @(negedge clk);
    unexpected_inc = 1'b1;
    repeat (3) @(negedge clk);
    unexpected_inc = 1'b0;
    db_error_inc = 1'b1;
    repeat (5) @(negedge clk);
    db_error_inc = 1'b0;
    reject_inc = 1'b1;
    repeat (65540) @(negedge clk);
    reject_inc = 1'b0;
    check_read(12'h010, 32'd3, 1'b0);
    check_read(12'h014, 32'd5, 1'b0);
    check_read(12'h018, 32'hFFFF, 1'b0);
    for (int a = 12'h010; a <= 12'h018; a += 4)
      write_reg(12'(a), 32'h0, refused(12'(a)));
    check_read(12'h010, 32'd3, 1'b0);
    check_read(12'h014, 32'd5, 1'b0);
    check_read(12'h018, 32'hFFFF, 1'b0);

    // REQUEST HELD ACROSS A CORE RESET
    // The access raised before the reset must not be served after it.
    reg_write = 1'b1;
    reg_addr = drive_addr(2, 16) >> 2;
    reg_wdata = 32'h5555_AAAA;
    rst_n = 1'b0;
    @(negedge clk);
    reg_req = 1'b1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    model_ctrl = '0;
    model_db = '0;
    model_nsid = '0;
    model_window = '0;
    repeat (20) @(negedge clk);
    if (reg_ack !== 1'b0 || core_in_reset !== 1'b1) begin
      $error("request held across reset was served, or reset state dropped early");
      errors++;
    end
    reg_req = 1'b0;
    waited = 0;
    while (core_in_reset !== 1'b0 && waited < 10) begin
      @(negedge clk);
      waited++;
    end
    if (core_in_reset !== 1'b0) begin
      $error("reset state still shown after req fell");
      errors++;
    end
    #1;
    check_outputs("after reset with a held request");
    check_all_reads();

    // SCAN ENABLE OPENS THE GATES
    // With scan_en high a drive group clocks every cycle and reloads the
    // last written word, so that write must land in every drive.
    write_reg(drive_addr(3, 20), 32'h0BAD_F00D, 1'b0);
    model_write(drive_addr(3, 20), 32'h0BAD_F00D);
    scan_en = 1'b1;
    @(negedge clk);
    scan_en = 1'b0;
    for (int d = 0; d < 16; d++)
      model_nsid[d][1] = 32'h0BAD_F00D;
    #1;
    check_outputs("scan enable");

    // RESET STATE HANDSHAKE
    // The bench drives reset_ack by hand. The block must keep its reset state until it sees the acknowledge with
    // no request, and then serve a request only once the acknowledge has fallen. A reset that meets the old
    // acknowledge must wait for it to fall and show the reset state afresh.
    if (eco3) begin
      ack_by_hand = 1'b1;
      reset_ack = 1'b0;
      core_reset();
      expect_reset_state(60, "after the core reset with reset_ack low");
      raise_request(drive_addr(4, 16), 32'h4444_0001);
      expect_reset_state(30, "of a request with reset_ack low");
      reset_ack = 1'b1;
      expect_reset_state(30, "of a request with reset_ack high");
      reset_ack = 1'b0;
      drop_request();
      expect_reset_state(20, "after a request ended in the reset state");
      #1;
      check_outputs("request in the reset state");

      reset_ack = 1'b1;
      expect_reset_state_change(1'b0, "after reset_ack rose");
      raise_request(drive_addr(4, 16), 32'h4444_0002);
      expect_no_service(30, "after the reset state fell, with reset_ack still high");
      reset_ack = 1'b0;
      expect_service("after reset_ack fell");
      drop_request();
      model_write(drive_addr(4, 16), 32'h4444_0002);
      #1;
      check_outputs("first request after the reset state");

      core_reset();
      reset_ack = 1'b1;
      expect_reset_state_change(1'b0, "after reset_ack rose");
      core_reset();
      raise_request(drive_addr(4, 20), 32'h4444_0003);
      expect_no_service(30, "after a core reset that met the old reset_ack");
      drop_request();
      reset_ack = 1'b0;
      expect_reset_state_change(1'b1, "after the old reset_ack fell");
      expect_reset_state(30, "after the old reset_ack fell");
      reset_ack = 1'b1;
      expect_reset_state_change(1'b0, "after a fresh reset_ack rose");
      repeat (5) @(negedge clk);
      reset_ack = 1'b0;
      repeat (5) @(negedge clk);
      write_reg(drive_addr(4, 20), 32'h4444_0004, 1'b0);
      model_write(drive_addr(4, 20), 32'h4444_0004);
      #1;
      check_outputs("after a reset that met the old reset_ack");
      ack_by_hand = 1'b0;
      check_all_reads();
    end

    if (errors == 0)
      $display("TEST PASS nie_regs_tb");
    else
      $error("TEST FAIL nie_regs_tb: %0d errors", errors);
    $finish;
  end

endmodule

// Unit test of the APB bridge with the register file behind it.
`timescale 1ns/1ps
module nie_apb_bridge_tb;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n;
  logic        presetn;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        core_in_reset;
  logic        reset_ack;

  logic [15:0]            drive_enable;
  logic [15:0][3:0]       drive_dstrd;
  logic [15:0][3:0]       ns_active;
  logic [15:0][3:0]       ns_4k;
  logic [15:0][3:0][31:0] ns_id;
  logic [15:0][63:2]      db_base;
  logic [63:17]           window_base;
  logic [15:0]            flush_start;

  int errors = 0;
  int min_cycles = 1000;
  int cut_landed = 0;
  int cut_dropped = 0;
  int reset_errors = 0;

  // RELEASE
  // +eco2 expects release 1.3's ID. +eco3 implies it and adds ECO 3's reset state handshake, whose reset_ack the
  // implicit connections below take only where the units have the port, so the bench elaborates on every release.
  bit eco2;
  bit eco3;
  logic [31:0] id_value;

  // CLOCKS
  // The two clocks are made incommensurate so that the crossings are seen
  // at many phases.
  real clk_half_ns = 0.5;

  initial begin
    void'($value$plusargs("clk_half_ns=%f", clk_half_ns));
    forever #(clk_half_ns) clk = ~clk;
  end

  initial begin
    #(real'($urandom_range(999)) / 1000.0);
    forever #5.137 pclk = ~pclk;
  end

  nie_reset_sync u_core_reset_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .test_mode  (1'b0),
    .sync_rst_n (core_rst_n)
  );

  nie_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .raw_rst_n  (presetn),
    .test_mode  (1'b0),
    .sync_rst_n (apb_rst_n)
  );

  nie_apb_bridge dut (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .core_in_reset (core_in_reset),
    .*
  );

  nie_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (1'b0),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .core_in_reset  (core_in_reset),
    .init_done      (1'b1),
    .flushing       ('0),
    .sq_tail        ('0),
    .sq_head        ('0),
    .cq_head        ('0),
    .cq_phase       ('1),
    .unexpected_inc (1'b0),
    .db_error_inc   (1'b0),
    .reject_inc     (1'b0),
    .drive_enable   (drive_enable),
    .drive_dstrd    (drive_dstrd),
    .ns_active      (ns_active),
    .ns_4k          (ns_4k),
    .ns_id          (ns_id),
    .db_base        (db_base),
    .window_base    (window_base),
    .flush_start    (flush_start),
    .*
  );

  // RESET ACKNOWLEDGE MONITOR
  // The bridge sees the reset state through two flops and registers reset_ack, so with its request low the
  // acknowledge must follow the state within four pclk edges either way, and it may rise only on a state that
  // was there three edges before.
  logic [3:0] reset_state_history = '0;
  int         reset_state_edges = 0;
  int         open_state_edges = 0;
  logic       reset_ack_before = 1'b0;
  int         reset_acks = 0;
  bit         reset_ack_unknown = 1'b0;

  always @(posedge pclk) begin
    reset_state_history = {reset_state_history[2:0], core_in_reset === 1'b1};
    reset_state_edges = (core_in_reset === 1'b1 && reg_req === 1'b0) ? reset_state_edges + 1 : 0;
    open_state_edges = (core_in_reset === 1'b0) ? open_state_edges + 1 : 0;
    if (eco3 && apb_rst_n === 1'b1) begin
      if (reset_ack !== 1'b0 && reset_ack !== 1'b1) begin
        if (!reset_ack_unknown) begin
          $error("reset_ack is %b", reset_ack);
          errors++;
        end
        reset_ack_unknown = 1'b1;
      end else if (reset_ack && reg_req) begin
        $error("reg_req and reset_ack high together");
        errors++;
      end else if (reset_ack && !reset_ack_before && !reset_state_history[3]) begin
        $error("reset_ack rose without the reset state three pclk edges before");
        errors++;
      end else if (!reset_ack && reset_state_edges >= 4) begin
        $error("reset_ack low %0d pclk edges into the reset state", reset_state_edges);
        errors++;
      end else if (reset_ack && open_state_edges >= 4) begin
        $error("reset_ack high %0d pclk edges after the reset state was withdrawn", open_state_edges);
        errors++;
      end
      if (reset_ack === 1'b1 && reset_ack_before === 1'b0)
        reset_acks++;
    end else begin
      reset_state_edges = 0;
      open_state_edges = 0;
    end
    reset_ack_before = reset_ack;
  end

  // A write's effect is seen at the register block's outputs.
  logic [31:0] probe_value = '0;
  bit          probe_seen = 1'b0;

  always @(ns_id[7][2], ns_id[7][3], probe_value) begin
    if (ns_id[7][2] === probe_value || ns_id[7][3] === probe_value)
      probe_seen = 1'b1;
  end

  // APB MASTER
  bit request_seen = 1'b0;                                  // reg_req rose during the access

  always @(posedge pclk)
    if (reg_req === 1'b1)
      request_seen = 1'b1;

  // An access ends early, without a response, when the APB reset falls.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output logic done);
    int cycles;
    int least_cycles;
    done = 1'b0;
    request_seen = 1'b0;
    rdata = 'x;
    err = 1'bx;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    cycles = 1;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    forever begin
      @(posedge pclk);
      cycles++;
      if (!presetn)
        break;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        err = apb_pslverr;
        done = 1'b1;
        break;
      end
      if (cycles > 200) begin
        $error("APB access to %h never ended", addr);
        errors++;
        break;
      end
    end
    #0.2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pwrite = 1'bx;
    if (done && cycles < min_cycles)
      min_cycles = cycles;

    // With ECO 3 an access refused in the reset state never reaches the core and ends sooner.
    least_cycles = (eco3 && err === 1'b1 && !request_seen) ? 3 : 6;
    if (done && cycles < least_cycles) begin
      $error("access to %h took %0d pclk cycles", addr, cycles);
      errors++;
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    apb_access(1'b1, addr, wdata, rdata, err, done);
    if (err !== expect_err) begin
      $error("write %h: pslverr %b, expected %b", addr, err, expect_err);
      errors++;
    end
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input logic expect_err);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    apb_access(1'b0, addr, 32'h0, rdata, err, done);
    if (rdata !== expected || err !== expect_err) begin
      $error("read %h: %h pslverr %b, expected %h pslverr %b", addr, rdata, err, expected, expect_err);
      errors++;
    end
  endtask

  function automatic logic [11:0] nsid_addr(input int d, input int i);
    return 12'(32'h110 + 32'h20 * d + 4 * i);
  endfunction

  // RESET CASES
  localparam int RESET_REFUSAL_PCLK = 4;                                    // pclk edges after rst_n rises
  localparam int RESET_LENGTHS [6] = '{2, 3, 5, 8, 12, 20};                // clk cycles
  localparam int WINDOW_LENGTHS [9] = '{2, 3, 5, 8, 10, 12, 15, 20, 200};  // clk cycles

  // CORE RESET ACROSS A WRITE
  // The write starts with PSEL, and rst_n falls offset_ns later for length_ns. A write that ends with PSLVERR
  // must leave no value after the reset, one that ends OKAY must have taken effect, and one still waiting and not
  // yet served when rst_n falls must end with PSLVERR.
  int reset_cases = 0;
  int served_before_reset = 0;
  int refused_after_effect = 0;

  task automatic write_across_reset(input real offset_ns, input real length_ns, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    logic [31:0] after;
    logic        read_err;
    bit          waiting;
    bit          served;
    probe_value = wdata;
    probe_seen = 1'b0;
    waiting = 1'b0;
    served = 1'b0;
    fork
      apb_access(1'b1, nsid_addr(7, 2), wdata, rdata, err, done);
      begin
        #(offset_ns);
        waiting = (apb_psel === 1'b1);
        served = probe_seen;
        rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
      end
    join
    repeat (12) @(posedge pclk);
    #0.2;
    apb_access(1'b0, nsid_addr(7, 2), 32'h0, after, read_err, done);
    reset_cases++;
    if (waiting && served)
      served_before_reset++;
    if (err === 1'b1 && probe_seen)
      refused_after_effect++;
    if (err !== 1'b0 && err !== 1'b1) begin
      $error("write across a core reset of %0.1f ns at %0.1f ns ended with pslverr %b", length_ns, offset_ns, err);
      errors++;
    end else if (err && after !== 32'h0) begin
      $error("write ended with PSLVERR and took effect across a core reset of %0.1f ns at %0.1f ns", length_ns,
             offset_ns);
      errors++;
    end else if (!err && !probe_seen) begin
      $error("write ended OKAY without effect across a core reset of %0.1f ns at %0.1f ns", length_ns, offset_ns);
      errors++;
    end else if (!err && waiting && !served) begin
      $error("write not served before a core reset of %0.1f ns at %0.1f ns ended OKAY", length_ns, offset_ns);
      errors++;
    end
  endtask

  // ACCESS AFTER A CORE RESET
  // A write whose PSEL is first seen at the given pclk edge after rst_n rises. Within the window of four edges it
  // may end with PSLVERR and then has no effect. Later it must be served.
  int latest_refusal;

  task automatic write_after_reset(input real phase_ns, input real length_ns, input int edge_number,
                                   input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        err;
    logic        done;
    logic [31:0] after;
    logic        read_err;
    @(posedge pclk);
    #(phase_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    repeat (edge_number - 1) @(posedge pclk);
    if (edge_number > 1)
      #0.2;
    probe_value = wdata;
    probe_seen = 1'b0;
    apb_access(1'b1, nsid_addr(7, 3), wdata, rdata, err, done);
    repeat (2) @(posedge pclk);
    #0.2;
    apb_access(1'b0, nsid_addr(7, 3), 32'h0, after, read_err, done);
    if (err === 1'b1 && edge_number > latest_refusal)
      latest_refusal = edge_number;
    if (err !== 1'b0 && err !== 1'b1) begin
      $error("write at pclk edge %0d after a core reset of %0.1f ns ended with pslverr %b", edge_number, length_ns,
             err);
      errors++;
    end else if (err && edge_number > RESET_REFUSAL_PCLK && clk_half_ns <= 0.5) begin
      $error("write at pclk edge %0d after a core reset of %0.1f ns ended with PSLVERR", edge_number, length_ns);
      errors++;
    end else if (err && (probe_seen || after !== 32'h0)) begin
      $error("write at pclk edge %0d after a core reset of %0.1f ns ended with PSLVERR and took effect", edge_number,
             length_ns);
      errors++;
    end else if (!err && after !== wdata) begin
      $error("write at pclk edge %0d after a core reset of %0.1f ns ended OKAY and reads %h", edge_number, length_ns,
             after);
      errors++;
    end
  endtask

  logic [31:0] rdata;
  logic        err;
  logic        done;
  logic [31:0] value;

  initial begin
    eco3 = $test$plusargs("eco3");
    eco2 = $test$plusargs("eco2") || eco3;
    id_value = eco2 ? 32'h4E49_0002 : 32'h4E49_0001;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    rst_n = 1'b0;
    presetn = 1'b0;
    #50;
    rst_n = 1'b1;
    presetn = 1'b1;
    #50;
    @(posedge pclk);
    #0.2;

    // ORDINARY ACCESSES
    apb_check(12'h000, id_value, 1'b0);
    apb_check(12'h004, 32'h1, 1'b0);
    for (int d = 0; d < 16; d++)
      apb_write(nsid_addr(d, d % 4), 32'hA000_0000 + d, 1'b0);
    for (int d = 0; d < 16; d++)
      apb_check(nsid_addr(d, d % 4), 32'hA000_0000 + d, 1'b0);
    apb_write(12'h00C, 32'h8765_4321, 1'b0);
    apb_check(12'h00C, 32'h8765_4321, 1'b0);
    apb_check(12'h020, 32'h0, 1'b1);
    apb_write(12'h300, 32'hFFFF_FFFF, 1'b1);
    apb_check(12'h00C, 32'h8765_4321, 1'b0);

    // CORE RESET DURING A WAITING ACCESS
    // The write is answered with an error and leaves no trace, at every
    // point of the handshake that the loop reaches.
    for (int delay = 0; delay < 12; delay++) begin
      fork
        apb_access(1'b1, nsid_addr(7, 2), 32'hDEAD_0000 + delay, rdata, err, done);
        begin
          #(1.0 + 6.1 * delay);
          rst_n = 1'b0;
        end
      join
      if (err === 1'b1)
        reset_errors++;
      if (err !== 1'b1 && delay < 3) begin
        $error("access cut by a core reset after %0d ns ended without an error", delay);
        errors++;
      end
      #30;
      rst_n = 1'b1;
      #100;
      @(posedge pclk);
      #0.2;
      apb_check(nsid_addr(7, 2), 32'h0, 1'b0);
      apb_check(12'h00C, 32'h0, 1'b0);
    end

    // ACCESS STARTING DURING A CORE RESET
    rst_n = 1'b0;
    #40;
    @(posedge pclk);
    #0.2;
    apb_write(nsid_addr(1, 1), 32'h1111_1111, 1'b1);
    apb_access(1'b0, 12'h000, 32'h0, rdata, err, done);
    if (err !== 1'b1 || rdata !== 32'h0) begin
      $error("read during a core reset: %h pslverr %b", rdata, err);
      errors++;
    end
    rst_n = 1'b1;

    // FIRST ACCESS AFTER A CORE RESET
    // The access starts in the pclk cycle in which the reset ends, at
    // several phases, and must be served. A core clock slower than a third
    // of pclk lets the reset state linger past the bridge's wait, so there
    // the access may instead end with an error and no effect. With +eco3 the
    // access starts within the window after the reset, so it may end so too.
    for (int phase = 0; phase < 10; phase++) begin
      rst_n = 1'b0;
      #40;
      @(posedge pclk);
      #(0.2 + 0.9 * phase);
      rst_n = 1'b1;
      apb_access(1'b1, nsid_addr(1, 1), 32'h1111_0000 + phase, rdata, err, done);
      if (err !== 1'b0 && !((clk_half_ns > 1.6 || eco3) && err === 1'b1)) begin
        $error("first write after a core reset, phase %0d: pslverr %b", phase, err);
        errors++;
      end
      apb_check(nsid_addr(1, 1), err ? 32'h0 : 32'h1111_0000 + phase, 1'b0);
    end

    // APB RESET DURING AN ACCESS
    // The cut write lands whole or not at all, and the next access after
    // the reset is served normally.
    for (int d = 0; d < 16; d++)
      apb_write(nsid_addr(d, d % 4), 32'hA000_0000 + d, 1'b0);
    for (int delay = 0; delay < 16; delay++) begin
      apb_write(nsid_addr(9, 0), 32'h0, 1'b0);
      apb_write(nsid_addr(9, 1), 32'h0, 1'b0);
      fork
        apb_access(1'b1, nsid_addr(9, 0), 32'h9900_0000 + delay, rdata, err, done);
        begin
          #(3.0 + 4.1 * delay);
          presetn = 1'b0;
        end
      join
      apb_paddr = nsid_addr(9, 1);
      apb_pwdata = 32'h7777_7777;
      #(10.0 + 3.3 * delay);
      presetn = 1'b1;
      @(posedge pclk);
      #0.2;
      apb_write(nsid_addr(9, 1), 32'h9911_0000 + delay, 1'b0);
      apb_access(1'b0, nsid_addr(9, 0), 32'h0, value, err, done);
      if (err !== 1'b0 || (value !== 32'h0 && value !== 32'h9900_0000 + delay)) begin
        $error("APB reset after %0d: cut write left %h", delay, value);
        errors++;
      end
      if (value === 32'h0)
        cut_dropped++;
      else
        cut_landed++;
      apb_check(nsid_addr(9, 1), 32'h9911_0000 + delay, 1'b0);
      for (int d = 0; d < 16; d++)
        if (d != 9 && d != 7 && d != 1 && ns_id[d][d % 4] !== 32'hA000_0000 + d) begin
          $error("APB reset after %0d: drive %0d NSID changed", delay, d);
          errors++;
        end
    end

    // RESET STATE HANDSHAKE
    if (eco3) begin
      for (int length = 0; length < 6; length++) begin
        for (int offset = 0; offset < 89; offset++)
          write_across_reset(1.7 * offset, 2.0 * clk_half_ns * RESET_LENGTHS[length],
                             32'hC000_0000 + 32'(length * 256 + offset));
      end
      for (int length = 0; length < 9; length++) begin
        latest_refusal = 0;
        for (int phase = 0; phase < 15; phase++) begin
          for (int edge_number = 1; edge_number <= RESET_REFUSAL_PCLK + 2; edge_number++)
            write_after_reset(0.7 * phase, 2.0 * clk_half_ns * WINDOW_LENGTHS[length], edge_number,
                              32'hD000_0000 + 32'(length * 4096 + phase * 16 + edge_number));
        end
        $display("reset window: core reset of %0d cycles, latest refused start at pclk edge %0d",
                 WINDOW_LENGTHS[length], latest_refusal);
      end
      if (clk_half_ns > 0.5)
        $display("reset window not checked: the interface note gives it for a 1 ns clk, this run's is %0.1f ns",
                 2.0 * clk_half_ns);
      $display("writes across a core reset: %0d, %0d served before rst_n fell, %0d ended with PSLVERR %s",
               reset_cases, served_before_reset, refused_after_effect, "after a passing effect");
      $display("reset acknowledges seen: %0d", reset_acks);
    end

    $display("shortest access %0d pclk cycles", min_cycles);
    $display("accesses cut by a core reset: %0d of 12 ended with an error", reset_errors);
    $display("writes cut by an APB reset: %0d landed, %0d dropped", cut_landed, cut_dropped);
    if (errors == 0)
      $display("TEST PASS nie_apb_bridge_tb");
    else
      $error("TEST FAIL nie_apb_bridge_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #2000000;
    $error("watchdog expired");
    $finish;
  end

endmodule

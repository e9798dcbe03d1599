// Unit testbench of the completion scanner with models of the CQ pair, the command ID table and the drives.
`timescale 1ns/1ps
module nie_cpl_scanner_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = !clk;

  // DUT PORTS
  logic              cq_commit_valid;
  logic [3:0]        cq_commit_drive;
  logic              cq_rd_valid;
  logic              cq_rd_ready;
  logic [7:0]        cq_rd_row;
  logic [255:0]      cq_rd_data;
  logic              cq_clr_valid;
  logic              cq_clr_ready;
  logic [7:0]        cq_clr_row;
  logic              lookup_valid;
  logic              lookup_ready;
  logic [3:0]        lookup_drive;
  logic [4:0]        lookup_slot;
  logic [33:0]       lookup_entry;
  logic              release_valid;
  logic              release_ready;
  logic [3:0]        release_drive;
  logic [4:0]        release_slot;
  logic              cid_free_valid;
  logic [3:0]        cid_free_drive;
  logic [4:0]        cid_free_slot;
  logic              list_free_valid;
  logic [4:0]        list_free_index;
  logic              drv_cpl_valid;
  logic              drv_cpl_ready;
  logic              drv_cpl_engine;
  logic [15:0]       drv_cpl_tag;
  logic [14:0]       drv_cpl_status;
  logic [31:0]       drv_cpl_dw0;
  logic              cq_head_valid;
  logic [3:0]        cq_head_drive;
  logic [4:0]        cq_head_value;
  logic [15:0]       flush_start;
  logic [15:0]       intake_busy;
  logic [15:0]       flushing;
  logic [15:0]       flush_done;
  logic [15:0][4:0]  sq_head;
  logic [15:0][4:0]  cq_head;
  logic [15:0]       cq_phase;
  logic              unexpected_inc;

  nie_cpl_scanner dut (.*);

  // TEST KNOBS
  // +eco3 adds ECO 3's flush turn: flushes are taken in turn from the drive after the last one picked, and a
  // picked drive whose intake is busy goes back to the turn.
  bit  eco3;
  int  ready_percent = 70;
  int  write_percent = 75;
  bit  commit_late = 1'b0;
  int  errors = 0;

  task automatic fail(input string text);
    errors++;
    $error("%0t %s", $time, text);
  endtask

  // CQ PAIR MODEL
  typedef struct {
    logic [7:0]   row;
    logic [1:0]   halves;
    logic [255:0] data;
  } cq_write_t;

  logic [255:0] cq_mem [0:255];
  cq_write_t    write_queue[$];
  logic         bank_write;
  logic [3:0]   bank_write_drive;
  logic         read_stage_valid;
  logic [7:0]   read_stage_row;
  logic [255:0] read_stage;
  logic         commit_late_valid;
  logic [3:0]   commit_late_drive;

  // A write takes the pair for its cycle, so no read is granted then.
  always @(negedge clk) begin
    bank_write <= write_queue.size() != 0 && $urandom_range(99) < write_percent;
    bank_write_drive <= write_queue.size() != 0 ? write_queue[0].row[7:4] : 4'd0;
    cq_rd_ready <= 1'b0;
    if (!(write_queue.size() != 0 && $urandom_range(99) < write_percent))
      cq_rd_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    cq_write_t w;
    if (bank_write) begin
      w = write_queue.pop_front();
      if (w.halves[0])
        cq_mem[w.row][127:0] <= w.data[127:0];
      if (w.halves[1])
        cq_mem[w.row][255:128] <= w.data[255:128];
    end
    if (cq_clr_valid && cq_clr_ready)
      cq_mem[cq_clr_row] <= '0;
    read_stage_valid <= cq_rd_valid && cq_rd_ready;
    read_stage_row <= cq_rd_row;
    if (cq_rd_valid && cq_rd_ready)
      read_stage <= cq_mem[cq_rd_row];
    cq_rd_data <= read_stage_valid ? read_stage : 'x;
    commit_late_valid <= bank_write;
    commit_late_drive <= bank_write_drive;
  end

  // The commit comes with the write, or one cycle late when commit_late is set.
  assign cq_commit_valid = commit_late ? commit_late_valid : bank_write;
  assign cq_commit_drive = commit_late ? commit_late_drive : bank_write_drive;

  always @(negedge clk) begin
    cq_clr_ready <= $urandom_range(99) < ready_percent;
  end

  // COMMAND ID TABLE MODEL
  logic [33:0] cid_mem [0:511];
  logic        lookup_stage_valid;
  logic [33:0] lookup_stage;

  always @(negedge clk) begin
    lookup_ready <= $urandom_range(99) < ready_percent;
    release_ready <= $urandom_range(99) < ready_percent;
    drv_cpl_ready <= $urandom_range(99) < ready_percent;
  end

  always @(posedge clk) begin
    lookup_stage_valid <= lookup_valid && lookup_ready;
    if (lookup_valid && lookup_ready)
      lookup_stage <= cid_mem[{lookup_drive, lookup_slot}];
    lookup_entry <= lookup_stage_valid ? lookup_stage : 'x;
    if (release_valid && release_ready) begin
      if (cid_mem[{release_drive, release_slot}][33:30] != 4'd1)
        fail($sformatf("release of a free entry, drive %0d slot %0d", release_drive, release_slot));
      cid_mem[{release_drive, release_slot}][33:30] <= 4'd0;
    end
  end

  // HOST AND DRIVE MODEL
  typedef struct {
    bit          busy;
    bit          posted;
    logic [7:0]  generation;
    logic [15:0] tag;
    bit          list_used;
    logic [4:0]  list_index;
  } command_t;

  typedef struct {
    logic [15:0] tag;
    logic [14:0] status;
    logic [31:0] dw0;
  } expect_t;

  command_t    commands [16][32];
  expect_t     expected [16][$];
  logic [15:0] engine_expected [16][$];
  logic [7:0]  generation [16];
  logic [4:0]  tail [16];
  bit          phase [16];
  logic [4:0]  rung_head [16];
  logic [4:0]  last_sq_head [16];
  int          sequence_count [16];
  int          unexpected_expected = 0;
  int          unexpected_seen = 0;
  int          completions_seen = 0;
  int          engine_seen = 0;
  int          list_free_seen = 0;
  int          list_free_expected = 0;
  int          cid_free_seen = 0;
  int          cqe_consumed = 0;
  int          head_posts = 0;
  logic        list_owner_valid [32];

  function automatic int in_queue(input int d);
    return (32 + int'(tail[d]) - int'(rung_head[d])) % 32;
  endfunction

  // Allocate the lowest free slot and write its entry, as the intake does.
  task automatic allocate(input int d, output int slot);
    slot = -1;
    for (int s = 0; s < 32; s++) begin
      if (!commands[d][s].busy && slot < 0)
        slot = s;
    end
    if (slot < 0)
      return;
    commands[d][slot].busy = 1'b1;
    commands[d][slot].posted = 1'b0;
    commands[d][slot].generation = generation[d];
    commands[d][slot].tag = {4'(d), 12'(sequence_count[d])};
    sequence_count[d]++;
    commands[d][slot].list_used = 1'b0;
    commands[d][slot].list_index = '0;
    for (int l = 0; l < 32; l++) begin
      if (!list_owner_valid[l] && !commands[d][slot].list_used && $urandom_range(2) == 0) begin
        list_owner_valid[l] = 1'b1;
        commands[d][slot].list_used = 1'b1;
        commands[d][slot].list_index = 5'(l);
      end
    end
    cid_mem[{4'(d), 5'(slot)}] = {4'd1, generation[d], commands[d][slot].list_index, commands[d][slot].list_used, commands[d][slot].tag};
    generation[d]++;
  endtask

  function automatic logic [127:0] make_cqe(input logic [15:0] cid, input logic [14:0] status, input logic [31:0] dw0,
                                            input logic [4:0] sqhd, input bit p);
    logic [127:0] cqe;
    cqe = '0;
    cqe[31:0] = dw0;
    cqe[79:64] = {11'd0, sqhd};
    cqe[95:80] = 16'h0001;
    cqe[111:96] = cid;
    cqe[112] = p;
    cqe[127:113] = status;
    return cqe;
  endfunction

  // Queue CQEs for drive d in one write: one, or two in one beat when the tail is even.
  task automatic post(input int d, input logic [15:0] cid0, input bit valid0, input int slot0,
                      input bit two, input logic [15:0] cid1, input bit valid1, input int slot1);
    cq_write_t w;
    logic [14:0] status;
    logic [31:0] dw0;
    logic [4:0] sqhd;
    int count;
    w.data = '0;
    w.halves = '0;
    w.row = {4'(d), tail[d][4:1]};
    count = two ? 2 : 1;
    for (int i = 0; i < count; i++) begin
      status = 15'($urandom);
      dw0 = $urandom;
      sqhd = 5'($urandom);
      if (tail[d][0]) begin
        w.halves[1] = 1'b1;
        w.data[255:128] = make_cqe(i == 0 ? cid0 : cid1, status, dw0, sqhd, phase[d]);
      end else begin
        w.halves[0] = 1'b1;
        w.data[127:0] = make_cqe(i == 0 ? cid0 : cid1, status, dw0, sqhd, phase[d]);
      end
      if (i == 0 ? valid0 : valid1) begin
        expected[d].push_back('{commands[d][i == 0 ? slot0 : slot1].tag, status, dw0});
        commands[d][i == 0 ? slot0 : slot1].posted = 1'b1;
      end else begin
        unexpected_expected++;
      end
      last_sq_head[d] = sqhd;
      tail[d] = tail[d] + 5'd1;
      if (tail[d] == 5'd0)
        phase[d] = !phase[d];
    end
    write_queue.push_back(w);
  endtask

  // Pick an outstanding command not yet posted
  function automatic int unposted(input int d);
    int found;
    int start;
    found = -1;
    start = $urandom_range(31);
    for (int i = 0; i < 32; i++) begin
      if (found < 0 && commands[d][(start + i) % 32].busy && !commands[d][(start + i) % 32].posted)
        found = (start + i) % 32;
    end
    return found;
  endfunction

  function automatic logic [15:0] cid_of(input int d, input int s);
    return {3'b000, commands[d][s].generation, 5'(s)};
  endfunction

  // One random step of traffic for drive d
  task automatic traffic_step(input int d, input bit allow_bogus);
    int s0;
    int s1;
    int kind;
    int slot;
    if ($urandom_range(3) == 0) begin
      allocate(d, slot);
      return;
    end
    if (in_queue(d) + int'(write_queue.size()) * 2 > 27)
      return;
    s0 = unposted(d);
    kind = allow_bogus ? $urandom_range(19) : 19;
    if (kind == 0) begin
      // Free slot or foreign generation
      post(d, {3'b000, generation[d] + 8'd128, 5'($urandom)}, 1'b0, 0, 1'b0, '0, 1'b0, 0);
    end else if (kind == 1 && s0 >= 0) begin
      // Stale generation on a busy slot
      post(d, {3'b000, commands[d][s0].generation ^ 8'h01, 5'(s0)}, 1'b0, 0, 1'b0, '0, 1'b0, 0);
    end else if (kind == 2 && s0 >= 0) begin
      // Nonzero reserved bits of the command ID
      post(d, {3'b010, commands[d][s0].generation, 5'(s0)}, 1'b0, 0, 1'b0, '0, 1'b0, 0);
    end else if (s0 >= 0) begin
      commands[d][s0].posted = 1'b1;
      s1 = unposted(d);
      commands[d][s0].posted = 1'b0;
      if (s1 >= 0 && !tail[d][0] && $urandom_range(1) == 0)
        post(d, cid_of(d, s0), 1'b1, s0, 1'b1, cid_of(d, s1), 1'b1, s1);
      else
        post(d, cid_of(d, s0), 1'b1, s0, 1'b0, '0, 1'b0, 0);
    end
  endtask

  // SCOREBOARD
  always @(posedge clk) begin
    expect_t e;
    int d;
    if (rst_n && drv_cpl_valid && drv_cpl_ready) begin
      if (drv_cpl_engine) begin
        engine_seen++;
        d = drv_cpl_tag[15:12];
        if (engine_expected[d].size() == 0)
          fail($sformatf("engine completion %h not expected", drv_cpl_tag));
        else if (engine_expected[d][0] != drv_cpl_tag || drv_cpl_status != 15'h0008 || drv_cpl_dw0 != 32'd0)
          fail($sformatf("engine completion %h status %h, expected %h", drv_cpl_tag, drv_cpl_status, engine_expected[d][0]));
        else
          void'(engine_expected[d].pop_front());
      end else begin
        completions_seen++;
        d = drv_cpl_tag[15:12];
        if (expected[d].size() == 0) begin
          fail($sformatf("completion %h not expected", drv_cpl_tag));
        end else begin
          e = expected[d].pop_front();
          if (e.tag != drv_cpl_tag || e.status != drv_cpl_status || e.dw0 != drv_cpl_dw0)
            fail($sformatf("completion %h/%h/%h, expected %h/%h/%h", drv_cpl_tag, drv_cpl_status, drv_cpl_dw0, e.tag, e.status, e.dw0));
        end
      end
    end
    if (rst_n && unexpected_inc)
      unexpected_seen++;
    if (rst_n && cq_head_valid) begin
      head_posts++;
      if (cq_head_value != rung_head[cq_head_drive] + 5'd1)
        fail($sformatf("drive %0d head %0d after %0d", cq_head_drive, cq_head_value, rung_head[cq_head_drive]));
      rung_head[cq_head_drive] = cq_head_value;
    end
    if (rst_n && cid_free_valid) begin
      cid_free_seen++;
      if (!commands[cid_free_drive][cid_free_slot].busy)
        fail($sformatf("free of idle slot %0d of drive %0d", cid_free_slot, cid_free_drive));
      if (cid_mem[{cid_free_drive, cid_free_slot}][33:30] != 4'd0)
        fail("command ID freed before its release was written");
      if (list_free_valid != commands[cid_free_drive][cid_free_slot].list_used)
        fail("list free does not match the command");
      if (list_free_valid && list_free_index != commands[cid_free_drive][cid_free_slot].list_index)
        fail("wrong list freed");
      if (list_free_valid)
        list_owner_valid[list_free_index] = 1'b0;
      commands[cid_free_drive][cid_free_slot].busy = 1'b0;
      commands[cid_free_drive][cid_free_slot].posted = 1'b0;
    end else if (rst_n && list_free_valid) begin
      fail("list free without a command ID free");
    end
  end

  // Valid and its fields hold until the transfer
  logic        cq_rd_held;
  logic [7:0]  cq_rd_row_held;
  logic        lookup_held;
  logic [8:0]  lookup_key_held;
  logic        cpl_held;
  logic [62:0] cpl_fields_held;

  always @(posedge clk) begin
    if (cq_rd_held && !(cq_rd_valid && cq_rd_row == cq_rd_row_held))
      fail("cq_rd request changed before its transfer");
    if (lookup_held && !(lookup_valid && {lookup_drive, lookup_slot} == lookup_key_held))
      fail("lookup request changed before its transfer");
    if (cpl_held && !(drv_cpl_valid && {drv_cpl_tag, drv_cpl_status, drv_cpl_dw0} == cpl_fields_held))
      fail("completion changed before its transfer");
    cq_rd_held <= rst_n && cq_rd_valid && !cq_rd_ready;
    cq_rd_row_held <= cq_rd_row;
    lookup_held <= rst_n && lookup_valid && !lookup_ready;
    lookup_key_held <= {lookup_drive, lookup_slot};
    cpl_held <= rst_n && drv_cpl_valid && !drv_cpl_ready;
    cpl_fields_held <= {drv_cpl_tag, drv_cpl_status, drv_cpl_dw0};
  end

  // HELPERS
  task automatic wait_quiet(input int limit);
    int quiet;
    quiet = 0;
    for (int i = 0; i < limit && quiet < 40; i++) begin
      @(negedge clk);
      if (write_queue.size() == 0 && !cq_rd_valid && !lookup_valid && !drv_cpl_valid && !cq_clr_valid)
        quiet++;
      else
        quiet = 0;
    end
    if (quiet < 40)
      fail("scanner did not go quiet");
  endtask

  task automatic check_drained(input string phase_name);
    for (int d = 0; d < 16; d++) begin
      if (expected[d].size() != 0)
        fail($sformatf("%s: drive %0d has %0d completions missing", phase_name, d, expected[d].size()));
      if (cq_head[d] != tail[d])
        fail($sformatf("%s: drive %0d head %0d, tail %0d", phase_name, d, cq_head[d], tail[d]));
      if (cq_phase[d] != phase[d])
        fail($sformatf("%s: drive %0d phase %0d", phase_name, d, cq_phase[d]));
      if (sq_head[d] != last_sq_head[d])
        fail($sformatf("%s: drive %0d SQ head %0d, expected %0d", phase_name, d, sq_head[d], last_sq_head[d]));
    end
    if (unexpected_seen != unexpected_expected)
      fail($sformatf("%s: %0d unexpected CQEs counted, %0d posted", phase_name, unexpected_seen, unexpected_expected));
  endtask

  // Expect engine completions for every busy slot of drive d, in slot order
  task automatic expect_flush(input int d);
    for (int s = 0; s < 32; s++) begin
      if (commands[d][s].busy) begin
        if (commands[d][s].posted)
          fail("flush test expects no posted command");
        engine_expected[d].push_back(commands[d][s].tag);
      end
    end
  endtask

  task automatic wait_flush_done(input int d);
    for (int i = 0; i < 4000 && !flush_done[d]; i++)
      @(posedge clk);
    if (!flush_done[d])
      fail($sformatf("flush of drive %0d did not finish", d));
    flush_ended(d);
  endtask

  task automatic flush_ended(input int d);
    @(negedge clk);
    if (flushing[d])
      fail("FLUSHING still set");
    if (engine_expected[d].size() != 0)
      fail($sformatf("%0d engine completions of drive %0d missing", engine_expected[d].size(), d));
    for (int k = 0; k < 16; k++) begin
      if (cq_mem[{4'(d), 4'(k)}] != '0)
        fail($sformatf("CQ row %0d of drive %0d not cleared", k, d));
    end
    if (cq_head[d] != 0 || cq_phase[d] != 1'b1 || sq_head[d] != 0)
      fail("drive state not reset by the flush");
    tail[d] = '0;
    phase[d] = 1'b1;
    rung_head[d] = '0;
    last_sq_head[d] = '0;
  endtask

  // Flush drive d while the intake holds it for busy_cycles. The intake holds
  // the next drive all along, which must not stop the flush.
  task automatic flush(input int d, input int busy_cycles);
    int engine_start;
    expect_flush(d);
    @(negedge clk);
    intake_busy = 16'(1) << ((d + 1) % 16);
    if (busy_cycles != 0)
      intake_busy[d] = 1'b1;
    flush_start = 16'(1) << d;
    @(negedge clk);
    flush_start = '0;
    if (!flushing[d])
      fail("FLUSHING not raised");
    engine_start = engine_seen;
    for (int i = 0; i < busy_cycles; i++) begin
      @(negedge clk);
      if (engine_seen != engine_start || cq_clr_valid)
        fail("flush went ahead while the intake was busy with the drive");
    end
    intake_busy[d] = 1'b0;
    wait_flush_done(d);
    intake_busy = '0;
  endtask

  // Flush two drives at once while the intake holds one of them. The other's flush must end while the held
  // drive's intake is still busy, and the held drive's once it is idle.
  task automatic flush_past_held(input int held, input int other);
    int waited;
    expect_flush(held);
    expect_flush(other);
    @(negedge clk);
    intake_busy = 16'(1) << held;
    flush_start = (16'(1) << held) | (16'(1) << other);
    @(negedge clk);
    flush_start = '0;
    waited = 0;
    while (!flush_done[other] && waited < 2000) begin
      @(posedge clk);
      waited++;
    end
    if (!flush_done[other]) begin
      fail($sformatf("flush of drive %0d waited %0d cycles behind drive %0d, whose intake is busy", other, waited,
                     held));
      intake_busy = '0;
      fork
        wait_flush_done(held);
        wait_flush_done(other);
      join
      return;
    end
    flush_ended(other);
    if (!flushing[held])
      fail($sformatf("flush of drive %0d ended while its intake was busy", held));
    intake_busy = '0;
    wait_flush_done(held);
  endtask

  // Flushes one drive alone, lets the queue go idle, then starts two at once, of which first must end first.
  task automatic idle_turn(input int alone, input int low, input int high, input int first);
    expect_flush(alone);
    @(negedge clk);
    flush_start = 16'(1) << alone;
    @(negedge clk);
    flush_start = '0;
    wait_flush_done(alone);
    repeat (20) @(negedge clk);
    expect_flush(low);
    expect_flush(high);
    flush_order.delete();
    flush_start = (16'(1) << low) | (16'(1) << high);
    @(negedge clk);
    flush_start = '0;
    fork
      wait_flush_done(low);
      wait_flush_done(high);
    join
    if (flush_order.size() != 2 || flush_order[0] != first)
      fail($sformatf("after drive %0d's flush and an idle queue, drives %0d and %0d ended with %0d first, expected %0d",
                     alone, low, high, (flush_order.size() > 0) ? flush_order[0] : -1, first));
    wait_quiet(5000);
    check_drained("idle turn");
  endtask

  // Order in which flushes end
  int flush_order [$];

  always @(posedge clk) begin
    for (int d = 0; d < 16; d++)
      if (rst_n && flush_done[d])
        flush_order.push_back(d);
  end

  // Core reset in the middle of traffic: every valid low during it, state back to reset values
  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
      if (cq_rd_valid || cq_clr_valid || lookup_valid || release_valid || drv_cpl_valid || cq_head_valid
          || cid_free_valid || list_free_valid || unexpected_inc || flushing != '0 || flush_done != '0)
        fail("valid output during reset");
    end
    write_queue.delete();
    for (int r = 0; r < 256; r++)
      cq_mem[r] = '0;
    for (int r = 0; r < 512; r++)
      cid_mem[r] = '0;
    for (int d = 0; d < 16; d++) begin
      if (cq_head[d] != 0 || cq_phase[d] != 1'b1 || sq_head[d] != 0)
        fail("drive state not reset");
      expected[d].delete();
      engine_expected[d].delete();
      tail[d] = '0;
      phase[d] = 1'b1;
      rung_head[d] = '0;
      last_sq_head[d] = '0;
      generation[d] = '0;
      for (int s = 0; s < 32; s++)
        commands[d][s] = '{1'b0, 1'b0, 8'd0, 16'd0, 1'b0, 5'd0};
    end
    for (int l = 0; l < 32; l++)
      list_owner_valid[l] = 1'b0;
    unexpected_expected = 0;
    rst_n = 1'b1;
    @(negedge clk);
    unexpected_seen = 0;
  endtask

  // STIMULUS
  int cycles_start;
  int done_start;
  int slot;

  initial begin
    eco3 = $test$plusargs("eco3");
    flush_start = '0;
    intake_busy = '0;
    bank_write = 1'b0;
    cq_rd_ready = 1'b0;
    for (int r = 0; r < 256; r++)
      cq_mem[r] = '0;
    for (int r = 0; r < 512; r++)
      cid_mem[r] = '0;
    for (int d = 0; d < 16; d++) begin
      generation[d] = 8'(d * 16);
      tail[d] = '0;
      phase[d] = 1'b1;
      rung_head[d] = '0;
      last_sq_head[d] = '0;
      sequence_count[d] = 0;
      for (int s = 0; s < 32; s++)
        commands[d][s] = '{1'b0, 1'b0, 8'd0, 16'd0, 1'b0, 5'd0};
    end
    for (int l = 0; l < 32; l++)
      list_owner_valid[l] = 1'b0;
    repeat (5) @(negedge clk);
    // Control outputs are known from the reset on, although the registers start unknown
    if ($isunknown({cq_rd_valid, cq_clr_valid, lookup_valid, release_valid, drv_cpl_valid, cq_head_valid, cid_free_valid,
                    list_free_valid, unexpected_inc, flushing, flush_done, cq_head, cq_phase, sq_head}))
      fail("control output unknown in reset");
    rst_n = 1'b1;

    // Random traffic on every drive, with bogus CQEs and pairs in one beat
    commit_late = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      traffic_step($urandom_range(15), 1'b1);
    end
    wait_quiet(5000);
    check_drained("random traffic");

    // Long run on one drive so its head wraps twice, with commits in the write's cycle
    commit_late = 1'b0;
    for (int i = 0; i < 600; i++) begin
      @(negedge clk);
      traffic_step(3, 1'b1);
    end
    wait_quiet(5000);
    check_drained("phase wrap");
    if (sequence_count[3] < 64)
      fail("drive 3 did not wrap twice");

    // A CQE committed just after the grant of the head read that misses it
    ready_percent = 100;
    write_percent = 100;
    for (int t = 0; t < 12; t++) begin
      int s0;
      commit_late = t[0];
      allocate(5, s0);
      allocate(5, slot);
      post(5, cid_of(5, s0), 1'b1, s0, 1'b0, '0, 1'b0, 0);
      // Wait for the read of the entry after it, then write that entry
      while (cq_head[5] != tail[5])
        @(negedge clk);
      while (!(read_stage_valid && read_stage_row[7:4] == 4'd5))
        @(negedge clk);
      repeat (t % 3) @(negedge clk);
      post(5, cid_of(5, slot), 1'b1, slot, 1'b0, '0, 1'b0, 0);
      wait_quiet(500);
      check_drained("commit after grant");
    end
    ready_percent = 70;
    write_percent = 75;

    // Flush with outstanding commands, traffic on other drives
    for (int i = 0; i < 6; i++)
      allocate(7, slot);
    commands[7][2].busy = 1'b0;
    cid_mem[{4'd7, 5'd2}][33:30] = 4'd0;
    fork
      flush(7, 60);
      for (int i = 0; i < 400; i++) begin
        @(negedge clk);
        traffic_step($urandom_range(1, 6), 1'b0);
      end
    join
    wait_quiet(5000);
    check_drained("flush");

    // Two flushes at once: the second waits for the first
    for (int i = 0; i < 5; i++) begin
      allocate(10, slot);
      allocate(11, slot);
    end
    expect_flush(10);
    expect_flush(11);
    @(negedge clk);
    flush_start = 16'h0C00;
    @(negedge clk);
    flush_start = '0;
    if (flushing != 16'h0C00)
      fail("FLUSHING not raised for both drives");
    fork
      wait_flush_done(10);
      wait_flush_done(11);
    join
    wait_quiet(5000);
    check_drained("double flush");

    // The flushed drive works again from entry 0
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      traffic_step(7, 1'b1);
    end
    wait_quiet(5000);
    check_drained("after flush");

    // Rate with every port ready and drives posting all the time
    ready_percent = 100;
    write_percent = 100;
    for (int d = 0; d < 16; d++)
      for (int i = 0; i < 20; i++)
        allocate(d, slot);
    cycles_start = 0;
    done_start = completions_seen;
    for (int i = 0; i < 800; i++) begin
      @(negedge clk);
      cycles_start++;
      if (write_queue.size() < 2)
        traffic_step(i % 16, 1'b0);
    end
    $display("scanner rate: %0d completions in %0d cycles", completions_seen - done_start, cycles_start);
    if ((completions_seen - done_start) * 8 < cycles_start)
      fail("slower than one completion in 8 cycles");
    wait_quiet(5000);
    check_drained("rate");

    // Core reset in mid-traffic, then traffic from the first cycle after it
    ready_percent = 70;
    write_percent = 75;
    fork
      for (int i = 0; i < 300; i++) begin
        @(negedge clk);
        traffic_step($urandom_range(15), 1'b1);
      end
      begin
        repeat (150) @(negedge clk);
        core_reset();
      end
    join
    for (int i = 0; i < 1000; i++) begin
      @(negedge clk);
      traffic_step($urandom_range(15), 1'b1);
    end
    wait_quiet(5000);
    check_drained("after reset");

    // FLUSH TURN
    // With +eco3, drives 3 and 12 start to flush while drive 9's flush runs, so the turn takes 12 before 3. Then
    // every drive is held in turn at the intake while each other drive flushes with it. The sweep stops at the
    // first pair that fails.
    if (eco3) begin
      expect_flush(9);
      expect_flush(3);
      expect_flush(12);
      flush_order.delete();
      @(negedge clk);
      flush_start = 16'(1) << 9;
      @(negedge clk);
      flush_start = '0;
      while (!cq_clr_valid)
        @(negedge clk);
      flush_start = (16'(1) << 3) | (16'(1) << 12);
      @(negedge clk);
      flush_start = '0;
      fork
        wait_flush_done(9);
        wait_flush_done(3);
        wait_flush_done(12);
      join
      if (flush_order.size() != 3 || flush_order[0] != 9 || flush_order[1] != 12 || flush_order[2] != 3) begin
        string order;
        order = "";
        foreach (flush_order[i])
          order = {order, (i == 0) ? "" : ", ", $sformatf("%0d", flush_order[i])};
        fail($sformatf("flushes ended in the order %s, expected 9, 12, 3", order));
      end
      wait_quiet(5000);
      check_drained("flush order");

      // Once no flush waits the turn goes back to drive 0, so after drive 9 alone, 3 comes before 12 and 5 before 0.
      idle_turn(9, 3, 12, 3);
      idle_turn(9, 0, 5, 5);
      begin
        int sweep_errors;
        int pairs;
        sweep_errors = errors;
        pairs = 0;
        for (int held = 0; held < 16 && errors == sweep_errors; held++)
          for (int other = 0; other < 16 && errors == sweep_errors; other++)
            if (other != held) begin
              flush_past_held(held, other);
              pairs++;
            end
        $display("flush turn: %0d drive pairs", pairs);
      end
      wait_quiet(5000);
      check_drained("flush turn");
    end

    $display("completions %0d, engine %0d, unexpected %0d, frees %0d, head posts %0d",
             completions_seen, engine_seen, unexpected_seen, cid_free_seen, head_posts);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule

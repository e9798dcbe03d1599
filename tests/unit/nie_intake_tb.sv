// Unit testbench of the intake with models of the builder, tables, banks and scanner.
`timescale 1ns/1ps
module nie_intake_tb;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    init_done = 1'b0;
  logic                    rc_cmd_valid = 1'b0;
  logic                    rc_cmd_ready;
  logic [127:0]            rc_cmd_data = '0;
  logic [15:0]             drive_enable = '0;
  logic [15:0]             flushing = '0;
  logic [15:0][3:0]        ns_active = '0;
  logic [15:0][3:0]        ns_4k = '0;
  logic [15:0][3:0][31:0]  ns_id = '0;
  logic                    build_valid;
  logic                    build_ready = 1'b0;
  logic                    build_discard;
  logic [15:0]             build_nlb;
  logic                    build_sector_4k;
  logic [3:0]              build_drive;
  logic                    verdict_valid = 1'b0;
  logic                    verdict_ready;
  logic                    verdict_release;
  logic                    verdict_ok = 1'b0;
  logic [14:0]             verdict_status = '0;
  logic [63:0]             verdict_prp1 = '0;
  logic [63:0]             verdict_prp2 = '0;
  logic                    verdict_list_used = 1'b0;
  logic [4:0]              verdict_list = '0;
  logic                    alloc_valid;
  logic                    alloc_ready = 1'b0;
  logic [3:0]              alloc_drive;
  logic [4:0]              alloc_slot;
  logic [33:0]             alloc_entry;
  logic                    sq_wr_valid;
  logic                    sq_wr_ready = 1'b0;
  logic [1:0]              sq_wr_pair;
  logic [7:0]              sq_wr_row;
  logic [255:0]            sq_wr_data;
  logic                    sq_tail_valid;
  logic [3:0]              sq_tail_drive;
  logic [4:0]              sq_tail_value;
  logic                    eng_cpl_valid;
  logic                    eng_cpl_ready = 1'b0;
  logic [15:0]             eng_cpl_tag;
  logic [14:0]             eng_cpl_status;
  logic [15:0]             intake_busy;
  logic                    cid_free_valid = 1'b0;
  logic [3:0]              cid_free_drive = '0;
  logic [4:0]              cid_free_slot = '0;
  logic [15:0][4:0]        sq_head = '0;
  logic [15:0]             flush_done = '0;
  logic [15:0][4:0]        sq_tail;

  nie_intake dut (.*);

  // RELEASE
  // +eco3 expects ECO 3's give-up: a command of a disabled or flushing drive that waits anywhere in the intake
  // becomes a rejection with 0x0008 at once and no longer holds its drive's flush.
  bit eco3;

  always #0.5 clk = !clk;

  // EXPECTATIONS
  typedef struct {
    logic [15:0] tag;
    logic [3:0]  drive;
    logic [7:0]  opcode;
    logic [31:0] nsid;
    logic [47:0] lba;
    logic [15:0] nlb;
    bit          has_list;
    bit          check_reject;
    logic [14:0] check_status;
    bit          sector_4k;
    bit          verdict_ok;
    logic [14:0] verdict_status;
    logic [63:0] prp1;
    logic [63:0] prp2;
    bit          list_used;
    logic [4:0]  list;
    bit          racy;   // drive disabled around its checks: either outcome is right
    bit          flushed; // drive disabled while it waits: rejected with 0x0008
    bit          discarded; // gave up before its build
  } command_t;

  command_t sent [$];     // in order, until completed or posted
  command_t to_build [$]; // commands with a list, until their verdict
  command_t at_verdict [$];

  int errors = 0;
  int cycle = 0;
  int accepted = 0;
  int rejected = 0;
  int stall_pct = 25;
  int verdict_delay_max = 8;
  int verdict_delay_min = 1;
  int free_pct = 30;
  int fetch_pct = 40;
  bit fast_drive = 1'b0;
  bit check_slot = 1'b1;
  int free_focus = -1;
  bit hold_verdict = 1'b0;
  bit hold_build = 1'b0;

  int room_waits = 0;
  int sq_full_cycles = 0;
  int ids_out_cycles = 0;
  int alloc_start = 0;
  logic alloc_seen = 1'b0;
  int late_rejects = 0;

  always @(posedge clk) begin
    cycle++;
    if (dut.res_valid && !dut.res_reject && dut.res_settle == 2'd3 && !dut.res_room)
      room_waits++;
    if (5'(model_tail[5] - model_head[5]) >= 5'd29)
      sq_full_cycles++;
    if (cid_busy_count(5) >= 31)
      ids_out_cycles++;
    if (verdict_valid && verdict_ready && verdict_release && verdict_list_used)
      late_rejects++;
    if (alloc_valid && !alloc_seen)
      alloc_start = cycle;
    alloc_seen <= alloc_valid;
  end

  // DRIVE MODEL
  logic [255:0] sq_mem [4][256];
  logic [33:0]  cid_mem [16][32];
  bit           cid_busy [16][32];
  int           cid_free_at [16][32];
  logic [4:0]   model_tail [16];
  logic [4:0]   model_head [16];
  logic [7:0]   model_generation [16];
  bit           row_written [16][32][2];
  bit           alloc_written [16][32];
  bit           flush_wait [16];

  function automatic int cid_busy_count(input int d);
    int n;
    n = 0;
    for (int s = 0; s < 32; s++)
      n += cid_busy[d][s];
    return n;
  endfunction

  // Random readiness
  always @(posedge clk) begin
    alloc_ready <= ($urandom_range(99) >= stall_pct);
    sq_wr_ready <= ($urandom_range(99) >= stall_pct);
    eng_cpl_ready <= ($urandom_range(99) >= stall_pct);
    build_ready <= ($urandom_range(99) >= stall_pct) && !hold_build;
  end

  // Table and bank writes
  always @(posedge clk) begin
    if (alloc_valid && alloc_ready) begin
      if (cid_busy[alloc_drive][alloc_slot]) begin
        $error("alloc of busy slot %0d of drive %0d", alloc_slot, alloc_drive);
        errors++;
      end
      if (flush_wait[alloc_drive]) begin
        $error("alloc for drive %0d after its flush saw the intake idle", alloc_drive);
        errors++;
      end
      cid_mem[alloc_drive][alloc_slot] = alloc_entry;
      alloc_written[alloc_drive][alloc_slot] = 1'b1;
    end
    if (sq_wr_valid && sq_wr_ready) begin
      logic [3:0] drive;
      logic [4:0] slot;
      drive = {sq_wr_pair, sq_wr_row[7:6]};
      slot = sq_wr_row[5:1];
      if (5'(slot - model_head[drive]) == 5'd31 || 5'(model_tail[drive] - model_head[drive]) == 5'd31) begin
        $error("SQE written into a full SQ of drive %0d", drive);
        errors++;
      end
      if (flush_wait[drive]) begin
        $error("SQE for drive %0d after its flush saw the intake idle", drive);
        errors++;
      end
      sq_mem[sq_wr_pair][sq_wr_row] = sq_wr_data;
      row_written[drive][slot][sq_wr_row[0]] = 1'b1;
    end
  end

  // BUILDER MODEL
  int verdict_wait = 0;

  always @(posedge clk) begin
    if (build_valid && build_ready) begin
      if (to_build.size() == 0) begin
        $error("build with no command expecting one");
        errors++;
      end else begin
        command_t c;
        c = to_build.pop_front();
        c.discarded = eco3 && c.flushed && (!drive_enable[c.drive] || flushing[c.drive]);
        if (c.racy) begin
          // a disable may or may not have been seen by the checks
        end else if (build_discard !== (c.check_reject || c.discarded) || build_nlb !== c.nlb
            || build_drive !== c.drive || (!build_discard && build_sector_4k !== c.sector_4k)) begin
          $error("build for tag %h: discard %0b nlb %h 4k %0b drive %0d, expected %0b %h %0b %0d",
                 c.tag, build_discard, build_nlb, build_sector_4k, build_drive, c.check_reject || c.discarded,
                 c.nlb, c.sector_4k, c.drive);
          errors++;
        end
        at_verdict.push_back(c);
      end
    end
    if (verdict_valid && verdict_ready) begin
      command_t c;
      c = at_verdict.pop_front();
      verdict_valid <= 1'b0;
      if (verdict_release && c.verdict_ok && !c.check_reject && !c.racy && !c.flushed) begin
        $error("list of tag %h released with no reason", c.tag);
        errors++;
      end
      if (!verdict_release && c.flushed) begin
        $error("list of tag %h kept after its drive was disabled", c.tag);
        errors++;
      end
    end else if (!verdict_valid && at_verdict.size() != 0 && !hold_verdict) begin
      if (verdict_wait == 0) begin
        verdict_wait = $urandom_range(verdict_delay_max, verdict_delay_min);
      end else if (verdict_wait == 1) begin
        command_t c;
        c = at_verdict[0];
        verdict_valid <= 1'b1;
        verdict_ok <= (c.check_reject || c.discarded) ? 1'b0 : c.verdict_ok;
        verdict_status <= (c.check_reject || c.discarded) ? 15'd0 : c.verdict_status;
        verdict_prp1 <= c.prp1;
        verdict_prp2 <= c.prp2;
        verdict_list_used <= !c.check_reject && !c.discarded && c.verdict_ok && c.list_used;
        verdict_list <= c.list;
        verdict_wait = 0;
      end else begin
        verdict_wait--;
      end
    end
  end

  // OUTCOME CHECK
  logic [15:0] last_engine_tag [16];

  function automatic void take_outcome(input bit posted, input logic [3:0] drive, input logic [4:0] tail_value,
                                       input logic [15:0] tag, input logic [14:0] status);
    command_t c;
    logic [14:0] want_status;
    bit want_reject;
    if (sent.size() == 0) begin
      $error("outcome with no command outstanding");
      errors++;
      return;
    end
    c = sent.pop_front();
    want_reject = c.check_reject || (c.has_list && !c.verdict_ok);
    want_status = c.check_reject ? c.check_status : c.verdict_status;
    if (c.flushed) begin
      if (posted || tag !== c.tag || status !== 15'h0008) begin
        $error("tag %h held at a disable: %s status %h, expected a reject with 0008", c.tag,
               posted ? "posted" : "rejected", status);
        errors++;
        return;
      end
    end else if (c.racy) begin
      if (!posted && status != 15'h0008 && !(want_reject && status == want_status)) begin
        $error("tag %h near a disable: status %h", c.tag, status);
        errors++;
      end
      if (posted && want_reject) begin
        $error("tag %h near a disable: posted, expected a reject", c.tag);
        errors++;
      end
    end else if (posted == want_reject) begin
      $error("tag %h: %s, expected %s", c.tag, posted ? "posted" : "rejected", want_reject ? "reject" : "post");
      errors++;
      return;
    end else if (!posted && (tag !== c.tag || status !== want_status)) begin
      $error("engine completion tag %h status %h, expected tag %h status %h", tag, status, c.tag, want_status);
      errors++;
    end
    if (posted) begin
      logic [4:0] slot;
      logic [255:0] row0;
      logic [255:0] row1;
      logic [4:0] old_tail;
      old_tail = model_tail[drive];
      if (drive !== c.drive || tail_value !== 5'(old_tail + 1)) begin
        $error("tail post drive %0d value %0d, expected drive %0d value %0d", drive, tail_value, c.drive, 5'(old_tail + 1));
        errors++;
        return;
      end
      row0 = sq_mem[drive[3:2]][{drive[1:0], old_tail, 1'b0}];
      row1 = sq_mem[drive[3:2]][{drive[1:0], old_tail, 1'b1}];
      if (!row_written[drive][old_tail][0] || !row_written[drive][old_tail][1]) begin
        $error("tail of drive %0d rung before its SQE was written", drive);
        errors++;
      end
      slot = row0[20:16];
      if (row0[7:0] !== c.opcode || row0[31:29] !== 3'b000 || row0[28:21] !== model_generation[drive]
          || row0[63:32] !== c.nsid || row0[191:64] !== '0 || row0[15:8] !== '0 || row0[255:192] !== c.prp1) begin
        $error("SQE row 0 of tag %h wrong: %h", c.tag, row0);
        errors++;
      end
      if (row1[63:0] !== c.prp2 || row1[127:64] !== {16'd0, c.lba} || row1[143:128] !== c.nlb || row1[255:144] !== '0) begin
        $error("SQE row 1 of tag %h wrong: %h", c.tag, row1);
        errors++;
      end
      if (!alloc_written[drive][slot]) begin
        $error("tail of drive %0d rung before the command ID entry was written", drive);
        errors++;
      end else if (cid_mem[drive][slot][33:22] !== {4'd1, model_generation[drive]}
                   || cid_mem[drive][slot][16:0] !== {c.list_used, c.tag}
                   || (c.list_used && cid_mem[drive][slot][21:17] !== c.list)) begin
        $error("command ID entry of tag %h is %h", c.tag, cid_mem[drive][slot]);
        errors++;
      end
      if (check_slot) begin
        for (int s = 0; s < slot; s++) begin
          if (!cid_busy[drive][s] && alloc_start - cid_free_at[drive][s] > 4) begin
            $error("tag %h took slot %0d while slot %0d was free", c.tag, slot, s);
            errors++;
            break;
          end
        end
      end
      cid_busy[drive][slot] = 1'b1;
      alloc_written[drive][slot] = 1'b0;
      row_written[drive][old_tail][0] = 1'b0;
      row_written[drive][old_tail][1] = 1'b0;
      model_tail[drive] = 5'(old_tail + 1);
      model_generation[drive] = model_generation[drive] + 8'd1;
      accepted++;
    end else begin
      rejected++;
    end
  endfunction

  always @(posedge clk) begin
    if (sq_tail !== {model_tail[15], model_tail[14], model_tail[13], model_tail[12], model_tail[11], model_tail[10],
                     model_tail[9], model_tail[8], model_tail[7], model_tail[6], model_tail[5], model_tail[4],
                     model_tail[3], model_tail[2], model_tail[1], model_tail[0]} && rst_n && init_done
        && flushing == 16'd0) begin
      $error("exported SQ tails differ from the model");
      errors++;
    end
    if (eng_cpl_valid && eng_cpl_ready)
      take_outcome(1'b0, 4'd0, 5'd0, eng_cpl_tag, eng_cpl_status);
    if (sq_tail_valid)
      take_outcome(1'b1, sq_tail_drive, sq_tail_value, 16'd0, 15'd0);
  end

  // SCANNER MODEL: drives fetch SQEs and complete commands
  always @(posedge clk) begin
    cid_free_valid <= 1'b0;
    if (rst_n && init_done) begin
      for (int d = 0; d < 16; d++) begin
        if (!flush_wait[d] && model_head[d] != model_tail[d] && ($urandom_range(99) < fetch_pct || fast_drive)) begin
          model_head[d] = 5'(model_head[d] + 1);
          sq_head[d] <= model_head[d];
        end
      end
      if ($urandom_range(99) < free_pct || fast_drive) begin
        int d;
        int s;
        d = (free_focus >= 0) ? free_focus : $urandom_range(15);
        s = $urandom_range(31);
        for (int i = 0; i < 32; i++) begin
          if (cid_busy[d][(s + i) % 32]) begin
            cid_busy[d][(s + i) % 32] = 1'b0;
            cid_free_at[d][(s + i) % 32] = cycle;
            cid_free_valid <= 1'b1;
            cid_free_drive <= 4'(d);
            cid_free_slot <= 5'((s + i) % 32);
            break;
          end
        end
      end
    end
  end

  // COMMAND SOURCE
  logic [15:0] next_tag = 16'h0100;

  task automatic send(input command_t c);
    sent.push_back(c);
    if (c.has_list)
      to_build.push_back(c);
    rc_cmd_valid <= 1'b1;
    rc_cmd_data <= {c.nlb, c.lba, c.nsid, (c.check_status == 15'h4002 && c.opcode[1:0] != 2'b11) ? 4'hA : 4'h0,
                    c.opcode, c.drive, c.tag};
    @(posedge clk);
    while (!rc_cmd_ready)
      @(posedge clk);
    rc_cmd_valid <= 1'b0;
  endtask

  function automatic command_t draw(input int drive, input int kind);
    command_t c;
    int entry;
    c.tag = next_tag;
    next_tag++;
    c.drive = 4'(drive);
    c.opcode = 8'($urandom_range(255));
    if (c.opcode[1:0] == 2'b11 && kind != 1)
      c.opcode[1:0] = 2'($urandom_range(2));
    c.lba = {$urandom(), 16'($urandom())};
    c.nlb = 16'($urandom());
    entry = $urandom_range(3);
    c.nsid = ns_id[drive][entry];
    c.sector_4k = ns_4k[drive][entry];
    if (!ns_active[drive][entry] || kind == 3) begin
      c.nsid = 32'hDEAD_0000 | 32'($urandom_range(255));
      c.sector_4k = 1'b0;
    end
    c.has_list = (c.opcode[1:0] != 2'b00);
    c.check_reject = 1'b1;
    if (kind == 1 || c.opcode[1:0] == 2'b11)
      c.check_status = 15'h4002;
    else if (kind == 2)
      c.check_status = 15'h4002;
    else if (!drive_enable[drive])
      c.check_status = 15'h0008;
    else if (!ns_active[drive][entry] || kind == 3)
      c.check_status = 15'h400B;
    else begin
      c.check_status = 15'd0;
      c.check_reject = 1'b0;
    end
    c.verdict_ok = ($urandom_range(9) != 0);
    c.verdict_status = ($urandom_range(1) == 0) ? 15'h4013 : 15'h4002;
    c.prp1 = {$urandom(), $urandom()};
    c.prp2 = {$urandom(), $urandom()};
    c.list_used = $urandom_range(1);
    c.list = 5'($urandom_range(31));
    if (!c.has_list) begin
      c.prp1 = 64'd0;
      c.prp2 = 64'd0;
      c.list_used = 1'b0;
      c.verdict_ok = 1'b1;
    end
    if (c.check_reject) begin
      c.verdict_ok = 1'b0;
      c.list_used = 1'b0;
    end
    c.racy = 1'b0;
    c.flushed = 1'b0;
    c.discarded = 1'b0;
    return c;
  endfunction

  // A write with a list that passes its checks on the drive's first namespace
  function automatic command_t passing_write(input int drive);
    command_t c;
    c = draw(drive, 0);
    c.check_reject = 1'b0;
    c.check_status = 15'd0;
    c.nsid = ns_id[drive][0];
    c.sector_4k = ns_4k[drive][0];
    c.opcode[1:0] = 2'b01;
    c.has_list = 1'b1;
    return c;
  endfunction

  // The scanner's side of a drive's flush: its wait, the drive's command IDs and queue cleared, and the done pulse
  task automatic finish_flush(input int drive, input int settle);
    flush_wait[drive] = 1'b1;
    repeat (settle) @(posedge clk);
    for (int s = 0; s < 32; s++)
      cid_busy[drive][s] = 1'b0;
    model_tail[drive] = 5'd0;
    model_head[drive] = 5'd0;
    sq_head[drive] <= 5'd0;
    flush_done[drive] <= 1'b1;
    flush_wait[drive] = 1'b0;
    @(posedge clk);
    flush_done[drive] <= 1'b0;
    flushing[drive] <= 1'b0;
  endtask

  task automatic wait_quiet(input int limit);
    int guard;
    guard = 0;
    while (sent.size() != 0 && guard < limit) begin
      @(posedge clk);
      guard++;
    end
    if (sent.size() != 0) begin
      $error("%0d commands never completed", sent.size());
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int first_cycle;
    int count;
    int kind;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    eco3 = $test$plusargs("eco3");
    for (int d = 0; d < 16; d++) begin
      model_tail[d] = 5'd0;
      model_head[d] = 5'd0;
      model_generation[d] = 8'd0;
      flush_wait[d] = 1'b0;
      for (int s = 0; s < 32; s++) begin
        cid_busy[d][s] = 1'b0;
        cid_free_at[d][s] = -100;
        alloc_written[d][s] = 1'b0;
        row_written[d][s][0] = 1'b0;
        row_written[d][s][1] = 1'b0;
      end
    end

    // Tables: drives 14 and 15 disabled, some entries inactive
    for (int d = 0; d < 16; d++) begin
      drive_enable[d] = (d < 14);
      for (int i = 0; i < 4; i++) begin
        ns_id[d][i] = 32'(d * 16 + i + 1);
        ns_active[d][i] = (i != 3 || d[0]);
        ns_4k[d][i] = i[0];
      end
    end

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);
    if (rc_cmd_ready) begin
      $error("command ready before init_done");
      errors++;
    end
    if ($isunknown({rc_cmd_ready, build_valid, verdict_ready, alloc_valid, sq_wr_valid, sq_tail_valid,
                    eng_cpl_valid, intake_busy, sq_tail})) begin
      $error("control output unknown after reset");
      errors++;
    end
    init_done <= 1'b1;

    // random mix with stalls everywhere
    for (int n = 0; n < 600; n++) begin
      kind = $urandom_range(19);
      send(draw($urandom_range(15), kind < 4 ? kind : 0));
      repeat ($urandom_range(3)) @(posedge clk);
    end
    wait_quiet(20000);

    // one drive: slow fetches fill its SQ, then slow frees use up its IDs
    fetch_pct = 3;
    free_pct = 60;
    free_focus = 5;
    check_slot = 1'b1;
    for (int n = 0; n < 240; n++) begin
      if (n == 120) begin
        fetch_pct = 60;
        free_pct = 2;
      end
      command_t c;
      c = draw(5, 0);
      c.check_reject = 1'b0;
      c.check_status = 15'd0;
      c.nsid = ns_id[5][0];
      c.sector_4k = ns_4k[5][0];
      send(c);
    end
    fetch_pct = 40;
    free_pct = 60;
    free_focus = -1;
    wait_quiet(40000);

    // rate: every command accepted, no stalls, builder answers after 5 cycles
    stall_pct = 0;
    fast_drive = 1'b1;
    check_slot = 1'b0;
    verdict_delay_min = 4;
    verdict_delay_max = 4;
    first_cycle = 0;
    count = 0;
    fork
      begin
        for (int n = 0; n < 64; n++) begin
          command_t c;
          c = draw(n % 14, 0);
          c.check_reject = 1'b0;
          c.check_status = 15'd0;
          c.nsid = ns_id[n % 14][0];
          c.sector_4k = ns_4k[n % 14][0];
          c.opcode[1:0] = 2'b01;
          c.has_list = 1'b1;
          c.verdict_ok = 1'b1;
          send(c);
        end
      end
      begin
        while (count < 64) begin
          @(posedge clk);
          if (sq_tail_valid) begin
            if (count == 8)
              first_cycle = cycle;
            count++;
          end
        end
      end
    join
    $display("FIGURE intake_cycles_per_command %0.2f", real'(cycle - first_cycle) / 55.0);
    if (real'(cycle - first_cycle) / 55.0 > 8.0) begin
      $error("intake slower than one command every 8 cycles");
      errors++;
    end
    wait_quiet(2000);
    stall_pct = 25;
    fast_drive = 1'b0;
    verdict_delay_min = 1;
    verdict_delay_max = 8;

    // disable drive 3 while its commands stream in, then flush it, at many offsets
    for (int round = 0; round < 12; round++) begin
      int offset;
      offset = 20 + $urandom_range(80);
      fork
        begin
          for (int n = 0; n < 30; n++) begin
            command_t c;
            c = draw(3, 0);
            c.racy = 1'b1;
            send(c);
          end
        end
        begin
          repeat (offset) @(posedge clk);
          drive_enable[3] <= 1'b0;
          @(posedge clk);
          flushing[3] <= 1'b1;
          @(posedge clk);
          @(posedge clk);
          while (intake_busy[3])
            @(posedge clk);
          finish_flush(3, 30);
        end
      join
      wait_quiet(20000);
      drive_enable[3] <= 1'b1;
      @(posedge clk);
    end
    for (int n = 0; n < 20; n++)
      send(draw(3, 0));
    wait_quiet(20000);

    // flush of drive 4 while its command waits for the verdict (rounds 0 to 3),
    // for the builder in the resource stage (4 and 5) and in the check stage (6 and 7)
    for (int round = 0; round < 8; round++) begin
      command_t c;
      int held;
      if (round < 4)
        hold_verdict = 1'b1;
      else
        hold_build = 1'b1;
      if (round >= 6) begin
        command_t ahead;
        ahead = passing_write(5);
        send(ahead);
      end
      c = passing_write(4);
      c.verdict_ok = 1'b1;
      c.list_used = 1'b1;
      c.flushed = 1'b1;
      send(c);
      if (round < 4) begin
        while (at_verdict.size() == 0)
          @(posedge clk);
      end else if (round < 6) begin
        while (!(dut.res_valid && dut.res_tag == c.tag))
          @(posedge clk);
      end else begin
        while (!(dut.chk_valid && dut.chk_tag == c.tag))
          @(posedge clk);
      end
      repeat (round % 2) @(posedge clk);
      drive_enable[4] <= 1'b0;
      @(posedge clk);
      flushing[4] <= 1'b1;
      @(posedge clk);
      @(posedge clk);
      held = 0;
      fork
        begin
          while (intake_busy[4] && held < 1000) begin
            @(posedge clk);
            held++;
          end
          if (eco3 && held != 0) begin
            $error("flush of drive 4 held %0d cycles by tag %h after its disable", held, c.tag);
            errors++;
          end else if (eco3 && sent.size() == 0) begin
            $error("tag %h left the intake before the flush of drive 4 went on", c.tag);
            errors++;
          end else if (!eco3 && sent.size() != 0) begin
            $error("flush of drive 4 went on after %0d cycles while tag %h waited in the intake", held, c.tag);
            errors++;
          end
        end
        begin
          repeat (40 + (round % 4) * 50) @(posedge clk);
          hold_verdict = 1'b0;
          hold_build = 1'b0;
        end
      join
      finish_flush(4, 10);
      wait_quiet(2000);
      drive_enable[4] <= 1'b1;
      @(posedge clk);
    end

    // GIVE-UP BEHIND ANOTHER COMMAND
    // With +eco3, drive 4's command waits in the verdict queue, behind drive 5's command that waits for its
    // verdict (rounds 0 and 1, drive 4's with a list and without), or alone, waiting for its own (round 2). Drive 4
    // is disabled. Its flush must go on at once while the commands still wait, and the drive is enabled again
    // before they leave. Drive 4's command must still complete with 0x0008, in its place and with no SQE.
    if (eco3) begin
      for (int round = 0; round < 3; round++) begin
        command_t ahead;
        command_t c;
        int held;
        hold_verdict = 1'b1;
        if (round < 2) begin
          ahead = passing_write(5);
          ahead.verdict_ok = 1'b1;
          send(ahead);
        end
        c = passing_write(4);
        c.opcode[1:0] = (round == 1) ? 2'b00 : 2'b01;
        c.has_list = (round != 1);
        c.verdict_ok = 1'b1;
        c.list_used = (round != 1);
        if (round == 1) begin
          c.prp1 = 64'd0;
          c.prp2 = 64'd0;
        end
        c.flushed = 1'b1;
        send(c);
        held = 0;
        while (!(dut.vq_count == ((round < 2) ? 2'd2 : 2'd1) && to_build.size() == 0) && held < 200) begin
          @(posedge clk);
          held++;
        end
        if (held == 200) begin
          $error("tag %h did not reach the verdict queue", c.tag);
          errors++;
        end
        drive_enable[4] <= 1'b0;
        @(posedge clk);
        flushing[4] <= 1'b1;
        @(posedge clk);
        @(posedge clk);
        held = 0;
        while (intake_busy[4] && held < 200) begin
          @(posedge clk);
          held++;
        end
        if (held != 0 && round < 2) begin
          $error("flush of drive 4 held %0d cycles by tag %h waiting behind tag %h", held, c.tag, ahead.tag);
          errors++;
        end else if (held != 0) begin
          $error("flush of drive 4 held %0d cycles by tag %h alone in the verdict queue", held, c.tag);
          errors++;
        end else if (sent.size() != ((round < 2) ? 2 : 1)) begin
          $error("tag %h left the intake before the flush of drive 4 went on", c.tag);
          errors++;
        end
        finish_flush(4, 30);
        drive_enable[4] <= 1'b1;
        repeat (10) @(posedge clk);
        hold_verdict = 1'b0;
        wait_quiet(2000);
      end
    end

    // core reset in the middle of traffic, then the first command right after it
    fork
      begin
        for (int n = 0; n < 60; n++)
          send(draw($urandom_range(13), 0));
      end
    join_none
    repeat (90) @(posedge clk);
    rst_n <= 1'b0;
    init_done <= 1'b0;
    disable fork;
    rc_cmd_valid <= 1'b0;
    verdict_valid <= 1'b0;
    // the last transfers before the reset are still checked at the next edge
    repeat (2) @(posedge clk);
    sent.delete();
    to_build.delete();
    at_verdict.delete();
    verdict_wait = 0;
    // a verdict raised in these cycles belongs to a lost command
    verdict_valid <= 1'b0;
    for (int d = 0; d < 16; d++) begin
      model_tail[d] = 5'd0;
      model_head[d] = 5'd0;
      model_generation[d] = 8'd0;
      sq_head[d] <= 5'd0;
      for (int s = 0; s < 32; s++) begin
        cid_busy[d][s] = 1'b0;
        cid_free_at[d][s] = -100;
        alloc_written[d][s] = 1'b0;
        row_written[d][s][0] = 1'b0;
        row_written[d][s][1] = 1'b0;
      end
    end
    repeat (3) @(posedge clk);
    if (rc_cmd_ready || build_valid || verdict_ready || alloc_valid || sq_wr_valid || sq_tail_valid
        || eng_cpl_valid || intake_busy) begin
      $error("intake ports active in reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (rc_cmd_ready || build_valid || alloc_valid || sq_wr_valid || sq_tail_valid || eng_cpl_valid) begin
      $error("intake ports active before init_done");
      errors++;
    end
    init_done <= 1'b1;
    for (int n = 0; n < 60; n++)
      send(draw($urandom_range(15), 0));
    wait_quiet(20000);

    repeat (10) @(posedge clk);
    if (errors == 0 && accepted > 300 && rejected > 100)
      $display("PASS nie_intake accepted %0d rejected %0d room waits %0d full SQ %0d no IDs %0d late rejects %0d",
               accepted, rejected, room_waits, sq_full_cycles, ids_out_cycles, late_rejects);
    else
      $error("FAIL nie_intake: %0d errors, accepted %0d rejected %0d", errors, accepted, rejected);
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog");
    $finish;
  end

endmodule

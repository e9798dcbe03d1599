--- a/tb/flexen_nie_tb.sv
+++ b/tb/flexen_nie_tb.sv
@@ -1427,7 +1427,8 @@
   end
 
   // APB MASTER
-  bit apb_abort = 0;
+  bit      apb_abort = 0;
+  realtime apb_start_time = 0;
 
   task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit aborted);
@@ -1442,6 +1443,7 @@
     apb_paddr <= addr;
     apb_pwdata <= wdata;
     @(posedge pclk);
+    apb_start_time = $realtime;
     if (apb_abort) begin
       aborted = 1;
       return;
@@ -1490,6 +1492,37 @@
       fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
   endtask
 
+  // END OF A CORE RESET
+  // The APB side learns that a core reset has ended only through a synchronizer, so an access whose PSEL is
+  // first seen high at one of the first RESET_REFUSAL_PCLK edges of pclk after rst_n rises may still be refused.
+  // Edges are counted from 1 at the first edge after the release and from 0 back for the ones before it.
+  localparam real PCLK_NS = 10.0;
+  localparam int  RESET_REFUSAL_PCLK = 4;
+
+  realtime release_time = 0;
+  realtime pclk_edge_time = 0;
+
+  always @(posedge pclk)
+    pclk_edge_time = $realtime;
+
+  function automatic int pclk_edge_index(realtime when, realtime released);
+    return int'($ceil((when - released) / PCLK_NS));
+  endfunction
+
+  function automatic int access_start_edge();
+    return pclk_edge_index(apb_start_time, release_time);
+  endfunction
+
+  // A refusal is allowed only for an access that starts at or before the last edge of the window. A run that
+  // measures a case with a window of its own sets refusal_window to it.
+  int refusal_window = RESET_REFUSAL_PCLK;
+
+  function automatic void check_refusal(string what);
+    if (access_start_edge() > refusal_window)
+      fail($sformatf("%s refused, although it started %0d pclk edges after rst_n rose, past the %0d of the reset window",
+                     what, access_start_edge(), refusal_window));
+  endfunction
+
   // SEQUENCES
   // The main thread acts on falling edges and the forked feeders a quarter
   // period after rising ones, so that neither meets the agents or the other.
@@ -1558,17 +1591,26 @@
     clear_bench_state();
   endtask
 
+  // The release time is taken here and not from an edge of rst_n, so that a check in the same time step as the
+  // release already counts from it, whichever process the simulator runs first.
   task automatic core_reset_release();
     @(negedge clk);
     rst_n = 1'b1;
+    release_time = $realtime;
   endtask
 
   task automatic wait_ready();
     logic [31:0] data;
+    bit          error;
+    bit          aborted;
     int          polls;
     polls = 0;
     do begin
-      apb_read(REG_STATUS, data);
+      apb_access(0, REG_STATUS, '0, data, error, aborted);
+      if (error) begin
+        check_refusal("STATUS read after the core reset");
+        data = '0;
+      end
       polls++;
       if (polls > 100)
         abort_run("STATUS.READY never rose");
@@ -2337,17 +2379,19 @@
     if (c.fetched || behind.fetched)
       fail("a 3-page command went ahead with all 32 lists held");
 
-    // The flush of a drive gives up its command held for a list, keeps FLUSHING
-    // set until that command's 0x0008 is transferred, and ends while every
-    // list is still held
+    // The flush of a drive gives up its command held for a list and ends
+    // while every list is still held. The command turns into a rejection at
+    // the disable and no longer holds the flush, so with no other command of
+    // the drive outstanding, FLUSHING falls before its 0x0008 is transferred.
     expect_flush(9);
     apb_write(drive_reg(9, DRV_CTRL), ctrl_shadow[9]);
     disable_cycle[9] = cycle;
     wait_cycles(1000);
     apb_read(drive_reg(9, DRV_STATE), data);
-    if (data[1:0] != 2'b10)
-      fail($sformatf("drive 9 STATE %h with the completion of its held command not yet taken, expected FLUSHING", data));
+    if (data !== 32'h8000_0000)
+      fail($sformatf("drive 9 STATE %h with the completion of its held command not yet taken, expected 80000000", data));
     cpl_stall_percent = 0;
+    wait_completed(c.tag);
     wait_flushed(9);
     if (by_tag.exists(c.tag))
       fail($sformatf("drive 9: tag %04h held for a list outlived the flush", c.tag));
@@ -3545,6 +3589,934 @@
 
   int run_limit_cycles = 400000;
 
+  // FLUSH BEHIND A COMMAND OF ANOTHER DRIVE
+  // The first two drives hold all 32 lists with commands their drives have
+  // fetched but not completed. A three-page command of the third drive waits
+  // in the intake for a list, with a command of the first drive behind it.
+  localparam int FLUSH_FIRST = 2;
+  localparam int FLUSH_SECOND = 7;
+  localparam int FLUSH_OTHER = 11;
+  localparam int FLUSH_LIMIT_CYCLES = 5000;
+
+  int     flush_drives [3] = '{FLUSH_FIRST, FLUSH_SECOND, FLUSH_OTHER};
+  longint completion_cycle [int];
+
+  always @(posedge clk) begin : completion_times
+    if (rst_n && rc_cpl_valid && rc_cpl_ready)
+      completion_cycle[int'(rc_cpl_data[15:0])] = cycle;
+  end
+
+  // Polls STATE until FLUSHING falls and gives up limit cycles after the disable.
+  task automatic wait_flushing_falls(int d, int limit);
+    logic [31:0] data;
+    do begin
+      apb_read(drive_reg(d, DRV_STATE), data);
+      if (data[1] && cycle - disable_cycle[d] > limit)
+        abort_run($sformatf("FLUSHING of drive %0d still set %0d cycles after its disable (STATE %h)", d,
+                            cycle - disable_cycle[d], data));
+    end while (data[1]);
+  endtask
+
+  function automatic string completion_span(int tags [$]);
+    longint first;
+    longint last;
+    first = -1;
+    last = -1;
+    foreach (tags[i]) begin
+      if (!completion_cycle.exists(tags[i]))
+        return "not all completed";
+      if (first < 0 || completion_cycle[tags[i]] < first)
+        first = completion_cycle[tags[i]];
+      if (completion_cycle[tags[i]] > last)
+        last = completion_cycle[tags[i]];
+    end
+    return $sformatf("cycles %0d to %0d", first, last);
+  endfunction
+
+  task automatic flush_behind_other_drive(bit both);
+    nie_command   c;
+    nie_command   waiting;
+    nie_command   behind;
+    nie_command   next;
+    int           first_tags [$];
+    int           second_tags [$];
+    logic [511:0] slot_before;
+    logic [511:0] slot_after;
+    int           slot;
+    int           rings;
+    int           held;
+    int           expected;
+    int           generation;
+    int           waited;
+
+    foreach (flush_drives[i]) begin
+      configure_drive(flush_drives[i], 4'h0, default_db_base(flush_drives[i]), 4'b0001, 4'b0000);
+      enable_drive(flush_drives[i]);
+    end
+
+    // All lists held
+    dm_post_budget[FLUSH_FIRST] = 0;
+    dm_post_budget[FLUSH_SECOND] = 0;
+    for (int i = 0; i < 16; i++) begin
+      c = build_command(STREAM_MAIN, FLUSH_FIRST, 3, 3, 2'b10, 0, 0);
+      send_command(c);
+      first_tags.push_back(c.tag);
+      c = build_command(STREAM_MAIN, FLUSH_SECOND, 3, 3, 2'b10, 0, 0);
+      send_command(c);
+      second_tags.push_back(c.tag);
+    end
+    wait_fetched(FLUSH_FIRST, 16);
+    wait_fetched(FLUSH_SECOND, 16);
+    held = 0;
+    for (int l = 0; l < LISTS; l++)
+      if (list_holder[l] != -1)
+        held++;
+    if (held != LISTS)
+      fail($sformatf("drives %0d and %0d hold %0d lists, expected all 32", FLUSH_FIRST, FLUSH_SECOND, held));
+
+    // List wait, and a command without data behind it
+    slot = dm_tail_abs[FLUSH_FIRST] % 32;
+    read_sq_slot(FLUSH_FIRST, slot, slot_before);
+    rings = tail_rings[FLUSH_FIRST];
+    waiting = build_command(STREAM_MAIN, FLUSH_OTHER, 3, 3, 2'b10, 0, 0);
+    send_command(waiting);
+    behind = build_command(STREAM_MAIN, FLUSH_FIRST, 1, 1, 2'b00, 0);
+    send_command(behind);
+    waited = 0;
+    while (cmd_queue.size() > 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 1000)
+        abort_run($sformatf("tag %04h of drive %0d not taken behind the list wait", behind.tag, FLUSH_FIRST));
+    end
+    wait_cycles(300);
+    if (waiting.fetched)
+      fail($sformatf("tag %04h of drive %0d went ahead with all 32 lists held", waiting.tag, FLUSH_OTHER));
+    expected = (behind.gen_accepted - gen_skipped[FLUSH_FIRST]) % 256;
+
+    // Drives stopped and disabled
+    expect_flush(FLUSH_FIRST);
+    apb_write(drive_reg(FLUSH_FIRST, DRV_CTRL), ctrl_shadow[FLUSH_FIRST]);
+    disable_cycle[FLUSH_FIRST] = cycle;
+    if (both) begin
+      expect_flush(FLUSH_SECOND);
+      apb_write(drive_reg(FLUSH_SECOND, DRV_CTRL), ctrl_shadow[FLUSH_SECOND]);
+      disable_cycle[FLUSH_SECOND] = cycle;
+    end
+    wait_flushing_falls(FLUSH_FIRST, FLUSH_LIMIT_CYCLES);
+    if (both)
+      wait_flushing_falls(FLUSH_SECOND, FLUSH_LIMIT_CYCLES);
+    $display("FLUSHING fell %0d cycles after the first disable", cycle - disable_cycle[FLUSH_FIRST]);
+    wait_completed(waiting.tag, FLUSH_LIMIT_CYCLES);
+    wait_completed(behind.tag, FLUSH_LIMIT_CYCLES);
+    wait_flushed(FLUSH_FIRST);
+    if (both)
+      wait_flushed(FLUSH_SECOND);
+    $display("drive %0d flush %s, drive %0d flush %s, tag %04h of drive %0d at cycle %0d, tag %04h of drive %0d at cycle %0d",
+             FLUSH_FIRST, completion_span(first_tags), FLUSH_SECOND, both ? completion_span(second_tags) : "none",
+             waiting.tag, FLUSH_OTHER, completion_cycle[waiting.tag], behind.tag, FLUSH_FIRST,
+             completion_cycle[behind.tag]);
+    if (waiting.list_index < 0)
+      fail($sformatf("tag %04h of drive %0d was served without a list", waiting.tag, FLUSH_OTHER));
+    if (!both) begin
+      if (outstanding[FLUSH_SECOND] != 16)
+        fail($sformatf("drive %0d has %0d commands outstanding after the flush of drive %0d, expected its 16",
+                       FLUSH_SECOND, outstanding[FLUSH_SECOND], FLUSH_FIRST));
+      apb_check(drive_reg(FLUSH_SECOND, DRV_STATE), 32'h1, 32'h3);
+    end
+
+    // No SQE or command ID for the command behind
+    if (tail_rings[FLUSH_FIRST] != rings)
+      fail($sformatf("drive %0d: %0d tail doorbells after tag %04h was taken", FLUSH_FIRST,
+                     tail_rings[FLUSH_FIRST] - rings, behind.tag));
+    enable_drive(FLUSH_FIRST);
+    read_sq_slot(FLUSH_FIRST, slot, slot_after);
+    if (slot_after !== slot_before)
+      fail($sformatf("drive %0d: SQ slot %0d was written after tag %04h was taken", FLUSH_FIRST, slot, behind.tag));
+    next = build_command(STREAM_MAIN, FLUSH_FIRST, 1, 1, 2'b00, 0);
+    send_command(next);
+    while (cmd_queue.size() > 0)
+      @(negedge clk);
+    wait_completed(next.tag);
+    generation = (next.cid >> 5) % 256;
+    if (generation != expected)
+      fail($sformatf("drive %0d: generation %0d after the flush, expected %0d, so tag %04h took a command ID",
+                     FLUSH_FIRST, generation, expected, behind.tag));
+
+    // Traffic on all three drives
+    if (both)
+      enable_drive(FLUSH_SECOND);
+    dm_post_budget[FLUSH_SECOND] = -1;
+    for (int i = 0; i < 60; i++)
+      send_command(random_command(STREAM_MAIN, flush_drives[i % 3], 6, 3));
+    wait_idle();
+    check_counters();
+  endtask
+
+  task automatic run_flush_two_drives();
+    flush_behind_other_drive(1);
+  endtask
+
+  task automatic run_flush_one_drive();
+    flush_behind_other_drive(0);
+  endtask
+
+  // FLUSH PAST A HELD DRIVE
+  // Three list rejections of the held drive, the lowest, wait at a stalled rc_cpl, two in the completion merge and
+  // the third in the intake, which keeps that drive's flush from starting. Each other drive is then disabled in
+  // turn, from the highest down, with nothing outstanding, and its flush must end while rc_cpl is still stalled.
+  // Between two turns the flush sequence comes back to the held drive, so each turn drive is taken after the held
+  // one.
+  localparam int HELD_DRIVE = 0;
+  localparam int HELD_LIMIT_CYCLES = 3000;
+
+  task automatic run_flush_held_drive();
+    nie_command  c;
+    int          held_tags [$];
+    logic [31:0] data;
+    int          waited;
+
+    bring_up(16);
+
+    // Rejections held
+    cpl_stall_percent = 100;
+    wait_cycles(10);
+    for (int i = 0; i < 3; i++) begin
+      c = broken_command(STREAM_MAIN, HELD_DRIVE, "address");
+      send_command(c);
+      held_tags.push_back(c.tag);
+    end
+    waited = 0;
+    while (cmd_queue.size() > 0 || sg_queue.size() > 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 2000)
+        abort_run($sformatf("drive %0d: list rejections not taken with rc_cpl stalled", HELD_DRIVE));
+    end
+    wait_cycles(200);
+
+    // Held drive, then each turn drive
+    expect_flush(HELD_DRIVE);
+    apb_write(drive_reg(HELD_DRIVE, DRV_CTRL), ctrl_shadow[HELD_DRIVE]);
+    disable_cycle[HELD_DRIVE] = cycle;
+    wait_cycles(100);
+    for (int d = 15; d > HELD_DRIVE; d--) begin
+      expect_flush(d);
+      apb_write(drive_reg(d, DRV_CTRL), ctrl_shadow[d]);
+      disable_cycle[d] = cycle;
+      wait_flushing_falls(d, HELD_LIMIT_CYCLES);
+      $display("drive %0d flush ended %0d cycles after its disable, with drive %0d held", d,
+               cycle - disable_cycle[d], HELD_DRIVE);
+    end
+    apb_read(drive_reg(HELD_DRIVE, DRV_STATE), data);
+    if (!data[1])
+      fail($sformatf("drive %0d: FLUSHING fell with its list rejection still held at rc_cpl (STATE %h)",
+                     HELD_DRIVE, data));
+    foreach (held_tags[i])
+      if (!by_tag.exists(held_tags[i]))
+        fail($sformatf("tag %04h completed with rc_cpl stalled", held_tags[i]));
+
+    // rc_cpl let go
+    cpl_stall_percent = 0;
+    foreach (held_tags[i])
+      wait_completed(held_tags[i], HELD_LIMIT_CYCLES);
+    for (int d = 0; d < 16; d++)
+      wait_flushed(d);
+    wait_idle();
+    check_counters();
+  endtask
+
+  // LONE COMMAND GIVES UP
+  // A two-page command is alone in the intake, waiting for its scatter entry, which the bench holds back through
+  // the disable, the flush and the drive's enable after it. The command gave up at the disable, so once the entry
+  // comes it must still end with 0x0008, without an SQE, a tail doorbell or a command ID.
+  localparam int LONE_DRIVE = 1;
+
+  task automatic run_lone_give_up();
+    nie_command   waiting;
+    logic [511:0] slot_before;
+    int           slot;
+    int           rings;
+    int           waited;
+    bit           written;
+
+    bring_up(4);
+    slot = dm_tail_abs[LONE_DRIVE] % 32;
+    read_sq_slot(LONE_DRIVE, slot, slot_before);
+    rings = tail_rings[LONE_DRIVE];
+    flush_tags[LONE_DRIVE].delete();
+
+    // Entry held back
+    sg_gap_percent = 100;
+    waiting = build_command(STREAM_MAIN, LONE_DRIVE, 2, 1, 2'b10, 0);
+    send_command(waiting);
+    waited = 0;
+    while (cmd_queue.size() > 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 1000)
+        abort_run($sformatf("tag %04h of drive %0d not taken", waiting.tag, LONE_DRIVE));
+    end
+    wait_cycles(200);
+
+    // Disable, flush and enable
+    expect_flush(LONE_DRIVE);
+    apb_write(drive_reg(LONE_DRIVE, DRV_CTRL), ctrl_shadow[LONE_DRIVE]);
+    disable_cycle[LONE_DRIVE] = cycle;
+    wait_flushing_falls(LONE_DRIVE, FLUSH_LIMIT_CYCLES);
+    if (!by_tag.exists(waiting.tag))
+      fail($sformatf("tag %04h completed before its scatter entry was offered", waiting.tag));
+    enable_drive(LONE_DRIVE);
+    wait_cycles(100);
+
+    // Entry let go
+    sg_gap_percent = 0;
+    wait_completed(waiting.tag, FLUSH_LIMIT_CYCLES);
+    check_waiting_command(LONE_DRIVE, waiting, slot, slot_before, rings, 0, written);
+    wait_idle();
+    check_counters();
+  endtask
+
+  // HANDSHAKES AT THE FIRST EDGE OF A CORE RESET
+  // rst_n falls shortly after a clock edge while the bench offers a transfer
+  // on a port, and the bench keeps its side of the port up through the next
+  // edge, which must find the engine's side low. Bit i of a port vector is
+  // port i of handshake_names.
+  localparam real RESET_EDGE_DELAY_NS = 0.1;
+
+  string      handshake_names [10] = '{"rc_cmd_ready", "rc_sg_ready", "s_axi_awready", "s_axi_wready",
+                                        "s_axi_arready", "rc_cpl_valid", "s_axi_bvalid", "s_axi_rvalid",
+                                        "m_axi_awvalid", "m_axi_wvalid"};
+  bit         edge_watch = 0;
+  int         watched_low_edges = 0;
+  logic [9:0] outputs_before_reset = '0;
+  logic [9:0] offered_across_reset = '0;
+
+  function automatic logic [9:0] handshake_outputs();
+    return {m_axi_wvalid, m_axi_awvalid, s_axi_rvalid, s_axi_bvalid, rc_cpl_valid,
+            s_axi_arready, s_axi_wready, s_axi_awready, rc_sg_ready, rc_cmd_ready};
+  endfunction
+
+  function automatic logic [9:0] handshake_partners();
+    return {m_axi_wready, m_axi_awready, s_axi_rready, s_axi_bready, rc_cpl_ready,
+            s_axi_arvalid, s_axi_wvalid, s_axi_awvalid, rc_sg_valid, rc_cmd_valid};
+  endfunction
+
+  always @(posedge clk) begin : reset_edge_watch
+    logic [9:0] outputs;
+    outputs = handshake_outputs();
+    if (!edge_watch || rst_n) begin
+      watched_low_edges = 0;
+      outputs_before_reset = outputs;
+    end else begin
+      watched_low_edges++;
+      if (watched_low_edges == 1)
+        offered_across_reset |= outputs_before_reset & handshake_partners();
+      for (int i = 0; i < 10; i++)
+        if (outputs[i] !== 1'b0)
+          fail($sformatf("%s high at edge %0d of the core reset", handshake_names[i], watched_low_edges));
+    end
+  end
+
+  task automatic reset_after_edge(string what);
+    logic [9:0] offered;
+    $display("core reset %s at cycle %0d", what, cycle);
+    offered_across_reset = '0;
+    edge_watch = 1;
+    @(posedge clk);
+    #(RESET_EDGE_DELAY_NS);
+    rst_n = 1'b0;
+    @(posedge clk);
+    #(RESET_EDGE_DELAY_NS);
+    clear_bench_state();
+    offered = offered_across_reset;
+    for (int i = 0; i < 10; i++)
+      if (offered[i])
+        $display("  %s: transfer offered across the first edge", handshake_names[i]);
+    wait_cycles(20);
+    core_reset_release();
+    edge_watch = 0;
+    after_reset_setup(4);
+  endtask
+
+  task automatic run_reset_edge();
+    axi_write   w;
+    nie_command c;
+    logic [9:0] covered;
+    bring_up(4);
+
+    // Engine ready, every input offered at the edge
+    wait_idle();
+    @(negedge clk);
+    send_command(build_command(STREAM_MAIN, 0, 3, 2, 2'b10, 0));
+    probe_read(17'h00000, 1, 3'd5, 2'b01, 0);
+    w = new();
+    w.addr = 17'h03000;
+    w.strb[0] = '1;
+    queue_write(w);
+    reset_after_edge("with the inputs offered");
+    covered = offered_across_reset;
+
+    // Engine outputs held, and the bench's readies rise at the edge
+    cpl_stall_percent = 100;
+    rready_stall_percent = 100;
+    bready_stall_percent = 100;
+    db_awready_stall_percent = 100;
+    db_wready_stall_percent = 100;
+    c = build_command(STREAM_MAIN, 1, 1, 1, 2'b00, 0);
+    c.nsid = 32'hDEAD_0001;
+    send_command(c);
+    send_command(build_command(STREAM_MAIN, 2, 1, 1, 2'b00, 0));
+    probe_read(17'h00000, 1, 3'd5, 2'b01, 0);
+    w = new();
+    w.addr = 17'h03000;
+    w.strb[0] = '1;
+    queue_write(w);
+    wait_cycles(200);
+    @(negedge clk);
+    cpl_stall_percent = 0;
+    rready_stall_percent = 0;
+    bready_stall_percent = 0;
+    db_awready_stall_percent = 0;
+    db_wready_stall_percent = 0;
+    reset_after_edge("with the outputs held");
+    covered |= offered_across_reset;
+
+    // The engine waiting for a list entry and for write data, both offered at the edge
+    sg_gap_percent = 100;
+    send_command(build_command(STREAM_MAIN, 0, 3, 2, 2'b10, 0));
+    w = new();
+    w.addr = 17'h03000;
+    w.strb[0] = '1;
+    w.id = take_id(w.drive);
+    aw_queue.push_back(w);
+    pending_writes++;
+    wait_cycles(50);
+    @(negedge clk);
+    sg_gap_percent = 0;
+    w_queue.push_back(w);
+    reset_after_edge("with a list entry and write data offered");
+    covered |= offered_across_reset;
+
+    for (int i = 0; i < 10; i++)
+      if (!covered[i])
+        fail($sformatf("%s: no transfer offered across the first edge of a core reset", handshake_names[i]));
+    for (int i = 0; i < 100; i++)
+      send_command(random_command(STREAM_MAIN, i % 4, 6, 3));
+    wait_idle();
+    check_counters();
+  endtask
+
+  // APB ACCESSES AROUND A CORE RESET
+  // A write to WINDOW_HI meets a core reset of 2 to 20 cycles that falls 2 to
+  // 30 cycles after the write's PSEL is first seen high, and in a second
+  // sweep writes start at each pclk edge of a 200-cycle reset. A probe write
+  // starts at a chosen pclk edge after the reset's end to find how long
+  // accesses are still refused, and the first edge past RESET_REFUSAL_PCLK
+  // must be served. The core serves a write no earlier than 15 cycles after
+  // its PSEL is seen (a pclk cycle to the access phase, the request
+  // synchronizer and the decode), so a reset that falls within
+  // APB_WRITE_SERVED_CLK cycles always meets the write unserved.
+  localparam int APB_RESET_OFFSET_FIRST = 2;
+  localparam int APB_RESET_OFFSET_LAST = 30;
+  localparam int APB_RESET_LENGTH_FIRST = 2;
+  localparam int APB_RESET_LENGTH_LAST = 20;
+  localparam int APB_WRITE_SERVED_CLK = 14;
+  localparam int APB_RESET_LONG = 200;
+  localparam int APB_RESET_LONG_OFFSET = 25;
+  localparam int APB_RESET_LONG_EARLIEST = -20;
+
+  int    refused_latest = 0;
+  string refused_latest_case = "";
+  int    refused_by_length [int];
+  int    case_length = 0;
+  bit    case_edge_seen = 0;
+  bit    case_write_done = 0;
+  bit    strict_response = 0;
+
+  task automatic wait_setup_phase();
+    do
+      @(posedge pclk);
+    while (!(apb_psel && !apb_penable));
+  endtask
+
+  function automatic void note_refusal(string what);
+    int start;
+    start = access_start_edge();
+    if (start > refused_latest) begin
+      refused_latest = start;
+      refused_latest_case = what;
+    end
+    if (!refused_by_length.exists(case_length) || start > refused_by_length[case_length])
+      refused_by_length[case_length] = start;
+    check_refusal(what);
+  endfunction
+
+  // Reads WINDOW_HI until the read is served.
+  task automatic read_window_hi(string what, output logic [31:0] data);
+    bit error;
+    bit aborted;
+    int polls;
+    polls = 0;
+    do begin
+      apb_access(0, REG_WINDOW_HI, '0, data, error, aborted);
+      if (error)
+        note_refusal({"read of WINDOW_HI after ", what});
+      polls++;
+      if (polls > 20)
+        abort_run($sformatf("WINDOW_HI still refused after %s", what));
+    end while (error);
+  endtask
+
+  // One core reset of length cycles that falls offset cycles after the pclk
+  // edge at which a write to WINDOW_HI has PSEL first seen high, or after a
+  // pclk edge when there is no such write. The probe write starts at pclk
+  // edge probe of the reset's end if the first write has ended by then.
+  task automatic window_reset_case(int offset, int length, bit with_write, bit with_probe, int probe,
+                                   output bit probed, output bit probe_error, output int write_end);
+    logic [31:0] value;
+    logic [31:0] probe_value;
+    logic [31:0] rdata;
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit          error;
+    bit          aborted;
+    realtime     opened;
+    realtime     fall;
+    realtime     first_after;
+    realtime     start_call;
+    realtime     write_end_time;
+    string       what;
+
+    what = $sformatf("a core reset of %0d cycles %0d cycles after %s", length, offset,
+                     with_write ? "the write's PSEL" : "a pclk edge");
+    value = 32'hC0DE_0000 | (32'(offset) << 8) | 32'(length);
+    probe_value = 32'hBEEF_0000 | 32'(probe + 100);
+    case_length = length;
+    apb_write(REG_WINDOW_HI, 32'h5A5A_0000 | 32'(offset * 32 + length));
+    probed = 0;
+    probe_error = 0;
+    error = 0;
+    case_edge_seen = 0;
+    case_write_done = !with_write;
+    write_end_time = $realtime;
+    fork
+      if (with_write) begin
+        apb_access(1, REG_WINDOW_HI, value, rdata, error, aborted);
+        write_end_time = $realtime;
+        case_write_done = 1;
+      end
+      begin
+        if (with_write)
+          wait_setup_phase();
+        else
+          @(posedge pclk);
+        opened = $realtime;
+        case_edge_seen = 1;
+        repeat (offset - 1)
+          @(negedge clk);
+        core_reset_assert();
+        repeat (length - 1)
+          @(negedge clk);
+        core_reset_release();
+      end
+      if (with_probe) begin
+        wait (case_edge_seen);
+        fall = ($floor(opened / period_ns) + offset) * period_ns;
+        first_after = opened + $ceil((fall + length * period_ns - opened) / PCLK_NS) * PCLK_NS;
+        start_call = first_after + (probe - 1) * PCLK_NS - 1.5 * PCLK_NS;
+        if ($realtime <= start_call) begin
+          #(start_call - $realtime);
+          if (case_write_done) begin
+            probed = 1;
+            apb_access(1, REG_WINDOW_HI, probe_value, rdata, probe_error, aborted);
+          end
+        end
+      end
+    join
+    write_end = pclk_edge_index(write_end_time, release_time);
+
+    if (with_write && !error && (strict_response || offset <= APB_WRITE_SERVED_CLK))
+      fail($sformatf("write of %h to WINDOW_HI ended OKAY across %s, expected PSLVERR", value, what));
+    if (probed) begin
+      if (access_start_edge() != probe)
+        fail($sformatf("probe write started at pclk edge %0d of the reset's end, planned at %0d",
+                       access_start_edge(), probe));
+      if (probe_error && probe >= 1)
+        note_refusal($sformatf("write at pclk edge %0d after %s", probe, what));
+      if (!probe_error && probe <= 0)
+        fail($sformatf("write of %h starting at pclk edge %0d of the reset's end ended OKAY across %s, expected PSLVERR",
+                       probe_value, probe, what));
+    end
+
+    read_window_hi(what, data);
+    expected = (probed && !probe_error) ? probe_value : 32'h0;
+    if (with_write && data == value)
+      fail($sformatf("write of %h to WINDOW_HI ended %s across %s, and WINDOW_HI reads it after the reset",
+                     value, error ? "with PSLVERR" : "OKAY", what));
+    else if (probed && probe_error && data == probe_value)
+      fail($sformatf("write of %h starting at pclk edge %0d ended with PSLVERR across %s, and WINDOW_HI reads it",
+                     probe_value, probe, what));
+    else if (data != expected)
+      fail($sformatf("WINDOW_HI reads %h after %s, expected %h", data, what, expected));
+  endtask
+
+  task automatic report_window();
+    foreach (refused_by_length[length])
+      $display("reset of %0d cycles: latest refused start at pclk edge %0d after rst_n rose", length,
+               refused_by_length[length]);
+    $display("reset window: latest refused start at pclk edge %0d after rst_n rose (%s), bound %0d",
+             refused_latest, (refused_latest_case == "") ? "no refusal after the release" : refused_latest_case,
+             RESET_REFUSAL_PCLK);
+  endtask
+
+  // Probes every pclk edge from first to one past the window.
+  task automatic probe_after_reset(int offset, int length, bit with_write, int first);
+    bit probed;
+    bit probe_error;
+    int write_end;
+    for (int probe = first; probe <= RESET_REFUSAL_PCLK + 1; probe++) begin
+      window_reset_case(offset, length, with_write, 1, probe, probed, probe_error, write_end);
+      if (probe > RESET_REFUSAL_PCLK) begin
+        if (!probed)
+          fail($sformatf("no probe write at pclk edge %0d after a %0d-cycle core reset", probe, length));
+        else if (probe_error)
+          fail($sformatf("write at pclk edge %0d after a core reset of %0d cycles %0d cycles after %s: PSLVERR, expected OKAY",
+                         probe, length, offset, with_write ? "a write's PSEL" : "a pclk edge"));
+      end
+    end
+  endtask
+
+  task automatic run_apb_reset_short();
+    bit probed;
+    bit probe_error;
+    int write_end;
+    run_limit_cycles = 20000000;
+    for (int offset = APB_RESET_OFFSET_FIRST; offset <= APB_RESET_OFFSET_LAST; offset++)
+      for (int length = APB_RESET_LENGTH_FIRST; length <= APB_RESET_LENGTH_LAST; length++) begin
+        window_reset_case(offset, length, 1, 0, 0, probed, probe_error, write_end);
+        if (strict_response)
+          continue;
+        probe_after_reset(offset, length, 1, (write_end < 0) ? 1 : write_end + 2);
+        probe_after_reset(offset, length, 0, 1);
+      end
+    report_window();
+  endtask
+
+  // Every write that waits across the reset, served or not, must end with PSLVERR.
+  task automatic run_apb_reset_response();
+    strict_response = 1;
+    run_apb_reset_short();
+  endtask
+
+  task automatic run_apb_reset_long();
+    bit probed;
+    bit probe_error;
+    int write_end;
+    for (int probe = APB_RESET_LONG_EARLIEST; probe <= RESET_REFUSAL_PCLK + 1; probe++) begin
+      window_reset_case(APB_RESET_LONG_OFFSET, APB_RESET_LONG, 0, 1, probe, probed, probe_error, write_end);
+      if (!probed)
+        fail($sformatf("no write at pclk edge %0d of the end of a %0d-cycle core reset", probe, APB_RESET_LONG));
+      else if (probe > RESET_REFUSAL_PCLK && probe_error)
+        fail($sformatf("write at pclk edge %0d after a %0d-cycle core reset: PSLVERR, expected OKAY", probe,
+                       APB_RESET_LONG));
+    end
+    report_window();
+  endtask
+
+  // TWO CORE RESETS IN QUICK SUCCESSION
+  // Two core resets of 2 to 5 cycles, the second falling 1 to 80 cycles after
+  // the first has ended, so that part of the sweep meets the register block
+  // while the first reset's state is still being withdrawn. A write of a
+  // fresh value to WINDOW_HI has its PSEL first seen before the first reset,
+  // during either reset, or between them: just after the first, 15 to 30
+  // cycles before the second (at most the gap), so that the core can serve it
+  // once it is open again, or just before the second. A probe write starts at
+  // a chosen pclk edge after the second reset's end.
+  // A second reset that meets the withdrawal waits for the first reset's
+  // acknowledge to fall before it shows the reset state and waits for a fresh
+  // one, so accesses after it are refused for longer than after a single
+  // reset. That window, counted from the second release, has its own bound,
+  // the latest refused start that this sweep finds on ECO 3's RTL.
+  localparam int TWICE_GAP_FIRST = 1;
+  localparam int TWICE_GAP_LAST = 80;
+  localparam int TWICE_LENGTH_FIRST = 2;
+  localparam int TWICE_LENGTH_LAST = 5;
+  localparam int TWICE_REFUSAL_PCLK = 7;
+
+  localparam int WRITE_NONE = 0;
+  localparam int WRITE_BEFORE_FIRST = 1;
+  localparam int WRITE_DURING_FIRST = 2;
+  localparam int WRITE_AFTER_FIRST = 3;
+  localparam int WRITE_AMID_GAP = 4;
+  localparam int WRITE_BEFORE_SECOND = 5;
+  localparam int WRITE_DURING_SECOND = 6;
+  localparam int WRITE_PLACES = 7;
+
+  string write_place_names [WRITE_PLACES] = '{"no write", "a write started before the first reset",
+                                              "a write started during the first reset",
+                                              "a write started just after the first reset",
+                                              "a write started up to 30 cycles before the second reset",
+                                              "a write started just before the second reset",
+                                              "a write started during the second reset"};
+
+  typedef struct {
+    int      gap;
+    int      place;
+    int      first_length;
+    int      second_length;
+    int      lead;
+    realtime write_edge;
+    realtime first_fall;
+    realtime first_rise;
+    realtime second_fall;
+    realtime second_rise;
+  } twice_plan_t;
+
+  int twice_cases = 0;
+  int twice_okay_before_second = 0;
+  int twice_okay_across_second = 0;
+  int twice_refused_writes = 0;
+  int twice_latest_write_end = -1000;
+
+  // The write's PSEL is first seen at pclk edge write_edge, and the resets are
+  // placed around it on falling edges of clk. Lengths and depths into a reset
+  // follow the gap, so that the sweep meets every pair of lengths.
+  function automatic twice_plan_t plan_twice(int gap, int place, realtime write_edge);
+    twice_plan_t plan;
+    int          span;
+    int          depth;
+    realtime     edge_cycle;
+
+    span = TWICE_LENGTH_LAST - TWICE_LENGTH_FIRST + 1;
+    plan.gap = gap;
+    plan.place = place;
+    plan.first_length = TWICE_LENGTH_FIRST + gap % span;
+    plan.second_length = TWICE_LENGTH_FIRST + (gap / span) % span;
+    plan.write_edge = write_edge;
+    depth = gap / (span * span);
+    plan.lead = 1;
+    edge_cycle = $floor(write_edge / period_ns) * period_ns;
+
+    case (place)
+      WRITE_DURING_FIRST:
+        plan.first_fall = edge_cycle - (depth % plan.first_length) * period_ns;
+      WRITE_AFTER_FIRST:
+        plan.first_fall = edge_cycle - plan.first_length * period_ns;
+      WRITE_AMID_GAP: begin
+        plan.lead = APB_WRITE_SERVED_CLK + 1 + gap % 16;
+        if (plan.lead > gap)
+          plan.lead = gap;
+        plan.first_fall = edge_cycle - (gap + plan.first_length - plan.lead) * period_ns;
+      end
+      WRITE_BEFORE_SECOND:
+        plan.first_fall = edge_cycle - (gap + plan.first_length - 1) * period_ns;
+      WRITE_DURING_SECOND:
+        plan.first_fall = edge_cycle - (depth % plan.second_length + gap + plan.first_length) * period_ns;
+      default:
+        plan.first_fall = edge_cycle + (APB_RESET_OFFSET_FIRST
+                                        + (gap * 7) % (APB_RESET_OFFSET_LAST - APB_RESET_OFFSET_FIRST + 1)) * period_ns;
+    endcase
+
+    plan.first_rise = plan.first_fall + plan.first_length * period_ns;
+    plan.second_fall = plan.first_rise + gap * period_ns;
+    plan.second_rise = plan.second_fall + plan.second_length * period_ns;
+    return plan;
+  endfunction
+
+  function automatic bit in_span(realtime when, realtime low, realtime high);
+    return (when >= low) && (when < high);
+  endfunction
+
+  function automatic bit same_time(realtime a, realtime b);
+    return (a - b < 0.01) && (b - a < 0.01);
+  endfunction
+
+  function automatic bit placed_as_planned(twice_plan_t plan, realtime write_start);
+    case (plan.place)
+      WRITE_BEFORE_FIRST:  return write_start < plan.first_fall;
+      WRITE_DURING_FIRST:  return in_span(write_start, plan.first_fall, plan.first_rise);
+      WRITE_AFTER_FIRST:   return in_span(write_start, plan.first_rise, plan.first_rise + period_ns);
+      WRITE_AMID_GAP:      return in_span(write_start, plan.second_fall - plan.lead * period_ns,
+                                          plan.second_fall - (plan.lead - 1) * period_ns);
+      WRITE_BEFORE_SECOND: return in_span(write_start, plan.second_fall - period_ns, plan.second_fall);
+      WRITE_DURING_SECOND: return in_span(write_start, plan.second_fall, plan.second_rise);
+      default:             return 1;
+    endcase
+  endfunction
+
+  task automatic wait_until(realtime when, string what);
+    if (when < $realtime)
+      abort_run($sformatf("%s planned at %0t, which has passed", what, when));
+    #(when - $realtime);
+  endtask
+
+  // One pair of core resets with a gap of gap cycles and a write placed by
+  // place. The probe write starts at pclk edge probe of the second reset's
+  // end if the first write has ended by then.
+  task automatic twice_reset_case(int gap, int place, bit with_probe, int probe,
+                                  output bit probed, output bit probe_error, output int write_end);
+    twice_plan_t plan;
+    logic [31:0] value;
+    logic [31:0] probe_value;
+    logic [31:0] rdata;
+    logic [31:0] data;
+    logic [31:0] expected;
+    bit          error;
+    bit          aborted;
+    bit          started_in_reset;
+    realtime     first_fall;
+    realtime     first_rise;
+    realtime     second_fall;
+    realtime     second_rise;
+    realtime     write_start;
+    realtime     write_end_time;
+    realtime     first_after;
+    realtime     probe_call;
+    int          first_edge;
+    string       what;
+
+    value = 32'hD000_0000 | (32'(place) << 20) | (32'(gap) << 8) | 32'(probe & 8'hFF);
+    probe_value = 32'hBEEF_0000 | 32'(probe + 100);
+    case_length = gap;
+    apb_write(REG_WINDOW_HI, 32'h5A5A_0000 | 32'(gap * 8 + place));
+
+    // Resets around the write
+    plan = plan_twice(gap, place, pclk_edge_time + 3 * PCLK_NS);
+    while (plan.first_fall < $realtime + 2 * period_ns)
+      plan = plan_twice(gap, place, plan.write_edge + PCLK_NS);
+    what = $sformatf("core resets of %0d and %0d cycles %0d cycles apart with %s", plan.first_length,
+                     plan.second_length, gap, write_place_names[place]);
+    first_after = plan.write_edge + $ceil((plan.second_rise - plan.write_edge) / PCLK_NS) * PCLK_NS;
+    probe_call = first_after + (probe - 1) * PCLK_NS - 1.5 * PCLK_NS;
+    twice_cases++;
+
+    probed = 0;
+    probe_error = 0;
+    error = 0;
+    case_write_done = (place == WRITE_NONE);
+    write_start = 0;
+    write_end_time = $realtime;
+    fork
+      if (place != WRITE_NONE) begin
+        wait_until(plan.write_edge - 1.5 * PCLK_NS, "write");
+        apb_access(1, REG_WINDOW_HI, value, rdata, error, aborted);
+        write_start = apb_start_time;
+        write_end_time = $realtime;
+        case_write_done = 1;
+      end
+      begin
+        wait_until(plan.first_fall - period_ns / 2.0, "first reset");
+        core_reset_assert();
+        first_fall = $realtime;
+        repeat (plan.first_length - 1)
+          @(negedge clk);
+        core_reset_release();
+        first_rise = $realtime;
+        repeat (gap - 1)
+          @(negedge clk);
+        core_reset_assert();
+        second_fall = $realtime;
+        repeat (plan.second_length - 1)
+          @(negedge clk);
+        core_reset_release();
+        second_rise = $realtime;
+      end
+      if (with_probe) begin
+        wait_until(probe_call, "probe write");
+        if (case_write_done) begin
+          probed = 1;
+          apb_access(1, REG_WINDOW_HI, probe_value, rdata, probe_error, aborted);
+        end
+      end
+    join
+    write_end = pclk_edge_index(write_end_time, second_rise);
+
+    // Schedule as planned
+    if (!same_time(first_fall, plan.first_fall) || !same_time(second_rise, plan.second_rise))
+      fail($sformatf("resets fell at %0t and ended at %0t, planned at %0t and %0t", first_fall, second_rise,
+                     plan.first_fall, plan.second_rise));
+    if (!placed_as_planned(plan, write_start))
+      fail($sformatf("write started at %0t, not as planned for %s (resets %0t to %0t and %0t to %0t)", write_start,
+                     what, first_fall, first_rise, second_fall, second_rise));
+
+    // Write response
+    started_in_reset = in_span(write_start, first_fall, first_rise) || in_span(write_start, second_fall, second_rise);
+    if (place != WRITE_NONE) begin
+      if (write_end > twice_latest_write_end)
+        twice_latest_write_end = write_end;
+      if (error)
+        twice_refused_writes++;
+      else if (write_end_time < second_fall)
+        twice_okay_before_second++;
+      else
+        twice_okay_across_second++;
+    end
+    if (place != WRITE_NONE && started_in_reset && !error)
+      fail($sformatf("write of %h to WINDOW_HI started while rst_n was low and ended OKAY, %s", value, what));
+    first_edge = pclk_edge_index(write_start, first_rise);
+    if (place != WRITE_NONE && error && write_start >= first_rise && write_end_time < second_fall
+        && first_edge > RESET_REFUSAL_PCLK)
+      fail($sformatf("write of %h refused before the second reset, although it started %0d pclk edges after the first ended, past the %0d of the reset window, %s",
+                     value, first_edge, RESET_REFUSAL_PCLK, what));
+
+    // Probe write
+    if (probed) begin
+      if (access_start_edge() != probe)
+        fail($sformatf("probe write started at pclk edge %0d of the second reset's end, planned at %0d",
+                       access_start_edge(), probe));
+      if (probe_error)
+        note_refusal($sformatf("write at pclk edge %0d after %s", probe, what));
+    end
+
+    // WINDOW_HI after the second reset
+    read_window_hi(what, data);
+    expected = (probed && !probe_error) ? probe_value : 32'h0;
+    if (place != WRITE_NONE && data == value)
+      fail($sformatf("write of %h to WINDOW_HI ended %s across %s, and WINDOW_HI reads it after the second reset",
+                     value, error ? "with PSLVERR" : "OKAY", what));
+    else if (probed && probe_error && data == probe_value)
+      fail($sformatf("write of %h starting at pclk edge %0d ended with PSLVERR after %s, and WINDOW_HI reads it",
+                     probe_value, probe, what));
+    else if (data != expected)
+      fail($sformatf("WINDOW_HI reads %h after %s, expected %h", data, what, expected));
+  endtask
+
+  task automatic run_apb_reset_twice();
+    bit probed;
+    bit probe_error;
+    int write_end;
+
+    run_limit_cycles = 20000000;
+    refusal_window = TWICE_REFUSAL_PCLK;
+    for (int gap = TWICE_GAP_FIRST; gap <= TWICE_GAP_LAST; gap++)
+      for (int place = WRITE_NONE; place < WRITE_PLACES; place++) begin
+        twice_reset_case(gap, place, 0, 0, probed, probe_error, write_end);
+        for (int probe = (write_end < 0) ? 1 : write_end + 2; probe <= TWICE_REFUSAL_PCLK + 1; probe++) begin
+          twice_reset_case(gap, place, 1, probe, probed, probe_error, write_end);
+          if (probe <= TWICE_REFUSAL_PCLK)
+            continue;
+          if (!probed)
+            fail($sformatf("no probe write at pclk edge %0d after core resets %0d cycles apart with %s", probe, gap,
+                           write_place_names[place]));
+          else if (probe_error)
+            fail($sformatf("write at pclk edge %0d after core resets %0d cycles apart with %s: PSLVERR, expected OKAY",
+                           probe, gap, write_place_names[place]));
+        end
+      end
+
+    // Report
+    foreach (refused_by_length[gap])
+      $display("gap of %0d cycles: latest refused start at pclk edge %0d after the second release", gap,
+               refused_by_length[gap]);
+    $display("double reset: %0d cases, writes ended OKAY before the second reset %0d, OKAY across it %0d, with PSLVERR %0d",
+             twice_cases, twice_okay_before_second, twice_okay_across_second, twice_refused_writes);
+    $display("double reset: latest write end at pclk edge %0d after the second release", twice_latest_write_end);
+    $display("double reset window: latest refused start at pclk edge %0d after the second release (%s), bound %0d",
+             refused_latest, (refused_latest_case == "") ? "no refusal after the release" : refused_latest_case,
+             TWICE_REFUSAL_PCLK);
+  endtask
+
   // WATCHDOG
   initial begin
     wait (cycle > 0);
@@ -3569,6 +4541,9 @@
 
     // The write cases leave the ID to block_id, so that each can also run on
     // the RTL of a release that reads an earlier ID.
+    // The sign-off takes at most twelve runs, so ECO 3's cases run again
+    // inside core_reset, apb_reset and give_up, each after a new reset. Each
+    // can still be started alone by its name.
     start_run(!(test_name inside {"refused_writes", "ignored_writes", "accepted_writes"}));
     case (test_name)
       "workload":     run_workload();
@@ -3576,8 +4551,20 @@
       "errors":       run_errors();
       "wrap":         run_wrap();
       "backpressure": run_backpressure();
-      "core_reset":   run_core_reset();
-      "apb_reset":    run_apb_reset();
+      "core_reset": begin
+        run_core_reset();
+        start_run();
+        run_reset_edge();
+      end
+      "apb_reset": begin
+        run_apb_reset();
+        start_run();
+        run_apb_reset_short();
+        start_run();
+        run_apb_reset_long();
+        start_run();
+        run_apb_reset_twice();
+      end
       "review":       run_review();
       "prp_vectors":  run_prp_vectors();
       "counters":     run_counters();
@@ -3585,11 +4572,30 @@
       "cid_flush":    run_cid_flush();
       "room_edge":    run_room_edge();
       "cid_edge":     run_cid_edge();
-      "give_up":      run_give_up();
+      "give_up": begin
+        run_give_up();
+        start_run();
+        run_flush_two_drives();
+        start_run();
+        run_flush_one_drive();
+        start_run();
+        run_flush_held_drive();
+        start_run();
+        run_lone_give_up();
+      end
       "refused_writes":  run_refused_writes();
       "ignored_writes":  run_ignored_writes();
       "accepted_writes": run_accepted_writes();
       "block_id":        run_block_id();
+      "flush_two_drives": run_flush_two_drives();
+      "flush_one_drive":  run_flush_one_drive();
+      "flush_held_drive": run_flush_held_drive();
+      "lone_give_up":     run_lone_give_up();
+      "reset_edge":       run_reset_edge();
+      "apb_reset_short":  run_apb_reset_short();
+      "apb_reset_long":   run_apb_reset_long();
+      "apb_reset_response": run_apb_reset_response();
+      "apb_reset_twice":  run_apb_reset_twice();
       default:        abort_run($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);

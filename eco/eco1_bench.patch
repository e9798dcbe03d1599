--- a/tb/flexen_nie_tb.sv
+++ b/tb/flexen_nie_tb.sv
@@ -296,6 +296,7 @@
   bit fetch_enabled = 1;
   int db_error_budget = 0;
   logic [1:0] db_error_resp = RESP_SLVERR;
+  int outstanding_limit = MAX_OUTSTANDING;
 
   // REGISTER SHADOW
   drive_config_t drive_config [DRIVES];
@@ -402,7 +403,7 @@
       if (rc_cmd_valid && rc_cmd_ready)
         command_transferred(cmd_queue.pop_front());
       if (!holding) begin
-        if (cmd_queue.size() > 0 && outstanding[cmd_queue[0].drive] < MAX_OUTSTANDING
+        if (cmd_queue.size() > 0 && outstanding[cmd_queue[0].drive] < outstanding_limit
             && !chance(STREAM_CMD, cmd_gap_percent)) begin
           rc_cmd_valid <= 1'b1;
           rc_cmd_data <= cmd_queue[0].cmd_word();
@@ -456,6 +457,7 @@
 
   // COMPLETION CHECKS
   int drive_flush_pending [DRIVES];
+  int flush_tags [DRIVES][$];
 
   function automatic void completion_seen(logic [63:0] word);
     int          tag;
@@ -499,6 +501,7 @@
         flush_last_slot[d] = c.slot;
       end
       drive_flush_pending[d]--;
+      flush_tags[d].push_back(tag);
     end else if (c.status != ST_SUCCESS) begin
       if (!engine || status != c.status || dw0 != 0)
         fail($sformatf("tag %04h drive %0d: got %s status %04h dw0 %h, expected engine status %04h",
@@ -1186,6 +1189,7 @@
   int       db_outstanding_max = 0;
   logic     m_awvalid_prev = 0;
   logic     m_wvalid_prev = 0;
+  int       tail_rings [DRIVES];
 
   function automatic void doorbell_seen(db_addr_t aw, db_data_t wd);
     int          d;
@@ -1211,6 +1215,8 @@
       fail($sformatf("doorbell at %h matches no drive", aw.addr));
       return;
     end
+    if (!head)
+      tail_rings[d]++;
     if (wd.strb != (aw.addr[2] ? 8'hF0 : 8'h0F))
       fail($sformatf("doorbell at %h: strobes %h", aw.addr, wd.strb));
     value = aw.addr[2] ? wd.data[63:32] : wd.data[31:0];
@@ -3143,6 +3149,317 @@
     check_counters();
   endtask
 
+  // WAITS GIVEN UP AT A DISABLE
+  // Offsets of the release of rc_cpl, in cycles from the pclk edge before the
+  // write that disables the drive. Each sweep straddles the cycle of the
+  // disable, and room_edge also the last offset at which the command is written.
+  localparam int ROOM_EDGE_FIRST = 16;
+  localparam int ROOM_EDGE_LAST = 32;
+  localparam int CID_EDGE_FIRST = 0;
+  localparam int CID_EDGE_LAST = 12;
+
+  // Stops a drive with count commands without data fetched and no CQE posted.
+  task automatic stop_with_commands(int d, int count);
+    dm_post_budget[d] = 0;
+    for (int i = 0; i < count; i++)
+      send_command(build_command(STREAM_MAIN, d, 1, 1, 2'b00, 0));
+    wait_fetched(d, count);
+  endtask
+
+  task automatic post_and_wait(int d, int count);
+    int waited;
+    dm_post_budget[d] = count;
+    waited = 0;
+    while (dm_post_budget[d] != 0 || pending_writes != 0) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000)
+        abort_run($sformatf("drive %0d never posted its %0d CQEs", d, count));
+    end
+  endtask
+
+  task automatic check_sq_state(int d, int tail, int head, string when);
+    logic [31:0] data;
+    apb_read(drive_reg(d, DRV_STATE), data);
+    if (data[12:8] != 5'(tail) || data[20:16] != 5'(head))
+      fail($sformatf("drive %0d STATE %h %s, expected tail %0d and head %0d", d, data, when, tail, head));
+  endtask
+
+  task automatic read_sq_slot(int d, int slot, output logic [511:0] sqe);
+    axi_read r;
+    r = new();
+    r.addr = 17'(32'h2000 * d + 32'h40 * slot);
+    r.len = 8'd1;
+    queue_read(r);
+    wait_read(r);
+    sqe = {r.data[1], r.data[0]};
+  endtask
+
+  // Re-enables the drive after its flush and tells from the SQ slot at the old
+  // tail and from the generation of the drive's next command whether the command
+  // that waited had its SQE written. Only a command that found room before the
+  // disable may have.
+  task automatic check_waiting_command(int d, nie_command waiting, int slot, logic [511:0] slot_before,
+                                       int rings_before, bit may_write, output bit written);
+    logic [511:0] slot_after;
+    logic [15:0]  cid;
+    nie_command   next;
+    int           rings;
+    int           generation;
+    int           expected;
+
+    expected = (waiting.gen_accepted - gen_skipped[d]) % 256;
+    if (by_tag.exists(waiting.tag))
+      fail($sformatf("drive %0d: tag %04h waiting in the intake outlived the flush", d, waiting.tag));
+    rings = tail_rings[d] - rings_before;
+
+    enable_drive(d);
+    read_sq_slot(d, slot, slot_after);
+    next = build_command(STREAM_MAIN, d, 1, 1, 2'b00, 0);
+    send_command(next);
+    while (cmd_queue.size() > 0)
+      @(negedge clk);
+    wait_completed(next.tag);
+    generation = (next.cid >> 5) % 256;
+    written = generation == (expected + 1) % 256;
+
+    if (!written) begin
+      if (generation != expected)
+        fail($sformatf("drive %0d: generation %0d after the flush, expected %0d", d, generation, expected));
+      if (slot_after !== slot_before)
+        fail($sformatf("drive %0d: SQ slot %0d was written, although tag %04h took no command ID",
+                       d, slot, waiting.tag));
+      if (rings != 0)
+        fail($sformatf("drive %0d: %0d tail doorbells after tag %04h began to wait", d, rings, waiting.tag));
+      if (flush_tags[d].size() == 0 || flush_tags[d][0] != waiting.tag)
+        fail($sformatf("drive %0d: tag %04h gave up its wait, but a completion of the flush came ahead of it",
+                       d, waiting.tag));
+    end else if (!may_write) begin
+      fail($sformatf("drive %0d: tag %04h took a command ID, although it could go on only after the disable",
+                     d, waiting.tag));
+    end else begin
+      cid = slot_after[31:16];
+      if (cid[15:13] != 3'b000 || cid[12:5] != 8'(expected)
+          || slot_after !== waiting.expected_sqe(cid, 64'h0))
+        fail($sformatf("drive %0d SQ slot %0d holds %h, expected the SQE of tag %04h", d, slot, slot_after,
+                       waiting.tag));
+      if (rings > 1)
+        fail($sformatf("drive %0d: %0d tail doorbells for the one SQE of tag %04h", d, rings, waiting.tag));
+    end
+  endtask
+
+  // A command that gives up takes no list, so the list behind it is on the other
+  // pair from the last list taken before it.
+  function automatic void check_list_pair(nie_command earlier, nie_command behind);
+    $display("lists around the given-up command: %0d before, %0d behind", earlier.list_index,
+             behind.list_index);
+    if (earlier.list_index < 0 || behind.list_index < 0)
+      fail($sformatf("tag %04h or tag %04h was served without a list", earlier.tag, behind.tag));
+    else if (earlier.list_index / 16 == behind.list_index / 16)
+      fail($sformatf("tag %04h took list %0d, on the same PRP pair as list %0d of tag %04h, so the given-up command took a list",
+                     behind.tag, behind.list_index, earlier.list_index, earlier.tag));
+  endfunction
+
+  // Drive 1 is disabled while its three-page command waits in the intake, with a
+  // three-page command of drive 2 behind it.
+  task automatic give_up_at_disable(nie_command listed, int tail, int head);
+    nie_command   waiting;
+    nie_command   behind;
+    logic [511:0] slot_before;
+    int           rings;
+    bit           written;
+
+    waiting = build_command(STREAM_MAIN, 1, 3, 1, 2'b10, 0);
+    send_command(waiting);
+    behind = build_command(STREAM_MAIN, 2, 3, 1, 2'b01, 0);
+    send_command(behind);
+    wait_cycles(2000);
+    if (behind.fetched)
+      fail($sformatf("tag %04h of drive 2 went ahead of a command waiting in the intake", behind.tag));
+    check_sq_state(1, tail, head, "while its command waits");
+    read_sq_slot(1, tail, slot_before);
+    rings = tail_rings[1];
+    flush_tags[1].delete();
+
+    disable_drive(1);
+    outstanding_limit = MAX_OUTSTANDING;
+    wait_completed(behind.tag);
+    check_waiting_command(1, waiting, tail, slot_before, rings, 0, written);
+    check_list_pair(listed, behind);
+    wait_idle();
+    check_counters();
+  endtask
+
+  // 31 commands outstanding to a stopped drive and a 32nd waiting for SQ room
+  task automatic run_room_flush();
+    nie_command listed;
+    bring_up(4);
+    listed = build_command(STREAM_MAIN, 0, 3, 1, 2'b10, 0);
+    send_command(listed);
+    wait_idle();
+
+    outstanding_limit = MAX_OUTSTANDING + 1;
+    stop_with_commands(1, 31);
+    give_up_at_disable(listed, 31, 0);
+  endtask
+
+  // 31 commands outstanding, then a CQE that reports all 31 fetched and frees
+  // one ID. Two more commands hold all 32 IDs with two SQ entries used, and a
+  // 33rd waits for a command ID only.
+  task automatic run_cid_flush();
+    nie_command listed;
+    int         waited;
+    bring_up(4);
+    listed = build_command(STREAM_MAIN, 0, 3, 1, 2'b10, 0);
+    send_command(listed);
+    wait_idle();
+
+    outstanding_limit = MAX_OUTSTANDING + 2;
+    stop_with_commands(1, 31);
+    post_and_wait(1, 1);
+    waited = 0;
+    while (outstanding[1] > 30) begin
+      @(negedge clk);
+      waited++;
+      if (waited > 20000)
+        abort_run("drive 1: the completion of its one CQE never came");
+    end
+    check_sq_state(1, 31, 31, "after a CQE that reports every entry fetched");
+    for (int i = 0; i < 2; i++)
+      send_command(build_command(STREAM_MAIN, 1, 1, 1, 2'b00, 0));
+    wait_fetched(1, 32);
+    give_up_at_disable(listed, 1, 31);
+  endtask
+
+  // Drive 1's last CQE is held in the scanner behind six CQEs of drive 0, whose
+  // completions wait behind two rejections held at rc_cpl. rc_cpl is let go
+  // offset cycles into the write that disables drive 1, so that the CQE frees
+  // room or an ID near the cycle of the disable. With id_wait the command waits
+  // for an ID and for room, and the CQE frees an ID with a stale head.
+  task automatic disable_meets_free(int offset, bit id_wait, output bit written);
+    nie_command   waiting;
+    nie_command   behind;
+    nie_command   c;
+    logic [511:0] slot_before;
+    logic [31:0]  data;
+    int           tail;
+    int           head;
+    int           rings;
+
+    dm_post_budget[0] = 0;
+    for (int i = 0; i < 6; i++)
+      send_command(build_command(STREAM_MAIN, 0, 1, 1, 2'b00, 0));
+    wait_fetched(0, 6);
+
+    // SQ full
+    apb_read(drive_reg(1, DRV_STATE), data);
+    head = int'(data[20:16]);
+    tail = (head + 31) % 32;
+    outstanding_limit = MAX_OUTSTANDING + (id_wait ? 2 : 1);
+    dm_freeze_head[1] = id_wait;
+    stop_with_commands(1, 31);
+
+    // An unexpected CQE moves the head on by one and frees no ID
+    if (id_wait) begin
+      dm_head_report[1] = (head + 1) % 32;
+      dm_head_report_abs[1]++;
+      dm_unexpected_pending[1] = 1;
+      post_and_wait(1, 1);
+      wait_cycles(100);
+      send_command(build_command(STREAM_MAIN, 1, 1, 1, 2'b00, 0));
+      wait_fetched(1, 32);
+      head = (head + 1) % 32;
+      tail = (tail + 1) % 32;
+    end
+    check_sq_state(1, tail, head, "with its SQ full");
+
+    // Completions held
+    cpl_stall_percent = 100;
+    wait_cycles(10);
+    for (int i = 0; i < 2; i++) begin
+      c = build_command(STREAM_MAIN, 3, 1, 1, 2'b00, 0);
+      c.nsid = 32'hDEAD_0003;
+      send_command(c);
+    end
+    waiting = build_command(STREAM_MAIN, 1, 1, 1, 2'b00, 0);
+    send_command(waiting);
+    behind = build_command(STREAM_MAIN, 2, 1, 1, 2'b10, 0);
+    send_command(behind);
+    wait_cycles(200);
+    post_and_wait(0, 6);
+    wait_cycles(50);
+    post_and_wait(1, 1);
+    wait_cycles(50);
+    check_sq_state(1, tail, head, "with its last CQE held in the scanner");
+    if (behind.fetched)
+      fail($sformatf("tag %04h of drive 2 went ahead of a command waiting in the intake", behind.tag));
+    read_sq_slot(1, tail, slot_before);
+    rings = tail_rings[1];
+    flush_tags[1].delete();
+
+    // Disable with rc_cpl let go
+    @(posedge pclk);
+    @(negedge clk);
+    expect_flush(1);
+    fork
+      apb_write(drive_reg(1, DRV_CTRL), ctrl_shadow[1]);
+      begin
+        wait_cycles(offset);
+        cpl_stall_percent = 0;
+      end
+    join
+    disable_cycle[1] = cycle;
+    wait_flushed(1);
+    outstanding_limit = MAX_OUTSTANDING;
+    wait_completed(behind.tag);
+    check_waiting_command(1, waiting, tail, slot_before, rings, !id_wait, written);
+    dm_post_budget[0] = -1;
+    wait_idle();
+  endtask
+
+  // A command that finds room before its second ENABLE check is written and
+  // then flushed, and one that finds it later gives up. Both complete with 0x0008.
+  task automatic run_room_edge();
+    string given_up;
+    string written_at;
+    bit    written;
+    bring_up(4);
+    given_up = "";
+    written_at = "";
+    for (int offset = ROOM_EDGE_FIRST; offset <= ROOM_EDGE_LAST; offset++) begin
+      disable_meets_free(offset, 0, written);
+      if (written)
+        written_at = {written_at, $sformatf(" %0d", offset)};
+      else
+        given_up = {given_up, $sformatf(" %0d", offset)};
+    end
+    $display("rc_cpl let go %0d to %0d cycles into the disable: written at%s, given up at%s",
+             ROOM_EDGE_FIRST, ROOM_EDGE_LAST, written_at, given_up);
+    if (written_at == "" || given_up == "")
+      fail("the offsets did not reach both sides of the disable");
+    check_counters();
+  endtask
+
+  // The SQ stays full, so the command must give up at every offset.
+  task automatic run_cid_edge();
+    bit written;
+    bring_up(4);
+    for (int offset = CID_EDGE_FIRST; offset <= CID_EDGE_LAST; offset++)
+      disable_meets_free(offset, 1, written);
+    check_counters();
+  endtask
+
+  // The four runs above one after another, with a core reset between them
+  task automatic run_give_up();
+    run_room_flush();
+    start_run();
+    run_cid_flush();
+    start_run();
+    run_room_edge();
+    start_run();
+    run_cid_edge();
+  endtask
+
   int run_limit_cycles = 400000;
 
   // WATCHDOG
@@ -3178,6 +3495,11 @@
       "review":       run_review();
       "prp_vectors":  run_prp_vectors();
       "counters":     run_counters();
+      "room_flush":   run_room_flush();
+      "cid_flush":    run_cid_flush();
+      "room_edge":    run_room_edge();
+      "cid_edge":     run_cid_edge();
+      "give_up":      run_give_up();
       default:        abort_run($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);

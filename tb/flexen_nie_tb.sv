// Self-checking top-level testbench of the NVMe initiator engine.
module flexen_nie_tb;

  import nie_tb_pkg::*;
  import nie_axi_txn::*;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts 3.3 ns late so that its edges never meet the core clock's.
  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic [23:0]   scan_out;
  logic [287:0]  pt_in_data;
  logic [287:0]  pt_out_data;
  logic [7:0]    pt_cr_in;
  logic [7:0]    pt_cr_out;
  logic          rc_cmd_valid = 1'b0;
  logic          rc_cmd_ready;
  logic [127:0]  rc_cmd_data = '0;
  logic          rc_sg_valid = 1'b0;
  logic          rc_sg_ready;
  logic [127:0]  rc_sg_data = '0;
  logic          rc_cpl_valid;
  logic          rc_cpl_ready = 1'b1;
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
  logic [1:0]    m_axi_bresp = '0;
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

  flexen_nie dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (24'h000000),
    .scan_out       (scan_out),
    .pt_in_data     (pt_in_data),
    .pt_out_data    (pt_out_data),
    .pt_cr_in       (pt_cr_in),
    .pt_cr_out      (pt_cr_out),
    .rc_cmd_valid   (rc_cmd_valid),
    .rc_cmd_ready   (rc_cmd_ready),
    .rc_cmd_data    (rc_cmd_data),
    .rc_sg_valid    (rc_sg_valid),
    .rc_sg_ready    (rc_sg_ready),
    .rc_sg_data     (rc_sg_data),
    .rc_cpl_valid   (rc_cpl_valid),
    .rc_cpl_ready   (rc_cpl_ready),
    .rc_cpl_data    (rc_cpl_data),
    .s_axi_awid     (s_axi_awid),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awlen    (s_axi_awlen),
    .s_axi_awsize   (s_axi_awsize),
    .s_axi_awburst  (s_axi_awburst),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wlast    (s_axi_wlast),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bid      (s_axi_bid),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_arid     (s_axi_arid),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arlen    (s_axi_arlen),
    .s_axi_arsize   (s_axi_arsize),
    .s_axi_arburst  (s_axi_arburst),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rid      (s_axi_rid),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rlast    (s_axi_rlast),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr)
  );

  // RANDOM NUMBERS
  // Every process draws from its own stream, because the order in which
  // processes wake on one edge is free and differs between builds.
  localparam int STREAM_MAIN     = 0;
  localparam int STREAM_FEED     = 1;
  localparam int STREAM_CMD      = 2;
  localparam int STREAM_SG       = 3;
  localparam int STREAM_CPL      = 4;
  localparam int STREAM_READ     = 5;
  localparam int STREAM_WRITE    = 6;
  localparam int STREAM_DRIVE    = 7;
  localparam int STREAM_DOORBELL = 8;
  localparam int STREAMS         = 9;

  logic [31:0] seed;
  logic [31:0] rng_state [STREAMS];

  function automatic logic [31:0] rand32(int stream);
    logic [31:0] value;
    value = rng_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    rng_state[stream] = value;
    return value;
  endfunction

  function automatic int range(int stream, int low, int high);
    if (high <= low)
      return low;
    return low + int'(rand32(stream) % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int stream, int percent);
    return int'(rand32(stream) % 100) < percent;
  endfunction

  // Draws are made one statement at a time, since the order in which the
  // operands of a concatenation or the arguments of a call are evaluated is free.
  function automatic logic [127:0] filler128(int stream);
    logic [127:0] value;
    for (int i = 0; i < 4; i++)
      value[32 * i +: 32] = rand32(stream);
    return value;
  endfunction

  function automatic void seed_streams(logic [31:0] value);
    for (int s = 0; s < STREAMS; s++) begin
      rng_state[s] = 32'h9E37_79B9 ^ ((value + 32'h6D2B_79F5 * 32'(s)) * 32'h0101_0101);
      if (rng_state[s] == 0)
        rng_state[s] = 32'h1;
      repeat (8)
        void'(rand32(s));
    end
  endfunction

  // ERRORS AND THE END OF A RUN
  int    error_count = 0;
  string test_name;

  function automatic void fail(string message);
    error_count++;
    $error("cycle %0d: %s", cycle, message);
  endfunction

  longint pt_checked;
  longint pt_mismatches;
  longint commands_sent = 0;
  longint completions_seen = 0;
  longint doorbells_seen = 0;
  longint sqes_checked = 0;
  longint lists_checked = 0;
  longint cqes_posted = 0;
  longint reads_done = 0;
  longint writes_done = 0;
  longint max_read_wait = 0;

  task automatic finish_run();
    $display("commands %0d, completions %0d, SQEs %0d, lists %0d, CQEs %0d, reads %0d, writes %0d, doorbells %0d, pass-through cycles %0d, worst first-beat wait %0d",
             commands_sent, completions_seen, sqes_checked, lists_checked, cqes_posted, reads_done,
             writes_done, doorbells_seen, pt_checked, max_read_wait);
    if (sqes_checked > 0)
      $display("generation counts %s", generation_modes[0] ? "accepted commands from 0"
                                     : generation_modes[1] ? "accepted commands from 1"
                                     : generation_modes[2] ? "transferred commands from 0"
                                     : "transferred commands from 1");
    $display("arready checked on %0d cycles with no read outstanding", idle_ar_cycles);
    if (idle_ar_cycles == 0)
      fail("arready never checked with no read outstanding");
    if (pt_mismatches != 0)
      error_count++;
    if (pt_checked < 1000)
      fail($sformatf("pass-through checked on only %0d cycles", pt_checked));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d check failures in %s", error_count, test_name);
    end
    $finish;
  endtask

  task automatic abort_run(string reason);
    $error("cycle %0d: %s", cycle, reason);
    $display("BENCH FAIL %s", reason);
    $finish;
  endtask

  // PASS-THROUGH

  nie_passthru_check u_passthru_check (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .pt_cr_in    (pt_cr_in),
    .pt_cr_out   (pt_cr_out),
    .checked     (pt_checked),
    .mismatches  (pt_mismatches)
  );

  // KNOBS
  int cmd_gap_percent = 0;
  int sg_gap_percent = 0;
  int cpl_stall_percent = 0;
  int rready_stall_percent = 0;
  int bready_stall_percent = 0;
  int db_awready_stall_percent = 0;
  int db_wready_stall_percent = 0;
  int db_bresp_delay_max = 0;
  int axi_gap_percent = 0;
  int cqe_delay_max = 0;
  int fetch_burst_max = 8;
  int cqe_group_percent = 30;
  bit fetch_enabled = 1;
  int db_error_budget = 0;
  logic [1:0] db_error_resp = RESP_SLVERR;

  // REGISTER SHADOW
  drive_config_t drive_config [DRIVES];
  logic [63:0]   db_base [DRIVES];
  logic [31:0]   ctrl_shadow [DRIVES];
  logic [63:0]   window_base = '0;
  longint        disable_cycle [DRIVES];
  bit            engine_enabled [16];

  // Counters the engine should hold, since the last core reset
  int expect_unexpected = 0;
  int expect_db_errors = 0;
  int expect_rejects = 0;

  // SCOREBOARD
  nie_command by_tag [int];
  int         outstanding [DRIVES];
  int         engine_order [DRIVES][$];
  int         drive_order [DRIVES][$];
  int         flush_last_slot [DRIVES];
  int         accepted_count [DRIVES];
  int         transferred_count [DRIVES];
  int         sqe_expected_abs [DRIVES];
  nie_command expect_sqe [DRIVES][$];
  bit [3:0]   generation_modes = 4'b1111;
  int         next_tag = 1;
  longint     cmd_cycles [$];
  longint     cpl_cycles [$];

  // RAID CORE AGENT
  typedef struct {
    logic [127:0] data;
    bit           first;
    bit           last;
    longint       pages;
    bit           measure;
  } sg_item_t;

  nie_command cmd_queue [$];
  sg_item_t   sg_queue [$];
  longint     sg_list_start = 0;
  longint     sg_previous_cycle = 0;
  longint     sg_previous_pages = 0;
  int         entries_timed = 0;
  int         entries_off_time = 0;
  longint     prp_pages_sum = 0;
  longint     prp_cycles_sum = 0;
  bit         prp_measure = 0;

  function automatic int take_tag();
    int tag;
    do begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 65536;
    end while (by_tag.exists(tag));
    return tag;
  endfunction

  function automatic void send_command(nie_command c);
    sg_item_t item;
    cmd_queue.push_back(c);
    if (!c.has_list())
      return;
    for (int i = 0; i < c.sg_addr.size(); i++) begin
      logic [63:0] end_addr;
      item.data = c.sg_word(i);
      item.first = (i == 0);
      item.last = (i == c.sg_addr.size() - 1);
      end_addr = c.sg_addr[i] + 64'(c.sg_len[i]);
      item.pages = longint'((end_addr - 64'd1) >> 12) - longint'(c.sg_addr[i] >> 12) + 1;
      item.measure = prp_measure;
      sg_queue.push_back(item);
    end
  endfunction

  function automatic void command_transferred(nie_command c);
    int d;
    d = c.drive;
    c.gen_accepted = accepted_count[d];
    c.gen_all = transferred_count[d];
    transferred_count[d]++;
    c.evaluate(drive_config[d], window_base);
    c.issue_cycle = cycle;
    by_tag[c.tag] = c;
    outstanding[d]++;
    commands_sent++;
    cmd_cycles.push_back(cycle);
    if (c.status != ST_SUCCESS) begin
      engine_order[d].push_back(c.tag);
      expect_rejects++;
    end else begin
      accepted_count[d]++;
      sqe_expected_abs[d]++;
      expect_sqe[d].push_back(c);
    end
  endfunction

  task automatic raid_cmd_edge();
    bit holding;
    if (!rst_n) begin
      rc_cmd_valid <= 1'b0;
    end else begin
      holding = rc_cmd_valid && !rc_cmd_ready;
      if (rc_cmd_valid && rc_cmd_ready)
        command_transferred(cmd_queue.pop_front());
      if (!holding) begin
        if (cmd_queue.size() > 0 && outstanding[cmd_queue[0].drive] < MAX_OUTSTANDING
            && !chance(STREAM_CMD, cmd_gap_percent)) begin
          rc_cmd_valid <= 1'b1;
          rc_cmd_data <= cmd_queue[0].cmd_word();
        end else begin
          rc_cmd_valid <= 1'b0;
          rc_cmd_data <= filler128(STREAM_CMD);
        end
      end
    end
  endtask

  task automatic raid_sg_edge();
    bit       holding;
    sg_item_t item;
    if (!rst_n) begin
      rc_sg_valid <= 1'b0;
    end else begin
      holding = rc_sg_valid && !rc_sg_ready;
      if (rc_sg_valid && rc_sg_ready) begin
        item = sg_queue.pop_front();
        if (!item.first && item.measure && sg_gap_percent == 0) begin
          entries_timed++;
          if (cycle - sg_previous_cycle != (sg_previous_pages + 1) / 2) begin
            entries_off_time++;
            if (entries_off_time <= 5)
              $display("cycle %0d: list entry taken %0d cycles after an entry of %0d pages, expected %0d",
                       cycle, cycle - sg_previous_cycle, sg_previous_pages, (sg_previous_pages + 1) / 2);
          end
        end
        sg_previous_cycle = cycle;
        sg_previous_pages = item.pages;
        if (item.first)
          sg_list_start = cycle;
        if (item.last && !item.first && item.measure) begin
          prp_cycles_sum += cycle - sg_list_start;
        end
        if (!item.last && item.measure)
          prp_pages_sum += item.pages;
      end
      if (!holding) begin
        if (sg_queue.size() > 0 && !chance(STREAM_SG, sg_gap_percent)) begin
          rc_sg_valid <= 1'b1;
          rc_sg_data <= sg_queue[0].data;
        end else begin
          rc_sg_valid <= 1'b0;
          rc_sg_data <= filler128(STREAM_SG);
        end
      end
    end
  endtask

  // COMPLETION CHECKS
  int drive_flush_pending [DRIVES];

  function automatic void completion_seen(logic [63:0] word);
    int          tag;
    bit          engine;
    logic [14:0] status;
    logic [31:0] dw0;
    nie_command  c;
    int          d;

    tag = int'(word[15:0]);
    status = word[30:16];
    engine = word[31];
    dw0 = word[63:32];
    completions_seen++;
    cpl_cycles.push_back(cycle);

    if (!by_tag.exists(tag)) begin
      fail($sformatf("completion for tag %04h that is not outstanding (word %h)", tag, word));
      return;
    end
    c = by_tag[tag];
    d = c.drive;

    if (c.flush_or_drive && engine) begin
      expect_rejects++;
      for (int i = 0; i < drive_order[d].size(); i++)
        if (drive_order[d][i] == tag) begin
          drive_order[d].delete(i);
          break;
        end
    end

    if (c.flushed || (c.flush_or_drive && engine)) begin
      if (!engine || status != ST_SQ_DELETED || dw0 != 0)
        fail($sformatf("tag %04h drive %0d: flush completion %h, expected engine status 0008",
                       tag, d, word));
      if (c.slot >= 0) begin
        if (c.slot <= flush_last_slot[d])
          fail($sformatf("tag %04h drive %0d: flush completion of slot %0d after slot %0d",
                         tag, d, c.slot, flush_last_slot[d]));
        flush_last_slot[d] = c.slot;
      end
      drive_flush_pending[d]--;
    end else if (c.status != ST_SUCCESS) begin
      if (!engine || status != c.status || dw0 != 0)
        fail($sformatf("tag %04h drive %0d: got %s status %04h dw0 %h, expected engine status %04h",
                       tag, d, engine ? "engine" : "drive", status, dw0, c.status));
      if (engine_order[d].size() == 0 || engine_order[d][0] != tag)
        fail($sformatf("tag %04h drive %0d: engine completion out of command order", tag, d));
      for (int i = 0; i < engine_order[d].size(); i++)
        if (engine_order[d][i] == tag) begin
          engine_order[d].delete(i);
          break;
        end
    end else begin
      if (!c.posted) begin
        fail($sformatf("tag %04h drive %0d: completion %h before the drive posted its CQE",
                       tag, d, word));
      end else begin
        if (engine || status != c.cqe_status || dw0 != c.cqe_dw0)
          fail($sformatf("tag %04h drive %0d: got %s status %04h dw0 %h, expected drive status %04h dw0 %h",
                         tag, d, engine ? "engine" : "drive", status, dw0, c.cqe_status, c.cqe_dw0));
        if (drive_order[d].size() == 0 || drive_order[d][0] != tag)
          fail($sformatf("tag %04h drive %0d: drive completion out of posting order", tag, d));
        for (int i = 0; i < drive_order[d].size(); i++)
          if (drive_order[d][i] == tag) begin
            drive_order[d].delete(i);
            break;
          end
      end
    end
    by_tag.delete(tag);
    outstanding[d]--;
  endfunction

  bit trace = 0;
  always @(posedge clk) begin : channel_trace
    if (trace && rst_n) begin
      if (rc_cmd_valid && rc_cmd_ready) $display("%0d cmd %h", cycle, rc_cmd_data[19:0]);
      if (rc_sg_valid && rc_sg_ready) $display("%0d sg  %h len %h last %0b", cycle, rc_sg_data[63:0], rc_sg_data[95:64], rc_sg_data[96]);
      if (rc_cpl_valid && rc_cpl_ready) $display("%0d cpl %h", cycle, rc_cpl_data);
      if (s_axi_arvalid && s_axi_arready) $display("%0d ar  %h len %0d", cycle, s_axi_araddr, s_axi_arlen);
      if (s_axi_awvalid && s_axi_awready) $display("%0d aw  %h len %0d", cycle, s_axi_awaddr, s_axi_awlen);
      if (m_axi_awvalid && m_axi_awready) $display("%0d db  %h %h", cycle, m_axi_awaddr, m_axi_wdata);
    end
  end

  task automatic raid_cpl_edge();
    if (rst_n && rc_cpl_valid && rc_cpl_ready)
      completion_seen(rc_cpl_data);
    rc_cpl_ready <= !chance(STREAM_CPL, cpl_stall_percent);
  endtask

  // DRIVE MODELS
  bit         dm_active [DRIVES];      // queues created and drive running
  int         dm_post_budget [DRIVES]; // CQEs still allowed, -1 for no limit
  int         dm_force_group [DRIVES]; // post exactly this many in one write
  bit         dm_partial_next [DRIVES];
  bit         dm_freeze_head [DRIVES]; // report a stale SQ head
  int         dm_post_below [DRIVES];  // post only commands in lower slots, -1 for any
  int         dm_tail_abs [DRIVES];
  int         dm_fetch_abs [DRIVES];
  int         dm_head_abs [DRIVES];
  int         dm_head_report [DRIVES];
  int         dm_head_report_abs [DRIVES];
  int         dm_cq_tail_abs [DRIVES];
  int         dm_cq_head_abs [DRIVES];
  int         dm_cid_tag [DRIVES][32];
  bit         dm_slot_used [DRIVES][32];
  int         dm_unexpected_pending [DRIVES];
  nie_command dm_ready [DRIVES][$];
  longint     dm_ready_cycle [DRIVES][$];
  logic [127:0] cq_shadow [DRIVES][32];
  int         list_holder [LISTS];
  int         pending_writes = 0;
  int         cqe_pairs_in_beat = 0;
  int         cqe_pairs_across_beats = 0;
  int         pending_reads = 0;
  int         drive_rr = 0;

  function automatic void drive_reset_model(int d);
    dm_active[d] = 0;
    dm_post_budget[d] = -1;
    dm_force_group[d] = 0;
    dm_partial_next[d] = 0;
    dm_freeze_head[d] = 0;
    dm_post_below[d] = -1;
    dm_tail_abs[d] = 0;
    dm_fetch_abs[d] = 0;
    dm_head_abs[d] = 0;
    dm_head_report[d] = 0;
    dm_head_report_abs[d] = 0;
    dm_cq_tail_abs[d] = 0;
    dm_cq_head_abs[d] = 0;
    dm_unexpected_pending[d] = 0;
    sqe_expected_abs[d] = 0;
    for (int s = 0; s < 32; s++) begin
      dm_cid_tag[d][s] = -1;
      dm_slot_used[d][s] = 0;
      cq_shadow[d][s] = '0;
    end
    dm_ready[d].delete();
    dm_ready_cycle[d].delete();
  endfunction

  // AXI MASTER OF THE DRIVES
  axi_read  read_queue [$];
  axi_read  read_flight [$];
  axi_write aw_queue [$];
  axi_write w_queue [$];
  axi_write b_queue [$];
  logic [7:0] next_id = 8'h00;

  function automatic logic [7:0] take_id(int d);
    next_id = next_id + 8'd1;
    return (d >= 0) ? {4'(d), next_id[3:0]} : next_id;
  endfunction

  function automatic void queue_read(axi_read r);
    r.id = take_id(r.drive);
    read_queue.push_back(r);
    pending_reads++;
  endfunction

  function automatic void queue_write(axi_write w);
    w.id = take_id(w.drive);
    aw_queue.push_back(w);
    w_queue.push_back(w);
    pending_writes++;
  endfunction

  function automatic void read_accepted(axi_read r);
    bit          refused;
    logic [16:0] beat_addr;
    r.accept_cycle = cycle;
    r.ready_count = 0;
    r.started = 0;
    r.beat = 0;
    refused = bad_burst(r.addr, r.len, r.size, r.burst);
    for (int i = 0; i <= int'(r.len) && i < 16; i++) begin
      beat_addr = r.beat_address(i);
      r.expect_resp[i] = refused ? RESP_SLVERR
                                 : region_response(beat_addr, 0, engine_enabled[beat_addr[16:13]]);
    end
    read_flight.push_back(r);
  endfunction

  task automatic axi_read_channels_edge();
    axi_read r;
    bit      holding;
    if (!rst_n) begin
      s_axi_arvalid <= 1'b0;
      s_axi_rready <= 1'b1;
    end else begin
      foreach (read_flight[i])
        if (!read_flight[i].started && s_axi_rready)
          read_flight[i].ready_count++;

      if (s_axi_rvalid && s_axi_rready) begin
        if (read_flight.size() == 0) begin
          fail("R beat with no read outstanding");
        end else begin
          r = read_flight[0];
          if (!r.started) begin
            r.started = 1;
            if (r.ready_count > max_read_wait)
              max_read_wait = r.ready_count;
            if (r.ready_count > 4 && !r.late_reported)
              fail($sformatf("read latency: first beat of read %h (addr %h len %0d) after %0d ready cycles",
                             r.id, r.addr, r.len, r.ready_count));
          end
          if (s_axi_rid != r.id)
            fail($sformatf("read ID %h, expected %h", s_axi_rid, r.id));
          if (r.beat < 16) begin
            r.resp[r.beat] = s_axi_rresp;
            r.data[r.beat] = s_axi_rdata;
          end
          if (s_axi_rresp != ((r.beat < 16) ? r.expect_resp[r.beat] : RESP_SLVERR))
            fail($sformatf("read %h beat %0d at %h: response %0d, expected %0d", r.id, r.beat,
                           r.beat_address(r.beat), s_axi_rresp,
                           (r.beat < 16) ? r.expect_resp[r.beat] : RESP_SLVERR));
          if (s_axi_rresp != RESP_OKAY && s_axi_rdata != '0)
            fail($sformatf("read %h beat %0d: error beat with nonzero data", r.id, r.beat));
          if (s_axi_rlast != (r.beat == int'(r.len)))
            fail($sformatf("read %h beat %0d of %0d: RLAST %0b", r.id, r.beat, int'(r.len) + 1, s_axi_rlast));
          r.beat++;
          if (r.beat > int'(r.len)) begin
            void'(read_flight.pop_front());
            pending_reads--;
            reads_done++;
            r.done = 1;
            read_finished(r);
          end
        end
      end

      foreach (read_flight[i])
        if (!read_flight[i].started && read_flight[i].ready_count > 4 && !read_flight[i].late_reported) begin
          read_flight[i].late_reported = 1;
          fail($sformatf("read latency: read %h (addr %h) has no beat after %0d ready cycles",
                         read_flight[i].id, read_flight[i].addr, read_flight[i].ready_count));
        end

      holding = s_axi_arvalid && !s_axi_arready;
      if (s_axi_arvalid && s_axi_arready)
        read_accepted(read_queue.pop_front());
      if (!holding) begin
        if (read_queue.size() > 0 && !chance(STREAM_READ, axi_gap_percent)) begin
          r = read_queue[0];
          s_axi_arvalid <= 1'b1;
          s_axi_arid <= r.id;
          s_axi_araddr <= r.addr;
          s_axi_arlen <= r.len;
          s_axi_arsize <= r.size;
          s_axi_arburst <= r.burst;
        end else begin
          s_axi_arvalid <= 1'b0;
          s_axi_araddr <= 17'(rand32(STREAM_READ));
        end
      end
      s_axi_rready <= !chance(STREAM_READ, rready_stall_percent);
    end
  endtask

  task automatic axi_write_channels_edge();
    axi_write w;
    bit       aw_holding;
    bit       w_holding;
    if (!rst_n) begin
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_bready <= 1'b1;
    end else begin
      if (s_axi_bvalid && s_axi_bready) begin
        if (b_queue.size() == 0) begin
          fail("B response with no write outstanding");
        end else begin
          w = b_queue.pop_front();
          w.resp = s_axi_bresp;
          w.done = 1;
          pending_writes--;
          writes_done++;
          if (s_axi_bid != w.id)
            fail($sformatf("write ID %h, expected %h", s_axi_bid, w.id));
          if (s_axi_bresp != w.expect_resp)
            fail($sformatf("write %h at %h len %0d: response %0d, expected %0d",
                           w.id, w.addr, w.len, s_axi_bresp, w.expect_resp));
        end
      end

      aw_holding = s_axi_awvalid && !s_axi_awready;
      if (s_axi_awvalid && s_axi_awready) begin
        w = aw_queue.pop_front();
        w.expect_resp = w.predict(engine_enabled);
        b_queue.push_back(w);
      end
      if (!aw_holding) begin
        if (aw_queue.size() > 0 && !chance(STREAM_WRITE, axi_gap_percent)) begin
          w = aw_queue[0];
          s_axi_awvalid <= 1'b1;
          s_axi_awid <= w.id;
          s_axi_awaddr <= w.addr;
          s_axi_awlen <= w.len;
          s_axi_awsize <= w.size;
          s_axi_awburst <= w.burst;
        end else begin
          s_axi_awvalid <= 1'b0;
          s_axi_awaddr <= 17'(rand32(STREAM_WRITE));
        end
      end

      w_holding = s_axi_wvalid && !s_axi_wready;
      if (s_axi_wvalid && s_axi_wready) begin
        w = w_queue[0];
        w.beats_sent++;
        if (w.beats_sent > int'(w.len))
          void'(w_queue.pop_front());
      end
      if (!w_holding) begin
        if (w_queue.size() > 0 && !chance(STREAM_WRITE, axi_gap_percent)) begin
          w = w_queue[0];
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= w.data[w.beats_sent % 16];
          s_axi_wstrb <= w.strb[w.beats_sent % 16];
          s_axi_wlast <= (w.beats_sent == int'(w.len));
        end else begin
          s_axi_wvalid <= 1'b0;
          s_axi_wstrb <= rand32(STREAM_WRITE);
        end
      end
      s_axi_bready <= !chance(STREAM_WRITE, bready_stall_percent);
    end
  endtask

  // SQE AND LIST CHECKS
  axi_read probe_done [$];

  // A command flushed before its fetch may or may not have had its SQE written,
  // so the first SQE after such a flush settles how many of them stepped the generation.
  int gen_skipped [DRIVES];
  int gen_unknown [DRIVES];

  function automatic bit generation_is(int generation, int count);
    return generation == ((count % 256) + 256) % 256;
  endfunction

  function automatic void check_generation(nie_command c, int generation);
    bit [3:0] fits;
    int       d;
    int       accepted;
    int       all;
    d = c.drive;
    for (int k = 0; k <= gen_unknown[d]; k++) begin
      accepted = c.gen_accepted - gen_skipped[d] - k;
      all = c.gen_all - gen_skipped[d] - k;
      fits[0] = generation_is(generation, accepted);
      fits[1] = generation_is(generation, accepted + 1);
      fits[2] = generation_is(generation, all);
      fits[3] = generation_is(generation, all + 1);
      if ((generation_modes & fits) != 0) begin
        generation_modes &= fits;
        gen_skipped[d] += k;
        gen_unknown[d] = 0;
        return;
      end
    end
    fail($sformatf("tag %04h drive %0d: generation %0d fits no count (accepted %0d, transferred %0d, %0d skipped, up to %0d more)",
                   c.tag, c.drive, generation, c.gen_accepted, c.gen_all, gen_skipped[d], gen_unknown[d]));
  endfunction

  function automatic void sqe_fetched(int d, int slot, logic [511:0] sqe);
    nie_command   c;
    logic [15:0]  cid;
    int           cid_slot;
    logic [63:0]  prp2_expect;
    logic [511:0] expected;
    logic [63:0]  offset;
    int           list;
    axi_read      r;
    int           entries;

    dm_head_abs[d]++;
    if (!dm_freeze_head[d]) begin
      dm_head_report[d] = dm_head_abs[d] % 32;
      dm_head_report_abs[d] = dm_head_abs[d];
    end
    if (expect_sqe[d].size() == 0) begin
      fail($sformatf("drive %0d slot %0d: SQE with no command expected: %h", d, slot, sqe));
      return;
    end
    c = expect_sqe[d].pop_front();
    cid = sqe[31:16];
    cid_slot = int'(cid[4:0]);

    if (cid[15:13] != 3'b000)
      fail($sformatf("tag %04h drive %0d: CID %04h has bits 15:13 set", c.tag, d, cid));
    check_generation(c, int'(cid[12:5]));
    if (dm_cid_tag[d][cid_slot] != -1)
      fail($sformatf("tag %04h drive %0d: CID slot %0d still held by tag %04h",
                     c.tag, d, cid_slot, dm_cid_tag[d][cid_slot]));
    for (int s = 0; s < cid_slot; s++)
      if (!dm_slot_used[d][s]) begin
        fail($sformatf("tag %04h drive %0d: CID slot %0d taken while slot %0d was never used",
                       c.tag, d, cid_slot, s));
        break;
      end
    dm_slot_used[d][cid_slot] = 1;
    dm_cid_tag[d][cid_slot] = c.tag;

    prp2_expect = c.prp2;
    if (c.list_used) begin
      offset = sqe[319:256] - window_base;
      list = -1;
      for (int l = 0; l < LISTS; l++)
        if (sqe[319:256] == list_address(window_base, l))
          list = l;
      if (list < 0) begin
        fail($sformatf("tag %04h drive %0d: PRP2 %h is no list address", c.tag, d, sqe[319:256]));
      end else begin
        if (list_holder[list] != -1)
          fail($sformatf("tag %04h drive %0d: list %0d still held by tag %04h",
                         c.tag, d, list, list_holder[list]));
        list_holder[list] = c.tag;
        c.list_index = list;
        prp2_expect = sqe[319:256];
      end
    end
    expected = c.expected_sqe(cid, prp2_expect);
    if (sqe !== expected) begin
      fail($sformatf("tag %04h drive %0d slot %0d: SQE differs", c.tag, d, slot));
      for (int i = 0; i < 8; i++)
        if (sqe[64 * i +: 64] !== expected[64 * i +: 64])
          $display("  bytes %0d:%0d got %h expected %h", 8 * i + 7, 8 * i, sqe[64 * i +: 64],
                   expected[64 * i +: 64]);
    end
    sqes_checked++;
    if (trace)
      $display("%0d fetched tag %04h drive %0d slot %0d cid %04h", cycle, c.tag, d, slot, cid);
    c.fetched = 1;
    c.cid = int'(cid);
    c.slot = cid_slot;

    if (c.list_used && c.list_index >= 0) begin
      r = new();
      r.drive = d;
      r.kind = KIND_LIST;
      r.command = c;
      r.addr = 17'(offset);
      entries = c.pages.size() - 1;
      r.len = 8'((entries * 8 + 31) / 32 - 1);
      queue_read(r);
    end else begin
      dm_ready[d].push_back(c);
      dm_ready_cycle[d].push_back(cycle + range(STREAM_READ, 0, cqe_delay_max));
    end
  endfunction

  function automatic void list_fetched(axi_read r);
    nie_command  c;
    int          entries;
    logic [63:0] entry;
    c = r.command;
    entries = c.pages.size() - 1;
    lists_checked++;
    for (int i = 0; i < entries; i++) begin
      entry = r.data[i / 4][64 * (i % 4) +: 64];
      if (entry !== c.pages[i + 1]) begin
        fail($sformatf("tag %04h drive %0d list %0d entry %0d: %h, expected %h",
                       c.tag, c.drive, c.list_index, i, entry, c.pages[i + 1]));
        break;
      end
    end
    if (dm_active[r.drive] && !c.flushed) begin
      dm_ready[r.drive].push_back(c);
      dm_ready_cycle[r.drive].push_back(cycle + range(STREAM_READ, 0, cqe_delay_max));
    end
  endfunction

  function automatic void read_finished(axi_read r);
    case (r.kind)
      KIND_SQE:
        if (dm_active[r.drive])
          for (int i = 0; i < r.slots; i++)
            sqe_fetched(r.drive, r.first_slot + i, {r.data[2 * i + 1], r.data[2 * i]});
      KIND_LIST:
        list_fetched(r);
      default:
        probe_done.push_back(r);
    endcase
  endfunction

  // CQE POSTING
  function automatic logic [127:0] make_cqe(int stream, int d, logic [15:0] cid, logic [14:0] status,
                                            logic [31:0] dw0);
    logic [127:0] cqe;
    bit           phase;
    phase = ((dm_cq_tail_abs[d] / 32) % 2) == 0;
    cqe = '0;
    cqe[31:0] = dw0;
    cqe[63:32] = rand32(stream);
    cqe[79:64] = {11'(rand32(stream)), 5'(dm_head_report[d])};
    cqe[95:80] = 16'(d + 1);
    cqe[111:96] = cid;
    cqe[112] = phase;
    cqe[127:113] = status;
    return cqe;
  endfunction

  // Takes up to count ready commands and writes their CQEs in one burst.
  function automatic void post_cqes(int d, int count);
    axi_write     w;
    int           entry;
    int           first_beat;
    int           pick;
    nie_command   c;
    logic [127:0] cqe;
    logic [14:0]  status;
    logic [31:0]  dw0;
    logic [15:0]  stray_cid;

    w = new();
    w.drive = d;
    w.kind = KIND_CQE;
    entry = dm_cq_tail_abs[d] % 32;
    if (count == 2 && entry % 2 == 0)
      cqe_pairs_in_beat++;
    if (count == 2 && entry % 2 == 1)
      cqe_pairs_across_beats++;
    w.addr = 17'(32'h2000 * d + 32'h1000 + 32'h10 * entry);
    first_beat = entry / 2;
    for (int k = 0; k < count; k++) begin
      entry = dm_cq_tail_abs[d] % 32;
      if (dm_unexpected_pending[d] > 0 && k == 0) begin
        stray_cid = unexpected_cid(STREAM_DRIVE, d, 1);
        status = 15'(rand32(STREAM_DRIVE));
        dw0 = rand32(STREAM_DRIVE);
        cqe = make_cqe(STREAM_DRIVE, d, stray_cid, status, dw0);
        dm_unexpected_pending[d]--;
        expect_unexpected++;
      end else begin
        pick = pick_ready(d);
        c = dm_ready[d][pick];
        dm_ready[d].delete(pick);
        dm_ready_cycle[d].delete(pick);
        status = chance(STREAM_DRIVE, 12) ? 15'(rand32(STREAM_DRIVE)) : 15'h0000;
        dw0 = rand32(STREAM_DRIVE);
        cqe = make_cqe(STREAM_DRIVE, d, 16'(c.cid), status, dw0);
        c.posted = 1;
        cqes_posted++;
        c.cqe_status = status;
        c.cqe_dw0 = dw0;
        drive_order[d].push_back(c.tag);
        dm_cid_tag[d][c.slot] = -1;
        if (c.list_index >= 0)
          list_holder[c.list_index] = -1;
      end
      cq_shadow[d][entry] = cqe;
      if (dm_post_budget[d] > 0)
        dm_post_budget[d]--;
      w.data[entry / 2 - first_beat][128 * (entry % 2) +: 128] = cqe;
      w.strb[entry / 2 - first_beat][16 * (entry % 2) +: 16] = 16'hFFFF;
      w.len = 8'(entry / 2 - first_beat);
      dm_cq_tail_abs[d]++;
    end

    // A partly strobed odd half must be dropped, so it carries a CQE that would be noticed.
    if (count == 1 && entry % 2 == 0 && dm_partial_next[d]) begin
      dm_partial_next[d] = 0;
      stray_cid = unexpected_cid(STREAM_DRIVE, d);
      dw0 = rand32(STREAM_DRIVE);
      w.data[0][255:128] = make_cqe(STREAM_DRIVE, d, stray_cid, 15'h0000, dw0);
      w.strb[0][31:16] = 16'h7FFE;
    end
    queue_write(w);
  endfunction

  function automatic bit may_post(int d, int index);
    return dm_ready_cycle[d][index] <= cycle
        && (dm_post_below[d] < 0 || dm_ready[d][index].slot < dm_post_below[d]);
  endfunction

  function automatic int pick_ready(int d);
    int choices [$];
    for (int i = 0; i < dm_ready_cycle[d].size(); i++)
      if (may_post(d, i))
        choices.push_back(i);
    if (choices.size() == 0)
      return 0;
    return choices[range(STREAM_DRIVE, 0, choices.size() - 1)];
  endfunction

  // A command ID that the engine must count as unexpected.
  int unexpected_kind = 0;
  int unexpected_free = 0;
  int unexpected_stale = 0;
  int unexpected_high_bits = 0;

  // A free slot gets a generation 128 ahead of the drive's count, so that no command
  // allocated soon can match it.
  function automatic logic [15:0] unexpected_cid(int stream, int d, bit count = 0);
    logic [2:0] high;
    unexpected_kind++;
    if (unexpected_kind % 3 == 0) begin
      if (count)
        unexpected_high_bits++;
      high = 3'(range(stream, 1, 7));
      return {high, 13'(rand32(stream))};
    end
    if (unexpected_kind % 3 == 2)
      for (int s = 0; s < 32; s++)
        if (dm_cid_tag[d][s] != -1 && by_tag.exists(dm_cid_tag[d][s])) begin
          if (count)
            unexpected_stale++;
          return 16'(by_tag[dm_cid_tag[d][s]].cid) ^ 16'h1000;
        end
    for (int s = 31; s >= 0; s--)
      if (dm_cid_tag[d][s] == -1) begin
        if (count)
          unexpected_free++;
        return {3'b000, 8'(transferred_count[d] + 128), 5'(s)};
      end
    if (count)
      unexpected_high_bits++;
    return {3'b101, 13'(rand32(stream))};
  endfunction

  function automatic int ready_now(int d);
    int count;
    count = 0;
    for (int i = 0; i < dm_ready_cycle[d].size(); i++)
      if (may_post(d, i))
        count++;
    return count;
  endfunction

  task automatic drive_models_edge();
    int      d;
    int      avail;
    int      slots;
    int      room;
    int      ready;
    int      count;
    int      entry;
    int      extra;
    int      forced_ready;
    axi_read r;
    if (rst_n) begin
      for (int k = 0; k < DRIVES; k++) begin
        d = (drive_rr + k) % DRIVES;
        if (!dm_active[d])
          continue;

        // SQE fetch
        avail = dm_tail_abs[d] - dm_fetch_abs[d];
        if (avail > 0 && read_queue.size() < 4 && fetch_enabled) begin
          slots = range(STREAM_DRIVE, 1, fetch_burst_max);
          if (slots > avail)
            slots = avail;
          if (slots > 32 - dm_fetch_abs[d] % 32)
            slots = 32 - dm_fetch_abs[d] % 32;
          r = new();
          r.drive = d;
          r.kind = KIND_SQE;
          r.first_slot = dm_fetch_abs[d] % 32;
          r.slots = slots;
          r.addr = 17'(32'h2000 * d + 32'h40 * r.first_slot);
          r.len = 8'(2 * slots - 1);
          queue_read(r);
          dm_fetch_abs[d] += slots;
        end

        // CQE post
        room = 31 - (dm_cq_tail_abs[d] - dm_cq_head_abs[d]);
        entry = dm_cq_tail_abs[d] % 32;
        ready = ready_now(d);
        forced_ready = (aw_queue.size() < 4) ? ready : 0;
        extra = (dm_unexpected_pending[d] > 0) ? 1 : 0;
        if (dm_post_budget[d] == 0) begin
          ready = 0;
          extra = 0;
        end
        if (aw_queue.size() >= 4 || room <= 0) begin
          ready = 0;
          extra = 0;
        end
        // A forced group goes out whatever the budget, which keeps other posts back meanwhile
        if (dm_force_group[d] > 0) begin
          if (forced_ready >= dm_force_group[d] && room >= dm_force_group[d]
              && dm_force_group[d] <= 32 - entry) begin
            post_cqes(d, dm_force_group[d]);
            dm_force_group[d] = 0;
          end
        end else if (ready + extra > 0) begin
          count = 1;
          if (chance(STREAM_DRIVE, cqe_group_percent))
            count = range(STREAM_DRIVE, 2, 4);
          if (count > ready + extra)
            count = ready + extra;
          if (dm_post_budget[d] > 0 && count > dm_post_budget[d])
            count = dm_post_budget[d];
          if (count > room)
            count = room;
          if (count > 32 - entry)
            count = 32 - entry;
          post_cqes(d, count);
        end
      end
      drive_rr = (drive_rr + 1) % DRIVES;
    end
  endtask

  // DOORBELL SLAVE
  typedef struct {
    logic [63:0] addr;
    longint      when;
  } db_addr_t;

  typedef struct {
    logic [63:0] data;
    logic [7:0]  strb;
  } db_data_t;

  db_addr_t db_aw [$];
  db_data_t db_w [$];
  longint   db_b_due [$];
  logic [1:0] db_b_resp [$];
  int       db_outstanding = 0;
  int       db_outstanding_max = 0;
  logic     m_awvalid_prev = 0;
  logic     m_wvalid_prev = 0;

  function automatic void doorbell_seen(db_addr_t aw, db_data_t wd);
    int          d;
    bit          head;
    logic [31:0] value;
    logic [31:0] other;
    int          next_abs;
    int          step;

    d = -1;
    head = 0;
    for (int i = 0; i < DRIVES; i++) begin
      if (aw.addr == db_base[i]) begin
        d = i;
        head = 0;
      end else if (aw.addr == db_base[i] + (64'd4 << drive_config[i].dstrd)) begin
        d = i;
        head = 1;
      end
    end
    doorbells_seen++;
    if (d < 0) begin
      fail($sformatf("doorbell at %h matches no drive", aw.addr));
      return;
    end
    if (wd.strb != (aw.addr[2] ? 8'hF0 : 8'h0F))
      fail($sformatf("doorbell at %h: strobes %h", aw.addr, wd.strb));
    value = aw.addr[2] ? wd.data[63:32] : wd.data[31:0];
    other = aw.addr[2] ? wd.data[31:0] : wd.data[63:32];
    if (other != 0 || value[31:5] != 0)
      fail($sformatf("doorbell at %h: data %h", aw.addr, wd.data));
    if (!engine_enabled[d] && aw.when > disable_cycle[d] + 16) begin
      fail($sformatf("drive %0d: %s doorbell %0d while disabled", d, head ? "head" : "tail", value));
      return;
    end
    if (!dm_active[d])
      return;

    if (!head) begin
      step = (int'(value[4:0]) - dm_tail_abs[d] % 32 + 32) % 32;
      if (step == 0)
        fail($sformatf("drive %0d: tail %0d rung again", d, value));
      next_abs = dm_tail_abs[d] + step;
      if (next_abs > sqe_expected_abs[d])
        fail($sformatf("drive %0d: tail %0d rings %0d entries, only %0d commands accepted",
                       d, value, next_abs, sqe_expected_abs[d]));
      else if (next_abs - dm_head_report_abs[d] > 31)
        fail($sformatf("drive %0d: tail %0d overruns the SQ (head %0d reported)", d, value,
                       dm_head_report[d]));
      else
        dm_tail_abs[d] = next_abs;
    end else begin
      step = (int'(value[4:0]) - dm_cq_head_abs[d] % 32 + 32) % 32;
      if (step == 0)
        fail($sformatf("drive %0d: CQ head %0d rung again", d, value));
      next_abs = dm_cq_head_abs[d] + step;
      if (next_abs > dm_cq_tail_abs[d])
        fail($sformatf("drive %0d: CQ head %0d passes the %0d CQEs posted", d, value, dm_cq_tail_abs[d]));
      else
        dm_cq_head_abs[d] = next_abs;
    end
  endfunction

  task automatic doorbell_slave_edge();
    db_addr_t aw;
    if (!rst_n) begin
      db_aw.delete();
      db_w.delete();
      db_b_due.delete();
      db_b_resp.delete();
      db_outstanding = 0;
      m_axi_bvalid <= 1'b0;
      m_awvalid_prev <= 1'b0;
      m_wvalid_prev <= 1'b0;
    end else begin
      if (m_axi_bready !== 1'b1)
        fail("m_axi_bready is low");
      if (m_axi_awvalid && !m_awvalid_prev && !m_axi_wvalid)
        fail("doorbell AWVALID rose without WVALID");
      if (m_axi_wvalid && !m_wvalid_prev && !m_axi_awvalid)
        fail("doorbell WVALID rose without AWVALID");
      m_awvalid_prev <= m_axi_awvalid && !m_axi_awready;
      m_wvalid_prev <= m_axi_wvalid && !m_axi_wready;

      if (m_axi_bvalid && m_axi_bready) begin
        void'(db_b_due.pop_front());
        void'(db_b_resp.pop_front());
        db_outstanding--;
      end
      if (m_axi_awvalid && m_axi_awready) begin
        aw.addr = m_axi_awaddr;
        aw.when = cycle;
        db_aw.push_back(aw);
        db_outstanding++;
        if (db_outstanding > db_outstanding_max)
          db_outstanding_max = db_outstanding;
        if (db_outstanding > 4)
          fail($sformatf("%0d doorbell writes outstanding", db_outstanding));
      end
      if (m_axi_wvalid && m_axi_wready)
        db_w.push_back('{data: m_axi_wdata, strb: m_axi_wstrb});
      while (db_aw.size() > 0 && db_w.size() > 0) begin
        doorbell_seen(db_aw.pop_front(), db_w.pop_front());
        db_b_due.push_back(cycle + range(STREAM_DOORBELL, 0, db_bresp_delay_max));
        if (db_error_budget > 0) begin
          db_error_budget--;
          expect_db_errors++;
          db_b_resp.push_back(db_error_resp);
        end else begin
          db_b_resp.push_back(RESP_OKAY);
        end
      end
      if (db_b_due.size() > 0 && db_b_due[0] <= cycle && !(m_axi_bvalid && !m_axi_bready)) begin
        m_axi_bvalid <= 1'b1;
        m_axi_bresp <= db_b_resp[0];
      end else if (!(m_axi_bvalid && !m_axi_bready)) begin
        m_axi_bvalid <= 1'b0;
        m_axi_bresp <= 2'(rand32(STREAM_DOORBELL));
      end
      m_axi_awready <= !chance(STREAM_DOORBELL, db_awready_stall_percent);
      m_axi_wready <= !chance(STREAM_DOORBELL, db_wready_stall_percent);
    end
  endtask

  // AGENTS
  // One process runs the agents in a fixed order on each edge, so that what
  // one leaves in the shared queues reaches the next alike in every build.
  always @(posedge clk) begin : agents
    raid_cmd_edge();
    raid_sg_edge();
    raid_cpl_edge();
    axi_read_channels_edge();
    axi_write_channels_edge();
    drive_models_edge();
    doorbell_slave_edge();
  end

  // HANDSHAKE RULES
  // A source holds valid and its payload until the transfer.
  logic [63:0]  cpl_hold_data;
  logic         cpl_hold = 0;
  logic [263:0] r_hold_data;
  logic         r_hold = 0;
  logic [9:0]   b_hold_data;
  logic         b_hold = 0;
  logic [63:0]  maw_hold_data;
  logic         maw_hold = 0;
  logic [71:0]  mw_hold_data;
  logic         mw_hold = 0;

  always @(posedge clk) begin : stability_checks
    if (!rst_n) begin
      cpl_hold <= 0;
      r_hold <= 0;
      b_hold <= 0;
      maw_hold <= 0;
      mw_hold <= 0;
    end else begin
      if (cpl_hold && (!rc_cpl_valid || rc_cpl_data != cpl_hold_data))
        fail("rc_cpl changed before its transfer");
      if (r_hold && (!s_axi_rvalid || {s_axi_rid, s_axi_rdata} != r_hold_data))
        fail("R beat changed before its transfer");
      if (b_hold && (!s_axi_bvalid || {s_axi_bid, s_axi_bresp} != b_hold_data))
        fail("B response changed before its transfer");
      if (maw_hold && (!m_axi_awvalid || m_axi_awaddr != maw_hold_data))
        fail("doorbell AW changed before its transfer");
      if (mw_hold && (!m_axi_wvalid || {m_axi_wstrb, m_axi_wdata} != mw_hold_data))
        fail("doorbell W changed before its transfer");
      cpl_hold <= rc_cpl_valid && !rc_cpl_ready;
      cpl_hold_data <= rc_cpl_data;
      r_hold <= s_axi_rvalid && !s_axi_rready;
      r_hold_data <= {s_axi_rid, s_axi_rdata};
      b_hold <= s_axi_bvalid && !s_axi_bready;
      b_hold_data <= {s_axi_bid, s_axi_bresp};
      maw_hold <= m_axi_awvalid && !m_axi_awready;
      maw_hold_data <= m_axi_awaddr;
      mw_hold <= m_axi_wvalid && !m_axi_wready;
      mw_hold_data <= {m_axi_wstrb, m_axi_wdata};
    end
  end

  // CORE RESET GUARD
  // Ports stay closed from the second edge of rst_n low until 256 edges after it rises.
  // At power-up rst_n has no falling edge, so the synchronizer only clears at the
  // first edge and the units at the second. The guard then starts at the third.
  int     reset_low_edges = 0;
  int     since_release = 1000;
  bit     reset_reached = 0;
  longint ready_cycle [string];

  always @(posedge clk) begin : reset_guard
    bit closed;
    if (!rst_n) begin
      reset_low_edges <= reset_low_edges + 1;
      since_release <= 0;
      if (reset_low_edges >= 2)
        reset_reached <= 1;
    end else begin
      reset_low_edges <= 0;
      if (since_release < 1000)
        since_release <= since_release + 1;
    end
    closed = (!rst_n && reset_low_edges >= (reset_reached ? 1 : 2)) || (rst_n && since_release < 256);
    if (closed) begin
      if (rc_cmd_ready || rc_sg_ready || s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("a ready is high during the core reset or clear (cmd %0b sg %0b aw %0b w %0b ar %0b)",
                       rc_cmd_ready, rc_sg_ready, s_axi_awready, s_axi_wready, s_axi_arready));
      if (rc_cpl_valid || s_axi_bvalid || s_axi_rvalid || m_axi_awvalid || m_axi_wvalid)
        fail($sformatf("a valid is high during the core reset or clear (cpl %0b b %0b r %0b maw %0b mw %0b)",
                       rc_cpl_valid, s_axi_bvalid, s_axi_rvalid, m_axi_awvalid, m_axi_wvalid));
    end
  end

  // ARREADY WITH NO READ OUTSTANDING
  // Once the ports are ready, a cycle that starts with every accepted read
  // beat transferred must have ARREADY high.
  longint read_beats_open = 0;
  longint idle_ar_cycles = 0;

  always @(posedge clk) begin : idle_arready_check
    longint opened;
    if (!rst_n) begin
      read_beats_open <= 0;
    end else begin
      if (since_release >= 264 && read_beats_open == 0) begin
        idle_ar_cycles++;
        if (!s_axi_arready)
          fail("arready low with no read beat outstanding");
      end
      opened = (s_axi_arvalid && s_axi_arready) ? longint'(s_axi_arlen) + 1 : 0;
      read_beats_open <= read_beats_open + opened - longint'(s_axi_rvalid && s_axi_rready);
    end
  end

  // APB MASTER
  bit apb_abort = 0;

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted);
    int waited;
    aborted = 0;
    rdata = '0;
    error = 0;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge pclk);
    if (apb_abort) begin
      aborted = 1;
      return;
    end
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      if (apb_abort) begin
        aborted = 1;
        return;
      end
      waited++;
      if (waited > 400)
        abort_run($sformatf("APB access to %h never ended", addr));
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_paddr <= 12'(rand32(STREAM_MAIN));
    apb_pwdata <= rand32(STREAM_MAIN);
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, input bit expect_error = 0);
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    apb_access(1, addr, data, rdata, error, aborted);
    if (error != expect_error)
      fail($sformatf("APB write %h to %h: PSLVERR %0b, expected %0b", data, addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, input bit expect_error = 0);
    bit error;
    bit aborted;
    apb_access(0, addr, '0, data, error, aborted);
    if (error != expect_error)
      fail($sformatf("APB read of %h: PSLVERR %0b, expected %0b", addr, error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    apb_read(addr, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // SEQUENCES
  // The main thread acts on falling edges and the forked feeders a quarter
  // period after rising ones, so that neither meets the agents or the other.
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic feeder_step();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  function automatic void clear_bench_state();
    cmd_queue.delete();
    sg_queue.delete();
    read_queue.delete();
    read_flight.delete();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    probe_done.delete();
    pending_reads = 0;
    pending_writes = 0;
    by_tag.delete();
    for (int d = 0; d < DRIVES; d++) begin
      outstanding[d] = 0;
      engine_order[d].delete();
      drive_order[d].delete();
      expect_sqe[d].delete();
      accepted_count[d] = 0;
      transferred_count[d] = 0;
      gen_skipped[d] = 0;
      gen_unknown[d] = 0;
      drive_flush_pending[d] = 0;
      flush_last_slot[d] = -1;
      engine_enabled[d] = 0;
      ctrl_shadow[d] = '0;
      drive_config[d].enabled = 0;
      drive_config[d].dstrd = 0;
      drive_config[d].active = 0;
      drive_config[d].sector_4k = 0;
      for (int i = 0; i < 4; i++)
        drive_config[d].nsid[i] = '0;
      db_base[d] = '0;
      disable_cycle[d] = 0;
      drive_reset_model(d);
    end
    for (int l = 0; l < LISTS; l++)
      list_holder[l] = -1;
    window_base = '0;
    expect_unexpected = 0;
    expect_db_errors = 0;
    expect_rejects = 0;
  endfunction

  // Asserts rst_n between clock edges and resets the RAID core and drive side with it.
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    rc_cmd_valid = 1'b0;
    rc_sg_valid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    m_axi_bvalid = 1'b0;
    clear_bench_state();
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      apb_read(REG_STATUS, data);
      polls++;
      if (polls > 100)
        abort_run("STATUS.READY never rose");
    end while (!data[0]);
  endtask

  task automatic write_window(logic [63:0] base);
    window_base = base;
    apb_write(REG_WINDOW_LO, base[31:0]);
    apb_write(REG_WINDOW_HI, base[63:32]);
  endtask

  // Sets up a drive's doorbells and namespaces, leaving it disabled.
  task automatic configure_drive(int d, logic [3:0] dstrd, logic [63:0] base, logic [3:0] active,
                                 logic [3:0] sector_4k);
    drive_config[d].dstrd = dstrd;
    drive_config[d].active = active;
    drive_config[d].sector_4k = sector_4k;
    db_base[d] = base;
    for (int i = 0; i < 4; i++) begin
      drive_config[d].nsid[i] = 32'h1 + 32'(i) + 32'(d * 16);
      apb_write(drive_reg(d, DRV_NSID0 + 4 * i), drive_config[d].nsid[i]);
    end
    apb_write(drive_reg(d, DRV_DB_LO), base[31:0]);
    apb_write(drive_reg(d, DRV_DB_HI), base[63:32]);
    ctrl_shadow[d] = {16'h0000, sector_4k, active, dstrd, 4'h0};
    apb_write(drive_reg(d, DRV_CTRL), ctrl_shadow[d]);
  endtask

  task automatic enable_drive(int d);
    drive_reset_model(d);
    dm_active[d] = 1;
    ctrl_shadow[d][0] = 1'b1;
    apb_write(drive_reg(d, DRV_CTRL), ctrl_shadow[d]);
    drive_config[d].enabled = 1;
    engine_enabled[d] = 1;
  endtask

  function automatic logic [63:0] default_db_base(int d);
    return 64'h0000_00F0_0000_0000 + 64'h1_0000 * d + ((d % 3 == 1) ? 64'h4 : 64'h0);
  endfunction

  // Configures drives 0 to count-1 with mixed strides and sector sizes and enables them.
  task automatic bring_up(int count);
    for (int d = 0; d < count; d++) begin
      configure_drive(d, 4'((d % 4 == 3) ? (d % 3) + 1 : 0), default_db_base(d), 4'b0111,
                      4'b0010 | ((d % 2) ? 4'b0100 : 4'b0000));
      enable_drive(d);
    end
  endtask

  task automatic start_run();
    core_reset_assert();
    presetn = 1'b0;
    wait_cycles(20);
    presetn = 1'b1;
    wait_cycles(5);
    core_reset_release();
    wait_ready();
    apb_check(REG_ID, ID_VALUE);
    write_window(64'h0000_0123_4566_0000);
  endtask

  // Marks a drive's outstanding commands for the flush that disabling it starts.
  function automatic void expect_flush(int d);
    dm_active[d] = 0;
    flush_last_slot[d] = -1;
    foreach (by_tag[tag]) begin
      nie_command c;
      c = by_tag[tag];
      if (c.drive == d && c.status == ST_SUCCESS && !c.posted) begin
        c.flushed = 1;
        drive_flush_pending[d]++;
        if (!c.fetched)
          gen_unknown[d]++;
        expect_rejects++;
        if (c.list_index >= 0)
          list_holder[c.list_index] = -1;
      end

      // A CQE that the scanner has not yet consumed is cleared by the flush.
      if (c.drive == d && c.status == ST_SUCCESS && c.posted)
        c.flush_or_drive = 1;
    end
    expect_sqe[d].delete();
    dm_ready[d].delete();
    dm_ready_cycle[d].delete();
    ctrl_shadow[d][0] = 1'b0;
    drive_config[d].enabled = 0;
    engine_enabled[d] = 0;

    // Doorbells stay legal until the write that disables the drive has ended.
    disable_cycle[d] = 64'h0FFF_FFFF_FFFF_FFFF;
  endfunction

  task automatic wait_flushed(int d);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      apb_read(drive_reg(d, DRV_STATE), data);
      polls++;
      if (polls > 200)
        abort_run($sformatf("drive %0d never finished its flush", d));
    end while (data[1]);
    if (data !== 32'h8000_0000)
      fail($sformatf("drive %0d: STATE %h after the flush, expected 80000000", d, data));
    foreach (by_tag[tag])
      if (by_tag[tag].drive == d && by_tag[tag].flushed)
        fail($sformatf("drive %0d: FLUSHING fell before the flush completion of tag %04h", d, tag));
    for (int s = 0; s < 32; s++)
      cq_shadow[d][s] = '0;
  endtask

  // Disables a drive, expects its flush, and waits for FLUSHING to fall.
  task automatic disable_drive(int d);
    expect_flush(d);
    apb_write(drive_reg(d, DRV_CTRL), ctrl_shadow[d]);
    disable_cycle[d] = cycle;
    wait_flushed(d);
  endtask

  // Waits until every command has completed and the drive side is quiet.
  task automatic wait_idle(int limit = 200000);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < 40) begin
      @(negedge clk);
      if (cmd_queue.size() == 0 && sg_queue.size() == 0 && by_tag.size() == 0
          && pending_reads == 0 && pending_writes == 0 && db_outstanding == 0)
        quiet++;
      else
        quiet = 0;
      waited++;
      if (waited > limit) begin
        foreach (by_tag[tag])
          $display("  outstanding tag %04h drive %0d status %04h fetched %0b posted %0b flushed %0b",
                   tag, by_tag[tag].drive, by_tag[tag].status, by_tag[tag].fetched,
                   by_tag[tag].posted, by_tag[tag].flushed);
        abort_run($sformatf("not idle after %0d cycles: %0d commands, %0d entries queued, %0d outstanding",
                            limit, cmd_queue.size(), sg_queue.size(), by_tag.size()));
      end
    end
  endtask

  // Counters stop at 0xFFFF.
  task automatic check_counters();
    apb_check(REG_UNEXPECTED, (expect_unexpected > 'hFFFF) ? 32'hFFFF : 32'(expect_unexpected));
    apb_check(REG_DB_ERRORS, (expect_db_errors > 'hFFFF) ? 32'hFFFF : 32'(expect_db_errors));
    apb_check(REG_REJECTS, (expect_rejects > 'hFFFF) ? 32'hFFFF : 32'(expect_rejects));
  endtask

  // Reads every register and compares it with the shadow.
  task automatic check_all_registers(int skip_drive = -1, int skip_offset = -1,
                                     logic [31:0] alternative = '0);
    logic [31:0] data;
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_STATUS, 32'h1);
    apb_check(REG_WINDOW_LO, {window_base[31:17], 17'h0});
    apb_check(REG_WINDOW_HI, window_base[63:32]);
    for (int d = 0; d < DRIVES; d++) begin
      for (int offset = 0; offset < 'h20; offset += 4) begin
        logic [31:0] expected;
        logic [31:0] mask;
        mask = '1;
        case (offset)
          DRV_CTRL:  begin expected = ctrl_shadow[d]; mask = 32'h0000_FFF1; end
          DRV_STATE: begin expected = {31'h0, engine_enabled[d]}; mask = 32'h0000_0003; end
          DRV_DB_LO: begin expected = {db_base[d][31:2], 2'b00}; mask = 32'hFFFF_FFFC; end
          DRV_DB_HI: expected = db_base[d][63:32];
          default:   expected = drive_config[d].nsid[(offset - DRV_NSID0) / 4];
        endcase
        apb_read(drive_reg(d, offset), data);
        if (d == skip_drive && offset == skip_offset && (data & mask) == (alternative & mask))
          continue;
        if ((data & mask) !== (expected & mask))
          fail($sformatf("drive %0d register +%02h reads %h, expected %h", d, offset, data, expected));
      end
    end
  endtask

  // COMMAND BUILDERS
  function automatic logic [63:0] random_page(int stream);
    logic [30:0] upper;
    upper = 31'(rand32(stream));
    return {1'b0, upper, rand32(stream)[31:12], 12'h000};
  endfunction

  function automatic logic [7:0] opcode_for(int stream, logic [1:0] direction);
    case (direction)
      2'b00: return chance(stream, 50) ? 8'h00 : 8'h84;
      2'b01: return chance(stream, 70) ? 8'h01 : 8'h05;
      2'b10: return chance(stream, 70) ? 8'h02 : 8'h86;
      default: return 8'h03;
    endcase
  endfunction

  // A command that passes every check and touches exactly pages pages.
  function automatic nie_command build_command(int stream, int d, int pages, int entries, logic [1:0] direction,
                                               int ns, int offset = -1);
    nie_command c;
    bit         sector_4k;
    longint     total;
    longint     low;
    longint     high;
    longint     bytes_before;
    int         cuts [$];
    int         run_pages [$];
    int         remaining;

    c = new();
    c.tag = take_tag();
    c.drive = d;
    c.opcode = opcode_for(stream, direction);
    c.reserved = 0;
    c.nsid = drive_config[d].nsid[ns];
    c.slba[47:32] = rand32(stream)[15:0];
    c.slba[31:0] = rand32(stream);
    sector_4k = drive_config[d].sector_4k[ns];
    if (direction == 2'b00) begin
      c.nlb = 16'(rand32(stream));
      return c;
    end
    if (entries > pages)
      entries = pages;
    if (entries < 1)
      entries = 1;

    if (offset < 0)
      offset = chance(stream, 40) ? 4 * range(stream, 1, 1023) : 0;
    if (sector_4k) begin
      if (pages == 1)
        offset = 0;
      total = (offset != 0) ? longint'(pages - 1) * 4096 : longint'(pages) * 4096;
    end else begin
      low = longint'(pages - 1) * 4096 - offset + 1;
      if (low < 1)
        low = 1;
      high = longint'(pages) * 4096 - offset;
      low = ((low + 511) / 512) * 512;
      high = (high / 512) * 512;
      total = low + 512 * longint'(range(stream, 0, int'((high - low) / 512)));
    end
    c.nlb = 16'(total / (sector_4k ? 4096 : 512) - 1);

    remaining = pages;
    for (int i = 0; i < entries; i++) begin
      int run;
      run = (i == entries - 1) ? remaining : range(stream, 1, remaining - (entries - 1 - i));
      run_pages.push_back(run);
      remaining -= run;
    end
    bytes_before = 0;
    for (int i = 0; i < entries; i++) begin
      logic [63:0] addr;
      longint      len;
      addr = random_page(stream) + ((i == 0) ? 64'(offset) : 64'h0);
      if (i < entries - 1)
        len = longint'(run_pages[i]) * 4096 - ((i == 0) ? offset : 0);
      else
        len = total - bytes_before;
      bytes_before += len;
      c.sg_addr.push_back(addr);
      c.sg_len.push_back(32'(len));
      c.sg_ignored.push_back(31'(rand32(stream)));
    end
    return c;
  endfunction

  // A 4 KiB-sector command whose entries are page aligned and each span the given pages.
  function automatic nie_command build_paged_command(int stream, int d, int ns, int entry_pages [$]);
    nie_command c;
    longint     total;
    c = new();
    c.tag = take_tag();
    c.drive = d;
    c.opcode = opcode_for(stream, 2'b10);
    c.reserved = 0;
    c.nsid = drive_config[d].nsid[ns];
    c.slba[47:32] = rand32(stream)[15:0];
    c.slba[31:0] = rand32(stream);
    total = 0;
    foreach (entry_pages[i]) begin
      c.sg_addr.push_back(random_page(stream));
      c.sg_len.push_back(32'(entry_pages[i] * 4096));
      c.sg_ignored.push_back(31'(rand32(stream)));
      total += longint'(entry_pages[i]) * 4096;
    end
    c.nlb = 16'(total / 4096 - 1);
    return c;
  endfunction

  function automatic nie_command random_command(int stream, int d, int max_pages = 16, int max_entries = 4);
    int         pages;
    int         entries;
    logic [1:0] direction;
    pages = range(stream, 1, max_pages);
    entries = range(stream, 1, max_entries);
    direction = chance(stream, 5) ? 2'b00 : (chance(stream, 50) ? 2'b01 : 2'b10);
    return build_command(stream, d, pages, entries, direction, range(stream, 1, 2));
  endfunction

  // Prints cycles per event over the middle half of a list of event cycles.
  function automatic real steady_rate(longint times [$]);
    int first;
    int last;
    if (times.size() < 8)
      return 0.0;
    first = times.size() / 4;
    last = (3 * times.size()) / 4;
    return real'(times[last] - times[first]) / real'(last - first);
  endfunction

  // DRIVE-SIDE PROBES
  task automatic wait_read(axi_read r);
    int waited;
    waited = 0;
    while (!r.done) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        abort_run($sformatf("read at %h never completed", r.addr));
    end
  endtask

  task automatic wait_write(axi_write w);
    int waited;
    waited = 0;
    while (!w.done) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        abort_run($sformatf("write at %h never completed", w.addr));
    end
  endtask

  // Reads and checks the responses, which the read channel predicts from the address.
  task automatic probe_read(logic [16:0] addr, int len, logic [2:0] size = 3'd5,
                            logic [1:0] burst = 2'b01, bit wait_done = 1);
    axi_read r;
    r = new();
    r.addr = addr;
    r.len = 8'(len);
    r.size = size;
    r.burst = burst;
    queue_read(r);
    if (wait_done)
      wait_read(r);
  endtask

  // Reads CQ entries of a quiet drive and compares them with what was posted.
  task automatic check_cq_contents(int d, int first_entry, int entries);
    axi_read r;
    int      beats;
    r = new();
    r.addr = 17'(32'h2000 * d + 32'h1000 + 32'h20 * (first_entry / 2));
    beats = (entries + 1) / 2;
    r.len = 8'(beats - 1);
    queue_read(r);
    wait_read(r);
    for (int e = 0; e < 2 * beats && first_entry / 2 * 2 + e < 32; e++) begin
      int          entry;
      logic [127:0] got;
      entry = first_entry / 2 * 2 + e;
      got = r.data[e / 2][128 * (e % 2) +: 128];
      if (r.resp[e / 2] == RESP_OKAY && got !== cq_shadow[d][entry])
        fail($sformatf("drive %0d CQ entry %0d reads %h, expected %h", d, entry, got, cq_shadow[d][entry]));
    end
  endtask

  task automatic probe_write(logic [16:0] addr, int len, logic [2:0] size = 3'd5,
                             logic [1:0] burst = 2'b01, logic [255:0] data = '0,
                             logic [31:0] strb = '1);
    axi_write w;
    w = new();
    w.addr = addr;
    w.len = 8'(len);
    w.size = size;
    w.burst = burst;
    for (int i = 0; i < 16; i++) begin
      w.data[i] = data;
      w.strb[i] = strb;
    end
    queue_write(w);
    wait_write(w);
  endtask

  // A beat of two CQEs with the expected phase and IDs that no command holds.
  function automatic logic [255:0] stray_cqes(int stream, int d);
    logic [127:0] low;
    logic [15:0]  cid;
    cid = unexpected_cid(stream, d);
    low = make_cqe(stream, d, cid, 15'h0000, rand32(stream));
    cid = unexpected_cid(stream, d);
    return {make_cqe(stream, d, cid, 15'h0000, rand32(stream)), low};
  endfunction

  // Waits until every command of a drive has been fetched and its list read.
  task automatic wait_fetched(int d, int count, int limit = 50000);
    int waited;
    waited = 0;
    while (dm_ready[d].size() < count) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        abort_run($sformatf("drive %0d: %0d of %0d commands fetched", d, dm_ready[d].size(), count));
    end
  endtask

  task automatic wait_completed(int tag, int limit = 50000);
    int waited;
    waited = 0;
    while (by_tag.exists(tag)) begin
      @(negedge clk);
      waited++;
      if (waited > limit)
        abort_run($sformatf("tag %04h never completed", tag));
    end
  endtask

  string fault_names [$] = '{"direction", "reserved", "namespace", "inactive", "address", "length",
                             "second_start", "first_end", "middle_end", "total_up", "total_down", "pages"};

  // Turns a valid command into one that fails a given check.
  function automatic nie_command broken_command(int stream, int d, string fault);
    nie_command c;
    int         last;
    c = build_command(stream, d, (fault == "pages") ? 66 : range(stream, 3, 8), 3, 2'b01, 0, 0);
    last = c.sg_addr.size() - 1;
    case (fault)
      "direction":    c.opcode = 8'h03;
      "reserved":     c.reserved = 4'h8;
      "namespace":    c.nsid = 32'hDEAD_0000 + 32'(d);
      "inactive":     c.nsid = drive_config[d].nsid[3];
      "address":      c.sg_addr[0] += 64'h2;
      "length":       c.sg_len[last] -= 32'h2;
      "second_start": c.sg_addr[1] += 64'h200;
      "first_end": begin
        c.sg_len[0] -= 32'h200;
        c.sg_len[1] += 32'h200;
      end
      "middle_end": begin
        c.sg_len[1] -= 32'h400;
        c.sg_len[last] += 32'h400;
      end
      "total_up":     c.nlb += 16'h1;
      "total_down":   c.nlb -= 16'h1;
      default: ;
    endcase
    return c;
  endfunction

  // RUNS
  task automatic run_workload();
    int total;
    bring_up(16);
    cqe_delay_max = 0;
    cmd_gap_percent = 0;
    sg_gap_percent = 0;
    total = 1600;
    for (int i = 0; i < total; i++)
      send_command(random_command(STREAM_MAIN, i % 16));
    cmd_cycles.delete();
    cpl_cycles.delete();
    wait_idle();
    $display("FIGURE cycles_per_submission %0.2f", steady_rate(cmd_cycles));
    $display("FIGURE cycles_per_completion %0.2f", steady_rate(cpl_cycles));
    if (cmd_cycles.size() < 1000 || cpl_cycles.size() < 1000)
      fail($sformatf("only %0d commands and %0d completions to measure", cmd_cycles.size(), cpl_cycles.size()));
    if (steady_rate(cmd_cycles) > 8.0 || steady_rate(cpl_cycles) > 8.0)
      fail("the engine is slower than one command and one completion every 8 cycles");
    check_counters();
  endtask

  task automatic run_prp_rate();
    real rate;
    bring_up(16);
    prp_measure = 1;
    for (int batch = 0; batch < 6; batch++) begin
      fetch_enabled = 0;
      for (int i = 0; i < 30; i++) begin
        int entry_pages [$];
        int entries;
        int pages;
        entries = range(STREAM_MAIN, 2, 4);
        pages = 0;
        for (int e = 0; e < entries; e++) begin
          entry_pages.push_back(2 * range(STREAM_MAIN, 1, 8));
          pages += entry_pages[e];
        end
        if (pages <= 64)
          send_command(build_paged_command(STREAM_MAIN, i % 16, 1, entry_pages));
      end
      while (sg_queue.size() > 0)
        @(negedge clk);
      fetch_enabled = 1;
      wait_idle();
    end
    wait_idle();
    prp_measure = 0;
    rate = (prp_cycles_sum > 0) ? real'(prp_pages_sum) / real'(prp_cycles_sum) : 0.0;
    $display("FIGURE prp_entries_per_cycle %0.2f", rate);
    $display("FIGURE prp_lanes 2");
    if (entries_timed < 200)
      fail($sformatf("only %0d list entries timed", entries_timed));
    if (entries_off_time > 0)
      fail($sformatf("%0d of %0d list entries taken off ceil(n / 2) cycles after the entry before",
                     entries_off_time, entries_timed));
    if (rate < 1.99 || rate > 2.01)
      fail($sformatf("PRP builder takes %0.2f pages a cycle, expected 2", rate));
    check_counters();
  endtask

  task automatic run_errors();
    nie_command c;
    nie_command behind;
    logic [31:0] data;
    string      faults [$];
    int         start_head;
    int         pages;
    int         entries;

    bring_up(16);

    // Drive-side errors on an idle drive, before its first CQE
    probe_write(17'h1C000, 0, 3'd5, 2'b00, stray_cqes(STREAM_MAIN, 14));
    probe_write(17'h1C000, 0, 3'd4, 2'b01, stray_cqes(STREAM_MAIN, 14));
    probe_write(17'h1C000, 16, 3'd5, 2'b01, stray_cqes(STREAM_MAIN, 14));
    probe_write(17'h1C000, 0, 3'd5, 2'b10, stray_cqes(STREAM_MAIN, 14));
    probe_write(17'h1BFE0, 1, 3'd5, 2'b01, stray_cqes(STREAM_MAIN, 14));
    probe_write(17'h1C000, 0, 3'd5, 2'b01, stray_cqes(STREAM_MAIN, 14), 32'h00FF_FF00);
    probe_write(17'h1C000, 0, 3'd5, 2'b01, stray_cqes(STREAM_MAIN, 14), 32'h0001_8000);
    check_cq_contents(14, 0, 4);
    probe_write(17'h1A000, 0);
    probe_write(17'h1A800, 0);
    probe_write(17'h1AC00, 1);
    probe_write(17'h1ABE0, 1);
    probe_write(17'h1B200, 3);
    probe_read(17'h1A800, 0);
    probe_read(17'h1ABE0, 2);
    probe_read(17'h1B1E0, 1);
    probe_read(17'h1BF00, 3);
    probe_read(17'h1A010, 1);
    probe_read(17'h1A000, 1, 3'd5, 2'b00);
    probe_read(17'h1A000, 1, 3'd5, 2'b10);
    probe_read(17'h1A000, 1, 3'd6, 2'b01);
    probe_read(17'h1A000, 16, 3'd5, 2'b01);
    probe_read(17'h1AFE0, 1);

    // A disabled drive answers SLVERR on its queues but still serves its lists
    disable_drive(15);
    probe_read(17'h1E000, 1);
    probe_read(17'h1EC00, 15);
    probe_read(17'h1F000, 0);
    probe_write(17'h1F000, 0, 3'd5, 2'b01, stray_cqes(STREAM_MAIN, 15));
    for (int i = 0; i < 3; i++) begin
      send_command(build_command(STREAM_MAIN, 15, 2, 1, 2'b10, 1));
      send_command(build_command(STREAM_MAIN, 15, 1, 1, 2'b00, 0));
    end

    // Each command check, in its order
    faults = fault_names;
    foreach (faults[i])
      for (int d = 0; d < 4; d++) begin
        send_command(broken_command(STREAM_MAIN, d, faults[i]));
        pages = range(STREAM_MAIN, 1, 4);
        entries = range(STREAM_MAIN, 1, 3);
        send_command(build_command(STREAM_MAIN, d, pages, entries, 2'b10, range(STREAM_MAIN, 0, 2)));
      end
    c = build_command(STREAM_MAIN, 2, 2, 2, 2'b01, 0);
    c.opcode = 8'h07;
    c.reserved = 4'h1;
    send_command(c);
    c = build_command(STREAM_MAIN, 3, 1, 1, 2'b00, 0);
    c.nsid = 32'hFFFF_FFFF;
    send_command(c);

    // Single-sector and whole-page commands in both sector sizes, and the 65-page limit
    for (int d = 0; d < 4; d++) begin
      send_command(build_command(STREAM_MAIN, d, 1, 1, 2'b01, 0, 0));
      c = build_command(STREAM_MAIN, d, 1, 1, 2'b10, 0, 0);
      c.nlb = 0;
      c.sg_len[0] = 32'd512;
      send_command(c);
      c = build_command(STREAM_MAIN, d, 1, 1, 2'b10, 1, 0);
      send_command(c);
      c = build_command(STREAM_MAIN, d, 1, 1, 2'b10, 1, 0);
      c.sg_len[0] = 32'd512;
      send_command(c);
      send_command(build_command(STREAM_MAIN, d, 65, 4, 2'b10, 0, 0));
      send_command(build_command(STREAM_MAIN, d, 65, 2, 2'b01, 1, 12));
      send_command(build_command(STREAM_MAIN, d, 65, 1, 2'b10, 0, 2048));
      c = build_command(STREAM_MAIN, d, 1, 1, 2'b01, 0, 0);
      c.nlb = 16'hFFFF;
      c.sg_len[0] = 32'h8000_0000;
      send_command(c);
    end
    wait_idle();

    // Rejected multi-page commands free their lists
    for (int i = 0; i < 33; i++)
      send_command(broken_command(STREAM_MAIN, i % 12, (i % 2) ? "total_up" : "total_down"));
    send_command(build_command(STREAM_MAIN, 5, 3, 1, 2'b10, 0));
    for (int i = 0; i < 33; i++)
      send_command(broken_command(STREAM_MAIN, 6, "total_up"));
    send_command(build_command(STREAM_MAIN, 6, 3, 2, 2'b01, 1));
    wait_idle();

    // Lists whose third page comes in the last step of an entry and whose next
    // entry fails the shape check take no list, so the good lists around them
    // keep to alternate PRP pairs
    begin
      nie_command good [$];
      int         entry_pages [$];
      int         bad_entry;
      entry_pages = '{8};
      good.push_back(build_paged_command(STREAM_MAIN, 4, 1, entry_pages));
      send_command(good[0]);
      for (int v = 0; v < 3; v++) begin
        case (v)
          0: begin entry_pages = '{3, 2, 1}; bad_entry = 1; end
          1: begin entry_pages = '{4, 2, 1}; bad_entry = 1; end
          default: begin entry_pages = '{1, 2, 2, 1}; bad_entry = 2; end
        endcase
        c = build_paged_command(STREAM_MAIN, 4, 1, entry_pages);
        c.sg_addr[bad_entry] += 64'h200;
        send_command(c);
        entry_pages = '{8};
        good.push_back(build_paged_command(STREAM_MAIN, 4, 1, entry_pages));
        send_command(good[good.size() - 1]);
      end
      wait_idle();
      $display("lists of the good commands around shape faults: %0d %0d %0d %0d", good[0].list_index,
               good[1].list_index, good[2].list_index, good[3].list_index);
      for (int i = 1; i < good.size(); i++)
        if (good[i].list_index < 0 || good[i - 1].list_index < 0)
          fail($sformatf("tag %04h or tag %04h was served without a list", good[i - 1].tag, good[i].tag));
        else if (good[i].list_index / 16 == good[i - 1].list_index / 16)
          fail($sformatf("tag %04h took list %0d, on the same PRP pair as list %0d of tag %04h before it",
                         good[i].tag, good[i].list_index, good[i - 1].list_index, good[i - 1].tag));
    end

    // SQ full: the drive reports a stale head, so the engine must stop at 31 entries
    apb_read(drive_reg(3, DRV_STATE), data);
    start_head = int'(data[20:16]);
    dm_freeze_head[3] = 1;
    dm_post_budget[3] = 0;
    for (int i = 0; i < 31; i++)
      send_command(build_command(STREAM_MAIN, 3, range(STREAM_MAIN, 1, 2), 1, 2'b10, 0));
    wait_fetched(3, 31);
    dm_post_budget[3] = 30;
    for (int i = 0; i < 20; i++)
      send_command(build_command(STREAM_MAIN, 3, 1, 1, 2'b01, 0));
    c = build_command(STREAM_MAIN, 4, 1, 1, 2'b10, 0);
    send_command(c);
    wait_cycles(3000);
    apb_read(drive_reg(3, DRV_STATE), data);
    if (data[12:8] != 5'(start_head + 31) || data[20:16] != 5'(start_head))
      fail($sformatf("drive 3 STATE %h with a full SQ, expected tail %0d and head %0d", data,
                     (start_head + 31) % 32, start_head));
    if (c.fetched)
      fail($sformatf("a command behind a full SQ went ahead of it (tag %04h transferred at cycle %0d)",
                     c.tag, c.issue_cycle));
    dm_freeze_head[3] = 0;
    dm_head_report[3] = dm_head_abs[3] % 32;
    dm_head_report_abs[3] = dm_head_abs[3];
    dm_post_budget[3] = -1;
    wait_idle();

    // All command IDs but one busy while the SQ is empty
    dm_post_budget[5] = 0;
    for (int i = 0; i < 31; i++)
      send_command(build_command(STREAM_MAIN, 5, 1, 1, 2'b01, 0));
    wait_fetched(5, 31);
    dm_unexpected_pending[5] = 1;
    dm_post_budget[5] = 1;
    wait_cycles(500);
    dm_post_budget[5] = -1;
    wait_idle();

    // Command IDs 0 to 7 and 31 free, the rest busy, and the SQ empty: commands
    // without data offered back to back must still go one every 4 cycles
    begin
      nie_command burst [$];
      int         waited;
      dm_post_budget[6] = 0;
      for (int i = 0; i < 31; i++)
        send_command(build_command(STREAM_MAIN, 6, 1, 1, 2'b00, 0));
      wait_fetched(6, 31);
      dm_post_below[6] = 8;
      dm_post_budget[6] = 8;
      waited = 0;
      while (outstanding[6] > 23) begin
        @(negedge clk);
        waited++;
        if (waited > 20000)
          abort_run($sformatf("drive 6: %0d commands outstanding, expected 23", outstanding[6]));
      end
      wait_cycles(100);

      // Fetches are held so that no SQ read meets the SQE writes
      fetch_enabled = 0;
      for (int i = 0; i < 8; i++) begin
        burst.push_back(build_command(STREAM_MAIN, 6, 1, 1, 2'b00, 0));
        send_command(burst[i]);
      end
      waited = 0;
      while (cmd_queue.size() > 0 && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(10);
      if (cmd_queue.size() > 0) begin
        fail($sformatf("drive 6: %0d of 8 commands not taken with IDs and SQ room free", cmd_queue.size()));
      end else begin
        string gaps;
        gaps = "";
        for (int i = 1; i < burst.size(); i++) begin
          gaps = {gaps, $sformatf(" %0d", burst[i].issue_cycle - burst[i - 1].issue_cycle)};
          if (burst[i].issue_cycle - burst[i - 1].issue_cycle > 4)
            fail($sformatf("drive 6: command %0d of %0d taken %0d cycles after the one before, with IDs and SQ room free",
                           i + 1, burst.size(), burst[i].issue_cycle - burst[i - 1].issue_cycle));
        end
        $display("drive 6 with IDs 8 to 30 busy took commands%s cycles apart", gaps);
      end
      fetch_enabled = 1;
      dm_post_below[6] = -1;
      dm_post_budget[6] = -1;
      wait_idle();
    end

    // List pool exhausted by valid commands, then released. Two-page commands of two
    // entries go first and must leave the whole pool to the three-page ones.
    dm_post_budget[7] = 0;
    dm_post_budget[8] = 0;
    for (int i = 0; i < 4; i++)
      send_command(build_command(STREAM_MAIN, 7, 2, 2, 2'b10, 0));
    for (int i = 0; i < 16; i++) begin
      send_command(build_command(STREAM_MAIN, 7, 3, 1, 2'b10, 0));
      send_command(build_command(STREAM_MAIN, 8, 3, 2, 2'b01, 1));
    end
    wait_fetched(7, 20);
    wait_fetched(8, 16);
    begin
      int held;
      held = 0;
      for (int l = 0; l < LISTS; l++)
        if (list_holder[l] != -1)
          held++;
      if (held != LISTS)
        fail($sformatf("only %0d lists held where all 32 should be", held));
    end
    // Two rejections held at rc_cpl fill the completion path ahead of them
    cpl_stall_percent = 100;
    wait_cycles(10);
    send_command(broken_command(STREAM_MAIN, 11, "namespace"));
    send_command(broken_command(STREAM_MAIN, 11, "namespace"));
    c = build_command(STREAM_MAIN, 9, 3, 1, 2'b10, 0);
    send_command(c);
    behind = build_command(STREAM_MAIN, 10, 3, 1, 2'b10, 0);
    send_command(behind);
    wait_cycles(3000);
    if (c.fetched || behind.fetched)
      fail("a 3-page command went ahead with all 32 lists held");

    // The flush of a drive gives up its command held for a list, keeps FLUSHING
    // set until that command's 0x0008 is transferred, and ends while every
    // list is still held
    expect_flush(9);
    apb_write(drive_reg(9, DRV_CTRL), ctrl_shadow[9]);
    disable_cycle[9] = cycle;
    wait_cycles(1000);
    apb_read(drive_reg(9, DRV_STATE), data);
    if (data[1:0] != 2'b10)
      fail($sformatf("drive 9 STATE %h with the completion of its held command not yet taken, expected FLUSHING", data));
    cpl_stall_percent = 0;
    wait_flushed(9);
    if (by_tag.exists(c.tag))
      fail($sformatf("drive 9: tag %04h held for a list outlived the flush", c.tag));
    wait_cycles(1000);
    if (behind.fetched)
      fail("drive 10 went ahead while drives 7 and 8 still held every list");
    dm_post_budget[7] = -1;
    enable_drive(9);
    wait_completed(behind.tag);
    dm_post_budget[8] = -1;
    wait_idle();

    // Doorbell errors, unexpected CQEs and a dropped partial half in traffic
    db_error_budget = 3;
    db_error_resp = RESP_SLVERR;
    dm_unexpected_pending[1] = 2;
    dm_unexpected_pending[2] = 2;
    dm_partial_next[0] = 1;
    dm_partial_next[9] = 1;
    for (int i = 0; i < 120; i++)
      send_command(random_command(STREAM_MAIN, i % 12, 6, 3));
    wait_idle();
    db_error_budget = 2;
    db_error_resp = RESP_DECERR;
    dm_unexpected_pending[1] = 2;
    dm_unexpected_pending[2] = 2;
    for (int i = 0; i < 60; i++)
      send_command(random_command(STREAM_MAIN, i % 12, 6, 3));
    wait_idle();
    check_counters();
    $display("unexpected CQEs: %0d free IDs, %0d stale generations, %0d with bits 15:13 set",
             unexpected_free, unexpected_stale, unexpected_high_bits);
    if (unexpected_free == 0 || unexpected_stale == 0 || unexpected_high_bits == 0)
      fail("not every kind of unexpected CQE was posted");
  endtask

  task automatic run_wrap();
    bring_up(4);
    cqe_group_percent = 50;
    cqe_delay_max = 40;
    for (int i = 0; i < 1100; i++)
      send_command(random_command(STREAM_MAIN, i % 4, 3, 2));
    wait_idle();
    for (int d = 0; d < 4; d++) begin
      logic [31:0] data;
      apb_read(drive_reg(d, DRV_STATE), data);
      if (data[12:8] != 5'(accepted_count[d]) || data[20:16] != 5'(accepted_count[d])
          || data[28:24] != 5'(dm_cq_tail_abs[d]) || data[31] != (((dm_cq_tail_abs[d] / 32) % 2) == 0)
          || data[1:0] != 2'b01)
        fail($sformatf("drive %0d STATE %h after %0d commands and %0d CQEs", d, data,
                       accepted_count[d], dm_cq_tail_abs[d]));
    end
    check_counters();
  endtask

  task automatic run_backpressure();
    bring_up(16);
    cmd_gap_percent = 30;
    sg_gap_percent = 30;
    cpl_stall_percent = 40;
    rready_stall_percent = 40;
    bready_stall_percent = 40;
    db_awready_stall_percent = 40;
    db_wready_stall_percent = 40;
    db_bresp_delay_max = 12;
    axi_gap_percent = 30;
    cqe_delay_max = 60;
    for (int i = 0; i < 500; i++) begin
      if (chance(STREAM_MAIN, 10))
      begin
        int d;
        d = range(STREAM_MAIN, 0, 15);
        send_command(broken_command(STREAM_MAIN, d, fault_names[range(STREAM_MAIN, 0, fault_names.size() - 1)]));
      end
      else
        send_command(random_command(STREAM_MAIN, range(STREAM_MAIN, 0, 15)));
    end
    wait_idle();

    // Completions held until the CQs fill, then released
    cpl_stall_percent = 100;
    for (int i = 0; i < 4 * 31; i++)
      send_command(random_command(STREAM_MAIN, i % 4, 4, 2));
    wait_cycles(4000);
    cpl_stall_percent = 40;
    wait_idle();

    // Slow doorbell responses, so that four writes are outstanding
    db_bresp_delay_max = 150;
    for (int i = 0; i < 200; i++)
      send_command(random_command(STREAM_MAIN, range(STREAM_MAIN, 0, 15), 4, 2));
    wait_idle();
    db_bresp_delay_max = 12;
    if (db_outstanding_max != 4)
      fail($sformatf("at most %0d doorbell writes were outstanding", db_outstanding_max));

    // Doorbells held so that unrung tails and heads pile up
    db_awready_stall_percent = 100;
    for (int i = 0; i < 200; i++)
      send_command(random_command(STREAM_MAIN, range(STREAM_MAIN, 4, 11), 4, 2));
    wait_cycles(3000);
    db_awready_stall_percent = 40;
    wait_idle();
    check_counters();
  endtask

  // Re-creates the queues of the first count drives after a core reset.
  task automatic after_reset_setup(int count);
    wait_ready();
    for (int d = 0; d < DRIVES; d++) begin
      logic [31:0] data;
      apb_read(drive_reg(d, DRV_STATE), data);
      if (data !== 32'h8000_0000)
        fail($sformatf("drive %0d STATE %h after the core reset", d, data));
    end
    for (int d = 0; d < DRIVES; d++)
      apb_check(drive_reg(d, DRV_CTRL), 32'h0, 32'h0000_FFF1);
    apb_check(REG_WINDOW_LO, 32'h0);
    check_counters();
    write_window(64'h0000_0123_4566_0000);
    bring_up(count);
  endtask

  longint first_transfer [string];
  longint first_ready [string];

  always @(posedge clk) begin : first_access_monitor
    if (rst_n) begin
      if (rc_cmd_ready && !first_ready.exists("cmd")) first_ready["cmd"] = cycle;
      if (rc_sg_ready && !first_ready.exists("sg")) first_ready["sg"] = cycle;
      if (s_axi_arready && !first_ready.exists("ar")) first_ready["ar"] = cycle;
      if (s_axi_awready && !first_ready.exists("aw")) first_ready["aw"] = cycle;
      if (s_axi_wready && !first_ready.exists("w")) first_ready["w"] = cycle;
      if (rc_cmd_valid && rc_cmd_ready && !first_transfer.exists("cmd")) first_transfer["cmd"] = cycle;
      if (rc_sg_valid && rc_sg_ready && !first_transfer.exists("sg")) first_transfer["sg"] = cycle;
      if (s_axi_arvalid && s_axi_arready && !first_transfer.exists("ar")) first_transfer["ar"] = cycle;
      if (s_axi_awvalid && s_axi_awready && !first_transfer.exists("aw")) first_transfer["aw"] = cycle;
      if (s_axi_wvalid && s_axi_wready && !first_transfer.exists("w")) first_transfer["w"] = cycle;
    end
  end

  // Resets the core with an APB access in flight, another during the reset and one just after.
  task automatic core_reset_in_traffic(string where);
    logic [31:0] data;
    bit          error;
    bit          aborted;
    longint      release_cycle;
    axi_write    w;

    $display("core reset %s at cycle %0d", where, cycle);
    fork
      apb_access(1, drive_reg(0, DRV_NSID0 + 12), 32'h1234_5678, data, error, aborted);
      begin
        repeat (3) @(posedge pclk);
        core_reset_assert();
      end
    join
    wait_cycles(20);
    apb_access(1, REG_WINDOW_LO, 32'hFFFE_0000, data, error, aborted);
    if (!error)
      fail("APB write during the core reset ended without PSLVERR");
    apb_access(0, REG_ID, '0, data, error, aborted);
    if (!error)
      fail("APB read during the core reset ended without PSLVERR");

    // Every port has a transfer waiting for the first ready cycle
    send_command(build_command(STREAM_MAIN, 0, 2, 2, 2'b10, 0));
    read_queue.delete();
    probe_read(17'h00000, 1, 3'd5, 2'b01, 0);
    w = new();
    w.addr = 17'h03000;
    w.strb[0] = '1;
    queue_write(w);
    first_transfer.delete();
    first_ready.delete();
    wait_cycles(30);
    core_reset_release();
    release_cycle = cycle;
    apb_access(0, REG_STATUS, '0, data, error, aborted);
    if (!error && data[0] && cycle - release_cycle < 256)
      fail($sformatf("STATUS.READY read 1 only %0d cycles after the core reset", cycle - release_cycle));
    apb_access(0, REG_ID, '0, data, error, aborted);
    if (error || data != ID_VALUE)
      fail($sformatf("second APB read after the core reset: %h, PSLVERR %0b", data, error));
    apb_check(REG_WINDOW_LO, 32'h0);
    wait_idle();
    foreach (first_ready[port])
      if (!first_transfer.exists(port) || first_transfer[port] != first_ready[port])
        fail($sformatf("port %s: ready at cycle %0d but first transfer at %0d", port, first_ready[port],
                       first_transfer.exists(port) ? first_transfer[port] : -1));
    if (first_ready.size() != 5)
      fail($sformatf("only %0d of 5 ports became ready after the core reset", first_ready.size()));
    else
      $display("ports ready %0d cycles after rst_n rose", first_ready["cmd"] - release_cycle);
    after_reset_setup(8);
  endtask

  task automatic run_core_reset();
    int waited;
    bring_up(8);
    fetch_burst_max = 8;
    cqe_group_percent = 100;

    // In a 16-beat read
    rready_stall_percent = 30;
    for (int i = 0; i < 200; i++)
      send_command(random_command(STREAM_MAIN, i % 8, 4, 2));
    for (int i = 0; i < 8; i++)
      probe_read(17'(32'h2000 * i + 32'h0C00), 15, 3'd5, 2'b01, 0);
    waited = 0;
    while (!(read_flight.size() > 0 && read_flight[0].len == 15 && read_flight[0].beat >= 3
             && read_flight[0].beat <= 12) && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("no 16-beat read to reset in");
    core_reset_in_traffic("in a 16-beat read");
    rready_stall_percent = 0;

    // In a multi-beat CQE write
    dm_post_budget[0] = 0;
    for (int i = 0; i < 4; i++)
      send_command(build_command(STREAM_MAIN, 0, 1, 1, 2'b10, 0));
    for (int i = 0; i < 100; i++)
      send_command(random_command(STREAM_MAIN, 1 + i % 7, 4, 2));
    wait_fetched(0, 4);
    axi_gap_percent = 80;
    dm_post_budget[0] = -1;
    dm_force_group[0] = 4;
    waited = 0;
    while (!(w_queue.size() > 0 && w_queue[0].kind == KIND_CQE && w_queue[0].len > 0
             && w_queue[0].beats_sent >= 1 && s_axi_wvalid) && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("no CQE burst to reset in");
    core_reset_in_traffic("in a CQE burst");
    axi_gap_percent = 0;

    // Between two entries of one list
    cqe_group_percent = 30;
    sg_gap_percent = 50;
    for (int i = 0; i < 200; i++)
      send_command(random_command(STREAM_MAIN, i % 8, 16, 4));
    waited = 0;
    while (!(rc_sg_valid && !rc_sg_ready && sg_queue.size() > 0 && !sg_queue[0].first)
           && waited < 50000) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= 50000)
      fail("no list to reset in");
    core_reset_in_traffic("between two entries of a list");
    sg_gap_percent = 0;

    // At random points of traffic
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 100; i++)
        send_command(random_command(STREAM_MAIN, i % 8, 16, 4));
      wait_cycles(range(STREAM_MAIN, 50, 1500));
      core_reset_in_traffic("at a random point");
    end

    // The re-enabled drives work, and each command pairs with its own list
    for (int i = 0; i < 200; i++)
      send_command(random_command(STREAM_MAIN, i % 8, 16, 4));
    wait_idle();
    check_counters();
  endtask

  bit feeding = 0;

  int feed_skip = -1;

  // Has the drive post exactly count CQEs in one write.
  task automatic post_group(int d, int count);
    int waited;
    dm_force_group[d] = count;
    waited = 0;
    while (dm_force_group[d] != 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000)
        abort_run($sformatf("drive %0d never posted a group of %0d", d, count));
    end
  endtask

  function automatic bit queued_for(int d);
    foreach (cmd_queue[i])
      if (cmd_queue[i].drive == d)
        return 1;
    return 0;
  endfunction

  task automatic feed_traffic(int drives);
    int d;
    while (feeding) begin
      d = range(STREAM_FEED, 0, drives - 1);
      if (cmd_queue.size() < 6 && d != feed_skip)
        send_command(random_command(STREAM_FEED, d, 6, 3));
      feeder_step();
    end
  endtask

  // Drops presetn a number of pclk edges into a register write, then checks every register.
  task automatic apb_reset_at(int edges, int d);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] rdata;
    bit          error;
    bit          aborted;
    logic [11:0] addr;

    addr = drive_reg(d, DRV_NSID0 + 12);
    old_value = drive_config[d].nsid[3];
    new_value = rand32(STREAM_MAIN);
    fork
      apb_access(1, addr, new_value, rdata, error, aborted);
      begin
        repeat (edges) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b0;
        apb_abort = 1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_paddr = 12'(rand32(STREAM_MAIN));
        apb_pwdata = rand32(STREAM_MAIN);
      end
    join
    if (!aborted)
      $display("presetn %0d edges into the write came after it ended", edges);
    repeat (3) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    apb_abort = 0;

    // The first access after presetn rises
    apb_read(addr, data);
    if (data != old_value && !(edges >= 1 && data == new_value))
      fail($sformatf("presetn %0d edges into a write left %h, expected %h%s", edges, data, old_value,
                     (edges >= 1) ? $sformatf(" or %h", new_value) : ""));
    drive_config[d].nsid[3] = data;
    check_all_registers();
  endtask

  // Read-only fields, unmapped addresses and the ignored address bits.
  task automatic check_register_rules();
    logic [31:0] data;
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'h0);
    apb_write(REG_UNEXPECTED, 32'hFFFF);
    apb_write(REG_DB_ERRORS, 32'hFFFF);
    apb_write(REG_REJECTS, 32'hFFFF);
    apb_write(drive_reg(3, DRV_STATE), 32'h0000_1F1F);
    apb_check(REG_ID, ID_VALUE);
    apb_check(REG_ID | 12'h003, ID_VALUE);
    apb_check(REG_STATUS, 32'h1, 32'h1);
    check_counters();
    apb_check(drive_reg(3, DRV_STATE), 32'h8000_0001, 32'h8000_0003);
    foreach (unmapped_addresses[i]) begin
      apb_write(unmapped_addresses[i], 32'hFFFF_FFFF, 1);
      apb_read(unmapped_addresses[i], data, 1);
      if (data != 0)
        fail($sformatf("unmapped address %h reads %h", unmapped_addresses[i], data));
    end
    apb_write(REG_WINDOW_HI | 12'h002, window_base[63:32]);
    apb_write(REG_WINDOW_LO | 12'h001, window_base[31:0] | 32'h0001_FFFF);
    apb_check(REG_WINDOW_LO, window_base[31:0]);
    apb_check(REG_WINDOW_HI, window_base[63:32]);
  endtask

  logic [11:0] unmapped_addresses [$] = '{12'h01C, 12'h020, 12'h0FC, 12'h300, 12'hFFC};

  task automatic run_apb_reset();
    bring_up(8);
    check_register_rules();
    feeding = 1;
    fork
      feed_traffic(8);
    join_none
    for (int edges = 0; edges < 9; edges++)
      apb_reset_at(edges, edges % 16);
    feeding = 0;
    wait_idle();
    check_counters();
  endtask

  // Stops two drives and lets their three-page commands hold the whole list pool.
  task automatic fill_list_pool(int first, int second);
    int held;
    dm_post_budget[first] = 0;
    dm_post_budget[second] = 0;
    for (int i = 0; i < 16; i++) begin
      send_command(build_command(STREAM_MAIN, first, 3, 1, 2'b10, 0));
      send_command(build_command(STREAM_MAIN, second, 3, 2, 2'b01, 1));
    end
    wait_fetched(first, 16);
    wait_fetched(second, 16);
    held = 0;
    for (int l = 0; l < LISTS; l++)
      if (list_holder[l] != -1)
        held++;
    if (held != LISTS)
      fail($sformatf("drives %0d and %0d hold %0d lists, expected all 32", first, second, held));
  endtask

  task automatic run_review();
    nie_command c;
    nie_command behind;
    logic [31:0] data;

    bring_up(16);
    for (int d = 0; d < DRIVES; d++) begin
      if ((32'h2000 * d) % 4096 != 0 || (32'h2000 * d + 32'h1000) % 4096 != 0
          || (window_base % 4096) != 0)
        fail($sformatf("drive %0d: queue base not page aligned", d));
    end

    // Fetch and post through every drive's pages, then read its CQ back
    for (int d = 0; d < DRIVES; d++)
      for (int i = 0; i < 3; i++)
        begin
          int pages;
          int entries;
          pages = range(STREAM_MAIN, 3, 9);
          entries = range(STREAM_MAIN, 1, 3);
          send_command(build_command(STREAM_MAIN, d, pages, entries, 2'b10, range(STREAM_MAIN, 0, 2)));
        end
    wait_idle();
    for (int d = 0; d < DRIVES; d++)
      check_cq_contents(d, 0, 4);

    // Two CQEs in one beat, and two across a beat boundary in one burst
    for (int d = 0; d < 4; d++) begin
      dm_post_budget[d] = 0;
      for (int i = 0; i < 6; i++)
        send_command(build_command(STREAM_MAIN, d, 1, 1, 2'b01, 0));
    end
    for (int d = 0; d < 4; d++) begin
      wait_fetched(d, 6);
      if (dm_cq_tail_abs[d] % 2 == 1)
        post_group(d, 1);
      post_group(d, 2);
      post_group(d, 1);
      post_group(d, 2);
      dm_post_budget[d] = -1;
    end
    wait_idle();
    if (cqe_pairs_in_beat == 0 || cqe_pairs_across_beats == 0)
      fail($sformatf("%0d CQE pairs in one beat and %0d across a beat boundary", cqe_pairs_in_beat,
                     cqe_pairs_across_beats));

    // Two writes before the scanner comes, and writes that meet its read
    for (int gap = 0; gap < 24; gap++) begin
      int d;
      d = gap % 16;
      dm_post_budget[d] = 0;
      send_command(build_command(STREAM_MAIN, d, 1, 1, 2'b10, 0));
      send_command(build_command(STREAM_MAIN, d, 1, 1, 2'b10, 0));
      wait_fetched(d, 2);
      dm_post_budget[d] = 1;
      wait_cycles(gap % 12);
      dm_post_budget[d] = -1;
      wait_idle();
    end

    // Back-to-back 16-beat reads with ready stalls while the engine writes SQEs and lists
    rready_stall_percent = 25;
    for (int i = 0; i < 200; i++)
      send_command(random_command(STREAM_MAIN, i % 16, 16, 4));
    for (int i = 0; i < 60; i++)
      probe_read(17'(32'h2000 * (i % 16) + 32'h0C00), 15, 3'd5, 2'b01, 0);
    wait_idle();

    wait_idle();
    rready_stall_percent = 0;

    // CQE writes and scanner reads win the CQ pair from back-to-back 16-beat CQ reads
    dm_post_budget[1] = 0;
    for (int i = 0; i < 8; i++)
      send_command(build_command(STREAM_MAIN, 1, 1, 1, 2'b10, 0));
    wait_fetched(1, 8);
    streaming = 1;
    fork
      stream_cq_reads(2);
    join_none
    wait_cycles(100);
    dm_post_budget[1] = -1;
    begin
      int waited;
      waited = 0;
      while (outstanding[1] > 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      if (outstanding[1] > 0)
        fail($sformatf("drive 1: %0d commands still outstanding after %0d cycles of CQ reads",
                       outstanding[1], waited));
      else
        $display("drive 1 completed under back-to-back CQ reads in %0d cycles", waited);
    end
    streaming = 0;
    wait_idle();

    // A large doorbell stride
    disable_drive(5);
    configure_drive(5, 4'd9, 64'h0000_0A00_0000_0004, 4'b0011, 4'b0000);
    enable_drive(5);
    for (int i = 0; i < 40; i++)
      send_command(random_command(STREAM_MAIN, 5, 4, 2));
    wait_idle();

    // Namespace fields and the stride changed while the drive is enabled
    ctrl_shadow[6][11:8] = 4'b1001;
    ctrl_shadow[6][15:12] = 4'b1000;
    ctrl_shadow[6][7:4] = 4'd2;
    drive_config[6].active = 4'b1001;
    drive_config[6].sector_4k = 4'b1000;
    drive_config[6].dstrd = 4'd2;
    apb_write(drive_reg(6, DRV_CTRL), ctrl_shadow[6]);
    for (int i = 0; i < 10; i++) begin
      send_command(build_command(STREAM_MAIN, 6, range(STREAM_MAIN, 1, 5), 2, 2'b01, 3));
      send_command(build_command(STREAM_MAIN, 6, range(STREAM_MAIN, 1, 5), 2, 2'b10, 0));
      send_command(build_command(STREAM_MAIN, 6, range(STREAM_MAIN, 1, 5), 2, 2'b10, 1));
    end
    wait_idle();

    // Flush with 16 multi-page commands outstanding, lists in a disabled drive's page
    disable_drive(0);
    probe_read(17'h00000, 1);
    probe_read(17'h01000, 0);
    probe_read(17'h00C00, 15);
    dm_post_budget[2] = 0;
    dm_post_budget[3] = 0;
    for (int i = 0; i < 16; i++) begin
      send_command(build_command(STREAM_MAIN, 2, 3, 2, 2'b10, 0));
      send_command(build_command(STREAM_MAIN, 3, 4, 1, 2'b01, 1));
    end
    wait_fetched(2, 16);
    wait_fetched(3, 16);
    if (list_holder[0] == -1 || list_holder[1] == -1)
      fail("lists 0 and 1 were not in use with the whole pool held");
    c = build_command(STREAM_MAIN, 4, 3, 1, 2'b10, 0);
    send_command(c);
    wait_cycles(1000);

    // Completions held back keep the flush running, and CTRL refuses writes meanwhile
    cpl_stall_percent = 100;
    wait_cycles(10);
    expect_flush(2);
    apb_write(drive_reg(2, DRV_CTRL), ctrl_shadow[2]);
    disable_cycle[2] = cycle;
    apb_read(drive_reg(2, DRV_STATE), data);
    if (data[1:0] != 2'b10)
      fail($sformatf("drive 2 STATE %h with its flush held, expected FLUSHING and not ENABLED", data));
    apb_write(drive_reg(2, DRV_CTRL), ctrl_shadow[2] | 32'h1, 1);
    apb_check(drive_reg(2, DRV_CTRL), ctrl_shadow[2], 32'h0000_FFF1);
    send_command(build_command(STREAM_MAIN, 2, 3, 2, 2'b10, 0));
    send_command(build_command(STREAM_MAIN, 2, 1, 1, 2'b00, 0));
    wait_cycles(200);
    cpl_stall_percent = 0;
    wait_flushed(2);
    wait_cycles(2000);
    if (by_tag.exists(c.tag) && !c.posted)
      fail("a 3-page command did not go ahead after a flush freed 16 lists");
    dm_post_budget[3] = -1;
    wait_idle();

    // Re-enabled from CQ entry 0 with phase 1
    enable_drive(2);
    check_cq_contents(2, 0, 32);
    for (int i = 0; i < 50; i++)
      send_command(random_command(STREAM_MAIN, 2, 8, 3));
    wait_idle();
    enable_drive(0);
    for (int i = 0; i < 20; i++)
      send_command(random_command(STREAM_MAIN, 0, 8, 3));
    wait_idle();

    // Flush of a drive whose command waits for a list that only stopped drives hold
    fill_list_pool(11, 12);
    c = build_command(STREAM_MAIN, 13, 40, 4, 2'b10, 0);
    send_command(c);
    behind = build_command(STREAM_MAIN, 14, 3, 1, 2'b01, 0);
    send_command(behind);
    wait_cycles(1000);
    if (c.fetched || behind.fetched)
      fail("a multi-page command went ahead with all 32 lists held by stopped drives");
    disable_drive(13);
    if (by_tag.exists(c.tag))
      fail($sformatf("drive 13: tag %04h waiting for a list outlived the flush", c.tag));
    wait_cycles(1000);
    if (behind.fetched)
      fail("drive 14 went ahead while stopped drives still held every list");
    disable_drive(11);
    disable_drive(12);
    wait_completed(behind.tag);
    enable_drive(11);
    enable_drive(12);
    enable_drive(13);
    fill_list_pool(11, 13);
    dm_post_budget[11] = -1;
    dm_post_budget[13] = -1;
    wait_idle();

    // Flushes of one drive while the others keep working
    feed_skip = 0;
    feeding = 1;
    fork
      feed_traffic(16);
    join_none
    for (int round = 0; round < 32; round++) begin
      int d;
      int count;
      d = (round * 5) % 16;
      feed_skip = d;
      wait_cycles(300);
      count = range(STREAM_MAIN, 1, 12);
      dm_post_budget[d] = range(STREAM_MAIN, 0, 3);
      for (int i = 0; i < count; i++)
        send_command(random_command(STREAM_MAIN, d, 8, 3));
      while (queued_for(d))
        @(negedge clk);
      wait_cycles(400);
      disable_drive(d);
      enable_drive(d);
    end
    feeding = 0;
    wait_idle();

    // Random reads over the whole window and writes outside the CQs, in traffic
    for (int i = 0; i < 200; i++)
      send_command(random_command(STREAM_MAIN, i % 16, 8, 3));
    for (int i = 0; i < 300; i++) begin
      axi_read  r;
      axi_write w;
      logic [31:0] fill;
      r = new();
      r.addr = 17'(rand32(STREAM_MAIN));
      r.len = 8'(chance(STREAM_MAIN, 80) ? range(STREAM_MAIN, 0, 15) : range(STREAM_MAIN, 16, 255));
      r.size = chance(STREAM_MAIN, 90) ? 3'd5 : 3'(range(STREAM_MAIN, 0, 7));
      r.burst = chance(STREAM_MAIN, 90) ? 2'b01 : 2'(range(STREAM_MAIN, 0, 3));
      queue_read(r);
      if (i % 3 == 0) begin
        w = new();
        w.addr[16:13] = 4'(range(STREAM_MAIN, 0, 15));
        w.addr[12:0] = chance(STREAM_MAIN, 50) ? 13'(range(STREAM_MAIN, 0, 32'h0FFF)) : 13'(range(STREAM_MAIN, 32'h1200, 32'h1FFF));
        w.len = 8'(chance(STREAM_MAIN, 90) ? range(STREAM_MAIN, 0, 15) : range(STREAM_MAIN, 16, 255));
        w.size = chance(STREAM_MAIN, 90) ? 3'd5 : 3'(range(STREAM_MAIN, 0, 7));
        w.burst = chance(STREAM_MAIN, 90) ? 2'b01 : 2'(range(STREAM_MAIN, 0, 3));
        for (int b = 0; b < 16; b++) begin
          fill = rand32(STREAM_MAIN);
          w.data[b] = {8{fill}};
          w.strb[b] = chance(STREAM_MAIN, 80) ? 32'hFFFF_FFFF : rand32(STREAM_MAIN);
        end
        queue_write(w);
      end
      while (read_queue.size() > 8)
        @(negedge clk);
    end
    wait_idle();
    check_counters();
  endtask

  bit streaming = 0;

  // Keeps 16-beat reads of a drive's CQ queued until streaming falls.
  task automatic stream_cq_reads(int d);
    while (streaming) begin
      if (read_queue.size() < 3)
        probe_read(17'(32'h2000 * d + 32'h1000), 15, 3'd5, 2'b01, 0);
      feeder_step();
    end
  endtask

  // Runs every counter past its stop: rejects, unexpected CQEs and doorbell errors at once.
  task automatic run_counters();
    nie_command c;
    int         sent;
    run_limit_cycles = 1500000;
    bring_up(4);
    db_error_budget = 70000;
    for (int d = 0; d < 4; d++)
      dm_unexpected_pending[d] = 17500;
    sent = 0;
    while (sent < 66000) begin
      if (cmd_queue.size() < 16) begin
        c = build_command(STREAM_MAIN, sent % 4, 1, 1, 2'b00, 0);
        c.nsid = 32'hFFFF_0000;
        send_command(c);
        sent++;
      end else begin
        @(negedge clk);
      end
    end
    wait_idle(1000000);
    $display("%0d rejects, %0d unexpected CQEs and %0d doorbell errors", expect_rejects,
             expect_unexpected, expect_db_errors);
    if (expect_rejects <= 'hFFFF || expect_unexpected <= 'hFFFF || expect_db_errors <= 'hFFFF)
      fail("a counter was not driven past its stop");
    check_counters();
  endtask

  // Feeds the reference model's PRP vectors through the engine and through this bench's model.
  task automatic run_prp_vectors();
    int          file;
    string       line;
    int          cases;
    int          drive;
    logic [63:0] values [$];

    write_window(64'h0000_0040_0002_0000);
    bring_up(16);
    file = $fopen("tests/cases/prp_vectors.txt", "r");
    if (file == 0)
      abort_run("tests/cases/prp_vectors.txt is missing");
    cases = 0;
    drive = 0;
    while (!$feof(file)) begin
      int          position;
      int          count;
      int          index;
      logic [63:0] value;
      nie_command  c;
      bit          ok;
      logic [63:0] prp2;
      int          list_entries;
      string       token;

      if ($fgets(line, file) == 0)
        break;
      if (line.len() == 0 || line[0] == "#")
        continue;
      values.delete();
      token = "";
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == " " || line[i] == "\t" || line[i] == "\n" || line[i] == "\r") begin
          if (token.len() > 0) begin
            void'($sscanf(token, "%h", value));
            values.push_back(value);
          end
          token = "";
        end else begin
          token = {token, string'(line[i])};
        end
      end
      if (token.len() > 0) begin
        void'($sscanf(token, "%h", value));
        values.push_back(value);
      end
      if (values.size() < 3)
        continue;

      c = new();
      c.tag = take_tag();
      c.drive = drive;
      c.opcode = 8'h02;
      c.reserved = 0;
      c.nsid = drive_config[drive].nsid[values[0] != 0 ? 1 : 0];
      c.slba = 48'(cases);
      c.nlb = 16'(values[1]);
      count = int'(values[2]);
      index = 3;
      for (int i = 0; i < count; i++) begin
        c.sg_addr.push_back(values[index]);
        c.sg_len.push_back(32'(values[index + 1]));
        c.sg_ignored.push_back(31'(rand32(STREAM_MAIN)));
        index += 2;
      end
      ok = values[index] != 0;
      c.evaluate(drive_config[drive], window_base);
      if (ok != (c.status == ST_SUCCESS) || (!ok && c.status != 15'(values[index + 1])))
        fail($sformatf("vector %0d: status %04h here, %0d/%04h in the vector", cases, c.status, ok,
                       values[index + 1]));
      if (ok) begin
        list_entries = int'(values[index + 4]);
        prp2 = c.list_used ? list_address(window_base, 0) : c.prp2;
        if (c.prp1 != values[index + 2] || prp2 != values[index + 3])
          fail($sformatf("vector %0d: PRP1 %h PRP2 %h here, %h %h in the vector", cases, c.prp1, prp2,
                         values[index + 2], values[index + 3]));
        if (list_entries != (c.list_used ? c.pages.size() - 1 : 0))
          fail($sformatf("vector %0d: %0d list entries in the vector", cases, list_entries));
        else
          for (int i = 0; i < list_entries; i++)
            if (c.pages[i + 1] != values[index + 5 + i])
              fail($sformatf("vector %0d: list entry %0d differs", cases, i));
      end
      send_command(c);
      cases++;
      drive = (drive + 1) % DRIVES;
    end
    $fclose(file);
    $display("%0d PRP vectors", cases);
    if (cases == 0)
      fail("no PRP vectors read");
    wait_idle();
    check_counters();
  endtask

  int run_limit_cycles = 400000;

  // WATCHDOG
  initial begin
    wait (cycle > 0);
    forever begin
      @(posedge clk);
      if (cycle > run_limit_cycles)
        abort_run($sformatf("watchdog: %s still running after %0d cycles", test_name, cycle));
    end
  end

  // MAIN
  initial begin
    int seed_value;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 1;
    seed = 32'(seed_value);
    seed_streams(seed);
    clear_bench_state();
    start_run();
    case (test_name)
      "workload":     run_workload();
      "prp_rate":     run_prp_rate();
      "errors":       run_errors();
      "wrap":         run_wrap();
      "backpressure": run_backpressure();
      "core_reset":   run_core_reset();
      "apb_reset":    run_apb_reset();
      "review":       run_review();
      "prp_vectors":  run_prp_vectors();
      "counters":     run_counters();
      default:        abort_run($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(20);
    finish_run();
  end

endmodule

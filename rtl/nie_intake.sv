// Command intake: checks commands, allocates command IDs and writes SQEs.
module nie_intake (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    init_done,

  // COMMANDS
  input  logic                    rc_cmd_valid,
  output logic                    rc_cmd_ready,
  input  logic [127:0]            rc_cmd_data,

  // DRIVE TABLES
  input  logic [15:0]             drive_enable,
  input  logic [15:0]             flushing,
  input  logic [15:0][3:0]        ns_active,
  input  logic [15:0][3:0]        ns_4k,
  input  logic [15:0][3:0][31:0]  ns_id,

  // PRP BUILDER
  output logic                    build_valid,
  input  logic                    build_ready,
  output logic                    build_discard,
  output logic [15:0]             build_nlb,
  output logic                    build_sector_4k,
  output logic [3:0]              build_drive,
  input  logic                    verdict_valid,
  output logic                    verdict_ready,
  output logic                    verdict_release,
  input  logic                    verdict_ok,
  input  logic [14:0]             verdict_status,
  input  logic [63:0]             verdict_prp1,
  input  logic [63:0]             verdict_prp2,
  input  logic                    verdict_list_used,
  input  logic [4:0]              verdict_list,

  // COMMAND ID TABLE
  output logic                    alloc_valid,
  input  logic                    alloc_ready,
  output logic [3:0]              alloc_drive,
  output logic [4:0]              alloc_slot,
  output logic [33:0]             alloc_entry,

  // SQ WRITES
  output logic                    sq_wr_valid,
  input  logic                    sq_wr_ready,
  output logic [1:0]              sq_wr_pair,
  output logic [7:0]              sq_wr_row,
  output logic [255:0]            sq_wr_data,

  // DOORBELL
  output logic                    sq_tail_valid,
  output logic [3:0]              sq_tail_drive,
  output logic [4:0]              sq_tail_value,

  // ENGINE COMPLETIONS
  output logic                    eng_cpl_valid,
  input  logic                    eng_cpl_ready,
  output logic [15:0]             eng_cpl_tag,
  output logic [14:0]             eng_cpl_status,

  // SCANNER
  output logic [15:0]             intake_busy,
  input  logic                    cid_free_valid,
  input  logic [3:0]              cid_free_drive,
  input  logic [4:0]              cid_free_slot,
  input  logic [15:0][4:0]        sq_head,
  input  logic [15:0]             flush_done,
  output logic [15:0][4:0]        sq_tail
);

  localparam logic [14:0] STATUS_INVALID_FIELD = 15'h4002;
  localparam logic [14:0] STATUS_SQ_DELETION = 15'h0008;
  localparam logic [14:0] STATUS_INVALID_NAMESPACE = 15'h400B;

  // DRIVE STATE
  logic [15:0][31:0] cid_free_map;
  logic [15:0][7:0]  generation;

  // WAITING COMMANDS
  typedef struct packed {
    logic        accept;
    logic        has_list;
    logic [15:0] tag;
    logic [3:0]  drive;
    logic [7:0]  opcode;
    logic [31:0] nsid;
    logic [47:0] lba;
    logic [15:0] nlb;
    logic [14:0] status;
  } waiting_t;

  waiting_t    vq [2];
  logic [1:0]  vq_count;
  logic        vq_rd_ptr;

  // INPUT REGISTER
  logic         in_valid;
  logic [127:0] in_cmd;
  logic         in_take;
  logic         cmd_ready;

  assign rc_cmd_ready = cmd_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      cmd_ready <= 1'b0;
    end else begin
      if (rc_cmd_valid && cmd_ready)
        in_valid <= 1'b1;
      else if (in_take)
        in_valid <= 1'b0;
      cmd_ready <= init_done && !(rc_cmd_valid && cmd_ready) && (!in_valid || in_take);
    end
  end

  // The register is empty whenever ready is high, so it loads without
  // rc_cmd_valid in its enable.
  always_ff @(posedge clk) begin
    if (cmd_ready)
      in_cmd <= rc_cmd_data;
  end

  // CHECK STAGE 1: DRIVE TABLE READ
  logic             chk_valid;
  logic [15:0]      chk_tag;
  logic [3:0]       chk_drive;
  logic [7:0]       chk_opcode;
  logic [31:0]      chk_nsid;
  logic [47:0]      chk_lba;
  logic [15:0]      chk_nlb;
  logic             chk_bad_field;
  logic             chk_drive_off;
  logic [3:0]       chk_ns_active;
  logic [3:0]       chk_ns_4k;
  logic [3:0][31:0] chk_ns_id;
  logic             chk_take;

  assign in_take = !chk_valid || chk_take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      chk_valid <= 1'b0;
    else if (in_take)
      chk_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_take) begin
      chk_tag <= in_cmd[15:0];
      chk_drive <= in_cmd[19:16];
      chk_opcode <= in_cmd[27:20];
      chk_nsid <= in_cmd[63:32];
      chk_lba <= in_cmd[111:64];
      chk_nlb <= in_cmd[127:112];
      chk_bad_field <= (in_cmd[21:20] == 2'b11) || (in_cmd[31:28] != 4'd0);
      chk_drive_off <= !drive_enable[in_cmd[19:16]] || flushing[in_cmd[19:16]];
      chk_ns_active <= ns_active[in_cmd[19:16]];
      chk_ns_4k <= ns_4k[in_cmd[19:16]];
      chk_ns_id <= ns_id[in_cmd[19:16]];
    end
  end

  // CHECK STAGE 2: NSID MATCH
  logic [3:0]  chk_hit;
  logic        chk_match;
  logic        chk_sector_4k;
  logic        chk_reject;
  logic [14:0] chk_status;

  always_comb begin
    chk_match = 1'b0;
    chk_sector_4k = 1'b0;
    for (int i = 3; i >= 0; i--) begin
      chk_hit[i] = chk_ns_active[i] && (chk_ns_id[i] == chk_nsid);
      if (chk_hit[i]) begin
        chk_match = 1'b1;
        chk_sector_4k = chk_ns_4k[i];
      end
    end
    chk_reject = 1'b1;
    if (chk_bad_field)
      chk_status = STATUS_INVALID_FIELD;
    else if (chk_drive_off)
      chk_status = STATUS_SQ_DELETION;
    else if (!chk_match)
      chk_status = STATUS_INVALID_NAMESPACE;
    else begin
      chk_status = 15'd0;
      chk_reject = 1'b0;
    end
  end

  // RESOURCE STAGE
  logic        res_valid;
  logic [15:0] res_tag;
  logic [3:0]  res_drive;
  logic [7:0]  res_opcode;
  logic [31:0] res_nsid;
  logic [47:0] res_lba;
  logic [15:0] res_nlb;
  logic        res_sector_4k;
  logic        res_reject;
  logic [14:0] res_status;
  logic        res_has_list;
  logic        res_take;
  logic [1:0]  res_settle;
  logic        res_room;
  logic        res_go;

  assign chk_take = !res_valid || res_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      res_settle <= 2'd0;
    end else begin
      if (chk_take)
        res_valid <= chk_valid;
      if (chk_take)
        res_settle <= 2'd0;
      else if (res_settle != 2'd3)
        res_settle <= res_settle + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_valid && chk_take) begin
      res_tag <= chk_tag;
      res_drive <= chk_drive;
      res_opcode <= chk_opcode;
      res_nsid <= chk_nsid;
      res_lba <= chk_lba;
      res_nlb <= chk_nlb;
      res_sector_4k <= chk_sector_4k;
      res_reject <= chk_reject;
      res_status <= chk_status;
      res_has_list <= (chk_opcode[1:0] != 2'b00);
    end
  end

  // ROOM CHECK
  // The check reads a snapshot two cycles old. SQ entries and IDs are taken
  // only by commands already past this stage, which the pending counts
  // cover, and each command waits for a fresh snapshot, so a stale view can
  // only be short of room.
  logic       vfy_valid;
  logic       vfy_accept;
  logic [3:0] vfy_drive;
  logic [1:0] vfy_same;
  logic       wr_valid;
  logic       wr_accept;
  logic [3:0] wr_drive;
  logic [4:0] room_tail;
  logic [4:0] room_head;
  logic [31:0] room_map;
  logic [1:0] room_pending_vfy;
  logic       room_pending_wr;
  logic [4:0] room_used;
  logic [1:0] room_pending;
  logic [5:0] room_free_count;

  always_ff @(posedge clk) begin
    room_tail <= sq_tail[res_drive];
    room_head <= sq_head[res_drive];
    room_map <= cid_free_map[res_drive];
    room_pending_vfy <= vfy_same;
    room_pending_wr <= wr_valid && wr_accept && (wr_drive == res_drive);
  end

  always_comb begin
    room_free_count = 6'd0;
    for (int i = 0; i < 32; i++)
      room_free_count = room_free_count + {5'd0, room_map[i]};
  end

  always_comb begin
    vfy_same = 2'd0;
    for (int i = 0; i < 2; i++) begin
      if ((2'(i) < vq_count) && vq[vq_rd_ptr ^ 1'(i)].accept && (vq[vq_rd_ptr ^ 1'(i)].drive == res_drive))
        vfy_same = vfy_same + 2'd1;
    end
  end

  assign room_used = room_tail - room_head;
  assign room_pending = room_pending_vfy + {1'b0, room_pending_wr};

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_room <= 1'b0;
    else
      res_room <= ({1'b0, room_used} + {4'd0, room_pending} <= 6'd30)
               && (room_free_count > {4'd0, room_pending_vfy});
  end

  // Builder start
  logic build_fire;

  assign res_go = res_valid && (res_reject || (res_settle == 2'd3 && res_room));
  assign build_valid = res_go && res_has_list && (vq_count != 2'd2);
  assign build_discard = res_reject;
  assign build_nlb = res_nlb;
  assign build_sector_4k = res_sector_4k;
  assign build_drive = res_drive;
  assign build_fire = build_valid && build_ready;
  assign res_take = res_has_list ? build_fire : (res_go && (vq_count != 2'd2));

  // VERDICT QUEUE
  // Two commands may wait here, so the builder can take the next list while
  // the head still waits for its verdict.
  logic        vq_wr_ptr;
  logic        vq_push;
  logic        vfy_has_list;
  logic [15:0] vfy_tag;
  logic [7:0]  vfy_opcode;
  logic [31:0] vfy_nsid;
  logic [47:0] vfy_lba;
  logic [15:0] vfy_nlb;
  logic [14:0] vfy_status;
  logic [1:0]  vfy_settle;
  logic [31:0] vfy_map;
  logic [4:0]  vfy_slot;
  logic        vfy_enabled;
  logic        vfy_done;
  logic        vfy_fire;

  assign vq_push = res_valid && res_take;
  assign vfy_valid = (vq_count != 2'd0);
  assign vfy_accept = vq[vq_rd_ptr].accept;
  assign vfy_has_list = vq[vq_rd_ptr].has_list;
  assign vfy_tag = vq[vq_rd_ptr].tag;
  assign vfy_drive = vq[vq_rd_ptr].drive;
  assign vfy_opcode = vq[vq_rd_ptr].opcode;
  assign vfy_nsid = vq[vq_rd_ptr].nsid;
  assign vfy_lba = vq[vq_rd_ptr].lba;
  assign vfy_nlb = vq[vq_rd_ptr].nlb;
  assign vfy_status = vq[vq_rd_ptr].status;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vq_count <= 2'd0;
      vq_rd_ptr <= 1'b0;
      vq_wr_ptr <= 1'b0;
      vfy_settle <= 2'd0;
    end else begin
      vq_count <= vq_count + {1'b0, vq_push} - {1'b0, vfy_fire};
      if (vq_push)
        vq_wr_ptr <= !vq_wr_ptr;
      if (vfy_fire)
        vq_rd_ptr <= !vq_rd_ptr;
      if (vfy_fire || (vq_push && (vq_count == 2'd0)))
        vfy_settle <= 2'd0;
      else if (vfy_settle != 2'd3)
        vfy_settle <= vfy_settle + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (vq_push) begin
      vq[vq_wr_ptr].accept <= !res_reject;
      vq[vq_wr_ptr].has_list <= res_has_list;
      vq[vq_wr_ptr].tag <= res_tag;
      vq[vq_wr_ptr].drive <= res_drive;
      vq[vq_wr_ptr].opcode <= res_opcode;
      vq[vq_wr_ptr].nsid <= res_nsid;
      vq[vq_wr_ptr].lba <= res_lba;
      vq[vq_wr_ptr].nlb <= res_nlb;
      vq[vq_wr_ptr].status <= res_status;
    end
  end

  // Lowest free slot and ENABLE of the head's drive. ENABLE is checked again
  // here so that a command held here when its drive is disabled is rejected
  // rather than written. The value is a cycle old. A command that still sees
  // the drive enabled is written, and the flush, which waits for it, then
  // completes it from the command ID table.
  always_ff @(posedge clk) begin
    vfy_enabled <= drive_enable[vfy_drive] && !flushing[vfy_drive];
    vfy_map <= cid_free_map[vfy_drive];
    vfy_slot <= 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (vfy_map[i])
        vfy_slot <= 5'(i);
    end
  end

  assign vfy_done = (vfy_settle == 2'd3) && (!vfy_has_list || verdict_valid);
  assign verdict_ready = vfy_valid && vfy_has_list && (vfy_settle == 2'd3) && !wr_valid;
  assign verdict_release = !(vfy_accept && vfy_enabled);
  assign vfy_fire = vfy_valid && vfy_done && !wr_valid;

  // WRITE STAGE
  logic        wr_checked;
  logic        wr_alloc_pending;
  logic        wr_row0_pending;
  logic        wr_row1_pending;
  logic [15:0] wr_tag;
  logic [14:0] wr_status;
  logic [4:0]  wr_slot;
  logic [4:0]  wr_tail;
  logic [7:0]  wr_generation;
  logic [7:0]  wr_opcode;
  logic [31:0] wr_nsid;
  logic [47:0] wr_lba;
  logic [15:0] wr_nlb;
  logic [63:0] wr_prp1;
  logic [63:0] wr_prp2;
  logic        wr_list_used;
  logic [4:0]  wr_list;
  logic        vfy_accepted;
  logic [14:0] vfy_final_status;
  logic        wr_post;
  logic        alloc_fire;
  logic        row_fire;
  logic        cpl_fire;

  always_comb begin
    vfy_accepted = 1'b0;
    if (!vfy_accept)
      vfy_final_status = vfy_status;
    else if (!vfy_enabled)
      vfy_final_status = STATUS_SQ_DELETION;
    else if (vfy_has_list && !verdict_ok)
      vfy_final_status = verdict_status;
    else begin
      vfy_final_status = 15'd0;
      vfy_accepted = 1'b1;
    end
  end

  assign alloc_fire = alloc_valid && alloc_ready;
  assign row_fire = sq_wr_valid && sq_wr_ready;
  assign cpl_fire = eng_cpl_valid && eng_cpl_ready;
  assign wr_post = wr_valid && wr_accept && !wr_alloc_pending && !wr_row0_pending && !wr_row1_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_checked <= 1'b0;
      wr_accept <= 1'b0;
      wr_alloc_pending <= 1'b0;
      wr_row0_pending <= 1'b0;
      wr_row1_pending <= 1'b0;
    end else if (vfy_fire) begin
      wr_valid <= 1'b1;
      wr_checked <= vfy_accept;
      wr_accept <= vfy_accepted;
      wr_alloc_pending <= vfy_accepted;
      wr_row0_pending <= vfy_accepted;
      wr_row1_pending <= vfy_accepted;
    end else begin
      if (alloc_fire)
        wr_alloc_pending <= 1'b0;
      if (row_fire && wr_row0_pending)
        wr_row0_pending <= 1'b0;
      else if (row_fire)
        wr_row1_pending <= 1'b0;
      if (wr_post || cpl_fire) begin
        wr_valid <= 1'b0;
        wr_checked <= 1'b0;
        wr_accept <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (vfy_fire) begin
      wr_drive <= vfy_drive;
      wr_tag <= vfy_tag;
      wr_status <= vfy_final_status;
      wr_slot <= vfy_slot;
      wr_tail <= sq_tail[vfy_drive];
      wr_generation <= generation[vfy_drive];
      wr_opcode <= vfy_opcode;
      wr_nsid <= vfy_nsid;
      wr_lba <= vfy_lba;
      wr_nlb <= vfy_nlb;
      wr_prp1 <= vfy_has_list ? verdict_prp1 : 64'd0;
      wr_prp2 <= vfy_has_list ? verdict_prp2 : 64'd0;
      wr_list_used <= vfy_has_list && verdict_list_used;
      wr_list <= verdict_list;
    end
  end

  // Table entry
  assign alloc_valid = wr_valid && wr_alloc_pending;
  assign alloc_drive = wr_drive;
  assign alloc_slot = wr_slot;
  assign alloc_entry = {4'd1, wr_generation, wr_list, wr_list_used, wr_tag};

  // SQE rows
  logic [255:0] sqe_row0;
  logic [255:0] sqe_row1;

  assign sqe_row0 = {wr_prp1, 128'd0, wr_nsid, 3'd0, wr_generation, wr_slot, 8'd0, wr_opcode};
  assign sqe_row1 = {112'd0, wr_nlb, 16'd0, wr_lba, wr_prp2};
  assign sq_wr_valid = wr_valid && (wr_row0_pending || wr_row1_pending);
  assign sq_wr_pair = wr_drive[3:2];
  assign sq_wr_row = {wr_drive[1:0], wr_tail, !wr_row0_pending};
  assign sq_wr_data = wr_row0_pending ? sqe_row0 : sqe_row1;

  // Tail post
  assign sq_tail_valid = wr_post;
  assign sq_tail_drive = wr_drive;
  assign sq_tail_value = wr_tail + 5'd1;

  // Engine completion
  assign eng_cpl_valid = wr_valid && !wr_accept;
  assign eng_cpl_tag = wr_tag;
  assign eng_cpl_status = wr_status;

  // DRIVES HELD FOR THE FLUSH
  // A command that passed its checks holds its drive's bit until its SQE is
  // posted or its rejection is taken. The mask is registered and so shows a
  // command a cycle late. The scanner first reads it two cycles after the
  // disable, which still covers a command checked just before the disable.
  logic [15:0] busy_next;

  always_comb begin
    busy_next = '0;
    for (int d = 0; d < 16; d++) begin
      if (chk_valid && !chk_drive_off && (chk_drive == 4'(d)))
        busy_next[d] = 1'b1;
      if (res_valid && !res_reject && (res_drive == 4'(d)))
        busy_next[d] = 1'b1;
      for (int i = 0; i < 2; i++) begin
        if (((vq_count == 2'd2) || ((vq_count == 2'd1) && (vq_rd_ptr == 1'(i)))) && vq[i].accept && (vq[i].drive == 4'(d)))
          busy_next[d] = 1'b1;
      end
      if (wr_valid && wr_checked && (wr_drive == 4'(d)))
        busy_next[d] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      intake_busy <= '0;
    else
      intake_busy <= busy_next;
  end

  // PER-DRIVE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_tail <= '0;
      cid_free_map <= '1;
      generation <= '0;
    end else begin
      for (int d = 0; d < 16; d++) begin
        if (flush_done[d]) begin
          sq_tail[d] <= 5'd0;
          cid_free_map[d] <= '1;
        end else begin
          if (wr_post && (wr_drive == 4'(d)))
            sq_tail[d] <= wr_tail + 5'd1;
          for (int s = 0; s < 32; s++) begin
            if (vfy_fire && vfy_accepted && (vfy_drive == 4'(d)) && (vfy_slot == 5'(s)))
              cid_free_map[d][s] <= 1'b0;
            else if (cid_free_valid && (cid_free_drive == 4'(d)) && (cid_free_slot == 5'(s)))
              cid_free_map[d][s] <= 1'b1;
          end
        end
        if (vfy_fire && vfy_accepted && (vfy_drive == 4'(d)))
          generation[d] <= generation[d] + 8'd1;
      end
    end
  end

endmodule

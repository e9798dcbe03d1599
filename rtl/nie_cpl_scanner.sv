// Completion queue scanner with the drive flush.
module nie_cpl_scanner (
  input  logic              clk,
  input  logic              rst_n,

  // CQ COMMITS
  input  logic              cq_commit_valid,
  input  logic [3:0]        cq_commit_drive,

  // CQ PAIR
  output logic              cq_rd_valid,
  input  logic              cq_rd_ready,
  output logic [7:0]        cq_rd_row,
  input  logic [255:0]      cq_rd_data,
  output logic              cq_clr_valid,
  input  logic              cq_clr_ready,
  output logic [7:0]        cq_clr_row,

  // COMMAND ID TABLE
  output logic              lookup_valid,
  input  logic              lookup_ready,
  output logic [3:0]        lookup_drive,
  output logic [4:0]        lookup_slot,
  input  logic [33:0]       lookup_entry,
  output logic              release_valid,
  input  logic              release_ready,
  output logic [3:0]        release_drive,
  output logic [4:0]        release_slot,

  // FREES
  output logic              cid_free_valid,
  output logic [3:0]        cid_free_drive,
  output logic [4:0]        cid_free_slot,
  output logic              list_free_valid,
  output logic [4:0]        list_free_index,

  // COMPLETIONS
  output logic              drv_cpl_valid,
  input  logic              drv_cpl_ready,
  output logic              drv_cpl_engine,
  output logic [15:0]       drv_cpl_tag,
  output logic [14:0]       drv_cpl_status,
  output logic [31:0]       drv_cpl_dw0,

  // CQ HEAD DOORBELL
  output logic              cq_head_valid,
  output logic [3:0]        cq_head_drive,
  output logic [4:0]        cq_head_value,

  // FLUSH
  input  logic [15:0]       flush_start,
  input  logic [15:0]       intake_busy,
  output logic [15:0]       flushing,
  output logic [15:0]       flush_done,

  // DRIVE STATE
  output logic [15:0][4:0]  sq_head,
  output logic [15:0][4:0]  cq_head,
  output logic [15:0]       cq_phase,
  output logic              unexpected_inc
);

  localparam int QUEUE_DEPTH = 4;

  typedef enum logic [2:0] {
    FLUSH_IDLE,
    FLUSH_INTAKE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_CLEAR,
    FLUSH_DONE
  } flush_state_t;

  // Per drive
  logic [15:0]       pending;
  logic [15:0]       in_flight;

  // Read pick
  logic [15:0]       eligible;
  logic [15:0]       upper;
  logic              upper_any;
  logic [3:0]        upper_pick;
  logic              lower_any;
  logic [3:0]        lower_pick;
  logic [3:0]        pick;
  logic [3:0]        last_drive;
  logic              scan_hold;
  logic [3:0]        occupancy;
  logic              load_read;
  logic              read_granted;

  // Read pipeline
  logic [3:0]        read_drive;
  logic              read_odd;
  logic              s1_valid;
  logic [3:0]        s1_drive;
  logic              s1_odd;
  logic              s2_valid;
  logic [3:0]        s2_drive;
  logic              s2_odd;
  logic [127:0]      s2_entry;

  // Phase check stage
  logic              c_valid;
  logic              c_match;
  logic [3:0]        c_drive;
  logic [15:0]       c_cid;
  logic [14:0]       c_status;
  logic [31:0]       c_dw0;
  logic [4:0]        c_sq_head;
  logic [4:0]        c_next_head;
  logic              c_push;

  // CQE queue
  logic [QUEUE_DEPTH-1:0][3:0]  queue_drive;
  logic [QUEUE_DEPTH-1:0][15:0] queue_cid;
  logic [QUEUE_DEPTH-1:0][14:0] queue_status;
  logic [QUEUE_DEPTH-1:0][31:0] queue_dw0;
  logic [1:0]        queue_write;
  logic [1:0]        queue_read;
  logic [2:0]        queue_count;
  logic              queue_pop;

  // Lookup and check
  logic              lookup_busy;
  logic              load_lookup;
  logic              l1_valid;
  logic              l2_valid;
  logic              lookup_engine;
  logic [10:0]       lookup_cid_high;
  logic              entry_hit;
  logic              e_valid;
  logic              e_hit;
  logic              e_cpl_done;
  logic              e_release_done;
  logic              e_list_used;
  logic [4:0]        e_list_index;
  logic              e_finish;
  logic              release_taken;

  // Flush
  flush_state_t      flush_state;
  logic [3:0]        flush_drive;
  logic [4:0]        walk_slot;
  logic              walk_issued;
  logic [3:0]        clear_index;
  logic              flush_pick_any;
  logic [3:0]        flush_pick;
  logic              pipe_empty;

  // READ PICK
  assign eligible = pending & ~in_flight;

  always_comb begin
    for (int d = 0; d < 16; d++)
      upper[d] = eligible[d] && (4'(d) > last_drive);
  end

  always_comb begin
    upper_any = 1'b0;
    upper_pick = '0;
    lower_any = 1'b0;
    lower_pick = '0;
    for (int d = 15; d >= 0; d--) begin
      if (upper[d]) begin
        upper_any = 1'b1;
        upper_pick = 4'(d);
      end
      if (eligible[d]) begin
        lower_any = 1'b1;
        lower_pick = 4'(d);
      end
    end
  end

  assign pick = upper_any ? upper_pick : lower_pick;

  // A read starts only while the queue has room for every read in flight, because each may still push a CQE.
  // A new read also waits for the last one's grant, which keeps the banks' ready off the pick path.
  assign occupancy = 4'(queue_count) + 4'(cq_rd_valid) + 4'(s1_valid) + 4'(s2_valid) + 4'(c_valid);
  assign scan_hold = flush_state != FLUSH_IDLE && flush_state != FLUSH_INTAKE;
  assign read_granted = cq_rd_valid && cq_rd_ready;
  assign load_read = lower_any && !scan_hold && occupancy < 4'(QUEUE_DEPTH) && !cq_rd_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_drive <= '0;
    else if (load_read)
      last_drive <= pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cq_rd_valid <= 1'b0;
    else if (load_read)
      cq_rd_valid <= 1'b1;
    else if (cq_rd_ready)
      cq_rd_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (load_read) begin
      read_drive <= pick;
      read_odd <= cq_head[pick][0];
      cq_rd_row <= {pick, cq_head[pick][4:1]};
    end
  end

  // PENDING AND IN-FLIGHT FLAGS
  // A commit in the cycle of the grant keeps the flag set. That costs at most one extra read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      in_flight <= '0;
    end else begin
      for (int d = 0; d < 16; d++) begin
        if (read_granted && read_drive == 4'(d))
          pending[d] <= 1'b0;
        if (c_valid && c_match && c_drive == 4'(d))
          pending[d] <= 1'b1;
        if (cq_commit_valid && cq_commit_drive == 4'(d))
          pending[d] <= 1'b1;
        if (flush_state == FLUSH_DONE && flush_drive == 4'(d))
          pending[d] <= 1'b0;

        if (load_read && pick == 4'(d))
          in_flight[d] <= 1'b1;
        if (c_valid && c_drive == 4'(d))
          in_flight[d] <= 1'b0;
      end
    end
  end

  // READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s1_valid <= read_granted;
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_drive <= read_drive;
    s1_odd <= read_odd;
    s2_drive <= s1_drive;
    s2_odd <= s1_odd;
  end

  assign s2_entry = s2_odd ? cq_rd_data[255:128] : cq_rd_data[127:0];

  // PHASE CHECK
  always_ff @(posedge clk) begin
    if (!rst_n)
      c_valid <= 1'b0;
    else
      c_valid <= s2_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      c_match <= s2_entry[112] == cq_phase[s2_drive];
      c_drive <= s2_drive;
      c_dw0 <= s2_entry[31:0];
      c_sq_head <= s2_entry[68:64];
      c_cid <= s2_entry[111:96];
      c_status <= s2_entry[127:113];
    end
  end

  assign c_push = c_valid && c_match;
  assign c_next_head = cq_head[c_drive] + 5'd1;

  // DRIVE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cq_head <= '0;
      cq_phase <= '1;
      sq_head <= '0;
    end else if (flush_state == FLUSH_DONE) begin
      cq_head[flush_drive] <= '0;
      cq_phase[flush_drive] <= 1'b1;
      sq_head[flush_drive] <= '0;
    end else if (c_push) begin
      cq_head[c_drive] <= c_next_head;
      sq_head[c_drive] <= c_sq_head;
      if (c_next_head == 5'd0)
        cq_phase[c_drive] <= !cq_phase[c_drive];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cq_head_valid <= 1'b0;
    else
      cq_head_valid <= c_push;
  end

  always_ff @(posedge clk) begin
    if (c_push) begin
      cq_head_drive <= c_drive;
      cq_head_value <= c_next_head;
    end
  end

  // CQE QUEUE
  always_ff @(posedge clk) begin
    if (c_push) begin
      queue_drive[queue_write] <= c_drive;
      queue_cid[queue_write] <= c_cid;
      queue_status[queue_write] <= c_status;
      queue_dw0[queue_write] <= c_dw0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (c_push)
        queue_write <= queue_write + 2'd1;
      if (queue_pop)
        queue_read <= queue_read + 2'd1;
      if (c_push && !queue_pop)
        queue_count <= queue_count + 3'd1;
      else if (!c_push && queue_pop)
        queue_count <= queue_count - 3'd1;
    end
  end

  // The read credit bounds the queue and the reads in flight together, so the queue never overflows.
  assert property (@(posedge clk) disable iff (!rst_n) occupancy <= 4'(QUEUE_DEPTH))
    else $error("CQE queue overflow");

  // LOOKUP
  // Lookups run one at a time. A CQE that repeats a command ID then finds its slot already released.
  assign lookup_busy = lookup_valid || l1_valid || l2_valid || e_valid;
  assign queue_pop = !lookup_busy && flush_state != FLUSH_WALK && queue_count != 3'd0;
  assign load_lookup = queue_pop || (!lookup_busy && flush_state == FLUSH_WALK && !walk_issued);

  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_valid <= 1'b0;
    else if (load_lookup)
      lookup_valid <= 1'b1;
    else if (lookup_ready)
      lookup_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      lookup_engine <= 1'b0;
      lookup_drive <= queue_drive[queue_read];
      lookup_slot <= queue_cid[queue_read][4:0];
      lookup_cid_high <= queue_cid[queue_read][15:5];
      drv_cpl_status <= queue_status[queue_read];
      drv_cpl_dw0 <= queue_dw0[queue_read];
    end else if (load_lookup) begin
      lookup_engine <= 1'b1;
      lookup_drive <= flush_drive;
      lookup_slot <= walk_slot;
      lookup_cid_high <= '0;
      drv_cpl_status <= 15'h0008;
      drv_cpl_dw0 <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
    end else begin
      l1_valid <= lookup_valid && lookup_ready;
      l2_valid <= l1_valid;
    end
  end

  // ENTRY CHECK
  always_comb begin
    if (lookup_engine)
      entry_hit = lookup_entry[33:30] == 4'd1;
    else
      entry_hit = lookup_cid_high[10:8] == 3'd0 && lookup_entry[33:30] == 4'd1 && lookup_entry[29:22] == lookup_cid_high[7:0];
  end

  assign e_finish = e_valid && (!e_hit || ((e_cpl_done || drv_cpl_ready) && (e_release_done || release_ready)));

  always_ff @(posedge clk) begin
    if (!rst_n)
      e_valid <= 1'b0;
    else if (l2_valid)
      e_valid <= 1'b1;
    else if (e_finish)
      e_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (l2_valid) begin
      e_hit <= entry_hit;
      drv_cpl_tag <= lookup_entry[15:0];
      e_list_used <= lookup_entry[16];
      e_list_index <= lookup_entry[21:17];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_cpl_done <= 1'b0;
      e_release_done <= 1'b0;
    end else if (l2_valid || e_finish) begin
      e_cpl_done <= 1'b0;
      e_release_done <= 1'b0;
    end else begin
      if (drv_cpl_valid && drv_cpl_ready)
        e_cpl_done <= 1'b1;
      if (release_taken)
        e_release_done <= 1'b1;
    end
  end

  assign drv_cpl_valid = e_valid && e_hit && !e_cpl_done;
  assign drv_cpl_engine = lookup_engine;
  assign release_valid = e_valid && e_hit && !e_release_done;
  assign release_drive = lookup_drive;
  assign release_slot = lookup_slot;
  assign release_taken = release_valid && release_ready;

  // FREES AND COUNTS
  // Free the command ID only after its release is written. An earlier free could let a new allocation be overwritten.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cid_free_valid <= 1'b0;
      list_free_valid <= 1'b0;
      unexpected_inc <= 1'b0;
    end else begin
      cid_free_valid <= release_taken;
      list_free_valid <= release_taken && e_list_used;
      unexpected_inc <= l2_valid && !entry_hit && !lookup_engine;
    end
  end

  always_ff @(posedge clk) begin
    if (release_taken) begin
      cid_free_drive <= release_drive;
      cid_free_slot <= release_slot;
      list_free_index <= e_list_index;
    end
  end

  // FLUSH QUEUE
  always_comb begin
    flush_pick_any = 1'b0;
    flush_pick = '0;
    for (int d = 15; d >= 0; d--) begin
      if (flushing[d]) begin
        flush_pick_any = 1'b1;
        flush_pick = 4'(d);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flushing <= '0;
      flush_done <= '0;
    end else begin
      flush_done <= '0;
      for (int d = 0; d < 16; d++) begin
        if (flush_start[d])
          flushing[d] <= 1'b1;
        if (flush_state == FLUSH_DONE && flush_drive == 4'(d)) begin
          flushing[d] <= 1'b0;
          flush_done[d] <= 1'b1;
        end
      end
    end
  end

  // FLUSH SEQUENCE
  assign pipe_empty = !cq_rd_valid && !s1_valid && !s2_valid && !c_valid && queue_count == 3'd0 && !lookup_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_state <= FLUSH_IDLE;
      cq_clr_valid <= 1'b0;
      walk_issued <= 1'b0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_pick_any)
            flush_state <= FLUSH_INTAKE;
        end
        FLUSH_INTAKE: begin
          if (!intake_busy[flush_drive])
            flush_state <= FLUSH_DRAIN;
        end
        FLUSH_DRAIN: begin
          walk_issued <= 1'b0;
          if (pipe_empty)
            flush_state <= FLUSH_WALK;
        end
        FLUSH_WALK: begin
          if (load_lookup && walk_slot == 5'd31)
            walk_issued <= 1'b1;
          if (walk_issued && !lookup_busy) begin
            flush_state <= FLUSH_CLEAR;
            cq_clr_valid <= 1'b1;
          end
        end
        FLUSH_CLEAR: begin
          if (cq_clr_ready && clear_index == 4'd15) begin
            flush_state <= FLUSH_DONE;
            cq_clr_valid <= 1'b0;
          end
        end
        default: begin
          flush_state <= FLUSH_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_IDLE)
      flush_drive <= flush_pick;
  end

  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_DRAIN)
      walk_slot <= '0;
    else if (flush_state == FLUSH_WALK && load_lookup)
      walk_slot <= walk_slot + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (flush_state == FLUSH_WALK)
      clear_index <= '0;
    else if (cq_clr_valid && cq_clr_ready)
      clear_index <= clear_index + 4'd1;
  end

  assign cq_clr_row = {flush_drive, clear_index};

endmodule

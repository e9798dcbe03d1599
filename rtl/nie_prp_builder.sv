// PRP builder: checks scatter lists, fills PRP1 and PRP2 and writes PRP lists.
module nie_prp_builder #(
  parameter int PRP_LANES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          init_done,
  input  logic [63:17]  window_base,

  // COMMAND START
  input  logic          build_valid,
  output logic          build_ready,
  input  logic          build_discard,
  input  logic [15:0]   build_nlb,
  input  logic          build_sector_4k,
  input  logic [3:0]    build_drive,

  // DRIVE STATE
  input  logic [15:0]   drive_enable,

  // SCATTER ENTRIES
  input  logic          rc_sg_valid,
  output logic          rc_sg_ready,
  input  logic [127:0]  rc_sg_data,

  // VERDICT
  output logic          verdict_valid,
  input  logic          verdict_ready,
  input  logic          verdict_release,  // frees the list at the transfer
  output logic          verdict_ok,
  output logic [14:0]   verdict_status,
  output logic [63:0]   verdict_prp1,
  output logic [63:0]   verdict_prp2,
  output logic          verdict_list_used,
  output logic [4:0]    verdict_list,

  // LIST ROW WRITES
  output logic          prp_wr_valid,
  input  logic          prp_wr_ready,
  output logic          prp_wr_pair,
  output logic [7:0]    prp_wr_row,
  output logic [255:0]  prp_wr_data,

  // LIST FREES
  input  logic          list_free_valid,
  input  logic [4:0]    list_free_index
);

  localparam int LANES = PRP_LANES;
  localparam logic [14:0] STATUS_SHAPE = 15'h4013;
  localparam logic [14:0] STATUS_SIZE = 15'h4002;
  localparam logic [14:0] STATUS_SQ_DELETION = 15'h0008;
  localparam logic [7:0] MAX_PAGES = 8'd65;

  // COMMAND STATE
  // Two lists can be in flight: one still taking entries or expanding, and
  // one whose rows drain before its verdict. Their parameters queue here.
  logic        cmd_open;    // build taken, last entry not yet taken
  logic        cmd_first;
  logic        cmdq_discard [2];
  logic [28:0] cmdq_expected [2];
  logic [3:0]  cmdq_drive [2];
  logic [1:0]  cmdq_count;
  logic        cmdq_wr_ptr;
  logic        cmdq_rd_ptr;
  logic        build_fire;
  logic        list_end;

  assign build_ready = init_done && !cmd_open && (cmdq_count != 2'd2);
  assign build_fire = build_valid && build_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmdq_count <= 2'd0;
      cmdq_wr_ptr <= 1'b0;
      cmdq_rd_ptr <= 1'b0;
    end else begin
      cmdq_count <= cmdq_count + {1'b0, build_fire} - {1'b0, list_end};
      if (build_fire)
        cmdq_wr_ptr <= !cmdq_wr_ptr;
      if (list_end)
        cmdq_rd_ptr <= !cmdq_rd_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (build_fire) begin
      cmdq_discard[cmdq_wr_ptr] <= build_discard;
      cmdq_expected[cmdq_wr_ptr] <= ({12'd0, build_nlb} + 29'd1) << (build_sector_4k ? 12 : 9);
      cmdq_drive[cmdq_wr_ptr] <= build_drive;
    end
  end

  // DRIVE DISABLE
  // A slot's flag sets two cycles after the ENABLE bit of its command's drive
  // falls, and stays set until the slot loads again, so a list once given up
  // never takes a list even if its drive is enabled again early. It is
  // cleared in the cycle a command loads, as the mux still shows the slot's
  // previous drive, so a give-up can come a cycle late but never for an
  // enabled drive.
  logic [15:0] enable_seen;
  logic        cmdq_off [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= '0;
      cmdq_off[0] <= 1'b0;
      cmdq_off[1] <= 1'b0;
    end else begin
      enable_seen <= drive_enable;
      for (int s = 0; s < 2; s++) begin
        if (build_fire && (cmdq_wr_ptr == 1'(s)))
          cmdq_off[s] <= 1'b0;
        else
          cmdq_off[s] <= cmdq_off[s] || !enable_seen[cmdq_drive[s]];
      end
    end
  end

  // INPUT QUEUE
  logic        in_ready;
  logic [1:0]  in_count;
  logic [63:0] in_addr [2];
  logic [31:0] in_len [2];
  logic        in_last [2];
  logic        in_first [2];
  logic        in_push;
  logic        in_pop;
  logic        in_push_last;
  logic [1:0]  in_count_next;
  logic        cmd_open_next;

  logic        pace_ok;

  assign rc_sg_ready = in_ready && pace_ok;
  assign in_push = rc_sg_valid && rc_sg_ready;
  assign in_push_last = in_push && rc_sg_data[96];
  assign in_count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};
  assign cmd_open_next = (cmd_open && !in_push_last) || build_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
      in_count <= 2'd0;
      cmd_open <= 1'b0;
      cmd_first <= 1'b0;
    end else begin
      in_ready <= cmd_open_next && (in_count_next != 2'd2);
      in_count <= in_count_next;
      cmd_open <= cmd_open_next;
      if (build_fire)
        cmd_first <= 1'b1;
      else if (in_push)
        cmd_first <= 1'b0;
    end
  end

  // ENTRY PACING
  // After an entry of n pages the next entry is taken ceil(n / LANES) cycles
  // later, so the input queue never runs ahead of the lanes. This holds after
  // a list's last entry too, or the next list starts behind by that entry's
  // steps and its entries back up. Entries that will be skipped go at one a
  // cycle.
  logic        open_discard;
  logic        pace_pending;
  logic        pace_first;
  logic [19:0] pace_len_high;
  logic [1:0]  pace_carry;
  logic [13:0] port_page_carry;
  logic [7:0]  pace_pages;
  logic [8:0]  pace_sum;
  logic        pace_over;
  logic [7:0]  pace_total;
  logic        pace_total_over;
  logic [7:0]  pace_cycles;
  logic [6:0]  pace_wait;

  assign port_page_carry = {2'b00, rc_sg_data[11:0]} + {2'b00, rc_sg_data[75:64]} + 14'h0FFF;
  assign pace_pages = {1'b0, pace_len_high[6:0]} + {6'd0, pace_carry};
  assign pace_sum = (pace_first ? 9'd0 : {1'b0, pace_total}) + {1'b0, pace_pages};
  assign pace_over = (pace_total_over && !pace_first) || (pace_len_high[19:7] != 13'd0) || (pace_sum > {1'b0, MAX_PAGES});
  assign pace_cycles = (pace_over || open_discard) ? 8'd1 : (pace_pages + 8'(LANES - 1)) / 8'(LANES);
  assign pace_ok = pace_pending ? (pace_cycles <= 8'd1) : (pace_wait == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_pending <= 1'b0;
      pace_wait <= 7'd0;
      pace_total <= 8'd0;
      pace_total_over <= 1'b0;
    end else begin
      pace_pending <= in_push;
      if (pace_pending) begin
        pace_wait <= (pace_cycles <= 8'd1) ? 7'd0 : pace_cycles[6:0] - 7'd2;
        pace_total <= pace_sum[7:0];
        pace_total_over <= pace_over;
      end else if (pace_wait != 7'd0) begin
        pace_wait <= pace_wait - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_push) begin
      pace_len_high <= rc_sg_data[95:76];
      pace_carry <= port_page_carry[13:12];
      pace_first <= cmd_first;
    end
    if (build_fire)
      open_discard <= build_discard;
  end

  // The head is always slot 0, so the checks read it without a mux. A free
  // slot loads whenever ready is high, so rc_sg_valid drives no register
  // enables.
  logic in_load_head;
  logic in_load_tail;
  logic in_shift;

  assign in_load_head = in_ready && ((in_count == 2'd0) || ((in_count == 2'd1) && in_pop));
  assign in_load_tail = in_ready && (in_count == 2'd1) && !in_pop;
  assign in_shift = (in_count == 2'd2) && in_pop;

  always_ff @(posedge clk) begin
    if (in_load_head) begin
      in_addr[0] <= rc_sg_data[63:0];
      in_len[0] <= rc_sg_data[95:64];
      in_last[0] <= rc_sg_data[96];
      in_first[0] <= cmd_first;
    end else if (in_shift) begin
      in_addr[0] <= in_addr[1];
      in_len[0] <= in_len[1];
      in_last[0] <= in_last[1];
      in_first[0] <= in_first[1];
    end
    if (in_load_tail) begin
      in_addr[1] <= rc_sg_data[63:0];
      in_len[1] <= rc_sg_data[95:64];
      in_last[1] <= rc_sg_data[96];
      in_first[1] <= cmd_first;
    end
  end

  // ENTRY CHECKS
  logic [63:0] head_addr;
  logic [31:0] head_len;
  logic        head_last;
  logic        head_first;
  logic [13:0] head_page_carry;
  logic [11:0] head_end_offset;
  logic        head_shape_bad;

  assign head_addr = in_addr[0];
  assign head_len = in_len[0];
  assign head_last = in_last[0];
  assign head_first = in_first[0];

  // The page count is len[31:12] plus a carry of 0 to 2 from the low bits,
  // so only a 14-bit sum is needed here.
  assign head_page_carry = {2'b00, head_addr[11:0]} + {2'b00, head_len[11:0]} + 14'h0FFF;
  assign head_end_offset = head_addr[11:0] + head_len[11:0];
  assign head_shape_bad = (head_addr[1:0] != 2'b00)
                       || (head_len[1:0] != 2'b00)
                       || (!head_first && (head_addr[11:0] != 12'd0))
                       || (!head_last && (head_end_offset != 12'd0));

  logic        ent_valid;
  logic [63:0] ent_addr;
  logic [31:0] ent_len;
  logic [1:0]  ent_carry;
  logic        ent_last;
  logic        ent_first;
  logic        ent_shape_bad;
  logic        ent_take;

  assign in_pop = (in_count != 2'd0) && ent_take;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ent_valid <= 1'b0;
    else if (ent_take)
      ent_valid <= (in_count != 2'd0);
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      ent_addr <= head_addr;
      ent_len <= head_len;
      ent_carry <= head_page_carry[13:12];
      ent_last <= head_last;
      ent_first <= head_first;
      ent_shape_bad <= head_shape_bad;
    end
  end

  // RUNNING TOTALS
  logic        exp_take;
  logic        ent_load;
  logic        ent_discard;
  logic [7:0]  ent_pages;
  logic        ent_pages_big;
  logic [8:0]  pages_sum;
  logic [16:0] bytes_low_sum;
  logic [16:0] bytes_high_sum;
  logic [15:0] byte_high_final;
  logic [7:0]  page_total;
  logic [15:0] byte_low;
  logic [15:0] byte_high;
  logic        byte_carry;     // carry from byte_low not yet in byte_high
  logic        byte_overflow;
  logic        err_shape;
  logic        err_pages;
  logic        err_shape_next;
  logic        err_pages_next;
  logic        ent_skip;

  // A first entry starts from zero, so the totals need no clear between lists.
  // It may load in the cycle its predecessor ends, and then takes the next
  // list's parameters.
  assign ent_load = ent_valid && exp_take;
  assign ent_take = !ent_valid || exp_take;
  assign ent_discard = (ent_first && list_end) ? cmdq_discard[!cmdq_rd_ptr] : cmdq_discard[cmdq_rd_ptr];
  assign ent_pages = {1'b0, ent_len[18:12]} + {6'd0, ent_carry};
  assign ent_pages_big = (ent_len[31:19] != 13'd0);
  assign pages_sum = (ent_first ? 9'd0 : {1'b0, page_total}) + {1'b0, ent_pages};
  // The byte total adds in two halves, and the low half's carry joins the
  // high half one entry later. The last carry is added at the list end.
  assign bytes_low_sum = (ent_first ? 17'd0 : {1'b0, byte_low}) + {1'b0, ent_len[15:0]};
  assign bytes_high_sum = (ent_first ? 17'd0 : {1'b0, byte_high} + {16'd0, byte_carry}) + {1'b0, ent_len[31:16]};
  assign err_shape_next = (err_shape && !ent_first) || ent_shape_bad;
  assign err_pages_next = (err_pages && !ent_first) || ent_pages_big || (pages_sum > {1'b0, MAX_PAGES});
  assign ent_skip = ent_discard || err_shape_next || err_pages_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_total <= 8'd0;
      byte_low <= 16'd0;
      byte_high <= 16'd0;
      byte_carry <= 1'b0;
      byte_overflow <= 1'b0;
      err_shape <= 1'b0;
      err_pages <= 1'b0;
    end else if (ent_load) begin
      page_total <= err_pages_next ? page_total : pages_sum[7:0];
      byte_low <= bytes_low_sum[15:0];
      byte_carry <= bytes_low_sum[16];
      byte_high <= bytes_high_sum[15:0];
      byte_overflow <= (byte_overflow && !ent_first) || bytes_high_sum[16];
      err_shape <= err_shape_next;
      err_pages <= err_pages_next;
    end
  end

  // EXPANSION
  logic        exp_valid;
  logic [6:0]  exp_low;        // page address bits 18:12
  logic [44:0] exp_high;       // page address bits 63:19
  logic [44:0] exp_high_next;
  logic [7:0]  exp_low_step;
  logic [7:0]  exp_remain;
  logic [6:0]  exp_page;
  logic        exp_last;
  logic        exp_emit;
  logic        exp_done;
  logic        row_space;
  logic [7:0]  exp_step;
  logic        fin_valid;
  logic        fin_flush;

  // The next list's first step may run beside the flush of the last list's
  // partial row. With up to four lanes, as the row assembly assumes, that
  // step reaches no fourth entry and pushes no row of its own.
  assign exp_emit = exp_valid && (exp_remain != 8'd0) && row_space;
  assign exp_done = exp_valid
                 && ((exp_remain == 8'd0) || (exp_emit && (exp_remain <= 8'(LANES))))
                 && (!exp_last || (!fin_valid && row_space));
  assign exp_take = !exp_valid || exp_done;
  assign exp_step = (exp_remain < 8'(LANES)) ? exp_remain : 8'(LANES);
  assign list_end = exp_done && exp_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      exp_page <= 7'd0;
    end else begin
      if (exp_take)
        exp_valid <= ent_valid;
      if (list_end)
        exp_page <= 7'd0;
      else if (exp_emit)
        exp_page <= exp_page + exp_step[6:0];
    end
  end

  // The page address steps by LANES in a 7-bit low part. An expanded entry
  // moves fewer than 128 pages, so the high part carries at most once and
  // its successor is formed at the load instead of in the loop.
  assign exp_low_step = {1'b0, exp_low} + 8'(LANES);

  always_ff @(posedge clk) begin
    if (ent_load) begin
      exp_low <= ent_addr[18:12];
      exp_high <= ent_addr[63:19];
      exp_high_next <= ent_addr[63:19] + 45'd1;
      exp_remain <= ent_skip ? 8'd0 : ent_pages;
      exp_last <= ent_last;
    end else if (exp_emit) begin
      exp_low <= exp_low_step[6:0];
      if (exp_low_step[7])
        exp_high <= exp_high_next;
      exp_remain <= exp_remain - exp_step;
    end
  end

  // PRP1
  logic [63:0] prp1;

  always_ff @(posedge clk) begin
    if (ent_load && ent_first)
      prp1 <= ent_addr;
  end

  // LANES
  logic [51:0] lane_addr [LANES];
  logic [6:0]  lane_page [LANES];
  logic [6:0]  lane_entry [LANES];
  logic        lane_list [LANES];
  logic        lane_next_row [LANES];
  logic [6:0]  cur_entry;

  assign cur_entry = (exp_page == 7'd0) ? 7'd0 : exp_page - 7'd1;

  logic [7:0]  lane_low [LANES];

  // The lanes show the next step whether or not it is taken this cycle, so
  // the row muxes do not wait for the stall terms. Rows and the row buffer
  // only load on a taken step.
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lane_low[k] = {1'b0, exp_low} + 8'(k);
      lane_addr[k] = {lane_low[k][7] ? exp_high_next : exp_high, lane_low[k][6:0]};
      lane_page[k] = exp_page + 7'(k);
      lane_entry[k] = lane_page[k] - 7'd1;
      lane_list[k] = exp_valid && (8'(k) < exp_remain) && (lane_page[k] != 7'd0);
      lane_next_row[k] = (lane_entry[k][6:2] != cur_entry[6:2]);
    end
  end

  // SECOND PAGE
  // The lane that shows page 1 holds the second page, so the verdict needs
  // no adder. It shows the same address until the step is taken.
  logic [51:0] second_page;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (lane_list[k] && (lane_page[k] == 7'd1))
        second_page <= lane_addr[k];
    end
  end


  // ROW ASSEMBLY
  logic [51:0] row_buf [3];
  logic [2:0]  row_buf_valid;
  logic [51:0] row_out [4];
  logic        row_full;
  logic [51:0] buf_next [3];
  logic [2:0]  buf_valid_next;

  always_comb begin
    row_full = 1'b0;
    for (int s = 0; s < 4; s++) begin
      if (s < 3)
        row_out[s] = row_buf_valid[s] ? row_buf[s] : 52'd0;
      else
        row_out[s] = 52'd0;
    end
    for (int s = 0; s < 3; s++) begin
      buf_next[s] = row_buf[s];
      buf_valid_next[s] = row_buf_valid[s] && !fin_flush;
    end
    for (int k = 0; k < LANES; k++) begin
      if (lane_list[k] && !lane_next_row[k] && !fin_flush) begin
        row_out[lane_entry[k][1:0]] = lane_addr[k];
        if (lane_entry[k][1:0] == 2'd3)
          row_full = 1'b1;
      end
    end
    if (row_full)
      buf_valid_next = 3'b000;
    for (int k = 0; k < LANES; k++) begin
      if (lane_list[k] && (lane_entry[k][1:0] != 2'd3) && (row_full == lane_next_row[k])) begin
        buf_next[lane_entry[k][1:0]] = lane_addr[k];
        buf_valid_next[lane_entry[k][1:0]] = 1'b1;
      end
    end
  end

  // LIST END
  logic [6:0]  end_pages;
  logic        end_size_bad;
  logic        end_early_error;
  logic        end_error;
  logic        end_list;
  logic        end_partial;
  logic        flush_now;
  logic        flush_later;
  logic        fin_flush_push;

  assign end_pages = (exp_remain != 8'd0) ? exp_page + exp_step[6:0] : exp_page;
  assign byte_high_final = byte_high + {15'd0, byte_carry};
  assign end_size_bad = byte_overflow || (byte_carry && (byte_high == 16'hFFFF))
                     || ({byte_high_final, byte_low} != {3'd0, cmdq_expected[cmdq_rd_ptr]});
  assign end_early_error = cmdq_discard[cmdq_rd_ptr] || err_shape || err_pages;
  assign end_error = end_early_error || end_size_bad;

  // A list whose only fault is its byte total still flushes its last row,
  // as it has already queued its full ones. The row goes into the list it
  // holds, which the verdict frees, and the byte compare stays off the row
  // queue.
  assign end_list = !end_early_error && (end_pages > 7'd2);
  assign end_partial = (buf_valid_next != 3'b000);
  assign flush_now = list_end && end_list && !row_full && end_partial;
  assign flush_later = list_end && end_list && row_full && end_partial;

  always_ff @(posedge clk) begin
    if (!rst_n)
      row_buf_valid <= 3'b000;
    else if (list_end && !flush_later)
      row_buf_valid <= 3'b000;
    else if (exp_emit)
      row_buf_valid <= buf_valid_next;
    else if (fin_flush_push)
      row_buf_valid <= 3'b000;
  end

  always_ff @(posedge clk) begin
    if (exp_emit) begin
      for (int s = 0; s < 3; s++)
        row_buf[s] <= buf_next[s];
    end
  end

  // ROW QUEUE
  logic [51:0] rows_data [2][4];
  logic [3:0]  rows_index [2];
  logic [1:0]  rows_count;
  logic        rows_rd_ptr;
  logic        rows_wr_ptr;
  logic        rows_push;
  logic        rows_pop;
  logic [3:0]  push_index;
  logic [1:0]  fin_rows;     // rows of the finishing list still queued
  logic [3:0]  fin_flush_index;
  logic        list_held;
  logic [4:0]  list_index;
  logic        fin_list_held;
  logic [4:0]  fin_list_index;
  logic        pop_list_held;
  logic        cur_abandon;    // current list given up, its rows are dropped
  logic        fin_abandon;    // finishing list given up
  logic        pop_abandon;
  logic        row_drop;

  assign row_space = (rows_count != 2'd2);
  assign rows_push = (exp_emit && row_full) || flush_now || fin_flush_push;
  assign rows_pop = (prp_wr_valid && prp_wr_ready) || row_drop;
  assign push_index = fin_flush_push ? fin_flush_index : cur_entry[5:2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_count <= 2'd0;
      rows_rd_ptr <= 1'b0;
      rows_wr_ptr <= 1'b0;
    end else begin
      rows_count <= rows_count + {1'b0, rows_push} - {1'b0, rows_pop};
      if (rows_push)
        rows_wr_ptr <= !rows_wr_ptr;
      if (rows_pop)
        rows_rd_ptr <= !rows_rd_ptr;
    end
  end

  // A free slot loads every cycle, and a push only moves the pointer.
  always_ff @(posedge clk) begin
    if (row_space) begin
      rows_index[rows_wr_ptr] <= push_index;
      for (int s = 0; s < 4; s++)
        rows_data[rows_wr_ptr][s] <= row_out[s];
    end
  end

  // Rows of the finishing list leave first, and take its list. Rows of a
  // list given up leave one a cycle without a write.
  assign pop_list_held = (fin_rows != 2'd0) ? fin_list_held : list_held;
  assign pop_abandon = (fin_rows != 2'd0) ? fin_abandon : cur_abandon;
  assign row_drop = (rows_count != 2'd0) && pop_abandon;
  assign prp_wr_valid = (rows_count != 2'd0) && pop_list_held;
  assign prp_wr_pair = (fin_rows != 2'd0) ? fin_list_index[4] : list_index[4];
  assign prp_wr_row = {(fin_rows != 2'd0) ? fin_list_index[3:0] : list_index[3:0], rows_index[rows_rd_ptr]};

  always_comb begin
    for (int s = 0; s < 4; s++)
      prp_wr_data[64*s +: 64] = {rows_data[rows_rd_ptr][s], 12'd0};
  end

  // FINISHING LIST
  logic        fin_ok;
  logic [14:0] fin_status;
  logic [63:0] fin_prp1;
  logic [51:0] fin_second_page;
  logic        fin_second_fresh;  // the second page is still in second_page
  logic        fin_two_pages;
  logic        fin_many_pages;
  logic        verdict_load;
  logic [51:0] fin_second;

  // The second page is copied the cycle after the list end, as the list may
  // end in the step that shows it. No list ends in that cycle.
  assign fin_second = fin_second_fresh ? second_page : fin_second_page;

  assign fin_flush_push = fin_flush && row_space;
  assign verdict_load = fin_valid && !fin_flush && (fin_rows == 2'd0) && !verdict_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fin_valid <= 1'b0;
      fin_flush <= 1'b0;
      fin_rows <= 2'd0;
      fin_second_fresh <= 1'b0;
    end else begin
      fin_second_fresh <= list_end;
      if (list_end)
        fin_valid <= 1'b1;
      else if (verdict_load)
        fin_valid <= 1'b0;
      if (list_end)
        fin_flush <= flush_later;
      else if (fin_flush_push)
        fin_flush <= 1'b0;
      if (list_end)
        fin_rows <= rows_count + {1'b0, rows_push} - {1'b0, rows_pop};
      else
        fin_rows <= fin_rows + {1'b0, fin_flush_push} - {1'b0, rows_pop && (fin_rows != 2'd0)};
    end
  end

  always_ff @(posedge clk) begin
    if (list_end) begin
      fin_ok <= !end_error;
      if (cmdq_discard[cmdq_rd_ptr])
        fin_status <= 15'd0;
      else if (err_shape)
        fin_status <= STATUS_SHAPE;
      else if (err_pages || end_size_bad)
        fin_status <= STATUS_SIZE;
      else
        fin_status <= 15'd0;
      fin_prp1 <= prp1;
      fin_two_pages <= (end_pages == 7'd2);
      fin_many_pages <= (end_pages > 7'd2);
      fin_flush_index <= cur_entry[5:2] + 4'd1;
    end
    if (fin_second_fresh)
      fin_second_page <= second_page;
  end

  // LIST POOL
  logic [31:0] list_free_map;
  logic        pool_any;
  logic [4:0]  pool_pick;
  logic        pool_ready;
  logic        fin_take;
  logic        cur_want;
  logic        cur_take;
  logic        list_drop;
  logic        release_fire;
  logic        cur_give_up;
  logic        fin_give_up;
  logic        fin_wait;
  logic [3:0]  fin_drive;
  logic        fin_off;

  // Consecutive lists go to different pairs where they can, so that drive
  // reads of the list just rung do not hold off the rows of the next one.
  logic        pool_pair;
  logic        pool_taken;
  logic [15:0] pool_half;
  logic        pool_half_any;

  assign pool_half = pool_pair ? list_free_map[31:16] : list_free_map[15:0];
  assign pool_half_any = (pool_half != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pool_any <= 1'b0;
      pool_pick <= 5'd0;
      pool_pair <= 1'b0;
      pool_taken <= 1'b0;
    end else begin
      pool_taken <= fin_take || cur_take;
      if (fin_take || cur_take)
        pool_pair <= !pool_pick[4];
      pool_any <= (list_free_map != 32'd0);
      pool_pick <= 5'd0;
      if (pool_half_any) begin
        for (int i = 15; i >= 0; i--) begin
          if (pool_half[i])
            pool_pick <= {pool_pair, 4'(i)};
        end
      end else begin
        for (int i = 31; i >= 0; i--) begin
          if (list_free_map[i])
            pool_pick <= 5'(i);
        end
      end
    end
  end

  // Take a list once the third page is out, so it is held before the first
  // row is queued. The pick is a cycle old and only a take clears a bit, so
  // no take follows another directly. A take in the cycle of the list end
  // goes to the finishing list, which keeps the end out of the free map.
  assign pool_ready = pool_any && !pool_taken;
  assign fin_wait = fin_valid && !fin_list_held && (fin_rows != 2'd0);
  assign fin_take = fin_wait && !fin_off && pool_ready;
  assign cur_want = !list_held
                 && ((rows_count > fin_rows)
                  || ((exp_page > 7'd2) && !err_shape && !err_pages && !cmdq_discard[cmdq_rd_ptr]));
  assign cur_take = cur_want && !cmdq_off[cmdq_rd_ptr] && pool_ready && !fin_take;
  assign list_drop = verdict_load && !fin_ok && fin_list_held;
  assign release_fire = verdict_valid && verdict_ready && verdict_release && verdict_list_used;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_free_map <= '1;
      list_held <= 1'b0;
      fin_list_held <= 1'b0;
    end else begin
      for (int i = 0; i < 32; i++) begin
        if ((fin_take || cur_take) && (pool_pick == 5'(i)))
          list_free_map[i] <= 1'b0;
        else if ((list_free_valid && (list_free_index == 5'(i)))
              || (list_drop && (fin_list_index == 5'(i)))
              || (release_fire && (verdict_list == 5'(i))))
          list_free_map[i] <= 1'b1;
      end
      if (list_end)
        list_held <= 1'b0;
      else if (cur_take)
        list_held <= 1'b1;
      if (list_end)
        fin_list_held <= list_held || cur_take;
      else if (fin_take)
        fin_list_held <= 1'b1;
      else if (verdict_load)
        fin_list_held <= 1'b0;
    end
  end

  // GIVE-UP
  // A list that wants a pool list while its drive is disabled takes none.
  // Its rows are dropped and its verdict is a rejection, which the intake
  // completes with 0x0008 as for any command of a disabled drive. Without
  // this, a flush could wait for ever behind a list that only stopped drives
  // can free.
  assign cur_give_up = cur_want && cmdq_off[cmdq_rd_ptr];
  assign fin_give_up = fin_wait && fin_off;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cur_abandon <= 1'b0;
      fin_abandon <= 1'b0;
      fin_off <= 1'b0;
    end else begin
      if (list_end)
        cur_abandon <= 1'b0;
      else if (cur_give_up)
        cur_abandon <= 1'b1;
      if (list_end)
        fin_abandon <= cur_abandon;
      else if (verdict_load)
        fin_abandon <= 1'b0;
      else if (fin_give_up)
        fin_abandon <= 1'b1;
      if (list_end)
        fin_off <= cmdq_off[cmdq_rd_ptr];
      else
        fin_off <= fin_off || !enable_seen[fin_drive];
    end
  end

  always_ff @(posedge clk) begin
    if (list_end)
      fin_drive <= cmdq_drive[cmdq_rd_ptr];
  end

  always_ff @(posedge clk) begin
    if (cur_take)
      list_index <= pool_pick;
    if (list_end)
      fin_list_index <= list_held ? list_index : pool_pick;
    else if (fin_take)
      fin_list_index <= pool_pick;
  end

  // VERDICT
  logic [63:0] list_address;

  assign list_address = {window_base, fin_list_index[4:1], 3'b011, fin_list_index[0], 9'd0};

  always_ff @(posedge clk) begin
    if (!rst_n)
      verdict_valid <= 1'b0;
    else if (verdict_load)
      verdict_valid <= 1'b1;
    else if (verdict_ready)
      verdict_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (verdict_load) begin
      verdict_ok <= fin_ok && !fin_abandon;
      verdict_status <= fin_abandon ? STATUS_SQ_DELETION : fin_status;
      verdict_prp1 <= fin_prp1;
      if (fin_two_pages)
        verdict_prp2 <= {fin_second, 12'd0};
      else if (fin_many_pages)
        verdict_prp2 <= list_address;
      else
        verdict_prp2 <= 64'd0;
      verdict_list_used <= fin_ok && fin_list_held;
      verdict_list <= fin_list_index;
    end
  end

endmodule

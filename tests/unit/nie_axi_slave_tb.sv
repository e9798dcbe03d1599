// Unit testbench of the drive-side slave with the memory banks behind it.
`timescale 1ns/1ps
module nie_axi_slave_tb;

  localparam int READS = 1500;
  localparam int WRITES = 300;
  localparam logic [15:0] ENABLE = 16'hB5E7;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  // DUT SIGNALS
  logic [7:0]   awid;
  logic [16:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic         awvalid;
  logic         awready;
  logic [255:0] wdata;
  logic [31:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [7:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [7:0]   arid;
  logic [16:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic         arvalid;
  logic         arready;
  logic [7:0]   rid;
  logic [255:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  logic         drv_rd_valid;
  logic [2:0]   drv_rd_pair;
  logic [7:0]   drv_rd_row;
  logic [255:0] drv_rd_data;
  logic         drv_wr_valid;
  logic         drv_wr_ready;
  logic [7:0]   drv_wr_row;
  logic [1:0]   drv_wr_half;
  logic [255:0] drv_wr_data;
  logic [3:0]   drv_wr_drive;
  logic [6:0]   starved;
  logic         init_done;

  logic         prp_wr_valid;
  logic         prp_wr_ready;
  logic         prp_wr_pair;
  logic [7:0]   prp_wr_row;
  logic [255:0] prp_wr_data;
  logic         sq_wr_valid;
  logic         sq_wr_ready;
  logic [1:0]   sq_wr_pair;
  logic [7:0]   sq_wr_row;
  logic [255:0] sq_wr_data;
  logic         cq_rd_valid;
  logic         cq_rd_ready;
  logic [7:0]   cq_rd_row;
  logic [255:0] cq_rd_data;
  logic         cq_clr_valid;
  logic         cq_clr_ready;
  logic [7:0]   cq_clr_row;
  logic         cq_commit_valid;
  logic [3:0]   cq_commit_drive;

  nie_axi_slave dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axi_awid     (awid),
    .s_axi_awaddr   (awaddr),
    .s_axi_awlen    (awlen),
    .s_axi_awsize   (awsize),
    .s_axi_awburst  (awburst),
    .s_axi_awvalid  (awvalid),
    .s_axi_awready  (awready),
    .s_axi_wdata    (wdata),
    .s_axi_wstrb    (wstrb),
    .s_axi_wlast    (wlast),
    .s_axi_wvalid   (wvalid),
    .s_axi_wready   (wready),
    .s_axi_bid      (bid),
    .s_axi_bresp    (bresp),
    .s_axi_bvalid   (bvalid),
    .s_axi_bready   (bready),
    .s_axi_arid     (arid),
    .s_axi_araddr   (araddr),
    .s_axi_arlen    (arlen),
    .s_axi_arsize   (arsize),
    .s_axi_arburst  (arburst),
    .s_axi_arvalid  (arvalid),
    .s_axi_arready  (arready),
    .s_axi_rid      (rid),
    .s_axi_rdata    (rdata),
    .s_axi_rresp    (rresp),
    .s_axi_rlast    (rlast),
    .s_axi_rvalid   (rvalid),
    .s_axi_rready   (rready),
    .drv_rd_valid   (drv_rd_valid),
    .drv_rd_pair    (drv_rd_pair),
    .drv_rd_row     (drv_rd_row),
    .drv_rd_data    (drv_rd_data),
    .drv_wr_valid   (drv_wr_valid),
    .drv_wr_ready   (drv_wr_ready),
    .drv_wr_row     (drv_wr_row),
    .drv_wr_half    (drv_wr_half),
    .drv_wr_data    (drv_wr_data),
    .drv_wr_drive   (drv_wr_drive),
    .starved        (starved),
    .init_done      (init_done),
    .drive_enable   (ENABLE)
  );

  nie_mem_banks banks (
    .clk             (clk),
    .rst_n           (rst_n),
    .drv_rd_valid    (drv_rd_valid),
    .drv_rd_pair     (drv_rd_pair),
    .drv_rd_row      (drv_rd_row),
    .drv_rd_data     (drv_rd_data),
    .drv_wr_valid    (drv_wr_valid),
    .drv_wr_ready    (drv_wr_ready),
    .drv_wr_row      (drv_wr_row),
    .drv_wr_half     (drv_wr_half),
    .drv_wr_data     (drv_wr_data),
    .drv_wr_drive    (drv_wr_drive),
    .starved         (starved),
    .prp_wr_valid    (prp_wr_valid),
    .prp_wr_ready    (prp_wr_ready),
    .prp_wr_pair     (prp_wr_pair),
    .prp_wr_row      (prp_wr_row),
    .prp_wr_data     (prp_wr_data),
    .sq_wr_valid     (sq_wr_valid),
    .sq_wr_ready     (sq_wr_ready),
    .sq_wr_pair      (sq_wr_pair),
    .sq_wr_row       (sq_wr_row),
    .sq_wr_data      (sq_wr_data),
    .cq_rd_valid     (cq_rd_valid),
    .cq_rd_ready     (cq_rd_ready),
    .cq_rd_row       (cq_rd_row),
    .cq_rd_data      (cq_rd_data),
    .cq_clr_valid    (cq_clr_valid),
    .cq_clr_ready    (cq_clr_ready),
    .cq_clr_row      (cq_clr_row),
    .cq_commit_valid (cq_commit_valid),
    .cq_commit_drive (cq_commit_drive),
    .cid_init_done   (1'b1),
    .init_done       (init_done)
  );

  // REFERENCE MEMORY
  logic [255:0] ref_mem [7][256];
  int errors = 0;
  int cycle = 0;
  bit traffic = 0;
  bit preload_done = 0;
  bit rready_high = 0;
  bit reset_mid = 0;
  int preload_sq = 0;
  int preload_prp = 0;
  int beats_moved = 0;
  int busy_cycles = 0;

  function automatic logic [255:0] random_word();
    logic [255:0] w;
    for (int i = 0; i < 8; i++)
      w[32*i +: 32] = $urandom;
    return w;
  endfunction

  // Expected decode of one beat: {read, resp, pair, row}, as the window is specified.
  function automatic logic [13:0] expect_beat(input logic [16:0] addr, input bit error);
    logic [3:0] drive;
    logic [12:0] offset;
    logic [1:0] resp;
    logic [2:0] pair;
    logic [7:0] row;
    drive = addr[16:13];
    offset = addr[12:0];
    pair = 0;
    row = 0;
    if (offset < 13'h0800) begin
      resp = ENABLE[drive] ? 2'b00 : 2'b10;
      pair = 3 + drive[3:2];
      row = {drive[1:0], offset[10:6], offset[5]};
    end else if (offset < 13'h0C00) begin
      resp = 2'b11;
    end else if (offset < 13'h1000) begin
      resp = 2'b00;
      pair = drive[3];
      row = {drive[2:0], offset[9], offset[8:5]};
    end else if (offset < 13'h1200) begin
      resp = ENABLE[drive] ? 2'b00 : 2'b10;
      pair = 2;
      row = {drive, offset[8:5]};
    end else begin
      resp = 2'b11;
    end
    if (error)
      resp = 2'b10;
    return {resp == 2'b00, resp, pair, row};
  endfunction

  function automatic bit expect_error(input logic [16:0] addr, input logic [7:0] len, input logic [2:0] size,
                                      input logic [1:0] burst);
    return burst != 2'b01 || size != 3'd5 || len > 8'd15 || (int'(addr[11:5]) + int'(len) > 127);
  endfunction

  // Fields that the scanner read returns: dword 0, SQ head bits 4:0 and dword 3 of each CQE.
  function automatic logic [255:0] cqe_fields(input logic [255:0] row);
    logic [127:0] half_mask;
    half_mask = {32'hFFFF_FFFF, 27'd0, 5'h1F, 32'd0, 32'hFFFF_FFFF};
    return row & {half_mask, half_mask};
  endfunction

  // CLOCK COUNT
  always @(posedge clk)
    cycle <= cycle + 1;

  // READ REQUESTS
  typedef struct {
    logic [7:0]  id;
    logic [16:0] addr;
    logic [7:0]  len;
    bit          error;
    int          high_cycles;
    bit          presented;
  } read_t;

  read_t reads [$];
  int ar_sent = 0;
  int ar_done = 0;
  int beat_index = 0;
  int bound_checks = 0;
  int worst_high = 0;

  task automatic random_ar();
    int kind;
    arid <= $urandom;
    arsize <= 3'd5;
    arburst <= 2'b01;
    kind = $urandom % 20;
    araddr <= $urandom;
    arlen <= $urandom % 16;
    if (kind < 8) begin
      araddr <= {$urandom % 16, 2'b00, 6'($urandom), 5'($urandom)};
      arlen <= 1;
    end else if (kind == 8)
      arburst <= 2'b10;
    else if (kind == 9)
      arsize <= 3'd4;
    else if (kind == 10)
      arlen <= 16 + $urandom % 8;
    else if (kind == 11)
      araddr <= {$urandom % 16, 1'b0, 4'hF, 3'($urandom), 5'($urandom)};
  endtask

  always @(posedge clk) begin
    if (!rst_n || !traffic) begin
      arvalid <= 1'b0;
    end else begin
      if (arvalid && arready) begin
        arvalid <= 1'b0;
        ar_sent <= ar_sent + 1;
      end
      if ((!arvalid || arready) && ar_sent + (arvalid && arready) < READS && $urandom % 3 != 0) begin
        arvalid <= 1'b1;
        random_ar();
      end
    end
  end

  // RREADY PATTERN
  int stall_left = 0;
  always @(posedge clk) begin
    if (!rst_n)
      rready <= 1'b0;
    else if (rready_high)
      rready <= 1'b1;
    else if (stall_left > 0) begin
      rready <= 1'b0;
      stall_left <= stall_left - 1;
    end else if ($urandom % 40 == 0) begin
      rready <= 1'b0;
      stall_left <= $urandom % 12;
    end else
      rready <= ($urandom % 4 != 0);
  end

  // READ BEATS AT THE MACROS
  typedef struct {
    logic [2:0]   pair;
    logic [7:0]   row;
    logic [255:0] data;
  } snoop_t;

  snoop_t snoops [$];
  int cq_check_edge [$];
  logic [255:0] cq_check_data [$];

  // INTERNAL WRITE REQUESTS
  int sq_wait = 0;
  int prp_wait = 0;
  int worst_wait = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sq_wr_valid <= 1'b0;
      prp_wr_valid <= 1'b0;
    end else if (init_done) begin
      if (sq_wr_valid && sq_wr_ready)
        sq_wr_valid <= 1'b0;
      if (prp_wr_valid && prp_wr_ready)
        prp_wr_valid <= 1'b0;
      if (!preload_done) begin
        if ((!sq_wr_valid || sq_wr_ready) && preload_sq < 1024) begin
          sq_wr_valid <= 1'b1;
          {sq_wr_pair, sq_wr_row} <= preload_sq;
          sq_wr_data <= random_word();
          preload_sq <= preload_sq + 1;
        end
        if ((!prp_wr_valid || prp_wr_ready) && preload_prp < 512) begin
          prp_wr_valid <= 1'b1;
          {prp_wr_pair, prp_wr_row} <= preload_prp;
          prp_wr_data <= random_word();
          preload_prp <= preload_prp + 1;
        end
      end else begin
        if ((!sq_wr_valid || sq_wr_ready) && traffic && $urandom % 6 == 0) begin
          sq_wr_valid <= 1'b1;
          sq_wr_pair <= $urandom;
          sq_wr_row <= $urandom;
          sq_wr_data <= random_word();
        end
        if ((!prp_wr_valid || prp_wr_ready) && traffic && $urandom % 8 == 0) begin
          prp_wr_valid <= 1'b1;
          prp_wr_pair <= $urandom;
          prp_wr_row <= $urandom;
          prp_wr_data <= random_word();
        end
      end
    end
  end

  // SCANNER ACCESS
  always @(posedge clk) begin
    if (!rst_n) begin
      cq_rd_valid <= 1'b0;
      cq_clr_valid <= 1'b0;
    end else begin
      if (cq_rd_valid && cq_rd_ready)
        cq_rd_valid <= 1'b0;
      if (cq_clr_valid && cq_clr_ready)
        cq_clr_valid <= 1'b0;
      if ((!cq_rd_valid || cq_rd_ready) && traffic && $urandom % 5 == 0) begin
        cq_rd_valid <= 1'b1;
        cq_rd_row <= $urandom;
      end
      if ((!cq_clr_valid || cq_clr_ready) && traffic && $urandom % 50 == 0) begin
        cq_clr_valid <= 1'b1;
        cq_clr_row <= $urandom;
      end
    end
  end

  // WRITE EXPECTATIONS
  typedef struct {
    logic [7:0]   row;
    logic [1:0]   half;
    logic [255:0] data;
    logic [3:0]   drive;
  } cq_write_t;

  cq_write_t cq_writes [$];
  logic [7:0] b_expect_id [$];
  logic [1:0] b_expect_resp [$];
  int b_count = 0;
  int refused [7] = '{default: 0};
  bit commit_seen = 0;
  logic [3:0] commit_drive;
  int commits = 0;

  // MONITOR
  always @(posedge clk) begin
    // internal writes commit whatever the reset
    if (sq_wr_valid && sq_wr_ready)
      ref_mem[3 + sq_wr_pair][sq_wr_row] = sq_wr_data;
    if (prp_wr_valid && prp_wr_ready)
      ref_mem[prp_wr_pair][prp_wr_row] = prp_wr_data;
    if (!init_done && (arready || awready || wready)) begin
      $error("a ready is high before the clear has finished");
      errors++;
    end
    if (!rst_n) begin
      reads.delete();
      snoops.delete();
      cq_writes.delete();
      cq_check_edge.delete();
      cq_check_data.delete();
      b_expect_id.delete();
      b_expect_resp.delete();
      beat_index = 0;
      refused = '{default: 0};
      commit_seen = 0;
      for (int r = 0; r < 256; r++)
        ref_mem[2][r] = '0;
    end else begin
      if (rvalid && rready)
        beats_moved++;
      if (rvalid || reads.size() != 0)
        busy_cycles++;
      // drive reads and internal accesses at the macros
      if (drv_rd_valid)
        snoops.push_back('{drv_rd_pair, drv_rd_row, ref_mem[drv_rd_pair][drv_rd_row]});
      if (cq_rd_valid && cq_rd_ready) begin
        cq_check_edge.push_back(cycle + 2);
        cq_check_data.push_back(ref_mem[2][cq_rd_row]);
      end
      if (cq_clr_valid && cq_clr_ready)
        ref_mem[2][cq_clr_row] = '0;
      if (drv_wr_valid && drv_wr_ready) begin
        cq_write_t w;
        if (cq_writes.size() == 0) begin
          $error("unexpected CQ write at row %0h", drv_wr_row);
          errors++;
        end else begin
          w = cq_writes.pop_front();
          if (w.row !== drv_wr_row || w.half !== drv_wr_half || w.drive !== drv_wr_drive ||
              (w.half[0] && w.data[127:0] !== drv_wr_data[127:0]) ||
              (w.half[1] && w.data[255:128] !== drv_wr_data[255:128])) begin
            $error("CQ write mismatch: row %0h half %b", drv_wr_row, drv_wr_half);
            errors++;
          end
          if (w.half[0])
            ref_mem[2][w.row][127:0] = w.data[127:0];
          if (w.half[1])
            ref_mem[2][w.row][255:128] = w.data[255:128];
          commits++;
        end
      end

      // scanner read data two cycles after its transfer
      if (cq_check_edge.size() > 0 && cq_check_edge[0] == cycle) begin
        void'(cq_check_edge.pop_front());
        if (cq_rd_data !== cqe_fields(cq_check_data.pop_front())) begin
          $error("scanner read data mismatch");
          errors++;
        end
      end

      // internal writes must not wait without bound
      sq_wait = (sq_wr_valid && !sq_wr_ready) ? sq_wait + 1 : 0;
      prp_wait = (prp_wr_valid && !prp_wr_ready) ? prp_wait + 1 : 0;
      if (sq_wait > worst_wait)
        worst_wait = sq_wait;
      if (prp_wait > worst_wait)
        worst_wait = prp_wait;
      if (sq_wait > 40 || prp_wait > 40) begin
        $error("internal write waited %0d cycles", sq_wait > prp_wait ? sq_wait : prp_wait);
        errors++;
      end

      // no read is accepted once an internal request has waited four cycles
      for (int p = 0; p < 7; p++) begin
        bit request;
        if (arvalid && arready && refused[p] >= 4) begin
          $error("AR accepted after an internal request at pair %0d waited %0d cycles", p, refused[p]);
          errors++;
        end
        case (p)
          0, 1: request = prp_wr_valid && prp_wr_pair == p[0];
          2: request = drv_wr_valid || cq_rd_valid || cq_clr_valid;
          default: request = sq_wr_valid && sq_wr_pair == 2'(p - 3);
        endcase
        refused[p] = (request && drv_rd_valid && drv_rd_pair == 3'(p)) ? refused[p] + 1 : 0;
      end

      // read bound and read data
      if (rvalid) begin
        read_t head;
        logic [13:0] beat;
        head = reads[0];
        if (beat_index == 0 && !reads[0].presented) begin
          reads[0].presented = 1;
          bound_checks++;
          if (head.high_cycles > worst_high)
            worst_high = head.high_cycles;
          if (head.high_cycles > 3) begin
            $error("first beat of read %0d presented after %0d cycles with RREADY high", ar_done,
                   head.high_cycles + 1);
            errors++;
          end
        end
        if (rready) begin
          logic [16:0] beat_addr;
          logic [255:0] expect_data;
          beat_addr = {head.addr[16:5] + 12'(beat_index), 5'd0};
          beat = expect_beat(beat_addr, head.error);
          expect_data = '0;
          if (beat[13]) begin
            snoop_t s;
            s = snoops.pop_front();
            if (s.pair !== beat[10:8] || s.row !== beat[7:0]) begin
              $error("read %0d beat %0d went to pair %0d row %0h, expected pair %0d row %0h", ar_done,
                     beat_index, s.pair, s.row, beat[10:8], beat[7:0]);
              errors++;
            end
            expect_data = s.data;
          end
          if (rid !== head.id || rresp !== beat[12:11] || rdata !== expect_data ||
              rlast !== (beat_index == int'(head.len))) begin
            $error("read %0d beat %0d: id %0h resp %b last %b, expected id %0h resp %b", ar_done, beat_index,
                   rid, rresp, rlast, head.id, beat[12:11]);
            errors++;
          end
          if (beat_index == int'(head.len)) begin
            void'(reads.pop_front());
            beat_index = 0;
            ar_done++;
          end else
            beat_index++;
        end
      end
      for (int i = 0; i < reads.size(); i++)
        if (!reads[i].presented && rready && !(i == 0 && rvalid && beat_index == 0))
          reads[i].high_cycles++;
      if (arvalid && arready)
        reads.push_back('{arid, araddr, arlen, expect_error(araddr, arlen, arsize, arburst), 0, 0});

      // commit pulse one cycle after each CQE write
      if (cq_commit_valid !== commit_seen || (commit_seen && cq_commit_drive !== commit_drive)) begin
        $error("commit pulse %b drive %0d, expected %b drive %0d", cq_commit_valid, cq_commit_drive, commit_seen,
               commit_drive);
        errors++;
      end
      commit_seen = drv_wr_valid && drv_wr_ready;
      commit_drive = drv_wr_drive;

      // write responses, only after every CQE of the write is committed
      if (bvalid && cq_writes.size() != 0) begin
        $error("write response before its CQE writes were committed");
        errors++;
      end
      if (bvalid && bready) begin
        if (b_expect_id.size() == 0) begin
          $error("unexpected write response");
          errors++;
        end else if (bid !== b_expect_id.pop_front() || bresp !== b_expect_resp.pop_front()) begin
          $error("write response %0h %b differs", bid, bresp);
          errors++;
        end
        b_count++;
      end
    end
  end

  // AXI WRITES
  task automatic axi_write(input logic [16:0] addr, input int beats, input bit bad, input int strobe_kind);
    logic [1:0] worst;
    bit error;
    logic [7:0] id;
    id = $urandom;
    awid <= id;
    awaddr <= addr;
    awlen <= beats - 1;
    awsize <= bad ? 3'd4 : 3'd5;
    awburst <= 2'b01;
    awvalid <= 1'b1;
    error = expect_error(addr, 8'(beats - 1), bad ? 3'd4 : 3'd5, 2'b01);
    do @(posedge clk); while (!(awvalid && awready));
    awvalid <= 1'b0;
    worst = 2'b00;
    for (int i = 0; i < beats; i++) begin
      logic [16:0] beat_addr;
      logic [13:0] beat;
      logic [31:0] strobe;
      logic [1:0] full;
      logic [1:0] part;
      logic [1:0] resp;
      logic [255:0] data;
      data = random_word();
      case (strobe_kind == 3 ? $urandom % 3 : strobe_kind)
        0: strobe = 32'hFFFF_FFFF;
        1: strobe = $urandom % 2 ? 32'hFFFF_0000 : 32'h0000_FFFF;
        default: strobe = $urandom;
      endcase
      beat_addr = {addr[16:5] + 12'(i), 5'd0};
      beat = expect_beat(beat_addr, error);
      full = {&strobe[31:16], &strobe[15:0]};
      part = {|strobe[31:16], |strobe[15:0]} & ~full;
      resp = beat[12:11];
      if (!error && resp == 2'b00 && beat[10:8] != 3'd2)
        resp = 2'b10;
      if (resp == 2'b00 && part != 2'b00)
        resp = 2'b10;
      if (resp == 2'b00 || (beat[10:8] == 3'd2 && !error && beat[12:11] == 2'b00)) begin
        if (full != 2'b00)
          cq_writes.push_back('{beat[7:0], full, data, beat_addr[16:13]});
      end
      if (resp > worst)
        worst = resp;
      wdata <= data;
      wstrb <= strobe;
      wlast <= (i == beats - 1);
      wvalid <= 1'b1;
      do @(posedge clk); while (!(wvalid && wready));
      wvalid <= 1'b0;
      if ($urandom % 2)
        @(posedge clk);
    end
    b_expect_id.push_back(id);
    b_expect_resp.push_back(worst);
  endtask

  initial begin
    awvalid = 1'b0;
    wvalid = 1'b0;
    bready = 1'b1;
  end

  always @(posedge clk)
    bready <= ($urandom % 3 != 0);

  int writes_sent = 0;

  task automatic write_traffic();
    int kind;
    while (writes_sent < WRITES) begin
      kind = $urandom % 10;
      if (kind < 6)
        axi_write({4'($urandom), 4'b1000, 9'($urandom)}, 1 + $urandom % 3, 0,
                  kind < 4 ? 0 : 3);
      else if (kind == 6)
        axi_write({4'($urandom), 4'b1000, 9'($urandom)}, 1, 1, 0);
      else if (kind == 7)
        axi_write({4'($urandom), 2'b00, 11'($urandom)}, 1, 0, 0);
      else
        axi_write(17'($urandom), 1 + $urandom % 2, 0, 1);
      writes_sent++;
      repeat ($urandom % 6) @(posedge clk);
    end
  endtask

  // A core reset drops the write in progress, as the interconnect is reset with the slave.
  initial begin
    wait (traffic);
    while (writes_sent < WRITES) begin
      fork
        write_traffic();
        @(negedge rst_n);
      join_any
      disable fork;
      awvalid <= 1'b0;
      wvalid <= 1'b0;
      wait (rst_n);
    end
  end

  // SEQUENCE
  initial begin
    int timeout;
    rready_high = $test$plusargs("rready_high");
    reset_mid = $test$plusargs("reset_mid");
    for (int p = 0; p < 7; p++)
      for (int r = 0; r < 256; r++)
        ref_mem[p][r] = (p == 2) ? '0 : 'x;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (arready || awready || wready) begin
      $error("a ready is high before the clear has finished");
      errors++;
    end
    wait (init_done);
    @(posedge clk);
    // preload every SQ and PRP row
    fork
      for (int r = 0; r < 1024; r++) begin
        do @(posedge clk); while (!(sq_wr_valid && sq_wr_ready));
      end
      for (int r = 0; r < 512; r++) begin
        do @(posedge clk); while (!(prp_wr_valid && prp_wr_ready));
      end
    join
    preload_done = 1;
    repeat (4) @(posedge clk);
    traffic = 1;
    timeout = 0;
    if (reset_mid) begin
      wait (ar_sent >= READS / 2);
      repeat ($urandom % 8) @(posedge clk);
      $display("core reset at cycle %0d with %0d reads outstanding", cycle, reads.size());
      rst_n <= 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b1;
      wait (init_done);
      $display("ready again at cycle %0d", cycle);
    end
    while (!(ar_sent == READS && reads.size() == 0 && writes_sent == WRITES && b_expect_id.size() == 0) &&
           timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    if (timeout >= 200000) begin
      $error("timed out with %0d reads and %0d writes done", ar_done, b_count);
      errors++;
    end
    if (cq_writes.size() != 0) begin
      $error("%0d CQ writes never committed", cq_writes.size());
      errors++;
    end
    $display("reads %0d, first beats checked %0d, worst RREADY-high cycles before first beat %0d", ar_done,
             bound_checks, worst_high);
    $display("writes %0d, CQ commits %0d, worst internal wait %0d", b_count, commits, worst_wait);
    $display("read beats a busy cycle %0.3f", real'(beats_moved) / real'(busy_cycles));
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

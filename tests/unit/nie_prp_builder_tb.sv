// Unit testbench of the PRP builder with a list memory model and random stalls.
`timescale 1ns/1ps
module nie_prp_builder_tb;

  parameter int PRP_LANES = 2;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          init_done = 1'b0;
  logic [63:17]  window_base = 47'(64'h0000_0040_0002_0000 >> 17);
  logic          build_valid = 1'b0;
  logic          build_ready;
  logic          build_discard = 1'b0;
  logic [15:0]   build_nlb = '0;
  logic          build_sector_4k = 1'b0;
  logic [3:0]    build_drive = '0;
  logic [15:0]   drive_enable = '1;
  logic          rc_sg_valid = 1'b0;
  logic          rc_sg_ready;
  logic [127:0]  rc_sg_data = '0;
  logic          verdict_valid;
  logic          verdict_ready = 1'b0;
  logic          verdict_release = 1'b0;
  logic          verdict_ok;
  logic [14:0]   verdict_status;
  logic [63:0]   verdict_prp1;
  logic [63:0]   verdict_prp2;
  logic          verdict_list_used;
  logic [4:0]    verdict_list;
  logic          prp_wr_valid;
  logic          prp_wr_ready = 1'b0;
  logic          prp_wr_pair;
  logic [7:0]    prp_wr_row;
  logic [255:0]  prp_wr_data;
  logic          list_free_valid = 1'b0;
  logic [4:0]    list_free_index = '0;

  nie_prp_builder #(.PRP_LANES(PRP_LANES)) dut (.*);

  always #0.5 clk = !clk;

  // LIST MEMORY MODEL
  logic [63:0] list_mem [32][64];
  logic        list_out [32];  // owned by a command that has its verdict
  int          errors = 0;
  int          wr_stall_pct = 30;
  int          sg_gap_pct = 20;
  int          verdict_stall_pct = 30;
  bit          hold_lists = 1'b0;
  int          rows_written = 0;
  int          release_count = 0;  // lists returned while the rest are held
  logic [3:0]  next_drive = '0;

  always @(posedge clk) begin
    if (prp_wr_valid && prp_wr_ready) begin
      rows_written++;
      if (list_out[{prp_wr_pair, prp_wr_row[7:4]}]) begin
        $error("row write into list %0d that a command still owns", {prp_wr_pair, prp_wr_row[7:4]});
        errors++;
      end
      for (int j = 0; j < 4; j++)
        list_mem[{prp_wr_pair, prp_wr_row[7:4]}][{prp_wr_row[3:0], 2'(j)}] = prp_wr_data[64*j +: 64];
    end
  end

  always @(posedge clk) begin
    prp_wr_ready <= ($urandom_range(99) >= wr_stall_pct);
  end

  // STIMULUS TYPES
  typedef struct {
    logic [63:0] addr;
    logic [31:0] len;
  } entry_t;

  typedef struct {
    bit          discard;
    logic [15:0] nlb;
    bit          sector_4k;
    bit          ok;
    logic [14:0] status;
    logic [63:0] prp1;
    logic [63:0] prp2;
    int          pages;
    bit          release_it;
  } expect_t;

  entry_t  entries [$];
  expect_t expects [$];
  logic [51:0] page_list [$][$];
  int      verdicts_seen = 0;
  int      seen_ok = 0;
  int      seen_list = 0;
  int      seen_shape = 0;
  int      seen_size = 0;
  int      verdicts_sent = 0;

  // REFERENCE
  function automatic void reference(input entry_t list [$], input bit discard, input logic [15:0] nlb,
                                    input bit sector_4k, output expect_t e, output logic [51:0] pages [$]);
    longint total;
    int     count;
    bit     shape_bad;
    logic [63:0] end_addr;
    pages = {};
    total = 0;
    count = 0;
    shape_bad = 1'b0;
    foreach (list[i]) begin
      end_addr = list[i].addr + 64'(list[i].len);
      if (list[i].addr[1:0] != 0 || list[i].len[1:0] != 0)
        shape_bad = 1'b1;
      if (i != 0 && list[i].addr[11:0] != 0)
        shape_bad = 1'b1;
      if (i != list.size() - 1 && end_addr[11:0] != 0)
        shape_bad = 1'b1;
      total += longint'(list[i].len);
      if (list[i].len != 0)
        count += int'(((end_addr - 64'd1) >> 12) - (list[i].addr >> 12)) + 1;
      if (list[i].len != 0 && count <= 70) begin
        for (logic [63:0] p = list[i].addr >> 12; p <= (end_addr - 64'd1) >> 12; p++)
          pages.push_back(p[51:0]);
      end
    end
    e.discard = discard;
    e.nlb = nlb;
    e.sector_4k = sector_4k;
    e.pages = count;
    e.ok = !discard && !shape_bad && count <= 65 && total == (longint'(nlb) + 1) * (sector_4k ? 4096 : 512);
    if (discard)
      e.status = 15'd0;
    else if (shape_bad)
      e.status = 15'h4013;
    else if (!e.ok)
      e.status = 15'h4002;
    else
      e.status = 15'd0;
    e.prp1 = list.size() != 0 ? list[0].addr : 64'd0;
    e.prp2 = (count == 2) ? {pages[1], 12'd0} : 64'd0;
    e.release_it = 1'b0;
  endfunction

  // LIST GENERATION
  function automatic void make_list(input int kind, output entry_t list [$], output logic [15:0] nlb,
                                    output bit sector_4k);
    logic [63:0] base;
    longint total;
    logic [63:0] cursor;
    logic [63:0] stop;
    int pieces;
    entry_t en;
    list = {};
    sector_4k = $urandom_range(1);
    if ($urandom_range(3) == 0)
      nlb = 16'($urandom_range(sector_4k ? 64 : 520));
    else
      nlb = 16'($urandom_range(sector_4k ? 8 : 40));
    if (kind == 4) begin
      sector_4k = 1'b1;
      nlb = 16'(8 + $urandom_range(20));
    end
    if (kind == 5) begin
      sector_4k = 1'b1;
      nlb = 16'(65 + $urandom_range(3));
    end
    total = (longint'(nlb) + 1) * (sector_4k ? 4096 : 512);
    base = {$urandom(), $urandom()};
    base[1:0] = 2'b00;
    if ($urandom_range(1) == 0)
      base[11:0] = 12'd0;
    cursor = base;
    stop = base + 64'(total);
    pieces = $urandom_range(1, 4);
    while (cursor != stop) begin
      logic [63:0] next;
      next = ((cursor >> 12) + 64'($urandom_range(1, 6))) << 12;
      if (pieces <= 1 || next >= stop)
        next = stop;
      en.addr = cursor;
      en.len = 32'(next - cursor);
      list.push_back(en);
      cursor = next;
      pieces--;
    end
    case (kind)
      1: begin
        if (list.size() > 1) begin
          list[list.size() - 1].addr[11:0] = 12'h100;
        end else begin
          list[0].len[1:0] = 2'b10;
        end
      end
      2: nlb = nlb + 16'd1;
      3: begin
        en.addr = {$urandom(), 20'h0, 12'h0};
        en.len = 32'h4000_0000 + 32'($urandom_range(7) * 4096);
        list.push_front(en);
      end
      default: ;
    endcase
  endfunction

  // DRIVERS
  task automatic send_list(input entry_t list [$], input bit discard, input logic [15:0] nlb,
                           input bit sector_4k, input expect_t e, input logic [51:0] pages [$]);
    expects.push_back(e);
    page_list.push_back(pages);
    build_valid <= 1'b1;
    build_discard <= discard;
    build_nlb <= nlb;
    build_sector_4k <= sector_4k;
    build_drive <= next_drive;
    @(posedge clk);
    while (!build_ready)
      @(posedge clk);
    build_valid <= 1'b0;
    foreach (list[i]) begin
      while ($urandom_range(99) < sg_gap_pct) begin
        rc_sg_valid <= 1'b0;
        @(posedge clk);
      end
      rc_sg_valid <= 1'b1;
      rc_sg_data <= {31'h5A5A, (i == list.size() - 1), list[i].len, list[i].addr};
      @(posedge clk);
      while (!rc_sg_ready)
        @(posedge clk);
    end
    rc_sg_valid <= 1'b0;
    rc_sg_data <= '0;
    verdicts_sent++;
  endtask

  task automatic send_command(input int kind, input bit discard);
    entry_t list [$];
    logic [15:0] nlb;
    bit sector_4k;
    expect_t e;
    logic [51:0] pages [$];
    make_list(kind, list, nlb, sector_4k);
    reference(list, discard, nlb, sector_4k, e, pages);
    e.release_it = e.ok && e.pages > 2 && ($urandom_range(7) == 0);
    send_list(list, discard, nlb, sector_4k, e, pages);
  endtask

  // MODEL VECTORS
  function automatic void split_hex(input string line, output logic [63:0] values [$]);
    logic [63:0] value;
    bit in_token;
    values = {};
    value = 0;
    in_token = 1'b0;
    for (int i = 0; i < line.len(); i++) begin
      byte c;
      c = line[i];
      if ((c >= "0" && c <= "9") || (c >= "a" && c <= "f")) begin
        value = (value << 4) | ((c <= "9") ? 64'(c - "0") : 64'(c - "a" + 10));
        in_token = 1'b1;
      end else if (in_token) begin
        values.push_back(value);
        value = 0;
        in_token = 1'b0;
      end
    end
    if (in_token)
      values.push_back(value);
  endfunction

  task automatic vector_run(output int count);
    int fd;
    string line;
    logic [63:0] v [$];
    count = 0;
    fd = $fopen("tests/cases/prp_vectors.txt", "r");
    if (fd == 0) begin
      $error("cannot open tests/cases/prp_vectors.txt");
      errors++;
      return;
    end
    while ($fgets(line, fd) != 0) begin
      entry_t list [$];
      entry_t en;
      expect_t e;
      logic [51:0] pages [$];
      int n;
      int at;
      if (line.len() < 2 || line[0] == "#")
        continue;
      split_hex(line, v);
      n = int'(v[2]);
      list = {};
      for (int i = 0; i < n; i++) begin
        en.addr = v[3 + 2 * i];
        en.len = v[4 + 2 * i][31:0];
        list.push_back(en);
      end
      at = 3 + 2 * n;
      e.discard = 1'b0;
      e.nlb = v[1][15:0];
      e.sector_4k = v[0][0];
      e.ok = v[at][0];
      e.status = v[at + 1][14:0];
      e.prp1 = v[at + 2];
      e.prp2 = v[at + 3];
      pages = {e.prp1[63:12]};
      for (int j = 0; j < int'(v[at + 4]); j++)
        pages.push_back(v[at + 5 + j][63:12]);
      if (v[at + 4] != 0)
        e.pages = int'(v[at + 4]) + 1;
      else
        e.pages = (e.prp2 != 0) ? 2 : 1;
      e.release_it = 1'b0;
      send_list(list, 1'b0, e.nlb, e.sector_4k, e, pages);
      count++;
    end
    $fclose(fd);
  endtask

  // VERDICT CHECK
  logic [4:0] held [$];

  always @(posedge clk) begin
    verdict_ready <= ($urandom_range(99) >= verdict_stall_pct);
    verdict_release <= (expects.size() != 0) ? expects[0].release_it : 1'b0;
    if (verdict_valid && verdict_ready) begin
      expect_t e;
      logic [51:0] pages [$];
      if (expects.size() == 0) begin
        $error("verdict with no command");
        errors++;
      end else begin
        e = expects.pop_front();
        pages = page_list.pop_front();
        verdicts_seen++;
        seen_ok += e.ok;
        seen_list += (e.ok && e.pages > 2);
        seen_shape += (e.status == 15'h4013);
        seen_size += (e.status == 15'h4002);
        if (verdict_release != e.release_it) begin
          $error("bench release flag out of step");
          errors++;
        end
        if (verdict_ok !== e.ok || verdict_status !== e.status) begin
          $error("verdict %0d: ok %0b status %h, expected ok %0b status %h (pages %0d)",
                 verdicts_seen, verdict_ok, verdict_status, e.ok, e.status, e.pages);
          errors++;
        end
        if (e.ok) begin
          if (verdict_prp1 !== e.prp1) begin
            $error("verdict %0d: PRP1 %h, expected %h", verdicts_seen, verdict_prp1, e.prp1);
            errors++;
          end
          if (verdict_list_used !== (e.pages > 2)) begin
            $error("verdict %0d: list used %0b with %0d pages", verdicts_seen, verdict_list_used, e.pages);
            errors++;
          end
          if (e.pages <= 2 && verdict_prp2 !== e.prp2) begin
            $error("verdict %0d: PRP2 %h, expected %h", verdicts_seen, verdict_prp2, e.prp2);
            errors++;
          end
          if (e.pages > 2) begin
            logic [63:0] want;
            want = {window_base, verdict_list[4:1], 3'b011, verdict_list[0], 9'd0};
            if (verdict_prp2 !== want) begin
              $error("verdict %0d: PRP2 %h, expected list address %h", verdicts_seen, verdict_prp2, want);
              errors++;
            end
            if (list_out[verdict_list]) begin
              $error("verdict %0d: list %0d handed out twice", verdicts_seen, verdict_list);
              errors++;
            end
            for (int j = 0; j < ((e.pages - 1 + 3) / 4) * 4; j++) begin
              logic [63:0] got;
              got = list_mem[verdict_list][j];
              want = (j < e.pages - 1) ? {pages[j + 1], 12'd0} : 64'd0;
              if (got !== want) begin
                $error("verdict %0d: list %0d entry %0d is %h, expected %h", verdicts_seen, verdict_list, j, got, want);
                errors++;
              end
            end
            if (!e.release_it) begin
              list_out[verdict_list] = 1'b1;
              held.push_back(verdict_list);
            end
          end
        end else if (verdict_list_used) begin
          $error("verdict %0d: rejected list reports a list", verdicts_seen);
          errors++;
        end
      end
    end
  end

  // LIST RETURN
  always @(posedge clk) begin
    list_free_valid <= 1'b0;
    if ((!hold_lists || release_count != 0) && held.size() != 0 && $urandom_range(3) == 0) begin
      int pick;
      if (hold_lists)
        release_count--;
      pick = $urandom_range(held.size() - 1);
      list_free_valid <= 1'b1;
      list_free_index <= held[pick];
      list_out[held[pick]] = 1'b0;
      held.delete(pick);
    end
  end

  // RATE
  int      rate_cycle = 0;
  int      rate_last = -1;
  int      rate_gap [$];

  always @(posedge clk) begin
    rate_cycle++;
    if (rc_sg_valid && rc_sg_ready) begin
      rate_gap.push_back(rate_cycle - rate_last);
      rate_last = rate_cycle;
    end
  end

  task automatic wait_idle();
    int guard;
    guard = 0;
    while (expects.size() != 0 && guard < 20000) begin
      @(posedge clk);
      guard++;
    end
    if (expects.size() != 0) begin
      $error("verdicts stopped with %0d outstanding", expects.size());
      errors++;
    end
  endtask

  // Sends one list with no gaps and checks every entry's spacing: ceil(n / lanes)
  // cycles after an entry of n pages, and one cycle once the list is past 65
  // pages or discarded.
  task automatic rate_run(input int pages_each, input int count, input bit discard = 1'b0,
                          input longint first_len = 0);
    entry_t list [$];
    entry_t en;
    expect_t e;
    logic [51:0] pages [$];
    logic [63:0] base;
    logic [63:0] cursor;
    longint total;
    int cumulative;
    bit over;
    base = {$urandom(), 32'h0} & ~64'hFFF;
    cursor = base;
    list = {};
    total = 0;
    for (int i = 0; i < count; i++) begin
      en.addr = cursor;
      en.len = (i == 0 && first_len != 0) ? 32'(first_len) : 32'(pages_each * 4096);
      list.push_back(en);
      cursor += 64'(en.len);
      total += longint'(en.len);
    end
    reference(list, discard, 16'((total / 4096) - 1), 1'b1, e, pages);
    expects.push_back(e);
    page_list.push_back(pages);
    build_valid <= 1'b1;
    build_discard <= discard;
    build_nlb <= 16'((total / 4096) - 1);
    build_sector_4k <= 1'b1;
    @(posedge clk);
    while (!build_ready)
      @(posedge clk);
    build_valid <= 1'b0;
    rate_gap = {};
    foreach (list[i]) begin
      rc_sg_valid <= 1'b1;
      rc_sg_data <= {31'h0, (i == list.size() - 1), list[i].len, list[i].addr};
      @(posedge clk);
      while (!rc_sg_ready)
        @(posedge clk);
    end
    rc_sg_valid <= 1'b0;
    wait_idle();
    cumulative = 0;
    over = 1'b0;
    for (int i = 1; i < rate_gap.size(); i++) begin
      int want;
      int n;
      n = int'(list[i - 1].len / 4096);
      cumulative += n;
      over = over || (cumulative > 65);
      want = (over || discard) ? 1 : (n + PRP_LANES - 1) / PRP_LANES;
      if (rate_gap[i] != want) begin
        $error("entry %0d of a run of %0d-page entries taken after %0d cycles, expected %0d",
               i, n, rate_gap[i], want);
        errors++;
      end
    end
  endtask

  // Sends lists back to back with no gaps, each entry a multiple of the lanes,
  // and checks the spacing inside every list. The first entry of a list may
  // wait on the list before it.
  task automatic train_run(input int count);
    int   sizes [$];
    int   late;
    sg_gap_pct = 0;
    rate_gap = {};
    sizes = {};
    for (int l = 0; l < count; l++) begin
      entry_t list [$];
      entry_t en;
      expect_t e;
      logic [51:0] pages [$];
      int entries;
      int total;
      entries = $urandom_range(4, 2);
      do begin
        list = {};
        total = 0;
        en.addr = {$urandom(), 20'($urandom_range(1023, 0)), 12'h000};
        for (int i = 0; i < entries; i++) begin
          en.len = 32'(PRP_LANES * $urandom_range(8, 1) * 4096);
          list.push_back(en);
          total += int'(en.len / 4096);
          en.addr += 64'(en.len);
        end
      end while (total > 64);
      reference(list, 1'b0, 16'(total - 1), 1'b1, e, pages);
      foreach (list[i])
        sizes.push_back((i == 0) ? -1 : int'(list[i - 1].len / 4096));
      send_list(list, 1'b0, 16'(total - 1), 1'b1, e, pages);
    end
    wait_idle();
    late = 0;
    if (rate_gap.size() != sizes.size()) begin
      $error("train took %0d entries, sent %0d", rate_gap.size(), sizes.size());
      errors++;
    end
    foreach (sizes[i]) begin
      int want;
      if (sizes[i] >= 0) begin
        want = (sizes[i] + PRP_LANES - 1) / PRP_LANES;
        if (rate_gap[i] != want) begin
          if (late < 5)
            $error("train entry %0d taken %0d cycles after an entry of %0d pages, expected %0d",
                   i, rate_gap[i], sizes[i], want);
          late++;
        end
      end
    end
    if (late != 0) begin
      $error("%0d of %0d train entries taken late", late, sizes.size());
      errors++;
    end
    sg_gap_pct = 20;
  endtask

  // Holds lists with 3-page commands until all 32 are out.
  task automatic fill_pool();
    hold_lists = 1'b1;
    while (held.size() < 32) begin
      expect_t e;
      logic [51:0] pages [$];
      entry_t list [$];
      entry_t en;
      en.addr = {$urandom(), 32'h0000_0000};
      en.len = 32'h3000;
      list = {en};
      reference(list, 1'b0, 16'd2, 1'b1, e, pages);
      send_list(list, 1'b0, 16'd2, 1'b1, e, pages);
      wait_idle();
    end
  endtask

  // Sends one list of page-aligned entries, expected to be built or, if its
  // drive is to be disabled while it waits, given up.
  task automatic send_pages(input logic [3:0] drive, input int pages_each, input int count,
                            input bit give_up);
    entry_t list [$];
    entry_t en;
    expect_t e;
    logic [51:0] pages [$];
    en.addr = {$urandom(), 20'($urandom_range(1023, 0)), 12'h000};
    list = {};
    for (int i = 0; i < count; i++) begin
      en.len = 32'(pages_each * 4096);
      list.push_back(en);
      en.addr += 64'(en.len);
    end
    reference(list, 1'b0, 16'(pages_each * count - 1), 1'b1, e, pages);
    if (give_up) begin
      e.ok = 1'b0;
      e.status = 15'h0008;
    end
    next_drive = drive;
    send_list(list, 1'b0, 16'(pages_each * count - 1), 1'b1, e, pages);
    next_drive = '0;
  endtask

  task automatic expect_quiet(input string what, input int rows_before, input int verdicts_before);
    repeat (200) @(posedge clk);
    if (rows_written != rows_before || verdicts_seen != verdicts_before || verdict_valid) begin
      $error("%s: %0d rows and %0d verdicts with no free list", what,
             rows_written - rows_before, verdicts_seen - verdicts_before);
      errors++;
    end
    if (dut.list_free_map != 32'd0) begin
      $error("%s: free map %h with every list held", what, dut.list_free_map);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    int kind;
    int seed;
    int vector_count;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    foreach (list_out[i])
      list_out[i] = 1'b0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    if (rc_sg_ready || build_ready) begin
      $error("ready before init_done");
      errors++;
    end
    if ($isunknown({rc_sg_ready, build_ready, verdict_valid, prp_wr_valid})) begin
      $error("control output unknown after reset");
      errors++;
    end
    init_done <= 1'b1;

    // cases from the reference model
    vector_run(vector_count);
    wait_idle();
    if (vector_count < 150) begin
      $error("only %0d model vectors read", vector_count);
      errors++;
    end

    // random mix
    for (int n = 0; n < 300; n++) begin
      kind = $urandom_range(9);
      if (kind > 5)
        kind = 0;
      send_command(kind, ($urandom_range(15) == 0));
    end
    wait_idle();

    // rate with no stalls
    wr_stall_pct = 0;
    verdict_stall_pct = 0;
    rate_run(PRP_LANES, 64 / PRP_LANES);
    rate_run(2 * PRP_LANES, 64 / (2 * PRP_LANES));
    rate_run(1, 40);
    rate_run(3, 20);
    rate_run(16, 8);
    rate_run(5, 10, 1'b1);
    rate_run(2, 10, 1'b0, 64'h4000_0000);
    train_run(60);

    // page addresses that carry far into the high bits
    begin
      entry_t list [$];
      entry_t en;
      expect_t e;
      logic [51:0] pages [$];
      en.addr = 64'h1234_567F_FFFF_D000;
      en.len = 32'h6000;
      list = {en};
      en.addr = 64'h0000_0000_FFFF_8000;
      en.len = 32'hA000;
      list.push_back(en);
      reference(list, 1'b0, 16'd15, 1'b1, e, pages);
      send_list(list, 1'b0, 16'd15, 1'b1, e, pages);
      en.addr = 64'h0000_0000_0007_F000;
      en.len = 32'h1000;
      list = {en};
      en.addr = 64'h0000_0000_00FF_F000;
      en.len = 32'h3000;
      list.push_back(en);
      reference(list, 1'b0, 16'd3, 1'b1, e, pages);
      send_list(list, 1'b0, 16'd3, 1'b1, e, pages);
      wait_idle();
    end

    // pool exhaustion: 32 lists held, the next waits for a free
    hold_lists = 1'b1;
    while (held.size() < 32) begin
      expect_t e;
      logic [51:0] pages [$];
      entry_t list [$];
      entry_t en;
      en.addr = {$urandom(), 32'h0000_0000};
      en.len = 32'h3000;
      list = {en};
      reference(list, 1'b0, 16'd2, 1'b1, e, pages);
      expects.push_back(e);
      page_list.push_back(pages);
      build_valid <= 1'b1;
      build_discard <= 1'b0;
      build_nlb <= 16'd2;
      build_sector_4k <= 1'b1;
      @(posedge clk);
      while (!build_ready)
        @(posedge clk);
      build_valid <= 1'b0;
      rc_sg_valid <= 1'b1;
      rc_sg_data <= {31'h0, 1'b1, en.len, en.addr};
      @(posedge clk);
      while (!rc_sg_ready)
        @(posedge clk);
      rc_sg_valid <= 1'b0;
      wait_idle();
    end
    fork
      send_command(4, 1'b0);
    join_none
    repeat (200) @(posedge clk);
    if (expects.size() != 1 || !expects[0].ok || expects[0].pages <= 2) begin
      $error("pool test: the stalled command is not the one drawn");
      errors++;
    end else if (verdict_valid) begin
      $error("list built with no free list");
      errors++;
    end
    hold_lists = 1'b0;
    wait fork;
    wait_idle();

    // Pool empty. A finishing list of drive 3 and a current list of drive 5
    // wait. Drive 3 is disabled and gives up. Drive 5 waits until a list is
    // freed and then completes.
    fill_pool();
    begin
      int rows_before;
      int verdicts_before;
      rows_before = rows_written;
      verdicts_before = verdicts_seen;
      fork
        begin
          send_pages(4'd3, 5, 1, 1'b1);
          send_pages(4'd5, 8, 3, 1'b0);
        end
      join_none
      expect_quiet("before the disable", rows_before, verdicts_before);
      drive_enable[3] = 1'b0;
      repeat (20) @(posedge clk);
      if (verdicts_seen != verdicts_before + 1) begin
        $error("disabled drive: %0d verdicts after the give-up, expected 1", verdicts_seen - verdicts_before);
        errors++;
      end
      expect_quiet("enabled drive behind the give-up", rows_before, verdicts_before + 1);
      if (expects.size() != 1) begin
        $error("enabled drive: %0d commands outstanding, expected its own", expects.size());
        errors++;
      end
      hold_lists = 1'b0;
      wait fork;
      wait_idle();
      drive_enable[3] = 1'b1;
    end

    // Pool empty. A list of drive 6 waits with entries still to come and is
    // given up. It stays given up when the drive is enabled again and a list
    // frees, and drains the rest of its entries.
    fill_pool();
    begin
      int rows_before;
      int verdicts_before;
      rows_before = rows_written;
      verdicts_before = verdicts_seen;
      fork
        send_pages(4'd6, 6, 8, 1'b1);
      join_none
      expect_quiet("long list before the disable", rows_before, verdicts_before);
      drive_enable[6] = 1'b0;
      repeat (20) @(posedge clk);
      drive_enable[6] = 1'b1;
      release_count = 1;
      wait fork;
      wait_idle();
      if (verdicts_seen != verdicts_before + 1 || rows_written != rows_before) begin
        $error("long list given up: %0d verdicts and %0d rows", verdicts_seen - verdicts_before,
               rows_written - rows_before);
        errors++;
      end
      hold_lists = 1'b0;
      while (held.size() != 0)
        @(posedge clk);
      repeat (4) @(posedge clk);
      if (dut.list_free_map != '1) begin
        $error("free map %h after every list was returned", dut.list_free_map);
        errors++;
      end
      for (int n = 0; n < 10; n++)
        send_command(4, 1'b0);
      wait_idle();
    end

    // reject storm: 40 rejected multi-page lists, then a good one
    for (int n = 0; n < 40; n++)
      send_command(2, 1'b0);
    wait_idle();
    for (int n = 0; n < 20; n++)
      send_command(0, 1'b0);
    wait_idle();

    // core reset in the middle of traffic, then the first command right after it
    fork
      begin
        for (int n = 0; n < 40; n++)
          send_command(0, 1'b0);
      end
    join_none
    repeat (57) @(posedge clk);
    rst_n <= 1'b0;
    init_done <= 1'b0;
    disable fork;
    build_valid <= 1'b0;
    rc_sg_valid <= 1'b0;
    // the last transfers before the reset are still checked at the next edge
    repeat (2) @(posedge clk);
    expects.delete();
    page_list.delete();
    held.delete();
    foreach (list_out[i])
      list_out[i] = 1'b0;
    repeat (3) @(posedge clk);
    if (rc_sg_ready || build_ready || verdict_valid || prp_wr_valid) begin
      $error("builder ports active in reset");
      errors++;
    end
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);
    if (rc_sg_ready || build_ready || verdict_valid || prp_wr_valid) begin
      $error("builder ports active before init_done");
      errors++;
    end
    init_done <= 1'b1;
    for (int n = 0; n < 60; n++)
      send_command(4, 1'b0);
    wait_idle();

    repeat (20) @(posedge clk);
    if (errors == 0)
      $display("PASS nie_prp_builder lanes %0d verdicts %0d ok %0d lists %0d shape %0d size %0d",
               PRP_LANES, verdicts_seen, seen_ok, seen_list, seen_shape, seen_size);
    else
      $error("FAIL nie_prp_builder: %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $error("watchdog");
    $finish;
  end

endmodule

// Unit testbench of the command ID table: clear, arbitration and lookup timing.
`timescale 1ns/1ps
module nie_cid_table_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic        alloc_valid = 1'b0;
  logic        alloc_ready;
  logic [3:0]  alloc_drive = '0;
  logic [4:0]  alloc_slot = '0;
  logic [33:0] alloc_entry = '0;
  logic        lookup_valid = 1'b0;
  logic        lookup_ready;
  logic [3:0]  lookup_drive = '0;
  logic [4:0]  lookup_slot = '0;
  logic [33:0] lookup_entry;
  logic        release_valid = 1'b0;
  logic        release_ready;
  logic [3:0]  release_drive = '0;
  logic [4:0]  release_slot = '0;
  logic        init_done;

  nie_cid_table dut (.*);

  logic [33:0] ref_table [16][32];
  int errors = 0;
  int cycle = 0;
  int lookups = 0;
  int allocs = 0;
  int releases = 0;
  int alloc_wait = 0;
  int worst_alloc_wait = 0;
  bit traffic = 0;
  int check_cycle [$];
  logic [33:0] check_entry [$];

  always @(posedge clk)
    cycle <= cycle + 1;

  // RANDOM REQUESTERS
  always @(posedge clk) begin
    if (traffic) begin
      if (!alloc_valid || alloc_ready) begin
        alloc_valid <= ($urandom % 2 == 0);
        alloc_drive <= $urandom;
        alloc_slot <= $urandom;
        alloc_entry <= {$urandom, $urandom};
      end
      if (!lookup_valid || lookup_ready) begin
        lookup_valid <= ($urandom % 3 == 0);
        lookup_drive <= $urandom;
        lookup_slot <= $urandom;
      end
      if (!release_valid || release_ready) begin
        release_valid <= ($urandom % 4 == 0);
        release_drive <= $urandom;
        release_slot <= $urandom;
      end
    end
  end

  // MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      if (!init_done && (alloc_ready || lookup_ready || release_ready)) begin
        $error("ready during the clear");
        errors++;
      end
      if (lookup_valid && lookup_ready) begin
        check_cycle.push_back(cycle + 2);
        check_entry.push_back(ref_table[lookup_drive][lookup_slot]);
        lookups++;
      end
      if (release_valid && release_ready) begin
        ref_table[release_drive][release_slot] = '0;
        releases++;
      end
      if (alloc_valid && alloc_ready) begin
        ref_table[alloc_drive][alloc_slot] = alloc_entry;
        allocs++;
      end
      if ((alloc_valid && alloc_ready && lookup_valid && lookup_ready && alloc_drive[3] == lookup_drive[3]) ||
          (alloc_valid && alloc_ready && release_valid && release_ready && alloc_drive[3] == release_drive[3]) ||
          (lookup_valid && lookup_ready && release_valid && release_ready &&
           lookup_drive[3] == release_drive[3])) begin
        $error("two accesses granted on one bank");
        errors++;
      end
      if (release_valid && !release_ready && init_done) begin
        $error("release refused");
        errors++;
      end
      if (lookup_valid && !lookup_ready && init_done && !(release_valid && release_drive[3] == lookup_drive[3])) begin
        $error("lookup refused on a free bank");
        errors++;
      end
      if (alloc_valid && !alloc_ready && init_done &&
          !(release_valid && release_drive[3] == alloc_drive[3]) &&
          !(lookup_valid && lookup_drive[3] == alloc_drive[3])) begin
        $error("alloc refused on a free bank");
        errors++;
      end
      alloc_wait = (alloc_valid && !alloc_ready) ? alloc_wait + 1 : 0;
      if (alloc_wait > worst_alloc_wait)
        worst_alloc_wait = alloc_wait;
      if (check_cycle.size() > 0 && check_cycle[0] == cycle) begin
        void'(check_cycle.pop_front());
        if (lookup_entry !== check_entry.pop_front()) begin
          $error("lookup returned %h", lookup_entry);
          errors++;
        end
      end
    end
  end

  initial begin
    int clear_cycles;
    for (int d = 0; d < 16; d++)
      for (int s = 0; s < 32; s++)
        ref_table[d][s] = '0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    clear_cycles = 0;
    do begin
      @(posedge clk);
      clear_cycles++;
    end while (!init_done);
    if (clear_cycles != 257) begin
      $error("clear took %0d cycles", clear_cycles);
      errors++;
    end

    // every entry reads zero after the clear
    for (int d = 0; d < 16; d++)
      for (int s = 0; s < 32; s++) begin
        lookup_valid <= 1'b1;
        lookup_drive <= d;
        lookup_slot <= s;
        do @(posedge clk); while (!lookup_ready);
      end
    lookup_valid <= 1'b0;
    repeat (4) @(posedge clk);

    traffic = 1;
    repeat (20000) @(posedge clk);
    traffic = 0;
    repeat (4) @(posedge clk);
    $display("allocs %0d, lookups %0d, releases %0d, worst alloc wait %0d", allocs, lookups, releases,
             worst_alloc_wait);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

// Command ID table in two 256x34 macros, one per half of the drives.
module nie_cid_table (
  input  logic        clk,
  input  logic        rst_n,

  // ALLOCATION FROM THE INTAKE
  input  logic        alloc_valid,
  output logic        alloc_ready,
  input  logic [3:0]  alloc_drive,
  input  logic [4:0]  alloc_slot,
  input  logic [33:0] alloc_entry,

  // LOOKUP AND RELEASE FROM THE SCANNER
  input  logic        lookup_valid,
  output logic        lookup_ready,
  input  logic [3:0]  lookup_drive,
  input  logic [4:0]  lookup_slot,
  output logic [33:0] lookup_entry,
  input  logic        release_valid,
  output logic        release_ready,
  input  logic [3:0]  release_drive,
  input  logic [4:0]  release_slot,

  output logic        init_done
);

  logic        clearing;
  logic [7:0]  clear_row;
  logic [1:0]  alloc_bank;
  logic [1:0]  lookup_bank;
  logic [1:0]  release_bank;
  logic [1:0]  grant_release;
  logic [1:0]  grant_lookup;
  logic [1:0]  grant_alloc;
  logic [1:0]  bank_ce;
  logic [1:0]  bank_we;
  logic [7:0]  bank_addr [2];
  logic [33:0] bank_wdata [2];
  logic [33:0] bank_rdata [2];
  logic        lookup_done;
  logic        lookup_bank_q;

  // BANK DECODE
  assign alloc_bank = {alloc_drive[3], !alloc_drive[3]};
  assign lookup_bank = {lookup_drive[3], !lookup_drive[3]};
  assign release_bank = {release_drive[3], !release_drive[3]};

  // ARBITRATION
  // Release goes first and lookup next, so that the scanner never waits
  // behind a new allocation on the same bank.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      grant_release[b] = !clearing && release_valid && release_bank[b];
      grant_lookup[b] = !clearing && lookup_valid && lookup_bank[b] && !grant_release[b];
      grant_alloc[b] = !clearing && alloc_valid && alloc_bank[b] && !grant_release[b] && !grant_lookup[b];
    end
  end

  assign release_ready = |grant_release;
  assign lookup_ready = |grant_lookup;
  assign alloc_ready = |grant_alloc;

  // MACRO CONTROLS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_ce[b] = clearing || (release_valid && release_bank[b]) || (lookup_valid && lookup_bank[b]) ||
                   (alloc_valid && alloc_bank[b]);
      bank_we[b] = clearing || (release_valid && release_bank[b]) ||
                   (alloc_valid && alloc_bank[b] && !(lookup_valid && lookup_bank[b]));
      if (clearing)
        bank_addr[b] = clear_row;
      else if (grant_release[b])
        bank_addr[b] = {release_drive[2:0], release_slot};
      else if (grant_lookup[b])
        bank_addr[b] = {lookup_drive[2:0], lookup_slot};
      else
        bank_addr[b] = {alloc_drive[2:0], alloc_slot};
      bank_wdata[b] = (clearing || (release_valid && release_bank[b])) ? '0 : alloc_entry;
    end
  end

  nie_sram_256x34 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0]),
    .rdata (bank_rdata[0])
  );

  nie_sram_256x34 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1]),
    .rdata (bank_rdata[1])
  );

  // LOOKUP RETURN
  always_ff @(posedge clk) begin
    if (!rst_n)
      lookup_done <= 1'b0;
    else
      lookup_done <= lookup_valid && lookup_ready;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid && lookup_ready)
      lookup_bank_q <= lookup_drive[3];
  end

  always_ff @(posedge clk) begin
    if (lookup_done)
      lookup_entry <= bank_rdata[lookup_bank_q];
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF)
        clearing <= 1'b0;
    end
  end

  assign init_done = !clearing;

endmodule

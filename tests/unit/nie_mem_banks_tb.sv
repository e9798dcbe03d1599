// Unit testbench of the memory banks: clear, arbitration, starvation and read return.
`timescale 1ns/1ps
module nie_mem_banks_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #0.5 clk = !clk;

  logic         drv_rd_valid = 1'b0;
  logic [2:0]   drv_rd_pair = '0;
  logic [7:0]   drv_rd_row = '0;
  logic [255:0] drv_rd_data;
  logic         drv_wr_valid = 1'b0;
  logic         drv_wr_ready;
  logic [7:0]   drv_wr_row = '0;
  logic [1:0]   drv_wr_half = '0;
  logic [255:0] drv_wr_data = '0;
  logic [3:0]   drv_wr_drive = '0;
  logic [6:0]   starved;
  logic         prp_wr_valid = 1'b0;
  logic         prp_wr_ready;
  logic         prp_wr_pair = 1'b0;
  logic [7:0]   prp_wr_row = '0;
  logic [255:0] prp_wr_data = '0;
  logic         sq_wr_valid = 1'b0;
  logic         sq_wr_ready;
  logic [1:0]   sq_wr_pair = '0;
  logic [7:0]   sq_wr_row = '0;
  logic [255:0] sq_wr_data = '0;
  logic         cq_rd_valid = 1'b0;
  logic         cq_rd_ready;
  logic [7:0]   cq_rd_row = '0;
  logic [255:0] cq_rd_data;
  logic         cq_clr_valid = 1'b0;
  logic         cq_clr_ready;
  logic [7:0]   cq_clr_row = '0;
  logic         cq_commit_valid;
  logic [3:0]   cq_commit_drive;
  logic         cid_init_done = 1'b0;
  logic         init_done;

  nie_mem_banks dut (.*);

  int errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      $error("%s", what);
      errors++;
    end
  endtask

  function automatic logic [255:0] pattern(input int pair, input int row);
    return {8{32'(pair * 1000 + row) ^ 32'hA5C3_0000}};
  endfunction

  // Fields that the scanner read returns: dword 0, SQ head bits 4:0 and dword 3 of each CQE.
  function automatic logic [255:0] cqe_fields(input logic [255:0] row);
    logic [127:0] half_mask;
    half_mask = {32'hFFFF_FFFF, 27'd0, 5'h1F, 32'd0, 32'hFFFF_FFFF};
    return row & {half_mask, half_mask};
  endfunction

  // Drive read of one row; returns the data two cycles after the macro took the address.
  task automatic drive_read(input int pair, input int row, output logic [255:0] data);
    drv_rd_valid <= 1'b1;
    drv_rd_pair <= pair;
    drv_rd_row <= row;
    @(posedge clk);
    drv_rd_valid <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    data = drv_rd_data;
  endtask

  task automatic internal_write(input int pair, input int row, input logic [255:0] data);
    if (pair < 2) begin
      prp_wr_valid <= 1'b1;
      prp_wr_pair <= pair;
      prp_wr_row <= row;
      prp_wr_data <= data;
      do @(posedge clk); while (!prp_wr_ready);
      prp_wr_valid <= 1'b0;
    end else begin
      sq_wr_valid <= 1'b1;
      sq_wr_pair <= pair - 3;
      sq_wr_row <= row;
      sq_wr_data <= data;
      do @(posedge clk); while (!sq_wr_ready);
      sq_wr_valid <= 1'b0;
    end
  endtask

  initial begin
    logic [255:0] data;
    int waited;
    int grants [3];

    // CLEAR AFTER RESET
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (256) begin
      @(posedge clk);
      check(!init_done, "init_done before the clear finished");
      check(!drv_wr_ready && !cq_rd_ready && !cq_clr_ready, "CQ port ready during the clear");
    end
    repeat (20) @(posedge clk);
    check(!init_done, "init_done without the command ID table");
    cid_init_done <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    check(init_done === 1'b1, "init_done missing");
    for (int r = 0; r < 256; r++) begin
      drive_read(2, r, data);
      check(data === '0, $sformatf("CQ row %0d not cleared", r));
    end

    // WRITES AND DRIVE READS ON EVERY PAIR
    for (int p = 0; p < 7; p++) begin
      if (p == 2)
        continue;
      for (int r = 0; r < 256; r += 17)
        internal_write(p, r, pattern(p, r));
    end
    for (int p = 0; p < 7; p++) begin
      if (p == 2)
        continue;
      for (int r = 0; r < 256; r += 17) begin
        drive_read(p, r, data);
        check(data === pattern(p, r), $sformatf("pair %0d row %0d read back %h", p, r, data[31:0]));
      end
    end

    // CQE WRITE OF ONE HALF, COMMIT PULSE
    drv_wr_valid <= 1'b1;
    drv_wr_row <= 8'h5A;
    drv_wr_half <= 2'b11;
    drv_wr_data <= {8{32'h1111_2222}};
    drv_wr_drive <= 4'h5;
    do @(posedge clk); while (!drv_wr_ready);
    drv_wr_half <= 2'b01;
    drv_wr_data <= {8{32'h3333_4444}};
    drv_wr_drive <= 4'h5;
    @(posedge clk);
    check(cq_commit_valid && cq_commit_drive == 4'h5, "commit pulse missing");
    check(drv_wr_ready, "second CQE write refused");
    drv_wr_valid <= 1'b0;
    @(posedge clk);
    check(cq_commit_valid, "commit pulse of the second write missing");
    @(posedge clk);
    check(!cq_commit_valid, "commit pulse too long");
    cq_rd_valid <= 1'b1;
    cq_rd_row <= 8'h5A;
    do @(posedge clk); while (!cq_rd_ready);
    cq_rd_valid <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check(cq_rd_data === cqe_fields({{4{32'h1111_2222}}, {4{32'h3333_4444}}}), "half write changed the other half");

    // STARVATION AT ONE SQ PAIR
    sq_wr_valid <= 1'b1;
    sq_wr_pair <= 2'd1;
    sq_wr_row <= 8'h33;
    sq_wr_data <= {8{32'hCAFE_F00D}};
    drv_rd_valid <= 1'b1;
    drv_rd_pair <= 3'd4;
    drv_rd_row <= 8'h34;
    waited = 0;
    repeat (8) begin
      @(posedge clk);
      check(!sq_wr_ready, "internal write beat a drive read");
      check(starved[4] == (waited >= 3), $sformatf("starved wrong after %0d refused cycles", waited));
      check((starved & 7'b1101111) == '0, "starved at another pair");
      waited++;
    end
    drv_rd_pair <= 3'd5;
    @(posedge clk);
    check(sq_wr_ready, "starved write not taken in a free cycle");
    check(starved[4], "starved dropped before the write went");
    sq_wr_valid <= 1'b0;
    drv_rd_valid <= 1'b0;
    @(posedge clk);
    check(!starved[4], "starved stays after the write");
    drive_read(4, 8'h33, data);
    check(data === {8{32'hCAFE_F00D}}, "starved write lost");

    // CQ PAIR TURNS
    drv_wr_valid <= 1'b1;
    drv_wr_half <= 2'b11;
    cq_clr_valid <= 1'b1;
    cq_rd_valid <= 1'b1;
    grants = '{0, 0, 0};
    repeat (30) begin
      @(posedge clk);
      check($countones({drv_wr_ready, cq_clr_ready, cq_rd_ready}) == 1, "not exactly one CQ grant");
      grants[0] += drv_wr_ready;
      grants[1] += cq_clr_ready;
      grants[2] += cq_rd_ready;
    end
    drv_wr_valid <= 1'b0;
    cq_clr_valid <= 1'b0;
    cq_rd_valid <= 1'b0;
    check(grants[0] == 10 && grants[1] == 10 && grants[2] == 10,
          $sformatf("CQ turns %0d %0d %0d", grants[0], grants[1], grants[2]));

    // DRIVE READ AT THE CQ PAIR HOLDS EVERY CQ REQUESTER
    waited = 0;
    drv_rd_valid <= 1'b1;
    drv_rd_pair <= 3'd2;
    cq_rd_valid <= 1'b1;
    drv_wr_valid <= 1'b1;
    drv_wr_drive <= 4'h9;
    repeat (3) begin
      @(posedge clk);
      check(!cq_rd_ready && !drv_wr_ready, "CQ requester beat a drive read");
      check(!cq_commit_valid || waited == 0, "commit pulse without a commit");
      waited++;
    end
    drv_rd_valid <= 1'b0;
    do @(posedge clk); while (!drv_wr_ready);
    drv_wr_valid <= 1'b0;
    @(posedge clk);
    check(cq_commit_valid && cq_commit_drive == 4'h9, "commit pulse of a delayed write missing");
    do @(posedge clk); while (!cq_rd_ready);
    cq_rd_valid <= 1'b0;

    @(posedge clk);
    if (errors == 0)
      $display("TEST PASS");
    else
      $display("TEST FAIL %0d errors", errors);
    $finish;
  end

endmodule

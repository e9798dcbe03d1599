// Seven SRAM pairs with their bank controllers, the read return mux and the CQ clear.
module nie_mem_banks (
  input  logic         clk,
  input  logic         rst_n,

  // DRIVE ACCESS FROM THE SLAVE
  input  logic         drv_rd_valid,
  input  logic [2:0]   drv_rd_pair,
  input  logic [7:0]   drv_rd_row,
  output logic [255:0] drv_rd_data,
  input  logic         drv_wr_valid,
  output logic         drv_wr_ready,
  input  logic [7:0]   drv_wr_row,
  input  logic [1:0]   drv_wr_half,
  input  logic [255:0] drv_wr_data,
  input  logic [3:0]   drv_wr_drive,
  output logic [6:0]   starved,

  // PRP LIST WRITES
  input  logic         prp_wr_valid,
  output logic         prp_wr_ready,
  input  logic         prp_wr_pair,
  input  logic [7:0]   prp_wr_row,
  input  logic [255:0] prp_wr_data,

  // SQ WRITES
  input  logic         sq_wr_valid,
  output logic         sq_wr_ready,
  input  logic [1:0]   sq_wr_pair,
  input  logic [7:0]   sq_wr_row,
  input  logic [255:0] sq_wr_data,

  // SCANNER ACCESS
  input  logic         cq_rd_valid,
  output logic         cq_rd_ready,
  input  logic [7:0]   cq_rd_row,
  output logic [255:0] cq_rd_data,
  input  logic         cq_clr_valid,
  output logic         cq_clr_ready,
  input  logic [7:0]   cq_clr_row,
  output logic         cq_commit_valid,
  output logic [3:0]   cq_commit_drive,

  // CLEAR AFTER RESET
  input  logic         cid_init_done,
  output logic         init_done
);

  localparam int PAIRS = 7;
  localparam int CQ_PAIR = 2;

  logic [PAIRS-1:0]       rd_hit;
  logic [PAIRS-1:0]       int_valid;
  logic [PAIRS-1:0]       int_ready;
  logic [PAIRS-1:0]       int_write;
  logic [1:0]             int_half [PAIRS];
  logic [7:0]             int_row [PAIRS];
  logic [255:0]           int_wdata [PAIRS];
  logic [255:0]           pair_data [PAIRS];
  logic [PAIRS-1:0]       read_select;
  logic                   cq_read_done;
  logic [255:0]           read_mux;

  logic                   clearing;
  logic [7:0]             clear_row;
  logic                   cq_clear_done;
  logic                   grant_wr;
  logic                   grant_clr;
  logic                   grant_rd;
  logic [1:0]             cq_turn;   // round-robin start: 0 write, 1 flush clear, 2 scanner read

  // DRIVE READ DECODE
  always_comb begin
    for (int p = 0; p < PAIRS; p++)
      rd_hit[p] = drv_rd_valid && (drv_rd_pair == 3'(p));
  end

  // PRP PAIRS
  for (genvar p = 0; p < 2; p++) begin : g_prp_port
    assign int_valid[p] = prp_wr_valid && (prp_wr_pair == 1'(p));
    assign int_write[p] = 1'b1;
    assign int_half[p] = 2'b11;
    assign int_row[p] = prp_wr_row;
    assign int_wdata[p] = prp_wr_data;
  end

  assign prp_wr_ready = prp_wr_pair ? int_ready[1] : int_ready[0];

  // SQ PAIRS
  for (genvar p = 3; p < PAIRS; p++) begin : g_sq_port
    assign int_valid[p] = sq_wr_valid && (sq_wr_pair == 2'(p - 3));
    assign int_write[p] = 1'b1;
    assign int_half[p] = 2'b11;
    assign int_row[p] = sq_wr_row;
    assign int_wdata[p] = sq_wr_data;
  end

  assign sq_wr_ready = int_ready[3'(sq_wr_pair) + 3'd3];

  // CQ PAIR ARBITRATION
  // The clear after reset has the pair to itself. Otherwise the CQE write,
  // the flush clear and the scanner read take turns, so that a drive posting
  // without pause cannot hold the scanner off.
  always_comb begin
    grant_wr = 1'b0;
    grant_clr = 1'b0;
    grant_rd = 1'b0;
    if (!clearing) begin
      case (cq_turn)
        2'd0: begin
          if (drv_wr_valid)
            grant_wr = 1'b1;
          else if (cq_clr_valid)
            grant_clr = 1'b1;
          else
            grant_rd = cq_rd_valid;
        end
        2'd1: begin
          if (cq_clr_valid)
            grant_clr = 1'b1;
          else if (cq_rd_valid)
            grant_rd = 1'b1;
          else
            grant_wr = drv_wr_valid;
        end
        default: begin
          if (cq_rd_valid)
            grant_rd = 1'b1;
          else if (drv_wr_valid)
            grant_wr = 1'b1;
          else
            grant_clr = cq_clr_valid;
        end
      endcase
    end
  end

  assign int_valid[CQ_PAIR] = clearing || drv_wr_valid || cq_clr_valid || cq_rd_valid;
  assign int_write[CQ_PAIR] = !grant_rd;
  assign int_half[CQ_PAIR] = grant_wr ? drv_wr_half : 2'b11;

  always_comb begin
    if (grant_wr)
      int_row[CQ_PAIR] = drv_wr_row;
    else if (grant_clr)
      int_row[CQ_PAIR] = cq_clr_row;
    else if (grant_rd)
      int_row[CQ_PAIR] = cq_rd_row;
    else
      int_row[CQ_PAIR] = clear_row;
  end

  assign int_wdata[CQ_PAIR] = grant_wr ? drv_wr_data : '0;

  assign drv_wr_ready = grant_wr && int_ready[CQ_PAIR];
  assign cq_clr_ready = grant_clr && int_ready[CQ_PAIR];
  assign cq_rd_ready = grant_rd && int_ready[CQ_PAIR];

  always_ff @(posedge clk) begin
    if (!rst_n)
      cq_turn <= 2'd0;
    else if (drv_wr_ready)
      cq_turn <= 2'd1;
    else if (cq_clr_ready)
      cq_turn <= 2'd2;
    else if (cq_rd_ready)
      cq_turn <= 2'd0;
  end

  // CQ COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n)
      cq_commit_valid <= 1'b0;
    else
      cq_commit_valid <= drv_wr_valid && drv_wr_ready;
  end

  always_ff @(posedge clk) begin
    if (drv_wr_valid && drv_wr_ready)
      cq_commit_drive <= drv_wr_drive;
  end

  // CLEAR AFTER RESET
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clearing && int_ready[CQ_PAIR]) begin
      clear_row <= clear_row + 8'd1;
      if (clear_row == 8'hFF)
        clearing <= 1'b0;
    end
  end

  assign cq_clear_done = !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n)
      init_done <= 1'b0;
    else
      init_done <= cq_clear_done && cid_init_done;
  end

  // PAIRS, WEST TO EAST
  nie_mem_pair u_pair_prp0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_hit[0]),
    .rd_row    (drv_rd_row),
    .rd_data   (pair_data[0]),
    .int_valid (int_valid[0]),
    .int_ready (int_ready[0]),
    .int_write (int_write[0]),
    .int_half  (int_half[0]),
    .int_row   (int_row[0]),
    .int_wdata (int_wdata[0]),
    .starved   (starved[0])
  );

  nie_mem_pair u_pair_prp1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_hit[1]),
    .rd_row    (drv_rd_row),
    .rd_data   (pair_data[1]),
    .int_valid (int_valid[1]),
    .int_ready (int_ready[1]),
    .int_write (int_write[1]),
    .int_half  (int_half[1]),
    .int_row   (int_row[1]),
    .int_wdata (int_wdata[1]),
    .starved   (starved[1])
  );

  nie_mem_pair u_pair_cq (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_hit[2]),
    .rd_row    (drv_rd_row),
    .rd_data   (pair_data[2]),
    .int_valid (int_valid[2]),
    .int_ready (int_ready[2]),
    .int_write (int_write[2]),
    .int_half  (int_half[2]),
    .int_row   (int_row[2]),
    .int_wdata (int_wdata[2]),
    .starved   (starved[2])
  );

  nie_mem_pair u_pair_sq0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_hit[3]),
    .rd_row    (drv_rd_row),
    .rd_data   (pair_data[3]),
    .int_valid (int_valid[3]),
    .int_ready (int_ready[3]),
    .int_write (int_write[3]),
    .int_half  (int_half[3]),
    .int_row   (int_row[3]),
    .int_wdata (int_wdata[3]),
    .starved   (starved[3])
  );

  nie_mem_pair u_pair_sq1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_hit[4]),
    .rd_row    (drv_rd_row),
    .rd_data   (pair_data[4]),
    .int_valid (int_valid[4]),
    .int_ready (int_ready[4]),
    .int_write (int_write[4]),
    .int_half  (int_half[4]),
    .int_row   (int_row[4]),
    .int_wdata (int_wdata[4]),
    .starved   (starved[4])
  );

  nie_mem_pair u_pair_sq2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_hit[5]),
    .rd_row    (drv_rd_row),
    .rd_data   (pair_data[5]),
    .int_valid (int_valid[5]),
    .int_ready (int_ready[5]),
    .int_write (int_write[5]),
    .int_half  (int_half[5]),
    .int_row   (int_row[5]),
    .int_wdata (int_wdata[5]),
    .starved   (starved[5])
  );

  nie_mem_pair u_pair_sq3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .rd_valid  (rd_hit[6]),
    .rd_row    (drv_rd_row),
    .rd_data   (pair_data[6]),
    .int_valid (int_valid[6]),
    .int_ready (int_ready[6]),
    .int_write (int_write[6]),
    .int_half  (int_half[6]),
    .int_row   (int_row[6]),
    .int_wdata (int_wdata[6]),
    .starved   (starved[6])
  );

  // READ RETURN
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
      cq_read_done <= 1'b0;
    end else begin
      read_select <= rd_hit;
      cq_read_done <= cq_rd_valid && cq_rd_ready;
    end
  end

  // One-hot AND-OR so that the unread pairs, whose outputs are undefined,
  // never reach the read register.
  always_comb begin
    read_mux = '0;
    for (int p = 0; p < PAIRS; p++)
      read_mux = read_mux | (pair_data[p] & {256{read_select[p]}});
  end

  always_ff @(posedge clk) begin
    if (|read_select)
      drv_rd_data <= read_mux;
  end

  // SCANNER READ RETURN
  // Only the fields the scanner checks are registered: dword 0, the SQ head
  // and dword 3 of each CQE. The other bits read zero.
  for (genvar h = 0; h < 2; h++) begin : g_cqe_fields
    always_ff @(posedge clk) begin
      if (cq_read_done) begin
        cq_rd_data[128*h +: 32] <= pair_data[CQ_PAIR][128*h +: 32];
        cq_rd_data[128*h + 64 +: 5] <= pair_data[CQ_PAIR][128*h + 64 +: 5];
        cq_rd_data[128*h + 96 +: 32] <= pair_data[CQ_PAIR][128*h + 96 +: 32];
      end
    end

    assign cq_rd_data[128*h + 32 +: 32] = '0;
    assign cq_rd_data[128*h + 69 +: 27] = '0;
  end

endmodule

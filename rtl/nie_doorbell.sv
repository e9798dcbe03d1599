// Holds each drive's unrung SQ tail and CQ head and writes them as doorbells.
module nie_doorbell (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              init_done,

  // POSTS
  input  logic              sq_tail_valid,
  input  logic [3:0]        sq_tail_drive,
  input  logic [4:0]        sq_tail_value,
  input  logic              cq_head_valid,
  input  logic [3:0]        cq_head_drive,
  input  logic [4:0]        cq_head_value,

  // DRIVE SETTINGS
  input  logic [15:0]       drive_enable,
  input  logic [15:0][3:0]  drive_dstrd,
  input  logic [15:0][63:2] db_base,
  input  logic [15:0]       flush_done,

  // DOORBELL MASTER
  output logic [63:0]       m_axi_awaddr,
  output logic              m_axi_awvalid,
  input  logic              m_axi_awready,
  output logic [63:0]       m_axi_wdata,
  output logic [7:0]        m_axi_wstrb,
  output logic              m_axi_wvalid,
  input  logic              m_axi_wready,
  input  logic [1:0]        m_axi_bresp,
  input  logic              m_axi_bvalid,
  output logic              m_axi_bready,

  output logic              db_error_inc
);

  // Source s is drive s[4:1], with s[0] = 1 for the CQ head.
  logic [31:0]       dirty;
  logic [15:0][4:0]  sq_value;
  logic [15:0][4:0]  cq_value;
  logic [4:0]        last_source;

  logic [31:0]       candidates;
  logic [31:0]       upper;
  logic [4:0]        upper_pick;
  logic [4:0]        lower_pick;
  logic              upper_any;
  logic              lower_any;
  logic [4:0]        pick;
  logic              pick_valid;

  logic              stage_valid;
  logic [3:0]        stage_drive;
  logic              stage_cq;
  logic [4:0]        stage_value;
  logic [63:2]       stage_base;
  logic [3:0]        stage_stride;

  logic [2:0]        outstanding;
  logic              bus_free;
  logic              issue;
  logic              stage_drop;
  logic              take;
  logic [63:2]       address;
  logic [63:2]       bus_address;
  logic [4:0]        bus_value;

  // UNRUNG VALUES
  always_ff @(posedge clk) begin
    if (sq_tail_valid)
      sq_value[sq_tail_drive] <= sq_tail_value;
    if (cq_head_valid)
      cq_value[cq_head_drive] <= cq_head_value;
  end

  // A post in the cycle of the pick keeps its dirty bit. The newer value is then rung after the one taken.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dirty <= '0;
    end else begin
      for (int d = 0; d < 16; d++) begin
        for (int k = 0; k < 2; k++) begin
          if (take && pick == 5'(2 * d + k))
            dirty[2 * d + k] <= 1'b0;
          if (k == 0 && sq_tail_valid && sq_tail_drive == 4'(d))
            dirty[2 * d + k] <= 1'b1;
          if (k == 1 && cq_head_valid && cq_head_drive == 4'(d))
            dirty[2 * d + k] <= 1'b1;
          if (!drive_enable[d] || flush_done[d])
            dirty[2 * d + k] <= 1'b0;
        end
      end
    end
  end

  // ROUND ROBIN PICK
  always_comb begin
    for (int s = 0; s < 32; s++) begin
      candidates[s] = dirty[s] && drive_enable[s / 2];
      upper[s] = candidates[s] && (5'(s) > last_source);
    end
  end

  always_comb begin
    upper_any = 1'b0;
    upper_pick = '0;
    lower_any = 1'b0;
    lower_pick = '0;
    for (int s = 31; s >= 0; s--) begin
      if (upper[s]) begin
        upper_any = 1'b1;
        upper_pick = 5'(s);
      end
      if (candidates[s]) begin
        lower_any = 1'b1;
        lower_pick = 5'(s);
      end
    end
  end

  assign pick = upper_any ? upper_pick : lower_pick;
  assign pick_valid = upper_any || lower_any;

  // PICK STAGE
  assign bus_free = (!m_axi_awvalid || m_axi_awready) && (!m_axi_wvalid || m_axi_wready);
  assign issue = stage_valid && bus_free && outstanding < 3'd4 && drive_enable[stage_drive] && init_done;
  assign stage_drop = stage_valid && !drive_enable[stage_drive];
  // The stage refills only once it is empty, to keep the bus readies off the pick path.
  assign take = pick_valid && init_done && (!stage_valid || stage_drop);

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_source <= '0;
    else if (take)
      last_source <= pick;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else if (take)
      stage_valid <= 1'b1;
    else if (issue || stage_drop)
      stage_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stage_drive <= pick[4:1];
      stage_cq <= pick[0];
      stage_value <= pick[0] ? cq_value[pick[4:1]] : sq_value[pick[4:1]];
      stage_base <= db_base[pick[4:1]];
      stage_stride <= drive_dstrd[pick[4:1]];
    end
  end

  // WRITE CHANNELS
  assign address = stage_cq ? stage_base + (62'd1 << stage_stride) : stage_base;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axi_awvalid <= 1'b0;
      m_axi_wvalid <= 1'b0;
    end else if (issue) begin
      m_axi_awvalid <= 1'b1;
      m_axi_wvalid <= 1'b1;
    end else begin
      if (m_axi_awready)
        m_axi_awvalid <= 1'b0;
      if (m_axi_wready)
        m_axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      bus_address <= address;
      bus_value <= stage_value;
    end
  end

  assign m_axi_awaddr = {bus_address, 2'b00};
  assign m_axi_wdata = bus_address[2] ? {27'd0, bus_value, 32'd0} : {32'd0, 27'd0, bus_value};
  assign m_axi_wstrb = bus_address[2] ? 8'hF0 : 8'h0F;

  // RESPONSES
  assign m_axi_bready = 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n)
      outstanding <= '0;
    else if (issue && !m_axi_bvalid)
      outstanding <= outstanding + 3'd1;
    else if (!issue && m_axi_bvalid && outstanding != 3'd0)
      outstanding <= outstanding - 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      db_error_inc <= 1'b0;
    else
      db_error_inc <= m_axi_bvalid && m_axi_bresp != 2'b00;
  end

endmodule

// Formal harness that proves the slave's first-beat bound for any traffic.
module nie_axi_slave_bound (
  input logic         clk,
  input logic         rst_n,
  input logic [7:0]   s_axi_awid,
  input logic [16:0]  s_axi_awaddr,
  input logic [7:0]   s_axi_awlen,
  input logic [2:0]   s_axi_awsize,
  input logic [1:0]   s_axi_awburst,
  input logic         s_axi_awvalid,
  input logic [255:0] s_axi_wdata,
  input logic [31:0]  s_axi_wstrb,
  input logic         s_axi_wlast,
  input logic         s_axi_wvalid,
  input logic         s_axi_bready,
  input logic [7:0]   s_axi_arid,
  input logic [16:0]  s_axi_araddr,
  input logic [7:0]   s_axi_arlen,
  input logic [2:0]   s_axi_arsize,
  input logic [1:0]   s_axi_arburst,
  input logic         s_axi_arvalid,
  input logic         s_axi_rready,
  input logic [255:0] drv_rd_data,
  input logic         drv_wr_ready,
  input logic [6:0]   starved,
  input logic         init_done,
  input logic [15:0]  drive_enable,
  input logic         watch_pick      // the solver picks which accepted read to follow
);

  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [7:0]   s_axi_bid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [7:0]   s_axi_rid;
  logic [255:0] s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rlast;
  logic         s_axi_rvalid;
  logic         drv_rd_valid;
  logic [2:0]   drv_rd_pair;
  logic [7:0]   drv_rd_row;
  logic         drv_wr_valid;
  logic [7:0]   drv_wr_row;
  logic [1:0]   drv_wr_half;
  logic [255:0] drv_wr_data;
  logic [3:0]   drv_wr_drive;

  nie_axi_slave dut (.*);

  // START IN RESET
  logic first_cycle = 1'b1;

  always_ff @(posedge clk)
    first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle)
      assume (!rst_n);
  end

  // FOLLOWED READ
  logic       ar_fire;
  logic       r_fire;
  logic [9:0] outstanding = '0;   // accepted beats not yet transferred
  logic [9:0] ahead = '0;         // beats still to go before the followed read
  logic       watching = 1'b0;
  logic       presented = 1'b0;
  logic [3:0] high_cycles = '0;   // cycles with RREADY high since its AR transfer
  logic       present_now;

  assign ar_fire = s_axi_arvalid && s_axi_arready;
  assign r_fire = s_axi_rvalid && s_axi_rready;
  assign present_now = watching && !presented && s_axi_rvalid && ahead == 10'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      ahead <= '0;
      watching <= 1'b0;
      presented <= 1'b0;
      high_cycles <= '0;
    end else begin
      outstanding <= outstanding + (ar_fire ? 10'(s_axi_arlen) + 10'd1 : 10'd0) - 10'(r_fire);
      if (ar_fire && !watching && watch_pick) begin
        watching <= 1'b1;
        ahead <= outstanding - 10'(r_fire);
      end else if (watching) begin
        if (r_fire && ahead != 10'd0)
          ahead <= ahead - 10'd1;
        if (present_now)
          presented <= 1'b1;
        if (!presented && !present_now && s_axi_rready && high_cycles != 4'hF)
          high_cycles <= high_cycles + 4'd1;
      end
    end
  end

  // BOUND
  always_comb begin
    if (rst_n && watching && !presented)
      assert (high_cycles <= 4'd3);
  end

endmodule

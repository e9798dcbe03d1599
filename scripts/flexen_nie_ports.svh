// CLOCKS, RESETS AND TEST
logic          clk;
logic          rst_n;
logic          pclk;
logic          presetn;
logic          test_mode;
logic          scan_en;
logic [23:0]   scan_in;
logic [23:0]   scan_out;

// PASS-THROUGH
logic [287:0]  pt_in_data;
logic [287:0]  pt_out_data;
logic [7:0]    pt_cr_in;
logic [7:0]    pt_cr_out;

// RAID CORE CHANNELS
logic          rc_cmd_valid;
logic          rc_cmd_ready;
logic [127:0]  rc_cmd_data;
logic          rc_sg_valid;
logic          rc_sg_ready;
logic [127:0]  rc_sg_data;
logic          rc_cpl_valid;
logic          rc_cpl_ready;
logic [63:0]   rc_cpl_data;

// DRIVE-SIDE AXI4 SLAVE
logic [7:0]    s_axi_awid;
logic [16:0]   s_axi_awaddr;
logic [7:0]    s_axi_awlen;
logic [2:0]    s_axi_awsize;
logic [1:0]    s_axi_awburst;
logic          s_axi_awvalid;
logic          s_axi_awready;
logic [255:0]  s_axi_wdata;
logic [31:0]   s_axi_wstrb;
logic          s_axi_wlast;
logic          s_axi_wvalid;
logic          s_axi_wready;
logic [7:0]    s_axi_bid;
logic [1:0]    s_axi_bresp;
logic          s_axi_bvalid;
logic          s_axi_bready;
logic [7:0]    s_axi_arid;
logic [16:0]   s_axi_araddr;
logic [7:0]    s_axi_arlen;
logic [2:0]    s_axi_arsize;
logic [1:0]    s_axi_arburst;
logic          s_axi_arvalid;
logic          s_axi_arready;
logic [7:0]    s_axi_rid;
logic [255:0]  s_axi_rdata;
logic [1:0]    s_axi_rresp;
logic          s_axi_rlast;
logic          s_axi_rvalid;
logic          s_axi_rready;

// DOORBELL AXI4 MASTER
logic [63:0]   m_axi_awaddr;
logic          m_axi_awvalid;
logic          m_axi_awready;
logic [63:0]   m_axi_wdata;
logic [7:0]    m_axi_wstrb;
logic          m_axi_wvalid;
logic          m_axi_wready;
logic [1:0]    m_axi_bresp;
logic          m_axi_bvalid;
logic          m_axi_bready;

// APB
logic [11:0]   apb_paddr;
logic          apb_psel;
logic          apb_penable;
logic          apb_pwrite;
logic [31:0]   apb_pwdata;
logic [31:0]   apb_prdata;
logic          apb_pready;
logic          apb_pslverr;

// IDLE INPUTS
task automatic drive_idle_inputs();
  pt_in_data = '0;
  pt_cr_in = '0;
  rc_cmd_valid = 1'b0;
  rc_cmd_data = '0;
  rc_sg_valid = 1'b0;
  rc_sg_data = '0;
  rc_cpl_ready = 1'b0;
  s_axi_awid = '0;
  s_axi_awaddr = '0;
  s_axi_awlen = '0;
  s_axi_awsize = '0;
  s_axi_awburst = '0;
  s_axi_awvalid = 1'b0;
  s_axi_wdata = '0;
  s_axi_wstrb = '0;
  s_axi_wlast = 1'b0;
  s_axi_wvalid = 1'b0;
  s_axi_bready = 1'b0;
  s_axi_arid = '0;
  s_axi_araddr = '0;
  s_axi_arlen = '0;
  s_axi_arsize = '0;
  s_axi_arburst = '0;
  s_axi_arvalid = 1'b0;
  s_axi_rready = 1'b0;
  m_axi_awready = 1'b0;
  m_axi_wready = 1'b0;
  m_axi_bresp = '0;
  m_axi_bvalid = 1'b0;
  apb_paddr = '0;
  apb_psel = 1'b0;
  apb_penable = 1'b0;
  apb_pwrite = 1'b0;
  apb_pwdata = '0;
endtask

// NVMe initiator engine of the RAID-on-chip controller.
module flexen_nie #(
  parameter int PRP_LANES = 2
) (
  // CLOCKS, RESETS AND TEST
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [23:0]   scan_in,
  output logic [23:0]   scan_out,

  // PASS-THROUGH
  input  logic [287:0]  pt_in_data,
  output logic [287:0]  pt_out_data,
  input  logic [7:0]    pt_cr_in,
  output logic [7:0]    pt_cr_out,

  // RAID CORE CHANNELS
  input  logic          rc_cmd_valid,
  output logic          rc_cmd_ready,
  input  logic [127:0]  rc_cmd_data,
  input  logic          rc_sg_valid,
  output logic          rc_sg_ready,
  input  logic [127:0]  rc_sg_data,
  output logic          rc_cpl_valid,
  input  logic          rc_cpl_ready,
  output logic [63:0]   rc_cpl_data,

  // DRIVE-SIDE AXI4 SLAVE
  input  logic [7:0]    s_axi_awid,
  input  logic [16:0]   s_axi_awaddr,
  input  logic [7:0]    s_axi_awlen,
  input  logic [2:0]    s_axi_awsize,
  input  logic [1:0]    s_axi_awburst,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [255:0]  s_axi_wdata,
  input  logic [31:0]   s_axi_wstrb,
  input  logic          s_axi_wlast,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  output logic [7:0]    s_axi_bid,
  output logic [1:0]    s_axi_bresp,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  input  logic [7:0]    s_axi_arid,
  input  logic [16:0]   s_axi_araddr,
  input  logic [7:0]    s_axi_arlen,
  input  logic [2:0]    s_axi_arsize,
  input  logic [1:0]    s_axi_arburst,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  output logic [7:0]    s_axi_rid,
  output logic [255:0]  s_axi_rdata,
  output logic [1:0]    s_axi_rresp,
  output logic          s_axi_rlast,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,

  // DOORBELL AXI4 MASTER
  output logic [63:0]   m_axi_awaddr,
  output logic          m_axi_awvalid,
  input  logic          m_axi_awready,
  output logic [63:0]   m_axi_wdata,
  output logic [7:0]    m_axi_wstrb,
  output logic          m_axi_wvalid,
  input  logic          m_axi_wready,
  input  logic [1:0]    m_axi_bresp,
  input  logic          m_axi_bvalid,
  output logic          m_axi_bready,

  // APB
  input  logic [11:0]   apb_paddr,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr
);

endmodule

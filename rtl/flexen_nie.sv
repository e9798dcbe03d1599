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

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  // REGISTER CONTROLS
  logic [15:0]            drive_enable;
  logic [15:0][3:0]       drive_dstrd;
  logic [15:0][3:0]       ns_active;
  logic [15:0][3:0]       ns_4k;
  logic [15:0][3:0][31:0] ns_id;
  logic [15:0][63:2]      db_base;
  logic [63:17]           window_base;
  logic [15:0]            flush_start;

  // REGISTER HANDSHAKE
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [11:2] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_err;
  logic        core_in_reset;

  // UNIT STATUS
  logic                   init_done;
  logic                   cid_init_done;
  logic [15:0]            flushing;
  logic [15:0]            flush_done;
  logic [15:0]            flush_visible;
  logic [15:0][4:0]       sq_tail;
  logic [15:0][4:0]       sq_head;
  logic [15:0][4:0]       cq_head;
  logic [15:0]            cq_phase;
  logic                   unexpected_inc;
  logic                   db_error_inc;
  logic                   reject_inc;

  // INTAKE AND PRP BUILDER
  logic        build_valid;
  logic        build_ready;
  logic        build_discard;
  logic [15:0] build_nlb;
  logic        build_sector_4k;
  logic [3:0]  build_drive;
  logic        verdict_valid;
  logic        verdict_ready;
  logic        verdict_release;
  logic        verdict_ok;
  logic [14:0] verdict_status;
  logic [63:0] verdict_prp1;
  logic [63:0] verdict_prp2;
  logic        verdict_list_used;
  logic [4:0]  verdict_list;

  // MEMORY WRITES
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

  // COMMAND ID TABLE
  logic        alloc_valid;
  logic        alloc_ready;
  logic [3:0]  alloc_drive;
  logic [4:0]  alloc_slot;
  logic [33:0] alloc_entry;
  logic        lookup_valid;
  logic        lookup_ready;
  logic [3:0]  lookup_drive;
  logic [4:0]  lookup_slot;
  logic [33:0] lookup_entry;
  logic        release_valid;
  logic        release_ready;
  logic [3:0]  release_drive;
  logic [4:0]  release_slot;

  // DRIVE ACCESS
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

  // COMPLETION SIDE
  logic         cq_rd_valid;
  logic         cq_rd_ready;
  logic [7:0]   cq_rd_row;
  logic [255:0] cq_rd_data;
  logic         cq_clr_valid;
  logic         cq_clr_ready;
  logic [7:0]   cq_clr_row;
  logic         cq_commit_valid;
  logic [3:0]   cq_commit_drive;
  logic         cid_free_valid;
  logic [3:0]   cid_free_drive;
  logic [4:0]   cid_free_slot;
  logic         list_free_valid;
  logic [4:0]   list_free_index;
  logic [15:0]  intake_busy;
  logic         drv_cpl_valid;
  logic         drv_cpl_ready;
  logic         drv_cpl_engine;
  logic [15:0]  drv_cpl_tag;
  logic [14:0]  drv_cpl_status;
  logic [31:0]  drv_cpl_dw0;
  logic         eng_cpl_valid;
  logic         eng_cpl_ready;
  logic [15:0]  eng_cpl_tag;
  logic [14:0]  eng_cpl_status;

  // DOORBELL POSTS
  logic         sq_tail_valid;
  logic [3:0]   sq_tail_drive;
  logic [4:0]   sq_tail_value;
  logic         cq_head_valid;
  logic [3:0]   cq_head_drive;
  logic [4:0]   cq_head_value;

  // RESET SYNCHRONIZERS
  nie_reset_sync u_core_reset_sync (
    .clk        (clk),
    .raw_rst_n  (rst_n),
    .test_mode  (test_mode),
    .sync_rst_n (core_rst_n)
  );

  nie_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .raw_rst_n  (presetn),
    .test_mode  (test_mode),
    .sync_rst_n (apb_rst_n)
  );

  // SCAN
  // Chains are stitched in layout, so the ports are only reserved here.
  assign scan_out = '0;

  // PASS-THROUGH
  nie_passthru u_passthru (
    .clk         (clk),
    .pt_in_data  (pt_in_data),
    .pt_out_data (pt_out_data),
    .pt_cr_in    (pt_cr_in),
    .pt_cr_out   (pt_cr_out)
  );

  // FLUSH STATE FOR THE REGISTERS
  // FLUSHING stays set through the cycle of flush_done, because the intake
  // clears the drive's SQ tail only at the end of that cycle.
  assign flush_visible = flushing | flush_done;

  // APB BRIDGE
  nie_apb_bridge u_apb_bridge (
    .pclk          (pclk),
    .presetn       (apb_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .reg_req       (reg_req),
    .reg_ack       (reg_ack),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_err       (reg_err),
    .core_in_reset (core_in_reset)
  );

  // REGISTERS
  nie_regs u_regs (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_err        (reg_err),
    .core_in_reset  (core_in_reset),
    .init_done      (init_done),
    .flushing       (flush_visible),
    .sq_tail        (sq_tail),
    .sq_head        (sq_head),
    .cq_head        (cq_head),
    .cq_phase       (cq_phase),
    .unexpected_inc (unexpected_inc),
    .db_error_inc   (db_error_inc),
    .reject_inc     (reject_inc),
    .drive_enable   (drive_enable),
    .drive_dstrd    (drive_dstrd),
    .ns_active      (ns_active),
    .ns_4k          (ns_4k),
    .ns_id          (ns_id),
    .db_base        (db_base),
    .window_base    (window_base),
    .flush_start    (flush_start)
  );

  // INTAKE
  nie_intake u_intake (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .init_done         (init_done),
    .rc_cmd_valid      (rc_cmd_valid),
    .rc_cmd_ready      (rc_cmd_ready),
    .rc_cmd_data       (rc_cmd_data),
    .drive_enable      (drive_enable),
    .flushing          (flushing),
    .ns_active         (ns_active),
    .ns_4k             (ns_4k),
    .ns_id             (ns_id),
    .build_valid       (build_valid),
    .build_ready       (build_ready),
    .build_discard     (build_discard),
    .build_nlb         (build_nlb),
    .build_sector_4k   (build_sector_4k),
    .build_drive       (build_drive),
    .verdict_valid     (verdict_valid),
    .verdict_ready     (verdict_ready),
    .verdict_release   (verdict_release),
    .verdict_ok        (verdict_ok),
    .verdict_status    (verdict_status),
    .verdict_prp1      (verdict_prp1),
    .verdict_prp2      (verdict_prp2),
    .verdict_list_used (verdict_list_used),
    .verdict_list      (verdict_list),
    .alloc_valid       (alloc_valid),
    .alloc_ready       (alloc_ready),
    .alloc_drive       (alloc_drive),
    .alloc_slot        (alloc_slot),
    .alloc_entry       (alloc_entry),
    .sq_wr_valid       (sq_wr_valid),
    .sq_wr_ready       (sq_wr_ready),
    .sq_wr_pair        (sq_wr_pair),
    .sq_wr_row         (sq_wr_row),
    .sq_wr_data        (sq_wr_data),
    .sq_tail_valid     (sq_tail_valid),
    .sq_tail_drive     (sq_tail_drive),
    .sq_tail_value     (sq_tail_value),
    .eng_cpl_valid     (eng_cpl_valid),
    .eng_cpl_ready     (eng_cpl_ready),
    .eng_cpl_tag       (eng_cpl_tag),
    .eng_cpl_status    (eng_cpl_status),
    .intake_busy       (intake_busy),
    .cid_free_valid    (cid_free_valid),
    .cid_free_drive    (cid_free_drive),
    .cid_free_slot     (cid_free_slot),
    .sq_head           (sq_head),
    .flush_done        (flush_done),
    .sq_tail           (sq_tail)
  );

  // PRP BUILDER
  nie_prp_builder #(
    .PRP_LANES (PRP_LANES)
  ) u_prp_builder (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .init_done         (init_done),
    .window_base       (window_base),
    .build_valid       (build_valid),
    .build_ready       (build_ready),
    .build_discard     (build_discard),
    .build_nlb         (build_nlb),
    .build_sector_4k   (build_sector_4k),
    .build_drive       (build_drive),
    .drive_enable      (drive_enable),
    .rc_sg_valid       (rc_sg_valid),
    .rc_sg_ready       (rc_sg_ready),
    .rc_sg_data        (rc_sg_data),
    .verdict_valid     (verdict_valid),
    .verdict_ready     (verdict_ready),
    .verdict_release   (verdict_release),
    .verdict_ok        (verdict_ok),
    .verdict_status    (verdict_status),
    .verdict_prp1      (verdict_prp1),
    .verdict_prp2      (verdict_prp2),
    .verdict_list_used (verdict_list_used),
    .verdict_list      (verdict_list),
    .prp_wr_valid      (prp_wr_valid),
    .prp_wr_ready      (prp_wr_ready),
    .prp_wr_pair       (prp_wr_pair),
    .prp_wr_row        (prp_wr_row),
    .prp_wr_data       (prp_wr_data),
    .list_free_valid   (list_free_valid),
    .list_free_index   (list_free_index)
  );

  // COMMAND ID TABLE
  nie_cid_table u_cid_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_ready   (alloc_ready),
    .alloc_drive   (alloc_drive),
    .alloc_slot    (alloc_slot),
    .alloc_entry   (alloc_entry),
    .lookup_valid  (lookup_valid),
    .lookup_ready  (lookup_ready),
    .lookup_drive  (lookup_drive),
    .lookup_slot   (lookup_slot),
    .lookup_entry  (lookup_entry),
    .release_valid (release_valid),
    .release_ready (release_ready),
    .release_drive (release_drive),
    .release_slot  (release_slot),
    .init_done     (cid_init_done)
  );

  // MEMORY BANKS
  nie_mem_banks u_mem_banks (
    .clk             (clk),
    .rst_n           (core_rst_n),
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
    .cid_init_done   (cid_init_done),
    .init_done       (init_done)
  );

  // DRIVE-SIDE SLAVE
  nie_axi_slave u_axi_slave (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axi_awid    (s_axi_awid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awlen   (s_axi_awlen),
    .s_axi_awsize  (s_axi_awsize),
    .s_axi_awburst (s_axi_awburst),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wlast   (s_axi_wlast),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bid     (s_axi_bid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arid    (s_axi_arid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arlen   (s_axi_arlen),
    .s_axi_arsize  (s_axi_arsize),
    .s_axi_arburst (s_axi_arburst),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rid     (s_axi_rid),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rlast   (s_axi_rlast),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .drv_rd_valid  (drv_rd_valid),
    .drv_rd_pair   (drv_rd_pair),
    .drv_rd_row    (drv_rd_row),
    .drv_rd_data   (drv_rd_data),
    .drv_wr_valid  (drv_wr_valid),
    .drv_wr_ready  (drv_wr_ready),
    .drv_wr_row    (drv_wr_row),
    .drv_wr_half   (drv_wr_half),
    .drv_wr_data   (drv_wr_data),
    .drv_wr_drive  (drv_wr_drive),
    .starved       (starved),
    .init_done     (init_done),
    .drive_enable  (drive_enable)
  );

  // COMPLETION SCANNER
  nie_cpl_scanner u_cpl_scanner (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .cq_commit_valid   (cq_commit_valid),
    .cq_commit_drive   (cq_commit_drive),
    .cq_rd_valid       (cq_rd_valid),
    .cq_rd_ready       (cq_rd_ready),
    .cq_rd_row         (cq_rd_row),
    .cq_rd_data        (cq_rd_data),
    .cq_clr_valid      (cq_clr_valid),
    .cq_clr_ready      (cq_clr_ready),
    .cq_clr_row        (cq_clr_row),
    .lookup_valid      (lookup_valid),
    .lookup_ready      (lookup_ready),
    .lookup_drive      (lookup_drive),
    .lookup_slot       (lookup_slot),
    .lookup_entry      (lookup_entry),
    .release_valid     (release_valid),
    .release_ready     (release_ready),
    .release_drive     (release_drive),
    .release_slot      (release_slot),
    .cid_free_valid    (cid_free_valid),
    .cid_free_drive    (cid_free_drive),
    .cid_free_slot     (cid_free_slot),
    .list_free_valid   (list_free_valid),
    .list_free_index   (list_free_index),
    .drv_cpl_valid     (drv_cpl_valid),
    .drv_cpl_ready     (drv_cpl_ready),
    .drv_cpl_engine    (drv_cpl_engine),
    .drv_cpl_tag       (drv_cpl_tag),
    .drv_cpl_status    (drv_cpl_status),
    .drv_cpl_dw0       (drv_cpl_dw0),
    .cq_head_valid     (cq_head_valid),
    .cq_head_drive     (cq_head_drive),
    .cq_head_value     (cq_head_value),
    .flush_start       (flush_start),
    .intake_busy       (intake_busy),
    .flushing          (flushing),
    .flush_done        (flush_done),
    .sq_head           (sq_head),
    .cq_head           (cq_head),
    .cq_phase          (cq_phase),
    .unexpected_inc    (unexpected_inc)
  );

  // COMPLETION MERGE
  nie_cpl_merge u_cpl_merge (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .drv_cpl_valid  (drv_cpl_valid),
    .drv_cpl_ready  (drv_cpl_ready),
    .drv_cpl_engine (drv_cpl_engine),
    .drv_cpl_tag    (drv_cpl_tag),
    .drv_cpl_status (drv_cpl_status),
    .drv_cpl_dw0    (drv_cpl_dw0),
    .eng_cpl_valid  (eng_cpl_valid),
    .eng_cpl_ready  (eng_cpl_ready),
    .eng_cpl_tag    (eng_cpl_tag),
    .eng_cpl_status (eng_cpl_status),
    .rc_cpl_valid   (rc_cpl_valid),
    .rc_cpl_ready   (rc_cpl_ready),
    .rc_cpl_data    (rc_cpl_data),
    .reject_inc     (reject_inc)
  );

  // DOORBELLS
  nie_doorbell u_doorbell (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .init_done     (init_done),
    .sq_tail_valid (sq_tail_valid),
    .sq_tail_drive (sq_tail_drive),
    .sq_tail_value (sq_tail_value),
    .cq_head_valid (cq_head_valid),
    .cq_head_drive (cq_head_drive),
    .cq_head_value (cq_head_value),
    .drive_enable  (drive_enable),
    .drive_dstrd   (drive_dstrd),
    .db_base       (db_base),
    .flush_done    (flush_done),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .db_error_inc  (db_error_inc)
  );

endmodule

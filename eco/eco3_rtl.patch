--- a/rtl/flexen_nie.sv
+++ b/rtl/flexen_nie.sv
@@ -106,6 +106,7 @@
   logic [31:0] reg_rdata;
   logic        reg_err;
   logic        core_in_reset;
+  logic        reset_ack;
 
   // UNIT STATUS
   logic                   init_done;
@@ -229,6 +230,32 @@
     .sync_rst_n (apb_rst_n)
   );
 
+  // HANDSHAKE OUTPUTS
+  // The units' ready and valid outputs are registers with a synchronous reset, so they would still show their value
+  // at the first clock edge after rst_n falls. Each is gated with the core reset, which falls with rst_n, so that
+  // no port takes or offers a transfer at any edge while rst_n is low.
+  logic        rc_cmd_ready_unit;
+  logic        rc_sg_ready_unit;
+  logic        s_axi_awready_unit;
+  logic        s_axi_wready_unit;
+  logic        s_axi_arready_unit;
+  logic        rc_cpl_valid_unit;
+  logic        s_axi_bvalid_unit;
+  logic        s_axi_rvalid_unit;
+  logic        m_axi_awvalid_unit;
+  logic        m_axi_wvalid_unit;
+
+  assign rc_cmd_ready = rc_cmd_ready_unit & core_rst_n;
+  assign rc_sg_ready = rc_sg_ready_unit & core_rst_n;
+  assign s_axi_awready = s_axi_awready_unit & core_rst_n;
+  assign s_axi_wready = s_axi_wready_unit & core_rst_n;
+  assign s_axi_arready = s_axi_arready_unit & core_rst_n;
+  assign rc_cpl_valid = rc_cpl_valid_unit & core_rst_n;
+  assign s_axi_bvalid = s_axi_bvalid_unit & core_rst_n;
+  assign s_axi_rvalid = s_axi_rvalid_unit & core_rst_n;
+  assign m_axi_awvalid = m_axi_awvalid_unit & core_rst_n;
+  assign m_axi_wvalid = m_axi_wvalid_unit & core_rst_n;
+
   // SCAN
   // Chains are stitched in layout, so the ports are only reserved here.
   assign scan_out = '0;
@@ -266,7 +293,8 @@
     .reg_wdata     (reg_wdata),
     .reg_rdata     (reg_rdata),
     .reg_err       (reg_err),
-    .core_in_reset (core_in_reset)
+    .core_in_reset (core_in_reset),
+    .reset_ack     (reset_ack)
   );
 
   // REGISTERS
@@ -282,6 +310,7 @@
     .reg_rdata      (reg_rdata),
     .reg_err        (reg_err),
     .core_in_reset  (core_in_reset),
+    .reset_ack      (reset_ack),
     .init_done      (init_done),
     .flushing       (flush_visible),
     .sq_tail        (sq_tail),
@@ -307,7 +336,7 @@
     .rst_n             (core_rst_n),
     .init_done         (init_done),
     .rc_cmd_valid      (rc_cmd_valid),
-    .rc_cmd_ready      (rc_cmd_ready),
+    .rc_cmd_ready      (rc_cmd_ready_unit),
     .rc_cmd_data       (rc_cmd_data),
     .drive_enable      (drive_enable),
     .flushing          (flushing),
@@ -371,7 +400,7 @@
     .build_drive       (build_drive),
     .drive_enable      (drive_enable),
     .rc_sg_valid       (rc_sg_valid),
-    .rc_sg_ready       (rc_sg_ready),
+    .rc_sg_ready       (rc_sg_ready_unit),
     .rc_sg_data        (rc_sg_data),
     .verdict_valid     (verdict_valid),
     .verdict_ready     (verdict_ready),
@@ -460,15 +489,15 @@
     .s_axi_awsize  (s_axi_awsize),
     .s_axi_awburst (s_axi_awburst),
     .s_axi_awvalid (s_axi_awvalid),
-    .s_axi_awready (s_axi_awready),
+    .s_axi_awready (s_axi_awready_unit),
     .s_axi_wdata   (s_axi_wdata),
     .s_axi_wstrb   (s_axi_wstrb),
     .s_axi_wlast   (s_axi_wlast),
     .s_axi_wvalid  (s_axi_wvalid),
-    .s_axi_wready  (s_axi_wready),
+    .s_axi_wready  (s_axi_wready_unit),
     .s_axi_bid     (s_axi_bid),
     .s_axi_bresp   (s_axi_bresp),
-    .s_axi_bvalid  (s_axi_bvalid),
+    .s_axi_bvalid  (s_axi_bvalid_unit),
     .s_axi_bready  (s_axi_bready),
     .s_axi_arid    (s_axi_arid),
     .s_axi_araddr  (s_axi_araddr),
@@ -476,12 +505,12 @@
     .s_axi_arsize  (s_axi_arsize),
     .s_axi_arburst (s_axi_arburst),
     .s_axi_arvalid (s_axi_arvalid),
-    .s_axi_arready (s_axi_arready),
+    .s_axi_arready (s_axi_arready_unit),
     .s_axi_rid     (s_axi_rid),
     .s_axi_rdata   (s_axi_rdata),
     .s_axi_rresp   (s_axi_rresp),
     .s_axi_rlast   (s_axi_rlast),
-    .s_axi_rvalid  (s_axi_rvalid),
+    .s_axi_rvalid  (s_axi_rvalid_unit),
     .s_axi_rready  (s_axi_rready),
     .drv_rd_valid  (drv_rd_valid),
     .drv_rd_pair   (drv_rd_pair),
@@ -558,7 +587,7 @@
     .eng_cpl_ready  (eng_cpl_ready),
     .eng_cpl_tag    (eng_cpl_tag),
     .eng_cpl_status (eng_cpl_status),
-    .rc_cpl_valid   (rc_cpl_valid),
+    .rc_cpl_valid   (rc_cpl_valid_unit),
     .rc_cpl_ready   (rc_cpl_ready),
     .rc_cpl_data    (rc_cpl_data),
     .reject_inc     (reject_inc)
@@ -580,11 +609,11 @@
     .db_base       (db_base),
     .flush_done    (flush_done),
     .m_axi_awaddr  (m_axi_awaddr),
-    .m_axi_awvalid (m_axi_awvalid),
+    .m_axi_awvalid (m_axi_awvalid_unit),
     .m_axi_awready (m_axi_awready),
     .m_axi_wdata   (m_axi_wdata),
     .m_axi_wstrb   (m_axi_wstrb),
-    .m_axi_wvalid  (m_axi_wvalid),
+    .m_axi_wvalid  (m_axi_wvalid_unit),
     .m_axi_wready  (m_axi_wready),
     .m_axi_bresp   (m_axi_bresp),
     .m_axi_bvalid  (m_axi_bvalid),
--- a/rtl/nie_apb_bridge.sv
+++ b/rtl/nie_apb_bridge.sv
@@ -21,7 +21,8 @@
   output logic [31:0] reg_wdata,
   input  logic [31:0] reg_rdata,        // clk domain, held while reg_ack is high
   input  logic        reg_err,          // clk domain, held while reg_ack is high
-  input  logic        core_in_reset     // clk domain
+  input  logic        core_in_reset,    // clk domain
+  output logic        reset_ack
 );
 
   typedef enum logic [2:0] {
@@ -52,6 +53,19 @@
     .data_out (core_reset_seen)
   );
 
+  // RESET STATE ACKNOWLEDGE
+  // Raised once the reset state has been seen with req low, and dropped a
+  // cycle after the state is seen withdrawn or by the APB reset. While the reset state shows, no
+  // req is raised, and a raised req is ended with an error, so the register
+  // block, which leaves its reset state only on this acknowledge, never
+  // serves an access that this side has ended with an error.
+  always_ff @(posedge pclk) begin
+    if (!presetn)
+      reset_ack <= 1'b0;
+    else
+      reset_ack <= core_reset_seen && !reg_req;
+  end
+
   // QUALIFIED ACCESS REGISTERS
   // They load only while req and the synchronized ack are both low, so the
   // clk side never samples them while they move.
@@ -88,20 +102,17 @@
             state <= CAPTURED;
         end
 
-        // The reset state reaches pclk a few cycles late, so a reset that
-        // has just ended still shows. An access waits up to four cycles for
-        // it to clear and is refused only if it lasts.
+        // An access captured while the reset state shows is refused at
+        // once, without a request.
         CAPTURED: begin
           if (!core_reset_seen) begin
             reg_req <= 1'b1;
             state <= WAIT_ACK;
-          end else if (hold_count == 2'd3) begin
+          end else begin
             apb_prdata <= '0;
             apb_pslverr <= 1'b1;
             apb_pready <= 1'b1;
             state <= RESPOND;
-          end else begin
-            hold_count <= hold_count + 2'd1;
           end
         end
 
--- a/rtl/nie_cpl_scanner.sv
+++ b/rtl/nie_cpl_scanner.sv
@@ -452,15 +452,28 @@
   end
 
   // FLUSH QUEUE
+  // Flushes run one at a time, taken in turn from the drive after the last one picked. A picked drive whose intake
+  // still holds a command goes back to the turn, so one drive's flush never waits for another's intake.
+  logic        flush_upper_any;
+  logic [3:0]  flush_upper_pick;
+
   always_comb begin
     flush_pick_any = 1'b0;
     flush_pick = '0;
+    flush_upper_any = 1'b0;
+    flush_upper_pick = '0;
     for (int d = 15; d >= 0; d--) begin
       if (flushing[d]) begin
         flush_pick_any = 1'b1;
         flush_pick = 4'(d);
       end
+      if (flushing[d] && (4'(d) > flush_drive)) begin
+        flush_upper_any = 1'b1;
+        flush_upper_pick = 4'(d);
+      end
     end
+    if (flush_upper_any)
+      flush_pick = flush_upper_pick;
   end
 
   always_ff @(posedge clk) begin
@@ -497,6 +510,8 @@
         FLUSH_INTAKE: begin
           if (!intake_busy[flush_drive])
             flush_state <= FLUSH_DRAIN;
+          else
+            flush_state <= FLUSH_IDLE;
         end
         FLUSH_DRAIN: begin
           walk_issued <= 1'b0;
@@ -525,7 +540,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (flush_state == FLUSH_IDLE)
+    if (!rst_n)
+      flush_drive <= '0;
+    else if (flush_state == FLUSH_IDLE)
       flush_drive <= flush_pick;
   end
 
--- a/rtl/nie_intake.sv
+++ b/rtl/nie_intake.sv
@@ -158,6 +158,8 @@
       chk_ns_active <= ns_active[in_cmd[19:16]];
       chk_ns_4k <= ns_4k[in_cmd[19:16]];
       chk_ns_id <= ns_id[in_cmd[19:16]];
+    end else if (!drive_enable[chk_drive] || flushing[chk_drive]) begin
+      chk_drive_off <= 1'b1;
     end
   end
 
@@ -207,8 +209,10 @@
   logic [1:0]  res_settle;
   logic        res_room;
   logic        res_go;
+  logic        res_drive_off;
 
   assign chk_take = !res_valid || res_take;
+  assign res_drive_off = !drive_enable[res_drive] || flushing[res_drive];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -236,6 +240,9 @@
       res_reject <= chk_reject;
       res_status <= chk_status;
       res_has_list <= (chk_opcode[1:0] != 2'b00);
+    end else if (res_drive_off && !res_reject) begin
+      res_reject <= 1'b1;
+      res_status <= STATUS_SQ_DELETION;
     end
   end
 
@@ -286,13 +293,9 @@
   assign room_pending = room_pending_vfy + {1'b0, room_pending_wr};
 
   // A command of a disabled or flushing drive stops waiting and goes on as if
-  // there were room. The verify stage then rejects it with 0x0008 before it
-  // takes an ID or an SQ entry, and the builder takes no list for it, so the
-  // flush never waits for room that a stopped drive will not free.
-  logic res_drive_off;
-
-  assign res_drive_off = !drive_enable[res_drive] || flushing[res_drive];
-
+  // there were room. It is a rejection with 0x0008 from the next cycle (see
+  // the give-up below), so it takes no ID, SQ entry or list, and the flush
+  // never waits for room that a stopped drive will not free.
   always_ff @(posedge clk) begin
     if (!rst_n)
       res_room <= 1'b0;
@@ -364,7 +367,24 @@
     end
   end
 
+  // GIVE-UP BEHIND ANOTHER COMMAND
+  // A command that passed its checks and waits here, or in the stages before, while its drive is disabled or
+  // flushing becomes a rejection with 0x0008 at once, as if its checks had failed. It then takes no command ID,
+  // SQ entry or list, and no longer holds its drive's flush, even while it waits behind a command of another drive.
+  logic [1:0] vq_live;
+
+  always_comb begin
+    for (int i = 0; i < 2; i++)
+      vq_live[i] = (vq_count == 2'd2) || ((vq_count == 2'd1) && (vq_rd_ptr == 1'(i)));
+  end
+
   always_ff @(posedge clk) begin
+    for (int i = 0; i < 2; i++) begin
+      if (vq_live[i] && vq[i].accept && (!drive_enable[vq[i].drive] || flushing[vq[i].drive])) begin
+        vq[i].accept <= 1'b0;
+        vq[i].status <= STATUS_SQ_DELETION;
+      end
+    end
     if (vq_push) begin
       vq[vq_wr_ptr].accept <= !res_reject;
       vq[vq_wr_ptr].has_list <= res_has_list;
@@ -533,7 +553,7 @@
       if (res_valid && !res_reject && (res_drive == 4'(d)))
         busy_next[d] = 1'b1;
       for (int i = 0; i < 2; i++) begin
-        if (((vq_count == 2'd2) || ((vq_count == 2'd1) && (vq_rd_ptr == 1'(i)))) && vq[i].accept && (vq[i].drive == 4'(d)))
+        if (vq_live[i] && vq[i].accept && (vq[i].drive == 4'(d)))
           busy_next[d] = 1'b1;
       end
       if (wr_valid && wr_checked && (wr_drive == 4'(d)))
--- a/rtl/nie_regs.sv
+++ b/rtl/nie_regs.sv
@@ -13,6 +13,7 @@
   output logic [31:0]            reg_rdata,
   output logic                   reg_err,
   output logic                   core_in_reset,
+  input  logic                   reset_ack,          // pclk domain
 
   // UNIT STATUS
   input  logic                   init_done,
@@ -41,7 +42,9 @@
     IDLE,
     DECODE,
     COMMIT,
-    ACKED
+    ACKED,
+    REOPEN,
+    RESYNC
   } access_state_t;
 
   localparam logic [31:0] BLOCK_ID = 32'h4E49_0002;
@@ -61,6 +64,7 @@
 
   access_state_t      state;
   logic               req_seen;
+  logic               reset_ack_seen;
   logic               access_write;
   logic [11:2]        access_addr;
   logic [31:0]        access_wdata;
@@ -89,6 +93,13 @@
     .data_out (req_seen)
   );
 
+  // RESET STATE ACKNOWLEDGE SYNCHRONIZER
+  nie_sync2 u_reset_ack_sync (
+    .clk      (clk),
+    .data_in  (reset_ack),
+    .data_out (reset_ack_seen)
+  );
+
   // ACCESS CAPTURE
   // The bridge holds these stable from before req rises until ack is seen,
   // so one load after the synchronized req is safe.
@@ -157,22 +168,49 @@
   end
 
   // HANDSHAKE
-  // After a core reset the request is ignored until it has been seen low,
-  // because an access raised before or during the reset is ended by the
-  // bridge with an error. The reset state stays visible to pclk until then.
+  // The reset state is itself a handshake with the bridge. A core reset shows
+  // core_in_reset (SETTLE) until the bridge acknowledges it with reset_ack,
+  // which it raises only once it has seen the reset state with its request
+  // low, and then refuses or ends every access until the state is withdrawn.
+  // The block serves no request in SETTLE, so an access that the bridge ends
+  // with an error has no effect here. The state is withdrawn (REOPEN) and
+  // requests are served again only once the acknowledge has fallen, so the
+  // next reset is always acknowledged afresh. A reset that meets an old
+  // acknowledge with the state withdrawn (REOPEN) cannot tell it from a fresh
+  // one, so it keeps the state withdrawn until that acknowledge has fallen
+  // (RESYNC). The choice reads no state encoding, so that it settles from
+  // power-up once the APB reset has cleared the acknowledge.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      state <= SETTLE;
       reg_ack <= 1'b0;
-      core_in_reset <= 1'b1;
       drive_write <= '0;
+      if (!core_in_reset && reset_ack_seen) begin
+        state <= RESYNC;
+        core_in_reset <= 1'b0;
+      end else begin
+        state <= SETTLE;
+        core_in_reset <= 1'b1;
+      end
     end else begin
-      core_in_reset <= (state == SETTLE);
       drive_write <= '0;
 
       case (state)
+        RESYNC: begin
+          if (!reset_ack_seen) begin
+            state <= SETTLE;
+            core_in_reset <= 1'b1;
+          end
+        end
+
         SETTLE: begin
-          if (!req_seen)
+          if (reset_ack_seen && !req_seen) begin
+            state <= REOPEN;
+            core_in_reset <= 1'b0;
+          end
+        end
+
+        REOPEN: begin
+          if (!reset_ack_seen)
             state <= IDLE;
         end
 
@@ -200,6 +238,7 @@
 
         default: begin
           state <= SETTLE;
+          core_in_reset <= 1'b1;
         end
       endcase
     end
--- a/rtl/nie_reset_sync.sv
+++ b/rtl/nie_reset_sync.sv
@@ -11,8 +11,9 @@
 
   // SYNCHRONIZER
   // These two flops alone take the raw reset as an asynchronous clear, so
-  // every port closes at the first edge of a reset, and the release still
-  // reaches the domain two edges late. They are kept off the scan chains,
+  // the domain's reset falls with the raw one, and the release still reaches
+  // the domain two edges late. The top level gates the core's handshake
+  // outputs with it, so those ports close before the first edge of a reset. They are kept off the scan chains,
   // which is why a non-scan cell with a clear can serve here.
   always_ff @(posedge clk or negedge raw_rst_n) begin
     if (!raw_rst_n) begin

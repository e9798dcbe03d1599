--- a/rtl/nie_regs.sv
+++ b/rtl/nie_regs.sv
@@ -44,7 +44,7 @@
     ACKED
   } access_state_t;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4E49_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4E49_0002;
 
   localparam logic [2:0] GLOBAL_ID = 3'd0;
   localparam logic [2:0] GLOBAL_STATUS = 3'd1;
@@ -72,6 +72,7 @@
   logic [3:0]         drive_index;
   logic [2:0]         word_index;
   logic               ctrl_refused;
+  logic               write_refused;
   logic [15:0]        drive_write_next;
   logic [31:0]        global_word;
   logic [15:0][7:0][31:0] drive_words;
@@ -105,6 +106,10 @@
   assign in_global = (access_addr[11:5] == '0) && (word_index != 3'd7);
   assign in_drive = (access_addr[11:10] == '0) && (access_addr[9] != access_addr[8]);
   assign ctrl_refused = in_drive && access_write && (word_index == DRIVE_CTRL) && flushing[drive_index];
+  // A write to a register without a writable bit ends with an error and changes nothing.
+  assign write_refused = access_write
+                         && ((in_global && (word_index != GLOBAL_WINDOW_LO) && (word_index != GLOBAL_WINDOW_HI))
+                             || (in_drive && (word_index == DRIVE_STATE)));
 
   always_comb begin
     for (int d = 0; d < 16; d++) begin
@@ -203,7 +208,7 @@
   always_ff @(posedge clk) begin
     if (state == DECODE) begin
       reg_rdata <= read_word;
-      reg_err <= !(in_global || in_drive) || ctrl_refused;
+      reg_err <= !(in_global || in_drive) || ctrl_refused || write_refused;
     end
   end
 

--- a/rtl/nie_intake.sv
+++ b/rtl/nie_intake.sv
@@ -285,12 +285,21 @@
   assign room_used = room_tail - room_head;
   assign room_pending = room_pending_vfy + {1'b0, room_pending_wr};
 
+  // A command of a disabled or flushing drive stops waiting and goes on as if
+  // there were room. The verify stage then rejects it with 0x0008 before it
+  // takes an ID or an SQ entry, and the builder takes no list for it, so the
+  // flush never waits for room that a stopped drive will not free.
+  logic res_drive_off;
+
+  assign res_drive_off = !drive_enable[res_drive] || flushing[res_drive];
+
   always_ff @(posedge clk) begin
     if (!rst_n)
       res_room <= 1'b0;
     else
-      res_room <= ({1'b0, room_used} + {4'd0, room_pending} <= 6'd30)
-               && (room_free_count > {4'd0, room_pending_vfy});
+      res_room <= (({1'b0, room_used} + {4'd0, room_pending} <= 6'd30)
+                && (room_free_count > {4'd0, room_pending_vfy}))
+               || res_drive_off;
   end
 
   // Builder start

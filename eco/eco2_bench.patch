--- a/tb/flexen_nie_tb.sv
+++ b/tb/flexen_nie_tb.sv
@@ -1620,7 +1620,7 @@
     end
   endtask
 
-  task automatic start_run();
+  task automatic start_run(bit check_id = 1);
     core_reset_assert();
     presetn = 1'b0;
     wait_cycles(20);
@@ -1628,7 +1628,8 @@
     wait_cycles(5);
     core_reset_release();
     wait_ready();
-    apb_check(REG_ID, ID_VALUE);
+    if (check_id)
+      apb_check(REG_ID, ID_VALUE);
     write_window(64'h0000_0123_4566_0000);
   endtask
 
@@ -2695,15 +2696,95 @@
     check_all_registers();
   endtask
 
+  // WRITES BY REGISTER KIND
+  // Every mapped register in address order: the seven global ones, then eight for each drive.
+  localparam int REGISTERS = 7 + 8 * DRIVES;
+
+  function automatic logic [11:0] register_address(int index);
+    return (index < 7) ? 12'(4 * index) : drive_reg((index - 7) / 8, 4 * ((index - 7) % 8));
+  endfunction
+
+  function automatic bit has_writable_bit(logic [11:0] addr);
+    if (addr < 12'h100)
+      return addr == REG_WINDOW_LO || addr == REG_WINDOW_HI;
+    return addr[4:0] != 5'(DRV_STATE);
+  endfunction
+
+  // Writes the complement of each read-only register's value, after which
+  // every register must read as before. The responses are judged only with
+  // expect_refusal, because releases before 1.3 answer such a write with OKAY.
+  task automatic write_read_only(bit expect_refusal);
+    logic [31:0] old_values [REGISTERS];
+    logic [31:0] data;
+    logic [11:0] addr;
+    bit          error;
+    bit          aborted;
+    for (int i = 0; i < REGISTERS; i++)
+      apb_read(register_address(i), old_values[i]);
+    for (int i = 0; i < REGISTERS; i++) begin
+      addr = register_address(i);
+      if (has_writable_bit(addr))
+        continue;
+      if (expect_refusal)
+        apb_write(addr, ~old_values[i], 1);
+      else
+        apb_access(1, addr, ~old_values[i], data, error, aborted);
+    end
+    for (int i = 0; i < REGISTERS; i++) begin
+      addr = register_address(i);
+      apb_read(addr, data);
+      if (data !== old_values[i])
+        fail($sformatf("register %h reads %h after the writes to read-only registers, and %h before them", addr,
+                       data, old_values[i]));
+    end
+  endtask
+
+  // Writes back the value each writable register reads. The engine must be
+  // idle, because a CTRL write to a flushing drive is refused.
+  task automatic write_back_writable();
+    logic [11:0] addr;
+    logic [31:0] value;
+    for (int i = 0; i < REGISTERS; i++) begin
+      addr = register_address(i);
+      if (!has_writable_bit(addr))
+        continue;
+      apb_read(addr, value);
+      apb_write(addr, value);
+      apb_check(addr, value);
+    end
+  endtask
+
+  task automatic run_refused_writes();
+    bring_up(8);
+    write_read_only(1);
+  endtask
+
+  task automatic run_ignored_writes();
+    bring_up(8);
+    write_read_only(0);
+  endtask
+
+  task automatic run_accepted_writes();
+    bring_up(8);
+    write_back_writable();
+  endtask
+
+  task automatic run_block_id();
+    apb_check(REG_ID, ID_VALUE);
+    apb_check(REG_ID | 12'h002, ID_VALUE);
+    bring_up(8);
+    apb_check(REG_ID, ID_VALUE);
+  endtask
+
   // Read-only fields, unmapped addresses and the ignored address bits.
   task automatic check_register_rules();
     logic [31:0] data;
-    apb_write(REG_ID, 32'h0);
-    apb_write(REG_STATUS, 32'h0);
-    apb_write(REG_UNEXPECTED, 32'hFFFF);
-    apb_write(REG_DB_ERRORS, 32'hFFFF);
-    apb_write(REG_REJECTS, 32'hFFFF);
-    apb_write(drive_reg(3, DRV_STATE), 32'h0000_1F1F);
+    apb_write(REG_ID, 32'h0, 1);
+    apb_write(REG_STATUS, 32'h0, 1);
+    apb_write(REG_UNEXPECTED, 32'hFFFF, 1);
+    apb_write(REG_DB_ERRORS, 32'hFFFF, 1);
+    apb_write(REG_REJECTS, 32'hFFFF, 1);
+    apb_write(drive_reg(3, DRV_STATE), 32'h0000_1F1F, 1);
     apb_check(REG_ID, ID_VALUE);
     apb_check(REG_ID | 12'h003, ID_VALUE);
     apb_check(REG_STATUS, 32'h1, 32'h1);
@@ -2719,6 +2800,8 @@
     apb_write(REG_WINDOW_LO | 12'h001, window_base[31:0] | 32'h0001_FFFF);
     apb_check(REG_WINDOW_LO, window_base[31:0]);
     apb_check(REG_WINDOW_HI, window_base[63:32]);
+    write_read_only(1);
+    write_back_writable();
   endtask
 
   logic [11:0] unmapped_addresses [$] = '{12'h01C, 12'h020, 12'h0FC, 12'h300, 12'hFFC};
@@ -3483,7 +3566,10 @@
     seed = 32'(seed_value);
     seed_streams(seed);
     clear_bench_state();
-    start_run();
+
+    // The write cases leave the ID to block_id, so that each can also run on
+    // the RTL of a release that reads an earlier ID.
+    start_run(!(test_name inside {"refused_writes", "ignored_writes", "accepted_writes"}));
     case (test_name)
       "workload":     run_workload();
       "prp_rate":     run_prp_rate();
@@ -3500,6 +3586,10 @@
       "room_edge":    run_room_edge();
       "cid_edge":     run_cid_edge();
       "give_up":      run_give_up();
+      "refused_writes":  run_refused_writes();
+      "ignored_writes":  run_ignored_writes();
+      "accepted_writes": run_accepted_writes();
+      "block_id":        run_block_id();
       default:        abort_run($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(20);
--- a/tb/nie_tb_pkg.sv
+++ b/tb/nie_tb_pkg.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] REG_UNEXPECTED = 12'h010;
   localparam logic [11:0] REG_DB_ERRORS  = 12'h014;
   localparam logic [11:0] REG_REJECTS    = 12'h018;
-  localparam logic [31:0] ID_VALUE       = 32'h4E49_0001;
+  localparam logic [31:0] ID_VALUE       = 32'h4E49_0002;
 
   function automatic logic [11:0] drive_reg(int drive, int offset);
     return 12'(32'h100 + 32'h20 * drive + offset);

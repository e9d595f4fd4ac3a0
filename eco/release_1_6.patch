diff -ru a/rtl/cal_table.sv b/rtl/cal_table.sv
--- a/rtl/cal_table.sv
+++ b/rtl/cal_table.sv
@@ -82,14 +82,15 @@
   assign table_slot_next = table_request & ~served & boundary_next;
   assign write_slot = table_slot & table_write;
 
-  always_ff @(posedge unit_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      served <= 1'b0;
-      table_slot <= 1'b0;
-    end else begin
-      served <= table_request & (served | table_slot_next);
-      table_slot <= table_slot_next;
-    end
+  // The slot and its served flag take no asynchronous clear. The slot
+  // selects the pin address, so cleared between two edges it would move the
+  // address of a write whose enable and write registers still load 1, and a
+  // served flag cleared ahead of the request would grant a slot in reset.
+  // Reset clears the request, so both fall at the first edge after it
+  // asserts.
+  always_ff @(posedge unit_clk) begin
+    served <= table_request & (served | table_slot_next);
+    table_slot <= table_slot_next;
   end
 
   // CACHE LOOKUP
@@ -103,14 +104,13 @@
   assign miss = issue_read & ~hit;
 
   // PIN REGISTERS
-  always_ff @(posedge unit_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      memory_enable <= 1'b0;
-      memory_write <= 1'b0;
-    end else begin
-      memory_enable <= table_slot | miss;
-      memory_write <= write_slot;
-    end
+  // The enable and write pins take no asynchronous clear, so that a core
+  // reset never moves them between two SRAM clock edges and an access in
+  // progress completes whole. Reset clears their inputs, and the unit clock
+  // runs in reset, so both fall by the second edge after it asserts.
+  always_ff @(posedge unit_clk) begin
+    memory_enable <= table_slot | miss;
+    memory_write <= write_slot;
   end
 
   clock_gate u_pin_gate (
diff -ru a/rtl/line_buffer.sv b/rtl/line_buffer.sv
--- a/rtl/line_buffer.sv
+++ b/rtl/line_buffer.sv
@@ -88,15 +88,19 @@
     assign request = staged_read[buffer] | staged_write[buffer];
 
     // PIN CONTROL
+    // As in the calibration table, the enable and write pins change only at
+    // a clock edge. The request stage is cleared by reset, so they fall at
+    // the first edge after it asserts.
+    always_ff @(posedge unit_clk) begin
+      enable_register <= request;
+      memory_write <= staged_write[buffer];
+    end
+
     always_ff @(posedge unit_clk or negedge rst_n) begin
       if (!rst_n) begin
-        enable_register <= 1'b0;
-        memory_write <= 1'b0;
         access_register <= 1'b0;
         return_register <= 1'b0;
       end else begin
-        enable_register <= request;
-        memory_write <= staged_write[buffer];
         access_register <= staged_read[buffer] & ~staged_write[buffer];
         return_register <= access_register;
       end

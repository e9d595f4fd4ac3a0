diff --git a/rtl/cal_table.sv b/rtl/cal_table.sv
index 89b9487..21772d9 100644
--- a/rtl/cal_table.sv
+++ b/rtl/cal_table.sv
@@ -1,4 +1,4 @@
-// Calibration table SRAM shared by the lane reads and the register port.
+// Calibration table SRAM shared by the lane reads and the register port, with a cache for the lanes.
 module cal_table (
   input  logic        clk,
   input  logic        rst_n,
@@ -22,9 +22,11 @@ module cal_table (
   logic        unit_enable;
   logic        unit_clk;
   logic        pin_clk;
+  logic        write_clk;
   logic        capture_clk;
   logic        served;
   logic        table_slot_next;
+  logic        write_slot;
   logic        memory_enable;
   logic        memory_write;
   logic [7:0]  memory_address;
@@ -34,9 +36,37 @@ module cal_table (
   logic        read_return;
   logic        slot_access;
   logic        slot_return;
+  logic [31:0] capture_data;
+
+  logic [3:0]  issue_word;
+  logic [3:0]  issue_zone;
+  logic        fill_conflict;
+  logic        hit;
+  logic        miss;
+  logic        hit_access;
+  logic        hit_return;
+  logic        hit_selected;
+  logic        hit_access_clk;
+  logic        hit_return_clk;
+  logic        hit_clk;
+  logic [3:0]  hit_access_word;
+  logic [3:0]  hit_return_word;
+  logic [31:0] hit_data;
+  logic        fill_access;
+  logic        fill_return;
+  logic        fill_write;
+  logic        fill_return_clk;
+  logic        fill_clk;
+  logic        valid_clk;
+  logic [7:0]  fill_return_address;
+  logic [7:0]  fill_address;
+  logic [15:0] fill_word;
+  logic [15:0] cache_valid;
+  logic [3:0]  cache_zone [16];
+  logic [31:0] cache_data [16];
 
   // UNIT CLOCK GATE
-  assign unit_enable = issue_read | table_request | served | table_slot | memory_enable | read_access | read_return | slot_access | slot_return | table_done | ~rst_n;
+  assign unit_enable = issue_read | table_request | served | table_slot | memory_enable | read_access | read_return | slot_access | slot_return | table_done | hit_access | hit_return | fill_return | fill_write | ~rst_n;
 
   clock_gate u_unit_gate (
     .clk(clk),
@@ -50,6 +80,7 @@ module cal_table (
   // the slot falls between positions, and stays served until the register
   // side drops it after the done pulse.
   assign table_slot_next = table_request & ~served & boundary_next;
+  assign write_slot = table_slot & table_write;
 
   always_ff @(posedge unit_clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -61,26 +92,46 @@ module cal_table (
     end
   end
 
+  // CACHE LOOKUP
+  // A word whose fill lands before the hit register loads would change
+  // under the hit, so the lookup takes it as a miss. The pair counter never
+  // reads a word again that soon. The check keeps any order of reads correct.
+  assign issue_word = issue_address[3:0];
+  assign issue_zone = issue_address[7:4];
+  assign fill_conflict = (fill_return & (fill_return_address[3:0] == issue_word)) | (fill_write & (fill_address[3:0] == issue_word));
+  assign hit = issue_read & cache_valid[issue_word] & (cache_zone[issue_word] == issue_zone) & ~fill_conflict;
+  assign miss = issue_read & ~hit;
+
   // PIN REGISTERS
   always_ff @(posedge unit_clk or negedge rst_n) begin
     if (!rst_n) begin
       memory_enable <= 1'b0;
       memory_write <= 1'b0;
     end else begin
-      memory_enable <= table_slot | issue_read;
-      memory_write <= table_slot & table_write;
+      memory_enable <= table_slot | miss;
+      memory_write <= write_slot;
     end
   end
 
   clock_gate u_pin_gate (
     .clk(unit_clk),
-    .enable(table_slot | issue_read),
+    .enable(table_slot | miss),
     .test_enable(scan_en),
     .gated_clk(pin_clk)
   );
 
   always_ff @(posedge pin_clk) begin
     memory_address <= table_slot ? table_address : issue_address;
+  end
+
+  clock_gate u_write_gate (
+    .clk(unit_clk),
+    .enable(write_slot),
+    .test_enable(scan_en),
+    .gated_clk(write_clk)
+  );
+
+  always_ff @(posedge write_clk) begin
     memory_data <= table_write_data;
   end
 
@@ -103,7 +154,7 @@ module cal_table (
       slot_return <= 1'b0;
       table_done <= 1'b0;
     end else begin
-      read_access <= (table_slot & ~table_write) | issue_read;
+      read_access <= (table_slot & ~table_write) | miss;
       read_return <= read_access;
       slot_access <= table_slot;
       slot_return <= slot_access;
@@ -119,9 +170,184 @@ module cal_table (
   );
 
   always_ff @(posedge capture_clk) begin
-    read_data <= memory_output;
+    capture_data <= memory_output;
+  end
+
+  assign table_read_data = capture_data;
+
+  // HIT PATH
+  // A hit reaches its register in the cycle that the SRAM word of a miss
+  // reaches the capture register, and the select follows the last of the two
+  // to load. The lanes see each word in the same cycle as a read of the SRAM.
+  always_ff @(posedge unit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hit_access <= 1'b0;
+      hit_return <= 1'b0;
+      hit_selected <= 1'b0;
+    end else begin
+      hit_access <= hit;
+      hit_return <= hit_access;
+      if (read_return | hit_return)
+        hit_selected <= hit_return;
+    end
+  end
+
+  clock_gate u_hit_access_gate (
+    .clk(unit_clk),
+    .enable(hit),
+    .test_enable(scan_en),
+    .gated_clk(hit_access_clk)
+  );
+
+  always_ff @(posedge hit_access_clk) begin
+    hit_access_word <= issue_word;
+  end
+
+  clock_gate u_hit_return_gate (
+    .clk(unit_clk),
+    .enable(hit_access),
+    .test_enable(scan_en),
+    .gated_clk(hit_return_clk)
+  );
+
+  always_ff @(posedge hit_return_clk) begin
+    hit_return_word <= hit_access_word;
   end
 
-  assign table_read_data = read_data;
+  clock_gate u_hit_gate (
+    .clk(unit_clk),
+    .enable(hit_return),
+    .test_enable(scan_en),
+    .gated_clk(hit_clk)
+  );
+
+  always_ff @(posedge hit_clk) begin
+    hit_data <= cache_data[hit_return_word];
+  end
+
+  assign read_data = hit_selected ? hit_data : capture_data;
+
+  // FILL PATH
+  // A table write cancels the fills of reads issued before its slot, which
+  // saw the old word. Its clear of the valid bits wins over a fill in the
+  // same cycle.
+  assign fill_access = read_access & ~slot_access;
+
+  always_ff @(posedge unit_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      fill_return <= 1'b0;
+      fill_write <= 1'b0;
+    end else begin
+      fill_return <= fill_access & ~write_slot;
+      fill_write <= fill_return & ~write_slot;
+    end
+  end
+
+  clock_gate u_fill_return_gate (
+    .clk(unit_clk),
+    .enable(fill_access),
+    .test_enable(scan_en),
+    .gated_clk(fill_return_clk)
+  );
+
+  always_ff @(posedge fill_return_clk) begin
+    fill_return_address <= memory_address;
+  end
+
+  clock_gate u_fill_gate (
+    .clk(unit_clk),
+    .enable(fill_return),
+    .test_enable(scan_en),
+    .gated_clk(fill_clk)
+  );
+
+  always_ff @(posedge fill_clk) begin
+    fill_address <= fill_return_address;
+  end
+
+  // CACHE WORDS
+  for (genvar word = 0; word < 16; word++) begin : g_word
+    logic word_clk;
+
+    assign fill_word[word] = fill_write & (fill_address[3:0] == 4'(word));
+
+    clock_gate u_word_gate (
+      .clk(unit_clk),
+      .enable(fill_word[word]),
+      .test_enable(scan_en),
+      .gated_clk(word_clk)
+    );
+
+    logic [3:0]  zone;
+    logic [31:0] data;
+
+    always_ff @(posedge word_clk) begin
+      zone <= fill_address[7:4];
+      data <= capture_data;
+    end
+
+    assign cache_zone[word] = zone;
+    assign cache_data[word] = data;
+  end
+
+  // The gate opens in reset too, so that the cleared bits load when a
+  // simulation holds reset from time zero.
+  clock_gate u_valid_gate (
+    .clk(unit_clk),
+    .enable(fill_write | write_slot | ~rst_n),
+    .test_enable(scan_en),
+    .gated_clk(valid_clk)
+  );
+
+  always_ff @(posedge valid_clk or negedge rst_n) begin
+    if (!rst_n)
+      cache_valid <= '0;
+    else if (write_slot)
+      cache_valid <= '0;
+    else
+      cache_valid <= cache_valid | fill_word;
+  end
+
+`ifndef SYNTHESIS
+  // SHADOW CHECK
+  // The shadow follows the writes that the SRAM performs. A hit reads it at
+  // the edge where a miss would have read the SRAM.
+  logic [31:0] shadow_memory [256];
+  logic [7:0]  shadow_access_address;
+  logic [7:0]  shadow_return_address;
+  logic [7:0]  shadow_address;
+  logic [31:0] shadow_return_word;
+  logic [31:0] shadow_word;
+  logic        shadow_check;
+
+  always_ff @(posedge clk) begin
+    if (memory_enable & memory_write)
+      shadow_memory[memory_address] <= memory_data;
+    if (hit)
+      shadow_access_address <= issue_address;
+    if (hit_access) begin
+      shadow_return_address <= shadow_access_address;
+      shadow_return_word <= shadow_memory[shadow_access_address];
+    end
+    if (hit_return) begin
+      shadow_address <= shadow_return_address;
+      shadow_word <= shadow_return_word;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      shadow_check <= 1'b0;
+    else
+      shadow_check <= hit_return;
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst_n & shadow_check)
+      hit_word_check : assert (read_data == shadow_word)
+        else $error("cal_table: cache hit on table word %0d (zone %0d) gave the lanes %h where the SRAM holds %h",
+                    shadow_address, shadow_address[7:4], read_data, shadow_word);
+  end
+`endif
 
 endmodule
diff --git a/rtl/sample_input.sv b/rtl/sample_input.sv
index 941dcae..df6f3da 100644
--- a/rtl/sample_input.sv
+++ b/rtl/sample_input.sv
@@ -53,6 +53,9 @@ module sample_input #(
   logic                    unit_clk;
   logic                    sample_clk;
   logic                    issue_clk;
+  logic                    size_clk;
+  logic                    position_clk;
+  logic                    position_step;
 
   logic                    accept;
   logic                    held;
@@ -240,11 +243,16 @@ module sample_input #(
     end
   end
 
-  always_ff @(posedge unit_clk) begin
-    if (start_open) begin
-      frame_width <= pending_width;
-      frame_height <= pending_height;
-    end
+  clock_gate u_size_gate (
+    .clk(unit_clk),
+    .enable(start_open),
+    .test_enable(scan_en),
+    .gated_clk(size_clk)
+  );
+
+  always_ff @(posedge size_clk) begin
+    frame_width <= pending_width;
+    frame_height <= pending_height;
   end
 
   // POSITION COUNTERS
@@ -254,7 +262,19 @@ module sample_input #(
   assign column_rest_step = {1'b0, zone_column_rest} + 11'd4;
   assign row_rest_step = {1'b0, zone_row_rest} + 14'd4;
 
-  always_ff @(posedge unit_clk or negedge rst_n) begin
+  // The counters move once a position at most, so their clock runs only
+  // in the cycles of the branches below. It also runs in reset, so that the
+  // reset values load when a simulation holds reset from time zero.
+  assign position_step = start_open | frame_end | line_end | finish | ~rst_n;
+
+  clock_gate u_position_gate (
+    .clk(unit_clk),
+    .enable(position_step),
+    .test_enable(scan_en),
+    .gated_clk(position_clk)
+  );
+
+  always_ff @(posedge position_clk or negedge rst_n) begin
     if (!rst_n) begin
       column <= 10'd0;
       columns_left <= '1;

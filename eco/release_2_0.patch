diff -ru a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -4,7 +4,7 @@
     "rtl/clock_gate.sv",
     "rtl/sync_cell.sv",
     "rtl/reset_sync.sv",
-    "rtl/sram_256x64.sv",
+    "rtl/sram_512x64.sv",
     "rtl/sram_256x32.sv",
     "rtl/ahb_port.sv",
     "rtl/core_registers.sv",
@@ -71,7 +71,7 @@
   "spec": "doc/specification.rst",
   "model": "model/sagaing_pre_model.py",
   "macros": [
-    "RM_IHPSG13_1P_256x64_c2_bm_bist",
+    "RM_IHPSG13_1P_512x64_c2_bm_bist",
     "RM_IHPSG13_1P_256x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -12,7 +12,7 @@
   output logic        xfer_ack,
   output logic [31:0] xfer_rdata,
   output logic        xfer_error,
-  output logic [9:0]  cfg_width,
+  output logic [10:0] cfg_width,
   output logic [12:0] cfg_height,
   output logic        table_request,
   output logic        table_write,
@@ -30,7 +30,7 @@
   input  logic        output_stall
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_0200 | 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h5052_0300 | 32'(LANES);
 
   typedef enum logic [2:0] {
     IDLE,
@@ -188,7 +188,7 @@
   end
 
   // RANGE CHECKS
-  assign width_valid = (command_data >= 32'd16) & (command_data <= 32'd512) & ~command_data[0];
+  assign width_valid = (command_data >= 32'd16) & (command_data <= 32'd1024) & ~command_data[0];
   assign height_valid = (command_data >= 32'd8) & (command_data <= 32'd4096);
 
   // Offsets -48..+48 are the bytes 0..48 and 208..255.
@@ -213,7 +213,7 @@
     if (select_id)
       read_value = ID_VALUE;
     if (select_width)
-      read_value = {22'd0, cfg_width};
+      read_value = {21'd0, cfg_width};
     if (select_height)
       read_value = {19'd0, cfg_height};
     if (select_status)
@@ -298,9 +298,9 @@
 
   always_ff @(posedge width_clk or negedge rst_n) begin
     if (!rst_n)
-      cfg_width <= 10'd512;
+      cfg_width <= 11'd1024;
     else
-      cfg_width <= command_data[9:0];
+      cfg_width <= command_data[10:0];
   end
 
   clock_gate u_height_gate (
diff -ru a/rtl/line_buffer.sv b/rtl/line_buffer.sv
--- a/rtl/line_buffer.sv
+++ b/rtl/line_buffer.sv
@@ -5,10 +5,10 @@
   input  logic              scan_en,
 
   input  logic [6:0]        read_request,
-  input  logic [7:0]        read_word,
+  input  logic [8:0]        read_word,
   input  logic [6:0]        write_request,
   input  logic [6:0]        write_parity,
-  input  logic [7:0]        write_word,
+  input  logic [8:0]        write_word,
   input  logic              write_half,
   input  logic [1:0][31:0]  write_data,
 
@@ -23,10 +23,10 @@
   logic [6:0]        read_return;
 
   logic [6:0]        staged_read;
-  logic [7:0]        staged_read_word;
+  logic [8:0]        staged_read_word;
   logic [6:0]        staged_write;
   logic [6:0]        staged_parity;
-  logic [7:0]        staged_write_word;
+  logic [8:0]        staged_write_word;
   logic              staged_half;
   logic [1:0][31:0]  staged_data;
 
@@ -72,7 +72,7 @@
   for (genvar buffer = 0; buffer < 7; buffer++) begin : g_buffer
     logic        request;
     logic        memory_write;
-    logic [7:0]  address;
+    logic [8:0]  address;
     logic [31:0] data;
     logic        mask_high;
     logic        mask_low;
@@ -134,7 +134,7 @@
       mask_low <= ~staged_half;
     end
 
-    sram_256x64 u_memory (
+    sram_512x64 u_memory (
       .clk(unit_clk),
       .enable(enable_register),
       .write(memory_write),
diff -ru a/rtl/sagaing_pre.sv b/rtl/sagaing_pre.sv
--- a/rtl/sagaing_pre.sv
+++ b/rtl/sagaing_pre.sv
@@ -82,7 +82,7 @@
   );
 
   // CORE REGISTERS
-  logic [9:0]   cfg_width;
+  logic [10:0]  cfg_width;
   logic [12:0]  cfg_height;
   logic         table_request;
   logic         table_write;
@@ -135,7 +135,7 @@
   logic                   boundary_next;
   logic                   engine_ready;
   logic                   admit_ok;
-  logic [9:0]             frame_width;
+  logic [10:0]            frame_width;
   logic [12:0]            frame_height;
   logic                   position_start;
   logic                   frame_done;
@@ -148,7 +148,7 @@
   logic [2:0]             lane_row_slot;
   logic [5:0]             lane_column_ok;
   logic [5:0]             lane_row_ok;
-  logic [9:0]             position_column;
+  logic [10:0]            position_column;
   logic [12:0]            position_line;
 
   sample_input #(
@@ -288,10 +288,10 @@
 
   // WINDOW SEQUENCER
   logic [6:0]         buffer_read;
-  logic [7:0]         buffer_read_word;
+  logic [8:0]         buffer_read_word;
   logic [6:0]         buffer_write;
   logic [6:0]         buffer_write_parity;
-  logic [7:0]         buffer_write_word;
+  logic [8:0]         buffer_write_word;
   logic               buffer_write_half;
   logic [1:0][31:0]   buffer_write_data;
   logic [6:0][63:0]   buffer_read_data;
@@ -306,7 +306,7 @@
   logic               beat_taken;
   logic [7:0]         tag_valid;
   logic [7:0][12:0]   tag_line;
-  logic [7:0][9:0]    tag_column;
+  logic [7:0][10:0]   tag_column;
   logic [7:0]         swap_busy;
 
   window_sequencer u_window_sequencer (
@@ -393,7 +393,7 @@
   // tag is the line of its position and a column within three of it. The
   // position of an add is that of its issue seven cycles earlier, since
   // nothing stalls past the issue.
-  logic [6:0][9:0]   check_column;
+  logic [6:0][10:0]  check_column;
   logic [6:0][12:0]  check_line;
 
   always_ff @(posedge clk_core) begin
@@ -404,14 +404,14 @@
   for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
     for (genvar port = 0; port < LANES; port++) begin : g_port_check
       logic [2:0]  slot;
-      logic [10:0] distance;
+      logic [11:0] distance;
 
       assign slot = {write_entry[bank][port][3:2], 1'(bank / 2)};
       assign distance = {1'b0, tag_column[slot]} - {1'b0, check_column[6]};
 
       always_ff @(posedge clk_core) begin
         if (core_reset_n & write_valid[bank][port]) begin
-          tag_hit_check : assert (tag_valid[slot] & ~swap_busy[slot] & (tag_line[slot] == check_line[6]) & ((distance <= 11'd3) | (distance >= 11'h7fd)));
+          tag_hit_check : assert (tag_valid[slot] & ~swap_busy[slot] & (tag_line[slot] == check_line[6]) & ((distance <= 12'd3) | (distance >= 12'hffd)));
         end
       end
     end
diff -ru a/rtl/sample_input.sv b/rtl/sample_input.sv
--- a/rtl/sample_input.sv
+++ b/rtl/sample_input.sv
@@ -11,7 +11,7 @@
   input  logic [255:0]           s_axis_tdata,
   input  logic [1:0]             s_axis_tuser,
 
-  input  logic [9:0]             cfg_width,
+  input  logic [10:0]            cfg_width,
   input  logic [12:0]            cfg_height,
 
   input  logic                   table_slot,
@@ -20,7 +20,7 @@
   input  logic                   admit_ok,
 
   output logic                   frame_open,
-  output logic [9:0]             frame_width,
+  output logic [10:0]            frame_width,
   output logic [12:0]            frame_height,
   output logic                   position_start,
   output logic                   frame_done,
@@ -42,7 +42,7 @@
   output logic                   event_dropped,
   output logic                   output_stall,
 
-  output logic [9:0]             position_column,
+  output logic [10:0]            position_column,
   output logic [12:0]            position_line
 );
 
@@ -62,7 +62,7 @@
   logic                    held;
   logic [255:0]            sample_data;
   logic [1:0]              sample_user;
-  logic [9:0]              pending_width;
+  logic [10:0]             pending_width;
   logic [12:0]             pending_height;
 
   logic                    active;
@@ -70,16 +70,16 @@
   logic [PAIR_BITS-1:0]    pair;
   logic                    pad_line;
   logic                    pad_frame;
-  logic [9:0]              column;
-  logic [9:0]              columns_left;
+  logic [10:0]             column;
+  logic [10:0]             columns_left;
   logic [12:0]             line;
   logic [12:0]             lines_left;
   logic [2:0]              running_slot;
   logic [1:0]              zone_column;
-  logic [9:0]              zone_column_rest;
+  logic [10:0]             zone_column_rest;
   logic [1:0]              zone_row;
   logic [12:0]             zone_row_rest;
-  logic [10:0]             column_rest_step;
+  logic [11:0]             column_rest_step;
   logic [13:0]             row_rest_step;
 
   logic                    pad_mode;
@@ -147,7 +147,7 @@
   // A waiting beat is examined only while no position issues, so the
   // counters then describe the position that the beat would take.
   assign pad_mode = pad_line | pad_frame;
-  assign line_start = (column == 10'd0);
+  assign line_start = (column == 11'd0);
   assign beat_frame_mark = sample_user[0];
   assign beat_line_mark = sample_user[1];
 
@@ -173,8 +173,8 @@
   assign issue = (active | start) & ~table_slot;
   assign finish = issue & (pair_current == LAST_PAIR);
   assign consume = drop | (finish & ~pad_current);
-  assign last_position = (columns_left == 10'd0) & (lines_left == 13'd0);
-  assign line_end = finish & (columns_left == 10'd0);
+  assign last_position = (columns_left == 11'd0) & (lines_left == 13'd0);
+  assign line_end = finish & (columns_left == 11'd0);
   assign frame_end = finish & last_position;
 
   always_ff @(posedge unit_clk or negedge rst_n) begin
@@ -267,7 +267,7 @@
   // Between frames the counters rest at position (0, 0) with the distances
   // to the far edges at their maximum, which gives the right edge flags for
   // the first pair of a frame before its settings are loaded.
-  assign column_rest_step = {1'b0, zone_column_rest} + 11'd4;
+  assign column_rest_step = {1'b0, zone_column_rest} + 12'd4;
   assign row_rest_step = {1'b0, zone_row_rest} + 14'd4;
 
   // The counters move once a position at most, so their clock runs only
@@ -284,36 +284,36 @@
 
   always_ff @(posedge position_clk or negedge rst_n) begin
     if (!rst_n) begin
-      column <= 10'd0;
+      column <= 11'd0;
       columns_left <= '1;
       line <= 13'd0;
       lines_left <= '1;
       running_slot <= 3'd0;
       zone_column <= 2'd0;
-      zone_column_rest <= 10'd0;
+      zone_column_rest <= 11'd0;
       zone_row <= 2'd0;
       zone_row_rest <= 13'd0;
     end else if (start_open) begin
-      columns_left <= pending_width - 10'd1;
+      columns_left <= pending_width - 11'd1;
       lines_left <= pending_height - 13'd1;
     end else if (frame_end) begin
-      column <= 10'd0;
+      column <= 11'd0;
       columns_left <= '1;
       line <= 13'd0;
       lines_left <= '1;
       running_slot <= 3'd0;
       zone_column <= 2'd0;
-      zone_column_rest <= 10'd0;
+      zone_column_rest <= 11'd0;
       zone_row <= 2'd0;
       zone_row_rest <= 13'd0;
     end else if (line_end) begin
-      column <= 10'd0;
-      columns_left <= frame_width - 10'd1;
+      column <= 11'd0;
+      columns_left <= frame_width - 11'd1;
       line <= line + 13'd1;
       lines_left <= lines_left - 13'd1;
       running_slot <= running_slot + 3'd1;
       zone_column <= 2'd0;
-      zone_column_rest <= 10'd0;
+      zone_column_rest <= 11'd0;
       if (row_rest_step >= {1'b0, frame_height}) begin
         zone_row <= zone_row + 2'd1;
         zone_row_rest <= 13'(row_rest_step - {1'b0, frame_height});
@@ -321,14 +321,14 @@
         zone_row_rest <= row_rest_step[12:0];
       end
     end else if (finish) begin
-      column <= column + 10'd1;
-      columns_left <= columns_left - 10'd1;
+      column <= column + 11'd1;
+      columns_left <= columns_left - 11'd1;
       running_slot <= running_slot + 3'd1;
       if (column_rest_step >= {1'b0, frame_width}) begin
         zone_column <= zone_column + 2'd1;
-        zone_column_rest <= 10'(column_rest_step - {1'b0, frame_width});
+        zone_column_rest <= 11'(column_rest_step - {1'b0, frame_width});
       end else begin
-        zone_column_rest <= column_rest_step[9:0];
+        zone_column_rest <= column_rest_step[10:0];
       end
     end
   end
@@ -373,12 +373,12 @@
     lane_half <= pair_current[0];
     lane_column_slot <= running_slot;
     lane_row_slot <= line[2:0];
-    lane_column_ok[0] <= (column >= 10'd1);
-    lane_column_ok[1] <= (column >= 10'd2);
-    lane_column_ok[2] <= (column >= 10'd3);
-    lane_column_ok[3] <= (columns_left >= 10'd1);
-    lane_column_ok[4] <= (columns_left >= 10'd2);
-    lane_column_ok[5] <= (columns_left >= 10'd3);
+    lane_column_ok[0] <= (column >= 11'd1);
+    lane_column_ok[1] <= (column >= 11'd2);
+    lane_column_ok[2] <= (column >= 11'd3);
+    lane_column_ok[3] <= (columns_left >= 11'd1);
+    lane_column_ok[4] <= (columns_left >= 11'd2);
+    lane_column_ok[5] <= (columns_left >= 11'd3);
     lane_row_ok[0] <= (line >= 13'd1);
     lane_row_ok[1] <= (line >= 13'd2);
     lane_row_ok[2] <= (line >= 13'd3);
diff -ru a/rtl/sram_256x64.sv b/rtl/sram_256x64.sv
--- a/rtl/sram_256x64.sv
+++ /dev/null
@@ -1,35 +0,0 @@
-// Single-port 256x64 SRAM macro with bit mask.
-module sram_256x64 (
-  input  logic        clk,
-  input  logic        enable,
-  input  logic        write,
-  input  logic [7:0]  address,
-  input  logic [63:0] write_data,
-  input  logic [63:0] write_mask,
-  output logic [63:0] read_data
-);
-
-  // The macro holds its output until the next read. Its clock-to-output is
-  // 5.2 to 5.4 ns at the slow corner, so read_data must go straight into a
-  // register beside the pins.
-  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
-    .A_CLK(clk),
-    .A_MEN(enable),
-    .A_WEN(write),
-    .A_REN(enable & ~write),
-    .A_ADDR(address),
-    .A_DIN(write_data),
-    .A_DLY(1'b1),
-    .A_DOUT(read_data),
-    .A_BM(write_mask),
-    .A_BIST_CLK(1'b0),
-    .A_BIST_EN(1'b0),
-    .A_BIST_MEN(1'b0),
-    .A_BIST_WEN(1'b0),
-    .A_BIST_REN(1'b0),
-    .A_BIST_ADDR(8'd0),
-    .A_BIST_DIN('0),
-    .A_BIST_BM('0)
-  );
-
-endmodule
diff -ru a/rtl/sram_512x64.sv b/rtl/sram_512x64.sv
--- /dev/null
+++ b/rtl/sram_512x64.sv
@@ -0,0 +1,36 @@
+// Single-port 512x64 SRAM macro with bit mask.
+module sram_512x64 (
+  input  logic        clk,
+  input  logic        enable,
+  input  logic        write,
+  input  logic [8:0]  address,
+  input  logic [63:0] write_data,
+  input  logic [63:0] write_mask,
+  output logic [63:0] read_data
+);
+
+  // The macro holds its output until the next read. Its clock-to-output is
+  // 6.4 to 6.6 ns at the slow corner, nearly the whole clk_core period, so
+  // read_data must go straight into a register beside the pins and the
+  // macro's clock pin must be fed ahead of that register's.
+  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
+    .A_CLK(clk),
+    .A_MEN(enable),
+    .A_WEN(write),
+    .A_REN(enable & ~write),
+    .A_ADDR(address),
+    .A_DIN(write_data),
+    .A_DLY(1'b1),
+    .A_DOUT(read_data),
+    .A_BM(write_mask),
+    .A_BIST_CLK(1'b0),
+    .A_BIST_EN(1'b0),
+    .A_BIST_MEN(1'b0),
+    .A_BIST_WEN(1'b0),
+    .A_BIST_REN(1'b0),
+    .A_BIST_ADDR(9'd0),
+    .A_BIST_DIN('0),
+    .A_BIST_BM('0)
+  );
+
+endmodule
diff -ru a/rtl/window_sequencer.sv b/rtl/window_sequencer.sv
--- a/rtl/window_sequencer.sv
+++ b/rtl/window_sequencer.sv
@@ -6,7 +6,7 @@
 
   input  logic                 position_start,
   input  logic                 frame_done,
-  input  logic [9:0]           frame_width,
+  input  logic [10:0]          frame_width,
   input  logic [12:0]          frame_height,
   output logic                 engine_ready,
   output logic                 admit_ok,
@@ -18,10 +18,10 @@
   input  logic [3:0][31:0]     bank_evict,
 
   output logic [6:0]           buffer_read,
-  output logic [7:0]           buffer_read_word,
+  output logic [8:0]           buffer_read_word,
   output logic [6:0]           buffer_write,
   output logic [6:0]           buffer_write_parity,
-  output logic [7:0]           buffer_write_word,
+  output logic [8:0]           buffer_write_word,
   output logic                 buffer_write_half,
   output logic [1:0][31:0]     buffer_write_data,
   input  logic [6:0][63:0]     buffer_read_data,
@@ -38,7 +38,7 @@
 
   output logic [7:0]           tag_valid,
   output logic [7:0][12:0]     tag_line,
-  output logic [7:0][9:0]      tag_column,
+  output logic [7:0][10:0]     tag_column,
   output logic [7:0]           swap_busy
 );
 
@@ -71,7 +71,7 @@
   logic [4:0]         credits;
   logic [4:0]         reserve;
   logic [2:0]         slot_counter;
-  logic [9:0]         load_column;
+  logic [10:0]        load_column;
   logic [12:0]        load_line;
   logic [2:0]         load_line_mod7;
   logic [2:0]         flush_count;
@@ -88,7 +88,7 @@
   logic [2:0]         setup_slot;
   logic               setup_load_valid;
   logic               position_load_valid;
-  logic [9:0]         setup_load_column;
+  logic [10:0]        setup_load_column;
   logic [12:0]        setup_load_line;
   logic [2:0]         setup_load_mod7;
 
@@ -101,12 +101,12 @@
   logic               evict_valid;
   logic               evict_output;
   logic               evict_first;
-  logic [9:0]         evict_column;
+  logic [10:0]        evict_column;
   logic [2:0]         evict_mod7;
   logic [2:0]         evict_mod8;
   logic               load_valid;
   logic               load_zero;
-  logic [9:0]         load_target_column;
+  logic [10:0]        load_target_column;
   logic [12:0]        load_target_line;
   logic [2:0]         load_target_mod7;
   logic [2:0]         load_mod7;
@@ -118,7 +118,7 @@
   logic               read_active;
   logic               read_issue;
   logic [1:0]         read_row;
-  logic [7:0]         read_word;
+  logic [8:0]         read_word;
   logic [2:0]         read_buffer;
   logic               read_word_last;
   logic [3:0]         return_valid;
@@ -173,7 +173,7 @@
     if (setup_preload) begin
       setup_slot = step_count;
       setup_load_valid = 1'b1;
-      setup_load_column = {7'd0, step_count};
+      setup_load_column = {8'd0, step_count};
       setup_load_line = 13'd0;
       setup_load_mod7 = 3'd0;
     end else begin
@@ -194,7 +194,7 @@
 
   always_ff @(posedge setup_clk) begin
     command_slot <= setup_slot;
-    evict_first <= (tag_line[setup_slot] == 13'd3) & (tag_column[setup_slot] == 10'd0);
+    evict_first <= (tag_line[setup_slot] == 13'd3) & (tag_column[setup_slot] == 11'd0);
     evict_column <= tag_column[setup_slot];
     evict_mod7 <= add_mod7(tag_line_mod7[setup_slot], 3'd4);
     evict_mod8 <= tag_line[setup_slot][2:0] + 3'd5;
@@ -279,7 +279,7 @@
     assign buffer_write_parity[buffer] = slot_row[0];
   end
 
-  assign buffer_write_word = evict_column[8:1];
+  assign buffer_write_word = evict_column[9:1];
   assign buffer_write_half = evict_column[0];
   assign buffer_write_data = evict_row;
 
@@ -288,17 +288,17 @@
   assign pixel_data = evict_row[evict_mod8[0]];
   assign pixel_odd = evict_column[0];
   assign pixel_first = evict_first;
-  assign pixel_last = (evict_column == frame_width - 10'd1);
+  assign pixel_last = (evict_column == frame_width - 11'd1);
 
   // LINE BUFFER READS
   // A position reads the seven rows of its loaded column at setup. The
   // words are captured three cycles later and held until the swap.
-  assign read_word_last = ({1'b0, read_word} == frame_width[9:1] - 9'd1);
+  assign read_word_last = ({1'b0, read_word} == frame_width[10:1] - 10'd1);
   assign read_issue = read_active & (credits >= 5'd2);
 
   always_comb begin
     buffer_read = 7'd0;
-    buffer_read_word = load_column[8:1];
+    buffer_read_word = load_column[9:1];
     if (read_issue) begin
       buffer_read[read_buffer] = 1'b1;
       buffer_read_word = read_word;
@@ -312,7 +312,7 @@
     logic tag_write;
     logic tag_clk;
     logic [12:0] line_value;
-    logic [9:0]  column_value;
+    logic [10:0] column_value;
     logic [2:0]  mod7_value;
 
     assign tag_write = command_last & (command_slot == 3'(slot));
@@ -367,14 +367,14 @@
     if (!rst_n) begin
       state <= REFILL;
       slot_counter <= 3'd0;
-      load_column <= 10'd4;
+      load_column <= 11'd4;
       load_line <= 13'd0;
       load_line_mod7 <= 3'd0;
       flush_count <= 3'd0;
       step_count <= 3'd0;
       read_active <= 1'b0;
       read_row <= 2'd0;
-      read_word <= 8'd0;
+      read_word <= 9'd0;
       read_buffer <= 3'd0;
     end else begin
       if (setup_position | setup_evict)
@@ -382,12 +382,12 @@
 
       // Load pointer, four positions ahead of the position being set up
       if (setup_position) begin
-        if (load_column == frame_width - 10'd1) begin
-          load_column <= 10'd0;
+        if (load_column == frame_width - 11'd1) begin
+          load_column <= 11'd0;
           load_line <= load_line + 13'd1;
           load_line_mod7 <= add_mod7(load_line_mod7, 3'd1);
         end else begin
-          load_column <= load_column + 10'd1;
+          load_column <= load_column + 11'd1;
         end
       end
 
@@ -399,7 +399,7 @@
           if ((step_count == 3'd4) & ~command_active & ~read_active & ~(|return_valid)) begin
             state <= IDLE;
             slot_counter <= 3'd0;
-            load_column <= 10'd4;
+            load_column <= 11'd4;
             load_line <= 13'd0;
             load_line_mod7 <= 3'd0;
           end
@@ -429,7 +429,7 @@
             step_count <= 3'd0;
             read_active <= 1'b1;
             read_row <= 2'd0;
-            read_word <= 8'd0;
+            read_word <= 9'd0;
             read_buffer <= add_mod7(load_line_mod7, 3'd4);
           end
         end
@@ -441,13 +441,13 @@
       // Drain reads of rows H-3..H-1, one word of two pixels per cycle
       if (read_issue) begin
         if (read_word_last) begin
-          read_word <= 8'd0;
+          read_word <= 9'd0;
           read_row <= read_row + 2'd1;
           read_buffer <= add_mod7(read_buffer, 3'd1);
           if (read_row == 2'd2)
             read_active <= 1'b0;
         end else begin
-          read_word <= read_word + 8'd1;
+          read_word <= read_word + 9'd1;
         end
       end
     end

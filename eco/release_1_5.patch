diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -26,10 +26,11 @@
   input  logic        event_line_missing,
   input  logic        event_line_early,
   input  logic        event_frame_early,
-  input  logic        event_dropped
+  input  logic        event_dropped,
+  input  logic        output_stall
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_0100 | 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h5052_0200 | 32'(LANES);
 
   typedef enum logic [2:0] {
     IDLE,
@@ -70,6 +71,11 @@
   logic [3:0]  errors;
   logic [3:0]  errors_set;
   logic [3:0]  errors_clear;
+  logic        error_response;
+  logic        response_clear;
+  logic        stall_seen;
+  logic        stall_clear;
+  logic        stall_next;
   logic [31:0] dropped;
   logic        event_any;
 
@@ -213,7 +219,7 @@
     if (select_status)
       read_value = {29'd0, status_output_pending, status_draining, status_frame_open};
     if (select_errors)
-      read_value = {28'd0, errors};
+      read_value = {26'd0, stall_seen, error_response, errors};
     if (select_dropped)
       read_value = dropped;
   end
@@ -243,6 +249,42 @@
     end
   end
 
+  // ERROR RESPONSE FLAG
+  // Set by every answer with an ERROR response and cleared by writing 1 to
+  // bit 4 of ERRORS; no ERRORS write is ever answered with ERROR. It loads
+  // with the answer register but runs on the free clock, because the answer
+  // gate stays shut in reset and the flag must take its reset value even
+  // when reset is held from time zero.
+  assign response_clear = command_write & select_errors & command_data[4];
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      error_response <= 1'b0;
+    else if (answer_load)
+      error_response <= (error_response & ~response_clear) | ((state != TABLE_WAIT) & access_error);
+  end
+
+  // OUTPUT STALL FLAG
+  // Runs on the free clock, since a stall can come in any cycle. A stall in
+  // the cycle of a clearing write keeps the bit set.
+  assign stall_clear = access & command_write & select_errors & command_data[5];
+  assign stall_next = (stall_seen & ~stall_clear) | output_stall;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      stall_seen <= 1'b0;
+    else
+      stall_seen <= stall_next;
+  end
+
+  // CHECKS
+  // The ports cannot place a clearing write in the last cycle of a stall, so
+  // the rule that the stall wins is held here, in every cycle.
+  always_ff @(posedge clk) begin
+    if (rst_n)
+      stall_wins_check : assert (~output_stall | stall_next);
+  end
+
   // FRAME SETTINGS
   assign width_load = (access & command_write & select_width & width_valid) | ~rst_n;
   assign height_load = (access & command_write & select_height & height_valid) | ~rst_n;
diff -ru a/rtl/sagaing_pre.sv b/rtl/sagaing_pre.sv
--- a/rtl/sagaing_pre.sv
+++ b/rtl/sagaing_pre.sv
@@ -97,6 +97,7 @@
   logic         event_line_early;
   logic         event_frame_early;
   logic         event_dropped;
+  logic         output_stall;
 
   core_registers #(
     .LANES(LANES)
@@ -125,7 +126,8 @@
     .event_line_missing(event_line_missing),
     .event_line_early(event_line_early),
     .event_frame_early(event_frame_early),
-    .event_dropped(event_dropped)
+    .event_dropped(event_dropped),
+    .output_stall(output_stall)
   );
 
   // SAMPLE INPUT
@@ -183,6 +185,7 @@
     .event_line_early(event_line_early),
     .event_frame_early(event_frame_early),
     .event_dropped(event_dropped),
+    .output_stall(output_stall),
     .position_column(position_column),
     .position_line(position_line)
   );
diff -ru a/rtl/sample_input.sv b/rtl/sample_input.sv
--- a/rtl/sample_input.sv
+++ b/rtl/sample_input.sv
@@ -40,6 +40,7 @@
   output logic                   event_line_early,
   output logic                   event_frame_early,
   output logic                   event_dropped,
+  output logic                   output_stall,
 
   output logic [9:0]             position_column,
   output logic [12:0]            position_line
@@ -158,6 +159,13 @@
   assign start_pad = ~active & frame_open & pad_mode & admit_ok;
   assign start = start_open | start_position | start_pad;
 
+  // OUTPUT STALL
+  // A beat is offered and held off for output room: the ready register was
+  // refused by the admission check alone in the cycle before, which needs a
+  // frame open and the sample register empty or issuing its last pair, or a
+  // held beat waits for room to start its position.
+  assign output_stall = s_axis_tvalid & ~s_axis_tready & ((frame_open & (~held | (consume & ~frame_end))) | (~admit_ok & ~active & held & frame_open & ~pad_mode & ~beat_frame_mark & (~beat_line_mark | line_start)));
+
   // PAIR ISSUE
   // A table slot, granted one cycle ahead, delays the first pair of a position.
   assign pair_current = active ? pair : '0;

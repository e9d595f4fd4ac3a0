diff -ru a/rtl/core_registers.sv b/rtl/core_registers.sv
--- a/rtl/core_registers.sv
+++ b/rtl/core_registers.sv
@@ -29,7 +29,7 @@
   input  logic        event_dropped
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5052_0100 | 32'(LANES);
+  localparam logic [31:0] ID_VALUE = 32'h5052_0200 | 32'(LANES);
 
   typedef enum logic [2:0] {
     IDLE,
@@ -70,6 +70,8 @@
   logic [3:0]  errors;
   logic [3:0]  errors_set;
   logic [3:0]  errors_clear;
+  logic        error_response;
+  logic        response_clear;
   logic [31:0] dropped;
   logic        event_any;
 
@@ -213,7 +215,7 @@
     if (select_status)
       read_value = {29'd0, status_output_pending, status_draining, status_frame_open};
     if (select_errors)
-      read_value = {28'd0, errors};
+      read_value = {27'd0, error_response, errors};
     if (select_dropped)
       read_value = dropped;
   end
@@ -243,6 +245,18 @@
     end
   end
 
+  // ERROR RESPONSE FLAG
+  // Set by every answer with an ERROR response and cleared by writing 1 to
+  // bit 4 of ERRORS. It loads with the answer register.
+  assign response_clear = command_write & select_errors & command_data[4];
+
+  always_ff @(posedge answer_clk or negedge rst_n) begin
+    if (!rst_n)
+      error_response <= 1'b0;
+    else
+      error_response <= (error_response & ~response_clear) | ((state != TABLE_WAIT) & access_error);
+  end
+
   // FRAME SETTINGS
   assign width_load = (access & command_write & select_width & width_valid) | ~rst_n;
   assign height_load = (access & command_write & select_height & height_valid) | ~rst_n;
diff -ru a/tb/sagaing_pre_tb.sv b/tb/sagaing_pre_tb.sv
--- a/tb/sagaing_pre_tb.sv
+++ b/tb/sagaing_pre_tb.sv
@@ -171,6 +171,7 @@
     int            x;
     int            y;
     logic [3:0]    errors;
+    logic          error_response;
     logic [31:0]   dropped;
     int            frames_opened;
     bit            bad_offset;
@@ -196,6 +197,7 @@
       x = 0;
       y = 0;
       errors = 4'h0;
+      error_response = 1'b0;
       dropped = 32'h0;
       current = null;
       output_frames.delete();
@@ -387,6 +389,7 @@
 
   // core reset tracking
   int           core_release_edges = 100;
+  longint       core_reset_changed_ps = 0;   // last fall or rise of rst_core_n
   bit           output_held = 1'b0;
   logic [65:0]  output_hold_value = '0;
 
@@ -707,7 +710,7 @@
       ID_ADDR: return id_value;
       WIDTH_ADDR: return width_reg;
       HEIGHT_ADDR: return height_reg;
-      ERRORS_ADDR: return {28'h0, engine.errors};
+      ERRORS_ADDR: return {27'h0, engine.error_response, engine.errors};
       DROPPED_ADDR: return engine.dropped;
       default: return 32'h0;
     endcase
@@ -728,7 +731,11 @@
     case (addr)
       WIDTH_ADDR: width_reg = {22'h0, data[9:0]};
       HEIGHT_ADDR: height_reg = {19'h0, data[12:0]};
-      ERRORS_ADDR: engine.errors = engine.errors & ~data[3:0];
+      ERRORS_ADDR: begin
+        engine.errors = engine.errors & ~data[3:0];
+        if (data[4])
+          engine.error_response = 1'b0;
+      end
       DROPPED_ADDR: engine.dropped = 32'h0;
       default: ;
     endcase
@@ -1062,6 +1069,15 @@
     return request.sel && request.trans[1] && is_table(request.addr);
   endfunction
 
+  // A word transfer taken with rst_core_n high, and no edge of it until the
+  // end, was answered by the engine, and every other ERROR came from the port.
+  // A transfer cut by rst_fabric_n is not counted although the engine still
+  // answers it, so sequences cut only transfers that the engine accepts.
+  function automatic bit engine_answered(bus_request_t request, longint accept_ps);
+    return request.size == 3'd2 && request.addr[1:0] == 2'b00 && core_reset_level &&
+           core_reset_changed_ps < accept_ps;
+  endfunction
+
   function automatic void end_transfer(bit error, bit aborted);
     int tag;
     bus_result_t result;
@@ -1079,6 +1095,8 @@
     if (!aborted && data_owner == OWNER_DUT && data_request.trans[1]) begin
       if (error) begin
         error_transfers++;
+        if (engine_answered(data_request, longint'(result.accept_ps)))
+          engine.error_response = 1'b1;
       end else begin
         okay_transfers++;
         okay_waits += data_waits;
@@ -1491,6 +1509,7 @@
       wait_until_ps(clear_of_edges(now_ps()));
       if (core) begin
         core_reset_level = 1'b0;
+        core_reset_changed_ps = now_ps();
         -> levels_changed;
         core_reset_seen();
       end
@@ -1509,6 +1528,7 @@
       end
       wait_until_ps(at_ps);
       core_reset_level = 1'b1;
+      core_reset_changed_ps = now_ps();
       -> levels_changed;
       core_release_edges = 0;
     endtask
@@ -1588,8 +1608,8 @@
       end
       id_value = result.rdata;
       lanes = int'(result.rdata[7:0]);
-      if (result.rdata[31:8] !== 24'h505201)
-        fail($sformatf("ID reads %h, expected 0x505201 in bits 31:8", result.rdata));
+      if (result.rdata[31:8] !== 24'h505202)
+        fail($sformatf("ID reads %h, expected 0x505202 in bits 31:8", result.rdata));
       if (lanes != 1 && lanes != 2) begin
         fail($sformatf("ID gives LANES = %0d", lanes));
         lanes = 2;
@@ -2169,11 +2189,31 @@
       bus_result_t result;
       phase = "reset values";
       bring_up();
-      if (id_value[15:8] != 8'h01)
+      if (id_value[15:8] != 8'h02)
         fail($sformatf("ID version %0d", id_value[15:8]));
       check_all_settings();
       check_status(3'b000, 3'b111);
 
+      phase = "ERROR response flag";
+      expect_refused(HEIGHT_ADDR, 1'b1, 32'd4097, 3'd2);
+      reg_read(ERRORS_ADDR, value);
+      if (value[4] !== 1'b1)
+        fail($sformatf("ERRORS reads %h after a refused write, expected bit 4 set", value));
+      reg_write(ERRORS_ADDR, 32'hF);
+      reg_read(ERRORS_ADDR, value);
+      if (value[4] !== 1'b1)
+        fail($sformatf("ERRORS reads %h after a write of 0xF, expected bit 4 still set", value));
+      reg_write(ERRORS_ADDR, 32'h10);
+      reg_read(ERRORS_ADDR, value);
+      if (value[4] !== 1'b0)
+        fail($sformatf("ERRORS reads %h after a write of 0x10, expected bit 4 clear", value));
+
+      // A halfword transfer is refused by the port and never reaches the engine.
+      expect_refused(HEIGHT_ADDR, 1'b0, 32'h0, 3'd1);
+      reg_read(ERRORS_ADDR, value);
+      if (value[4] !== 1'b0)
+        fail($sformatf("ERRORS reads %h after a halfword read, expected bit 4 clear", value));
+
       phase = "settings in range";
       reg_write(WIDTH_ADDR, 16);
       reg_check(WIDTH_ADDR);

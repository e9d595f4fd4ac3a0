diff -ru a/tb/sagaing_pre_tb.sv b/tb/sagaing_pre_tb.sv
--- a/tb/sagaing_pre_tb.sv
+++ b/tb/sagaing_pre_tb.sv
@@ -138,6 +138,7 @@
   localparam int RELEASE_STAGES = 2;   // flops of the core reset synchronizer
   localparam int REFILL_CYCLES = 16;   // four preload swaps of four cycles
   localparam int TABLE_WAITS_MAX = 15; // wait states of a table word
+  localparam int SINK_MARGIN = 64;     // cycles for the output stage to regain room once the sink is ready
 
   localparam int OWNER_DEFAULT = 0;
   localparam int OWNER_DUT = 1;
@@ -171,6 +172,7 @@
     int            x;
     int            y;
     logic [3:0]    errors;
+    logic          error_response;
     logic [31:0]   dropped;
     int            frames_opened;
     bit            bad_offset;
@@ -196,6 +198,7 @@
       x = 0;
       y = 0;
       errors = 4'h0;
+      error_response = 1'b0;
       dropped = 32'h0;
       current = null;
       output_frames.delete();
@@ -387,12 +390,14 @@
 
   // core reset tracking
   int           core_release_edges = 100;
+  longint       core_reset_changed_ps = 0;   // last fall or rise of rst_core_n
   bit           output_held = 1'b0;
   logic [65:0]  output_hold_value = '0;
 
   // source and sink
   logic [257:0] source_queue [$];
   int           source_gap_percent = 0;
+  int           source_spacing = 0;        // cycles after an accept before the next beat is offered
   longint       accepted_total = 0;
   longint       last_accept_cycle = 0;
   int           sink_ready_percent = 100;
@@ -437,6 +442,24 @@
   int             zone_writes = 0;     // writes to the zone of the position they delayed
   int             slots_within = 0;    // accesses whose slot fell within a position
 
+  // ERRORS bits 4 and 5
+  bit             response_known = 1'b1;    // error_response of the reference is exact
+  longint         sink_low_cycle = -1000;   // last edge with m_axis_tready low
+  longint         sink_low_from = -1;       // first edge of the current run of them
+  longint         held_off_from = -1;       // first edge of the current run with a beat offered and not taken
+  longint         stall_possible_cycle = -1;   // last edge that may have been a stall
+  longint         stall_pending_cycle = -1;    // the same since the last accept, until the next one
+  longint         stall_zero_cycle = 0;     // bit 5 reads 0 if no stall was possible from this edge on
+  longint         stall_clear_cycle = 0;    // end of the last clear of bit 5, or the last core reset
+  longint         stall_set_cycle = -1;     // first edge after that by which a stall had set bit 5
+  bit             stall_sustained = 1'b0;   // every cycle is a stall until the sink or the source moves
+  int             stall_predicted = 2;      // bit 5 of the last ERRORS read: 0, 1, or 2 where either is allowed
+  int             stall_reads [3] = '{0, 0, 0};   // ERRORS reads by that prediction
+  bit             offered_since_accept = 1'b0;   // s_axis_tvalid high at every edge since the last accept
+  longint         table_at_accept = -1;     // table transfers started by then, -1 if one was open
+  int             stall_gaps = 0;           // accept-to-accept gaps that must hold a stall
+  longint         stall_gap_longest = 0;    // longest of them since a sequence last zeroed it
+
   assign hready = owner_foreign ? foreign_ready : (owner_dut ? hreadyout : 1'b1);
 
   // REPORTING
@@ -707,7 +730,7 @@
       ID_ADDR: return id_value;
       WIDTH_ADDR: return width_reg;
       HEIGHT_ADDR: return height_reg;
-      ERRORS_ADDR: return {28'h0, engine.errors};
+      ERRORS_ADDR: return {26'h0, 1'b0, engine.error_response, engine.errors};
       DROPPED_ADDR: return engine.dropped;
       default: return 32'h0;
     endcase
@@ -739,6 +762,138 @@
     height_reg = 32'd512;
   endfunction
 
+  // ERRORS FLAGS
+  // Bit 4 follows the engine's own ERROR answers exactly. Bit 5 is held to
+  // 0 while no cycle since the last clear or core reset could have been a
+  // stall, and to 1 once the bench has seen a stall that must have set it.
+  // A stall needs a beat offered and not taken, and an output stage without
+  // room, which only a sink that held m_axis_tready low can leave behind.
+
+  function automatic bit engine_refuses(bus_request_t request);
+    return request.size == 3'd2 && request.addr[1:0] == 2'b00 &&
+           refused(request.addr, request.write, request.wdata, request.size);
+  endfunction
+
+  function automatic void stall_reset();
+    stall_pending_cycle = -1;
+    stall_zero_cycle = core_cycle;
+    stall_clear_cycle = core_cycle;
+    stall_set_cycle = -1;
+    stall_sustained = 1'b0;
+  endfunction
+
+  // The clear lands after the address phase, and a stall in its cycle wins.
+  // A clear cut by rst_fabric_n may not have landed at all.
+  function automatic void stall_cleared(longint accept_cycle, bit landed);
+    if (landed && accept_cycle > stall_zero_cycle)
+      stall_zero_cycle = accept_cycle;
+    if (!stall_sustained) begin
+      stall_set_cycle = -1;
+      stall_clear_cycle = core_cycle;
+    end
+  endfunction
+
+  // A word transfer that the engine refuses sets bit 4 when rst_core_n was
+  // high from before its address phase to its end. Just after a release the
+  // register port may still see the reset and refuse it by itself, and a
+  // transfer cut by rst_fabric_n may or may not reach the engine, so bit 4
+  // is then taken from the next read.
+  function automatic void flags_after_transfer(bus_request_t request, bus_result_t result, bit error, bit aborted);
+    longint accept_ps;
+    accept_ps = longint'(result.accept_ps);
+    if (engine_refuses(request)) begin
+      if (aborted)
+        response_known = 1'b0;
+      else if (error && core_reset_level && core_reset_changed_ps < accept_ps) begin
+        if (core_reset_changed_ps + 4 * fabric_period_ps() < accept_ps)
+          engine.error_response = 1'b1;
+        else
+          response_known = 1'b0;
+      end
+    end
+    if (request.write && request.addr == ERRORS_ADDR && request.size == 3'd2 && !error) begin
+      if (request.wdata[4]) begin
+        engine.error_response = 1'b0;
+        response_known = !aborted;
+      end
+      if (request.wdata[5])
+        stall_cleared(longint'(result.accept_core_cycle), !aborted);
+    end
+  endfunction
+
+  // Bit 5 for a read taken at accept_cycle: 0, 1, or 2 where either is allowed.
+  // A set must come before the address phase, which starts up to three core
+  // cycles ahead of the accept.
+  function automatic int stall_expected(longint accept_cycle);
+    if (stall_possible_cycle < stall_zero_cycle && stall_pending_cycle < stall_zero_cycle)
+      return 0;
+    if (stall_set_cycle >= 0 && stall_set_cycle + 4 <= accept_cycle)
+      return 1;
+    return 2;
+  endfunction
+
+  // Bits 0 to 4 are predicted when the read is issued, bit 5 when it ends.
+  // A free bit that reads 1 stays 1 until a clear.
+  function automatic void check_errors_read(logic [31:0] expected, bus_result_t result);
+    logic [31:0] mask;
+    stall_predicted = stall_expected(longint'(result.accept_core_cycle));
+    mask = 32'hFFFF_FFFF;
+    mask[4] = response_known;
+    mask[5] = (stall_predicted != 2);
+    expected[5] = (stall_predicted == 1);
+    if ((result.rdata & mask) !== (expected & mask))
+      fail($sformatf("read of ERRORS: expected %h (bits %0s), got %h", expected,
+                     !mask[5] ? "0-4, bit 5 free" : (!mask[4] ? "0-3 and 5, bit 4 free" : "0-5"), result.rdata));
+    if (!response_known) begin
+      engine.error_response = result.rdata[4];
+      response_known = 1'b1;
+    end
+    if (stall_predicted == 2 && result.rdata[5] === 1'b1)
+      stall_set_cycle = longint'(result.accept_core_cycle);
+    stall_reads[stall_predicted]++;
+  endfunction
+
+  // A beat held off for two positions and a slot in a clean open frame means
+  // that the engine spent some of those cycles with nothing to issue and no
+  // room, which is a stall. With the sink low all the while, the room cannot
+  // come back, so every later cycle is a stall until the sink or the source
+  // moves. A frame's first beat is left out, since the frame opens only when
+  // that beat enters.
+  function automatic void stall_watch();
+    bit sink_low;
+    bit certain;
+    if (s_axis_tvalid !== 1'b1 || rst_core_n !== 1'b1 || rst_fabric_n !== 1'b1)
+      offered_since_accept = 1'b0;
+    if (rst_core_n !== 1'b1) begin
+      sink_low_from = -1;
+      held_off_from = -1;
+      stall_sustained = 1'b0;
+      return;
+    end
+    sink_low = (m_axis_tready !== 1'b1);
+    if (!sink_low) begin
+      sink_low_from = -1;
+    end else begin
+      sink_low_cycle = core_cycle;
+      if (sink_low_from < 0)
+        sink_low_from = core_cycle;
+    end
+    if (s_axis_tvalid !== 1'b1 || s_axis_tready === 1'b1) begin
+      held_off_from = -1;
+      stall_sustained = 1'b0;
+      return;
+    end
+    if (held_off_from < 0)
+      held_off_from = core_cycle;
+    if (core_cycle - sink_low_cycle <= SINK_MARGIN)
+      stall_pending_cycle = core_cycle;
+    certain = engine.open && engine.record.marks_clean && engine.record.positions >= 2 && !settle_at_boundaries &&
+              core_cycle - held_off_from >= 2 * position_cycles + 4;
+    stall_sustained = certain && sink_low && sink_low_from <= core_cycle - 2 * position_cycles - 4;
+    if (certain && stall_set_cycle < 0 && (stall_sustained || core_cycle - 2 * position_cycles - 4 > stall_clear_cycle))
+      stall_set_cycle = core_cycle;
+  endfunction
+
   // SAMPLE SOURCE
 
   function automatic void reference_accept(sample_record_t sample);
@@ -825,8 +980,39 @@
     end
   endfunction
 
+  // Within a frame whose marks are clean, with the stream offered in every
+  // cycle and no table access or reset, the next beat is taken exactly
+  // 32/LANES cycles after the one before. A longer gap means that the stream
+  // was held off for output room in one of its cycles at least, so it sets
+  // bit 5. The gap after a frame's first beat is left out, because that beat
+  // waits for room before the frame opens.
+  function automatic bit stall_gap(logic [1:0] user);
+    if (!offered_since_accept || settle_at_boundaries || core_cycle - last_accept_cycle <= position_cycles)
+      return 1'b0;
+    if (!engine.open || engine.record.positions < 2 || !engine.record.marks_clean)
+      return 1'b0;
+    if (user[0] || (user[1] && engine.x != 0))
+      return 1'b0;
+    return table_at_accept == table_started && table_ended == table_started;
+  endfunction
+
   function automatic void sample_accepted(logic [1:0] user, logic [255:0] data);
     sample_record_t sample;
+    if (stall_gap(user)) begin
+      stall_gaps++;
+      if (core_cycle - last_accept_cycle > stall_gap_longest)
+        stall_gap_longest = core_cycle - last_accept_cycle;
+      if (stall_pending_cycle < core_cycle - 1)
+        stall_pending_cycle = core_cycle - 1;
+      if (stall_set_cycle < 0 && last_accept_cycle > stall_clear_cycle)
+        stall_set_cycle = core_cycle;
+    end
+
+    // A beat taken exactly 32/LANES cycles after the one before shows that
+    // its position issued in every cycle between, so none was a stall.
+    if (core_cycle - last_accept_cycle != position_cycles && stall_pending_cycle > stall_possible_cycle)
+      stall_possible_cycle = stall_pending_cycle;
+    stall_pending_cycle = -1;
     sample = '{user, data, width_reg, height_reg, core_cycle, now_ps(), table_started, table_ended};
     if (settle_at_boundaries) begin
       if (deferred)
@@ -838,6 +1024,8 @@
     end
     accepted_total++;
     last_accept_cycle = core_cycle;
+    offered_since_accept = 1'b1;
+    table_at_accept = (table_ended == table_started) ? table_started : -1;
   endfunction
 
   task automatic source_step();
@@ -851,7 +1039,8 @@
         sample_accepted(s_axis_tuser, s_axis_tdata);
     end
     if (!s_axis_tvalid || taken) begin
-      if (source_queue.size() != 0 && random_range(0, 99) >= source_gap_percent) begin
+      if (source_queue.size() != 0 && random_range(0, 99) >= source_gap_percent &&
+          core_cycle - last_accept_cycle >= source_spacing) begin
         beat = source_queue.pop_front();
         s_axis_tvalid <= #500ps 1'b1;
         s_axis_tuser <= #500ps beat[257:256];
@@ -1016,6 +1205,7 @@
   always @(posedge clk_core) begin
     if (!finished) begin
       settle_overdue();
+      stall_watch();
       core_checks();
       source_step();
     end
@@ -1076,6 +1266,8 @@
     bus_finished[tag] = 1'b1;
     if (counts_as_table(data_request))
       table_ended++;
+    if (data_owner == OWNER_DUT && data_request.trans[1])
+      flags_after_transfer(data_request, result, error, aborted);
     if (!aborted && data_owner == OWNER_DUT && data_request.trans[1]) begin
       if (error) begin
         error_transfers++;
@@ -1308,6 +1500,8 @@
       end else if (!result.error) begin
         if (write) begin
           apply_write(addr, data);
+        end else if (compare && addr == ERRORS_ADDR) begin
+          check_errors_read(expected, result);
         end else if (compare && predictable(addr) && result.rdata !== expected) begin
           fail($sformatf("read of 0x%03h: expected %h, got %h", addr, expected, result.rdata));
         end else if (is_table(addr) && !table_known[addr[9:2]]) begin
@@ -1346,6 +1540,23 @@
       check_status(3'b000, 3'b111);
     endtask
 
+    // A read of ERRORS in which bit 5 must be predicted, not left free.
+    task automatic expect_stall_bit(int value);
+      reg_check(ERRORS_ADDR);
+      if (stall_predicted != value)
+        fail($sformatf("bench: ERRORS bit 5 predicted %0s where %0d is known",
+                       (stall_predicted == 2) ? "free" : $sformatf("%0d", stall_predicted), value));
+    endtask
+
+    // Bit 5 must read 0 while the sink is low, since the stream is held for
+    // another reason than a stall.
+    task automatic expect_no_stall(string reason);
+      logic [31:0] value;
+      reg_read(ERRORS_ADDR, value);
+      if (value[5] !== 1'b0)
+        fail($sformatf("ERRORS reads %h with %0s, expected bit 5 clear", value, reason));
+    endtask
+
     task automatic program_size(int width, int height);
       reg_write(WIDTH_ADDR, width);
       reg_write(HEIGHT_ADDR, height);
@@ -1420,6 +1631,35 @@
         fail($sformatf("frame %0d never opened", index));
     endtask
 
+    // The sink is low and no beat has been taken for three positions.
+    task automatic wait_blocked();
+      longint last;
+      int quiet;
+      int guard;
+      last = accepted_total;
+      quiet = 0;
+      guard = 0;
+      while (quiet < 3 * position_cycles && guard < 20000) begin
+        @(posedge clk_core);
+        quiet = (accepted_total == last) ? quiet + 1 : 0;
+        last = accepted_total;
+        guard++;
+      end
+      if (guard >= 20000)
+        fail("stream not blocked 20000 cycles into a low sink");
+    endtask
+
+    task automatic wait_accepted(longint total);
+      int guard;
+      guard = 0;
+      while (accepted_total < total && guard < 20000) begin
+        @(posedge clk_core);
+        guard++;
+      end
+      if (guard >= 20000)
+        fail($sformatf("beat %0d not taken after 20000 cycles", total));
+    endtask
+
     task automatic wait_line(int line, int limit);
       int guard;
       guard = 0;
@@ -1485,12 +1725,15 @@
       out_row = 0;
       out_pair = 0;
       output_held = 1'b0;
+      response_known = 1'b1;
+      stall_reset();
     endfunction
 
     task automatic assert_resets(bit core, bit fabric);
       wait_until_ps(clear_of_edges(now_ps()));
       if (core) begin
         core_reset_level = 1'b0;
+        core_reset_changed_ps = now_ps();
         -> levels_changed;
         core_reset_seen();
       end
@@ -1509,6 +1752,7 @@
       end
       wait_until_ps(at_ps);
       core_reset_level = 1'b1;
+      core_reset_changed_ps = now_ps();
       -> levels_changed;
       core_release_edges = 0;
     endtask
@@ -1588,8 +1832,8 @@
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
@@ -1688,6 +1932,7 @@
 
       // line counters past bit 11, at the largest height
       phase = "tallest frame 16x4096";
+      reg_write(ERRORS_ADDR, 32'h20);
       program_size(16, 4096);
       stimulus::queue_frame(16, 4096, 0);
       wait_drained(1100000);
@@ -1733,6 +1978,11 @@
     task automatic test_backpressure();
       int guard;
       longint stalled_since;
+      longint frame_from;
+      int held_count;
+      longint blocked_total;
+      longint beats_before;
+      int single_holds;
       phase = "bring-up";
       bring_up();
       load_random_table();
@@ -1761,6 +2011,7 @@
       source_gap_percent = 0;
       sink_ready_percent = 100;
       sink_forced_low = 1'b1;
+      frame_from = accepted_total;
       stimulus::queue_frame(40, 8, 0);
       guard = 0;
       stalled_since = accepted_total;
@@ -1772,11 +2023,110 @@
       if (accepted_total != stalled_since)
         fail("samples still accepted 3000 cycles into a blocked sink");
       check_status(3'b101, 3'b111);
+      held_count = int'(stalled_since - frame_from);
+
+      // The stall sets bit 5, and a clear written while it goes on leaves
+      // the bit set. Once the stall has ended, writes elsewhere with bit 5
+      // set leave it too.
+      phase = "output stall flag";
+      expect_stall_bit(1);
+      reg_write(ERRORS_ADDR, 32'h20);
+      expect_stall_bit(1);
+      // the stall goes on past the clear with no other transfer after it
+      reg_write(ERRORS_ADDR, 32'h20);
       sink_forced_low = 1'b0;
       wait_drained(100000);
+      expect_stall_bit(1);
+      reg_write(WIDTH_ADDR, 40);
+      reg_write(ERRORS_ADDR, 32'h1F);
+      expect_stall_bit(1);
+      reg_write(ERRORS_ADDR, 32'h20);
+      expect_stall_bit(0);
+
+      // The same beats, each offered once the position before has issued,
+      // fill the output stage again with none held off. No cycle without a
+      // beat offered is a stall.
+      phase = "blocked sink with no beat offered";
+      sink_forced_low = 1'b1;
+      source_spacing = 2 * position_cycles;
+      for (int n = 0; n < held_count; n++)
+        queue_beat((n == 0) ? 2'b01 : ((n % 40 == 0) ? 2'b10 : 2'b00), stimulus::random_counts(0));
+      wait_source_empty(100000);
+      wait_core(500);
+      check_status(3'b101, 3'b111);
+      expect_stall_bit(0);
+      sink_forced_low = 1'b0;
+      source_spacing = 0;
+      for (int n = held_count; n < 40 * 8; n++)
+        queue_beat((n % 40 == 0) ? 2'b10 : 2'b00, stimulus::random_counts(0));
+      wait_drained(100000);
+      reg_write(ERRORS_ADDR, 32'h20);
 
-      // drain stalled by the sink
+      // Beats offered half a position apart meet the same blocked sink, which
+      // is released while the last position that fits issues. The room comes
+      // back before that position ends, so no cycle is a stall.
+      phase = "room regained within a position";
+      sink_forced_low = 1'b1;
+      source_spacing = position_cycles / 2;
+      frame_from = accepted_total;
+      stimulus::queue_frame(40, 8, 0);
+      guard = 0;
+      while (accepted_total < frame_from + held_count && guard < 100000) begin
+        @(posedge clk_core);
+        guard++;
+      end
+      wait_core(position_cycles / 2);
+      sink_forced_low = 1'b0;
+      wait_drained(100000);
+      source_spacing = 0;
+      expect_stall_bit(0);
+
+      // Four beats leave a full output stage and let eight positions in, the
+      // last of which takes the last of the room. On each try the sink turns
+      // ready one cycle later, so that one try gives the room back just in
+      // time to hold the next beat off for a single cycle at the last pair.
+      // The gap rule predicts bit 5 exactly after every try.
+      phase = "room regained at a last pair";
+      program_size(48, 24);
+      stimulus::queue_frame(48, 24, 0);
+      wait_line(4, 100000);
+      single_holds = 0;
+      for (int offset = 0; offset < position_cycles + 4; offset++) begin
+        sink_forced_low = 1'b1;
+        wait_blocked();
+        blocked_total = accepted_total;
+        beats_before = beats_out;
+        sink_forced_low = 1'b0;
+        wait_core(4);
+        sink_forced_low = 1'b1;
+        wait_accepted(blocked_total + 1);
+        reg_write(ERRORS_ADDR, 32'h20);
+        stall_gap_longest = 0;
+        wait_accepted(blocked_total + 8);
+        if (beats_out != beats_before + 4)
+          fail($sformatf("bench: the sink took %0d beats in four ready cycles", beats_out - beats_before));
+        wait_core(offset);
+        sink_forced_low = 1'b0;
+        wait_core(SINK_MARGIN + 2 * position_cycles);
+        reg_check(ERRORS_ADDR);
+        if (stall_predicted == 2)
+          fail($sformatf("bench: ERRORS bit 5 left free after the try at offset %0d", offset));
+        if (stall_gap_longest == position_cycles + 1)
+          single_holds++;
+        outcomes[$sformatf("last pair try with the stream held off %0d cycles",
+                           (stall_gap_longest == 0) ? 0 : stall_gap_longest - position_cycles)]++;
+      end
+      if (!engine.open || engine.y >= 23)
+        fail("bench: the frame ended before the last try");
+      if (single_holds == 0)
+        fail("bench: no try held the stream off for exactly one cycle");
+      wait_drained(100000);
+      reg_write(ERRORS_ADDR, 32'h20);
+
+      // drain stalled by the sink, with the next frame offered
       phase = "blocked drain";
+      program_size(40, 8);
+      stimulus::queue_frame(40, 8, 0);
       stimulus::queue_frame(40, 8, 0);
       wait_frame_open(engine.frames_opened + 1, 10000);
       guard = 0;
@@ -1784,14 +2134,37 @@
         @(posedge clk_core);
         guard++;
       end
+      if (stall_expected(core_cycle) != 0)
+        fail("bench: a stall was possible before the drain");
       sink_forced_low = 1'b1;
       wait_core(400);
       check_status(3'b110, 3'b110);
+      expect_no_stall("the drain held by the sink");
+      sink_forced_low = 1'b0;
+      wait_drained(100000);
+
+      // padding to an early frame mark, stalled by the sink
+      phase = "blocked padding";
+      reg_write(ERRORS_ADDR, 32'h20);
+      queue_marked_frame(40, 8, -1, -1, 40 * 2 + 5);
+      stimulus::queue_frame(40, 8, 0);
+      guard = 0;
+      while (!engine.errors[2] && guard < 100000) begin
+        @(posedge clk_core);
+        guard++;
+      end
+      if (stall_expected(core_cycle) != 0)
+        fail("bench: a stall was possible before the padding");
+      sink_forced_low = 1'b1;
+      wait_core(2000);
+      check_status(3'b101, 3'b111);
+      expect_no_stall("padding held by the sink");
       sink_forced_low = 1'b0;
       wait_drained(100000);
 
       phase = "final";
       sink_ready_percent = 100;
+      reg_write(ERRORS_ADDR, 32'h24);
       check_idle_registers();
     endtask
 
@@ -2169,11 +2542,37 @@
       bus_result_t result;
       phase = "reset values";
       bring_up();
-      if (id_value[15:8] != 8'h01)
-        fail($sformatf("ID version %0d", id_value[15:8]));
+      if (id_value !== 32'h5052_0202)
+        fail($sformatf("ID reads %h, expected 0x50520202 (version 2, LANES = 2)", id_value));
       check_all_settings();
       check_status(3'b000, 3'b111);
 
+      // Each kind of refusal by the engine sets bit 4. Writes elsewhere with
+      // bits 4 and 5 set, and reads, leave it, and a write of 1 clears it.
+      phase = "error response flag";
+      begin
+        logic [11:0] addresses [5] = '{12'h018, 12'h800, ID_ADDR, HEIGHT_ADDR, TABLE_ADDR + 12'h024};
+        logic        writes [5] = '{1'b0, 1'b1, 1'b1, 1'b1, 1'b1};
+        logic [31:0] values [5] = '{32'h0, 32'h30, 32'h30, 32'd4097, 32'h0031_0000};
+        for (int i = 0; i < 5; i++) begin
+          expect_refused(addresses[i], writes[i], values[i], 3'd2);
+          if (!engine.error_response)
+            fail("bench: a refusal by the engine left error_response clear");
+          reg_check(ERRORS_ADDR);
+          reg_write(ERRORS_ADDR, 32'h2F);
+          reg_write(WIDTH_ADDR, 32'd48);
+          reg_write(TABLE_ADDR + 12'h024, 32'h3030_3030);
+          reg_check(ERRORS_ADDR);
+          reg_write(ERRORS_ADDR, 32'h10);
+          reg_check(ERRORS_ADDR);
+        end
+      end
+
+      // The register port refuses these by itself.
+      expect_refused(HEIGHT_ADDR, 1'b0, 32'h0, 3'd1);
+      expect_refused(WIDTH_ADDR + 12'h2, 1'b1, 32'd64, 3'd2);
+      reg_check(ERRORS_ADDR);
+
       phase = "settings in range";
       reg_write(WIDTH_ADDR, 16);
       reg_check(WIDTH_ADDR);
@@ -2561,12 +2960,30 @@
       pulse_core_reset();
       restart_stream(20, 8);
 
+      // Both flags are set when the reset comes, and the first transfer after
+      // it reads them clear.
       phase = "reset with the output stage full";
       sink_forced_low = 1'b1;
       stimulus::queue_frame(20, 8, 0);
       wait_core(3000);
-      pulse_core_reset();
+      expect_refused(12'h018, 1'b0, 32'h0, 3'd2);
+      expect_stall_bit(1);
+      assert_resets(1'b1, 1'b0);
+      assert_ps = now_ps();
       sink_forced_low = 1'b0;
+      begin
+        logic [31:0] expected;
+        expected = predicted_read(ERRORS_ADDR);
+        release_core(core_reset_release_ps(assert_ps) + random_range(0, 3000), 1'b1,
+                     make_request(ERRORS_ADDR, 1'b0, 32'h0), read_tag);
+        bus_wait(read_tag, result);
+        outcomes[$sformatf("ERRORS read after the release ended %0s", result.error ? "ERROR" : "OKAY")]++;
+        if (result.aborted)
+          fail("ERRORS read after rst_core_n release aborted");
+        else if (!result.error)
+          check_errors_read(expected, result);
+      end
+      expect_stall_bit(0);
       wait_core(100);
       if (m_axis_tvalid)
         fail("pixel beat offered after rst_core_n");
@@ -2678,6 +3095,11 @@
 
     task automatic test_fabric_reset();
       frame_record_t clean;
+      bus_result_t result;
+      bus_result_t first;
+      logic [31:0] expected;
+      int tag;
+      int first_tag;
       phase = "bring-up";
       bring_up();
       load_random_table();
@@ -2706,6 +3128,50 @@
                        duration(last_record()), duration(clean)));
       check_all_settings();
 
+      // Both flags are set, and a register port reset that cuts a transfer
+      // while the sink stalls the stream leaves them, as the read in the
+      // first cycle after the release shows.
+      phase = "flags across a register port reset";
+      expect_refused(12'h018, 1'b0, 32'h0, 3'd2);
+      sink_forced_low = 1'b1;
+      stimulus::queue_frame(24, 10, 0);
+      wait_core(3000);
+      expect_stall_bit(1);
+      tag = bus_push(make_request(WIDTH_ADDR, 1'b0, 32'h0));
+      wait_driven(tag);
+      wait_fabric(random_range(2, 4));
+      assert_resets(1'b0, 1'b1);
+      expected = predicted_read(ERRORS_ADDR);
+      release_fabric(fabric_reset_release_edge(now_ps()), 1'b1, make_request(ERRORS_ADDR, 1'b0, 32'h0), first_tag);
+      bus_wait(tag, result);
+      bus_wait(first_tag, first);
+      if (!result.aborted)
+        fail("WIDTH read not cut by rst_fabric_n");
+      if (first.error || first.aborted)
+        fail($sformatf("ERRORS read in the first cycle after rst_fabric_n release ended %0s",
+                       first.aborted ? "aborted" : "ERROR"));
+      else
+        check_errors_read(expected, first);
+      if (stall_predicted != 1)
+        fail("bench: ERRORS bit 5 not held to 1 after the register port reset");
+
+      // The engine answers a refused transfer in the first cycle after the release.
+      reg_write(ERRORS_ADDR, 32'h10);
+      reg_check(ERRORS_ADDR);
+      assert_resets(1'b0, 1'b1);
+      release_fabric(fabric_reset_release_edge(now_ps()), 1'b1, make_request(12'h800, 1'b1, 32'h0), first_tag);
+      bus_wait(first_tag, first);
+      if (!first.error || first.aborted)
+        fail($sformatf("unmapped write in the first cycle after rst_fabric_n release ended %0s",
+                       first.aborted ? "aborted" : "OKAY"));
+      if (!engine.error_response)
+        fail("bench: the refused write left error_response clear");
+      expect_stall_bit(1);
+      sink_forced_low = 1'b0;
+      wait_drained(100000);
+      reg_write(ERRORS_ADDR, 32'h30);
+      expect_stall_bit(0);
+
       phase = "final";
       check_idle_registers();
     endtask
@@ -3011,6 +3477,14 @@
       default: fail({"unknown test ", test_name});
     endcase
 
+    // Bit 5 must read 0 at the end of every run whose sink has been ready
+    // since the last clear of the bit or core reset: workload, collision,
+    // wide, frames, backpressure, table_phases, registers and fabric_reset.
+    if (test_name inside {"workload", "collision", "wide", "frames", "backpressure", "table_phases", "registers",
+                          "fabric_reset"})
+      sequences.expect_stall_bit(0);
+    $display("ERRORS bit 5 held to 0 in %0d reads, to 1 in %0d, free in %0d; %0d gaps in the stream held a stall",
+             stall_reads[0], stall_reads[1], stall_reads[2], stall_gaps);
     foreach (outcomes[key])
       $display("outcome: %0s: %0d", key, outcomes[key]);
 

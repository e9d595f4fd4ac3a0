--- a/design.json
+++ b/design.json
@@ -56,16 +56,16 @@
     "plusargs": [
       "+test=workload +seed=1",
       "+test=collision +seed=2",
-      "+test=wide +seed=3",
-      "+test=frames +seed=4",
+      "+test=wide +then=wide_collision +seed=3",
+      "+test=frames +then=wide_frames +seed=4",
       "+test=backpressure +seed=5",
       "+test=marks +seed=6",
       "+test=table_phases +seed=7",
-      "+test=registers +seed=8",
-      "+test=core_reset +seed=9",
+      "+test=registers +then=wide_registers +seed=8",
+      "+test=core_reset +then=wide_resets +seed=9",
       "+test=fabric_reset +seed=10",
       "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
-      "+test=mixed +seed=12"
+      "+test=mixed +then=wide_zones +seed=12"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/sagaing_pre_tb.sv
+++ b/tb/sagaing_pre_tb.sv
@@ -374,7 +374,7 @@
   longint       watchdog_ps = 0;
 
   pixel_model   engine;
-  logic [31:0]  width_reg = 32'd512;
+  logic [31:0]  width_reg = 32'd1024;
   logic [31:0]  height_reg = 32'd512;
   bit           table_known [256];
   logic [31:0]  id_value = 32'h0;
@@ -698,7 +698,7 @@
   endfunction
 
   function automatic bit width_ok(logic [31:0] value);
-    return value >= 16 && value <= 512 && !value[0];
+    return value >= 16 && value <= 1024 && !value[0];
   endfunction
 
   function automatic bit height_ok(logic [31:0] value);
@@ -749,7 +749,7 @@
       return;
     end
     case (addr)
-      WIDTH_ADDR: width_reg = {22'h0, data[9:0]};
+      WIDTH_ADDR: width_reg = {21'h0, data[10:0]};
       HEIGHT_ADDR: height_reg = {19'h0, data[12:0]};
       ERRORS_ADDR: engine.errors = engine.errors & ~data[3:0];
       DROPPED_ADDR: engine.dropped = 32'h0;
@@ -758,7 +758,7 @@
   endfunction
 
   function automatic void settings_reset();
-    width_reg = 32'd512;
+    width_reg = 32'd1024;
     height_reg = 32'd512;
   endfunction
 
@@ -1832,8 +1832,8 @@
       end
       id_value = result.rdata;
       lanes = int'(result.rdata[7:0]);
-      if (result.rdata[31:8] !== 24'h505202)
-        fail($sformatf("ID reads %h, expected 0x505202 in bits 31:8", result.rdata));
+      if (result.rdata[31:8] !== 24'h505203)
+        fail($sformatf("ID reads %h, expected 0x505203 in bits 31:8", result.rdata));
       if (lanes != 1 && lanes != 2) begin
         fail($sformatf("ID gives LANES = %0d", lanes));
         lanes = 2;
@@ -2542,8 +2542,8 @@
       bus_result_t result;
       phase = "reset values";
       bring_up();
-      if (id_value !== 32'h5052_0202)
-        fail($sformatf("ID reads %h, expected 0x50520202 (version 2, LANES = 2)", id_value));
+      if (id_value !== 32'h5052_0302)
+        fail($sformatf("ID reads %h, expected 0x50520302 (version 3, LANES = 2)", id_value));
       check_all_settings();
       check_status(3'b000, 3'b111);
 
@@ -2576,9 +2576,9 @@
       phase = "settings in range";
       reg_write(WIDTH_ADDR, 16);
       reg_check(WIDTH_ADDR);
-      reg_write(WIDTH_ADDR, 512);
+      reg_write(WIDTH_ADDR, 1024);
       reg_check(WIDTH_ADDR);
-      reg_write(WIDTH_ADDR, 2 * random_range(8, 256));
+      reg_write(WIDTH_ADDR, 2 * random_range(8, 512));
       reg_check(WIDTH_ADDR);
       reg_write(HEIGHT_ADDR, 8);
       reg_check(HEIGHT_ADDR);
@@ -2592,9 +2592,9 @@
       expect_refused(WIDTH_ADDR, 1'b1, 14, 3'd2);
       expect_refused(WIDTH_ADDR, 1'b1, 15, 3'd2);
       expect_refused(WIDTH_ADDR, 1'b1, 17, 3'd2);
-      expect_refused(WIDTH_ADDR, 1'b1, 511, 3'd2);
-      expect_refused(WIDTH_ADDR, 1'b1, 514, 3'd2);
-      expect_refused(WIDTH_ADDR, 1'b1, 1022, 3'd2);
+      expect_refused(WIDTH_ADDR, 1'b1, 1023, 3'd2);
+      expect_refused(WIDTH_ADDR, 1'b1, 1026, 3'd2);
+      expect_refused(WIDTH_ADDR, 1'b1, 2046, 3'd2);
       expect_refused(HEIGHT_ADDR, 1'b1, 0, 3'd2);
       expect_refused(HEIGHT_ADDR, 1'b1, 7, 3'd2);
       expect_refused(HEIGHT_ADDR, 1'b1, 4097, 3'd2);
@@ -2607,7 +2607,7 @@
       request = make_request(WIDTH_ADDR, 1'b1, 32'h0001_0020);
       bus_run(request, result);
       if (!result.error) begin
-        note("WIDTH write 0x00010020 was accepted: the port reads only bits 9:0");
+        note("WIDTH write 0x00010020 was accepted: the port reads only bits 10:0");
         apply_write(WIDTH_ADDR, 32'h0001_0020);
       end
       request = make_request(HEIGHT_ADDR, 1'b1, 32'h8000_0010);
@@ -2789,8 +2789,8 @@
       old_other = engine.table_words[other];
       do new_word = random_table_word(); while (new_word == old_word);
       do new_other = random_table_word(); while (new_other == old_other);
-      old_width = 2 * random_range(8, 256);
-      do new_width = 2 * random_range(8, 256); while (new_width == old_width);
+      old_width = 2 * random_range(8, 512);
+      do new_width = 2 * random_range(8, 512); while (new_width == old_width);
       reg_write(WIDTH_ADDR, old_width);
       wait_fabric(random_range(0, 2));
 
@@ -3043,7 +3043,7 @@
       old_word = engine.table_words[word];
       do new_word = random_table_word(); while (new_word == old_word);
       old_width = width_reg;
-      do new_width = 2 * random_range(8, 256); while (new_width == old_width);
+      do new_width = 2 * random_range(8, 512); while (new_width == old_width);
 
       case (kind)
         0: request = make_request(TABLE_ADDR + 12'(4 * word), 1'b1, new_word);
@@ -3059,7 +3059,7 @@
 
       // write in the first cycle after the release
       first_addr = (kind == 1) ? HEIGHT_ADDR : WIDTH_ADDR;
-      first_value = (kind == 1) ? random_range(8, 4096) : 2 * random_range(8, 256);
+      first_value = (kind == 1) ? random_range(8, 4096) : 2 * random_range(8, 512);
       access = make_request(first_addr, 1'b1, first_value);
       release_fabric(fabric_reset_release_edge(assert_ps), 1'b1, access, access_tag);
       bus_wait(tag, result);
@@ -3197,7 +3197,7 @@
       word = random_range(0, 255);
       old_word = engine.table_words[word];
       do new_word = random_table_word(); while (new_word == old_word);
-      reg_write(WIDTH_ADDR, 2 * random_range(8, 256));
+      reg_write(WIDTH_ADDR, 2 * random_range(8, 512));
       case (kind)
         0: request = make_request(TABLE_ADDR + 12'(4 * word), 1'b1, new_word);
         1: request = make_request(TABLE_ADDR + 12'(4 * word), 1'b0, 32'h0);
@@ -3211,7 +3211,7 @@
       fabric_edge = fabric_reset_release_edge(assert_ps);
       core_release = same_release ? fabric_edge + 800 : core_reset_release_ps(assert_ps);
 
-      first_value = 2 * random_range(8, 256);
+      first_value = 2 * random_range(8, 512);
       access = make_request(WIDTH_ADDR, 1'b1, first_value);
       if (!same_release) begin
         release_core(core_release, 1'b0, access, unused);
@@ -3256,7 +3256,7 @@
       t0 = now_ps();
       wait_ps(1000);
       checks_on = 1'b1;
-      first_value = 2 * random_range(8, 256);
+      first_value = 2 * random_range(8, 512);
       access = make_request(WIDTH_ADDR, 1'b1, first_value);
       release_core(core_reset_release_ps(t0), 1'b0, access, unused);
       release_fabric(fabric_reset_release_edge(t0), 1'b1, access, access_tag);
@@ -3408,6 +3408,317 @@
         check_status(3'b000, 3'b111);
     endtask
 
+    // LINES OF UP TO 1024 PIXELS
+
+    // A test that follows another in its run starts from the state that the
+    // other left, with the stream settings back at their defaults and every
+    // ERRORS bit cleared while the sink is ready.
+    task automatic wide_start(bit fresh);
+      if (fresh) begin
+        phase = "bring-up";
+        bring_up();
+      end
+      vector_mode = 1'b0;
+      settle_at_boundaries = 1'b0;
+      source_gap_percent = 0;
+      source_spacing = 0;
+      sink_ready_percent = 100;
+      sink_block_percent = 0;
+      sink_forced_low = 1'b0;
+      if (!fresh) begin
+        phase = "after the first test";
+        wait_drained(400000);
+        reg_write(ERRORS_ADDR, 32'h3F);
+      end
+    endtask
+
+    function automatic void expect_frames(int first_record, int count, int width, int height);
+      if (engine.records.size() < first_record + count) begin
+        fail($sformatf("bench: %0d frames ended, expected %0d", engine.records.size() - first_record, count));
+        return;
+      end
+      for (int i = first_record; i < first_record + count; i++)
+        if (engine.records[i].width != width || engine.records[i].height != height)
+          fail($sformatf("bench: frame %0d took %0dx%0d, expected %0dx%0d", engine.records[i].index,
+                         engine.records[i].width, engine.records[i].height, width, height));
+    endfunction
+
+    task automatic wait_past_column(int line, int column);
+      int guard;
+      guard = 0;
+      while (!(engine.open && (engine.y > line || (engine.y == line && engine.x > column))) && guard < 400000) begin
+        @(posedge clk_core);
+        guard++;
+      end
+      if (guard >= 400000)
+        fail($sformatf("column %0d of line %0d never reached", column, line));
+    endtask
+
+    // TEST: LINES OF 1024 PIXELS
+
+    // A 1024-pixel row fills its line buffer through all 512 words. Eight
+    // lines write rows 0 to 7 into buffers 0 to 6 and 0 again, lines 1 to 7
+    // read rows 0 to 6 back, and the drain reads rows 5 to 7, so every
+    // buffer is written and read through its full depth.
+    task automatic test_wide_frames(bit fresh);
+      int first_record;
+      int base;
+      longint gap;
+      wide_start(fresh);
+
+      // The sink is ready until the second frame opens, so the gap between
+      // the two frames is exact.
+      phase = "1024x8 frames back to back";
+      load_random_table();
+      program_size(1024, 8);
+      first_record = engine.records.size();
+      base = engine.frames_opened;
+      stimulus::queue_frame(1024, 8, 0);
+      stimulus::queue_frame(1024, 8, 0);
+      wait_frame_open(base + 2, 400000);
+      phase = "1024x8 frame with a random sink and source gaps";
+      sink_ready_percent = 85;
+      source_gap_percent = 5;
+      wait_drained(400000);
+      sink_ready_percent = 100;
+      source_gap_percent = 0;
+      expect_frames(first_record, 2, 1024, 8);
+      if (engine.records.size() == first_record + 2) begin
+        gap = longint'(engine.records[first_record + 1].first_cycle - engine.records[first_record].last_cycle);
+        $display("frame gap at W = 1024: %0d cycles", gap);
+        if (gap != position_cycles + 3 * 1024 / 2 + 35)
+          fail($sformatf("frame gap at W = 1024 is %0d cycles, expected %0d (32/LANES + 3W/2 + 35)",
+                         gap, position_cycles + 3 * 1024 / 2 + 35));
+      end
+
+      phase = "final";
+      reg_write(ERRORS_ADDR, 32'h20);
+      check_idle_registers();
+    endtask
+
+    // TEST: ZONE COLUMNS OF WIDE LINES
+
+    // Every zone has words of its own, with dx steps of six sixteenths from
+    // one zone to the next, so a position that reads a neighbouring zone's
+    // words moves its products and shows in the pixels. The zone columns
+    // start at x = 256, 512 and 768 at W = 1024, and at x = 256, 511 and 767
+    // at W = 1022.
+    task automatic test_wide_zones(bit fresh);
+      logic [31:0] words [256];
+      int widths [2] = '{1024, 1022};
+      int starts [2][3] = '{'{256, 512, 768}, '{256, 511, 767}};
+      int first_record;
+      int base;
+      wide_start(fresh);
+      phase = "zones at 1024x8";
+      for (int i = 0; i < 2; i++)
+        for (int step = 0; step < 3; step++)
+          if ((4 * starts[i][step]) / widths[i] != step + 1 || (4 * (starts[i][step] - 1)) / widths[i] != step)
+            fail($sformatf("bench: zone column %0d does not start at x = %0d for W = %0d",
+                           step + 1, starts[i][step], widths[i]));
+      for (int zone = 0; zone < 16; zone++)
+        for (int pair = 0; pair < 16; pair++)
+          words[16 * zone + pair] = {8'(-40 + 5 * zone + pair % 2), 8'(40 - 5 * zone),
+                                     8'(48 - 6 * zone - pair % 4), 8'(-48 + 6 * zone + pair % 4)};
+      load_table(words);
+      program_size(widths[0], 8);
+      first_record = engine.records.size();
+      base = engine.frames_opened;
+      sink_ready_percent = 90;
+      stimulus::queue_frame(widths[0], 8, 0);
+      stimulus::queue_frame(widths[1], 8, 0);
+      for (int i = 0; i < 2; i++) begin
+        phase = $sformatf("zones at %0dx8", widths[i]);
+        wait_frame_open(base + i + 1, 400000);
+        if (i == 0)
+          program_size(widths[1], 8);
+      end
+      wait_drained(400000);
+      sink_ready_percent = 100;
+      for (int i = 0; i < 2; i++)
+        expect_frames(first_record + i, 1, widths[i], 8);
+      phase = "final";
+      reg_write(ERRORS_ADDR, 32'h20);
+      check_idle_registers();
+    endtask
+
+    // TEST: WIDTH AT THE WIDE RANGE
+
+    task automatic expect_upper_refused(logic [31:0] value);
+      logic [31:0] previous;
+      logic [31:0] width;
+      logic [31:0] errors;
+      previous = width_reg;
+      expect_refused(WIDTH_ADDR, 1'b1, value, 3'd2);
+      reg_read(WIDTH_ADDR, width);
+      if (width !== previous || width[31:11] !== 21'd0)
+        fail($sformatf("WIDTH after the refused write of %h: expected %h, got %h", value, previous, width));
+      reg_read(ERRORS_ADDR, errors);
+      if (errors[4] !== 1'b1)
+        fail($sformatf("ERRORS after the refused WIDTH write of %h: bit 4 clear (%h)", value, errors));
+      reg_write(ERRORS_ADDR, 32'h10);
+    endtask
+
+    // A refused write changes neither WIDTH nor the frame that follows.
+    task automatic test_wide_registers(bit fresh);
+      logic [31:0] refused_widths [4] = '{32'd1026, 32'd1023, 32'd14, 32'd2048};
+      int first_record;
+      wide_start(fresh);
+      phase = "WIDTH up to 1024";
+      reg_write(WIDTH_ADDR, 1022);
+      reg_check(WIDTH_ADDR);
+
+      // Every value here has 16 or 1024 in bits [10:0], so only a check on
+      // all 32 bits refuses it. WIDTH holds 1022 meanwhile, so a write taken
+      // on its low bits also shows in the read back.
+      phase = "WIDTH with bits [31:11] set";
+      for (int b = 11; b < 32; b++) begin
+        expect_upper_refused(32'd16 | (32'd1 << b));
+        expect_upper_refused(32'd1024 | (32'd1 << b));
+      end
+      expect_upper_refused(32'h0000_0C00);
+      expect_upper_refused(32'hFFFF_FC00);
+
+      phase = "WIDTH at 1024";
+      reg_write(WIDTH_ADDR, 1024);
+      reg_check(WIDTH_ADDR);
+
+      phase = "WIDTH outside the range";
+      foreach (refused_widths[i]) begin
+        expect_refused(WIDTH_ADDR, 1'b1, refused_widths[i], 3'd2);
+        reg_check(WIDTH_ADDR);
+        reg_check(ERRORS_ADDR);
+        reg_write(ERRORS_ADDR, 32'h10);
+      end
+      check_all_settings();
+
+      phase = "frame at the width taken";
+      load_random_table();
+      reg_write(HEIGHT_ADDR, 8);
+      first_record = engine.records.size();
+      stimulus::queue_frame(1024, 8, 0);
+      wait_drained(400000);
+      expect_frames(first_record, 1, 1024, 8);
+      phase = "final";
+      check_all_settings();
+      check_idle_registers();
+    endtask
+
+    // TEST: ONE OFFSET FOR EVERY ELEMENT AT W = 1024
+
+    // Each zone gives all 32 elements one offset, so in every position the
+    // products of each weight land on one pixel, with full counts.
+    task automatic test_wide_collision(bit fresh);
+      int offsets [16][2] = '{'{-48, -48}, '{48, 48}, '{0, 0}, '{-25, 19}, '{47, -41}, '{-48, 48}, '{48, -48}, '{16, 16},
+                              '{-1, -1}, '{1, 1}, '{-33, 7}, '{8, -8}, '{31, 40}, '{-17, -30}, '{24, 0}, '{0, -24}};
+      logic [31:0] words [256];
+      int first_record;
+      real figure;
+      wide_start(fresh);
+      phase = "1024x8, one offset a zone, full counts";
+      for (int n = 0; n < 256; n++)
+        words[n] = {8'(offsets[n / 16][1]), 8'(offsets[n / 16][0]), 8'(offsets[n / 16][1]), 8'(offsets[n / 16][0])};
+      load_table(words);
+      program_size(1024, 8);
+      first_record = engine.records.size();
+      stimulus::queue_frame(1024, 8, 1);
+      wait_drained(400000);
+      expect_frames(first_record, 1, 1024, 8);
+      figure = throughput_figure(first_record);
+      phase = "final";
+      check_idle_registers();
+      $display("FIGURE cycles_per_position %0.4f", figure);
+    endtask
+
+    // TEST: EACH RESET ALONE PAST COLUMN 512
+
+    task automatic test_wide_resets(bit fresh);
+      frame_record_t record;
+      bus_result_t result;
+      bus_result_t first;
+      longint assert_ps;
+      longint taken_before;
+      logic [31:0] first_value;
+      int first_record;
+      int tag;
+      int first_tag;
+      int edges;
+      wide_start(fresh);
+
+      // rst_core_n loses the frame. A beat offered all through the reset is
+      // taken once the engine has refilled its window, a write while the
+      // register port sees the reset is refused, and a read starts in the
+      // first clk_fabric cycle after the release.
+      phase = "rst_core_n past column 512";
+      load_random_table();
+      program_size(1024, 8);
+      stimulus::queue_frame(1024, 8, 0);
+      wait_past_column(random_range(0, 2), 512 + random_range(0, 400));
+      outcomes[$sformatf("rst_core_n at column %0d", engine.x)]++;
+      assert_resets(1'b1, 1'b0);
+      assert_ps = now_ps();
+      queue_beat(2'b00, stimulus::random_counts(0));
+      wait_fabric(4);
+      expect_refused(WIDTH_ADDR, 1'b1, 32'd1000, 3'd2);
+      taken_before = accepted_total;
+      release_core(core_reset_release_ps(assert_ps) + random_range(0, 3000), 1'b1,
+                   make_request(WIDTH_ADDR, 1'b0, 32'h0), first_tag);
+      edges = 0;
+      while (accepted_total == taken_before && edges < 1000) begin
+        @(posedge clk_core);
+        edges++;
+      end
+      $display("beat offered through rst_core_n taken %0d clk_core edges after the release", edges);
+      if (edges > RELEASE_STAGES + REFILL_CYCLES + position_cycles)
+        fail($sformatf("beat offered through rst_core_n taken %0d clk_core edges after the release, over %0d",
+                       edges, RELEASE_STAGES + REFILL_CYCLES + position_cycles));
+      bus_wait(first_tag, first);
+      outcomes[$sformatf("first access after rst_core_n ended %0s", first.error ? "ERROR" : "OKAY")]++;
+      if (first.aborted)
+        fail("WIDTH read after rst_core_n release aborted");
+      else if (!first.error && first.rdata !== width_reg)
+        fail($sformatf("WIDTH read after rst_core_n release: expected %h, got %h", width_reg, first.rdata));
+      reg_check(WIDTH_ADDR);
+      reg_check(DROPPED_ADDR);
+      reg_check(ERRORS_ADDR);
+      reg_write(ERRORS_ADDR, 32'h8);
+
+      // The next frame takes the reset value of WIDTH and runs on through
+      // rst_fabric_n at its full rate and with its pixels. A write in the
+      // first clk_fabric cycle after the release is taken.
+      phase = "rst_fabric_n past column 512, at the reset width";
+      reg_write(HEIGHT_ADDR, 8);
+      first_record = engine.records.size();
+      stimulus::queue_frame(1024, 8, 0);
+      wait_past_column(random_range(1, 5), 512 + random_range(0, 400));
+      tag = bus_push(make_request(ERRORS_ADDR, 1'b0, 32'h0));
+      wait_driven(tag);
+      wait_fabric(random_range(1, 3));
+      outcomes[$sformatf("rst_fabric_n at column %0d", engine.x)]++;
+      assert_resets(1'b0, 1'b1);
+      do first_value = 2 * random_range(8, 512); while (first_value == width_reg);
+      release_fabric(fabric_reset_release_edge(now_ps()), 1'b1, make_request(WIDTH_ADDR, 1'b1, first_value), first_tag);
+      bus_wait(tag, result);
+      bus_wait(first_tag, first);
+      if (first.aborted || first.error)
+        fail($sformatf("WIDTH write in the first cycle after rst_fabric_n release ended %0s",
+                       first.aborted ? "aborted" : "ERROR"));
+      else
+        apply_write(WIDTH_ADDR, first_value);
+      if (longint'(first.accept_ps) != longint'(first.drive_ps) + fabric_period_ps())
+        fail("bench: first access not in the first cycle after the release");
+      reg_check(WIDTH_ADDR);
+      wait_drained(400000);
+      expect_frames(first_record, 1, 1024, 8);
+      record = last_record();
+      if (duration(record) != longint'(record.positions - 1) * position_cycles)
+        fail($sformatf("frame across rst_fabric_n took %0d cycles, a clean one %0d",
+                       duration(record), longint'(record.positions - 1) * position_cycles));
+      phase = "final";
+      check_all_settings();
+      check_idle_registers();
+    endtask
+
   endclass
 
   // MAIN
@@ -3415,10 +3726,14 @@
   initial begin
     real period_ns;
     string name;
+    string then_name;
+    string tests [$];
     bench_sequences sequences;
     if (!$value$plusargs("test=%s", name))
       name = "workload";
     test_name = name;
+    if (!$value$plusargs("then=%s", then_name))
+      then_name = "";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -3445,6 +3760,9 @@
       "wide": watchdog_ps = 64'd12_000_000_000;
       default: watchdog_ps = 64'd1_500_000_000;
     endcase
+    // a frame of 1024x8 takes about 1 ms
+    if (test_name.substr(0, 4) == "wide_" || then_name != "")
+      watchdog_ps += 64'd5_000_000_000;
 
     fork
       run_core_clock();
@@ -3456,33 +3774,47 @@
       end
     join_none
 
+    // A run may follow its test with a second one, named by +then.
     sequences = new();
-    case (test_name)
-      "workload": sequences.test_workload();
-      "collision": sequences.test_collision();
-      "wide": sequences.test_wide();
-      "frames": sequences.test_frames();
-      "backpressure": sequences.test_backpressure();
-      "marks": sequences.test_marks();
-      "table_phases": begin
-        sequences.test_table_phases();
-        sequences.test_table_rewrite(1'b0);
-      end
-      "table_rewrite": sequences.test_table_rewrite(1'b1);
-      "registers": sequences.test_registers();
-      "core_reset": sequences.test_core_reset();
-      "fabric_reset": sequences.test_fabric_reset();
-      "both_resets": sequences.test_both_resets();
-      "mixed": sequences.test_vectors("mixed");
-      default: fail({"unknown test ", test_name});
-    endcase
+    tests.push_back(test_name);
+    if (then_name != "")
+      tests.push_back(then_name);
+    foreach (tests[i]) begin
+      test_name = tests[i];
+      case (test_name)
+        "workload": sequences.test_workload();
+        "collision": sequences.test_collision();
+        "wide": sequences.test_wide();
+        "frames": sequences.test_frames();
+        "backpressure": sequences.test_backpressure();
+        "marks": sequences.test_marks();
+        "table_phases": begin
+          sequences.test_table_phases();
+          sequences.test_table_rewrite(1'b0);
+        end
+        "table_rewrite": sequences.test_table_rewrite(1'b1);
+        "registers": sequences.test_registers();
+        "core_reset": sequences.test_core_reset();
+        "fabric_reset": sequences.test_fabric_reset();
+        "both_resets": sequences.test_both_resets();
+        "mixed": sequences.test_vectors("mixed");
+        "wide_frames": sequences.test_wide_frames(i == 0);
+        "wide_zones": sequences.test_wide_zones(i == 0);
+        "wide_registers": sequences.test_wide_registers(i == 0);
+        "wide_collision": sequences.test_wide_collision(i == 0);
+        "wide_resets": sequences.test_wide_resets(i == 0);
+        default: fail({"unknown test ", test_name});
+      endcase
 
-    // Bit 5 must read 0 at the end of every run whose sink has been ready
-    // since the last clear of the bit or core reset: workload, collision,
-    // wide, frames, backpressure, table_phases, registers and fabric_reset.
-    if (test_name inside {"workload", "collision", "wide", "frames", "backpressure", "table_phases", "registers",
-                          "fabric_reset"})
-      sequences.expect_stall_bit(0);
+      // Bit 5 must read 0 at the end of every test whose sink has been
+      // ready since the last clear of the bit or core reset: workload,
+      // collision, wide, frames, backpressure, table_phases, registers,
+      // fabric_reset and the wide-line tests.
+      if (test_name inside {"workload", "collision", "wide", "frames", "backpressure", "table_phases", "registers",
+                            "fabric_reset", "wide_frames", "wide_zones", "wide_registers", "wide_collision",
+                            "wide_resets"})
+        sequences.expect_stall_bit(0);
+    end
     $display("ERRORS bit 5 held to 0 in %0d reads, to 1 in %0d, free in %0d; %0d gaps in the stream held a stall",
              stall_reads[0], stall_reads[1], stall_reads[2], stall_gaps);
     foreach (outcomes[key])

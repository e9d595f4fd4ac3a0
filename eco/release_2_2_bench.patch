diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "+test=table_phases +seed=7",
       "+test=registers +then=wide_registers +seed=8",
       "+test=core_reset +then=wide_resets +seed=9",
-      "+test=fabric_reset +seed=10",
+      "+test=fabric_reset +then=sram_reset +seed=10",
       "+test=both_resets +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
       "+test=mixed +then=wide_zones +seed=12"
     ]
diff -ruN a/tb/sagaing_pre_tb.sv b/tb/sagaing_pre_tb.sv
--- a/tb/sagaing_pre_tb.sv
+++ b/tb/sagaing_pre_tb.sv
@@ -1,3 +1,28 @@
+// SRAM PIN WATCH
+// The simulation models of the SRAM macros report here the pins of the cycle
+// now open, and every change of A_MEN, A_WEN or A_REN that comes later than
+// PIN_WINDOW_PS after a rising edge of the macro's own A_CLK.
+package sram_watch;
+
+  // In the zero-delay simulations of the RTL and the netlist a pin register
+  // moves its pin in the time step of the edge, and the bench keeps its own
+  // asynchronous changes at least 800 ps after a clk_core edge. The bound
+  // lies between the two, and at least 5 ns ahead of the setup window of
+  // A_MEN and A_WEN at the next edge.
+  localparam longint PIN_WINDOW_PS = 500;
+
+  int          count = 0;
+  string       names [16];
+  bit          calibration [16];
+  longint      edges [16];            // rising edges of A_CLK
+  logic        enable [16];
+  logic        write [16];
+  logic [8:0]  address [16];          // sampled at the falling edge of A_CLK
+  string       faults [$];
+  logic        core_reset_n = 1'b1;  // rst_core_n as the bench drives it
+
+endpackage
+
 module sagaing_pre_tb;
 
   // PORTS
@@ -139,6 +164,7 @@
   localparam int REFILL_CYCLES = 16;   // four preload swaps of four cycles
   localparam int TABLE_WAITS_MAX = 15; // wait states of a table word
   localparam int SINK_MARGIN = 64;     // cycles for the output stage to regain room once the sink is ready
+  localparam int SRAM_COUNT = 8;       // the calibration SRAM and seven line buffers
 
   localparam int OWNER_DEFAULT = 0;
   localparam int OWNER_DUT = 1;
@@ -1200,10 +1226,20 @@
       check_output_beat(m_axis_tdata, m_axis_tlast, m_axis_tuser[0]);
   endfunction
 
+  always @(rst_core_n)
+    sram_watch::core_reset_n = rst_core_n;
+
+  // faults that the SRAM models queued since the last edge
+  function automatic void report_pin_faults();
+    while (sram_watch::faults.size() != 0 && !finished)
+      fail(sram_watch::faults.pop_front());
+  endfunction
+
   // Beats leaving at an edge are checked after a position settled late and
   // before the sample taken at the same edge reaches the reference.
   always @(posedge clk_core) begin
     if (!finished) begin
+      report_pin_faults();
       settle_overdue();
       stall_watch();
       core_checks();
@@ -3021,6 +3057,181 @@
       check_idle_registers();
     endtask
 
+    // TEST: RESET IN AN SRAM CYCLE
+
+    function automatic int calibration_sram();
+      for (int i = 0; i < sram_watch::count; i++)
+        if (sram_watch::calibration[i])
+          return i;
+      return -1;
+    endfunction
+
+    // Line buffers enabled in the cycle now open, with the write pin given.
+    function automatic int line_buffers_open(logic writing);
+      int open;
+      open = 0;
+      for (int i = 0; i < sram_watch::count; i++)
+        if (!sram_watch::calibration[i] && sram_watch::enable[i] === 1'b1 && sram_watch::write[i] === writing)
+          open++;
+      return open;
+    endfunction
+
+    // A cycle in which the calibration SRAM is enabled with the write pin
+    // given, and with a line buffer enabled for a write (1), a read (0) or
+    // either (-1). The pins are looked at after the falling edge. With no
+    // table transfer open, a read is a lane read that missed the cache.
+    task automatic wait_sram_cycle(logic table_write, int line_write, int limit, output bit found);
+      int table_sram;
+      table_sram = calibration_sram();
+      found = 1'b0;
+      for (int cycle = 0; cycle < limit && table_sram >= 0 && !found; cycle++) begin
+        @(posedge clk_core);
+        wait_ps(core_half_ps + 100);
+        found = sram_watch::enable[table_sram] === 1'b1 && sram_watch::write[table_sram] === table_write &&
+                (table_write || table_started == table_ended) && (line_write < 0 || line_buffers_open(1'(line_write)) != 0);
+      end
+    endtask
+
+    // rst_core_n falls a few hundred ps before the edge that would complete
+    // the open SRAM cycle, kept clear of clk_fabric edges.
+    task automatic assert_core_in_cycle(output longint assert_ps);
+      assert_ps = next_core_edge(now_ps()) - 100 * random_range(3, 6);
+      while (near_edge(assert_ps))
+        assert_ps -= 100;
+      wait_until_ps(assert_ps);
+      core_reset_level = 1'b0;
+      core_reset_changed_ps = now_ps();
+      -> levels_changed;
+      core_reset_seen();
+    endtask
+
+    task automatic check_table();
+      int tags [256];
+      for (int n = 0; n < 256; n++)
+        tags[n] = bus_push(make_request(TABLE_ADDR + 12'(4 * n), 1'b0, 32'h0));
+      for (int n = 0; n < 256; n++) begin
+        bus_result_t result;
+        bus_wait(tags[n], result);
+        if (result.error || result.aborted)
+          fail($sformatf("table word %0d read refused", n));
+        else if (result.rdata !== engine.table_words[n])
+          fail($sformatf("table word %0d: expected %h, got %h", n, engine.table_words[n], result.rdata));
+      end
+    endtask
+
+    // A table write is issued in the drain of a frame, where its slot can
+    // come in any cycle and the line buffers evict the last rows. A write
+    // whose SRAM cycle meets no line buffer of the kind asked for ends as
+    // usual, and the next frame tries again.
+    task automatic table_write_cycle(int line_write, output int word, output logic [31:0] old_word,
+                                     output logic [31:0] new_word, output int tag);
+      for (int attempt = 0; attempt < 12; attempt++) begin
+        bus_result_t result;
+        bit found;
+        program_size(16, 8);
+        stimulus::queue_frame(16, 8, 0);
+        wait_frame_open(engine.frames_opened + 1, 100000);
+        while (engine.open)
+          @(posedge clk_core);
+        wait_core(random_range(0, 40));
+        word = random_range(0, 255);
+        old_word = engine.table_words[word];
+        do new_word = random_table_word(); while (new_word == old_word);
+        tag = bus_push(make_request(TABLE_ADDR + 12'(4 * word), 1'b1, new_word));
+        wait_sram_cycle(1'b1, -1, 200, found);
+        if (found && line_buffers_open(1'(line_write)) != 0)
+          return;
+        if (!found)
+          fail("bench: table write reached no SRAM cycle within 200 clk_core cycles");
+        bus_wait(tag, result);
+        if (result.error || result.aborted)
+          fail($sformatf("table word %0d write refused", word));
+        else
+          apply_write(TABLE_ADDR + 12'(4 * word), new_word);
+        wait_drained(100000);
+      end
+      fail($sformatf("bench: no table write met a line buffer %0s in 12 frames", line_write ? "writing" : "reading"));
+      tag = -1;
+    endtask
+
+    // The reset meets the SRAM cycle of a table write from the register port
+    // or of a lane read that missed the cache, with a line buffer writing (1)
+    // or reading (0) in the same cycle. It is held at its minimum length, and
+    // the table then holds the written word's old or new value and every
+    // other word as it was.
+    task automatic sram_reset_case(bit table_write, int line_write);
+      int word;
+      logic [31:0] old_word;
+      logic [31:0] new_word;
+      bus_request_t none;
+      bus_result_t result;
+      longint assert_ps;
+      int tag;
+      int unused;
+      bit found;
+      none = '0;
+      result = '0;
+
+      if (table_write) begin
+        table_write_cycle(line_write, word, old_word, new_word, tag);
+        if (tag < 0)
+          return;
+      end else begin
+        program_size(16, 8);
+        repeat (4)
+          stimulus::queue_frame(16, 8, 0);
+        wait_line(1, 100000);
+        wait_sram_cycle(1'b0, line_write, 2000, found);
+        if (!found) begin
+          fail("bench: no lane read missed the cache beside a line buffer access within 2000 clk_core cycles");
+          wait_drained(100000);
+          return;
+        end
+        word = int'(sram_watch::address[calibration_sram()]);
+        old_word = engine.table_words[word];
+        new_word = old_word;
+      end
+
+      assert_core_in_cycle(assert_ps);
+      outcomes[$sformatf("rst_core_n in a %0s cycle of the calibration SRAM, with %0d line buffers writing and %0d reading",
+                         table_write ? "write" : "lane read", line_buffers_open(1'b1), line_buffers_open(1'b0))]++;
+      release_core(core_reset_release_ps(assert_ps), 1'b0, none, unused);
+      if (table_write) begin
+        bus_wait(tag, result);
+        outcomes[$sformatf("table write across the reset ended %0s", result.error ? "ERROR" : "OKAY")]++;
+        if (result.aborted)
+          fail("table write aborted by rst_core_n alone");
+      end
+      table_word_settles(word, old_word, new_word, table_write && !result.error && !result.aborted);
+      check_table();
+      restart_stream(16, 8);
+    endtask
+
+    task automatic test_sram_reset(bit fresh);
+      wide_start(fresh);
+
+      // The watch lives in the simulation models of the macros, which the
+      // run must have taken in place of the kit's own.
+      phase = "SRAM pin watch";
+      if (sram_watch::count != SRAM_COUNT) begin
+        fail($sformatf("bench: %0d SRAM macros watched, expected %0d", sram_watch::count, SRAM_COUNT));
+        return;
+      end
+      load_random_table();
+
+      for (int n = 0; n < 8; n++) begin
+        phase = $sformatf("rst_core_n in %0s, a line buffer %0s", (n % 2 == 0) ? "the SRAM cycle of a table write" :
+                          "a lane read that missed the cache", (n % 4 < 2) ? "writing" : "reading");
+        sram_reset_case(n % 2 == 0, (n % 4 < 2) ? 1 : 0);
+      end
+
+      phase = "final";
+      check_idle_registers();
+      for (int i = 0; i < sram_watch::count; i++)
+        if (sram_watch::edges[i] == 0)
+          fail($sformatf("bench: A_CLK of %0s never rose", sram_watch::names[i]));
+    endtask
+
     // TEST: REGISTER PORT RESET
 
     task automatic fabric_reset_case(int kind, int cycle, int fraction);
@@ -3803,16 +4014,17 @@
         "wide_registers": sequences.test_wide_registers(i == 0);
         "wide_collision": sequences.test_wide_collision(i == 0);
         "wide_resets": sequences.test_wide_resets(i == 0);
+        "sram_reset": sequences.test_sram_reset(i == 0);
         default: fail({"unknown test ", test_name});
       endcase
 
       // Bit 5 must read 0 at the end of every test whose sink has been
       // ready since the last clear of the bit or core reset: workload,
       // collision, wide, frames, backpressure, table_phases, registers,
-      // fabric_reset and the wide-line tests.
+      // fabric_reset, the wide-line tests and sram_reset.
       if (test_name inside {"workload", "collision", "wide", "frames", "backpressure", "table_phases", "registers",
                             "fabric_reset", "wide_frames", "wide_zones", "wide_registers", "wide_collision",
-                            "wide_resets"})
+                            "wide_resets", "sram_reset"})
         sequences.expect_stall_bit(0);
     end
     $display("ERRORS bit 5 held to 0 in %0d reads, to 1 in %0d, free in %0d; %0d gaps in the stream held a stall",
diff -ruN a/tb/sram_macros.sv b/tb/sram_macros.sv
--- a/tb/sram_macros.sv
+++ b/tb/sram_macros.sv
@@ -0,0 +1,153 @@
+// PIN WATCH
+// A pin that moves before the first rising edge of A_CLK is left alone,
+// since no access can be in progress at the macro then.
+module sram_pin_watch (
+  input logic       clock,
+  input logic       enable,
+  input logic       write,
+  input logic       read,
+  input logic [8:0] address,
+  input logic       calibration
+);
+
+  int         index = 0;
+  string      name = "";
+  longint     edge_ps = -1;
+  logic [2:0] pins = 3'b000;
+  int         reset_edges = 0;            // rising edges of A_CLK with rst_core_n low
+
+  initial begin
+    name = $sformatf("%m");
+    for (int i = name.len() - 1; i > 0; i--)
+      if (name[i] == ".") begin
+        name = name.substr(0, i - 1);
+        break;
+      end
+    index = sram_watch::count;
+    sram_watch::count++;
+    sram_watch::names[index] = name;
+    sram_watch::edges[index] = 0;
+  end
+
+  function automatic string moved(logic [2:0] old_pins, logic [2:0] new_pins);
+    string text;
+    string pin_names [3];
+    pin_names = '{"A_MEN", "A_WEN", "A_REN"};
+    text = "";
+    for (int i = 0; i < 3; i++)
+      if (old_pins[2 - i] !== new_pins[2 - i])
+        text = {text, (text == "") ? "" : ", ", pin_names[i], (new_pins[2 - i] === 1'b1) ? " rose" : " fell"};
+    return text;
+  endfunction
+
+  always @(posedge clock) begin
+    if (edge_ps < 0)
+      pins = {enable, write, read};
+    edge_ps = longint'($realtime / 1ps);
+    sram_watch::edges[index]++;
+    sram_watch::calibration[index] = calibration;
+
+    // The pin registers follow inputs that the reset clears, the table's
+    // enable one edge behind its slot register, so from the third edge in
+    // reset the macro must see A_MEN low.
+    reset_edges = (sram_watch::core_reset_n === 1'b0) ? reset_edges + 1 : 0;
+    if (reset_edges >= 3 && enable !== 1'b0)
+      sram_watch::faults.push_back($sformatf("SRAM pins of %0s: A_MEN high at %0.3f ns, rising edge %0d of A_CLK in reset",
+                                             name, $realtime / 1ns, reset_edges));
+  end
+
+  always @(negedge clock)
+    sram_watch::address[index] = address;
+
+  always @(posedge enable or negedge enable or posedge write or negedge write or posedge read or negedge read) begin
+    longint now_ps;
+    now_ps = longint'($realtime / 1ps);
+    sram_watch::enable[index] = enable;
+    sram_watch::write[index] = write;
+    if (edge_ps >= 0 && {enable, write, read} !== pins && now_ps - edge_ps > sram_watch::PIN_WINDOW_PS)
+      sram_watch::faults.push_back($sformatf("SRAM pins of %0s: %0s at %0.3f ns, %0d ps after the rising edge of A_CLK, later than %0d ps",
+                                             name, moved(pins, {enable, write, read}), real'(now_ps) / 1000.0,
+                                             now_ps - edge_ps, sram_watch::PIN_WINDOW_PS));
+    pins = {enable, write, read};
+  end
+
+endmodule
+
+// KIT MACROS
+// Each model is the kit's behavioural core with the pin watch beside it.
+// Sign-off takes them in place of the kit's models where the configuration
+// names them in the macros' entries.
+
+// CALIBRATION SRAM
+module RM_IHPSG13_1P_256x32_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [7:0]  A_ADDR,
+  input  logic [31:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [31:0] A_DOUT,
+  input  logic [31:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [7:0]  A_BIST_ADDR,
+  input  logic [31:0] A_BIST_DIN,
+  input  logic [31:0] A_BIST_BM
+);
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH(32),
+    .P_ADDR_WIDTH(8)
+  ) u_core (.*);
+
+  sram_pin_watch u_pin_watch (
+    .clock(A_CLK),
+    .enable(A_MEN),
+    .write(A_WEN),
+    .read(A_REN),
+    .address({1'b0, A_ADDR}),
+    .calibration(1'b1)
+  );
+
+endmodule
+
+// LINE BUFFERS
+module RM_IHPSG13_1P_512x64_c2_bm_bist (
+  input  logic        A_CLK,
+  input  logic        A_MEN,
+  input  logic        A_WEN,
+  input  logic        A_REN,
+  input  logic [8:0]  A_ADDR,
+  input  logic [63:0] A_DIN,
+  input  logic        A_DLY,
+  output logic [63:0] A_DOUT,
+  input  logic [63:0] A_BM,
+  input  logic        A_BIST_CLK,
+  input  logic        A_BIST_EN,
+  input  logic        A_BIST_MEN,
+  input  logic        A_BIST_WEN,
+  input  logic        A_BIST_REN,
+  input  logic [8:0]  A_BIST_ADDR,
+  input  logic [63:0] A_BIST_DIN,
+  input  logic [63:0] A_BIST_BM
+);
+
+  SRAM_1P_behavioral_bm_bist #(
+    .P_DATA_WIDTH(64),
+    .P_ADDR_WIDTH(9)
+  ) u_core (.*);
+
+  sram_pin_watch u_pin_watch (
+    .clock(A_CLK),
+    .enable(A_MEN),
+    .write(A_WEN),
+    .read(A_REN),
+    .address(A_ADDR),
+    .calibration(1'b0)
+  );
+
+endmodule

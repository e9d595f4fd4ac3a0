// Core reset swept across a table write and a lane read of the routed netlist with SDF.
`timescale 1ns/1ps
module tb;

  localparam logic [1:0]  IDLE = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [11:0] TABLE_ADDR = 12'h400;
  localparam int          WORDS = 256;
  localparam logic [7:0]  WRITTEN_WORD = 8'hB5;
  localparam int          RESET_FABRIC_CYCLES = 8;   // minimum length of rst_core_n
  localparam int          RESET_CORE_CYCLES = 16;
  localparam int          SETTLE_CYCLES = 48;        // clk_core cycles after the release
  localparam realtime     SAMPLE_DELAY = 1.0ns;      // after the mean clock arrival
  localparam realtime     REGISTER_DELAY = 5.0ns;    // after the clk_fabric edge
  localparam realtime     MARGIN = 1.0ns;            // beyond the cycles of the plan
  localparam int          SRAMS = 8;
  localparam int          WAIT_LIMIT = 400;          // cycles of any one wait

  // SRAM AND FLOPS
  // Names of the routed netlist, the same in every release.
  `define MACRO dut.\u_cal_table.u_memory.u_macro
  `define MEMORY `MACRO .i_SRAM_1P_behavioral_bm_bist.memory
  `define FIRST_STAGE dut.\u_core_registers.u_request_sync.first_stage$_DFF_PP0_
  `define REQUEST dut.\u_core_registers.table_request$_DFF_PP0_
  `define SERVED dut.\u_cal_table.served$_DFF_PP0_
  `define SLOT dut.\u_cal_table.table_slot$_DFF_PP0_
  `define ENABLE dut.\u_cal_table.memory_enable$_DFF_PP0_
  `define WRITE dut.\u_cal_table.memory_write$_DFF_PP0_
  `define BUFFER_0 dut.\u_line_buffer.g_buffer[0].u_memory.u_macro
  `define BUFFER_1 dut.\u_line_buffer.g_buffer[1].u_memory.u_macro
  `define BUFFER_2 dut.\u_line_buffer.g_buffer[2].u_memory.u_macro
  `define BUFFER_3 dut.\u_line_buffer.g_buffer[3].u_memory.u_macro
  `define BUFFER_4 dut.\u_line_buffer.g_buffer[4].u_memory.u_macro
  `define BUFFER_5 dut.\u_line_buffer.g_buffer[5].u_memory.u_macro
  `define BUFFER_6 dut.\u_line_buffer.g_buffer[6].u_memory.u_macro

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         clk_fabric = 1'b0;
  logic         rst_fabric_n = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata = '0;
  logic [1:0]   s_axis_tuser = '0;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tlast;
  logic [0:0]   m_axis_tuser;
  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = IDLE;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hready;
  logic [31:0]  hrdata;
  logic         hreadyout;
  logic         hresp;
  logic [7:0]   scan_out;

  sagaing_pre dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(3'd0),
    .hprot(4'd0),
    .hmastlock(1'b0),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  assign hready = hreadyout;

  // CLOCKS
  // Each edge is placed at its own time, so that rounding to the time step
  // does not add up over a run. Rising edge n of clk_core comes at
  // (n - 0.5) periods, and the count moves before the edge, so every process
  // woken by the edge sees it.
  realtime core_period;
  realtime fabric_period;
  longint  core_edges = 0;

  function automatic realtime core_edge_time(longint count);
    return (count - 0.5) * core_period;
  endfunction

  initial begin
    if (!$value$plusargs("core_period_ns=%f", core_period))
      $fatal(1, "no core_period_ns given");
    if (!$value$plusargs("fabric_period_ns=%f", fabric_period))
      $fatal(1, "no fabric_period_ns given");
    fork
      for (longint half = 1; ; half++) begin
        #(half * core_period / 2 - $realtime);
        if (!clk_core)
          core_edges++;
        clk_core = ~clk_core;
      end
      for (longint half = 1; ; half++) begin
        #(half * fabric_period / 2 - $realtime);
        clk_fabric = ~clk_fabric;
      end
    join
  end

  // EDGE COUNTS AT THE FLOPS
  // A flop event is counted in clk_core edges at the port, as they stood when
  // the edge that loaded the flop reached its clock pin. That holds while the
  // clock latency is below one period, which the log shows.
  longint  first_stage_edge;
  longint  request_edge;
  longint  request_fall_edge;
  longint  slot_edge;
  longint  pin_edge;
  longint  read_pin_edge;
  longint  sram_edge;
  longint  sram_read_edge;
  longint  first_stage_clock;
  longint  request_clock;
  longint  slot_clock;
  longint  enable_clock;
  realtime core_latency;
  bit      watch = 1'b0;

  always @(posedge `FIRST_STAGE .CLK)
    first_stage_clock = core_edges;

  always @(posedge `REQUEST .CLK) begin
    request_clock = core_edges;
    core_latency = $realtime - core_edge_time(core_edges);
  end

  always @(posedge `SLOT .CLK)
    slot_clock = core_edges;

  always @(posedge `ENABLE .CLK)
    enable_clock = core_edges;

  always @(posedge `FIRST_STAGE .Q)
    if (first_stage_edge < 0)
      first_stage_edge = first_stage_clock;

  always @(posedge `REQUEST .Q)
    if (watch && request_edge < 0)
      request_edge = request_clock;

  always @(negedge `REQUEST .Q)
    if (watch && request_edge >= 0 && request_fall_edge < 0)
      request_fall_edge = request_clock;

  always @(posedge `SLOT .Q)
    if (watch && slot_edge < 0)
      slot_edge = slot_clock;

  always @(posedge `WRITE .Q)
    if (watch && pin_edge < 0)
      pin_edge = enable_clock;

  always @(posedge `ENABLE .Q)
    if (watch && read_pin_edge < 0 && `WRITE .Q === 1'b0)
      read_pin_edge = enable_clock;

  always @(posedge `MACRO .A_CLK) begin
    if (watch && sram_edge < 0 && `MACRO .A_MEN === 1'b1 && `MACRO .A_WEN === 1'b1)
      sram_edge = core_edges;
    if (watch && sram_read_edge < 0 && `MACRO .A_MEN === 1'b1 && `MACRO .A_WEN === 1'b0)
      sram_read_edge = core_edges;
  end

  task automatic clear_events();
    first_stage_edge = -1;
    request_edge = -1;
    request_fall_edge = -1;
    slot_edge = -1;
    pin_edge = -1;
    read_pin_edge = -1;
    sram_edge = -1;
    sram_read_edge = -1;
  endtask

  // CORE RESET
  realtime reset_length;
  realtime request_reset_delay;
  realtime reset_fall;
  string   reset_name = "a reference reset";
  int      reset_edges [SRAMS];                // A_CLK edges since the fall, by SRAM
  bit      late_enable;                         // shown once a reset

  always @(negedge `REQUEST .RESET_B)
    request_reset_delay = $realtime - reset_fall;

  task automatic pulse_core_reset();
    reset_edges = '{default: 0};
    late_enable = 1'b0;
    reset_fall = $realtime;
    rst_core_n = 1'b0;
    #(reset_length);
    rst_core_n = 1'b1;
  endtask

  // SRAM ENABLES IN RESET
  // Rising edges of A_CLK count at each macro's own pin from the fall of
  // rst_core_n at the port, and from the third one A_MEN must be low. The
  // trial's own table write, two port edges after the grant edge, is let
  // through at the third edge: a reset inside the band can leave the grant
  // standing, and the macro's clock latency puts that write at the third
  // edge. The band check judges it instead.
  string   sram_names [SRAMS] = '{"u_cal_table.u_memory.u_macro",
                                  "u_line_buffer.g_buffer[0].u_memory.u_macro",
                                  "u_line_buffer.g_buffer[1].u_memory.u_macro",
                                  "u_line_buffer.g_buffer[2].u_memory.u_macro",
                                  "u_line_buffer.g_buffer[3].u_memory.u_macro",
                                  "u_line_buffer.g_buffer[4].u_memory.u_macro",
                                  "u_line_buffer.g_buffer[5].u_memory.u_macro",
                                  "u_line_buffer.g_buffer[6].u_memory.u_macro"};
  bit      watch_resets = 1'b0;
  int      late_resets = 0;
  longint  trial_write_edge = -1;                 // port edge of the trial's own table write
  realtime sram_latency;

  function automatic void sram_edge_in_reset(int sram, logic enable, logic write);
    if (sram == 0)
      sram_latency = $realtime - core_edge_time(core_edges);
    if (!watch_resets || rst_core_n !== 1'b0 || $realtime <= reset_fall)
      return;
    reset_edges[sram]++;
    if (reset_edges[sram] < 3 || enable === 1'b0 || late_enable)
      return;
    if (sram == 0 && reset_edges[sram] == 3 && write === 1'b1 && core_edges == trial_write_edge)
      return;
    late_enable = 1'b1;
    late_resets++;
    $display("LATE %s: %s A_MEN %b at A_CLK edge %0d in reset, %0.3f ns", reset_name, sram_names[sram], enable,
             reset_edges[sram], $realtime);
  endfunction

  always @(posedge `MACRO .A_CLK)
    sram_edge_in_reset(0, `MACRO .A_MEN, `MACRO .A_WEN);

  always @(posedge `BUFFER_0 .A_CLK)
    sram_edge_in_reset(1, `BUFFER_0 .A_MEN, `BUFFER_0 .A_WEN);

  always @(posedge `BUFFER_1 .A_CLK)
    sram_edge_in_reset(2, `BUFFER_1 .A_MEN, `BUFFER_1 .A_WEN);

  always @(posedge `BUFFER_2 .A_CLK)
    sram_edge_in_reset(3, `BUFFER_2 .A_MEN, `BUFFER_2 .A_WEN);

  always @(posedge `BUFFER_3 .A_CLK)
    sram_edge_in_reset(4, `BUFFER_3 .A_MEN, `BUFFER_3 .A_WEN);

  always @(posedge `BUFFER_4 .A_CLK)
    sram_edge_in_reset(5, `BUFFER_4 .A_MEN, `BUFFER_4 .A_WEN);

  always @(posedge `BUFFER_5 .A_CLK)
    sram_edge_in_reset(6, `BUFFER_5 .A_MEN, `BUFFER_5 .A_WEN);

  always @(posedge `BUFFER_6 .A_CLK)
    sram_edge_in_reset(7, `BUFFER_6 .A_MEN, `BUFFER_6 .A_WEN);

  task automatic settle();
    int cycles = 0;
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    while (s_axis_tready !== 1'b1) begin
      @(posedge clk_core);
      if (++cycles > WAIT_LIMIT)
        $fatal(1, "s_axis_tready stays low after a core reset");
    end
  endtask

  // REGISTER PORT
  // A table write whose response is OKAY or ERROR; a core reset ends it with
  // ERROR unless the acknowledge had already crossed.
  task automatic table_write(input logic [7:0] word, input logic [31:0] value, output bit okay);
    int cycles = 0;
    @(posedge clk_fabric);
    #(REGISTER_DELAY);
    hsel = 1'b1;
    haddr = TABLE_ADDR + 4 * word;
    htrans = NONSEQ;
    hwrite = 1'b1;
    @(posedge clk_fabric);
    #(REGISTER_DELAY);
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hwdata = value;
    @(posedge clk_fabric);
    while (hreadyout !== 1'b1) begin
      @(posedge clk_fabric);
      if (++cycles > WAIT_LIMIT)
        $fatal(1, "table write of word %0d never ends", word);
    end
    okay = (hresp === 1'b0);
  endtask

  // SAMPLE STREAM
  // One frame-start beat, held until it is taken. The stream's input delay
  // counts from the mean clock arrival inside the block, so the beat changes
  // that much after the port edge. Its accepting edge is the anchor of a
  // read trial.
  task automatic offer_beat(output longint accept_edge);
    int cycles = 0;
    @(posedge clk_core);
    #(core_latency + SAMPLE_DELAY);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = 2'b01;
    s_axis_tdata = {32{8'h5A}};
    forever begin
      @(posedge clk_core);
      if (s_axis_tready === 1'b1)
        break;
      if (++cycles > WAIT_LIMIT)
        $fatal(1, "the sample beat is never taken");
    end
    accept_edge = core_edges;
    #(core_latency + SAMPLE_DELAY);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 2'b00;
  endtask

  // TABLE CONTENTS
  // Every word holds its own value, and each trial writes one that no other
  // trial or word holds (byte 3 is +48 only in trial values).
  logic [31:0] old_words [WORDS];
  int faults = 0;

  function automatic logic [31:0] start_value(int word);
    return {8'(word % 40), 8'hE0, 8'(16 + word % 32), 8'(word % 48)};
  endfunction

  function automatic logic [31:0] trial_value(int trial);
    return {8'd48, 8'hD0, 8'((trial / 97) % 97 - 48), 8'(trial % 97 - 48)};
  endfunction

  task automatic take_snapshot();
    for (int word = 0; word < WORDS; word++)
      old_words[word] = `MEMORY[word];
  endtask

  function automatic void report_fault(string kind, int trial, realtime offset, string text);
    faults++;
    $display("FAULT %s %0d offset %0.3f ns: %s", kind, trial, offset, text);
  endfunction

  // Returns the written word's outcome: 0 old, 1 new, 2 neither.
  function automatic int compare_table(string kind, int trial, realtime offset, int written, logic [31:0] value);
    int outcome = 0;
    for (int word = 0; word < WORDS; word++) begin
      logic [31:0] now = `MEMORY[word];
      if (word == written) begin
        if (now === value)
          outcome = 1;
        else if (now !== old_words[word]) begin
          outcome = 2;
          report_fault(kind, trial, offset, $sformatf("word %02h holds %08h, old %08h, new %08h", word, now,
                                                      old_words[word], value));
        end
      end else if (now !== old_words[word]) begin
        report_fault(kind, trial, offset, $sformatf("word %02h changed from %08h to %08h", word, old_words[word],
                                                    now));
      end
    end
    return outcome;
  endfunction

  // TRIALS
  // Offsets count from the port edge of clk_core that grants the write its
  // lane slot (write) or that loads the read's SRAM pins (read).
  int grant_cycles;
  int read_cycles;

  task automatic wait_request_seen();
    fork : seen
      wait (first_stage_edge >= 0);
      begin
        repeat (WAIT_LIMIT) @(posedge clk_core);
        $fatal(1, "the register port raises no request");
      end
    join_any
    disable seen;
  endtask

  task automatic write_trial(int trial, realtime offset);
    logic [31:0] value = trial_value(trial);
    bit okay;
    int outcome;
    realtime reset_time;
    reset_name = $sformatf("write %0d offset %0.3f ns", trial, offset);
    take_snapshot();
    clear_events();
    fork
      table_write(WRITTEN_WORD, value, okay);
      begin
        wait_request_seen();
        reset_time = core_edge_time(first_stage_edge + grant_cycles) + offset;
        trial_write_edge = first_stage_edge + grant_cycles + 2;
        if (reset_time < $realtime)
          $fatal(1, "write trial %0d: offset %0.3f ns lies before the request was seen", trial, offset);
        #(reset_time - $realtime);
        pulse_core_reset();
      end
    join
    settle();
    trial_write_edge = -1;
    outcome = compare_table("write", trial, offset, WRITTEN_WORD, value);
    if (okay && outcome != 1)
      report_fault("write", trial, offset, "the write ended OKAY and did not take effect");
    $display("TRIAL write %0d offset %0.3f ns %s %s at %0.3f ns", trial, offset, okay ? "OKAY" : "ERROR",
             outcome == 1 ? "new" : outcome == 0 ? "old" : "neither", $realtime);
  endtask

  task automatic read_trial(int trial, realtime offset);
    longint accept_edge;
    realtime reset_time;
    int earlier_faults = faults;
    reset_name = $sformatf("read %0d offset %0.3f ns", trial, offset);
    take_snapshot();
    offer_beat(accept_edge);
    reset_time = core_edge_time(accept_edge + read_cycles) + offset;
    if (reset_time < $realtime)
      $fatal(1, "read trial %0d: offset %0.3f ns lies before the beat was taken", trial, offset);
    #(reset_time - $realtime);
    pulse_core_reset();
    settle();
    void'(compare_table("read", trial, offset, -1, '0));
    $display("TRIAL read %0d offset %0.3f ns %s at %0.3f ns", trial, offset,
             faults == earlier_faults ? "unchanged" : "changed", $realtime);
  endtask

  // SEQUENCE
  initial begin
    int step_ps;
    real band_ns;
    int write_trials;
    int read_trials;
    realtime skew;
    realtime write_first;
    realtime write_last;
    realtime read_first;
    realtime read_last;
    realtime request_fall;
    longint accept_edge;
    bit okay;

    if (!$value$plusargs("step_ps=%d", step_ps))
      $fatal(1, "no step_ps given");
    if (!$value$plusargs("band_ns=%f", band_ns))
      $fatal(1, "no band_ns given");
    #0;
    reset_length = RESET_FABRIC_CYCLES * fabric_period;
    if (RESET_CORE_CYCLES * core_period > reset_length)
      reset_length = RESET_CORE_CYCLES * core_period;

    // Power-up reset of both clocks, the fabric one released on its edge
    repeat (20) @(posedge clk_fabric);
    #(REGISTER_DELAY);
    rst_fabric_n = 1'b1;
    rst_core_n = 1'b1;
    settle();
    for (int word = 0; word < WORDS; word++)
      `MEMORY[word] = start_value(word);
    $display("START %0.3f ns", $realtime);
    watch_resets = 1'b1;

    // Reset delay to the calibration table, and which pin registers it clears
    @(posedge clk_core);
    #(core_period / 2);
    fork
      pulse_core_reset();
      begin
        #(reset_length / 2);
        $display("CLEARED by rst_core_n: table_slot %s, served %s, memory_enable %s, memory_write %s",
                 `SLOT .RESET_B === 1'b0 ? "yes" : "no", `SERVED .RESET_B === 1'b0 ? "yes" : "no",
                 `ENABLE .RESET_B === 1'b0 ? "yes" : "no", `WRITE .RESET_B === 1'b0 ? "yes" : "no");
      end
    join
    settle();

    // Reference write, no reset
    clear_events();
    watch = 1'b1;
    take_snapshot();
    table_write(WRITTEN_WORD, 32'h30D0_0000, okay);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    watch = 1'b0;
    grant_cycles = slot_edge - first_stage_edge;
    if (!okay || compare_table("reference", -1, 0, WRITTEN_WORD, 32'h30D0_0000) != 1)
      $fatal(1, "the reference write failed");
    $display("REFERENCE write: request +%0d, slot +%0d, pins +%0d, SRAM edge +%0d, request falls +%0d clk_core cycles after the first synchronizer stage",
             request_edge - first_stage_edge, grant_cycles, pin_edge - first_stage_edge, sram_edge - first_stage_edge,
             request_fall_edge - first_stage_edge);
    if (request_edge < 0 || slot_edge != request_edge + 1 || pin_edge != slot_edge + 1 || sram_edge != pin_edge + 1)
      $fatal(1, "the reference write does not run grant, slot and SRAM cycle back to back");
    if (request_fall_edge <= slot_edge)
      $fatal(1, "table_request does not fall after the grant in the reference write");
    request_fall = (request_fall_edge - slot_edge) * core_period;

    // Reference lane read, no reset
    @(posedge clk_core);
    #(core_period / 2);
    pulse_core_reset();
    settle();
    clear_events();
    watch = 1'b1;
    take_snapshot();
    offer_beat(accept_edge);
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    watch = 1'b0;
    read_cycles = read_pin_edge - accept_edge;
    void'(compare_table("reference", -1, 0, -1, '0));
    $display("REFERENCE read: pins +%0d, SRAM edge +%0d clk_core cycles after the beat was taken", read_cycles,
             sram_read_edge - accept_edge);
    if (read_pin_edge < 0 || sram_read_edge != read_pin_edge + 1)
      $fatal(1, "the reference read reaches no SRAM read");
    if (faults > 0)
      $fatal(1, "the reference trials changed the table");
    @(posedge clk_core);
    #(core_period / 2);
    pulse_core_reset();
    settle();

    // PLAN
    // The reset reaches the flops later than the clock by the skew, measured
    // at table_request, so the windows start earlier by that much. The write
    // window starts at least 1 ns before the band and runs 1 ns past the edge
    // at which table_request falls, since a reset up to that edge can still
    // grant the slot again.
    skew = request_reset_delay - core_latency;
    $display("DELAYS at u_core_registers.table_request: clk_core latency %0.3f ns, rst_core_n delay %0.3f ns; A_CLK latency %0.3f ns at the table's SRAM",
             core_latency, request_reset_delay, sram_latency);
    if (core_latency <= 0 || core_latency >= core_period)
      $fatal(1, "a clock latency of %0.3f ns breaks the edge counts", core_latency);
    if (sram_latency <= 0 || sram_latency >= core_period)
      $fatal(1, "an A_CLK latency of %0.3f ns breaks the edge counts", sram_latency);
    write_first = -core_period - skew - MARGIN;
    if (write_first > -band_ns - MARGIN)
      write_first = -band_ns - MARGIN;
    write_last = request_fall + MARGIN;
    if (skew < 0)
      write_last -= skew;
    read_first = -skew - MARGIN;
    read_last = core_period - skew + MARGIN;
    write_trials = $rtoi($ceil((write_last - write_first) * 1000.0 / step_ps)) + 1;
    read_trials = $rtoi((read_last - read_first) * 1000.0 / step_ps) + 1;
    $display("PLAN period %0.4f ns, reset %0.1f ns, step %0d ps, trials from %0.3f ns", core_period, reset_length,
             step_ps, $realtime);
    $display("PLAN write %0d trials from %0.3f to %0.3f ns, table_request falls at %0.3f ns", write_trials,
             write_first, write_first + (write_trials - 1) * step_ps / 1000.0, request_fall);
    $display("PLAN read %0d trials from %0.3f to %0.3f ns", read_trials, read_first,
             read_first + (read_trials - 1) * step_ps / 1000.0);

    for (int trial = 0; trial < write_trials; trial++)
      write_trial(trial, write_first + trial * step_ps / 1000.0);
    for (int trial = 0; trial < read_trials; trial++)
      read_trial(trial, read_first + trial * step_ps / 1000.0);

    $display("DONE %0d faults, %0d late resets", faults, late_resets);
    $finish;
  end

endmodule

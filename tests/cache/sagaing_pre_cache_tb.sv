module sagaing_pre_cache_tb;

  localparam int WIDTH = 16;
  localparam int HEIGHT = 8;
  localparam int POSITIONS = WIDTH * HEIGHT;
  localparam int ROW_BEATS = WIDTH / 2;
  localparam int FRAME_BEATS = POSITIONS / 2;
  localparam int FRAMES = 3;
  localparam int ZONE_8_START = (HEIGHT / 2) * WIDTH;   // position (0, H/2)
  localparam int ZONE_8_POSITIONS = 2;
  localparam longint WATCHDOG_NS = 2_000_000;

  localparam logic [1:0]  IDLE = 2'b00;
  localparam logic [1:0]  NONSEQ = 2'b10;
  localparam logic [11:0] WIDTH_ADDR = 12'h004;
  localparam logic [11:0] HEIGHT_ADDR = 12'h008;
  localparam logic [11:0] ERRORS_ADDR = 12'h010;
  localparam logic [11:0] TABLE_ADDR = 12'h400;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_fabric = 1'b0;
  logic         rst_fabric_n = 1'b1;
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

  // BENCH STATE
  int unsigned  random_state = 1;
  longint       core_half_ps = 3571;
  int           errors = 0;
  logic [31:0]  table_words [256];
  logic [255:0] frame_b [POSITIONS];
  logic [63:0]  pixels [FRAMES][FRAME_BEATS];
  int           beats = 0;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t ps: %s", $time, message);
  endfunction

  function automatic void finish_bench();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  // RANDOM NUMBERS
  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % 32'(high - low + 1));
  endfunction

  // STIMULUS
  // Zone 0 and zone 8 take non-negative offsets from separate ranges, so
  // every element of the two differs and the products of the top-left
  // positions all land inside the frame, where a wrong word shows.
  function automatic logic [7:0] random_offset(int zone);
    if (zone == 0)
      return 8'(random_range(0, 23));
    if (zone == 8)
      return 8'(random_range(25, 48));
    return 8'(random_range(-48, 48));
  endfunction

  function automatic void make_table();
    for (int word = 0; word < 256; word++)
      for (int field = 0; field < 4; field++)
        table_words[word][8 * field +: 8] = random_offset(word / 16);
  endfunction

  // Every count is nonzero so that every position reads all 16 words.
  function automatic logic [255:0] random_counts();
    logic [255:0] counts;
    for (int element = 0; element < 32; element++)
      counts[8 * element +: 8] = 8'(random_range(1, 255));
    return counts;
  endfunction

  function automatic logic [1:0] marks_of(int position);
    if (position == 0)
      return 2'b01;
    if (position % WIDTH == 0)
      return 2'b10;
    return 2'b00;
  endfunction

  // REGISTER PORT
  // Inputs change at the falling edge of clk_fabric and the outputs are
  // read there, half a period clear of the edge that samples them.
  task automatic bus_transfer(logic write, logic [11:0] address, logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    @(negedge clk_fabric);
    hsel = 1'b1;
    htrans = NONSEQ;
    hwrite = write;
    haddr = address;
    while (hready !== 1'b1)
      @(negedge clk_fabric);

    @(negedge clk_fabric);
    hsel = 1'b0;
    htrans = IDLE;
    hwdata = write ? data : 32'd0;
    while (hready !== 1'b1)
      @(negedge clk_fabric);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    bus_transfer(1'b1, address, data, read_data, error);
    if (error !== 1'b0)
      fail($sformatf("write of %h to %h not accepted (HRESP %b)", data, address, error));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic error;
    bus_transfer(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of %h not accepted (HRESP %b)", address, error));
  endtask

  task automatic load_table();
    for (int word = 0; word < 256; word++)
      write_register(TABLE_ADDR + 12'(4 * word), table_words[word]);
  endtask

  // SAMPLE SOURCE
  // Called at a falling edge of clk_core. The beat is taken at the rising
  // edge after the falling edge that sees s_axis_tready high.
  task automatic send(logic [1:0] marks, logic [255:0] counts);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = marks;
    s_axis_tdata = counts;
    while (s_axis_tready !== 1'b1)
      @(negedge clk_core);
    @(negedge clk_core);
    s_axis_tvalid = 1'b0;
  endtask

  task automatic send_frame_b();
    @(negedge clk_core);
    for (int position = 0; position < POSITIONS; position++)
      send(marks_of(position), frame_b[position]);
  endtask

  // PIXEL SINK
  always @(negedge clk_core) begin
    if (m_axis_tvalid === 1'b1) begin
      if ($isunknown({m_axis_tdata, m_axis_tlast, m_axis_tuser}))
        fail($sformatf("pixel beat %0d has unknown bits", beats));
      if (m_axis_tuser[0] !== (beats % FRAME_BEATS == 0))
        fail($sformatf("pixel beat %0d has TUSER %b, but frames are %0d beats long",
                       beats, m_axis_tuser[0], FRAME_BEATS));
      if (m_axis_tlast !== (beats % ROW_BEATS == ROW_BEATS - 1))
        fail($sformatf("pixel beat %0d has TLAST %b, but rows are %0d beats long",
                       beats, m_axis_tlast, ROW_BEATS));
      if (beats < FRAMES * FRAME_BEATS)
        pixels[beats / FRAME_BEATS][beats % FRAME_BEATS] = m_axis_tdata;
      else
        fail($sformatf("pixel beat %0d beyond the %0d frames sent", beats, FRAMES));
      beats++;
    end
  end

  task automatic wait_beats(int count);
    while (beats < count)
      @(negedge clk_core);
  endtask

  // MAIN
  initial begin
    real         period_ns;
    int unsigned seed;
    logic [31:0] error_flags;
    int          differences;
    int          nonzero;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.1428;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    core_half_ps = longint'(period_ns * 500.0);
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0)
      random_state = 1;
    $display("seed %0d, clk_core %0d ps, frames of %0d x %0d", seed, 2 * core_half_ps, WIDTH, HEIGHT);

    // CLOCKS AND WATCHDOG
    fork
      forever begin
        #(core_half_ps * 1ps);
        clk_core = ~clk_core;
      end
      begin
        #(random_range(0, 19_999) * 1ps);
        forever begin
          #10ns;
          clk_fabric = ~clk_fabric;
        end
      end
      begin
        #(WATCHDOG_NS * 1ns);
        fail($sformatf("watchdog: still running after %0d us, %0d pixel beats out", WATCHDOG_NS / 1000, beats));
        finish_bench();
      end
    join_none

    // RESET
    // Both resets fall before the first clock edge, so that they act on any
    // start state. 24 clk_fabric cycles cover the minimum length of each.
    // rst_fabric_n is released just after a clk_fabric edge, as the system does.
    #1ns;
    rst_core_n = 1'b0;
    rst_fabric_n = 1'b0;
    repeat (24)
      @(posedge clk_fabric);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    @(posedge clk_fabric);
    #1ns;
    rst_fabric_n = 1'b1;

    // SETTINGS AND TABLE
    make_table();
    for (int position = 0; position < POSITIONS; position++)
      frame_b[position] = random_counts();
    write_register(WIDTH_ADDR, WIDTH);
    write_register(HEIGHT_ADDR, HEIGHT);
    load_table();

    // FRAME A
    // Its last positions lie in zone 8, and the frame mark of frame B ends
    // it there. The padding reads no table word, so frame B starts with the
    // cache holding zone 8.
    @(negedge clk_core);
    for (int position = 0; position < ZONE_8_START + ZONE_8_POSITIONS; position++)
      send(marks_of(position), random_counts());

    // FRAME B
    send_frame_b();
    wait_beats(2 * FRAME_BEATS);
    read_register(ERRORS_ADDR, error_flags);
    if (error_flags !== 32'h4)
      fail($sformatf("ERRORS reads %h after frame A, expected only frame_early (00000004)", error_flags));

    // FRAME B AFTER A TABLE WRITE
    // Rewriting the same words clears the cache, so this run reads zone 0
    // from the SRAM.
    load_table();
    send_frame_b();
    wait_beats(3 * FRAME_BEATS);
    repeat (4 * POSITIONS)
      @(negedge clk_core);

    // COMPARE
    differences = 0;
    nonzero = 0;
    for (int beat = 0; beat < FRAME_BEATS; beat++) begin
      if (pixels[2][beat] != 64'd0)
        nonzero++;
      if (pixels[1][beat] !== pixels[2][beat]) begin
        differences++;
        if (differences <= 8)
          fail($sformatf("frame B row %0d columns %0d,%0d: %0d,%0d after frame A, %0d,%0d after the table write",
                         beat / ROW_BEATS, 2 * (beat % ROW_BEATS), 2 * (beat % ROW_BEATS) + 1,
                         pixels[1][beat][31:0], pixels[1][beat][63:32],
                         pixels[2][beat][31:0], pixels[2][beat][63:32]));
      end
    end
    if (differences > 0)
      fail($sformatf("frame B differs in %0d of %0d beats between the two runs", differences, FRAME_BEATS));
    if (nonzero == 0)
      fail("frame B is all zero");
    $display("frame B: %0d beats, %0d with a nonzero pixel, %0d differ", FRAME_BEATS, nonzero, differences);
    finish_bench();
  end

endmodule

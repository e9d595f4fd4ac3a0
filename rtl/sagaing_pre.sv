// Pixel reassignment engine of the detector-array confocal controller.
module sagaing_pre #(
  parameter int LANES = 2
) (
  input  logic          clk_core,
  input  logic          rst_core_n,
  input  logic          clk_fabric,
  input  logic          rst_fabric_n,

  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic [255:0]  s_axis_tdata,
  input  logic [1:0]    s_axis_tuser,

  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic [63:0]   m_axis_tdata,
  output logic          m_axis_tlast,
  output logic [0:0]    m_axis_tuser,

  input  logic          hsel,
  input  logic [11:0]   haddr,
  input  logic [1:0]    htrans,
  input  logic          hwrite,
  input  logic [2:0]    hsize,
  input  logic [2:0]    hburst,
  input  logic [3:0]    hprot,
  input  logic          hmastlock,
  input  logic [31:0]   hwdata,
  input  logic          hready,
  output logic [31:0]   hrdata,
  output logic          hreadyout,
  output logic          hresp,

  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // CORE RESET
  logic core_reset_n;

  reset_sync u_core_reset (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .test_mode(test_mode),
    .rst_n_sync(core_reset_n)
  );

  // REGISTER PORT
  logic         xfer_req;
  logic         xfer_write;
  logic [11:2]  xfer_addr;
  logic [31:0]  xfer_wdata;
  logic         xfer_ack;
  logic [31:0]  xfer_rdata;
  logic         xfer_error;

  ahb_port u_ahb_port (
    .clk(clk_fabric),
    .rst_n(rst_fabric_n),
    .scan_en(scan_en),
    .rst_core_n(rst_core_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .xfer_error(xfer_error)
  );

  // CORE REGISTERS
  logic [9:0]   cfg_width;
  logic [12:0]  cfg_height;
  logic         table_request;
  logic         table_write;
  logic [7:0]   table_address;
  logic [31:0]  table_write_data;
  logic         table_done;
  logic [31:0]  table_read_data;
  logic         frame_open;
  logic         draining;
  logic         output_pending;
  logic         event_line_missing;
  logic         event_line_early;
  logic         event_frame_early;
  logic         event_dropped;

  core_registers #(
    .LANES(LANES)
  ) u_core_registers (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_rdata(xfer_rdata),
    .xfer_error(xfer_error),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .status_frame_open(frame_open),
    .status_draining(draining),
    .status_output_pending(output_pending),
    .event_line_missing(event_line_missing),
    .event_line_early(event_line_early),
    .event_frame_early(event_frame_early),
    .event_dropped(event_dropped)
  );

  // SAMPLE INPUT
  logic                   table_slot;
  logic                   table_slot_next;
  logic                   engine_ready;
  logic                   admit_ok;
  logic [9:0]             frame_width;
  logic [12:0]            frame_height;
  logic                   position_start;
  logic                   frame_done;
  logic                   issue_read;
  logic [7:0]             issue_address;
  logic [LANES-1:0]       lane_valid;
  logic [LANES-1:0][7:0]  lane_count;
  logic                   lane_half;
  logic [2:0]             lane_column_slot;
  logic [2:0]             lane_row_slot;
  logic [5:0]             lane_column_ok;
  logic [5:0]             lane_row_ok;
  logic [9:0]             position_column;
  logic [12:0]            position_line;

  sample_input #(
    .LANES(LANES)
  ) u_sample_input (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .cfg_width(cfg_width),
    .cfg_height(cfg_height),
    .table_slot(table_slot),
    .table_slot_next(table_slot_next),
    .engine_ready(engine_ready),
    .admit_ok(admit_ok),
    .frame_open(frame_open),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .position_start(position_start),
    .frame_done(frame_done),
    .issue_read(issue_read),
    .issue_address(issue_address),
    .lane_valid(lane_valid),
    .lane_count(lane_count),
    .lane_half(lane_half),
    .lane_column_slot(lane_column_slot),
    .lane_row_slot(lane_row_slot),
    .lane_column_ok(lane_column_ok),
    .lane_row_ok(lane_row_ok),
    .event_line_missing(event_line_missing),
    .event_line_early(event_line_early),
    .event_frame_early(event_frame_early),
    .event_dropped(event_dropped),
    .position_column(position_column),
    .position_line(position_line)
  );

  // CALIBRATION TABLE
  logic [31:0] table_word;

  cal_table u_cal_table (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .issue_read(issue_read),
    .issue_address(issue_address),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(table_done),
    .table_read_data(table_read_data),
    .table_slot(table_slot),
    .table_slot_next(table_slot_next),
    .read_data(table_word)
  );

  // ELEMENT LANES
  logic [LANES-1:0][3:0]        product_valid;
  logic [LANES-1:0][3:0][15:0]  product_value;
  logic [LANES-1:0][3:0][5:0]   product_slot;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    element_lane #(
      .LANE(lane),
      .LANES(LANES)
    ) u_element_lane (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .issue_valid(lane_valid[lane]),
      .issue_count(lane_count[lane]),
      .issue_half(lane_half),
      .issue_column_slot(lane_column_slot),
      .issue_row_slot(lane_row_slot),
      .issue_column_ok(lane_column_ok),
      .issue_row_ok(lane_row_ok),
      .table_word(table_word),
      .product_valid(product_valid[lane]),
      .product_value(product_value[lane]),
      .product_slot(product_slot[lane])
    );
  end

  // CROSSBAR
  logic [3:0][LANES-1:0]              accumulate_valid;
  logic [3:0][LANES-1:0][3:0]         accumulate_entry;
  logic [3:0][LANES-1:0][16:0]        accumulate_value;
  logic [3:0][LANES-1:0][LANES-1:0]   accumulate_forward;

  product_crossbar #(
    .LANES(LANES)
  ) u_product_crossbar (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .product_valid(product_valid),
    .product_value(product_value),
    .product_slot(product_slot),
    .accumulate_valid(accumulate_valid),
    .accumulate_entry(accumulate_entry),
    .accumulate_value(accumulate_value),
    .accumulate_forward(accumulate_forward)
  );

  // WINDOW BANKS
  logic [3:0]                   bank_load;
  logic [3:0]                   swap_entry;
  logic [1:0][31:0]             swap_data;
  logic [3:0][31:0]             bank_evict;
  logic [3:0][LANES-1:0]        write_valid;
  logic [3:0][LANES-1:0][3:0]   write_entry;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    window_bank #(
      .LANES(LANES)
    ) u_window_bank (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .accumulate_valid(accumulate_valid[bank]),
      .accumulate_entry(accumulate_entry[bank]),
      .accumulate_value(accumulate_value[bank]),
      .accumulate_forward(accumulate_forward[bank]),
      .swap_load(bank_load[bank]),
      .swap_entry(swap_entry),
      .swap_data(swap_data[bank % 2]),
      .evict_data(bank_evict[bank]),
      .write_valid(write_valid[bank]),
      .write_entry(write_entry[bank])
    );
  end

  // WINDOW SEQUENCER
  logic [6:0]         buffer_read;
  logic [7:0]         buffer_read_word;
  logic [6:0]         buffer_write;
  logic [6:0]         buffer_write_parity;
  logic [7:0]         buffer_write_word;
  logic               buffer_write_half;
  logic [1:0][31:0]   buffer_write_data;
  logic [6:0][63:0]   buffer_read_data;
  logic               pixel_valid;
  logic [31:0]        pixel_data;
  logic               pixel_odd;
  logic               pixel_first;
  logic               pixel_last;
  logic               beat_valid;
  logic [63:0]        beat_data;
  logic               beat_last;
  logic               beat_taken;
  logic [7:0]         tag_valid;
  logic [7:0][12:0]   tag_line;
  logic [7:0][9:0]    tag_column;
  logic [7:0]         swap_busy;

  window_sequencer u_window_sequencer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .position_start(position_start),
    .frame_done(frame_done),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .engine_ready(engine_ready),
    .admit_ok(admit_ok),
    .draining(draining),
    .bank_load(bank_load),
    .swap_entry(swap_entry),
    .swap_data(swap_data),
    .bank_evict(bank_evict),
    .buffer_read(buffer_read),
    .buffer_read_word(buffer_read_word),
    .buffer_write(buffer_write),
    .buffer_write_parity(buffer_write_parity),
    .buffer_write_word(buffer_write_word),
    .buffer_write_half(buffer_write_half),
    .buffer_write_data(buffer_write_data),
    .buffer_read_data(buffer_read_data),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_odd(pixel_odd),
    .pixel_first(pixel_first),
    .pixel_last(pixel_last),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .beat_taken(beat_taken),
    .tag_valid(tag_valid),
    .tag_line(tag_line),
    .tag_column(tag_column),
    .swap_busy(swap_busy)
  );

  // LINE BUFFERS
  line_buffer u_line_buffer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .read_request(buffer_read),
    .read_word(buffer_read_word),
    .write_request(buffer_write),
    .write_parity(buffer_write_parity),
    .write_word(buffer_write_word),
    .write_half(buffer_write_half),
    .write_data(buffer_write_data),
    .read_data(buffer_read_data)
  );

  // PIXEL OUTPUT
  pixel_output u_pixel_output (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .pixel_valid(pixel_valid),
    .pixel_data(pixel_data),
    .pixel_odd(pixel_odd),
    .pixel_first(pixel_first),
    .pixel_last(pixel_last),
    .beat_valid(beat_valid),
    .beat_data(beat_data),
    .beat_last(beat_last),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .beat_taken(beat_taken),
    .pending(output_pending)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = 8'd0;

  // CHECKS
  // Every add must hit a window column that is not being swapped and whose
  // tag is the line of its position and a column within three of it. The
  // position of an add is that of its issue seven cycles earlier, since
  // nothing stalls past the issue.
  logic [6:0][9:0]   check_column;
  logic [6:0][12:0]  check_line;

  always_ff @(posedge clk_core) begin
    check_column <= {check_column[5:0], position_column};
    check_line <= {check_line[5:0], position_line};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_check
    for (genvar port = 0; port < LANES; port++) begin : g_port_check
      logic [2:0]  slot;
      logic [10:0] distance;

      assign slot = {write_entry[bank][port][3:2], 1'(bank / 2)};
      assign distance = {1'b0, tag_column[slot]} - {1'b0, check_column[6]};

      always_ff @(posedge clk_core) begin
        if (core_reset_n & write_valid[bank][port]) begin
          tag_hit_check : assert (tag_valid[slot] & ~swap_busy[slot] & (tag_line[slot] == check_line[6]) & ((distance <= 11'd3) | (distance >= 11'h7fd)));
        end
      end
    end
  end

endmodule

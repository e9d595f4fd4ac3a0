// Sample register, position counters and mark checks of the sample stream.
module sample_input #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic [255:0]           s_axis_tdata,
  input  logic [1:0]             s_axis_tuser,

  input  logic [9:0]             cfg_width,
  input  logic [12:0]            cfg_height,

  input  logic                   table_slot,
  input  logic                   table_slot_next,
  input  logic                   engine_ready,
  input  logic                   admit_ok,

  output logic                   frame_open,
  output logic [9:0]             frame_width,
  output logic [12:0]            frame_height,
  output logic                   position_start,
  output logic                   frame_done,

  output logic                   issue_read,
  output logic [7:0]             issue_address,

  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][7:0]  lane_count,
  output logic                   lane_half,
  output logic [2:0]             lane_column_slot,
  output logic [2:0]             lane_row_slot,
  output logic [5:0]             lane_column_ok,
  output logic [5:0]             lane_row_ok,

  output logic                   event_line_missing,
  output logic                   event_line_early,
  output logic                   event_frame_early,
  output logic                   event_dropped,

  output logic [9:0]             position_column,
  output logic [12:0]            position_line
);

  localparam int PAIRS = 32 / LANES;
  localparam int PAIR_BITS = $clog2(PAIRS);
  localparam logic [PAIR_BITS-1:0] LAST_PAIR = PAIR_BITS'(PAIRS - 1);

  logic                    unit_enable;
  logic                    unit_clk;
  logic                    sample_clk;
  logic                    issue_clk;

  logic                    accept;
  logic                    held;
  logic [255:0]            sample_data;
  logic [1:0]              sample_user;
  logic [9:0]              pending_width;
  logic [12:0]             pending_height;

  logic                    active;
  logic                    pad;
  logic [PAIR_BITS-1:0]    pair;
  logic                    pad_line;
  logic                    pad_frame;
  logic [9:0]              column;
  logic [9:0]              columns_left;
  logic [12:0]             line;
  logic [12:0]             lines_left;
  logic [2:0]              running_slot;
  logic [1:0]              zone_column;
  logic [9:0]              zone_column_rest;
  logic [1:0]              zone_row;
  logic [12:0]             zone_row_rest;
  logic [10:0]             column_rest_step;
  logic [13:0]             row_rest_step;

  logic                    pad_mode;
  logic                    line_start;
  logic                    beat_frame_mark;
  logic                    beat_line_mark;
  logic                    drop;
  logic                    start_open;
  logic                    start_position;
  logic                    start_pad;
  logic                    start;
  logic                    enter_pad_line;
  logic                    enter_pad_frame;
  logic                    issue;
  logic [PAIR_BITS-1:0]    pair_current;
  logic                    pad_current;
  logic                    finish;
  logic                    consume;
  logic                    last_position;
  logic                    frame_end;
  logic                    line_end;
  logic                    active_next;
  logic                    pad_next;
  logic [PAIR_BITS-1:0]    pair_next;
  logic                    frame_open_next;
  logic                    ready_next;
  logic [LANES-1:0][7:0]   counts;
  logic [LANES-1:0]        counts_present;
  logic [3:0]              zone;

  // UNIT CLOCK GATE
  assign unit_enable = s_axis_tvalid | held | active | (|lane_valid) | position_start | frame_done | event_line_missing | event_line_early | event_frame_early | event_dropped | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // SAMPLE REGISTER
  assign accept = s_axis_tvalid & s_axis_tready;

  clock_gate u_sample_gate (
    .clk(unit_clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_data <= s_axis_tdata;
    sample_user <= s_axis_tuser;
  end

  // Settings of a frame are those of the cycle its first beat is accepted
  always_ff @(posedge sample_clk) begin
    if (s_axis_tuser[0]) begin
      pending_width <= cfg_width;
      pending_height <= cfg_height;
    end
  end

  // MARK CHECKS
  // A waiting beat is examined only while no position issues, so the
  // counters then describe the position that the beat would take.
  assign pad_mode = pad_line | pad_frame;
  assign line_start = (column == 10'd0);
  assign beat_frame_mark = sample_user[0];
  assign beat_line_mark = sample_user[1];

  assign drop = ~active & held & ~frame_open & ~beat_frame_mark;
  assign start_open = ~active & held & ~frame_open & beat_frame_mark & engine_ready & admit_ok;
  assign enter_pad_frame = ~active & held & frame_open & ~pad_mode & beat_frame_mark;
  assign enter_pad_line = ~active & held & frame_open & ~pad_mode & ~beat_frame_mark & beat_line_mark & ~line_start;
  assign start_position = ~active & held & frame_open & ~pad_mode & ~beat_frame_mark & (~beat_line_mark | line_start) & admit_ok;
  assign start_pad = ~active & frame_open & pad_mode & admit_ok;
  assign start = start_open | start_position | start_pad;

  // PAIR ISSUE
  // A table slot, granted one cycle ahead, takes the place of one pair.
  assign pair_current = active ? pair : '0;
  assign pad_current = active ? pad : start_pad;
  assign issue = (active | start) & ~table_slot;
  assign finish = issue & (pair_current == LAST_PAIR);
  assign consume = drop | (finish & ~pad_current);
  assign last_position = (columns_left == 10'd0) & (lines_left == 13'd0);
  assign line_end = finish & (columns_left == 10'd0);
  assign frame_end = finish & last_position;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      active <= 1'b0;
      pad <= 1'b0;
      pair <= '0;
    end else begin
      if (accept)
        held <= 1'b1;
      else if (consume)
        held <= 1'b0;
      active <= active_next;
      if (start)
        pad <= start_pad;
      pair <= pair_next;
    end
  end

  // READY PREDICTION
  // The ready register must be high exactly when the sample register is
  // free at the end of its cycle: it is empty, or its beat issues its last
  // pair then. The last position of a frame keeps it low until the drain ends.
  assign active_next = ~finish & (active | start);
  assign pad_next = active ? pad : start_pad;
  assign pair_next = issue ? pair_current + 1'b1 : pair_current;
  assign frame_open_next = (frame_open & ~frame_end) | start_open;

  always_comb begin
    if (accept)
      ready_next = 1'b0;
    else if (held & ~consume)
      ready_next = active_next & ~pad_next & (pair_next == LAST_PAIR) & ~table_slot_next & ~last_position & admit_ok;
    else if (frame_open_next)
      ready_next = admit_ok;
    else
      ready_next = engine_ready;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ready_next;
  end

  // FRAME STATE AND PADDING
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open <= 1'b0;
      pad_line <= 1'b0;
      pad_frame <= 1'b0;
    end else begin
      if (start_open)
        frame_open <= 1'b1;
      else if (frame_end)
        frame_open <= 1'b0;

      if (enter_pad_line)
        pad_line <= 1'b1;
      else if (line_end)
        pad_line <= 1'b0;

      if (enter_pad_frame)
        pad_frame <= 1'b1;
      else if (frame_end)
        pad_frame <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (start_open) begin
      frame_width <= pending_width;
      frame_height <= pending_height;
    end
  end

  // POSITION COUNTERS
  // Between frames the counters rest at position (0, 0) with the distances
  // to the far edges at their maximum, which gives the right edge flags for
  // the first pair of a frame before its settings are loaded.
  assign column_rest_step = {1'b0, zone_column_rest} + 11'd4;
  assign row_rest_step = {1'b0, zone_row_rest} + 14'd4;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      column <= 10'd0;
      columns_left <= '1;
      line <= 13'd0;
      lines_left <= '1;
      running_slot <= 3'd0;
      zone_column <= 2'd0;
      zone_column_rest <= 10'd0;
      zone_row <= 2'd0;
      zone_row_rest <= 13'd0;
    end else if (start_open) begin
      columns_left <= pending_width - 10'd1;
      lines_left <= pending_height - 13'd1;
    end else if (frame_end) begin
      column <= 10'd0;
      columns_left <= '1;
      line <= 13'd0;
      lines_left <= '1;
      running_slot <= 3'd0;
      zone_column <= 2'd0;
      zone_column_rest <= 10'd0;
      zone_row <= 2'd0;
      zone_row_rest <= 13'd0;
    end else if (line_end) begin
      column <= 10'd0;
      columns_left <= frame_width - 10'd1;
      line <= line + 13'd1;
      lines_left <= lines_left - 13'd1;
      running_slot <= running_slot + 3'd1;
      zone_column <= 2'd0;
      zone_column_rest <= 10'd0;
      if (row_rest_step >= {1'b0, frame_height}) begin
        zone_row <= zone_row + 2'd1;
        zone_row_rest <= 13'(row_rest_step - {1'b0, frame_height});
      end else begin
        zone_row_rest <= row_rest_step[12:0];
      end
    end else if (finish) begin
      column <= column + 10'd1;
      columns_left <= columns_left - 10'd1;
      running_slot <= running_slot + 3'd1;
      if (column_rest_step >= {1'b0, frame_width}) begin
        zone_column <= zone_column + 2'd1;
        zone_column_rest <= 10'(column_rest_step - {1'b0, frame_width});
      end else begin
        zone_column_rest <= column_rest_step[9:0];
      end
    end
  end

  assign position_column = column;
  assign position_line = line;

  // PAIR SELECT
  assign zone = {zone_row, zone_column};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_count
    assign counts[lane] = sample_data[8 * (LANES * int'(pair_current) + lane) +: 8];
    assign counts_present[lane] = (counts[lane] != 8'd0);
  end

  if (LANES == 2) begin : g_pair_address
    assign issue_address = {zone, pair_current};
  end else begin : g_single_address
    assign issue_address = {zone, pair_current[PAIR_BITS-1:1]};
  end

  // Pads and zero counts make no products, so they read no table word
  assign issue_read = issue & ~pad_current & (|counts_present);

  // TABLE ACCESS STAGE SIDEBAND
  clock_gate u_issue_gate (
    .clk(unit_clk),
    .enable(issue_read),
    .test_enable(scan_en),
    .gated_clk(issue_clk)
  );

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      lane_valid <= '0;
    else
      lane_valid <= issue_read ? counts_present : '0;
  end

  always_ff @(posedge issue_clk) begin
    lane_count <= counts;
    lane_half <= pair_current[0];
    lane_column_slot <= running_slot;
    lane_row_slot <= line[2:0];
    lane_column_ok[0] <= (column >= 10'd1);
    lane_column_ok[1] <= (column >= 10'd2);
    lane_column_ok[2] <= (column >= 10'd3);
    lane_column_ok[3] <= (columns_left >= 10'd1);
    lane_column_ok[4] <= (columns_left >= 10'd2);
    lane_column_ok[5] <= (columns_left >= 10'd3);
    lane_row_ok[0] <= (line >= 13'd1);
    lane_row_ok[1] <= (line >= 13'd2);
    lane_row_ok[2] <= (line >= 13'd3);
    lane_row_ok[3] <= (lines_left >= 13'd1);
    lane_row_ok[4] <= (lines_left >= 13'd2);
    lane_row_ok[5] <= (lines_left >= 13'd3);
  end

  // SEQUENCER PULSES AND EVENTS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      position_start <= 1'b0;
      frame_done <= 1'b0;
      event_line_missing <= 1'b0;
      event_line_early <= 1'b0;
      event_frame_early <= 1'b0;
      event_dropped <= 1'b0;
    end else begin
      position_start <= issue & (pair_current == '0);
      frame_done <= frame_end;
      event_line_missing <= start_position & line_start & ~beat_line_mark;
      event_line_early <= enter_pad_line;
      event_frame_early <= enter_pad_frame;
      event_dropped <= drop;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n & accept)
      sample_load_check : assert (~held | consume);
  end

endmodule

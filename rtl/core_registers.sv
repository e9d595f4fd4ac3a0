// Register map of the engine and the core half of the register-port handshake.
module core_registers #(
  parameter int LANES = 2
) (
  input  logic        clk,          // clk_core trunk
  input  logic        rst_n,        // synchronized engine reset
  input  logic        scan_en,
  input  logic        xfer_req,
  input  logic        xfer_write,
  input  logic [11:2] xfer_addr,
  input  logic [31:0] xfer_wdata,
  output logic        xfer_ack,
  output logic [31:0] xfer_rdata,
  output logic        xfer_error,
  output logic [9:0]  cfg_width,
  output logic [12:0] cfg_height,
  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_address,
  output logic [31:0] table_write_data,
  input  logic        table_done,
  input  logic [31:0] table_read_data,
  input  logic        status_frame_open,
  input  logic        status_draining,
  input  logic        status_output_pending,
  input  logic        event_line_missing,
  input  logic        event_line_early,
  input  logic        event_frame_early,
  input  logic        event_dropped
);

  localparam logic [31:0] ID_VALUE = 32'h5052_0100 | 32'(LANES);

  typedef enum logic [2:0] {
    IDLE,
    ACCESS,
    TABLE_WAIT,
    ANSWER,
    RELEASE
  } state_type;

  state_type   state;
  state_type   state_next;
  logic        request_seen;
  logic        start;
  logic        access;
  logic        table_finish;

  logic        command_write;
  logic [7:0]  command_index;
  logic [31:0] command_data;
  logic        select_id;
  logic        select_width;
  logic        select_height;
  logic        select_status;
  logic        select_errors;
  logic        select_dropped;
  logic        select_table;

  logic        width_valid;
  logic        height_valid;
  logic        offsets_valid;
  logic [7:0]  offset;
  logic        mapped;
  logic        refused;
  logic        access_error;
  logic        table_go;
  logic [31:0] read_value;

  logic [3:0]  errors;
  logic [3:0]  errors_set;
  logic [3:0]  errors_clear;
  logic [31:0] dropped;
  logic        event_any;

  logic        unit_enable;
  logic        answer_load;
  logic        width_load;
  logic        height_load;
  logic        errors_write;
  logic        errors_load;
  logic        dropped_write;
  logic        dropped_load;

  logic        unit_clk;
  logic        command_clk;
  logic        answer_clk;
  logic        width_clk;
  logic        height_clk;
  logic        errors_clk;
  logic        dropped_clk;

  // REQUEST SYNCHRONIZER
  sync_cell u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_req),
    .q(request_seen)
  );

  // HANDSHAKE
  assign start = (state == IDLE) & request_seen;
  assign access = (state == ACCESS);
  assign table_finish = (state == TABLE_WAIT) & table_done;

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (request_seen)
          state_next = ACCESS;
      end
      ACCESS: begin
        if (table_go)
          state_next = TABLE_WAIT;
        else
          state_next = ANSWER;
      end
      TABLE_WAIT: begin
        if (table_done)
          state_next = ANSWER;
      end
      ANSWER: begin
        state_next = RELEASE;
      end
      RELEASE: begin
        if (!request_seen)
          state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      xfer_ack <= 1'b0;
      table_request <= 1'b0;
    end else begin
      state <= state_next;
      xfer_ack <= (state_next == RELEASE);
      table_request <= (state_next == TABLE_WAIT);
    end
  end

  // UNIT CLOCK GATE
  // Reset opens the gates of registers with a reset value, so that value
  // also loads when a simulation holds reset from time zero.
  assign event_any = event_line_missing | event_line_early | event_frame_early | event_dropped;
  assign unit_enable = start | access | table_finish | event_any | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // COMMAND CAPTURE
  // The held words cross here once, so the fabric side may reload them
  // while the engine still serves a table access.
  clock_gate u_command_gate (
    .clk(unit_clk),
    .enable(start),
    .test_enable(scan_en),
    .gated_clk(command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_write <= xfer_write;
    command_index <= xfer_addr[9:2];
    command_data <= xfer_wdata;
    select_id <= (xfer_addr == 10'h000);
    select_width <= (xfer_addr == 10'h001);
    select_height <= (xfer_addr == 10'h002);
    select_status <= (xfer_addr == 10'h003);
    select_errors <= (xfer_addr == 10'h004);
    select_dropped <= (xfer_addr == 10'h005);
    select_table <= (xfer_addr[11:10] == 2'b01);
  end

  // RANGE CHECKS
  assign width_valid = (command_data >= 32'd16) & (command_data <= 32'd512) & ~command_data[0];
  assign height_valid = (command_data >= 32'd8) & (command_data <= 32'd4096);

  // Offsets -48..+48 are the bytes 0..48 and 208..255.
  always_comb begin
    offsets_valid = 1'b1;
    offset = 8'd0;
    for (int field = 0; field < 4; field++) begin
      offset = command_data[8*field +: 8];
      if ((offset > 8'd48) && (offset < 8'd208))
        offsets_valid = 1'b0;
    end
  end

  // ACCESS DECODE
  assign mapped = select_id | select_width | select_height | select_status | select_errors | select_dropped | select_table;
  assign refused = command_write & (select_id | select_status | (select_width & ~width_valid) | (select_height & ~height_valid) | (select_table & ~offsets_valid));
  assign access_error = ~mapped | refused;
  assign table_go = access & select_table & ~refused;

  always_comb begin
    read_value = 32'd0;
    if (select_id)
      read_value = ID_VALUE;
    if (select_width)
      read_value = {22'd0, cfg_width};
    if (select_height)
      read_value = {19'd0, cfg_height};
    if (select_status)
      read_value = {29'd0, status_output_pending, status_draining, status_frame_open};
    if (select_errors)
      read_value = {28'd0, errors};
    if (select_dropped)
      read_value = dropped;
  end

  // TABLE ACCESS
  assign table_write = command_write;
  assign table_address = command_index;
  assign table_write_data = command_data;

  // ANSWER
  assign answer_load = (access & ~table_go) | table_finish;

  clock_gate u_answer_gate (
    .clk(unit_clk),
    .enable(answer_load),
    .test_enable(scan_en),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (state == TABLE_WAIT) begin
      xfer_rdata <= table_read_data;
      xfer_error <= 1'b0;
    end else begin
      xfer_rdata <= read_value;
      xfer_error <= access_error;
    end
  end

  // FRAME SETTINGS
  assign width_load = (access & command_write & select_width & width_valid) | ~rst_n;
  assign height_load = (access & command_write & select_height & height_valid) | ~rst_n;

  clock_gate u_width_gate (
    .clk(unit_clk),
    .enable(width_load),
    .test_enable(scan_en),
    .gated_clk(width_clk)
  );

  always_ff @(posedge width_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_width <= 10'd512;
    else
      cfg_width <= command_data[9:0];
  end

  clock_gate u_height_gate (
    .clk(unit_clk),
    .enable(height_load),
    .test_enable(scan_en),
    .gated_clk(height_clk)
  );

  always_ff @(posedge height_clk or negedge rst_n) begin
    if (!rst_n)
      cfg_height <= 13'd512;
    else
      cfg_height <= command_data[12:0];
  end

  // ERROR FLAGS
  // A new error in the cycle of a clearing write keeps its bit set.
  assign errors_write = access & command_write & select_errors;
  assign errors_set = {event_dropped, event_frame_early, event_line_early, event_line_missing};
  assign errors_clear = errors_write ? command_data[3:0] : 4'd0;
  assign errors_load = errors_write | event_any | ~rst_n;

  clock_gate u_errors_gate (
    .clk(unit_clk),
    .enable(errors_load),
    .test_enable(scan_en),
    .gated_clk(errors_clk)
  );

  always_ff @(posedge errors_clk or negedge rst_n) begin
    if (!rst_n)
      errors <= 4'd0;
    else
      errors <= (errors & ~errors_clear) | errors_set;
  end

  // DROPPED COUNTER
  // A write clears the count and wins over a drop in the same cycle.
  assign dropped_write = access & command_write & select_dropped;
  assign dropped_load = dropped_write | event_dropped | ~rst_n;

  clock_gate u_dropped_gate (
    .clk(unit_clk),
    .enable(dropped_load),
    .test_enable(scan_en),
    .gated_clk(dropped_clk)
  );

  always_ff @(posedge dropped_clk or negedge rst_n) begin
    if (!rst_n)
      dropped <= 32'd0;
    else if (dropped_write)
      dropped <= 32'd0;
    else
      dropped <= dropped + 32'd1;
  end

endmodule

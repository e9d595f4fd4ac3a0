// Calibration table SRAM shared by the lane reads and the register port.
module cal_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        issue_read,
  input  logic [7:0]  issue_address,

  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_done,
  output logic [31:0] table_read_data,

  output logic        table_slot,
  output logic        table_slot_next,
  output logic [31:0] read_data
);

  logic        unit_enable;
  logic        unit_clk;
  logic        pin_clk;
  logic        capture_clk;
  logic        served;
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;
  logic [31:0] memory_output;
  logic        read_access;
  logic        read_return;
  logic        slot_access;
  logic        slot_return;

  // UNIT CLOCK GATE
  assign unit_enable = issue_read | table_request | served | table_slot | memory_enable | read_access | read_return | slot_access | slot_return | table_done | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // SLOT GRANT
  // A request is granted once, one cycle ahead of its slot, and stays
  // served until the register side drops it after the done pulse.
  assign table_slot_next = table_request & ~served;

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      served <= 1'b0;
      table_slot <= 1'b0;
    end else begin
      served <= table_request & (served | table_slot_next);
      table_slot <= table_slot_next;
    end
  end

  // PIN REGISTERS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
    end else begin
      memory_enable <= table_slot | issue_read;
      memory_write <= table_slot & table_write;
    end
  end

  clock_gate u_pin_gate (
    .clk(unit_clk),
    .enable(table_slot | issue_read),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    memory_address <= table_slot ? table_address : issue_address;
    memory_data <= table_write_data;
  end

  sram_256x32 u_memory (
    .clk(unit_clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(memory_data),
    .write_mask('1),
    .read_data(memory_output)
  );

  // READ CAPTURE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_access <= 1'b0;
      read_return <= 1'b0;
      slot_access <= 1'b0;
      slot_return <= 1'b0;
      table_done <= 1'b0;
    end else begin
      read_access <= (table_slot & ~table_write) | issue_read;
      read_return <= read_access;
      slot_access <= table_slot;
      slot_return <= slot_access;
      table_done <= slot_return;
    end
  end

  clock_gate u_capture_gate (
    .clk(unit_clk),
    .enable(read_return),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= memory_output;
  end

  assign table_read_data = read_data;

endmodule

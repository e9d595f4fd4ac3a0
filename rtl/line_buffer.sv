// Seven line-buffer SRAMs with their pin registers and read capture.
module line_buffer (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [6:0]        read_request,
  input  logic [7:0]        read_word,
  input  logic [6:0]        write_request,
  input  logic [6:0]        write_parity,
  input  logic [7:0]        write_word,
  input  logic              write_half,
  input  logic [1:0][31:0]  write_data,

  output logic [6:0][63:0]  read_data
);

  logic              unit_enable;
  logic              unit_clk;
  logic              stage_clk;
  logic [6:0]        memory_enable;
  logic [6:0]        read_access;
  logic [6:0]        read_return;

  logic [6:0]        staged_read;
  logic [7:0]        staged_read_word;
  logic [6:0]        staged_write;
  logic [6:0]        staged_parity;
  logic [7:0]        staged_write_word;
  logic              staged_half;
  logic [1:0][31:0]  staged_data;

  // UNIT CLOCK GATE
  assign unit_enable = (|read_request) | (|write_request) | (|staged_read) | (|staged_write) | (|memory_enable) | (|read_access) | (|read_return) | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // REQUEST STAGE
  // The sequencer's requests are registered before they travel to the
  // channels, so the decode and the wire to the pin registers take a cycle
  // each. Every access moves one cycle later, reads and writes alike.
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      staged_read <= 7'd0;
      staged_write <= 7'd0;
    end else begin
      staged_read <= read_request;
      staged_write <= write_request;
    end
  end

  clock_gate u_stage_gate (
    .clk(unit_clk),
    .enable((|read_request) | (|write_request)),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged_read_word <= read_word;
    staged_parity <= write_parity;
    staged_write_word <= write_word;
    staged_half <= write_half;
    staged_data <= write_data;
  end

  for (genvar buffer = 0; buffer < 7; buffer++) begin : g_buffer
    logic        request;
    logic        memory_write;
    logic [7:0]  address;
    logic [31:0] data;
    logic        mask_high;
    logic        mask_low;
    logic [63:0] memory_output;
    logic [63:0] captured;
    logic        address_clk;
    logic        data_clk;
    logic        capture_clk;
    logic        enable_register;
    logic        access_register;
    logic        return_register;

    assign request = staged_read[buffer] | staged_write[buffer];

    // PIN CONTROL
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_register <= 1'b0;
        memory_write <= 1'b0;
        access_register <= 1'b0;
        return_register <= 1'b0;
      end else begin
        enable_register <= request;
        memory_write <= staged_write[buffer];
        access_register <= staged_read[buffer] & ~staged_write[buffer];
        return_register <= access_register;
      end
    end

    assign memory_enable[buffer] = enable_register;
    assign read_access[buffer] = access_register;
    assign read_return[buffer] = return_register;

    // PIN ADDRESS
    clock_gate u_address_gate (
      .clk(unit_clk),
      .enable(request),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= staged_write[buffer] ? staged_write_word : staged_read_word;
    end

    // PIN DATA AND MASK
    // One pixel is written into the half given by the column bit 0, so the
    // data is replicated at the pins and the mask picks the half.
    clock_gate u_data_gate (
      .clk(unit_clk),
      .enable(staged_write[buffer]),
      .test_enable(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= staged_data[staged_parity[buffer]];
      mask_high <= staged_half;
      mask_low <= ~staged_half;
    end

    sram_256x64 u_memory (
      .clk(unit_clk),
      .enable(enable_register),
      .write(memory_write),
      .address(address),
      .write_data({data, data}),
      .write_mask({{32{mask_high}}, {32{mask_low}}}),
      .read_data(memory_output)
    );

    // READ CAPTURE
    clock_gate u_capture_gate (
      .clk(unit_clk),
      .enable(return_register),
      .test_enable(scan_en),
      .gated_clk(capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= memory_output;
    end

    assign read_data[buffer] = captured;

    // CHECKS
    always_ff @(posedge clk) begin
      if (rst_n)
        single_access_check : assert (~(staged_read[buffer] & staged_write[buffer]));
    end
  end

endmodule

// Pixel pairing, output FIFO and the registered pixel stream.
module pixel_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pixel_valid,
  input  logic [31:0]  pixel_data,
  input  logic         pixel_odd,
  input  logic         pixel_first,
  input  logic         pixel_last,

  input  logic         beat_valid,
  input  logic [63:0]  beat_data,
  input  logic         beat_last,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [0:0]   m_axis_tuser,

  output logic         beat_taken,
  output logic         pending
);

  localparam int DEPTH = 8;

  logic               unit_enable;
  logic               unit_clk;
  logic               input_clk;
  logic               even_clk;
  logic               output_clk;

  logic               input_valid;
  logic [31:0]        input_data;
  logic               input_odd;
  logic               input_first;
  logic               input_last;
  logic               even_valid;
  logic [31:0]        even_data;
  logic               even_first;

  logic               push;
  logic [65:0]        push_word;
  logic               pop;
  logic [2:0]         write_pointer;
  logic [2:0]         read_pointer;
  logic [3:0]         count;
  logic [65:0]        fifo [DEPTH];
  logic [65:0]        head;

  // UNIT CLOCK GATE
  assign unit_enable = pixel_valid | beat_valid | input_valid | (count != 4'd0) | m_axis_tvalid | beat_taken | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // PIXEL INPUT REGISTER
  clock_gate u_input_gate (
    .clk(unit_clk),
    .enable(pixel_valid),
    .test_enable(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= pixel_data;
    input_odd <= pixel_odd;
    input_first <= pixel_first;
    input_last <= pixel_last;
  end

  // PAIRING
  clock_gate u_even_gate (
    .clk(unit_clk),
    .enable(input_valid & ~input_odd),
    .test_enable(scan_en),
    .gated_clk(even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_data <= input_data;
    even_first <= input_first;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      even_valid <= 1'b0;
    end else begin
      input_valid <= pixel_valid;
      if (input_valid)
        even_valid <= ~input_odd;
    end
  end

  // Drain beats never meet a pixel pair, because the drain reads start
  // after the last eviction of the frame.
  assign push = (input_valid & input_odd) | beat_valid;

  always_comb begin
    if (beat_valid)
      push_word = {1'b0, beat_last, beat_data};
    else
      push_word = {even_first, input_last, input_data, even_data};
  end

  // FIFO
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk(unit_clk),
      .enable(push & (write_pointer == 3'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [65:0] word;

    always_ff @(posedge entry_clk) begin
      word <= push_word;
    end

    assign fifo[entry] = word;
  end

  assign head = fifo[read_pointer];
  assign pop = (count != 4'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 3'd1;
      if (pop)
        read_pointer <= read_pointer + 3'd1;
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      beat_taken <= 1'b0;
    end else begin
      m_axis_tvalid <= pop | (m_axis_tvalid & ~m_axis_tready);
      beat_taken <= m_axis_tvalid & m_axis_tready;
    end
  end

  clock_gate u_output_gate (
    .clk(unit_clk),
    .enable(pop | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  // Marks take a reset so that no control output is unknown after reset
  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tlast <= 1'b0;
      m_axis_tuser <= 1'b0;
    end else begin
      m_axis_tlast <= head[64];
      m_axis_tuser <= head[65];
    end
  end

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= head[63:0];
  end

  assign pending = m_axis_tvalid | (count != 4'd0) | even_valid | input_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      single_push_check : assert (~(beat_valid & input_valid & input_odd));
      fifo_room_check : assert (~push | (count != 4'(DEPTH)) | pop);
    end
  end

endmodule

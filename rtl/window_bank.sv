// Sixteen window accumulators of one row and column parity.
module window_bank #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic [LANES-1:0]            accumulate_valid,
  input  logic [LANES-1:0][3:0]       accumulate_entry,
  input  logic [LANES-1:0][16:0]      accumulate_value,
  input  logic [LANES-1:0][LANES-1:0] accumulate_forward,

  input  logic                        swap_load,
  input  logic [3:0]                  swap_entry,
  input  logic [31:0]                 swap_data,
  output logic [31:0]                 evict_data,

  output logic [LANES-1:0]            write_valid,
  output logic [LANES-1:0][3:0]       write_entry
);

  logic                         unit_enable;
  logic                         unit_clk;
  logic [LANES-1:0]             port_clk;
  logic [LANES-1:0][16:0]       add_value;
  logic [LANES-1:0][31:0]       operand;
  logic [LANES-1:0][31:0]       operand_next;
  logic [LANES-1:0][31:0]       sum;
  logic [31:0]                  entries [16];

  // UNIT CLOCK GATE
  assign unit_enable = (|accumulate_valid) | (|write_valid) | swap_load | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // ADD STAGE VALID
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      write_valid <= '0;
    else
      write_valid <= accumulate_valid;
  end

  // ACCUMULATE PORTS
  for (genvar port = 0; port < LANES; port++) begin : g_port

    // Operand read, or the sum of the add stage when it writes the same entry
    always_comb begin
      operand_next[port] = entries[accumulate_entry[port]];
      for (int source = 0; source < LANES; source++) begin
        if (accumulate_forward[port][source])
          operand_next[port] = sum[source];
      end
    end

    clock_gate u_port_gate (
      .clk(unit_clk),
      .enable(accumulate_valid[port]),
      .test_enable(scan_en),
      .gated_clk(port_clk[port])
    );

    logic [3:0]  port_entry;
    logic [16:0] port_value;
    logic [31:0] port_operand;

    always_ff @(posedge port_clk[port]) begin
      port_entry <= accumulate_entry[port];
      port_value <= accumulate_value[port];
      port_operand <= operand_next[port];
    end

    assign write_entry[port] = port_entry;
    assign add_value[port] = port_value;
    assign operand[port] = port_operand;

    // One-cycle loop: add, forward, operand register
    assign sum[port] = operand[port] + {15'd0, add_value[port]};

  end

  // ENTRIES
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    logic        entry_write;
    logic [31:0] entry_next;
    logic        entry_clk;

    // Accumulates and swaps never meet on an entry, so the order is free
    always_comb begin
      entry_write = swap_load & (swap_entry == 4'(entry));
      entry_next = swap_data;
      for (int port = 0; port < LANES; port++) begin
        if (write_valid[port] & (write_entry[port] == 4'(entry))) begin
          entry_write = 1'b1;
          entry_next = sum[port];
        end
      end
    end

    clock_gate u_entry_gate (
      .clk(unit_clk),
      .enable(entry_write),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [31:0] value;

    always_ff @(posedge entry_clk) begin
      value <= entry_next;
    end

    assign entries[entry] = value;
  end

  // EVICT READ
  assign evict_data = entries[swap_entry];

endmodule

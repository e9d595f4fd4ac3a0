// Routes lane products to their window banks and merges products on one pixel.
module product_crossbar #(
  parameter int LANES = 2
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [LANES-1:0][3:0]                 product_valid,
  input  logic [LANES-1:0][3:0][15:0]           product_value,
  input  logic [LANES-1:0][3:0][5:0]            product_slot,

  output logic [3:0][LANES-1:0]                 accumulate_valid,
  output logic [3:0][LANES-1:0][3:0]            accumulate_entry,
  output logic [3:0][LANES-1:0][16:0]           accumulate_value,
  output logic [3:0][LANES-1:0][LANES-1:0]      accumulate_forward
);

  logic unit_enable;
  logic unit_clk;

  // UNIT CLOCK GATE
  assign unit_enable = (|product_valid) | (|accumulate_valid) | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic [1:0] BANK = 2'(bank);

    logic [LANES-1:0]                 pick_valid;
    logic [LANES-1:0][3:0]            pick_entry;
    logic [LANES-1:0][16:0]           pick_value;
    logic [LANES-1:0]                 next_valid;
    logic [LANES-1:0][16:0]           next_value;
    logic [LANES-1:0][LANES-1:0]      next_forward;
    logic [LANES-1:0]                 port_clk;
    logic [LANES-1:0]                 bank_valid;
    logic [LANES-1:0][3:0]            bank_entry;
    logic [LANES-1:0][16:0]           bank_value;
    logic [LANES-1:0][LANES-1:0]      bank_forward;

    // BANK SELECT
    // Product i+2j of a lane sits one column i and one row j past product 0,
    // so the parities of product 0 pick the product for this bank.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      logic [1:0] pick;
      logic [3:0] picked;
      logic [5:0] slot;

      assign pick[0] = BANK[1] ^ product_slot[lane][0][3];
      assign pick[1] = BANK[0] ^ product_slot[lane][0][0];
      assign slot = product_slot[lane][pick];

      // Slots take no reset, so the valid is an and-or that reads 0 while
      // no product is valid
      for (genvar k = 0; k < 4; k++) begin : g_pick
        assign picked[k] = product_valid[lane][k] & (pick == 2'(k));
      end

      assign pick_valid[lane] = |picked;
      assign pick_entry[lane] = {slot[5:4], slot[2:1]};
      assign pick_value[lane] = {1'b0, product_value[lane][pick]};
    end

    // SAME PIXEL MERGE
    if (LANES == 2) begin : g_merge
      logic same;

      assign same = pick_valid[0] & pick_valid[1] & (pick_entry[0] == pick_entry[1]);
      assign next_valid[0] = pick_valid[0];
      assign next_valid[1] = pick_valid[1] & ~same;
      assign next_value[0] = same ? pick_value[0] + pick_value[1] : pick_value[0];
      assign next_value[1] = pick_value[1];
    end else begin : g_single
      assign next_valid = pick_valid;
      assign next_value = pick_value;
    end

    // FORWARD FLAGS
    // An update forwards from the add stage when the update before it,
    // now entering the operand stage, writes the same entry.
    for (genvar port = 0; port < LANES; port++) begin : g_forward
      for (genvar source = 0; source < LANES; source++) begin : g_source
        assign next_forward[port][source] = bank_valid[source] & (pick_entry[port] == bank_entry[source]);
      end
    end

    // OPERAND STAGE REGISTERS
    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n)
        bank_valid <= '0;
      else
        bank_valid <= next_valid;
    end

    for (genvar port = 0; port < LANES; port++) begin : g_port
      clock_gate u_port_gate (
        .clk(unit_clk),
        .enable(next_valid[port]),
        .test_enable(scan_en),
        .gated_clk(port_clk[port])
      );

      logic [3:0]        port_entry;
      logic [16:0]       port_value;
      logic [LANES-1:0]  port_forward;

      always_ff @(posedge port_clk[port]) begin
        port_entry <= pick_entry[port];
        port_value <= next_value[port];
        port_forward <= next_forward[port];
      end

      assign bank_entry[port] = port_entry;
      assign bank_value[port] = port_value;
      assign bank_forward[port] = port_forward;
    end

    assign accumulate_valid[bank] = bank_valid;
    assign accumulate_entry[bank] = bank_entry;
    assign accumulate_value[bank] = bank_value;
    assign accumulate_forward[bank] = bank_forward;
  end

endmodule

// Offset decode, bilinear weights and the four products of one element per cycle.
module element_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 issue_valid,
  input  logic [7:0]           issue_count,
  input  logic                 issue_half,
  input  logic [2:0]           issue_column_slot,
  input  logic [2:0]           issue_row_slot,
  input  logic [5:0]           issue_column_ok,
  input  logic [5:0]           issue_row_ok,

  input  logic [31:0]          table_word,

  output logic [3:0]           product_valid,
  output logic [3:0][15:0]     product_value,
  output logic [3:0][5:0]      product_slot
);

  logic             unit_enable;
  logic             unit_clk;
  logic             access_clk;
  logic             decode_clk;
  logic             weight_clk;
  logic             product_clk;

  logic             access_valid;
  logic [7:0]       access_count;
  logic             access_half;
  logic [2:0]       access_column_slot;
  logic [2:0]       access_row_slot;
  logic [5:0]       access_column_ok;
  logic [5:0]       access_row_ok;

  logic             decode_valid;
  logic [7:0]       decode_count;
  logic             decode_half;
  logic [2:0]       decode_column_slot;
  logic [2:0]       decode_row_slot;
  logic [5:0]       decode_column_ok;
  logic [5:0]       decode_row_ok;

  logic [15:0]      offset;
  logic [2:0]       step_x;
  logic [2:0]       step_y;
  logic [3:0]       fraction_x;
  logic [3:0]       fraction_y;
  logic [1:0][4:0]  share_x;
  logic [1:0][4:0]  share_y;
  logic [1:0]       reach_x;
  logic [1:0]       reach_y;
  logic [1:0][2:0]  slot_x;
  logic [1:0][2:0]  slot_y;
  logic [3:0]       next_weight_valid;
  logic [3:0][8:0]  next_weight;
  logic [3:0][5:0]  next_slot;

  logic [3:0]       weight_valid;
  logic [3:0][8:0]  weight;
  logic [3:0][5:0]  weight_slot;
  logic [7:0]       weight_count;
  logic [3:0][15:0] next_product;

  // Reach of a pixel step against the frame edge flags of the position
  function automatic logic step_inside(input logic [3:0] step, input logic [5:0] edge_ok);
    case (step)
      4'b1101: step_inside = edge_ok[2];
      4'b1110: step_inside = edge_ok[1];
      4'b1111: step_inside = edge_ok[0];
      4'b0000: step_inside = 1'b1;
      4'b0001: step_inside = edge_ok[3];
      4'b0010: step_inside = edge_ok[4];
      4'b0011: step_inside = edge_ok[5];
      default: step_inside = 1'b0;
    endcase
  endfunction

  // UNIT CLOCK GATE
  assign unit_enable = issue_valid | access_valid | decode_valid | (|weight_valid) | (|product_valid) | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // VALIDS
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      decode_valid <= 1'b0;
      weight_valid <= '0;
      product_valid <= '0;
    end else begin
      access_valid <= issue_valid;
      decode_valid <= access_valid;
      weight_valid <= next_weight_valid;
      product_valid <= weight_valid;
    end
  end

  // TABLE ACCESS STAGE
  clock_gate u_access_gate (
    .clk(unit_clk),
    .enable(issue_valid),
    .test_enable(scan_en),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_count <= issue_count;
    access_half <= issue_half;
    access_column_slot <= issue_column_slot;
    access_row_slot <= issue_row_slot;
    access_column_ok <= issue_column_ok;
    access_row_ok <= issue_row_ok;
  end

  // READ DATA STAGE
  clock_gate u_decode_gate (
    .clk(unit_clk),
    .enable(access_valid),
    .test_enable(scan_en),
    .gated_clk(decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_count <= access_count;
    decode_half <= access_half;
    decode_column_slot <= access_column_slot;
    decode_row_slot <= access_row_slot;
    decode_column_ok <= access_column_ok;
    decode_row_ok <= access_row_ok;
  end

  // OFFSET DECODE
  if (LANES == 2) begin : g_pair
    assign offset = table_word[16*LANE +: 16];
  end else begin : g_single
    assign offset = decode_half ? table_word[31:16] : table_word[15:0];
  end

  // Offsets lie in -48..+48, so bits 6:4 hold the floor of offset/16
  assign step_x = offset[6:4];
  assign fraction_x = offset[3:0];
  assign step_y = offset[14:12];
  assign fraction_y = offset[11:8];

  assign share_x[0] = 5'd16 - {1'b0, fraction_x};
  assign share_x[1] = {1'b0, fraction_x};
  assign share_y[0] = 5'd16 - {1'b0, fraction_y};
  assign share_y[1] = {1'b0, fraction_y};

  for (genvar side = 0; side < 2; side++) begin : g_side
    assign reach_x[side] = step_inside({step_x[2], step_x} + 4'(side), decode_column_ok);
    assign reach_y[side] = step_inside({step_y[2], step_y} + 4'(side), decode_row_ok);
    assign slot_x[side] = decode_column_slot + step_x + 3'(side);
    assign slot_y[side] = decode_row_slot + step_y + 3'(side);
  end

  // WEIGHTS AND TARGETS
  // Product k = i + 2j lands one column i and one row j past the base pixel.
  for (genvar k = 0; k < 4; k++) begin : g_weight
    localparam int I = k % 2;
    localparam int J = k / 2;
    logic [9:0] full_weight;

    assign full_weight = share_x[I] * share_y[J];
    assign next_weight[k] = full_weight[8:0];
    assign next_slot[k] = {slot_x[I], slot_y[J]};
    assign next_weight_valid[k] = decode_valid & (share_x[I] != 5'd0) & (share_y[J] != 5'd0) & reach_x[I] & reach_y[J];
  end

  clock_gate u_weight_gate (
    .clk(unit_clk),
    .enable(decode_valid),
    .test_enable(scan_en),
    .gated_clk(weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight <= next_weight;
    weight_slot <= next_slot;
    weight_count <= decode_count;
  end

  // PRODUCTS
  clock_gate u_product_gate (
    .clk(unit_clk),
    .enable(|weight_valid),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  for (genvar k = 0; k < 4; k++) begin : g_product
    logic [16:0] full_product;

    assign full_product = weight_count * weight[k];
    assign next_product[k] = full_product[15:0];
  end

  always_ff @(posedge product_clk) begin
    product_value <= next_product;
    product_slot <= weight_slot;
  end

endmodule

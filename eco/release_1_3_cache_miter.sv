// Release 1.1 and release 1.3 calibration tables side by side on the same inputs.
module release_1_3_cache_miter #(
  parameter int DATA_BIT = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        issue_read,
  input  logic [7:0]  issue_address,
  input  logic        boundary_next,
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data
);

  // One SRAM word is tracked exactly, at a free constant address, and reads
  // of any other word return a free value. The cache decides hits and fills
  // from addresses alone and never from the data, so the other words reach
  // the tracked one only through tags, valid bits and index conflicts, which
  // are modeled exactly. The address is free, so the proof holds for every
  // word. Each task proves one bit of the table word, since the solver did
  // not converge on all 32 at once.
  (* anyconst, keep *) logic [7:0]  tracked_address;
  (* anyconst, keep *) logic [31:0] start_word;

  logic        slot_1_1;
  logic        slot_1_3;
  logic        done_1_1;
  logic        done_1_3;
  logic [31:0] table_data_1_1;
  logic [31:0] table_data_1_3;
  logic [31:0] word_1_1;
  logic [31:0] word_1_3;
  logic        lane_tracked;
  logic        table_tracked;
  logic        read_any;
  logic        access_any;
  logic        access_tracked;
  logic        return_any;
  logic        return_tracked;
  logic        word_tracked;
  logic        table_access_tracked;
  logic        table_return_tracked;
  logic        table_done_tracked;

  // TABLES
  cal_table_1_1 u_release_1_1 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .issue_read(issue_read),
    .issue_address(issue_address),
    .boundary_next(boundary_next),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(done_1_1),
    .table_read_data(table_data_1_1),
    .table_slot(slot_1_1),
    .read_data(word_1_1)
  );

  cal_table_1_3 u_release_1_3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .issue_read(issue_read),
    .issue_address(issue_address),
    .boundary_next(boundary_next),
    .table_request(table_request),
    .table_write(table_write),
    .table_address(table_address),
    .table_write_data(table_write_data),
    .table_done(done_1_3),
    .table_read_data(table_data_1_3),
    .table_slot(slot_1_3),
    .read_data(word_1_3)
  );

  // ENVIRONMENT
  // The sample input issues no lane read in a slot cycle, since its issue
  // term is gated by table_slot.
  initial assume (!rst_n);

  always_comb begin
    no_read_in_slot : assume (!(issue_read && slot_1_1));
  end

  // TRACKED READS
  // The read registers hold the tracked word from the return of a read of
  // it until the next read returns.
  assign lane_tracked = issue_read & (issue_address == tracked_address);
  assign table_tracked = slot_1_1 & ~table_write & (table_address == tracked_address);
  assign read_any = issue_read | (slot_1_1 & ~table_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_any <= 1'b0;
      access_tracked <= 1'b0;
      return_any <= 1'b0;
      return_tracked <= 1'b0;
      word_tracked <= 1'b0;
      table_access_tracked <= 1'b0;
      table_return_tracked <= 1'b0;
      table_done_tracked <= 1'b0;
    end else begin
      access_any <= read_any;
      access_tracked <= lane_tracked | table_tracked;
      return_any <= access_any;
      return_tracked <= access_tracked;
      if (return_any)
        word_tracked <= return_tracked;
      table_access_tracked <= table_tracked;
      table_return_tracked <= table_access_tracked;
      table_done_tracked <= table_return_tracked;
    end
  end

  // EQUAL OUTPUTS
  // The register side reads table_read_data only with table_done. In
  // release 1.3 it is the capture register, which a cache hit leaves alone.
  always_comb begin
    slot_equal : assert (slot_1_1 == slot_1_3);
    done_equal : assert (done_1_1 == done_1_3);
    if (done_1_1 && table_done_tracked)
      table_read_equal : assert (table_data_1_1[DATA_BIT] == table_data_1_3[DATA_BIT]);
    if (word_tracked)
      lane_word_equal : assert (word_1_1[DATA_BIT] == word_1_3[DATA_BIT]);
  end

endmodule

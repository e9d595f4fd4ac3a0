// Calibration SRAM that keeps one tracked word, for the cache proof.
module sram_256x32 (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  input  logic [31:0] write_mask,
  output logic [31:0] read_data
);

  // The proof script drives these two from the miter, so that both copies
  // of the table track the same word from the same start.
  logic [7:0]  tracked_address;
  logic [31:0] start_word;

  (* anyseq *) logic [31:0] other_word;

  logic        written;
  logic [31:0] stored_word;
  logic [31:0] tracked_word;

  initial written = 1'b0;

  assign tracked_word = written ? stored_word : start_word;

  // Like the macro, the output holds until the next read and a write
  // leaves it alone.
  always_ff @(posedge clk) begin
    if (enable & write & (address == tracked_address)) begin
      written <= 1'b1;
      stored_word <= (tracked_word & ~write_mask) | (write_data & write_mask);
    end
    if (enable & ~write)
      read_data <= (address == tracked_address) ? tracked_word : other_word;
  end

endmodule

// Column swaps, frame drain, window tags and output credits.
module window_sequencer (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 position_start,
  input  logic                 frame_done,
  input  logic [9:0]           frame_width,
  input  logic [12:0]          frame_height,
  output logic                 engine_ready,
  output logic                 admit_ok,
  output logic                 draining,

  output logic [3:0]           bank_load,
  output logic [3:0]           swap_entry,
  output logic [1:0][31:0]     swap_data,
  input  logic [3:0][31:0]     bank_evict,

  output logic [6:0]           buffer_read,
  output logic [7:0]           buffer_read_word,
  output logic [6:0]           buffer_write,
  output logic [6:0]           buffer_write_parity,
  output logic [7:0]           buffer_write_word,
  output logic                 buffer_write_half,
  output logic [1:0][31:0]     buffer_write_data,
  input  logic [6:0][63:0]     buffer_read_data,

  output logic                 pixel_valid,
  output logic [31:0]          pixel_data,
  output logic                 pixel_odd,
  output logic                 pixel_first,
  output logic                 pixel_last,
  output logic                 beat_valid,
  output logic [63:0]          beat_data,
  output logic                 beat_last,
  input  logic                 beat_taken,

  output logic [7:0]           tag_valid,
  output logic [7:0][12:0]     tag_line,
  output logic [7:0][9:0]      tag_column,
  output logic [7:0]           swap_busy
);

  // The swap of a position starts this many cycles after its setup, which
  // follows the issue of its pair 0 by one cycle. Its evictions then read
  // after the last add of the position before, and its loads end before the
  // first operand read of the position after.
  localparam logic [2:0] POSITION_DELAY = 3'd5;

  // A flush of this many cycles after the last pair of a frame lets that
  // pair finish its add before the drain evicts.
  localparam logic [2:0] FLUSH_CYCLES = 3'd5;

  localparam logic [4:0] CREDITS = 5'd16;   // pixels the output can hold

  typedef enum logic [2:0] {
    REFILL,
    IDLE,
    RUN,
    FLUSH,
    EVICT
  } state_type;

  state_type          state;
  logic               unit_enable;
  logic               unit_clk;
  logic               setup_clk;
  logic               return_clk;

  logic [4:0]         credits;
  logic [4:0]         reserve;
  logic [2:0]         slot_counter;
  logic [9:0]         load_column;
  logic [12:0]        load_line;
  logic [2:0]         load_line_mod7;
  logic [2:0]         flush_count;
  logic [2:0]         step_count;

  logic [7:0]         tag_output;
  logic [2:0]         tag_line_mod7 [8];

  logic               setup_position;
  logic               setup_evict;
  logic               setup_preload;
  logic               setup;
  logic [2:0]         next_evict_slot;
  logic [2:0]         setup_slot;
  logic               setup_load_valid;
  logic               position_load_valid;
  logic [9:0]         setup_load_column;
  logic [12:0]        setup_load_line;
  logic [2:0]         setup_load_mod7;

  logic               command_active;
  logic [2:0]         command_delay;
  logic [1:0]         command_cycle;
  logic               swapping;
  logic               command_last;
  logic [2:0]         command_slot;
  logic               evict_valid;
  logic               evict_output;
  logic               evict_first;
  logic [9:0]         evict_column;
  logic [2:0]         evict_mod7;
  logic [2:0]         evict_mod8;
  logic               load_valid;
  logic               load_zero;
  logic [9:0]         load_target_column;
  logic [12:0]        load_target_line;
  logic [2:0]         load_target_mod7;
  logic [2:0]         load_mod7;
  logic [2:0]         load_mod8;

  logic [1:0][31:0]   evict_row;
  logic [7:0][63:0]   read_words;

  logic               read_active;
  logic               read_issue;
  logic [1:0]         read_row;
  logic [7:0]         read_word;
  logic [2:0]         read_buffer;
  logic               read_word_last;
  logic [3:0]         return_valid;
  logic [3:0][2:0]    return_buffer;
  logic [3:0]         return_last;

  // Sum of two residues mod 7
  function automatic logic [2:0] add_mod7(input logic [2:0] first, input logic [2:0] second);
    logic [3:0] total;
    total = {1'b0, first} + {1'b0, second};
    if (total >= 4'd7)
      total = total - 4'd7;
    add_mod7 = total[2:0];
  endfunction

  // Difference of two residues mod 7
  function automatic logic [2:0] subtract_mod7(input logic [2:0] first, input logic [2:0] second);
    logic [3:0] total;
    total = {1'b0, first} + 4'd7 - {1'b0, second};
    if (total >= 4'd7)
      total = total - 4'd7;
    subtract_mod7 = total[2:0];
  endfunction

  // UNIT CLOCK GATE
  assign unit_enable = position_start | frame_done | beat_taken | command_active | read_active | (|return_valid) | ((state != IDLE) & (state != RUN)) | ~rst_n;

  clock_gate u_unit_gate (
    .clk(clk),
    .enable(unit_enable),
    .test_enable(scan_en),
    .gated_clk(unit_clk)
  );

  // ADMISSION
  // A position may start when the credits cover the pixel that its swap
  // will send out, so backpressure stops the samples and never the pipeline.
  assign next_evict_slot = slot_counter + 3'd4;
  assign admit_ok = (credits != 5'd0) | ~tag_output[next_evict_slot];
  assign engine_ready = (state == IDLE);
  assign draining = (state == FLUSH) | (state == EVICT) | read_active | (|return_valid);

  // SWAP SETUP
  assign setup_position = position_start;
  assign setup_evict = (state == EVICT) & ~command_active & (step_count != 3'd4) & ((credits != 5'd0) | ~tag_output[next_evict_slot]);
  assign setup_preload = (state == REFILL) & ~command_active & (step_count != 3'd4);
  assign setup = setup_position | setup_evict | setup_preload;

  assign position_load_valid = (load_line < frame_height);

  always_comb begin
    if (setup_preload) begin
      setup_slot = step_count;
      setup_load_valid = 1'b1;
      setup_load_column = {7'd0, step_count};
      setup_load_line = 13'd0;
      setup_load_mod7 = 3'd0;
    end else begin
      setup_slot = next_evict_slot;
      setup_load_valid = setup_position & position_load_valid;
      setup_load_column = load_column;
      setup_load_line = load_line;
      setup_load_mod7 = load_line_mod7;
    end
  end

  clock_gate u_setup_gate (
    .clk(unit_clk),
    .enable(setup),
    .test_enable(scan_en),
    .gated_clk(setup_clk)
  );

  always_ff @(posedge setup_clk) begin
    command_slot <= setup_slot;
    evict_first <= (tag_line[setup_slot] == 13'd3) & (tag_column[setup_slot] == 10'd0);
    evict_column <= tag_column[setup_slot];
    evict_mod7 <= add_mod7(tag_line_mod7[setup_slot], 3'd4);
    evict_mod8 <= tag_line[setup_slot][2:0] + 3'd5;
    load_zero <= (setup_load_line == 13'd0);
    load_target_column <= setup_load_column;
    load_target_line <= setup_load_line;
    load_target_mod7 <= setup_load_mod7;
    load_mod7 <= add_mod7(setup_load_mod7, 3'd4);
    load_mod8 <= setup_load_line[2:0] + 3'd5;
  end

  // SWAP COMMAND
  assign swapping = command_active & (command_delay == 3'd0);
  assign command_last = swapping & (command_cycle == 2'd3);

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      command_active <= 1'b0;
      command_delay <= 3'd0;
      command_cycle <= 2'd0;
      evict_valid <= 1'b0;
      evict_output <= 1'b0;
      load_valid <= 1'b0;
    end else if (setup) begin
      command_active <= 1'b1;
      command_delay <= setup_position ? POSITION_DELAY : 3'd0;
      command_cycle <= 2'd0;
      evict_valid <= tag_valid[setup_slot];
      evict_output <= tag_output[setup_slot];
      load_valid <= setup_load_valid;
    end else if (command_active) begin
      if (command_delay != 3'd0) begin
        command_delay <= command_delay - 3'd1;
      end else begin
        command_cycle <= command_cycle + 2'd1;
        if (command_cycle == 2'd3)
          command_active <= 1'b0;
      end
    end
  end

  // SWAP PORT
  // Each cycle of a swap reads and rewrites one entry in the two banks of the
  // column parity, which hold the slot rows 2c and 2c+1.
  assign swap_entry = {command_slot[2:1], command_cycle};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_load
    localparam logic [1:0] BANK = 2'(bank);
    assign bank_load[bank] = swapping & load_valid & (BANK[1] == command_slot[0]);
  end

  // Residues mod 7 never reach index 7, which reads zero
  assign read_words = {64'd0, buffer_read_data};

  for (genvar parity = 0; parity < 2; parity++) begin : g_row
    logic [2:0]  slot_row;
    logic [2:0]  distance;
    logic [2:0]  source;
    logic [31:0] source_half;

    assign evict_row[parity] = bank_evict[{command_slot[0], 1'(parity)}];

    // Row L-3+d of the loaded column comes from line buffer (L-3+d) mod 7,
    // except the new bottom row L+4, which starts at zero.
    assign slot_row = {command_cycle, 1'(parity)};
    assign distance = slot_row - load_mod8;
    assign source = add_mod7(load_mod7, distance);
    assign source_half = load_target_column[0] ? read_words[source][63:32] : read_words[source][31:0];
    assign swap_data[parity] = (load_zero | (distance == 3'd7)) ? 32'd0 : source_half;
  end

  // LINE BUFFER WRITES
  // Rows L-2..L+4 of an evicted column go back to line buffer row mod 7.
  // Row L+4 shares its buffer with the finished row L-3, which leaves.
  for (genvar buffer = 0; buffer < 7; buffer++) begin : g_write
    logic [2:0] distance;
    logic [2:0] slot_row;

    assign distance = (subtract_mod7(3'(buffer), evict_mod7) == 3'd0) ? 3'd7 : subtract_mod7(3'(buffer), evict_mod7);
    assign slot_row = evict_mod8 + distance;
    assign buffer_write[buffer] = swapping & evict_valid & (slot_row[2:1] == command_cycle);
    assign buffer_write_parity[buffer] = slot_row[0];
  end

  assign buffer_write_word = evict_column[8:1];
  assign buffer_write_half = evict_column[0];
  assign buffer_write_data = evict_row;

  // FINISHED PIXEL
  assign pixel_valid = swapping & evict_valid & evict_output & (evict_mod8[2:1] == command_cycle);
  assign pixel_data = evict_row[evict_mod8[0]];
  assign pixel_odd = evict_column[0];
  assign pixel_first = evict_first;
  assign pixel_last = (evict_column == frame_width - 10'd1);

  // LINE BUFFER READS
  // A position reads the seven rows of its loaded column at setup. The
  // words are captured three cycles later and held until the swap.
  assign read_word_last = ({1'b0, read_word} == frame_width[9:1] - 9'd1);
  assign read_issue = read_active & (credits >= 5'd2);

  always_comb begin
    buffer_read = 7'd0;
    buffer_read_word = load_column[8:1];
    if (read_issue) begin
      buffer_read[read_buffer] = 1'b1;
      buffer_read_word = read_word;
    end else if (setup_position & position_load_valid & (load_line != 13'd0)) begin
      buffer_read = 7'h7f;
    end
  end

  // TAGS
  for (genvar slot = 0; slot < 8; slot++) begin : g_tag
    logic tag_write;
    logic tag_clk;
    logic [12:0] line_value;
    logic [9:0]  column_value;
    logic [2:0]  mod7_value;

    assign tag_write = command_last & (command_slot == 3'(slot));
    assign swap_busy[slot] = swapping & (command_slot == 3'(slot));

    always_ff @(posedge unit_clk or negedge rst_n) begin
      if (!rst_n) begin
        tag_valid[slot] <= 1'b0;
        tag_output[slot] <= 1'b0;
      end else if (tag_write) begin
        tag_valid[slot] <= load_valid;
        tag_output[slot] <= load_valid & (load_target_line >= 13'd3);
      end
    end

    clock_gate u_tag_gate (
      .clk(unit_clk),
      .enable(tag_write),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      line_value <= load_target_line;
      column_value <= load_target_column;
      mod7_value <= load_target_mod7;
    end

    assign tag_line[slot] = line_value;
    assign tag_column[slot] = column_value;
    assign tag_line_mod7[slot] = mod7_value;
  end

  // CREDITS
  always_comb begin
    reserve = 5'd0;
    if ((setup_position | setup_evict) & tag_output[setup_slot])
      reserve = 5'd1;
    if (read_issue)
      reserve = 5'd2;
  end

  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      credits <= CREDITS;
    else
      credits <= credits + (beat_taken ? 5'd2 : 5'd0) - reserve;
  end

  // SEQUENCE
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= REFILL;
      slot_counter <= 3'd0;
      load_column <= 10'd4;
      load_line <= 13'd0;
      load_line_mod7 <= 3'd0;
      flush_count <= 3'd0;
      step_count <= 3'd0;
      read_active <= 1'b0;
      read_row <= 2'd0;
      read_word <= 8'd0;
      read_buffer <= 3'd0;
    end else begin
      if (setup_position | setup_evict)
        slot_counter <= slot_counter + 3'd1;

      // Load pointer, four positions ahead of the position being set up
      if (setup_position) begin
        if (load_column == frame_width - 10'd1) begin
          load_column <= 10'd0;
          load_line <= load_line + 13'd1;
          load_line_mod7 <= add_mod7(load_line_mod7, 3'd1);
        end else begin
          load_column <= load_column + 10'd1;
        end
      end

      if (setup_evict | setup_preload)
        step_count <= step_count + 3'd1;

      case (state)
        REFILL: begin
          if ((step_count == 3'd4) & ~command_active & ~read_active & ~(|return_valid)) begin
            state <= IDLE;
            slot_counter <= 3'd0;
            load_column <= 10'd4;
            load_line <= 13'd0;
            load_line_mod7 <= 3'd0;
          end
        end
        IDLE: begin
          if (position_start)
            state <= RUN;
        end
        RUN: begin
          if (frame_done) begin
            state <= FLUSH;
            flush_count <= FLUSH_CYCLES;
          end
        end
        FLUSH: begin
          if (flush_count == 3'd0) begin
            state <= EVICT;
            step_count <= 3'd0;
          end else begin
            flush_count <= flush_count - 3'd1;
          end
        end
        EVICT: begin
          // The drain reads start after the last eviction has been written
          if ((step_count == 3'd4) & ~command_active) begin
            state <= REFILL;
            step_count <= 3'd0;
            read_active <= 1'b1;
            read_row <= 2'd0;
            read_word <= 8'd0;
            read_buffer <= add_mod7(load_line_mod7, 3'd4);
          end
        end
        default: begin
          state <= REFILL;
        end
      endcase

      // Drain reads of rows H-3..H-1, one word of two pixels per cycle
      if (read_issue) begin
        if (read_word_last) begin
          read_word <= 8'd0;
          read_row <= read_row + 2'd1;
          read_buffer <= add_mod7(read_buffer, 3'd1);
          if (read_row == 2'd2)
            read_active <= 1'b0;
        end else begin
          read_word <= read_word + 8'd1;
        end
      end
    end
  end

  // DRAIN READ RETURN
  always_ff @(posedge unit_clk or negedge rst_n) begin
    if (!rst_n)
      return_valid <= 4'd0;
    else
      return_valid <= {return_valid[2:0], read_issue};
  end

  clock_gate u_return_gate (
    .clk(unit_clk),
    .enable(read_issue | (|return_valid[2:0])),
    .test_enable(scan_en),
    .gated_clk(return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_buffer <= {return_buffer[2:0], read_buffer};
    return_last <= {return_last[2:0], read_word_last};
  end

  assign beat_valid = return_valid[3];
  assign beat_data = read_words[return_buffer[3]];
  assign beat_last = return_last[3];

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      swap_overlap_check : assert (~(setup & command_active));
      empty_evict_check : assert (~swapping | evict_valid | ~((|buffer_write) | pixel_valid));
      preload_empty_check : assert (~setup_preload | ~tag_valid[setup_slot]);
    end
  end

endmodule

// AHB-Lite subordinate that carries each transfer to the core registers.
module ahb_port (
  input  logic        clk,          // clk_fabric
  input  logic        rst_n,        // rst_fabric_n, released on a clk edge
  input  logic        scan_en,
  input  logic        rst_core_n,   // raw engine reset
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        xfer_req,
  output logic        xfer_write,
  output logic [11:2] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error
);

  typedef enum logic [2:0] {
    IDLE,
    SETTLE,
    REQUEST,
    ERROR_FIRST,
    ERROR_SECOND
  } state_type;

  state_type   state;
  state_type   state_next;
  logic [1:0]  settle_count;
  logic        core_running;
  logic        ack_seen;
  logic        response_error;
  logic        address_phase;
  logic        format_error;
  logic        enter_error;
  logic        address_load;
  logic        data_load;
  logic        read_load;
  logic [31:0] read_next;
  logic [31:0] read_data;
  logic        address_clk;
  logic        data_clk;
  logic        read_clk;

  // SYNCHRONIZERS
  sync_cell u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(xfer_ack),
    .q(ack_seen)
  );

  sync_cell u_core_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(rst_core_n),
    .q(core_running)
  );

  // RESPONSE
  always_comb begin
    hreadyout = 1'b0;
    hresp = 1'b0;
    case (state)
      IDLE: begin
        hreadyout = 1'b1;
      end
      REQUEST: begin
        hreadyout = ack_seen & ~response_error;
        hresp = ack_seen & response_error;
      end
      ERROR_FIRST: begin
        hresp = 1'b1;
      end
      ERROR_SECOND: begin
        hreadyout = 1'b1;
        hresp = 1'b1;
      end
      default: begin
        hreadyout = 1'b0;
      end
    endcase
  end

  assign hrdata = read_data;

  // ADDRESS PHASE
  assign address_phase = hsel & htrans[1] & hready & hreadyout;
  assign format_error = (hsize != 3'd2) | (haddr[1:0] != 2'b00);
  assign address_load = address_phase & ~format_error;

  // TRANSFER STATE
  // The synchronizers read 0 for two edges after a fabric reset, so the
  // engine state and the acknowledge are judged only when the settle count
  // has run out. This lets a transfer start in the first cycle after reset.
  always_comb begin
    state_next = state;
    case (state)
      SETTLE: begin
        if (settle_count == 2'd0) begin
          if (!core_running)
            state_next = ERROR_FIRST;
          else if (!ack_seen)
            state_next = REQUEST;
        end
      end
      REQUEST: begin
        if (ack_seen) begin
          if (response_error)
            state_next = ERROR_SECOND;
          else
            state_next = IDLE;
        end else if (!core_running) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      ERROR_SECOND: begin
        state_next = IDLE;
      end
      default: begin
        state_next = state;
      end
    endcase

    if (address_phase) begin
      if (format_error)
        state_next = ERROR_FIRST;
      else
        state_next = SETTLE;
    end
  end

  assign enter_error = (state_next == ERROR_FIRST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      state <= IDLE;
    else
      state <= state_next;
  end

  // Held words are loaded two edges or more before the request rises.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle_count <= 2'd0;
    else if (address_load)
      settle_count <= hwrite ? 2'd2 : 2'd1;
    else if (settle_count != 2'd0)
      settle_count <= settle_count - 2'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      xfer_req <= 1'b0;
    else
      xfer_req <= (state_next == REQUEST);
  end

  // HELD ADDRESS
  clock_gate u_address_gate (
    .clk(clk),
    .enable(address_load),
    .test_enable(scan_en),
    .gated_clk(address_clk)
  );

  always_ff @(posedge address_clk) begin
    xfer_write <= hwrite;
    xfer_addr <= haddr[11:2];
  end

  // HELD WRITE DATA
  assign data_load = (state == SETTLE) & (settle_count == 2'd2);

  clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    xfer_wdata <= hwdata;
  end

  // READ DATA
  // The answer is sampled on every wait cycle until the acknowledge is seen.
  // Only the last sample is used, taken an edge after the acknowledge passed
  // the first synchronizer stage, when the held answer has long settled.
  // Reset opens the gate so the reset value also loads in simulation.
  assign read_load = ((state == REQUEST) & ~ack_seen) | enter_error | ~rst_n;

  always_comb begin
    if (enter_error | xfer_write | xfer_error)
      read_next = 32'd0;
    else
      read_next = xfer_rdata;
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
      response_error <= 1'b0;
    end else begin
      read_data <= read_next;
      response_error <= xfer_error & ~enter_error;
    end
  end

endmodule

// ============================================================================
// zsc_port_rx.sv : receiving port stage, capture flops and FIFO
// ============================================================================

module zsc_port_rx #(
  parameter int WIDTH       = 128,
  parameter int COUNT_WIDTH = 5
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   port_valid,
  output logic                   port_ready,
  input  logic [WIDTH-1:0]       port_data,

  input  logic                   allow_load,
  input  logic [COUNT_WIDTH-1:0] allow_count,
  input  logic                   flush,
  output logic                   quiet,

  output logic                   out_valid,
  output logic [WIDTH/2-1:0]     out_data
);

  localparam int DEPTH     = 2;
  localparam int OUT_WIDTH = WIDTH / 2;

  // --------------------------------------------------------------------------
  // Core side inputs
  // --------------------------------------------------------------------------

  logic                   allow_load_q;
  logic [COUNT_WIDTH-1:0] allow_count_q;
  logic                   flush_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      allow_load_q <= 1'b0;
      flush_q      <= 1'b0;
    end else begin
      allow_load_q <= allow_load;
      flush_q      <= flush;
    end
  end

  always_ff @(posedge clk) begin
    allow_count_q <= allow_count;
  end

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // The pins go straight into flops every cycle. Whether a beat was
  // transferred is known one cycle later from the registered ready.
  logic             capture_valid_q;
  logic [WIDTH-1:0] capture_data_q;
  logic             capture_ready_q;
  logic             ready_q;
  logic             arrival;

  always_ff @(posedge clk) begin
    capture_valid_q <= port_valid;
    capture_data_q  <= port_data;
  end

  // A beat taken while the flush is seen is dropped with the rest
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_ready_q <= 1'b0;
    end else begin
      capture_ready_q <= ready_q & ~flush_q;
    end
  end

  assign arrival = capture_valid_q & capture_ready_q & ~flush_q;

  // --------------------------------------------------------------------------
  // FIFO, head in entry 0
  // --------------------------------------------------------------------------

  // The core side takes every beat without a handshake. An arrival goes
  // straight to the output register when the FIFO is empty. No send follows
  // a send, because the next cycle carries that beat's high half.
  logic             out_valid_q;
  logic             send;
  logic [DEPTH-1:0] valid_q;
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic             bypass;
  logic             shift;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] fill;
  logic [DEPTH-1:0] next_valid;
  int               stored;

  assign send       = ~out_valid_q & ~flush_q & (valid_q[0] | arrival);
  assign shift      = send & valid_q[0];
  assign bypass     = send & ~valid_q[0];
  assign kept       = shift ? (valid_q >> 1) : valid_q;
  assign fill       = (arrival & ~bypass) ? (~kept & {kept[DEPTH-2:0], 1'b1}) : '0;
  assign next_valid = kept | fill;

  always_ff @(posedge clk) begin
    if (!reset_n || flush_q) begin
      valid_q <= '0;
    end else begin
      valid_q <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < DEPTH - 1; entry++) begin
      if (fill[entry]) begin
        entry_q[entry] <= capture_data_q;
      end else if (shift) begin
        entry_q[entry] <= entry_q[entry + 1];
      end
    end
    if (fill[DEPTH - 1]) begin
      entry_q[DEPTH - 1] <= capture_data_q;
    end
  end

  always_comb begin
    stored = 0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      stored = stored + int'(next_valid[entry]);
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // The low half goes out with valid and the high half in the next cycle.
  // out_data then holds until the next send.
  logic [OUT_WIDTH-1:0] out_data_q;
  logic [OUT_WIDTH-1:0] high_q;
  logic [WIDTH-1:0]     out_beat;

  assign out_beat = valid_q[0] ? entry_q[0] : capture_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      out_data_q <= out_beat[OUT_WIDTH-1:0];
      high_q     <= out_beat[WIDTH-1:OUT_WIDTH];
    end else if (out_valid_q) begin
      out_data_q <= high_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is set from registered state alone. The beat that ready can bring
  // now and the one granted next both count against the FIFO. Only a send
  // that is certain at the next edge (an entry waiting and no send now) frees
  // a slot in advance.
  logic [COUNT_WIDTH-1:0] remaining_q;
  logic [1:0]             in_flight;
  logic                   quiet_q;
  logic                   next_send;
  int                     occupancy;

  assign in_flight  = {1'b0, arrival} + {1'b0, ready_q};
  assign next_send  = next_valid[0] & ~send;
  assign occupancy  = stored + int'(ready_q) + 1 - int'(next_send);

  always_ff @(posedge clk) begin
    if (!reset_n || flush_q) begin
      remaining_q <= '0;
    end else if (allow_load_q) begin
      remaining_q <= allow_count_q;
    end else if (arrival) begin
      remaining_q <= remaining_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (occupancy <= DEPTH) & (remaining_q > COUNT_WIDTH'(in_flight));
    end
  end

  // Quiet only when nothing is held, in flight or allowed, so ready stays low
  // until the next allowance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_q <= 1'b1;
    end else begin
      quiet_q <= ~allow_load_q & (remaining_q == '0) & ~ready_q & ~capture_ready_q & ~valid_q[0] & ~out_valid_q;
    end
  end

  assign port_ready = ready_q;
  assign quiet      = quiet_q;

endmodule

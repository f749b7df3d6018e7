// ============================================================================
// zsc_port_rx.sv : receiving port stage, capture flops and FIFO
// ============================================================================

module zsc_port_rx #(
  parameter int WIDTH       = 128,
  parameter int DEPTH       = 3,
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
  output logic                   pending,
  output logic                   quiet,

  output logic                   out_valid,
  output logic [WIDTH-1:0]       out_data,
  input  logic                   pop
);

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  // The pins go straight into flops every cycle. Whether a beat was
  // transferred is known one cycle later from the registered ready.
  logic             capture_valid_q;
  logic [WIDTH-1:0] capture_data_q;
  logic             capture_ready_q;
  logic             flush_q;
  logic             ready_q;
  logic             arrival;

  always_ff @(posedge clk) begin
    capture_valid_q <= port_valid;
    capture_data_q  <= port_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_ready_q <= 1'b0;
      flush_q         <= 1'b0;
    end else begin
      capture_ready_q <= ready_q;
      flush_q         <= flush;
    end
  end

  // A beat taken in the cycle of a flush is dropped with the rest
  assign arrival = capture_valid_q & capture_ready_q & ~flush_q;

  // --------------------------------------------------------------------------
  // FIFO, head in entry 0
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0] valid_q;
  logic [WIDTH-1:0] entry_q [DEPTH];
  logic             shift;
  logic [DEPTH-1:0] kept;
  logic [DEPTH-1:0] fill;

  assign shift = pop & valid_q[0];
  assign kept  = shift ? (valid_q >> 1) : valid_q;
  assign fill  = arrival ? (~kept & {kept[DEPTH-2:0], 1'b1}) : '0;

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      valid_q <= '0;
    end else begin
      valid_q <= kept | fill;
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

  assign out_valid = valid_q[0];
  assign out_data  = entry_q[0];

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is set from registered state alone. Every beat that can still
  // arrive (held, captured, or taken at the coming edge) is counted against
  // both the FIFO and the allowance, as if the core side never popped.
  logic [COUNT_WIDTH-1:0] remaining_q;
  logic [1:0]             in_flight;
  int                     occupancy;

  assign in_flight = {1'b0, arrival} + {1'b0, ready_q};

  always_comb begin
    occupancy = int'(in_flight);
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupancy = occupancy + int'(valid_q[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      remaining_q <= '0;
    end else if (allow_load) begin
      remaining_q <= allow_count;
    end else if (arrival) begin
      remaining_q <= remaining_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || flush) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= (occupancy < DEPTH) & (remaining_q > COUNT_WIDTH'(in_flight));
    end
  end

  assign port_ready = ready_q;
  assign pending    = (remaining_q != '0) | arrival | valid_q[0];
  assign quiet      = ~ready_q & ~capture_ready_q & ~valid_q[0];

endmodule

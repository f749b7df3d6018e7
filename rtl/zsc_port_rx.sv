// ============================================================================
// zsc_port_rx.sv : receiving port stage, capture flops and FIFO
// ============================================================================

module zsc_port_rx #(
  parameter int WIDTH       = 128,
  parameter int DEPTH       = 2,
  parameter int COUNT_WIDTH = 5,
  parameter int INTERVAL    = 1,
  parameter bit HALVES      = 1'b0
) (
  input  logic                        clk,
  input  logic                        reset_n,

  input  logic                        port_valid,
  output logic                        port_ready,
  input  logic [WIDTH-1:0]            port_data,

  input  logic                        allow_load,
  input  logic [COUNT_WIDTH-1:0]      allow_count,
  input  logic                        flush,
  output logic                        quiet,

  output logic                        out_valid,
  output logic [WIDTH/(HALVES+1)-1:0] out_data
);

  localparam int OUT_WIDTH = WIDTH / (HALVES + 1);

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
  // Send pacing
  // --------------------------------------------------------------------------

  // The core side takes every beat without a handshake, at most one in
  // INTERVAL cycles
  logic       send_allowed;
  logic       send_next_allowed;
  logic       send;

  if (INTERVAL == 1) begin : g_every_cycle

    assign send_allowed      = ~flush_q;
    assign send_next_allowed = 1'b1;

  end else begin : g_paced

    logic [3:0] wait_q;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        wait_q <= 4'd0;
      end else if (send) begin
        wait_q <= 4'(INTERVAL - 1);
      end else if (wait_q != 4'd0) begin
        wait_q <= wait_q - 4'd1;
      end
    end

    assign send_allowed      = (wait_q == 4'd0) & ~flush_q;
    assign send_next_allowed = ~send & (wait_q <= 4'd1);

  end

  // --------------------------------------------------------------------------
  // FIFO, head in entry 0
  // --------------------------------------------------------------------------

  // An arrival goes straight to the output register when the FIFO is empty.
  // With INTERVAL 1 every arrival leaves at once, so DEPTH 0 builds no
  // entries.
  logic             head_valid;
  logic [WIDTH-1:0] head_data;
  logic             next_head_valid;
  int               stored;

  assign send = send_allowed & (head_valid | arrival);

  if (DEPTH == 0) begin : g_direct

    assign head_valid      = 1'b0;
    assign head_data       = '0;
    assign next_head_valid = 1'b0;
    assign stored          = 0;

  end else begin : g_fifo

    logic [DEPTH-1:0] valid_q;
    logic [WIDTH-1:0] entry_q [DEPTH];
    logic             bypass;
    logic             shift;
    logic [DEPTH-1:0] kept;
    logic [DEPTH-1:0] fill;
    logic [DEPTH-1:0] next_valid;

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

    assign head_valid      = valid_q[0];
    assign head_data       = entry_q[0];
    assign next_head_valid = next_valid[0];

  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  // out_data holds until the next send
  logic                 out_valid_q;
  logic [OUT_WIDTH-1:0] out_data_q;
  logic [WIDTH-1:0]     out_beat;

  assign out_beat = head_valid ? head_data : capture_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= send;
    end
  end

  if (HALVES) begin : g_halves

    // The low half goes out with valid and the high half in the next cycle,
    // which INTERVAL 2 leaves free
    logic [OUT_WIDTH-1:0] high_q;

    always_ff @(posedge clk) begin
      if (send) begin
        out_data_q <= out_beat[OUT_WIDTH-1:0];
        high_q     <= out_beat[WIDTH-1:OUT_WIDTH];
      end else if (out_valid_q) begin
        out_data_q <= high_q;
      end
    end

  end else begin : g_whole

    always_ff @(posedge clk) begin
      if (send) begin
        out_data_q <= out_beat;
      end
    end

  end

  assign out_valid = out_valid_q;
  assign out_data  = out_data_q;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is set from registered state alone. The beat that ready can bring
  // now and the one granted next both count against the FIFO. Only a send
  // that is certain at the next edge (entry waiting and pacing open) frees a
  // slot in advance.
  logic [COUNT_WIDTH-1:0] remaining_q;
  logic [1:0]             in_flight;
  logic                   quiet_q;
  logic                   next_send;
  int                     occupancy;

  assign in_flight  = {1'b0, arrival} + {1'b0, ready_q};
  assign next_send  = next_head_valid & send_next_allowed;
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
      ready_q <= ((DEPTH == 0) | (occupancy <= DEPTH)) & (remaining_q > COUNT_WIDTH'(in_flight));
    end
  end

  // Quiet only when nothing is held, in flight or allowed, so ready stays low
  // until the next allowance
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      quiet_q <= 1'b1;
    end else begin
      quiet_q <= ~allow_load_q & (remaining_q == '0) & ~ready_q & ~capture_ready_q & ~head_valid & ~out_valid_q;
    end
  end

  assign port_ready = ready_q;
  assign quiet      = quiet_q;

endmodule

// ============================================================================
// zsc_port_tx.sv : sending port stage, input register and queue
// ============================================================================

module zsc_port_tx #(
  parameter int WIDTH = 128
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               in_valid,
  output logic               in_room,
  input  logic [WIDTH/2-1:0] in_data,
  output logic               quiet,

  output logic               port_valid,
  input  logic               port_ready,
  output logic [WIDTH-1:0]   port_data
);

  localparam int IN_WIDTH = WIDTH / 2;
  localparam int DEPTH    = 5;
  localparam int BUFFER   = DEPTH - 1;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic                in_valid_q;
  logic [IN_WIDTH-1:0] in_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data_q <= in_data;
  end

  // --------------------------------------------------------------------------
  // Beat assembly
  // --------------------------------------------------------------------------

  // The core sends the low half with valid and the high half in the next
  // cycle, so a beat is whole one cycle after its valid
  logic                high_due_q;
  logic [IN_WIDTH-1:0] low_q;
  logic                beat_valid;
  logic [WIDTH-1:0]    beat_data;
  int                  staged;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      high_due_q <= 1'b0;
    end else begin
      high_due_q <= in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      low_q <= in_data_q;
    end
  end

  assign beat_valid = high_due_q;
  assign beat_data  = {in_data_q, low_q};
  assign staged     = int'(in_valid_q) + int'(high_due_q);

  // --------------------------------------------------------------------------
  // Buffer and output register
  // --------------------------------------------------------------------------

  // One-hot pointers keep port_ready away from the buffer words. It reaches
  // only the output register, the read pointer and the counts.
  logic [WIDTH-1:0]  buffer_word [BUFFER];
  logic [BUFFER-1:0] write_q;
  logic [BUFFER-1:0] read_q;
  logic [3:0]        buffer_count_q;
  logic              out_valid_q;
  logic [WIDTH-1:0]  out_data_q;
  logic [WIDTH-1:0]  buffer_head;
  logic              buffer_empty;
  logic              advance;
  logic              buffer_pop;
  logic              buffer_push;
  logic              drain;

  assign buffer_empty = buffer_count_q == 4'd0;
  assign advance      = ~out_valid_q | port_ready;
  assign buffer_pop   = advance & ~buffer_empty;
  assign buffer_push  = beat_valid & ~(advance & buffer_empty);
  assign drain        = out_valid_q & port_ready;

  always_comb begin
    buffer_head = '0;
    for (int entry = 0; entry < BUFFER; entry++) begin
      if (read_q[entry]) begin
        buffer_head = buffer_head | buffer_word[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < BUFFER; entry++) begin
      if (buffer_push && write_q[entry]) begin
        buffer_word[entry] <= beat_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q        <= BUFFER'(1);
      read_q         <= BUFFER'(1);
      buffer_count_q <= 4'd0;
      out_valid_q    <= 1'b0;
    end else begin
      if (buffer_push) begin
        write_q <= {write_q[BUFFER-2:0], write_q[BUFFER-1]};
      end
      if (buffer_pop) begin
        read_q <= {read_q[BUFFER-2:0], read_q[BUFFER-1]};
      end
      buffer_count_q <= buffer_count_q + {3'd0, buffer_push} - {3'd0, buffer_pop};
      if (advance) begin
        out_valid_q <= ~buffer_empty | beat_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (!buffer_empty || beat_valid)) begin
      out_data_q <= buffer_empty ? beat_data : buffer_head;
    end
  end

  // --------------------------------------------------------------------------
  // Room and quiet
  // --------------------------------------------------------------------------

  // The caller registers in_room and then its own push, so a beat granted in
  // cycle t reaches the input register in cycle t + 3 and is whole in t + 4.
  // Room is therefore raised only if the queue also holds every beat still
  // being assembled and every beat that the last three grants can still
  // bring, as if the port never took one.
  logic       room_q;
  logic [1:0] room_history_q;
  logic       quiet_q;
  int         held;

  always_comb begin
    held = int'(out_valid_q) + int'(buffer_count_q) + staged - int'(drain);
    held = held + int'(room_q) + int'(room_history_q[0]) + int'(room_history_q[1]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room_q         <= 1'b0;
      room_history_q <= 2'd0;
      quiet_q        <= 1'b1;
    end else begin
      room_q         <= held < DEPTH;
      room_history_q <= {room_history_q[0], room_q};
      quiet_q        <= ~out_valid_q & buffer_empty & (staged == 0);
    end
  end

  assign in_room    = room_q;
  assign quiet      = quiet_q;
  assign port_valid = out_valid_q;
  assign port_data  = out_data_q;

endmodule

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
  localparam int POINTER  = $clog2(BUFFER);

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
  // Buffer
  // --------------------------------------------------------------------------

  // port_ready comes late from its pin, so it is registered on its own and
  // the pointers, the count and room are registered for both of its values.
  // port_ready_q then selects the current ones after the flops. A select
  // placed ahead of these flops is moved back into the adders by synthesis,
  // which puts port_ready through the arithmetic again.
  logic [WIDTH-1:0]   buffer_word [BUFFER];
  logic               port_ready_q;
  logic [POINTER-1:0] write_pointer_stall_q;
  logic [POINTER-1:0] write_pointer_ready_q;
  logic [POINTER-1:0] read_pointer_stall_q;
  logic [POINTER-1:0] read_pointer_ready_q;
  logic [3:0]         buffer_count_stall_q;
  logic [3:0]         buffer_count_ready_q;
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [3:0]         buffer_count;
  logic               out_valid_q;
  logic               select_q;
  logic [WIDTH-1:0]   buffer_head;
  logic               buffer_empty;
  logic               next_valid;
  logic [WIDTH-1:0]   next_data;

  assign write_pointer = port_ready_q ? write_pointer_ready_q : write_pointer_stall_q;
  assign read_pointer  = port_ready_q ? read_pointer_ready_q : read_pointer_stall_q;
  assign buffer_count  = port_ready_q ? buffer_count_ready_q : buffer_count_stall_q;
  assign buffer_empty  = buffer_count == 4'd0;
  assign next_valid    = ~buffer_empty | beat_valid;
  assign next_data     = buffer_empty ? beat_data : buffer_head;

  always_comb begin
    buffer_head = '0;
    for (int entry = 0; entry < BUFFER; entry++) begin
      if (read_pointer == POINTER'(entry)) begin
        buffer_head = buffer_head | buffer_word[entry];
      end
    end
  end

  // Push and pop for either ready
  logic stall_push;
  logic stall_pop;
  logic ready_push;
  logic ready_pop;

  assign stall_push = beat_valid & (out_valid_q | ~buffer_empty);
  assign stall_pop  = ~out_valid_q & ~buffer_empty;
  assign ready_push = beat_valid & ~buffer_empty;
  assign ready_pop  = ~buffer_empty;

  // A beat is written at the write pointer even when it goes straight to the
  // output, which keeps port_ready off the word enables. The pointer does not
  // move then, so the word stays unused until the next push writes it again.
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      buffer_word[write_pointer] <= beat_data;
    end
  end

  // No reset is needed here because both flops of every pair are reset
  // together
  always_ff @(posedge clk) begin
    port_ready_q <= port_ready;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer_stall_q <= '0;
      write_pointer_ready_q <= '0;
      read_pointer_stall_q  <= '0;
      read_pointer_ready_q  <= '0;
      buffer_count_stall_q  <= 4'd0;
      buffer_count_ready_q  <= 4'd0;
    end else begin
      write_pointer_stall_q <= write_pointer + POINTER'(stall_push);
      write_pointer_ready_q <= write_pointer + POINTER'(ready_push);
      read_pointer_stall_q  <= read_pointer + POINTER'(stall_pop);
      read_pointer_ready_q  <= read_pointer + POINTER'(ready_pop);
      buffer_count_stall_q  <= buffer_count + {3'd0, stall_push} - {3'd0, stall_pop};
      buffer_count_ready_q  <= buffer_count + {3'd0, ready_push} - {3'd0, ready_pop};
    end
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // Two data registers are loaded from the queue side only. The one that
  // select_q does not show holds the next beat, so a transfer just flips
  // select_q. The shown one is loaded only while port_valid is low. A reset
  // returns select_q to the first register, so port_data can change then
  // while port_valid is low.
  logic [WIDTH-1:0] out_data_q [2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q <= 1'b0;
      select_q    <= 1'b0;
    end else if (port_ready) begin
      out_valid_q <= next_valid;
      select_q    <= select_q ^ (out_valid_q & next_valid);
    end else begin
      out_valid_q <= out_valid_q | next_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (next_valid && (select_q != slot[0] || !out_valid_q)) begin
        out_data_q[slot] <= next_data;
      end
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
  logic       room_stall_q;
  logic       room_ready_q;
  logic       room;
  logic [1:0] room_history_q;
  logic       quiet_q;
  int         queued;

  assign room = port_ready_q ? room_ready_q : room_stall_q;

  always_comb begin
    queued = int'(buffer_count) + staged;
    queued = queued + int'(room) + int'(room_history_q[0]) + int'(room_history_q[1]);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room_stall_q   <= 1'b0;
      room_ready_q   <= 1'b0;
      room_history_q <= 2'd0;
      quiet_q        <= 1'b1;
    end else begin
      room_stall_q   <= queued + int'(out_valid_q) < DEPTH;
      room_ready_q   <= queued < DEPTH;
      room_history_q <= {room_history_q[0], room};
      quiet_q        <= ~out_valid_q & buffer_empty & (staged == 0);
    end
  end

  assign in_room    = room;
  assign quiet      = quiet_q;
  assign port_valid = out_valid_q;
  assign port_data  = out_data_q[select_q];

endmodule

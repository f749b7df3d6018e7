// ============================================================================
// zsc_port_tx.sv : sending port stage, output and skid registers
// ============================================================================

module zsc_port_tx #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             in_valid,
  output logic             in_room,
  input  logic [WIDTH-1:0] in_data,
  output logic             quiet,

  output logic             port_valid,
  input  logic             port_ready,
  output logic [WIDTH-1:0] port_data
);

  logic             out_valid_q;
  logic [WIDTH-1:0] out_data_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             room_q;
  logic             push;
  logic             advance;

  // room_q is the registered inverse of skid_valid_q, so a push never meets
  // a full skid entry
  assign push    = in_valid & room_q;
  assign advance = ~out_valid_q | port_ready;

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      room_q       <= 1'b0;
    end else begin
      if (advance) begin
        out_valid_q  <= skid_valid_q | push;
        skid_valid_q <= 1'b0;
      end else if (push) begin
        skid_valid_q <= 1'b1;
      end
      room_q <= advance | ~(skid_valid_q | push);
    end
  end

  // --------------------------------------------------------------------------
  // Data
  // --------------------------------------------------------------------------

  // The skid entry takes every push, so port_ready only reaches its valid
  // flag
  always_ff @(posedge clk) begin
    if (push) begin
      skid_data_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (skid_valid_q || in_valid)) begin
      out_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
  end

  assign in_room    = room_q;
  assign port_valid = out_valid_q;
  assign port_data  = out_data_q;
  assign quiet      = ~out_valid_q & ~skid_valid_q;

endmodule

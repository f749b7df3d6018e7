// ============================================================================
// zsc_eq_round.sv : round number and table split of the instance
// ============================================================================

module zsc_eq_round (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic [4:0] start_vars,
  input  logic       advance,
  output logic [4:0] vars,
  output logic [4:0] round,
  output logic [4:0] inner_vars,
  output logic [4:0] outer_vars,
  output logic [4:0] inner_bits,
  output logic [4:0] outer_bits,
  output logic [9:0] inner_last,
  output logic [9:0] outer_last,
  output logic [4:0] sweep_bits,
  output logic       gathered,
  output logic       first_round
);

  logic [4:0] half_vars;
  logic [4:0] local_vars;
  logic [4:0] inner_vars_d;
  logic [4:0] inner_bits_d;
  logic [4:0] outer_bits_d;

  // --------------------------------------------------------------------------
  // n and i
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vars <= 5'd0;
      round <= 5'd0;
    end else if (start) begin
      vars <= start_vars;
      round <= 5'd1;
    end else if (advance) begin
      round <= round + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Split of the equality factor
  // --------------------------------------------------------------------------

  // The derived values settle four cycles after n or i changes. Nothing
  // reads them that early after START or after the end of a round.
  assign half_vars = (vars - 5'd1) >> 1;
  assign local_vars = (vars >= 5'd3) ? vars - 5'd3 : 5'd0;
  assign inner_vars_d = (half_vars < local_vars) ? half_vars : local_vars;
  assign inner_bits_d = (inner_vars >= round) ? inner_vars - round + 5'd1 : 5'd0;
  assign outer_bits_d = vars - round - inner_bits;

  always_ff @(posedge clk) begin
    inner_vars <= inner_vars_d;
    outer_vars <= vars - 5'd1 - inner_vars;
    inner_bits <= inner_bits_d;
    outer_bits <= outer_bits_d;
    inner_last <= (10'd1 << (inner_bits - 5'd1)) - 10'd1;
    outer_last <= (10'd1 << (outer_bits - 5'd1)) - 10'd1;
    sweep_bits <= outer_bits_d - 5'd2;
    gathered <= vars <= round + 5'd1;
    first_round <= round == 5'd1;
  end

endmodule

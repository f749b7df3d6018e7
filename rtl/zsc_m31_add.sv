// ============================================================================
// zsc_m31_add.sv : end-around-carry adder modulo 2^31 - 1
// ============================================================================

module zsc_m31_add (
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] sum
);

  // Sklansky prefix tree, written out so that synthesis keeps a log-depth
  // carry network whatever its adder mapping.
  localparam int LEVELS = 5;

  logic [30:0] generate_bits  [0:LEVELS];
  logic [30:0] propagate_bits [0:LEVELS];
  logic        carry_out;
  logic [30:0] carry_in;

  assign generate_bits[0]  = a & b;
  assign propagate_bits[0] = a ^ b;

  // --------------------------------------------------------------------------
  // Group generate and propagate
  // --------------------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar index = 0; index < 31; index++) begin : g_bit
      localparam int SOURCE = ((index >> level) << level) - 1;

      if ((index >> level) % 2 == 1) begin : g_merge
        assign generate_bits[level + 1][index] = generate_bits[level][index]
                                               | (propagate_bits[level][index] & generate_bits[level][SOURCE]);
        assign propagate_bits[level + 1][index] = propagate_bits[level][index] & propagate_bits[level][SOURCE];
      end else begin : g_keep
        assign generate_bits[level + 1][index] = generate_bits[level][index];
        assign propagate_bits[level + 1][index] = propagate_bits[level][index];
      end
    end
  end

  // --------------------------------------------------------------------------
  // End-around carry
  // --------------------------------------------------------------------------

  // The carry out is worth one modulo p and goes back in as the carry in.
  // Inputs never exceed p, so this second pass cannot carry out again.
  assign carry_out = generate_bits[LEVELS][30];
  assign carry_in[0] = carry_out;

  for (genvar index = 1; index < 31; index++) begin : g_carry
    assign carry_in[index] = generate_bits[LEVELS][index - 1]
                           | (propagate_bits[LEVELS][index - 1] & carry_out);
  end

  assign sum = propagate_bits[0] ^ carry_in;

endmodule

// ============================================================================
// zsc_qm31_addsub.sv : QM31 adder and subtracter, four limbs
// ============================================================================

module zsc_qm31_addsub (
  input  logic [127:0] a,
  input  logic [127:0] b,
  input  logic         sub,
  output logic [127:0] y
);

  for (genvar limb = 0; limb < 4; limb++) begin : g_limb
    logic [30:0] addend;

    // Ones' complement is the negation modulo p
    assign addend = sub ? ~b[32*limb +: 31] : b[32*limb +: 31];

    zsc_m31_add u_add (
      .a   (a[32*limb +: 31]),
      .b   (addend),
      .sum (y[32*limb +: 31])
    );

    assign y[32*limb + 31] = 1'b0;
  end

endmodule

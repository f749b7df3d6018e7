// ============================================================================
// zsc_qm31_mul.sv : QM31 Karatsuba multiplier over shared base multipliers
// ============================================================================

module zsc_qm31_mul #(
  parameter int MULTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [127:0] a,
  input  logic [127:0] b,
  output logic         out_valid,
  output logic [127:0] y
);

  localparam int ISSUE   = zsc_pkg::mul_interval(MULTS);
  localparam int LATENCY = zsc_pkg::mul_latency(MULTS);

  // --------------------------------------------------------------------------
  // Base products
  // --------------------------------------------------------------------------

  // Product k multiplies the sums of the limbs set in its mask, taken from
  // each operand (limbs 0 to 3 hold a0, a1, b0 and b1 of the word layout):
  //   k       0   1   2     3   4   5     6     7     8
  //   limbs   0   1   0+1   2   3   2+3   0+2   1+3   0+1+2+3
  // Product k is issued in slot k / MULTS to multiplier k % MULTS.
  function automatic logic [3:0] product_mask(input int product);
    case (product)
      0:       return 4'b0001;
      1:       return 4'b0010;
      2:       return 4'b0011;
      3:       return 4'b0100;
      4:       return 4'b1000;
      5:       return 4'b1100;
      6:       return 4'b0101;
      7:       return 4'b1010;
      8:       return 4'b1111;
      default: return 4'b0000;
    endcase
  endfunction

  function automatic logic [30:0] rotate(input logic [30:0] value);
    return {value[29:0], value[30]};
  endfunction

  // Three-to-two compressor modulo p, {sum, carry}
  function automatic logic [61:0] compress(
    input logic [30:0] x,
    input logic [30:0] w,
    input logic [30:0] z
  );
    logic [30:0] carry;
    carry = (x & w) | (x & z) | (w & z);
    return {x ^ w ^ z, rotate(carry)};
  endfunction

  // Four operands to two, modulo p
  function automatic logic [61:0] compress4(
    input logic [30:0] o0,
    input logic [30:0] o1,
    input logic [30:0] o2,
    input logic [30:0] o3
  );
    logic [61:0] first;
    first = compress(o0, o1, o2);
    return compress(first[61:31], first[30:0], o3);
  endfunction

  // Nine operands to two, modulo p, in four compressor levels
  function automatic logic [61:0] compress9(
    input logic [30:0] o0,
    input logic [30:0] o1,
    input logic [30:0] o2,
    input logic [30:0] o3,
    input logic [30:0] o4,
    input logic [30:0] o5,
    input logic [30:0] o6,
    input logic [30:0] o7,
    input logic [30:0] o8
  );
    logic [61:0] first_a;
    logic [61:0] first_b;
    logic [61:0] first_c;
    logic [61:0] second_a;
    logic [61:0] second_b;
    logic [61:0] third;
    first_a = compress(o0, o1, o2);
    first_b = compress(o3, o4, o5);
    first_c = compress(o6, o7, o8);
    second_a = compress(first_a[61:31], first_a[30:0], first_b[61:31]);
    second_b = compress(first_b[30:0], first_c[61:31], first_c[30:0]);
    third = compress(second_a[61:31], second_a[30:0], second_b[61:31]);
    return compress(third[61:31], third[30:0], second_b[30:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  // stage_valid[j] is high in the (j + 1)th cycle after in_valid
  logic [LATENCY - 1:0] stage_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LATENCY - 2:0], in_valid};
    end
  end

  assign out_valid = stage_valid[LATENCY - 1];

  // --------------------------------------------------------------------------
  // Operand capture
  // --------------------------------------------------------------------------

  logic [30:0] limb_a [0:3];
  logic [30:0] limb_b [0:3];

  always_ff @(posedge clk) begin
    if (in_valid) begin
      for (int limb = 0; limb < 4; limb++) begin
        limb_a[limb] <= a[32*limb +: 31];
        limb_b[limb] <= b[32*limb +: 31];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue and multipliers
  // --------------------------------------------------------------------------

  // Limb masks are decoded a cycle ahead, from the valid pipeline one stage
  // earlier, to keep the decode off the operand adder path
  logic [ISSUE - 1:0] issue_next;
  logic               issuing;
  logic [30:0]        product [0:MULTS - 1];

  assign issue_next = {stage_valid[ISSUE - 2:0], in_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issuing <= 1'b0;
    end else begin
      issuing <= |issue_next;
    end
  end

  for (genvar unit = 0; unit < MULTS; unit++) begin : g_unit
    logic [3:0]  select_next;
    logic [3:0]  select;
    logic [61:0] pair_a;
    logic [61:0] pair_b;
    logic [30:0] operand_a;
    logic [30:0] operand_b;
    logic [30:0] operand_a_q;
    logic [30:0] operand_b_q;

    always_comb begin
      select_next = '0;
      for (int slot = 0; slot < ISSUE; slot++) begin
        if (issue_next[slot]) begin
          select_next = select_next | product_mask(slot * MULTS + unit);
        end
      end
    end

    always_ff @(posedge clk) begin
      select <= select_next;
    end

    assign pair_a = compress4(select[0] ? limb_a[0] : 31'b0,
                              select[1] ? limb_a[1] : 31'b0,
                              select[2] ? limb_a[2] : 31'b0,
                              select[3] ? limb_a[3] : 31'b0);
    assign pair_b = compress4(select[0] ? limb_b[0] : 31'b0,
                              select[1] ? limb_b[1] : 31'b0,
                              select[2] ? limb_b[2] : 31'b0,
                              select[3] ? limb_b[3] : 31'b0);

    zsc_m31_add u_operand_a (
      .a   (pair_a[61:31]),
      .b   (pair_a[30:0]),
      .sum (operand_a)
    );

    zsc_m31_add u_operand_b (
      .a   (pair_b[61:31]),
      .b   (pair_b[30:0]),
      .sum (operand_b)
    );

    always_ff @(posedge clk) begin
      if (issuing) begin
        operand_a_q <= operand_a;
        operand_b_q <= operand_b;
      end
    end

    zsc_m31_mul u_mul (
      .clk (clk),
      .a   (operand_a_q),
      .b   (operand_b_q),
      .y   (product[unit])
    );
  end

  // --------------------------------------------------------------------------
  // Product capture
  // --------------------------------------------------------------------------

  // Slot s leaves the multipliers in cycle s + 5 after in_valid
  logic [30:0] held [0:8];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ISSUE; slot++) begin
      for (int unit = 0; unit < MULTS; unit++) begin
        if (stage_valid[slot + 4] && slot * MULTS + unit < 9) begin
          held[slot * MULTS + unit] <= product[unit];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Recombination
  // --------------------------------------------------------------------------

  // With the held products p0..p8 the result limbs are
  //   y0 = p0 - p1 + 3 p3 - p4 - p5
  //   y1 = p2 - p0 - p1 - p3 - 3 p4 + 2 p5
  //   y2 = p6 - p7 - p0 + p1 - p3 + p4
  //   y3 = p8 - p6 - p7 - p2 + p0 + p1 + p3 + p4 - p5
  // The terms of each limb are compressed to a carry-save pair in one cycle
  // and added in the next. Doubling modulo p is a rotation.
  logic [61:0] limb_pair   [0:3];
  logic [61:0] limb_pair_q [0:3];
  logic [30:0] limb_y      [0:3];

  assign limb_pair[0] = compress9(held[0], ~held[1], ~held[5], held[3], rotate(held[3]), ~held[4],
                                  31'b0, 31'b0, 31'b0);
  assign limb_pair[1] = compress9(held[2], ~held[0], ~held[1], ~held[3], ~held[4], rotate(~held[4]),
                                  rotate(held[5]), 31'b0, 31'b0);
  assign limb_pair[2] = compress9(held[6], ~held[7], ~held[0], held[1], ~held[3], held[4],
                                  31'b0, 31'b0, 31'b0);
  assign limb_pair[3] = compress9(held[8], ~held[6], ~held[7], ~held[2], held[0], held[1],
                                  held[3], held[4], ~held[5]);

  always_ff @(posedge clk) begin
    if (stage_valid[LATENCY - 3]) begin
      for (int limb = 0; limb < 4; limb++) begin
        limb_pair_q[limb] <= limb_pair[limb];
      end
    end
  end

  for (genvar limb = 0; limb < 4; limb++) begin : g_limb
    zsc_m31_add u_add (
      .a   (limb_pair_q[limb][61:31]),
      .b   (limb_pair_q[limb][30:0]),
      .sum (limb_y[limb])
    );

    always_ff @(posedge clk) begin
      if (stage_valid[LATENCY - 2]) begin
        y[32*limb +: 31] <= limb_y[limb];
      end
    end

    assign y[32*limb + 31] = 1'b0;
  end

endmodule

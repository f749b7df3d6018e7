// ============================================================================
// zsc_m31_mul.sv : pipelined base-field multiplier, three stages
// ============================================================================

module zsc_m31_mul (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] y
);

  // --------------------------------------------------------------------------
  // Carry-save tree sizes
  // --------------------------------------------------------------------------

  // Radix-4 Booth digits of b give 16 partial products. Each is taken modulo
  // p, where a times 4^j is a rotation left by 2j and a negation is the ones'
  // complement, and the carry out of bit 30 of each compressor wraps to bit 0.
  // The tree then stays 31 bits wide and needs no separate reduction of the
  // 62-bit product.
  localparam int DIGITS = 16;
  localparam int LEVELS = 6;
  localparam int SPLIT  = 4;

  function automatic int row_count(input int level);
    int rows;
    rows = DIGITS;
    for (int step = 0; step < level; step++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  localparam int SPLIT_ROWS = row_count(SPLIT);

  logic [30:0] product [0:DIGITS - 1];
  logic [30:0] split_q [0:SPLIT_ROWS - 1];
  logic [30:0] sum_q;
  logic [30:0] carry_q;
  logic [30:0] total;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  // A zero a would turn every negative digit into a row of ones, which is p
  // and not 0, so negation is held off for it. The result is then 0 exactly
  // when a or b is 0, as with a plain product.
  logic [32:0] digit_bits;
  logic [30:0] doubled;
  logic        nonzero;

  assign digit_bits = {1'b0, b, 1'b0};
  assign doubled = {a[29:0], a[30]};
  assign nonzero = |a;

  for (genvar index = 0; index < DIGITS; index++) begin : g_product
    logic        one;
    logic        two;
    logic        negative;
    logic [30:0] magnitude;
    logic [30:0] signed_row;

    assign one = digit_bits[2*index + 1] ^ digit_bits[2*index];
    assign two = (digit_bits[2*index + 2] & ~digit_bits[2*index + 1] & ~digit_bits[2*index])
               | (~digit_bits[2*index + 2] & digit_bits[2*index + 1] & digit_bits[2*index]);
    assign negative = digit_bits[2*index + 2] & nonzero;
    assign magnitude = ({31{one}} & a) | ({31{two}} & doubled);
    assign signed_row = magnitude ^ {31{negative}};
    assign product[index] = (signed_row << (2*index)) | (signed_row >> (31 - 2*index));
  end

  // --------------------------------------------------------------------------
  // Compressor levels
  // --------------------------------------------------------------------------

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS   = row_count(level);
    localparam int GROUPS = ROWS / 3;

    logic [30:0] source [0:ROWS - 1];
    logic [30:0] result [0:row_count(level + 1) - 1];

    for (genvar index = 0; index < ROWS; index++) begin : g_source
      if (level == 0) begin : g_product
        assign source[index] = product[index];
      end else if (level == SPLIT) begin : g_registered
        assign source[index] = split_q[index];
      end else begin : g_direct
        assign source[index] = g_level[level - 1].result[index];
      end
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [30:0] x;
      logic [30:0] w;
      logic [30:0] z;
      logic [30:0] carry;

      assign x = source[3*group];
      assign w = source[3*group + 1];
      assign z = source[3*group + 2];
      assign carry = (x & w) | (x & z) | (w & z);
      assign result[2*group] = x ^ w ^ z;
      assign result[2*group + 1] = {carry[29:0], carry[30]};
    end

    for (genvar index = 3*GROUPS; index < ROWS; index++) begin : g_pass
      assign result[2*GROUPS + index - 3*GROUPS] = source[index];
    end
  end

  // --------------------------------------------------------------------------
  // Stage registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int index = 0; index < SPLIT_ROWS; index++) begin
      split_q[index] <= g_level[SPLIT - 1].result[index];
    end
  end

  always_ff @(posedge clk) begin
    sum_q <= g_level[LEVELS - 1].result[0];
    carry_q <= g_level[LEVELS - 1].result[1];
  end

  // --------------------------------------------------------------------------
  // Final end-around-carry add
  // --------------------------------------------------------------------------

  zsc_m31_add u_final (
    .a   (sum_q),
    .b   (carry_q),
    .sum (total)
  );

  always_ff @(posedge clk) begin
    y <= total;
  end

endmodule

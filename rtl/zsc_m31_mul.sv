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

  // Every partial product is taken modulo p, so bit i of b selects a rotated
  // left by i, and the carry out of bit 30 of each compressor wraps to bit 0.
  // The tree then stays 31 bits wide and needs no separate reduction of the
  // 62-bit product.
  localparam int LEVELS = 8;
  localparam int SPLIT  = 5;

  function automatic int row_count(input int level);
    int rows;
    rows = 31;
    for (int step = 0; step < level; step++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  logic [30:0] product [0:30];
  logic [30:0] split_q [0:row_count(SPLIT) - 1];
  logic [30:0] sum_q;
  logic [30:0] carry_q;
  logic [30:0] total;

  // --------------------------------------------------------------------------
  // Partial products
  // --------------------------------------------------------------------------

  for (genvar index = 0; index < 31; index++) begin : g_product
    logic [30:0] rotated;

    assign rotated = (a << index) | (a >> (31 - index));
    assign product[index] = b[index] ? rotated : 31'b0;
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
    for (int index = 0; index < row_count(SPLIT); index++) begin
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

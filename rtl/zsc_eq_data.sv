// ============================================================================
// zsc_eq_data.sv : register file, multiplier and write-back adder
// ============================================================================

module zsc_eq_data
  import zsc_eq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Operand capture
  input  logic [4:0]   select_a,
  input  logic [4:0]   select_b,
  input  logic [3:0]   operand_mode,
  input  logic         mul_issue,
  output logic [127:0] port_a,

  // Write-back
  input  logic         load_capture,
  input  logic [15:0]  wb_write,
  input  logic         wb_alu,
  input  logic [3:0]   acc_read,

  // Sources
  input  logic [127:0] chal_word,
  input  logic [127:0] bank_word,
  input  logic         sum_write,
  input  logic [1:0]   sum_acc,
  input  logic [127:0] sum_word [4]
);

  localparam logic [127:0] ONE = 128'd1;

  logic [127:0] regs [16];
  logic [127:0] port_b;
  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic         mul_valid;
  logic [127:0] half_a;
  logic [127:0] half_b;
  logic [127:0] mask_a;
  logic [127:0] mask_b;
  logic [127:0] accumulator;
  logic [127:0] accumulator_q;
  logic [127:0] product;
  logic [127:0] alu_result;
  logic [127:0] mul_result;
  logic [127:0] result_acc;
  logic [127:0] result;

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  always_comb begin
    case (select_a)
      S_ONE:   port_a = ONE;
      S_ZERO:  port_a = '0;
      S_CHAL:  port_a = chal_word;
      default: port_a = regs[select_a[3:0]];
    endcase
  end

  always_comb begin
    case (select_b)
      S_ZERO:  port_b = '0;
      S_RDATA: port_b = bank_word;
      default: port_b = regs[select_b[3:0]];
    endcase
  end

  // --------------------------------------------------------------------------
  // Operand registers
  // --------------------------------------------------------------------------

  // Halving, conjugation and negation are applied to the operands as they
  // are captured, which keeps them out of the write-back loop. Halving is a
  // right rotation of each limb, and it commutes with the subtraction.
  function automatic logic [127:0] halve(input logic [127:0] word);
    logic [127:0] rotated;
    rotated = '0;
    for (int limb = 0; limb < 4; limb++) begin
      rotated[32*limb +: 31] = {word[32*limb], word[32*limb + 1 +: 30]};
    end
    return rotated;
  endfunction

  function automatic logic [127:0] limb_mask(input logic [3:0] limbs);
    logic [127:0] mask;
    mask = '0;
    for (int limb = 0; limb < 4; limb++) begin
      mask[32*limb +: 31] = {31{limbs[limb]}};
    end
    return mask;
  endfunction

  // operand_mode is {sub, half, conj_u, conj_i}, zero for products.
  // Conjugation over CM31 negates b0 and b1, over M31 it negates a1.
  assign half_a = operand_mode[2] ? halve(port_a) : port_a;
  assign half_b = operand_mode[2] ? halve(port_b) : port_b;
  assign mask_a = limb_mask({operand_mode[1], operand_mode[1], operand_mode[0], 1'b0});
  assign mask_b = limb_mask({4{operand_mode[3]}});

  // The operands are taken every cycle, since an ALU result and a product
  // issue use them only in the next cycle. A loaded word passes through
  // operand A to the adder, with B at zero.
  always_ff @(posedge clk) begin
    if (load_capture) begin
      operand_a <= bank_word;
      operand_b <= '0;
    end else begin
      operand_a <= half_a ^ mask_a;
      operand_b <= half_b ^ mask_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= mul_issue;
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier
  // --------------------------------------------------------------------------

  zsc_qm31_mul #(
    .MULTS (zsc_pkg::EQ_MULTS)
  ) u_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (mul_valid),
    .a         (operand_a),
    .b         (operand_b),
    .out_valid (),
    .y         (product)
  );

  // --------------------------------------------------------------------------
  // Write-back adder
  // --------------------------------------------------------------------------

  // MULA destinations are registers 0 to 3
  always_comb begin
    accumulator = '0;
    for (int r = 0; r < 4; r++) begin
      if (acc_read[r]) begin
        accumulator = accumulator | regs[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    accumulator_q <= accumulator;
  end

  // Separate adders keep the ALU select out of the accumulation loop
  zsc_qm31_addsub u_alu_add (
    .a   (operand_a),
    .b   (operand_b),
    .sub (1'b0),
    .y   (alu_result)
  );

  zsc_qm31_addsub u_mul_add (
    .a   (product),
    .b   (accumulator_q),
    .sub (1'b0),
    .y   (mul_result)
  );

  // Registers 0 to 3 take accumulated products, the others plain products
  assign result_acc = wb_alu ? alu_result : mul_result;
  assign result = wb_alu ? alu_result : product;

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  // Registers 4 to 15 double as the sum buffer, slot {acc + 1, lane}
  always_ff @(posedge clk) begin
    for (int r = 0; r < 16; r++) begin
      if (wb_write[r] && r < 4) begin
        regs[r] <= result_acc;
      end else if (wb_write[r]) begin
        regs[r] <= result;
      end else if (sum_write && r >= 4 && r[3:2] == sum_acc + 2'd1) begin
        regs[r] <= sum_word[r[1:0]];
      end
    end
  end

endmodule

// ============================================================================
// zsc_eq_pkg.sv : equality partition micro-instruction format
// ============================================================================

package zsc_eq_pkg;

  // --------------------------------------------------------------------------
  // Operations
  // --------------------------------------------------------------------------

  localparam logic [4:0] U_ALU     = 5'd1;
  localparam logic [4:0] U_MUL     = 5'd2;
  localparam logic [4:0] U_MULA    = 5'd3;
  localparam logic [4:0] U_LD      = 5'd4;
  localparam logic [4:0] U_ST      = 5'd5;
  localparam logic [4:0] U_OUT     = 5'd6;
  localparam logic [4:0] U_EQV     = 5'd7;
  localparam logic [4:0] U_CHAL    = 5'd8;
  localparam logic [4:0] U_SETK    = 5'd9;
  localparam logic [4:0] U_SETV    = 5'd10;
  localparam logic [4:0] U_SETB    = 5'd11;
  localparam logic [4:0] U_LOOPK   = 5'd12;
  localparam logic [4:0] U_LOOPV   = 5'd13;
  localparam logic [4:0] U_LOOPB   = 5'd14;
  localparam logic [4:0] U_BR      = 5'd15;
  localparam logic [4:0] U_WAITTAU = 5'd16;
  localparam logic [4:0] U_WAITW   = 5'd17;
  localparam logic [4:0] U_END     = 5'd18;

  // Program entries
  localparam logic [6:0] ENTRY_START = 7'd0;
  localparam logic [6:0] ENTRY_EVAL  = 7'd51;

  // --------------------------------------------------------------------------
  // Operand codes: 0 to 15 are registers
  // --------------------------------------------------------------------------

  // ONE and CHAL are read on operand A only, RDATA on operand B only

  localparam logic [4:0] S_ONE   = 5'd16;
  localparam logic [4:0] S_ZERO  = 5'd17;
  localparam logic [4:0] S_CHAL  = 5'd18;
  localparam logic [4:0] S_RDATA = 5'd19;

  // --------------------------------------------------------------------------
  // Bank regions and index modes
  // --------------------------------------------------------------------------

  localparam logic [1:0] R_TAU  = 2'd0;
  localparam logic [1:0] R_INV  = 2'd1;
  localparam logic [1:0] R_EIN  = 2'd2;
  localparam logic [1:0] R_EOUT = 2'd3;

  localparam logic [3:0] A_ZERO   = 4'd0;
  localparam logic [3:0] A_ONE    = 4'd1;
  localparam logic [3:0] A_ROUND  = 4'd2;
  localparam logic [3:0] A_K      = 4'd3;
  localparam logic [3:0] A_KHIGH  = 4'd4;
  localparam logic [3:0] A_KEVEN  = 4'd5;
  localparam logic [3:0] A_KODD   = 4'd6;
  localparam logic [3:0] A_VARIN  = 4'd7;
  localparam logic [3:0] A_VAROUT = 4'd8;

  // --------------------------------------------------------------------------
  // Branch conditions, loop limits and skip rule
  // --------------------------------------------------------------------------

  localparam logic [2:0] C_ALWAYS   = 3'd0;
  localparam logic [2:0] C_TAUZERO  = 3'd1;
  localparam logic [2:0] C_NLT2     = 3'd2;
  localparam logic [2:0] C_HINZERO  = 3'd3;
  localparam logic [2:0] C_OUTZERO  = 3'd4;
  localparam logic [2:0] C_BINZERO  = 3'd5;
  localparam logic [2:0] C_BOUTZERO = 3'd6;

  localparam logic [2:0] L_NPLUS1  = 3'd0;
  localparam logic [2:0] L_POWV    = 3'd1;
  localparam logic [2:0] L_HALFIN  = 3'd2;
  localparam logic [2:0] L_HALFOUT = 3'd3;
  localparam logic [2:0] L_HIN     = 3'd4;
  localparam logic [2:0] L_OUTV    = 3'd5;

  // MUL skipped where the exponent bit of the inverse is zero
  localparam logic [2:0] K_EXPBIT = 3'd1;

  // --------------------------------------------------------------------------
  // Micro-instruction
  // --------------------------------------------------------------------------

  // Issue checks, decoded from the other fields when the program is built
  typedef struct packed {
    logic uses_a;
    logic uses_b;
    logic writes;
    logic is_mul;
    logic loads_operands;
    logic exp_bit;
    logic slot_alu;
    logic slot_load;
    logic wait_chal;
    logic wait_tau;
    logic wait_weight;
    logic wait_pipe;
    logic branch;
    logic loop_k;
    logic loop_v;
    logic loop_b;
  } ucheck_t;

  typedef struct packed {
    ucheck_t    check;
    logic [4:0] op;
    logic [3:0] dst;
    logic [4:0] src_a;
    logic [4:0] src_b;
    logic       sub;
    logic       half;
    logic       conj_u;
    logic       conj_i;
    logic [1:0] region;
    logic [3:0] index;
    logic [2:0] sel;
    logic [6:0] target;
    logic [4:0] imm;
  } uinstr_t;

  function automatic uinstr_t with_checks(input uinstr_t u);
    uinstr_t v;
    logic    alu;
    logic    mul;
    v = u;
    alu = u.op == U_ALU;
    mul = u.op == U_MUL || u.op == U_MULA;
    v.check.uses_a = (alu || mul || u.op == U_ST || u.op == U_OUT || u.op == U_EQV) && !u.src_a[4];
    v.check.uses_b = (alu || mul) && !u.src_b[4];
    // MULA adds into its destination when the product is written back, and
    // every earlier write to it lands before that, so MULA does not wait for it.
    v.check.writes = alu || u.op == U_CHAL || u.op == U_LD || u.op == U_MUL;
    v.check.is_mul = mul;
    v.check.loads_operands = alu || mul || u.op == U_CHAL;
    v.check.exp_bit = u.op == U_MUL && u.sel == K_EXPBIT;
    v.check.slot_alu = alu || u.op == U_CHAL;
    v.check.slot_load = u.op == U_LD;
    v.check.wait_chal = u.op == U_CHAL;
    v.check.wait_tau = u.op == U_WAITTAU;
    v.check.wait_weight = u.op == U_WAITW;
    v.check.wait_pipe = u.op == U_END;
    v.check.branch = u.op == U_BR;
    v.check.loop_k = u.op == U_LOOPK;
    v.check.loop_v = u.op == U_LOOPV;
    v.check.loop_b = u.op == U_LOOPB;
    return v;
  endfunction

  // Write-back kinds
  localparam logic [1:0] W_ALU  = 2'd0;
  localparam logic [1:0] W_LD   = 2'd1;
  localparam logic [1:0] W_MUL  = 2'd2;
  localparam logic [1:0] W_MULA = 2'd3;

endpackage

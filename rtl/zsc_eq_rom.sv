// ============================================================================
// zsc_eq_rom.sv : equality partition microprogram
// ============================================================================

module zsc_eq_rom
  import zsc_eq_pkg::*;
(
  input  logic [6:0] pc,
  output uinstr_t    word
);

  uinstr_t raw;

  // --------------------------------------------------------------------------
  // Instruction builders
  // --------------------------------------------------------------------------

  function automatic uinstr_t blank(input logic [4:0] op);
    uinstr_t u;
    u = '0;
    u.op = op;
    u.src_a = S_ZERO;
    u.src_b = S_ZERO;
    return u;
  endfunction

  function automatic uinstr_t alu(input int d, input logic [4:0] a, input logic [4:0] b,
                                 input logic sub);
    uinstr_t u;
    u = blank(U_ALU);
    u.dst = 4'(d);
    u.src_a = a;
    u.src_b = b;
    u.sub = sub;
    return u;
  endfunction

  function automatic uinstr_t alu_half(input int d, input logic [4:0] a, input logic [4:0] b);
    uinstr_t u;
    u = alu(d, a, b, 1'b1);
    u.half = 1'b1;
    return u;
  endfunction

  function automatic uinstr_t conj(input int d, input logic [4:0] a, input logic over_u);
    uinstr_t u;
    u = alu(d, a, S_ZERO, 1'b0);
    u.conj_u = over_u;
    u.conj_i = !over_u;
    return u;
  endfunction

  function automatic uinstr_t mul(input logic [4:0] op, input int d, input logic [4:0] a,
                                 input logic [4:0] b);
    uinstr_t u;
    u = blank(op);
    u.dst = 4'(d);
    u.src_a = a;
    u.src_b = b;
    return u;
  endfunction

  function automatic uinstr_t skip_on_zero_bit(input uinstr_t u);
    uinstr_t v;
    v = u;
    v.sel = K_EXPBIT;
    return v;
  endfunction

  function automatic uinstr_t take(input int d);
    uinstr_t u;
    u = blank(U_CHAL);
    u.dst = 4'(d);
    u.src_a = S_CHAL;
    return u;
  endfunction

  function automatic uinstr_t load(input int d, input logic [1:0] region, input logic [3:0] index);
    uinstr_t u;
    u = blank(U_LD);
    u.dst = 4'(d);
    u.region = region;
    u.index = index;
    return u;
  endfunction

  function automatic uinstr_t store(input logic [4:0] a, input logic [1:0] region,
                                   input logic [3:0] index);
    uinstr_t u;
    u = blank(U_ST);
    u.src_a = a;
    u.region = region;
    u.index = index;
    return u;
  endfunction

  function automatic uinstr_t send(input logic [4:0] op, input logic [4:0] a);
    uinstr_t u;
    u = blank(op);
    u.src_a = a;
    return u;
  endfunction

  function automatic uinstr_t setc(input logic [4:0] op, input int value);
    uinstr_t u;
    u = blank(op);
    u.imm = 5'(value);
    return u;
  endfunction

  function automatic uinstr_t jump(input logic [4:0] op, input logic [2:0] sel, input int target);
    uinstr_t u;
    u = blank(op);
    u.sel = sel;
    u.target = 7'(target);
    return u;
  endfunction

  // --------------------------------------------------------------------------
  // Operands
  // --------------------------------------------------------------------------

  localparam logic [4:0] R0  = 5'd0;
  localparam logic [4:0] R1  = 5'd1;
  localparam logic [4:0] R2  = 5'd2;
  localparam logic [4:0] R3  = 5'd3;
  localparam logic [4:0] R4  = 5'd4;
  localparam logic [4:0] R5  = 5'd5;
  localparam logic [4:0] R6  = 5'd6;
  localparam logic [4:0] R7  = 5'd7;
  localparam logic [4:0] R8  = 5'd8;
  localparam logic [4:0] R9  = 5'd9;
  localparam logic [4:0] R10 = 5'd10;
  localparam logic [4:0] R11 = 5'd11;
  localparam logic [4:0] R12 = 5'd12;
  localparam logic [4:0] R13 = 5'd13;
  localparam logic [4:0] R14 = 5'd14;
  localparam logic [4:0] R15 = 5'd15;

  // --------------------------------------------------------------------------
  // Branch targets
  // --------------------------------------------------------------------------

  localparam int S_INV   = 10;
  localparam int S_EXP   = 18;
  localparam int S_BUILD = 24;
  localparam int S_VIN   = 27;
  localparam int S_KIN   = 30;
  localparam int S_OUTB  = 37;
  localparam int S_VOUT  = 40;
  localparam int S_KOUT  = 43;
  localparam int S_END   = 50;
  localparam int E_RIN   = 105;
  localparam int E_ROUT  = 111;
  localparam int E_ROUTK = 113;
  localparam int E_FIN   = 118;

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  // Bank 2 row k holds tau_k and bank 3 row k its inverse, and row 0 of the
  // two banks holds P and s between rounds. The inverse of tau_1 is stored
  // as zero, so that round 1 derives t1 = 0 with the same program.
  // Registers 0 to 2 hold t0, t2 and tinf, and 4 to 15 are also the sum
  // buffer, so a program uses them only while no set of sums is held. MULA
  // writes registers 0 to 3 only, and a branch or loop never directly
  // follows the instruction that changes what it tests.
  assign word = with_checks(raw);

  always_comb begin
    case (pc)
      // tau words and fixed entries
      7'd0:   raw = blank(U_WAITTAU);
      7'd1:   raw = jump(U_BR, C_TAUZERO, S_END);
      7'd2:   raw = store(S_ZERO, R_INV, A_ONE);
      7'd3:   raw = store(S_ONE, R_TAU, A_ZERO);
      7'd4:   raw = store(S_ZERO, R_INV, A_ZERO);
      7'd5:   raw = alu(0, S_ZERO, S_ZERO, 1'b0);
      7'd6:   raw = alu(1, S_ZERO, S_ZERO, 1'b0);
      7'd7:   raw = alu(2, S_ZERO, S_ZERO, 1'b0);
      7'd8:   raw = setc(U_SETK, 2);
      7'd9:   raw = jump(U_BR, C_NLT2, S_BUILD);

      // inverses of tau_2 to tau_n
      7'd10:  raw = load(4, R_TAU, A_K);
      7'd11:  raw = conj(5, R4, 1'b1);
      7'd12:  raw = mul(U_MUL, 6, R4, R5);
      7'd13:  raw = conj(7, R6, 1'b0);
      7'd14:  raw = mul(U_MUL, 8, R6, R7);
      7'd15:  raw = mul(U_MUL, 9, R5, R7);
      7'd16:  raw = alu(10, R8, S_ZERO, 1'b0);
      7'd17:  raw = setc(U_SETB, 29);
      7'd18:  raw = mul(U_MUL, 10, R10, R10);
      7'd19:  raw = skip_on_zero_bit(mul(U_MUL, 10, R10, R8));
      7'd20:  raw = jump(U_LOOPB, 3'd0, S_EXP);
      7'd21:  raw = mul(U_MUL, 11, R9, R10);
      7'd22:  raw = store(R11, R_INV, A_K);
      7'd23:  raw = jump(U_LOOPK, L_NPLUS1, S_INV);

      // inner table
      7'd24:  raw = store(S_ONE, R_EIN, A_ZERO);
      7'd25:  raw = jump(U_BR, C_HINZERO, S_OUTB);
      7'd26:  raw = setc(U_SETV, 0);
      7'd27:  raw = load(4, R_TAU, A_VARIN);
      7'd28:  raw = alu(5, S_ONE, R4, 1'b1);
      7'd29:  raw = setc(U_SETK, 0);
      7'd30:  raw = load(6, R_EIN, A_K);
      7'd31:  raw = mul(U_MUL, 7, R6, R4);
      7'd32:  raw = mul(U_MUL, 8, R6, R5);
      7'd33:  raw = store(R7, R_EIN, A_KHIGH);
      7'd34:  raw = store(R8, R_EIN, A_K);
      7'd35:  raw = jump(U_LOOPK, L_POWV, S_KIN);
      7'd36:  raw = jump(U_LOOPV, L_HIN, S_VIN);

      // outer table
      7'd37:  raw = store(S_ONE, R_EOUT, A_ZERO);
      7'd38:  raw = jump(U_BR, C_OUTZERO, S_END);
      7'd39:  raw = setc(U_SETV, 0);
      7'd40:  raw = load(4, R_TAU, A_VAROUT);
      7'd41:  raw = alu(5, S_ONE, R4, 1'b1);
      7'd42:  raw = setc(U_SETK, 0);
      7'd43:  raw = load(6, R_EOUT, A_K);
      7'd44:  raw = mul(U_MUL, 7, R6, R4);
      7'd45:  raw = mul(U_MUL, 8, R6, R5);
      7'd46:  raw = store(R7, R_EOUT, A_KHIGH);
      7'd47:  raw = store(R8, R_EOUT, A_K);
      7'd48:  raw = jump(U_LOOPK, L_POWV, S_KOUT);
      7'd49:  raw = jump(U_LOOPV, L_OUTV, S_VOUT);
      7'd50:  raw = blank(U_END);

      // round state
      7'd51:  raw = blank(U_WAITW);
      7'd52:  raw = load(3, R_TAU, A_ROUND);
      7'd53:  raw = load(4, R_INV, A_ROUND);
      7'd54:  raw = load(5, R_TAU, A_ZERO);
      7'd55:  raw = load(6, R_INV, A_ZERO);

      // t1 and the cubic's coefficients
      7'd56:  raw = alu(12, R2, R2, 1'b0);
      7'd57:  raw = alu(12, R12, R12, 1'b0);
      7'd58:  raw = alu(12, R12, R12, 1'b0);
      7'd59:  raw = alu(13, R1, R0, 1'b1);
      7'd60:  raw = alu(13, R13, R12, 1'b1);
      7'd61:  raw = alu(7, S_ONE, R3, 1'b1);
      7'd62:  raw = alu(8, R3, R7, 1'b1);
      7'd63:  raw = mul(U_MUL, 9, R7, R0);
      7'd64:  raw = mul(U_MUL, 10, R5, R7);
      7'd65:  raw = mul(U_MUL, 11, R5, R8);
      7'd66:  raw = alu(9, R6, R9, 1'b1);
      7'd67:  raw = mul(U_MUL, 9, R9, R4);
      7'd68:  raw = alu(9, R9, R0, 1'b1);
      7'd69:  raw = alu(9, R9, R2, 1'b1);
      7'd70:  raw = alu(13, R13, R9, 1'b1);
      7'd71:  raw = alu_half(13, R13, R9);
      7'd72:  raw = alu(14, R9, R13, 1'b1);
      7'd73:  raw = alu(12, R0, S_ZERO, 1'b0);
      7'd74:  raw = alu(15, R2, S_ZERO, 1'b0);

      // coefficients of g
      7'd75:  raw = mul(U_MUL, 0, R10, R12);
      7'd76:  raw = mul(U_MUL, 1, R10, R14);
      7'd77:  raw = mul(U_MULA, 1, R11, R12);
      7'd78:  raw = mul(U_MUL, 2, R10, R13);
      7'd79:  raw = mul(U_MULA, 2, R11, R14);
      7'd80:  raw = mul(U_MUL, 3, R10, R15);
      7'd81:  raw = mul(U_MULA, 3, R11, R13);
      7'd82:  raw = send(U_OUT, R0);
      7'd83:  raw = mul(U_MUL, 0, R11, R15);
      7'd84:  raw = send(U_OUT, R1);
      7'd85:  raw = send(U_OUT, R2);
      7'd86:  raw = send(U_OUT, R3);
      7'd87:  raw = send(U_OUT, R0);

      // challenge, claim and eq product
      7'd88:  raw = take(4);
      7'd89:  raw = send(U_EQV, R4);
      7'd90:  raw = alu(0, R13, S_ZERO, 1'b0);
      7'd91:  raw = mul(U_MULA, 0, R15, R4);
      7'd92:  raw = alu(3, R10, S_ZERO, 1'b0);
      7'd93:  raw = mul(U_MULA, 3, R11, R4);
      7'd94:  raw = alu(1, R14, S_ZERO, 1'b0);
      7'd95:  raw = mul(U_MULA, 1, R0, R4);
      7'd96:  raw = alu(2, R12, S_ZERO, 1'b0);
      7'd97:  raw = mul(U_MULA, 2, R1, R4);
      7'd98:  raw = store(R3, R_TAU, A_ZERO);
      7'd99:  raw = store(R2, R_INV, A_ZERO);
      7'd100: raw = alu(0, S_ZERO, S_ZERO, 1'b0);
      7'd101: raw = alu(1, S_ZERO, S_ZERO, 1'b0);
      7'd102: raw = alu(2, S_ZERO, S_ZERO, 1'b0);

      // table reduction
      7'd103: raw = jump(U_BR, C_BINZERO, E_ROUT);
      7'd104: raw = setc(U_SETK, 0);
      7'd105: raw = load(4, R_EIN, A_KEVEN);
      7'd106: raw = load(5, R_EIN, A_KODD);
      7'd107: raw = alu(6, R4, R5, 1'b0);
      7'd108: raw = store(R6, R_EIN, A_K);
      7'd109: raw = jump(U_LOOPK, L_HALFIN, E_RIN);
      7'd110: raw = jump(U_BR, C_ALWAYS, E_FIN);
      7'd111: raw = jump(U_BR, C_BOUTZERO, E_FIN);
      7'd112: raw = setc(U_SETK, 0);
      7'd113: raw = load(4, R_EOUT, A_KEVEN);
      7'd114: raw = load(5, R_EOUT, A_KODD);
      7'd115: raw = alu(6, R4, R5, 1'b0);
      7'd116: raw = store(R6, R_EOUT, A_K);
      7'd117: raw = jump(U_LOOPK, L_HALFOUT, E_ROUTK);

      // Unused addresses end the round like the last instruction.
      default: raw = setc(U_END, 1);
    endcase
  end

endmodule

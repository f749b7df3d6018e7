// ============================================================================
// zsc_eq_seq.sv : microprogram sequencer with in-order issue
// ============================================================================

module zsc_eq_seq
  import zsc_eq_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // Program starts
  input  logic         start,
  input  logic         eval,
  output logic         done,
  output logic         advance,

  // Instance state
  input  logic [4:0]   vars,
  input  logic [4:0]   round,
  input  logic [4:0]   inner_vars,
  input  logic [4:0]   outer_vars,
  input  logic [4:0]   inner_bits,
  input  logic [4:0]   outer_bits,
  input  logic [9:0]   inner_last,
  input  logic [9:0]   outer_last,
  input  logic         tau_zero,
  input  logic         tau_done,
  input  logic         chal_ready,
  output logic         chal_take,

  // Weighting engine
  input  logic         weight_hold,
  input  logic         weight_active,
  input  logic         weight_issue,
  input  logic [3:0]   weight_slot,
  input  logic [1:0]   weight_acc,
  output logic         mul_soon,

  // Operand capture
  output logic [4:0]   select_a,
  output logic [4:0]   select_b,
  output logic [3:0]   operand_mode,
  output logic         mul_issue,
  output logic         load_capture,

  // Write-back, decoded a cycle ahead
  output logic [15:0]  wb_write,
  output logic         wb_alu,
  output logic [3:0]   acc_read,

  // Bank access, coefficient and eq value
  output logic         bank_req,
  output logic         bank_we,
  output logic [2:0]   bank_sel,
  output logic [7:0]   bank_row,
  output logic         coef_send,
  output logic         coef_select,
  output logic         eqv_send,
  output logic         eqv_select
);

  localparam int          PIPE  = zsc_pkg::mul_latency(zsc_pkg::EQ_MULTS) + 1;
  localparam int          GAP   = zsc_pkg::mul_interval(zsc_pkg::EQ_MULTS);
  localparam int          AGE   = $clog2(GAP + 1);
  // Exponent p - 2 below its top bit, for the inverse by Fermat
  localparam logic [29:0] POWER = 30'h3FFFFFFD;

  // Write-back entry: valid, kind, destination
  localparam int VALID = 6;

  logic        running;
  logic [6:0]  pc;
  logic [6:0]  pc_next;
  logic [6:0]  entry_start;
  logic [6:0]  entry_eval;
  uinstr_t     instr;
  uinstr_t     word_next;
  uinstr_t     word_target;
  uinstr_t     word_start;
  uinstr_t     word_eval;
  logic [9:0]  count_k;
  logic [4:0]  count_v;
  logic [9:0]  power_v;
  logic [9:0]  mask_v;
  logic [4:0]  count_b;
  logic [AGE - 1:0] mul_age;
  logic [6:0]  pipe [PIPE];
  logic [6:0]  pipe_next [PIPE];
  logic [15:0] pending;
  logic [15:0] pending_next;
  logic        pipe_busy;
  logic        pipe_busy_next;

  logic        skip;
  logic        alu_issue;
  logic        hold;
  logic        go;
  logic        fire;
  logic        taken;
  logic [6:0]  condition;
  logic [3:0]  k_last;
  logic [1:0]  v_last;
  logic        b_last;
  logic        b_skip;
  logic [4:0]  next_v;
  logic [9:0]  index;

  // --------------------------------------------------------------------------
  // Fetch
  // --------------------------------------------------------------------------

  // Both successors are read while the branch and the hazards settle, so the
  // late signals only steer the final selection.
  assign pc_next = pc + 7'd1;
  assign entry_start = ENTRY_START;
  assign entry_eval = ENTRY_EVAL;

  zsc_eq_rom u_rom_next (
    .pc   (pc_next),
    .word (word_next)
  );

  zsc_eq_rom u_rom_target (
    .pc   (instr.target),
    .word (word_target)
  );

  zsc_eq_rom u_rom_start (
    .pc   (entry_start),
    .word (word_start)
  );

  zsc_eq_rom u_rom_eval (
    .pc   (entry_eval),
    .word (word_eval)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      pc <= 7'd0;
      instr <= '0;
    end else begin
      running <= (start || eval) || (running && !(go && instr.op == U_END));
      if (start) begin
        pc <= entry_start;
        instr <= word_start;
      end else if (eval) begin
        pc <= entry_eval;
        instr <= word_eval;
      end else if (go && taken) begin
        pc <= instr.target;
        instr <= word_target;
      end else if (go) begin
        pc <= pc_next;
        instr <= word_next;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Hazards
  // --------------------------------------------------------------------------

  assign skip = instr.check.exp_bit && b_skip;

  // A load passes its word through the operand registers two cycles after
  // issue, so no instruction may load operands in that cycle.
  always_comb begin
    hold = weight_active;
    if (instr.check.wait_chal && !chal_ready) begin
      hold = 1'b1;
    end
    if (instr.check.wait_tau && !tau_done) begin
      hold = 1'b1;
    end
    if (instr.check.wait_weight && weight_hold) begin
      hold = 1'b1;
    end
    if (instr.check.wait_pipe && pipe_busy) begin
      hold = 1'b1;
    end
    if (instr.check.is_mul && !skip && mul_age < AGE'(GAP)) begin
      hold = 1'b1;
    end
    if (instr.check.uses_a && pending[instr.src_a[3:0]]) begin
      hold = 1'b1;
    end
    if (instr.check.uses_b && pending[instr.src_b[3:0]]) begin
      hold = 1'b1;
    end
    if (instr.check.writes && pending[instr.dst]) begin
      hold = 1'b1;
    end
    if (instr.check.loads_operands && load_capture) begin
      hold = 1'b1;
    end
    if (instr.check.slot_alu && pipe[1][VALID]) begin
      hold = 1'b1;
    end
    if (instr.check.slot_load && pipe[3][VALID]) begin
      hold = 1'b1;
    end
  end

  assign go = running && !hold;
  assign fire = go && !skip;

  // --------------------------------------------------------------------------
  // Branches and loop counters
  // --------------------------------------------------------------------------

  // Branch outcomes are registered from the counters and the instance
  // state, so a loop or branch must not directly follow the instruction
  // that changes what it tests. A K loop ends after the pass with K equal to
  // its last value.
  assign next_v = count_v + 5'd1;

  always_ff @(posedge clk) begin
    condition[C_ALWAYS] <= 1'b1;
    condition[C_TAUZERO] <= tau_zero;
    condition[C_NLT2] <= vars < 5'd2;
    condition[C_HINZERO] <= inner_vars == 5'd0;
    condition[C_OUTZERO] <= outer_vars == 5'd0;
    condition[C_BINZERO] <= inner_bits == 5'd0;
    condition[C_BOUTZERO] <= outer_bits == 5'd0;
    k_last[L_NPLUS1[1:0]] <= count_k == 10'(vars);
    k_last[L_POWV[1:0]] <= count_k == mask_v;
    k_last[L_HALFIN[1:0]] <= count_k == inner_last;
    k_last[L_HALFOUT[1:0]] <= count_k == outer_last;
    v_last[0] <= next_v == outer_vars;
    v_last[1] <= next_v == inner_vars;
    b_last <= count_b == 5'd0;
    b_skip <= !POWER[count_b];
  end

  assign taken = (instr.check.branch && condition[instr.sel]) ||
                 (instr.check.loop_k && !k_last[instr.sel[1:0]]) ||
                 (instr.check.loop_v && !v_last[instr.sel == L_HIN]) ||
                 (instr.check.loop_b && !b_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_k <= 10'd0;
      count_v <= 5'd0;
      count_b <= 5'd0;
      power_v <= 10'd1;
      mask_v <= 10'd0;
    end else if (go) begin
      case (instr.op)
        U_SETK:  count_k <= 10'(instr.imm);
        U_SETB:  count_b <= instr.imm;
        U_LOOPK: count_k <= count_k + 10'd1;
        U_LOOPB: count_b <= count_b - 5'd1;
        U_SETV: begin
          count_v <= instr.imm;
          power_v <= 10'd1 << instr.imm;
          mask_v <= (10'd1 << instr.imm) - 10'd1;
        end
        U_LOOPV: begin
          count_v <= next_v;
          power_v <= {power_v[8:0], 1'b0};
          mask_v <= {mask_v[8:0], 1'b1};
        end
        default: ;
      endcase
    end
  end

  assign done = go && instr.op == U_END;
  assign advance = done && instr.imm[0];

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  // No program instruction issues while the weighting engine runs, so its
  // operands are selected for the whole run
  assign select_a = weight_active ? {1'b0, weight_slot} : instr.src_a;
  assign select_b = weight_active ? S_RDATA : instr.src_b;
  assign mul_issue = weight_issue || (fire && instr.check.is_mul);
  assign alu_issue = fire && instr.check.slot_alu;
  assign operand_mode = weight_active ? 4'b0 : {instr.sub, instr.half, instr.conj_u, instr.conj_i};
  assign chal_take = fire && instr.op == U_CHAL;
  assign coef_select = instr.op == U_OUT;
  assign coef_send = fire && coef_select;
  assign eqv_select = instr.op == U_EQV;
  assign eqv_send = fire && eqv_select;

  assign mul_soon = mul_age >= AGE'(GAP - 2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_age <= AGE'(GAP);
    end else if (mul_issue) begin
      mul_age <= AGE'(1);
    end else if (mul_age != AGE'(GAP)) begin
      mul_age <= mul_age + AGE'(1);
    end
  end

  // --------------------------------------------------------------------------
  // Bank address
  // --------------------------------------------------------------------------

  always_comb begin
    case (instr.index)
      A_ZERO:   index = 10'd0;
      A_ONE:    index = 10'd1;
      A_ROUND:  index = 10'(round);
      A_K:      index = count_k;
      A_KHIGH:  index = count_k | power_v;
      A_KEVEN:  index = {count_k[8:0], 1'b0};
      A_KODD:   index = {count_k[8:0], 1'b1};
      A_VARIN:  index = 10'(count_v) + 10'd2;
      default:  index = 10'(count_v) + 10'(inner_vars) + 10'd2;
    endcase
  end

  always_comb begin
    case (instr.region)
      R_TAU:   bank_sel = 3'd2;
      R_INV:   bank_sel = 3'd3;
      R_EIN:   bank_sel = {1'b0, index[9:8]};
      default: bank_sel = {1'b1, index[9:8]};
    endcase
  end

  assign bank_row = index[7:0];
  assign bank_req = fire && (instr.op == U_LD || instr.op == U_ST);
  assign bank_we = instr.op == U_ST;

  // --------------------------------------------------------------------------
  // Write-back pipeline
  // --------------------------------------------------------------------------

  // Entry j writes back at the end of the cycle j cycles from now. An
  // instruction with latency D enters at D - 1, so ALU results land one
  // cycle after issue, loads three and products PIPE.
  always_comb begin
    for (int slot = 0; slot < PIPE - 1; slot++) begin
      pipe_next[slot] = pipe[slot + 1];
    end
    pipe_next[PIPE - 1] = '0;
    if (alu_issue) begin
      pipe_next[0] = {1'b1, W_ALU, instr.dst};
    end
    if (fire && instr.op == U_LD) begin
      pipe_next[2] = {1'b1, W_LD, instr.dst};
    end
    if (fire && instr.op == U_MUL) begin
      pipe_next[PIPE - 1] = {1'b1, W_MUL, instr.dst};
    end
    if (fire && instr.op == U_MULA) begin
      pipe_next[PIPE - 1] = {1'b1, W_MULA, instr.dst};
    end
    if (weight_issue) begin
      pipe_next[PIPE - 1] = {1'b1, W_MULA, {2'b00, weight_acc}};
    end
  end

  always_comb begin
    pending_next = '0;
    pipe_busy_next = 1'b0;
    for (int slot = 0; slot < PIPE; slot++) begin
      if (pipe_next[slot][VALID]) begin
        pending_next[pipe_next[slot][3:0]] = 1'b1;
        pipe_busy_next = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      for (int slot = 0; slot < PIPE; slot++) begin
        pipe[slot] <= '0;
      end
      pending <= '0;
      pipe_busy <= 1'b0;
      wb_write <= '0;
      wb_alu <= 1'b0;
    end else begin
      for (int slot = 0; slot < PIPE; slot++) begin
        pipe[slot] <= pipe_next[slot];
      end
      pending <= pending_next;
      pipe_busy <= pipe_busy_next;
      wb_write <= pipe_next[0][VALID] ? 16'd1 << pipe_next[0][3:0] : 16'd0;
      wb_alu <= pipe_next[0][VALID] && (pipe_next[0][5:4] == W_ALU || pipe_next[0][5:4] == W_LD);
    end
  end

  assign load_capture = pipe[1][VALID] && pipe[1][5:4] == W_LD;

  // The accumulator is read a cycle before its product lands. No write to a
  // MULA destination can fall in that cycle, because products are at least
  // GAP cycles apart and other writes wait for the pending MULA.
  assign acc_read = (pipe[1][VALID] && pipe[1][5:4] == W_MULA) ? 4'd1 << pipe[1][1:0] : 4'd0;

endmodule

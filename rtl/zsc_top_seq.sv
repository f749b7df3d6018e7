// ============================================================================
// zsc_top_seq.sv : microcode sequencer and instance control
// ============================================================================

module zsc_top_seq (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         run_start,
  input  logic         run_abort,
  input  logic [4:0]   num_vars,
  input  logic [8:0]   entry_eval1,
  input  logic [8:0]   entry_eval,
  input  logic [8:0]   entry_fold,
  output logic         seq_busy,
  output logic         seq_done,
  output logic         seq_tau_zero,
  output logic         seq_drained,
  output logic [4:0]   seq_round,
  output logic [4:0]   seq_issue_round,

  output logic         store_ce,
  output logic [5:0]   store_addr,
  input  logic [255:0] store_rdata,

  output logic         ucode_valid,
  output logic [31:0]  ucode_instr,

  output logic         cmd_valid,
  output logic [2:0]   cmd_op,
  output logic [9:0]   cmd_arg,
  input  logic         eq_busy,
  input  logic         eq_sum_room,
  input  logic         eq_tau_zero,

  output logic         abort,
  output logic [4:0]   table_vars,
  output logic         sin_start,
  output logic         sin_fill,
  input  logic         sin_busy,
  output logic         tr_expect,
  output logic [4:0]   tr_expect_count,
  input  logic         tr_in_busy,
  input  logic         tr_room,
  input  logic         tr_fifo_empty,
  input  logic         tr_idle,
  output logic         tag_push,
  output logic [4:0]   tag,
  input  logic         unload_busy,
  input  logic         unload_empty,
  input  logic         ports_quiet
);

  import zsc_pkg::*;

  // Phases
  localparam logic [4:0] P_IDLE        = 5'd0;
  localparam logic [4:0] P_START       = 5'd1;
  localparam logic [4:0] P_TAU         = 5'd2;
  localparam logic [4:0] P_BUILD       = 5'd3;
  localparam logic [4:0] P_TABLE       = 5'd4;
  localparam logic [4:0] P_ROUND       = 5'd5;
  localparam logic [4:0] P_PAIR        = 5'd6;
  localparam logic [4:0] P_FILL        = 5'd7;
  localparam logic [4:0] P_LAUNCH      = 5'd8;
  localparam logic [4:0] P_PROGRAM     = 5'd9;
  localparam logic [4:0] P_AFTER       = 5'd10;
  localparam logic [4:0] P_SWEEP       = 5'd11;
  localparam logic [4:0] P_SUM         = 5'd12;
  localparam logic [4:0] P_EVAL_DONE   = 5'd13;
  localparam logic [4:0] P_BIND        = 5'd14;
  localparam logic [4:0] P_FOLD_END    = 5'd15;
  localparam logic [4:0] P_GATHER      = 5'd16;
  localparam logic [4:0] P_GATHER_WAIT = 5'd17;
  localparam logic [4:0] P_NEXT        = 5'd18;
  localparam logic [4:0] P_FINAL_WAIT  = 5'd19;
  localparam logic [4:0] P_FINAL       = 5'd20;
  localparam logic [4:0] P_FINAL_DRAIN = 5'd21;
  localparam logic [4:0] P_ABORT       = 5'd22;

  // Next fetch after a wait
  localparam logic [1:0] PEND_NONE  = 2'd0;
  localparam logic [1:0] PEND_WORD  = 2'd1;
  localparam logic [1:0] PEND_ENTRY = 2'd2;

  // Unload destinations, tag bits 4:3
  localparam logic [1:0] DEST_SOUT   = 2'd1;
  localparam logic [1:0] DEST_GATHER = 2'd2;
  localparam logic [1:0] DEST_FINAL  = 2'd3;

  // The equality partition answers SWEEP and sums a few cycles late, so
  // sum_room is not trusted again until this many cycles after a SWEEP
  localparam logic [4:0] ROOM_GUARD = 5'd20;

  localparam logic [4:0] DRAIN_START = 5'(SUM_DRAIN - 1);

  // Rounds with more free variables than the banks hold are streamed
  localparam logic [4:0] STREAM_MIN = 5'd11;

  logic [4:0]  phase;

  logic [4:0]  n_q;
  logic [4:0]  m_q;
  logic [4:0]  round_q;
  logic [3:0]  inner_bits_q;
  logic        streamed_q;
  logic        out_q;
  logic        first_round_q;
  logic        fold_q;
  logic [8:0]  inner_mask_q;
  logic [16:0] pair_mask_q;
  logic [16:0] pair_q;
  logic [7:0]  sweep_q;
  logic [1:0]  point_q;
  logic [2:0]  rdo_col_q;
  logic [4:0]  guard_q;
  logic [4:0]  drain_q;
  logic        eq_seen_busy_q;
  logic        round_first_q;
  logic [4:0]  issue_round_q;
  logic        done_q;
  logic        tau_zero_q;

  logic        d_valid_q;
  logic [8:0]  d_pc_q;
  logic        first_q;
  logic [3:0]  wait_q;
  logic [1:0]  pend_q;

  logic        eq_busy_q;
  logic        eq_room_q;
  logic        eq_tau_zero_q;

  // Partition status inputs
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      eq_busy_q     <= 1'b0;
      eq_room_q     <= 1'b0;
      eq_tau_zero_q <= 1'b0;
    end else begin
      eq_busy_q     <= eq_busy;
      eq_room_q     <= eq_sum_room;
      eq_tau_zero_q <= eq_tau_zero;
    end
  end

  // --------------------------------------------------------------------------
  // Stored instruction
  // --------------------------------------------------------------------------

  logic [31:0] stored;
  logic [3:0]  stored_op;
  logic [2:0]  stored_col;
  logic        stored_sel;
  logic        stored_last;
  logic [3:0]  stored_wait;

  always_comb begin
    case (d_pc_q[2:0])
      3'd0:    stored = store_rdata[31:0];
      3'd1:    stored = store_rdata[63:32];
      3'd2:    stored = store_rdata[95:64];
      3'd3:    stored = store_rdata[127:96];
      3'd4:    stored = store_rdata[159:128];
      3'd5:    stored = store_rdata[191:160];
      3'd6:    stored = store_rdata[223:192];
      default: stored = store_rdata[255:224];
    endcase
  end

  assign stored_op   = stored[31:28];
  assign stored_col  = stored[18:16];
  assign stored_sel  = stored[13];
  assign stored_last = stored[12];
  assign stored_wait = stored[11:8];

  // Issued form
  logic [7:0]  issue_addr;
  logic        issue_pbuf;
  logic        issue_out;
  logic [31:0] program_word;

  always_comb begin
    issue_addr = 8'd0;
    issue_pbuf = 1'b0;
    issue_out  = 1'b0;
    if (stored_op == OP_LD) begin
      issue_pbuf = streamed_q;
      issue_addr = streamed_q ? {7'd0, stored_sel} : {pair_q[6:0], stored_sel};
    end else if (stored_op == OP_ST) begin
      issue_addr = pair_q[7:0];
      issue_out  = out_q & fold_q;
    end
  end

  assign program_word = {stored[31:14], issue_pbuf, issue_out, 4'd0, issue_addr};

  // --------------------------------------------------------------------------
  // Program runner
  // --------------------------------------------------------------------------

  logic       sweep_last;
  logic       round_last;
  logic       continue_next;
  logic [8:0] program_entry;
  logic       issue_now;
  logic       last_now;
  logic       wait_over;
  logic       fetch_word;
  logic       fetch_entry;
  logic       program_over;
  logic [8:0] fetch_pc;

  assign sweep_last    = (pair_q[8:0] & inner_mask_q) == inner_mask_q;
  assign round_last    = pair_q == pair_mask_q;
  assign continue_next = ~streamed_q & (fold_q ? ~round_last : ~sweep_last);
  assign program_entry = fold_q ? entry_fold : (first_round_q ? entry_eval1 : entry_eval);

  assign issue_now = (phase == P_PROGRAM) & d_valid_q;
  assign last_now  = issue_now & stored_last;
  assign wait_over = (phase == P_PROGRAM) & ~d_valid_q & (wait_q == 4'd1);

  assign fetch_word   = (issue_now & ~stored_last & (stored_wait == 4'd0))
                      | (wait_over & (pend_q == PEND_WORD));
  assign fetch_entry  = (phase == P_LAUNCH)
                      | (last_now & (stored_wait == 4'd0) & continue_next)
                      | (wait_over & (pend_q == PEND_ENTRY));
  assign program_over = (last_now & (stored_wait == 4'd0) & ~continue_next)
                      | (wait_over & (pend_q == PEND_NONE));

  assign fetch_pc   = fetch_entry ? program_entry : d_pc_q + 9'd1;
  assign store_ce   = fetch_word | fetch_entry;
  assign store_addr = fetch_pc[8:3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      d_valid_q <= 1'b0;
      d_pc_q    <= 9'd0;
      first_q   <= 1'b0;
      wait_q    <= 4'd0;
      pend_q    <= PEND_NONE;
      drain_q   <= 5'd0;
    end else begin
      d_valid_q <= (fetch_word | fetch_entry) & ~run_abort;

      if (fetch_word || fetch_entry) begin
        d_pc_q  <= fetch_pc;
        first_q <= fetch_entry;
      end

      if (issue_now) begin
        wait_q <= stored_wait;
        if (!stored_last) begin
          pend_q <= PEND_WORD;
        end else if (continue_next) begin
          pend_q <= PEND_ENTRY;
        end else begin
          pend_q <= PEND_NONE;
        end
      end else if (wait_q != 4'd0) begin
        wait_q <= wait_q - 4'd1;
      end

      if (last_now) begin
        drain_q <= DRAIN_START;
      end else if (drain_q != 5'd0) begin
        drain_q <= drain_q - 5'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phase control
  // --------------------------------------------------------------------------

  logic       sweep_go;
  logic       eval_done_go;
  logic       eq_settled;
  logic [3:0] start_inner_bits;
  logic [4:0] pair_bits;
  logic       gathered_next;

  assign sweep_go     = (phase == P_SWEEP) & (drain_q == 5'd0) & (guard_q == 5'd0) & eq_room_q;
  assign eval_done_go = (phase == P_EVAL_DONE) & (guard_q == 5'd0) & eq_room_q & tr_room;
  assign eq_settled   = eq_seen_busy_q & ~eq_busy_q;

  // Inner half size, min(floor((n - 1) / 2), max(n - 3, 0))
  always_comb begin
    if (num_vars < 5'd4) begin
      start_inner_bits = 4'd0;
    end else if (((num_vars - 5'd1) >> 1) < (num_vars - 5'd3)) begin
      start_inner_bits = 4'((num_vars - 5'd1) >> 1);
    end else begin
      start_inner_bits = 4'(num_vars - 5'd3);
    end
  end

  assign gathered_next = m_q <= 5'd2;
  assign pair_bits     = gathered_next ? m_q - 5'd1 : m_q - 5'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase          <= P_IDLE;
      n_q            <= 5'd0;
      m_q            <= 5'd0;
      round_q        <= 5'd0;
      inner_bits_q   <= 4'd0;
      streamed_q     <= 1'b0;
      out_q          <= 1'b0;
      first_round_q  <= 1'b0;
      fold_q         <= 1'b0;
      inner_mask_q   <= 9'd0;
      pair_mask_q    <= 17'd0;
      pair_q         <= 17'd0;
      sweep_q        <= 8'd0;
      point_q        <= 2'd0;
      rdo_col_q      <= 3'd0;
      guard_q        <= 5'd0;
      eq_seen_busy_q <= 1'b0;
      round_first_q  <= 1'b0;
      issue_round_q  <= 5'd0;
      done_q         <= 1'b0;
      tau_zero_q     <= 1'b0;
    end else begin
      if (guard_q != 5'd0) begin
        guard_q <= guard_q - 5'd1;
      end

      if (eq_busy_q) begin
        eq_seen_busy_q <= 1'b1;
      end

      if (issue_now && round_first_q) begin
        issue_round_q <= round_q;
        round_first_q <= 1'b0;
      end

      if (fetch_entry && phase == P_PROGRAM) begin
        pair_q <= pair_q + 17'd1;
      end

      case (phase)
        P_IDLE: begin
          if (run_start || run_abort) begin
            done_q        <= 1'b0;
            tau_zero_q    <= 1'b0;
            round_q       <= 5'd0;
            issue_round_q <= 5'd0;
            n_q           <= num_vars;
            m_q           <= num_vars;
            inner_bits_q  <= start_inner_bits;
            phase         <= run_abort ? P_ABORT : P_START;
          end
        end

        // tau and the table
        P_START: begin
          eq_seen_busy_q <= 1'b0;
          phase          <= P_TAU;
        end
        P_TAU: begin
          if (!tr_in_busy) begin
            phase <= P_BUILD;
          end
        end
        P_BUILD: begin
          if (eq_settled) begin
            if (eq_tau_zero_q) begin
              tau_zero_q <= 1'b1;
              phase      <= P_IDLE;
            end else if (n_q < STREAM_MIN) begin
              phase <= P_TABLE;
            end else begin
              phase <= P_ROUND;
            end
          end
        end
        P_TABLE: begin
          if (!sin_busy) begin
            phase <= P_ROUND;
          end
        end

        // Round set-up
        P_ROUND: begin
          round_q       <= round_q + 5'd1;
          first_round_q <= round_q == 5'd0;
          streamed_q    <= m_q >= STREAM_MIN;
          out_q         <= m_q > STREAM_MIN;
          inner_mask_q  <= gathered_next ? 9'd0 : ~(9'h1ff << inner_bits_q);
          pair_mask_q   <= ~(17'h1ffff << pair_bits);
          pair_q        <= 17'd0;
          sweep_q       <= 8'd0;
          fold_q        <= 1'b0;
          round_first_q <= 1'b1;
          phase         <= P_PAIR;
        end

        // Pairs
        P_PAIR: begin
          phase <= streamed_q ? P_FILL : P_LAUNCH;
        end
        P_FILL: begin
          if (!sin_busy && (!(fold_q && out_q) || unload_empty)) begin
            phase <= P_LAUNCH;
          end
        end
        P_LAUNCH: begin
          phase <= P_PROGRAM;
        end
        P_PROGRAM: begin
          if (program_over) begin
            phase <= P_AFTER;
          end
        end
        P_AFTER: begin
          if (fold_q) begin
            if (round_last) begin
              phase <= P_FOLD_END;
            end else begin
              pair_q <= pair_q + 17'd1;
              phase  <= P_PAIR;
            end
          end else if (sweep_last) begin
            phase <= P_SWEEP;
          end else begin
            pair_q <= pair_q + 17'd1;
            phase  <= P_PAIR;
          end
        end

        // Sums of a sweep
        P_SWEEP: begin
          if (sweep_go) begin
            guard_q <= ROOM_GUARD;
            point_q <= first_round_q ? 2'd1 : 2'd0;
            phase   <= P_SUM;
          end
        end
        P_SUM: begin
          point_q <= point_q + 2'd1;
          if (point_q == 2'd2) begin
            if (round_last) begin
              phase <= P_EVAL_DONE;
            end else begin
              pair_q  <= pair_q + 17'd1;
              sweep_q <= sweep_q + 8'd1;
              phase   <= P_PAIR;
            end
          end
        end

        // Coefficients and challenge
        P_EVAL_DONE: begin
          if (eval_done_go) begin
            eq_seen_busy_q <= 1'b0;
            phase          <= P_BIND;
          end
        end
        P_BIND: begin
          if (!tr_in_busy && eq_settled) begin
            fold_q <= 1'b1;
            pair_q <= 17'd0;
            phase  <= P_PAIR;
          end
        end

        // After the fold
        P_FOLD_END: begin
          rdo_col_q <= 3'd0;
          if (m_q == 5'd3) begin
            phase <= P_GATHER;
          end else if (m_q == 5'd1) begin
            phase <= P_FINAL_WAIT;
          end else begin
            phase <= P_NEXT;
          end
        end
        P_GATHER: begin
          rdo_col_q <= rdo_col_q + 3'd1;
          if (rdo_col_q == 3'd7) begin
            phase <= P_GATHER_WAIT;
          end
        end
        P_GATHER_WAIT: begin
          if (!unload_busy) begin
            phase <= P_NEXT;
          end
        end
        P_NEXT: begin
          m_q <= m_q - 5'd1;
          if (inner_bits_q != 4'd0) begin
            inner_bits_q <= inner_bits_q - 4'd1;
          end
          phase <= P_ROUND;
        end

        // Final values
        P_FINAL_WAIT: begin
          if (tr_fifo_empty) begin
            phase <= P_FINAL;
          end
        end
        P_FINAL: begin
          rdo_col_q <= rdo_col_q + 3'd1;
          if (rdo_col_q == 3'd7) begin
            phase <= P_FINAL_DRAIN;
          end
        end
        P_FINAL_DRAIN: begin
          if (!unload_busy && tr_idle) begin
            done_q <= 1'b1;
            phase  <= P_IDLE;
          end
        end

        default: begin
        end
      endcase

      if (run_abort && phase != P_IDLE) begin
        phase <= P_ABORT;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue and command registers
  // --------------------------------------------------------------------------

  logic [31:0] sum_word;
  logic [31:0] rdo_word;

  assign sum_word = {OP_SUM, 12'd0, point_q, 14'd0};
  assign rdo_word = {OP_RDO, 9'd0, rdo_col_q, 16'd0};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ucode_valid <= 1'b0;
      ucode_instr <= 32'd0;
    end else begin
      ucode_valid <= 1'b0;
      if (issue_now) begin
        ucode_valid <= 1'b1;
        ucode_instr <= program_word;
      end else if (phase == P_SUM) begin
        ucode_valid <= 1'b1;
        ucode_instr <= sum_word;
      end else if (phase == P_GATHER || phase == P_FINAL) begin
        ucode_valid <= 1'b1;
        ucode_instr <= rdo_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cmd_valid <= 1'b0;
      cmd_op    <= EQ_CMD_NONE;
      cmd_arg   <= 10'd0;
    end else begin
      cmd_valid <= 1'b0;
      if (phase == P_START) begin
        cmd_valid <= 1'b1;
        cmd_op    <= EQ_CMD_START;
        cmd_arg   <= {5'd0, n_q};
      end else if (issue_now && first_q && !fold_q) begin
        cmd_valid <= 1'b1;
        cmd_op    <= EQ_CMD_EQV;
        cmd_arg   <= {1'b0, pair_q[8:0] & inner_mask_q};
      end else if (sweep_go) begin
        cmd_valid <= 1'b1;
        cmd_op    <= EQ_CMD_SWEEP;
        cmd_arg   <= {2'd0, sweep_q};
      end else if (eval_done_go) begin
        cmd_valid <= 1'b1;
        cmd_op    <= EQ_CMD_EVAL_DONE;
        cmd_arg   <= 10'd0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port unit controls
  // --------------------------------------------------------------------------

  // The units see the abort one cycle late, and the engine counts as drained
  // only once they have
  logic abort_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      abort_q <= 1'b0;
    end else begin
      abort_q <= phase == P_ABORT;
    end
  end

  assign abort      = abort_q;
  assign table_vars = n_q;

  assign sin_start = ((phase == P_BUILD) & eq_settled & ~eq_tau_zero_q & (n_q < STREAM_MIN))
                   | ((phase == P_PAIR) & streamed_q);
  assign sin_fill  = phase == P_PAIR;

  assign tr_expect       = (phase == P_START) | eval_done_go;
  assign tr_expect_count = (phase == P_START) ? n_q : 5'd1;

  always_comb begin
    tag_push = 1'b0;
    tag      = {DEST_SOUT, stored_col};
    if (issue_now && stored_op == OP_ST && out_q && fold_q) begin
      tag_push = 1'b1;
    end else if (phase == P_GATHER) begin
      tag_push = 1'b1;
      tag      = {DEST_GATHER, rdo_col_q};
    end else if (phase == P_FINAL) begin
      tag_push = 1'b1;
      tag      = {DEST_FINAL, rdo_col_q};
    end
  end

  assign seq_busy        = phase != P_IDLE;
  assign seq_done        = done_q;
  assign seq_tau_zero    = tau_zero_q;
  assign seq_drained     = abort_q & ports_quiet;
  assign seq_round       = round_q;
  assign seq_issue_round = issue_round_q;

endmodule

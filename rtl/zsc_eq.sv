// ============================================================================
// zsc_eq.sv : equality partition
// ============================================================================

module zsc_eq (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cmd_valid,
  input  logic [2:0]   cmd_op,
  input  logic [9:0]   cmd_arg,

  input  logic         chal_valid,
  input  logic [127:0] chal_data,

  output logic         coef_valid,
  output logic [127:0] coef_data,

  output logic         busy,
  output logic         sum_room,
  output logic         tau_zero,

  output logic         eqv0_valid,
  output logic [127:0] eqv0_data,
  output logic         eqv1_valid,
  output logic [127:0] eqv1_data,
  output logic         eqv2_valid,
  output logic [127:0] eqv2_data,
  output logic         eqv3_valid,
  output logic [127:0] eqv3_data,

  input  logic         sum0_valid,
  input  logic [127:0] sum0_data,
  input  logic         sum1_valid,
  input  logic [127:0] sum1_data,
  input  logic         sum2_valid,
  input  logic [127:0] sum2_data,
  input  logic         sum3_valid,
  input  logic [127:0] sum3_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import zsc_pkg::*;

  // Bits 31, 63, 95 and 127 of a word taken in are ignored
  localparam logic [127:0] WORD_MASK = {4{1'b0, 31'h7fffffff}};
  localparam int           EQV_DELAY = EQV_LATENCY - 4;

  logic         clk;
  logic         rst_n;

  logic         cmd_valid_q;
  logic [2:0]   cmd_op_q;
  logic [9:0]   cmd_arg_q;
  logic         chal_in_valid;
  logic [127:0] chal_in;
  logic         chal_full;
  logic [127:0] chal_word;
  logic [3:0]   sum_valid_q;
  logic [127:0] sum_word [4];

  logic         start;
  logic         eval;
  logic         eqv_cmd;
  logic         sweep;

  logic [4:0]   vars;
  logic [4:0]   round;
  logic [4:0]   inner_vars;
  logic [4:0]   outer_vars;
  logic [4:0]   inner_bits;
  logic [4:0]   outer_bits;
  logic [9:0]   inner_last;
  logic [9:0]   outer_last;
  logic [4:0]   sweep_bits;
  logic         gathered;
  logic         first_round;

  logic         receiving;
  logic [4:0]   tau_count;
  logic [4:0]   tau_next;
  logic         tau_take;
  logic         word_zero;

  logic [EQV_DELAY + 1:0] eqv_stage;
  logic [9:0]   eqv_index [EQV_DELAY];

  logic         done;
  logic         advance;
  logic         chal_take;
  logic         weight_hold;
  logic         weight_hold_next;
  logic         weight_active;
  logic         weight_req;
  logic [9:0]   weight_index;
  logic         weight_issue;
  logic [3:0]   weight_slot;
  logic [1:0]   weight_acc;
  logic         mul_soon;
  logic         sum_write;
  logic [1:0]   sum_acc;
  logic [4:0]   select_a;
  logic [4:0]   select_b;
  logic         mul_issue;
  logic [3:0]   operand_mode;
  logic         load_capture;
  logic [15:0]  wb_write;
  logic         wb_alu;
  logic [3:0]   acc_read;
  logic         seq_req;
  logic         seq_we;
  logic [2:0]   seq_bank;
  logic [7:0]   seq_row;
  logic         coef_send;
  logic         coef_select;
  logic         eqv_send;
  logic         eqv_select;
  logic [127:0] port_a;

  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_addr [8];
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [8];
  logic [127:0] main_word;
  logic [127:0] eqv_word;

  logic         busy_next;
  logic         eqv_load;
  logic [127:0] eqv_next;

  assign clk = core_clk;

  // Chains are stitched after synthesis
  assign scan_out = 4'b0;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  // The reset is registered here like every other input, so it reaches the
  // partition's flops one cycle after the port
  always_ff @(posedge clk) begin
    rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid_q <= 1'b0;
      chal_in_valid <= 1'b0;
      chal_full <= 1'b0;
      sum_valid_q <= 4'b0;
    end else begin
      cmd_valid_q <= cmd_valid;
      chal_in_valid <= chal_valid;
      chal_full <= chal_in_valid || (chal_full && !(tau_take || chal_take || start));
      sum_valid_q <= {sum3_valid, sum2_valid, sum1_valid, sum0_valid};
    end
  end

  // A challenge is held until the program takes it
  always_ff @(posedge clk) begin
    cmd_op_q <= cmd_op;
    cmd_arg_q <= cmd_arg;
    chal_in <= chal_data & WORD_MASK;
    if (chal_in_valid) begin
      chal_word <= chal_in;
    end
    sum_word[0] <= sum0_data & WORD_MASK;
    sum_word[1] <= sum1_data & WORD_MASK;
    sum_word[2] <= sum2_data & WORD_MASK;
    sum_word[3] <= sum3_data & WORD_MASK;
  end

  // --------------------------------------------------------------------------
  // Commands
  // --------------------------------------------------------------------------

  // START is taken at any time and restarts the partition. EVAL_DONE is
  // ignored while busy.
  assign start = cmd_valid_q && cmd_op_q == EQ_CMD_START;
  assign eval = cmd_valid_q && cmd_op_q == EQ_CMD_EVAL_DONE && !busy;
  assign eqv_cmd = cmd_valid_q && cmd_op_q == EQ_CMD_EQV;
  assign sweep = cmd_valid_q && cmd_op_q == EQ_CMD_SWEEP;

  zsc_eq_round u_round (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .start_vars  (cmd_arg_q[4:0]),
    .advance     (advance),
    .vars        (vars),
    .round       (round),
    .inner_vars  (inner_vars),
    .outer_vars  (outer_vars),
    .inner_bits  (inner_bits),
    .outer_bits  (outer_bits),
    .inner_last  (inner_last),
    .outer_last  (outer_last),
    .sweep_bits  (sweep_bits),
    .gathered    (gathered),
    .first_round (first_round)
  );

  // --------------------------------------------------------------------------
  // tau words
  // --------------------------------------------------------------------------

  // tau_k is written to bank 2 row k as it arrives, one word a cycle. The
  // first word may arrive together with START.
  assign tau_next = tau_count + 5'd1;
  assign tau_take = chal_full && receiving && !start;

  always_comb begin
    word_zero = 1'b1;
    for (int limb = 0; limb < 4; limb++) begin
      if (chal_word[32*limb +: 31] != 31'd0 && chal_word[32*limb +: 31] != P) begin
        word_zero = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
      tau_count <= 5'd0;
      tau_zero <= 1'b0;
    end else if (start) begin
      receiving <= 1'b1;
      tau_count <= 5'd0;
      tau_zero <= 1'b0;
    end else if (tau_take) begin
      receiving <= tau_next != vars;
      tau_count <= tau_next;
      tau_zero <= tau_zero || (tau_next >= 5'd2 && word_zero);
    end
  end

  // --------------------------------------------------------------------------
  // EQV
  // --------------------------------------------------------------------------

  // With the input register, the bank request register, the bank itself and
  // the output register, EQV_DELAY index stages give exactly EQV_LATENCY
  // cycles from cmd_valid at the port to eqv_valid at the port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eqv_stage <= '0;
    end else begin
      eqv_stage <= {eqv_stage[EQV_DELAY:0], eqv_cmd};
    end
  end

  always_ff @(posedge clk) begin
    eqv_index[0] <= cmd_arg_q;
    for (int stage = 1; stage < EQV_DELAY; stage++) begin
      eqv_index[stage] <= eqv_index[stage - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer, weighting and datapath
  // --------------------------------------------------------------------------

  zsc_eq_seq u_seq (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .eval          (eval),
    .done          (done),
    .advance       (advance),
    .vars          (vars),
    .round         (round),
    .inner_vars    (inner_vars),
    .outer_vars    (outer_vars),
    .inner_bits    (inner_bits),
    .outer_bits    (outer_bits),
    .inner_last    (inner_last),
    .outer_last    (outer_last),
    .tau_zero      (tau_zero),
    .tau_done      (!receiving),
    .chal_ready    (chal_full),
    .chal_take     (chal_take),
    .weight_hold   (weight_hold),
    .weight_active (weight_active),
    .weight_issue  (weight_issue),
    .weight_slot   (weight_slot),
    .weight_acc    (weight_acc),
    .mul_soon      (mul_soon),
    .select_a      (select_a),
    .select_b      (select_b),
    .operand_mode  (operand_mode),
    .mul_issue     (mul_issue),
    .load_capture  (load_capture),
    .wb_write      (wb_write),
    .wb_alu        (wb_alu),
    .acc_read      (acc_read),
    .bank_req      (seq_req),
    .bank_we       (seq_we),
    .bank_sel      (seq_bank),
    .bank_row      (seq_row),
    .coef_send     (coef_send),
    .coef_select   (coef_select),
    .eqv_send      (eqv_send),
    .eqv_select    (eqv_select)
  );

  zsc_eq_weight u_weight (
    .clk         (clk),
    .rst_n       (rst_n),
    .flush       (start),
    .sweep       (sweep),
    .sweep_tag   (cmd_arg_q),
    .sum_valid   (&sum_valid_q),
    .sum_write   (sum_write),
    .sum_acc     (sum_acc),
    .first_round (first_round),
    .gathered    (gathered),
    .sweep_bits  (sweep_bits),
    .mul_soon    (mul_soon),
    .hold        (weight_hold),
    .hold_next   (weight_hold_next),
    .active      (weight_active),
    .read_req    (weight_req),
    .read_index  (weight_index),
    .issue       (weight_issue),
    .issue_slot  (weight_slot),
    .issue_acc   (weight_acc)
  );

  zsc_eq_data u_data (
    .clk          (clk),
    .rst_n        (rst_n),
    .select_a     (select_a),
    .select_b     (select_b),
    .operand_mode (operand_mode),
    .mul_issue    (mul_issue),
    .port_a       (port_a),
    .load_capture (load_capture),
    .wb_write     (wb_write),
    .wb_alu       (wb_alu),
    .acc_read     (acc_read),
    .chal_word    (chal_word),
    .bank_word    (main_word),
    .sum_write    (sum_write),
    .sum_acc      (sum_acc),
    .sum_word     (sum_word)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  zsc_eq_bankctl u_bankctl (
    .clk          (clk),
    .rst_n        (rst_n),
    .eqv_req      (eqv_stage[EQV_DELAY - 1]),
    .eqv_index    (eqv_index[EQV_DELAY - 1]),
    .weight_req   (weight_req),
    .weight_index (weight_index),
    .seq_req      (seq_req),
    .seq_we       (seq_we),
    .seq_bank     (seq_bank),
    .seq_row      (seq_row),
    .seq_wdata    (port_a),
    .tau_req      (tau_take),
    .tau_row      ({3'd0, tau_next}),
    .tau_wdata    (chal_word),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .main_word    (main_word),
    .eqv_word     (eqv_word)
  );

  // E_in in banks 0 and 1, tau and inverses in banks 2 and 3, E_out in 4 to 7
  zsc_bank u_bank0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata), .rdata(bank_rdata[0]));
  zsc_bank u_bank1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata), .rdata(bank_rdata[1]));
  zsc_bank u_bank2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata), .rdata(bank_rdata[2]));
  zsc_bank u_bank3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata), .rdata(bank_rdata[3]));
  zsc_bank u_bank4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata), .rdata(bank_rdata[4]));
  zsc_bank u_bank5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata), .rdata(bank_rdata[5]));
  zsc_bank u_bank6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata), .rdata(bank_rdata[6]));
  zsc_bank u_bank7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata), .rdata(bank_rdata[7]));

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  assign busy_next = start || eval || (busy && !done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      sum_room <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      busy <= busy_next;
      sum_room <= !busy_next && !weight_hold_next;
      coef_valid <= coef_send;
    end
  end

  // The data registers follow the instruction while it waits, and hold the
  // word of the cycle in which it issues
  always_ff @(posedge clk) begin
    if (coef_select) begin
      coef_data <= port_a;
    end
  end

  // --------------------------------------------------------------------------
  // eqv copies, one per lane
  // --------------------------------------------------------------------------

  // Each lane has its own register, so each copy leaves from the face next to
  // its lane. keep on the registers and on their blocks stops synthesis from
  // merging the four equal copies.
  (* keep *) logic         eqv0_valid_q;
  (* keep *) logic [127:0] eqv0_data_q;
  (* keep *) logic         eqv1_valid_q;
  (* keep *) logic [127:0] eqv1_data_q;
  (* keep *) logic         eqv2_valid_q;
  (* keep *) logic [127:0] eqv2_data_q;
  (* keep *) logic         eqv3_valid_q;
  (* keep *) logic [127:0] eqv3_data_q;

  assign eqv_load = eqv_stage[EQV_DELAY + 1] || eqv_select;
  assign eqv_next = eqv_stage[EQV_DELAY + 1] ? eqv_word : port_a;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eqv0_valid_q <= 1'b0;
    end else begin
      eqv0_valid_q <= eqv_stage[EQV_DELAY + 1] || eqv_send;
    end
    if (eqv_load) begin
      eqv0_data_q <= eqv_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eqv1_valid_q <= 1'b0;
    end else begin
      eqv1_valid_q <= eqv_stage[EQV_DELAY + 1] || eqv_send;
    end
    if (eqv_load) begin
      eqv1_data_q <= eqv_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eqv2_valid_q <= 1'b0;
    end else begin
      eqv2_valid_q <= eqv_stage[EQV_DELAY + 1] || eqv_send;
    end
    if (eqv_load) begin
      eqv2_data_q <= eqv_next;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eqv3_valid_q <= 1'b0;
    end else begin
      eqv3_valid_q <= eqv_stage[EQV_DELAY + 1] || eqv_send;
    end
    if (eqv_load) begin
      eqv3_data_q <= eqv_next;
    end
  end

  assign eqv0_valid = eqv0_valid_q;
  assign eqv0_data  = eqv0_data_q;
  assign eqv1_valid = eqv1_valid_q;
  assign eqv1_data  = eqv1_data_q;
  assign eqv2_valid = eqv2_valid_q;
  assign eqv2_data  = eqv2_data_q;
  assign eqv3_valid = eqv3_valid_q;
  assign eqv3_data  = eqv3_data_q;

endmodule

// ============================================================================
// zsc_top.sv : Knot-ZSC zerocheck sumcheck engine
// ============================================================================

module zsc_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  input  logic         sin_valid,
  output logic         sin_ready,
  input  logic [255:0] sin_data,
  output logic         sout_valid,
  input  logic         sout_ready,
  output logic [255:0] sout_data,

  input  logic         tr_in_valid,
  output logic         tr_in_ready,
  input  logic [127:0] tr_in_data,
  output logic         tr_out_valid,
  input  logic         tr_out_ready,
  output logic [127:0] tr_out_data,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [21:0]  scan_in,
  output logic [21:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Resets and root clock gates
  // --------------------------------------------------------------------------

  logic       core_reset_n;
  logic       fabric_reset_n;
  logic       fabric_early_reset_n;
  logic       core_reset_in_fabric;
  logic       handshake_core_clear_n;
  logic       handshake_fabric_clear_n;
  logic [3:0] lane_reset_n;
  logic       eq_reset_n;
  logic       top_reset_n;
  logic       gate_enable;
  logic       soft_reset;
  logic       run_busy;
  logic       ports_quiet;

  zsc_top_reset u_reset (
    .core_clk                 (core_clk),
    .fabric_clk               (fabric_clk),
    .core_rst_n               (core_rst_n),
    .fabric_rst_n             (fabric_rst_n),
    .test_mode                (test_mode),
    .soft_reset               (soft_reset),
    .run_busy                 (run_busy),
    .ports_quiet              (ports_quiet),
    .core_reset_n             (core_reset_n),
    .fabric_reset_n           (fabric_reset_n),
    .fabric_early_reset_n     (fabric_early_reset_n),
    .core_reset_in_fabric     (core_reset_in_fabric),
    .handshake_core_clear_n   (handshake_core_clear_n),
    .handshake_fabric_clear_n (handshake_fabric_clear_n),
    .lane_reset_n             (lane_reset_n),
    .eq_reset_n               (eq_reset_n),
    .top_reset_n              (top_reset_n),
    .gate_enable              (gate_enable)
  );

  logic lane0_clk;
  logic lane1_clk;
  logic lane2_clk;
  logic lane3_clk;
  logic eq_clk;
  logic top_clk;

  zsc_clock_gate u_gate_lane0 (.clk(core_clk), .enable(gate_enable), .test_enable(scan_en), .gclk(lane0_clk));
  zsc_clock_gate u_gate_lane1 (.clk(core_clk), .enable(gate_enable), .test_enable(scan_en), .gclk(lane1_clk));
  zsc_clock_gate u_gate_lane2 (.clk(core_clk), .enable(gate_enable), .test_enable(scan_en), .gclk(lane2_clk));
  zsc_clock_gate u_gate_lane3 (.clk(core_clk), .enable(gate_enable), .test_enable(scan_en), .gclk(lane3_clk));
  zsc_clock_gate u_gate_eq    (.clk(core_clk), .enable(gate_enable), .test_enable(scan_en), .gclk(eq_clk));
  zsc_clock_gate u_gate_top   (.clk(core_clk), .enable(gate_enable), .test_enable(scan_en), .gclk(top_clk));

  // --------------------------------------------------------------------------
  // AHB-Lite slave and registers
  // --------------------------------------------------------------------------

  logic        request;
  logic [9:0]  request_addr;
  logic        request_write;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  zsc_top_ahb u_ahb (
    .clk            (fabric_clk),
    .reset_n        (fabric_reset_n),
    .clear_n        (handshake_fabric_clear_n),
    .early_reset_n  (fabric_early_reset_n),
    .core_in_reset  (core_reset_in_fabric),
    .pin_reset_n    (fabric_rst_n),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .request_addr   (request_addr),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  logic         store_ce;
  logic         store_we;
  logic [5:0]   store_addr;
  logic [255:0] store_wdata;
  logic [255:0] store_rdata;
  logic         seq_store_ce;
  logic [5:0]   seq_store_addr;

  logic         run_start;
  logic         run_abort;
  logic [4:0]   num_vars;
  logic [8:0]   entry_eval1;
  logic [8:0]   entry_eval;
  logic [8:0]   entry_fold;
  logic         seq_busy;
  logic         seq_done;
  logic         seq_tau_zero;
  logic         seq_drained;
  logic [4:0]   seq_round;
  logic [4:0]   seq_issue_round;

  zsc_top_regs u_regs (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .clear_n         (handshake_core_clear_n),
    .request         (request),
    .request_addr    (request_addr),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .store_ce        (store_ce),
    .store_we        (store_we),
    .store_addr      (store_addr),
    .store_wdata     (store_wdata),
    .store_rdata     (store_rdata),
    .seq_store_ce    (seq_store_ce),
    .seq_store_addr  (seq_store_addr),
    .run_busy        (run_busy),
    .run_start       (run_start),
    .run_abort       (run_abort),
    .soft_reset      (soft_reset),
    .num_vars        (num_vars),
    .entry_eval1     (entry_eval1),
    .entry_eval      (entry_eval),
    .entry_fold      (entry_fold),
    .seq_busy        (seq_busy),
    .seq_done        (seq_done),
    .seq_tau_zero    (seq_tau_zero),
    .seq_drained     (seq_drained),
    .seq_round       (seq_round),
    .seq_issue_round (seq_issue_round)
  );

  // The store is on the ungated root because the host reaches it as a register
  zsc_ucode_ram u_ucode (
    .clk   (core_clk),
    .ce    (store_ce),
    .we    (store_we),
    .addr  (store_addr),
    .wdata (store_wdata),
    .rdata (store_rdata)
  );

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  logic         ucode_valid;
  logic [31:0]  ucode_instr;
  logic         cmd_valid;
  logic [2:0]   cmd_op;
  logic [9:0]   cmd_arg;
  logic         eq_busy;
  logic         eq_sum_room;
  logic         eq_tau_zero;

  logic         unit_abort;
  logic [4:0]   table_vars;
  logic         sin_start;
  logic         sin_fill;
  logic         sin_busy;
  logic         sin_quiet;
  logic         tr_expect;
  logic [4:0]   tr_expect_count;
  logic         tr_in_busy;
  logic         tr_room;
  logic         tr_fifo_empty;
  logic         tr_idle;
  logic         tr_quiet;
  logic         tag_push;
  logic [4:0]   tag;
  logic         unload_busy;
  logic         unload_empty;
  logic         sout_quiet;

  assign ports_quiet = sin_quiet & tr_quiet & sout_quiet;

  zsc_top_seq u_seq (
    .clk             (top_clk),
    .reset_n         (top_reset_n),
    .run_start       (run_start),
    .run_abort       (run_abort),
    .num_vars        (num_vars),
    .entry_eval1     (entry_eval1),
    .entry_eval      (entry_eval),
    .entry_fold      (entry_fold),
    .seq_busy        (seq_busy),
    .seq_done        (seq_done),
    .seq_tau_zero    (seq_tau_zero),
    .seq_drained     (seq_drained),
    .seq_round       (seq_round),
    .seq_issue_round (seq_issue_round),
    .store_ce        (seq_store_ce),
    .store_addr      (seq_store_addr),
    .store_rdata     (store_rdata),
    .ucode_valid     (ucode_valid),
    .ucode_instr     (ucode_instr),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_arg         (cmd_arg),
    .eq_busy         (eq_busy),
    .eq_sum_room     (eq_sum_room),
    .eq_tau_zero     (eq_tau_zero),
    .abort           (unit_abort),
    .table_vars      (table_vars),
    .sin_start       (sin_start),
    .sin_fill        (sin_fill),
    .sin_busy        (sin_busy),
    .tr_expect       (tr_expect),
    .tr_expect_count (tr_expect_count),
    .tr_in_busy      (tr_in_busy),
    .tr_room         (tr_room),
    .tr_fifo_empty   (tr_fifo_empty),
    .tr_idle         (tr_idle),
    .tag_push        (tag_push),
    .tag             (tag),
    .unload_busy     (unload_busy),
    .unload_empty    (unload_empty),
    .ports_quiet     (ports_quiet)
  );

  // --------------------------------------------------------------------------
  // Stream and transcript ports
  // --------------------------------------------------------------------------

  logic [3:0]   load_valid;
  logic         load_pbuf;
  logic [2:0]   load_col;
  logic [7:0]   load_addr;
  logic [127:0] load_data;
  logic         gather_valid;
  logic [2:0]   gather_col;
  logic [1:0]   gather_addr;
  logic [127:0] gather_data;

  zsc_top_sin u_sin (
    .clk          (top_clk),
    .reset_n      (top_reset_n),
    .sin_valid    (sin_valid),
    .sin_ready    (sin_ready),
    .sin_data     (sin_data),
    .job_start    (sin_start),
    .job_fill     (sin_fill),
    .num_vars     (table_vars),
    .abort        (unit_abort),
    .busy         (sin_busy),
    .quiet        (sin_quiet),
    .gather_valid (gather_valid),
    .gather_col   (gather_col),
    .gather_addr  (gather_addr),
    .gather_data  (gather_data),
    .load_valid   (load_valid),
    .load_pbuf    (load_pbuf),
    .load_col     (load_col),
    .load_addr    (load_addr),
    .load_data    (load_data)
  );

  logic [3:0]   unload_valid;
  logic [127:0] unload_data0;
  logic [127:0] unload_data1;
  logic [127:0] unload_data2;
  logic [127:0] unload_data3;
  logic         final_valid;
  logic [127:0] final_data;

  zsc_top_sout u_sout (
    .clk          (top_clk),
    .reset_n      (top_reset_n),
    .unload_valid (unload_valid),
    .unload_data0 (unload_data0),
    .unload_data1 (unload_data1),
    .unload_data2 (unload_data2),
    .unload_data3 (unload_data3),
    .tag_push     (tag_push),
    .tag          (tag),
    .abort        (unit_abort),
    .busy         (unload_busy),
    .empty        (unload_empty),
    .quiet        (sout_quiet),
    .final_valid  (final_valid),
    .final_data   (final_data),
    .gather_valid (gather_valid),
    .gather_col   (gather_col),
    .gather_addr  (gather_addr),
    .gather_data  (gather_data),
    .sout_valid   (sout_valid),
    .sout_ready   (sout_ready),
    .sout_data    (sout_data)
  );

  logic         chal_valid;
  logic [127:0] chal_data;
  logic         coef_valid;
  logic [127:0] coef_data;

  zsc_top_tr u_tr (
    .clk          (top_clk),
    .reset_n      (top_reset_n),
    .tr_in_valid  (tr_in_valid),
    .tr_in_ready  (tr_in_ready),
    .tr_in_data   (tr_in_data),
    .tr_out_valid (tr_out_valid),
    .tr_out_ready (tr_out_ready),
    .tr_out_data  (tr_out_data),
    .expect_start (tr_expect),
    .expect_count (tr_expect_count),
    .abort        (unit_abort),
    .in_busy      (tr_in_busy),
    .room         (tr_room),
    .fifo_empty   (tr_fifo_empty),
    .idle         (tr_idle),
    .quiet        (tr_quiet),
    .chal_valid   (chal_valid),
    .chal_data    (chal_data),
    .coef_valid   (coef_valid),
    .coef_data    (coef_data),
    .final_valid  (final_valid),
    .final_data   (final_data)
  );

  // --------------------------------------------------------------------------
  // Partitions
  // --------------------------------------------------------------------------

  logic [3:0]   eqv_valid;
  logic [127:0] eqv_data0;
  logic [127:0] eqv_data1;
  logic [127:0] eqv_data2;
  logic [127:0] eqv_data3;
  logic [3:0]   sum_valid;
  logic [127:0] sum_data0;
  logic [127:0] sum_data1;
  logic [127:0] sum_data2;
  logic [127:0] sum_data3;

  zsc_lane u_lane0 (
    .core_clk     (lane0_clk),
    .core_rst_n   (lane_reset_n[0]),
    .ucode_valid  (ucode_valid),
    .ucode_instr  (ucode_instr),
    .eqv_valid    (eqv_valid[0]),
    .eqv_data     (eqv_data0),
    .load_valid   (load_valid[0]),
    .load_pbuf    (load_pbuf),
    .load_col     (load_col),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .unload_valid (unload_valid[0]),
    .unload_data  (unload_data0),
    .sum_valid    (sum_valid[0]),
    .sum_data     (sum_data0),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  zsc_lane u_lane1 (
    .core_clk     (lane1_clk),
    .core_rst_n   (lane_reset_n[1]),
    .ucode_valid  (ucode_valid),
    .ucode_instr  (ucode_instr),
    .eqv_valid    (eqv_valid[1]),
    .eqv_data     (eqv_data1),
    .load_valid   (load_valid[1]),
    .load_pbuf    (load_pbuf),
    .load_col     (load_col),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .unload_valid (unload_valid[1]),
    .unload_data  (unload_data1),
    .sum_valid    (sum_valid[1]),
    .sum_data     (sum_data1),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  zsc_lane u_lane2 (
    .core_clk     (lane2_clk),
    .core_rst_n   (lane_reset_n[2]),
    .ucode_valid  (ucode_valid),
    .ucode_instr  (ucode_instr),
    .eqv_valid    (eqv_valid[2]),
    .eqv_data     (eqv_data2),
    .load_valid   (load_valid[2]),
    .load_pbuf    (load_pbuf),
    .load_col     (load_col),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .unload_valid (unload_valid[2]),
    .unload_data  (unload_data2),
    .sum_valid    (sum_valid[2]),
    .sum_data     (sum_data2),
    .scan_en      (scan_en),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  zsc_lane u_lane3 (
    .core_clk     (lane3_clk),
    .core_rst_n   (lane_reset_n[3]),
    .ucode_valid  (ucode_valid),
    .ucode_instr  (ucode_instr),
    .eqv_valid    (eqv_valid[3]),
    .eqv_data     (eqv_data3),
    .load_valid   (load_valid[3]),
    .load_pbuf    (load_pbuf),
    .load_col     (load_col),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .unload_valid (unload_valid[3]),
    .unload_data  (unload_data3),
    .sum_valid    (sum_valid[3]),
    .sum_data     (sum_data3),
    .scan_en      (scan_en),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  zsc_eq u_eq (
    .core_clk       (eq_clk),
    .core_rst_n     (eq_reset_n),
    .cmd_valid      (cmd_valid),
    .cmd_op         (cmd_op),
    .cmd_arg        (cmd_arg),
    .chal_valid     (chal_valid),
    .chal_data      (chal_data),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data),
    .busy           (eq_busy),
    .sum_room       (eq_sum_room),
    .tau_zero       (eq_tau_zero),
    .eqv0_valid     (eqv_valid[0]),
    .eqv0_data      (eqv_data0),
    .eqv1_valid     (eqv_valid[1]),
    .eqv1_data      (eqv_data1),
    .eqv2_valid     (eqv_valid[2]),
    .eqv2_data      (eqv_data2),
    .eqv3_valid     (eqv_valid[3]),
    .eqv3_data      (eqv_data3),
    .sum0_valid     (sum_valid[0]),
    .sum0_data      (sum_data0),
    .sum1_valid     (sum_valid[1]),
    .sum1_data      (sum_data1),
    .sum2_valid     (sum_valid[2]),
    .sum2_data      (sum_data2),
    .sum3_valid     (sum_valid[3]),
    .sum3_data      (sum_data3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:16]),
    .scan_out       (scan_out[19:16])
  );

  // Top chains are stitched after synthesis
  assign scan_out[21:20] = 2'b00;

endmodule

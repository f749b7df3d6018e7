// ============================================================================
// zsc_eq_tb.sv : directed testbench of the equality partition
// ============================================================================

`timescale 1ns/1ps

module zsc_eq_tb;

  localparam logic [30:0] P = 31'h7fffffff;

  localparam logic [7:0] OP_START = 8'h01;
  localparam logic [7:0] OP_CHAL  = 8'h02;
  localparam logic [7:0] OP_EQV   = 8'h03;
  localparam logic [7:0] OP_SWEEP = 8'h04;
  localparam logic [7:0] OP_SUM   = 8'h05;
  localparam logic [7:0] OP_EVAL  = 8'h06;
  localparam logic [7:0] OP_IDLE  = 8'h07;
  localparam logic [7:0] OP_COEF  = 8'h08;
  localparam logic [7:0] OP_EQVR  = 8'h09;
  localparam logic [7:0] OP_DELAY = 8'h0a;
  localparam logic [7:0] OP_MARK  = 8'h0b;
  localparam logic [7:0] OP_RESET = 8'h0c;
  localparam logic [7:0] OP_END   = 8'hff;

  localparam int WATCHDOG = 400_000;
  localparam int WAIT_MAX = 100_000;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  logic [2:0]   cmd_op = 3'd0;
  logic [9:0]   cmd_arg = 10'd0;
  logic         chal_valid = 1'b0;
  logic [127:0] chal_data = '0;
  logic         coef_valid;
  logic [127:0] coef_data;
  logic         busy;
  logic         sum_room;
  logic         tau_zero;
  logic [3:0]        eqv_valid;
  logic [3:0][127:0] eqv_data;
  logic [3:0]   sum_valid = 4'b0;
  logic [127:0] sum_data [4];
  logic [3:0]   scan_out;

  zsc_eq dut (
    .core_clk   (clk),
    .core_rst_n (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_arg    (cmd_arg),
    .chal_valid (chal_valid),
    .chal_data  (chal_data),
    .coef_valid (coef_valid),
    .coef_data  (coef_data),
    .busy       (busy),
    .sum_room   (sum_room),
    .tau_zero   (tau_zero),
    .eqv0_valid (eqv_valid[0]),
    .eqv0_data  (eqv_data[0]),
    .eqv1_valid (eqv_valid[1]),
    .eqv1_data  (eqv_data[1]),
    .eqv2_valid (eqv_valid[2]),
    .eqv2_data  (eqv_data[2]),
    .eqv3_valid (eqv_valid[3]),
    .eqv3_data  (eqv_data[3]),
    .sum0_valid (sum_valid[0]),
    .sum0_data  (sum_data[0]),
    .sum1_valid (sum_valid[1]),
    .sum1_data  (sum_data[1]),
    .sum2_valid (sum_valid[2]),
    .sum2_data  (sum_data[2]),
    .sum3_valid (sum_valid[3]),
    .sum3_data  (sum_data[3]),
    .scan_en    (1'b0),
    .scan_in    (4'b0),
    .scan_out   (scan_out)
  );

  real period_ns = 0.909;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0) clk = ~clk;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int           cycle = 0;
  int           errors = 0;
  logic [127:0] eqv_expect = '0;
  int           eqv_due_cycle [$];
  logic [127:0] eqv_due_word [$];
  logic [127:0] coef_seen [$];
  logic [127:0] challenge_seen [$];
  int           last_cmd = 0;
  logic [2:0]   last_op = 3'd0;
  int           last_sweep = -100;
  int           sweep_port = -100;
  logic         busy_seen = 1'b0;
  logic         busy_before = 1'b0;
  logic         room_before = 1'b0;
  int           start_longest = 0;
  int           eval_longest = 0;

  function automatic logic same(input logic [127:0] got, input logic [127:0] want);
    for (int limb = 0; limb < 4; limb++) begin
      logic [30:0] g;
      logic [30:0] w;
      g = got[32*limb +: 31];
      w = want[32*limb +: 31];
      if (got[32*limb + 31]) begin
        return 1'b0;
      end
      if ((g == P ? 31'd0 : g) != (w == P ? 31'd0 : w)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // Counted on the falling edge so that every process reads one value
  always @(negedge clk) begin
    cycle++;
  end

  // Copies 1 to 3 must equal copy 0 in every cycle once the reset has
  // reached the registers, and their data from the first word on. Before that
  // a netlist run may start the copies from different values.
  int eqv_reset_edges = 0;
  bit eqv_word_seen   = 1'b0;

  always @(posedge clk) begin
    eqv_reset_edges = rst_n ? eqv_reset_edges : eqv_reset_edges + 1;
    if (eqv_valid[0]) begin
      eqv_word_seen = 1'b1;
    end
    for (int copy = 1; copy < 4; copy++) begin
      if (eqv_reset_edges > 2 && eqv_valid[copy] !== eqv_valid[0]) begin
        fail($sformatf("eqv copies differ: valid %0d is %b, valid 0 is %b", copy, eqv_valid[copy], eqv_valid[0]));
      end
      if (eqv_word_seen && eqv_data[copy] !== eqv_data[0]) begin
        fail($sformatf("eqv copies differ: data %0d is %h, data 0 is %h", copy, eqv_data[copy], eqv_data[0]));
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (cmd_valid && cmd_op == zsc_pkg::EQ_CMD_EQV) begin
        eqv_due_cycle.push_back(cycle + zsc_pkg::EQV_LATENCY);
        eqv_due_word.push_back(eqv_expect);
      end
      if (eqv_due_cycle.size() > 0 && eqv_due_cycle[0] == cycle) begin
        for (int copy = 0; copy < 4; copy++) begin
          if (!eqv_valid[copy]) begin
            fail($sformatf("EQV answer missing on copy %0d", copy));
          end else if (!same(eqv_data[copy], eqv_due_word[0])) begin
            fail($sformatf("EQV answer %h on copy %0d, expected %h", eqv_data[copy], copy, eqv_due_word[0]));
          end
        end
        void'(eqv_due_cycle.pop_front());
        void'(eqv_due_word.pop_front());
      end else if (eqv_valid[0]) begin
        challenge_seen.push_back(eqv_data[0]);
      end
      if (coef_valid) begin
        coef_seen.push_back(coef_data);
      end
      if (cmd_valid && cmd_op == zsc_pkg::EQ_CMD_SWEEP) begin
        sweep_port = cycle;
      end
      if (cycle == sweep_port + 2 && sum_room) begin
        fail("sum_room still high 2 cycles after SWEEP");
      end
      if (busy) begin
        busy_seen = 1'b1;
      end
      if (busy && busy_before && room_before) begin
        fail("sum_room high in a cycle that busy covers");
      end
      busy_before = busy;
      room_before = sum_room;
      if (scan_out != 4'b0) begin
        fail("scan_out not tied low");
      end
    end
    if (cycle > WATCHDOG) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("EQ TEST FAIL");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // --------------------------------------------------------------------------
  // Driver
  // --------------------------------------------------------------------------

  logic [159:0] script [0:65535];
  logic [127:0] lane_word [4];
  int           lane_gap;
  int           burst_first;
  int           burst_sets;
  int           burst_stalls;
  logic         in_burst = 1'b0;
  logic         stalled;

  task automatic tick();
    @(posedge clk);
    cmd_valid <= 1'b0;
    chal_valid <= 1'b0;
    sum_valid <= 4'b0;
  endtask

  task automatic command(input logic [2:0] op, input logic [9:0] arg);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    cmd_arg <= arg;
    last_cmd = cycle;
    last_op = op;
    busy_seen = 1'b0;
  endtask

  task automatic wait_idle(input logic want_zero);
    int waited;
    waited = 0;
    while (cycle < last_cmd + 3 || busy) begin
      tick();
      waited++;
      if (waited > WAIT_MAX) begin
        fail("busy never fell");
        break;
      end
    end
    if (!busy_seen) begin
      fail("busy never rose");
    end
    if (tau_zero != want_zero) begin
      fail($sformatf("tau_zero %b, expected %b", tau_zero, want_zero));
    end
    if (last_op == zsc_pkg::EQ_CMD_START && cycle - last_cmd > start_longest) begin
      start_longest = cycle - last_cmd;
    end
    if (last_op == zsc_pkg::EQ_CMD_EVAL_DONE && cycle - last_cmd > eval_longest) begin
      eval_longest = cycle - last_cmd;
    end
  endtask

  task automatic expect_coef(input logic [127:0] want);
    int waited;
    waited = 0;
    while (coef_seen.size() == 0 && waited < WAIT_MAX) begin
      tick();
      waited++;
    end
    if (coef_seen.size() == 0) begin
      fail("no coefficient");
    end else begin
      if (!same(coef_seen[0], want)) begin
        fail($sformatf("coefficient %h, expected %h", coef_seen[0], want));
      end
      void'(coef_seen.pop_front());
    end
  endtask

  task automatic expect_challenge(input logic [127:0] want);
    int waited;
    waited = 0;
    while (challenge_seen.size() == 0 && waited < WAIT_MAX) begin
      tick();
      waited++;
    end
    if (challenge_seen.size() == 0) begin
      fail("no challenge on eqv");
    end else begin
      if (!same(challenge_seen[0], want)) begin
        fail($sformatf("challenge %h, expected %h", challenge_seen[0], want));
      end
      void'(challenge_seen.pop_front());
    end
  endtask

  initial begin
    string        path;
    int           line;
    logic [7:0]   op;
    logic [7:0]   flags;
    logic [15:0]  arg;
    logic [127:0] word;

    for (int lane = 0; lane < 4; lane++) begin
      sum_data[lane] = '0;
    end
    if (!$value$plusargs("script=%s", path)) begin
      $display("ERROR no +script");
      $display("EQ TEST FAIL");
      $display("BENCH FAIL");
      $finish;
    end
    $readmemh(path, script);

    repeat (8) tick();
    rst_n <= 1'b1;
    repeat (4) tick();

    line = 0;
    forever begin
      {op, flags, arg, word} = script[line];
      line++;
      case (op)
        OP_START: begin
          tick();
          command(zsc_pkg::EQ_CMD_START, arg[9:0]);
          if (flags[0]) begin
            {op, flags, arg, word} = script[line];
            line++;
            chal_valid <= 1'b1;
            chal_data <= word;
          end
        end
        OP_CHAL: begin
          repeat (flags) tick();
          tick();
          chal_valid <= 1'b1;
          chal_data <= word;
        end
        OP_EQV: begin
          repeat (flags) tick();
          if (busy) begin
            fail("EQV while busy");
          end
          tick();
          command(zsc_pkg::EQ_CMD_EQV, arg[9:0]);
          eqv_expect <= word;
        end
        OP_SWEEP: begin
          stalled = 1'b0;
          tick();
          while (cycle < last_sweep + 3 || !sum_room) begin
            if (cycle >= last_sweep + 3) begin
              stalled = 1'b1;
            end
            tick();
          end
          command(zsc_pkg::EQ_CMD_SWEEP, arg[9:0]);
          last_sweep = cycle;
        end
        OP_SUM: begin
          lane_word[arg[1:0]] = word;
          if (arg[1:0] == 2'd0) begin
            lane_gap = flags;
          end
          if (arg[1:0] == 2'd3) begin
            repeat (lane_gap) tick();
            tick();
            sum_valid <= 4'hf;
            for (int lane = 0; lane < 4; lane++) begin
              sum_data[lane] <= lane_word[lane];
            end
          end
        end
        OP_EVAL: begin
          tick();
          command(zsc_pkg::EQ_CMD_EVAL_DONE, 10'd0);
        end
        OP_IDLE: begin
          wait_idle(flags[0]);
        end
        OP_COEF: begin
          expect_coef(word);
        end
        OP_EQVR: begin
          expect_challenge(word);
        end
        OP_DELAY: begin
          repeat (arg) tick();
        end
        OP_MARK: begin
          if (arg == 16'd1) begin
            in_burst = 1'b1;
            burst_sets = 0;
            burst_stalls = 0;
          end else begin
            in_burst = 1'b0;
            $display("sets back to back: %0d cycles from the first SWEEP to the last of %0d",
                     last_sweep - burst_first, burst_sets);
            if (burst_sets > 1) begin
              $display("sets back to back: %0.1f cycles per set, %0d SWEEPs held by sum_room",
                       real'(last_sweep - burst_first) / real'(burst_sets - 1), burst_stalls);
            end

            // Every set after the first must find the partition still weighting
            if (burst_stalls < burst_sets - 1) begin
              fail($sformatf("sum_room held %0d of %0d SWEEPs", burst_stalls, burst_sets - 1));
            end
          end
        end
        OP_RESET: begin
          tick();
          rst_n <= 1'b0;
          repeat (arg) tick();
          rst_n <= 1'b1;
          eqv_due_cycle.delete();
          eqv_due_word.delete();
          coef_seen.delete();
          challenge_seen.delete();
          repeat (2) tick();
          if (busy || tau_zero || coef_valid || |eqv_valid) begin
            fail("outputs not at reset values");
          end
        end
        OP_END: begin
          break;
        end
        default: begin
          fail($sformatf("bad script line %0d", line));
          break;
        end
      endcase
      if (op == OP_SWEEP && in_burst) begin
        if (burst_sets == 0) begin
          burst_first = last_sweep;
        end
        if (stalled) begin
          burst_stalls++;
        end
        burst_sets++;
      end
    end

    repeat (20) tick();
    if (eqv_due_cycle.size() != 0 || coef_seen.size() != 0 || challenge_seen.size() != 0) begin
      fail("words left over");
    end
    $display("longest START %0d cycles, longest EVAL_DONE %0d cycles", start_longest, eval_longest);
    if (errors == 0) begin
      $display("EQ TEST PASS");
      $display("BENCH PASS");
    end else begin
      $display("EQ TEST FAIL (%0d errors)", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule

// ============================================================================
// zsc_port_tb.sv : port stages under random valid and ready
// ============================================================================

`timescale 1ps/1ps

module zsc_port_tb;

  localparam int HALF   = 455;
  localparam int WIDTH  = 32;
  localparam int CYCLES = 6000;

  logic clk     = 1'b0;
  logic reset_n = 1'b0;

  always #(HALF) clk = ~clk;

  int checks = 0;
  int misses = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      misses++;
      if (misses <= 20) begin
        $display("MISS %0t ps: %s", $time, what);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Receiving stages, stream and transcript settings
  // --------------------------------------------------------------------------

  // Unit 0 has the stream allowance and unit 1 the five-bit transcript
  // allowance. Both deliver a beat as two halves, at most one in two cycles.
  localparam int COUNT_WIDTH     = 13;
  localparam int TR_COUNT_WIDTH  = 5;
  localparam int HALF_WIDTH      = WIDTH / 2;
  localparam int INTERVAL        = 2;
  localparam int ALLOW_LIMIT [2] = '{4000, 31};

  logic                   rx_port_valid [2];
  logic                   rx_port_ready [2];
  logic [WIDTH-1:0]       rx_port_data  [2];
  logic                   rx_allow_load [2];
  logic [COUNT_WIDTH-1:0] rx_allow_count[2];
  logic                   rx_flush      [2];
  logic                   rx_quiet      [2];
  logic                   rx_out_valid  [2];
  logic [WIDTH-1:0]       rx_out_data   [2];

  assign rx_out_data[0][WIDTH-1:HALF_WIDTH] = '0;
  assign rx_out_data[1][WIDTH-1:HALF_WIDTH] = '0;

  zsc_port_rx #(.WIDTH(WIDTH), .COUNT_WIDTH(COUNT_WIDTH)) u_rx_stream (
    .clk         (clk),
    .reset_n     (reset_n),
    .port_valid  (rx_port_valid[0]),
    .port_ready  (rx_port_ready[0]),
    .port_data   (rx_port_data[0]),
    .allow_load  (rx_allow_load[0]),
    .allow_count (rx_allow_count[0]),
    .flush       (rx_flush[0]),
    .quiet       (rx_quiet[0]),
    .out_valid   (rx_out_valid[0]),
    .out_data    (rx_out_data[0][HALF_WIDTH-1:0])
  );

  zsc_port_rx #(.WIDTH(WIDTH), .COUNT_WIDTH(TR_COUNT_WIDTH)) u_rx_transcript (
    .clk         (clk),
    .reset_n     (reset_n),
    .port_valid  (rx_port_valid[1]),
    .port_ready  (rx_port_ready[1]),
    .port_data   (rx_port_data[1]),
    .allow_load  (rx_allow_load[1]),
    .allow_count (rx_allow_count[1][TR_COUNT_WIDTH-1:0]),
    .flush       (rx_flush[1]),
    .quiet       (rx_quiet[1]),
    .out_valid   (rx_out_valid[1]),
    .out_data    (rx_out_data[1][HALF_WIDTH-1:0])
  );

  // --------------------------------------------------------------------------
  // Sending stages, stream and transcript settings
  // --------------------------------------------------------------------------

  logic             tx_in_valid   [2];
  logic             tx_in_room    [2];
  logic [WIDTH-1:0] tx_in_data    [2];
  logic             tx_quiet      [2];
  logic             tx_port_valid [2];
  logic             tx_port_ready [2];
  logic [WIDTH-1:0] tx_port_data  [2];

  zsc_port_tx #(.WIDTH(WIDTH)) u_tx_stream (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (tx_in_valid[0]),
    .in_room    (tx_in_room[0]),
    .in_data    (tx_in_data[0][HALF_WIDTH-1:0]),
    .quiet      (tx_quiet[0]),
    .port_valid (tx_port_valid[0]),
    .port_ready (tx_port_ready[0]),
    .port_data  (tx_port_data[0])
  );

  zsc_port_tx #(.WIDTH(WIDTH)) u_tx_transcript (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (tx_in_valid[1]),
    .in_room    (tx_in_room[1]),
    .in_data    (tx_in_data[1][HALF_WIDTH-1:0]),
    .quiet      (tx_quiet[1]),
    .port_valid (tx_port_valid[1]),
    .port_ready (tx_port_ready[1]),
    .port_data  (tx_port_data[1])
  );

  // --------------------------------------------------------------------------
  // Stimulus settings
  // --------------------------------------------------------------------------

  // Percentages, changed between phases
  int valid_pct;
  int ready_pct;
  int flush_pct;
  int load_pct;
  bit draining;

  // The first edge of a reset still shows the state from before it
  int reset_age = 0;

  always @(posedge clk) begin
    reset_age <= reset_n ? 0 : reset_age + 1;
  end

  function automatic bit chance(input int percent);
    return ($urandom_range(99) < percent);
  endfunction

  // Beat n carries n in its low half and the complement of n in its high
  // half, so a lost, repeated or swapped half shows
  function automatic logic [WIDTH-1:0] pattern(input int unsigned number);
    return {~HALF_WIDTH'(number), HALF_WIDTH'(number)};
  endfunction

  function automatic logic [WIDTH-1:0] low_half(input logic [WIDTH-1:0] beat);
    return WIDTH'(beat[HALF_WIDTH-1:0]);
  endfunction

  // --------------------------------------------------------------------------
  // Receiving scoreboards
  // --------------------------------------------------------------------------

  int unsigned      rx_next_send [2];
  int unsigned      rx_next_take [2];
  int               rx_allowed   [2];
  int               rx_taken     [2];
  int               rx_delivered [2];
  bit               rx_flushed   [2];
  bit               rx_grace     [2];
  bit               rx_high_due  [2];
  bit               rx_holding   [2];
  int               rx_gap       [2];
  logic [WIDTH-1:0] rx_last_data [2];
  logic [WIDTH-1:0] rx_high_data [2];

  function automatic bit rx_pending(input int unit);
    return (rx_taken[unit] < rx_allowed[unit]) || (rx_delivered[unit] < rx_taken[unit]);
  endfunction

  // Sampled at the rising edge, driven just after it. The core side takes
  // every beat, so each out_valid is a delivery.
  always @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (!reset_n) begin
        if (reset_age > 0) begin
          check(!rx_port_ready[unit] && !rx_out_valid[unit],
                $sformatf("rx%0d: ready or valid high in reset", unit));
        end
        rx_gap[unit]      = INTERVAL;
        rx_grace[unit]    = 1'b0;
        rx_high_due[unit] = 1'b0;
        rx_holding[unit]  = 1'b0;
      end else begin
        // port side
        if (rx_port_valid[unit] && rx_port_ready[unit]) begin
          rx_taken[unit]++;
          check(rx_taken[unit] <= rx_allowed[unit],
                $sformatf("rx%0d: beat %0d taken beyond the %0d allowed", unit, rx_taken[unit], rx_allowed[unit]));
          rx_next_send[unit]++;
        end

        // core side
        if (rx_out_valid[unit]) begin
          check(!rx_flushed[unit] || rx_grace[unit], $sformatf("rx%0d: beat delivered after a flush", unit));
          check(rx_gap[unit] >= INTERVAL,
                $sformatf("rx%0d: beats %0d cycles apart", unit, rx_gap[unit]));
          check(rx_out_data[unit] == low_half(pattern(rx_next_take[unit])),
                $sformatf("rx%0d: got %0h expected beat %0d", unit, rx_out_data[unit], rx_next_take[unit]));
          rx_high_data[unit] = WIDTH'(pattern(rx_next_take[unit]) >> HALF_WIDTH);
          rx_high_due[unit]  = 1'b1;
          rx_holding[unit]   = 1'b1;
          rx_last_data[unit] = rx_out_data[unit];
          rx_next_take[unit]++;
          rx_delivered[unit]++;
          rx_gap[unit] = 1;
        end else begin
          if (rx_high_due[unit]) begin
            check(rx_out_data[unit] == rx_high_data[unit],
                  $sformatf("rx%0d: high half %0h expected %0h", unit, rx_out_data[unit], rx_high_data[unit]));
            rx_last_data[unit] = rx_out_data[unit];
          end else if (rx_holding[unit]) begin
            check(rx_out_data[unit] == rx_last_data[unit],
                  $sformatf("rx%0d: data changed between beats", unit));
          end
          rx_high_due[unit] = 1'b0;
          rx_gap[unit]++;
        end
        rx_grace[unit] = 1'b0;

        // The beat sent in the cycle after a flush is still delivered
        if (rx_flush[unit]) begin
          rx_flushed[unit] = 1'b1;
          rx_grace[unit]   = 1'b1;
        end
      end
    end
  end

  initial begin : rx_driver
    for (int unit = 0; unit < 2; unit++) begin
      rx_port_valid[unit]  = 1'b0;
      rx_port_data[unit]   = '0;
      rx_allow_load[unit]  = 1'b0;
      rx_allow_count[unit] = '0;
      rx_flush[unit]       = 1'b0;
      rx_next_send[unit]   = 0;
      rx_next_take[unit]   = 0;
      rx_allowed[unit]     = 0;
      rx_taken[unit]       = 0;
      rx_delivered[unit]   = 0;
      rx_flushed[unit]     = 1'b0;
      rx_last_data[unit]   = '0;
    end
    forever begin
      @(posedge clk);
      #1;
      for (int unit = 0; unit < 2; unit++) begin
        rx_allow_load[unit] = 1'b0;
        rx_flush[unit]      = 1'b0;
        if (!reset_n) begin
          rx_port_valid[unit] = 1'b0;
          continue;
        end
        if (draining) begin
          rx_port_valid[unit] = rx_taken[unit] < rx_allowed[unit];
          rx_port_data[unit]  = pattern(rx_next_send[unit]);
          continue;
        end

        // A flushed stream restarts from the next number once the stage is quiet
        if (rx_flushed[unit]) begin
          if (rx_quiet[unit] && !rx_grace[unit]) begin
            rx_flushed[unit]   = 1'b0;
            rx_next_take[unit] = rx_next_send[unit];
            rx_allowed[unit]   = rx_taken[unit];
            rx_delivered[unit] = rx_taken[unit];
          end
        end else if (!rx_pending(unit) && !rx_port_ready[unit] && chance(load_pct)) begin
          rx_allow_load[unit]  = 1'b1;
          rx_allow_count[unit] = (load_pct == 100) ? COUNT_WIDTH'(ALLOW_LIMIT[unit]) : COUNT_WIDTH'($urandom_range(31, 1));
          rx_allowed[unit]     = rx_taken[unit] + int'(rx_allow_count[unit]);
        end else if (rx_pending(unit) && chance(flush_pct)) begin
          rx_flush[unit] = 1'b1;
        end

        // The source holds valid and data until the beat is taken
        if (!rx_port_valid[unit] || rx_port_ready[unit]) begin
          rx_port_valid[unit] = chance(valid_pct);
        end
        rx_port_data[unit] = pattern(rx_next_send[unit]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sending scoreboards
  // --------------------------------------------------------------------------

  int unsigned      tx_next_push [2];
  int unsigned      tx_next_out  [2];
  int               tx_pushed    [2];
  int               tx_sent      [2];
  bit               tx_held      [2];
  logic [WIDTH-1:0] tx_held_data [2];

  always @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (!reset_n) begin
        if (reset_age > 0) begin
          check(!tx_port_valid[unit] && !tx_in_room[unit], $sformatf("tx%0d: valid or room high in reset", unit));
        end
        tx_held[unit] = 1'b0;
      end else begin
        if (tx_in_valid[unit]) begin
          tx_pushed[unit]++;
        end
        if (tx_held[unit]) begin
          check(tx_port_valid[unit], $sformatf("tx%0d: valid dropped without a transfer", unit));
          check(tx_port_data[unit] == tx_held_data[unit], $sformatf("tx%0d: data changed before the transfer", unit));
        end
        if (tx_port_valid[unit]) begin
          check(tx_port_data[unit] == pattern(tx_next_out[unit]),
                $sformatf("tx%0d: sent %0h expected beat %0d", unit, tx_port_data[unit], tx_next_out[unit]));
          if (tx_port_ready[unit]) begin
            tx_next_out[unit]++;
            tx_sent[unit]++;
            tx_held[unit] = 1'b0;
          end else begin
            tx_held[unit]      = 1'b1;
            tx_held_data[unit] = tx_port_data[unit];
          end
        end else begin
          tx_held[unit] = 1'b0;
        end
      end
    end
  end

  // The driver acts as the core side does: in_room goes through one register
  // and the push through another, so a push follows room by two cycles. A
  // push sends the low half with valid and the high half in the next
  // cycle, and the input carries noise whenever it carries no word.
  bit [1:0] tx_room_history [2];
  bit       tx_high_now     [2];

  initial begin : tx_driver
    for (int unit = 0; unit < 2; unit++) begin
      tx_in_valid[unit]     = 1'b0;
      tx_in_data[unit]      = '0;
      tx_port_ready[unit]   = 1'b0;
      tx_next_push[unit]    = 0;
      tx_next_out[unit]     = 0;
      tx_pushed[unit]       = 0;
      tx_sent[unit]         = 0;
      tx_room_history[unit] = 2'b00;
    end
    forever begin
      @(posedge clk);
      #1;
      for (int unit = 0; unit < 2; unit++) begin
        tx_high_now[unit] = tx_in_valid[unit];
        if (tx_in_valid[unit]) begin
          tx_next_push[unit]++;
        end
        if (draining || !reset_n) begin
          tx_in_valid[unit]   = 1'b0;
          tx_port_ready[unit] = 1'b1;
        end else begin
          tx_in_valid[unit]   = tx_room_history[unit][1] && !tx_high_now[unit] && chance(valid_pct);
          tx_port_ready[unit] = chance(ready_pct);
        end
        if (tx_high_now[unit]) begin
          tx_in_data[unit] = WIDTH'(pattern(tx_next_push[unit] - 1) >> HALF_WIDTH);
        end else if (tx_in_valid[unit]) begin
          tx_in_data[unit] = low_half(pattern(tx_next_push[unit]));
        end else begin
          tx_in_data[unit] = WIDTH'($urandom);
        end
        tx_room_history[unit] = {tx_room_history[unit][0], tx_in_room[unit]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  task automatic run_phase(input int cycles, input int valid_percent, input int ready_percent,
                           input int flush_percent);
    valid_pct = valid_percent;
    ready_pct = ready_percent;
    flush_pct = flush_percent;
    load_pct  = (valid_percent == 100) ? 100 : 30;
    draining  = 1'b0;
    repeat (cycles) @(posedge clk);
  endtask

  // Let every stage empty, then check that nothing was lost
  task automatic drain(input string name);
    draining = 1'b1;
    repeat (100) @(posedge clk);
    for (int cycle = 0; cycle < 10000 && (rx_pending(0) || rx_pending(1)); cycle++) begin
      @(posedge clk);
    end
    repeat (10) @(posedge clk);
    for (int unit = 0; unit < 2; unit++) begin
      check(rx_quiet[unit], $sformatf("rx%0d: not quiet after %s", unit, name));
      if (!rx_flushed[unit]) begin
        check(rx_delivered[unit] == rx_taken[unit],
              $sformatf("rx%0d: %0d taken, %0d delivered after %s", unit, rx_taken[unit], rx_delivered[unit], name));
      end
      check(tx_quiet[unit] && !tx_port_valid[unit], $sformatf("tx%0d: not quiet after %s", unit, name));
      check(tx_sent[unit] == tx_pushed[unit],
            $sformatf("tx%0d: %0d pushed, %0d sent after %s", unit, tx_pushed[unit], tx_sent[unit], name));
    end
    $display("%s: rx stream %0d beats, rx transcript %0d beats, tx stream %0d beats, tx transcript %0d beats",
             name, rx_delivered[0], rx_delivered[1], tx_sent[0], tx_sent[1]);
  endtask

  // Streams restart from the scoreboard's position after a reset
  task automatic pulse_reset();
    @(posedge clk);
    #1;
    reset_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    for (int unit = 0; unit < 2; unit++) begin
      rx_next_take[unit] = rx_next_send[unit];
      rx_allowed[unit]   = rx_taken[unit];
      rx_delivered[unit] = rx_taken[unit];
      rx_flushed[unit]   = 1'b0;
      tx_next_out[unit]  = tx_next_push[unit];
      tx_pushed[unit]    = tx_sent[unit];
    end
    reset_n = 1'b1;
  endtask

  // Throughput with valid and ready always high
  task automatic measure(input string name);
    int rx_before [2];
    int tx_before [2];
    for (int unit = 0; unit < 2; unit++) begin
      rx_before[unit] = rx_delivered[unit];
      tx_before[unit] = tx_sent[unit];
    end
    run_phase(1000, 100, 100, 0);
    $display("%s: per 1000 cycles rx stream %0d, rx transcript %0d, tx stream %0d, tx transcript %0d", name,
             rx_delivered[0] - rx_before[0], rx_delivered[1] - rx_before[1],
             tx_sent[0] - tx_before[0], tx_sent[1] - tx_before[1]);
    check(rx_delivered[0] - rx_before[0] >= 495, "rx stream: below one beat in two cycles");
    check(rx_delivered[1] - rx_before[1] >= 460, "rx transcript: below 460 beats with allowances of 31");
    check(tx_sent[0] - tx_before[0] >= 495, "tx stream: below one beat in two cycles");
    check(tx_sent[1] - tx_before[1] >= 495, "tx transcript: below one beat in two cycles");
  endtask

  initial begin
    draining = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    reset_n = 1'b1;

    run_phase(CYCLES, 60, 60, 0);
    drain("random valid and ready");
    run_phase(CYCLES, 90, 30, 0);
    drain("slow sink");
    run_phase(CYCLES, 30, 95, 0);
    drain("sparse sources");
    run_phase(CYCLES, 70, 70, 2);
    drain("flushes");
    run_phase(500, 80, 50, 0);
    pulse_reset();
    run_phase(CYCLES, 70, 50, 0);
    drain("reset in traffic");
    measure("throughput");
    drain("throughput");

    $display("port stages: %0d checks, %0d misses", checks, misses);
    if (misses == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

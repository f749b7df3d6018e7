// ============================================================================
// zsc_top_tr.sv : transcript port, challenges in and coefficients out
// ============================================================================

module zsc_top_tr (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         tr_in_valid,
  output logic         tr_in_ready,
  input  logic [127:0] tr_in_data,
  output logic         tr_out_valid,
  input  logic         tr_out_ready,
  output logic [127:0] tr_out_data,

  input  logic         expect_start,
  input  logic [4:0]   expect_count,
  input  logic         abort,
  output logic         in_busy,
  output logic         room,
  output logic         fifo_empty,
  output logic         idle,
  output logic         quiet,

  output logic         chal_valid,
  output logic [127:0] chal_data,
  input  logic         coef_valid,
  input  logic [127:0] coef_data,
  input  logic         final_valid,
  input  logic [127:0] final_data
);

  localparam logic [127:0] WORD_MASK = {4{1'b0, 31'h7fffffff}};
  localparam logic [30:0]  P         = 31'h7fffffff;

  // Limbs equal to p leave as 0
  function automatic logic [127:0] canonical(input logic [127:0] value);
    logic [127:0] result;
    for (int limb = 0; limb < 4; limb++) begin
      result[32 * limb +: 32] = (value[32 * limb +: 31] == P) ? 32'd0 : {1'b0, value[32 * limb +: 31]};
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Challenges and tau
  // --------------------------------------------------------------------------

  logic         expect_load_q;
  logic [4:0]   expect_count_q;
  logic [1:0]   expect_history_q;
  logic [4:0]   expected_q;
  logic         in_valid;
  logic [63:0]  in_half;
  logic         in_quiet;
  logic         in_quiet_q;
  logic         first_q;
  logic         chal_valid_q;
  logic [127:0] chal_data_q;

  // Only 64 data wires cross from the stage to the core, the low half with
  // valid and the high half in the next cycle
  zsc_port_rx #(
    .WIDTH       (128),
    .COUNT_WIDTH (5)
  ) u_in (
    .clk         (clk),
    .reset_n     (reset_n),
    .port_valid  (tr_in_valid),
    .port_ready  (tr_in_ready),
    .port_data   (tr_in_data),
    .allow_load  (expect_load_q),
    .allow_count (expect_count_q),
    .flush       (abort),
    .quiet       (in_quiet),
    .out_valid   (in_valid),
    .out_data    (in_half)
  );

  // Words still arriving after an abort are dropped here, because abort is
  // held until the ports are quiet
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      expect_load_q    <= 1'b0;
      expect_history_q <= 2'd0;
      expected_q       <= 5'd0;
      in_quiet_q       <= 1'b1;
      first_q          <= 1'b0;
      chal_valid_q     <= 1'b0;
    end else begin
      expect_load_q    <= expect_start & ~abort;
      expect_history_q <= {expect_history_q[0], expect_load_q};
      in_quiet_q       <= in_quiet;
      first_q          <= in_valid & ~abort;
      chal_valid_q     <= first_q & ~abort;

      if (abort) begin
        expected_q <= 5'd0;
      end else if (expect_start) begin
        expected_q <= expect_count;
      end else if (chal_valid_q) begin
        expected_q <= expected_q - 5'd1;
      end
    end
  end

  // The low half is taken with valid and the high half one cycle later, so
  // the word is whole while chal_valid is high
  always_ff @(posedge clk) begin
    if (expect_start) begin
      expect_count_q <= expect_count;
    end
    if (in_valid) begin
      chal_data_q[63:0] <= in_half & WORD_MASK[63:0];
    end
    if (first_q) begin
      chal_data_q[127:64] <= in_half & WORD_MASK[127:64];
    end
  end

  assign chal_valid = chal_valid_q;
  assign chal_data  = chal_data_q;
  assign in_busy    = (expected_q != 5'd0) | chal_valid_q;

  // --------------------------------------------------------------------------
  // Output buffer
  // --------------------------------------------------------------------------

  logic         coef_valid_q;
  logic [127:0] coef_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      coef_valid_q <= 1'b0;
    end else begin
      coef_valid_q <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    coef_data_q <= coef_data;
  end

  // One-hot pointers keep the word enables and the read select one gate
  // from flops
  logic [127:0] fifo_word [0:7];
  logic [7:0]   write_q;
  logic [7:0]   read_q;
  logic [3:0]   count_q;
  logic         push;
  logic         pop;
  logic         send_q;
  logic [127:0] push_word;
  logic [3:0]   count_up;
  logic [3:0]   count_down;
  logic [127:0] head_word;
  logic         head_valid;
  logic         out_room;
  logic         out_quiet;
  logic         out_quiet_q;

  assign push       = (coef_valid_q | final_valid) & ~abort;
  assign head_valid = (count_q != 4'd0) & ~abort;
  assign push_word  = coef_valid_q ? canonical(coef_data_q) : canonical(final_data);

  assign count_up   = count_q + 4'd1;
  assign count_down = count_q - 4'd1;

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if ((coef_valid_q || final_valid) && write_q[entry]) begin
        fifo_word[entry] <= push_word;
      end
    end
  end

  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < 8; entry++) begin
      if (read_q[entry]) begin
        head_word = head_word | fifo_word[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      write_q <= 8'd1;
      read_q  <= 8'd1;
      count_q <= 4'd0;
    end else begin
      if (push) begin
        write_q <= {write_q[6:0], write_q[7]};
      end
      if (send_q) begin
        read_q <= {read_q[6:0], read_q[7]};
      end
      if (push && !pop) begin
        count_q <= count_up;
      end else if (pop && !push) begin
        count_q <= count_down;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Send register
  // --------------------------------------------------------------------------

  // A word is moved toward the port stage only on a registered copy of its
  // room, as two halves in consecutive cycles, so a pop is never followed by
  // another in the next cycle. Every word pushed before an abort is still
  // sent.
  logic         room_seen_q;
  logic [63:0]  send_data_q;
  logic [1:0]   send_history_q;

  assign pop = head_valid & room_seen_q & ~send_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room_seen_q    <= 1'b0;
      out_quiet_q    <= 1'b1;
      send_q         <= 1'b0;
      send_history_q <= 2'd0;
    end else begin
      room_seen_q    <= out_room;
      out_quiet_q    <= out_quiet;
      send_q         <= pop;
      send_history_q <= {send_history_q[0], send_q};
    end
  end

  // The read pointer moves in the cycle after the pop, so the high half is
  // read from the same entry before an abort seen in that cycle resets it.
  // The entry is not overwritten meanwhile, because the sequencer never lets
  // the buffer hold more than eight words.
  always_ff @(posedge clk) begin
    if (pop) begin
      send_data_q <= head_word[63:0];
    end else if (send_q) begin
      send_data_q <= head_word[127:64];
    end
  end

  zsc_port_tx #(
    .WIDTH (128)
  ) u_out (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (send_q),
    .in_room    (out_room),
    .in_data    (send_data_q),
    .quiet      (out_quiet),
    .port_valid (tr_out_valid),
    .port_ready (tr_out_ready),
    .port_data  (tr_out_data)
  );

  // The stage's quiet is two cycles old, so the last three pushes are
  // checked here
  assign room       = count_q <= 4'd3;
  assign fifo_empty = count_q == 4'd0;
  assign idle       = fifo_empty & out_quiet_q & ~send_q & (send_history_q == 2'd0);
  assign quiet      = in_quiet_q & ~expect_load_q & (expect_history_q == 2'd0) & ~first_q & ~chal_valid_q & idle;

endmodule

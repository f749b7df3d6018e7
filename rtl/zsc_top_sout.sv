// ============================================================================
// zsc_top_sout.sv : lane unload buffer, gather and folded stream output
// ============================================================================

module zsc_top_sout (
  input  logic         clk,
  input  logic         reset_n,

  input  logic [3:0]   unload_valid,
  input  logic [127:0] unload_data0,
  input  logic [127:0] unload_data1,
  input  logic [127:0] unload_data2,
  input  logic [127:0] unload_data3,

  input  logic         tag_push,
  input  logic [4:0]   tag,
  input  logic         abort,
  output logic         busy,
  output logic         empty,
  output logic         quiet,

  output logic         final_valid,
  output logic [127:0] final_data,

  output logic         gather_valid,
  output logic [2:0]   gather_col,
  output logic [1:0]   gather_addr,
  output logic [127:0] gather_data,

  output logic         sout_valid,
  input  logic         sout_ready,
  output logic [255:0] sout_data
);

  localparam logic [1:0] DEST_SOUT   = 2'd1;
  localparam logic [1:0] DEST_GATHER = 2'd2;
  localparam logic [1:0] DEST_FINAL  = 2'd3;

  localparam logic [30:0] P = 31'h7fffffff;

  // Limbs equal to p leave as 0
  function automatic logic [127:0] canonical(input logic [127:0] value);
    logic [127:0] result;
    for (int limb = 0; limb < 4; limb++) begin
      result[32 * limb +: 32] = (value[32 * limb +: 31] == P) ? 32'd0 : {1'b0, value[32 * limb +: 31]};
    end
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Boundary registers
  // --------------------------------------------------------------------------

  logic [3:0]   valid_q;
  logic [127:0] data_q [0:3];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 4'd0;
    end else begin
      valid_q <= unload_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q[0] <= unload_data0;
    data_q[1] <= unload_data1;
    data_q[2] <= unload_data2;
    data_q[3] <= unload_data3;
  end

  // --------------------------------------------------------------------------
  // Destination tags, in issue order
  // --------------------------------------------------------------------------

  // Entry 0 is the head, and a tag is kept as {store, destination, one-hot
  // column}, so every buffer slot enable is one gate from flops
  logic [10:0] tag_q [0:7];
  logic [10:0] tag_shifted [0:7];
  logic [10:0] tag_entry;
  logic [3:0]  tag_count_q;
  logic [3:0]  tag_slot;
  logic        head_store;
  logic [1:0]  head_dest;
  logic [7:0]  head_column;
  logic        pop;

  assign tag_entry   = {tag[4:3] == DEST_SOUT || tag[4:3] == DEST_GATHER, tag[4:3], 8'b1 << tag[2:0]};
  assign head_store  = tag_q[0][10];
  assign head_dest   = tag_q[0][9:8];
  assign head_column = tag_q[0][7:0];
  assign pop         = valid_q[0];
  assign tag_slot    = tag_count_q - {3'd0, pop};

  always_comb begin
    for (int entry = 0; entry < 7; entry++) begin
      tag_shifted[entry] = tag_q[entry + 1];
    end
    tag_shifted[7] = tag_q[7];
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (tag_push && tag_slot == 4'(entry)) begin
        tag_q[entry] <= tag_entry;
      end else if (pop) begin
        tag_q[entry] <= tag_shifted[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      tag_count_q <= 4'd0;
    end else if (pop && tag_count_q != 4'd0) begin
      tag_count_q <= tag_count_q + {3'd0, tag_push} - 4'd1;
    end else begin
      tag_count_q <= tag_count_q + {3'd0, tag_push};
    end
  end

  // --------------------------------------------------------------------------
  // Row buffer, one word per lane and column
  // --------------------------------------------------------------------------

  // The buffer is written during an abort too, because nothing reads it then
  logic [127:0] row_word [0:31];
  logic         store;

  assign store = pop & head_store;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int column = 0; column < 8; column++) begin
        if (valid_q[lane] && head_store && head_column[column]) begin
          row_word[lane * 8 + column] <= canonical(data_q[lane]);
        end
      end
    end
  end

  assign final_valid = pop & ~abort & (head_dest == DEST_FINAL);
  assign final_data  = data_q[0];

  // --------------------------------------------------------------------------
  // Drain and gather
  // --------------------------------------------------------------------------

  logic [3:0]   group_count_q;
  logic         draining_q;
  logic         gathering_q;
  logic [3:0]   beat_q;
  logic         half_q;
  logic [255:0] beat;
  logic         room_seen_q;
  logic         out_push;
  logic         send_q;

  // One-hot select keeps the fanout of each select bit to one beat
  logic [15:0] beat_select_q;

  always_comb begin
    beat = '0;
    for (int index = 0; index < 16; index++) begin
      if (beat_select_q[index]) begin
        beat = beat | {row_word[2 * index + 1], row_word[2 * index]};
      end
    end
  end

  // A beat crosses to the port stage as two words in consecutive cycles, so
  // a push is never followed by another in the next cycle
  assign out_push = draining_q & room_seen_q & ~send_q & ~abort;

  always_ff @(posedge clk) begin
    if (!reset_n || abort) begin
      group_count_q <= 4'd0;
      draining_q    <= 1'b0;
      gathering_q   <= 1'b0;
      beat_q        <= 4'd0;
      beat_select_q <= 16'd0;
      half_q        <= 1'b0;
    end else begin
      if (store && group_count_q == 4'd7) begin
        group_count_q <= 4'd0;
        draining_q    <= head_dest == DEST_SOUT;
        gathering_q   <= head_dest == DEST_GATHER;
        beat_q        <= (head_dest == DEST_GATHER) ? 4'd4 : 4'd0;
        beat_select_q <= (head_dest == DEST_GATHER) ? 16'h0010 : 16'h0001;
        half_q        <= 1'b0;
      end else if (store) begin
        group_count_q <= group_count_q + 4'd1;
      end

      if (send_q) begin
        beat_q        <= beat_q + 4'd1;
        beat_select_q <= beat_select_q << 1;
        if (beat_q == 4'd15) begin
          draining_q <= 1'b0;
        end
      end

      if (gathering_q) begin
        half_q <= ~half_q;
        if (half_q) begin
          beat_q        <= beat_q + 4'd1;
          beat_select_q <= beat_select_q << 1;
          if (beat_q == 4'd15) begin
            gathering_q <= 1'b0;
          end
        end
      end
    end
  end

  // Lanes 1 to 3 into lane 0, row of lane l at address l
  assign gather_valid = gathering_q;
  assign gather_col   = {beat_q[1:0], half_q};
  assign gather_addr  = beat_q[3:2];
  assign gather_data  = half_q ? beat[255:128] : beat[127:0];

  // --------------------------------------------------------------------------
  // Folded stream output
  // --------------------------------------------------------------------------

  // A beat is pushed toward the port stage only on a registered copy of its
  // room. Every beat pushed before an abort is still sent.
  logic         out_room;
  logic         port_quiet;
  logic         port_quiet_q;
  logic [127:0] send_data_q;
  logic [1:0]   send_history_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      room_seen_q    <= 1'b0;
      port_quiet_q   <= 1'b1;
      send_q         <= 1'b0;
      send_history_q <= 2'd0;
    end else begin
      room_seen_q    <= out_room;
      port_quiet_q   <= port_quiet;
      send_q         <= out_push;
      send_history_q <= {send_history_q[0], send_q};
    end
  end

  // The high word is read in the cycle after the push, before an abort seen
  // in that cycle clears the beat select. The row buffer is not written while
  // it drains, because a streamed fold starts a pair only when it is empty.
  always_ff @(posedge clk) begin
    if (out_push) begin
      send_data_q <= beat[127:0];
    end else if (send_q) begin
      send_data_q <= beat[255:128];
    end
  end

  zsc_port_tx #(
    .WIDTH (256)
  ) u_port (
    .clk        (clk),
    .reset_n    (reset_n),
    .in_valid   (send_q),
    .in_room    (out_room),
    .in_data    (send_data_q),
    .quiet      (port_quiet),
    .port_valid (sout_valid),
    .port_ready (sout_ready),
    .port_data  (sout_data)
  );

  // The stage's quiet is two cycles old, so the last three pushes are
  // checked here
  assign busy  = (tag_count_q != 4'd0) | (group_count_q != 4'd0) | draining_q | gathering_q;
  assign empty = (tag_count_q == 4'd0) & (group_count_q == 4'd0) & ~draining_q & ~gathering_q;
  assign quiet = ~busy & port_quiet_q & ~send_q & (send_history_q == 2'd0);

endmodule

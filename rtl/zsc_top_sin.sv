// ============================================================================
// zsc_top_sin.sv : table stream input and lane load buses
// ============================================================================

module zsc_top_sin (
  input  logic         clk,
  input  logic         reset_n,

  input  logic         sin_valid,
  output logic         sin_ready,
  input  logic [255:0] sin_data,

  input  logic         job_start,
  input  logic         job_fill,
  input  logic [4:0]   num_vars,
  input  logic         abort,
  output logic         busy,
  output logic         quiet,

  input  logic         gather_valid,
  input  logic [2:0]   gather_col,
  input  logic [1:0]   gather_addr,
  input  logic [127:0] gather_data,

  output logic [3:0]   load_valid,
  output logic         load_pbuf,
  output logic [2:0]   load_col,
  output logic [7:0]   load_addr,
  output logic [127:0] load_data
);

  // Bits 31, 63, 95 and 127 of every word are dropped at the port
  localparam logic [127:0] WORD_MASK = {4{1'b0, 31'h7fffffff}};

  localparam logic [12:0] FILL_BEATS = 13'd32;

  logic         ready_q;
  logic [255:0] beat_q;
  logic         hold_q;
  logic         half_q;
  logic [1:0]   beat_lane_q;
  logic [7:0]   beat_addr_q;
  logic [1:0]   beat_pair_q;
  logic         beat_pbuf_q;

  logic         job_active_q;
  logic         job_fill_q;
  logic         small_q;
  logic [12:0]  count_q;
  logic [12:0]  total_q;

  logic         transfer;

  assign transfer = sin_valid & ready_q;

  // --------------------------------------------------------------------------
  // Beat placement
  // --------------------------------------------------------------------------

  logic [1:0] place_lane;
  logic [7:0] place_addr;

  always_comb begin
    if (job_fill_q) begin
      place_lane = count_q[4:3];
      place_addr = {7'd0, count_q[2]};
    end else if (small_q) begin
      place_lane = 2'd0;
      place_addr = {6'd0, count_q[3:2]};
    end else begin
      place_lane = count_q[4:3];
      place_addr = {count_q[11:5], count_q[2]};
    end
  end

  // --------------------------------------------------------------------------
  // Job and port
  // --------------------------------------------------------------------------

  // A beat takes two cycles on a lane's load bus, so ready is dropped for
  // the cycle after every transfer
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q      <= 1'b0;
      job_active_q <= 1'b0;
      job_fill_q   <= 1'b0;
      small_q      <= 1'b0;
      count_q      <= 13'd0;
      total_q      <= 13'd0;
      hold_q       <= 1'b0;
      half_q       <= 1'b0;
    end else begin
      ready_q <= job_active_q & (count_q != total_q) & ~transfer & ~abort;

      if (job_start) begin
        job_active_q <= 1'b1;
        job_fill_q   <= job_fill;
        small_q      <= num_vars <= 5'd2;
        count_q      <= 13'd0;
        total_q      <= job_fill ? FILL_BEATS : 13'd4 << num_vars;
      end else if (abort) begin
        job_active_q <= 1'b0;
      end else if (job_active_q && count_q == total_q && !hold_q) begin
        job_active_q <= 1'b0;
      end else if (transfer) begin
        count_q <= count_q + 13'd1;
      end

      if (abort) begin
        hold_q <= 1'b0;
      end else if (transfer) begin
        hold_q <= 1'b1;
        half_q <= 1'b0;
      end else if (hold_q) begin
        half_q <= ~half_q;
        hold_q <= ~half_q;
      end
    end
  end

  // The beat register loads whenever ready is high, so the valid pin only
  // reaches a few flops. Ready stays low while a held beat still has its
  // first word to send, and a load without a transfer is never used.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      beat_q      <= sin_data;
      beat_lane_q <= place_lane;
      beat_addr_q <= place_addr;
      beat_pair_q <= count_q[1:0];
      beat_pbuf_q <= job_fill_q;
    end
  end

  // --------------------------------------------------------------------------
  // Load bus registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 4'd0;
    end else if (hold_q) begin
      load_valid <= 4'b0001 << beat_lane_q;
    end else if (gather_valid) begin
      load_valid <= 4'b0001;
    end else begin
      load_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_q) begin
      load_pbuf <= beat_pbuf_q;
      load_col  <= {beat_pair_q, half_q};
      load_addr <= beat_addr_q;
      load_data <= (half_q ? beat_q[255:128] : beat_q[127:0]) & WORD_MASK;
    end else if (gather_valid) begin
      load_pbuf <= 1'b0;
      load_col  <= gather_col;
      load_addr <= {6'd0, gather_addr};
      load_data <= gather_data;
    end
  end

  assign sin_ready = ready_q;
  assign busy      = job_active_q;
  assign quiet     = ~ready_q & ~hold_q & (load_valid == 4'd0);

endmodule

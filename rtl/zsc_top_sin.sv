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

  // --------------------------------------------------------------------------
  // Port stage
  // --------------------------------------------------------------------------

  logic         grant_q;
  logic [12:0]  grant_count_q;
  logic         port_valid;
  logic [255:0] port_data;
  logic         port_quiet;
  logic         take;

  // Two entries are enough, because a beat takes two cycles on a lane's
  // load bus
  zsc_port_rx #(
    .WIDTH       (256),
    .DEPTH       (2),
    .COUNT_WIDTH (13)
  ) u_port (
    .clk         (clk),
    .reset_n     (reset_n),
    .port_valid  (sin_valid),
    .port_ready  (sin_ready),
    .port_data   (sin_data),
    .allow_load  (grant_q),
    .allow_count (grant_count_q),
    .flush       (abort),
    .pending     (),
    .quiet       (port_quiet),
    .out_valid   (port_valid),
    .out_data    (port_data),
    .pop         (take)
  );

  // --------------------------------------------------------------------------
  // Beat placement
  // --------------------------------------------------------------------------

  logic         beat_hold_q;
  logic         half_q;
  logic [255:0] beat_q;
  logic [1:0]   beat_lane_q;
  logic [7:0]   beat_addr_q;
  logic [1:0]   beat_pair_q;
  logic         beat_pbuf_q;

  logic         job_active_q;
  logic         job_fill_q;
  logic         small_q;
  logic [12:0]  count_q;
  logic [12:0]  total_q;
  logic [12:0]  job_beats;

  logic [1:0]   place_lane;
  logic [7:0]   place_addr;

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
  // Job
  // --------------------------------------------------------------------------

  // A beat is taken when the beat register is empty or sends its second word
  assign take      = port_valid & (~beat_hold_q | half_q);
  assign job_beats = job_fill ? FILL_BEATS : 13'd4 << num_vars;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q      <= 1'b0;
      job_active_q <= 1'b0;
      job_fill_q   <= 1'b0;
      small_q      <= 1'b0;
      count_q      <= 13'd0;
      total_q      <= 13'd0;
      beat_hold_q  <= 1'b0;
      half_q       <= 1'b0;
    end else begin
      grant_q <= job_start & ~abort;

      if (job_start) begin
        job_active_q <= 1'b1;
        job_fill_q   <= job_fill;
        small_q      <= num_vars <= 5'd2;
        count_q      <= 13'd0;
        total_q      <= job_beats;
      end else if (abort) begin
        job_active_q <= 1'b0;
      end else if (job_active_q && count_q == total_q && !beat_hold_q) begin
        job_active_q <= 1'b0;
      end else if (take) begin
        count_q <= count_q + 13'd1;
      end

      if (abort) begin
        beat_hold_q <= 1'b0;
      end else if (take) begin
        beat_hold_q <= 1'b1;
        half_q      <= 1'b0;
      end else if (beat_hold_q) begin
        half_q      <= ~half_q;
        beat_hold_q <= ~half_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      grant_count_q <= job_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_q      <= port_data;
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
    end else if (beat_hold_q) begin
      load_valid <= 4'b0001 << beat_lane_q;
    end else if (gather_valid) begin
      load_valid <= 4'b0001;
    end else begin
      load_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_hold_q) begin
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

  assign busy  = job_active_q;
  assign quiet = port_quiet & ~grant_q & ~beat_hold_q & (load_valid == 4'd0);

endmodule

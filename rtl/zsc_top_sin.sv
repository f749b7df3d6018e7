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
  logic [1:0]   grant_history_q;
  logic [12:0]  grant_count_q;
  logic         port_valid;
  logic [127:0] port_data;
  logic         port_quiet;
  logic         port_quiet_q;

  // The stage sends at most one beat in two cycles, because a beat takes two
  // cycles on a lane's load bus. Only a 128-bit word crosses to the core,
  // the low half with valid and the high half in the next cycle.
  zsc_port_rx #(
    .WIDTH       (256),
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
    .quiet       (port_quiet),
    .out_valid   (port_valid),
    .out_data    (port_data)
  );

  // --------------------------------------------------------------------------
  // Word registers
  // --------------------------------------------------------------------------

  // word_q copies the stage's output register every cycle, so it holds the
  // low word with first_q and the high word with second_q
  logic         first_q;
  logic         second_q;
  logic [127:0] word_q;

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

  always_ff @(posedge clk) begin
    word_q <= port_data;
  end

  // --------------------------------------------------------------------------
  // Job
  // --------------------------------------------------------------------------

  // Beats that the stage sends after an abort are dropped here, because
  // abort is held until the ports are quiet
  assign job_beats = job_fill ? FILL_BEATS : 13'd4 << num_vars;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_q         <= 1'b0;
      grant_history_q <= 2'd0;
      port_quiet_q    <= 1'b1;
      job_active_q    <= 1'b0;
      job_fill_q      <= 1'b0;
      small_q         <= 1'b0;
      count_q         <= 13'd0;
      total_q         <= 13'd0;
      first_q         <= 1'b0;
      second_q        <= 1'b0;
    end else begin
      grant_q         <= job_start & ~abort;
      grant_history_q <= {grant_history_q[0], grant_q};
      port_quiet_q    <= port_quiet;
      first_q         <= port_valid & ~abort;
      second_q        <= first_q & ~abort;

      if (job_start) begin
        job_active_q <= 1'b1;
        job_fill_q   <= job_fill;
        small_q      <= num_vars <= 5'd2;
        count_q      <= 13'd0;
        total_q      <= job_beats;
      end else if (abort) begin
        job_active_q <= 1'b0;
      end else if (job_active_q && count_q == total_q && !first_q && !second_q) begin
        job_active_q <= 1'b0;
      end else if (second_q) begin
        count_q <= count_q + 13'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      grant_count_q <= job_beats;
    end
  end

  // --------------------------------------------------------------------------
  // Load bus registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 4'd0;
    end else if (first_q || second_q) begin
      load_valid <= 4'b0001 << place_lane;
    end else if (gather_valid) begin
      load_valid <= 4'b0001;
    end else begin
      load_valid <= 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (first_q || second_q) begin
      load_pbuf <= job_fill_q;
      load_col  <= {count_q[1:0], second_q};
      load_addr <= place_addr;
      load_data <= word_q & WORD_MASK;
    end else if (gather_valid) begin
      load_pbuf <= 1'b0;
      load_col  <= gather_col;
      load_addr <= {6'd0, gather_addr};
      load_data <= gather_data;
    end
  end

  assign busy  = job_active_q;

  // The stage's quiet is two cycles old, so the last three grants are
  // checked here
  assign quiet = port_quiet_q & ~grant_q & (grant_history_q == 2'd0) & ~first_q & ~second_q & (load_valid == 4'd0);

endmodule

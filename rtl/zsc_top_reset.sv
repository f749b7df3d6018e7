// ============================================================================
// zsc_top_reset.sv : reset synchronizers, partition resets, gate enable
// ============================================================================

module zsc_top_reset (
  input  logic       core_clk,
  input  logic       fabric_clk,
  input  logic       core_rst_n,
  input  logic       fabric_rst_n,
  input  logic       test_mode,
  input  logic       soft_reset,
  input  logic       run_busy,
  input  logic       ports_quiet,
  output logic       core_reset_n,
  output logic       fabric_reset_n,
  output logic       fabric_early_reset_n,
  output logic       core_reset_in_fabric,
  output logic       handshake_core_clear_n,
  output logic       handshake_fabric_clear_n,
  output logic [3:0] lane_reset_n,
  output logic       eq_reset_n,
  output logic       top_reset_n,
  output logic       gate_enable
);

  localparam logic [4:0] GATE_HOLD_CYCLES = 5'd16;

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic core_sync;
  logic fabric_in_core_sync;
  logic fabric_sync;
  logic core_in_fabric_sync;

  zsc_sync u_sync_core (
    .clk     (core_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (core_sync)
  );

  zsc_sync u_sync_fabric_in_core (
    .clk     (core_clk),
    .clear_n (fabric_rst_n),
    .d       (1'b1),
    .q       (fabric_in_core_sync)
  );

  zsc_sync u_sync_fabric (
    .clk     (fabric_clk),
    .clear_n (fabric_rst_n),
    .d       (1'b1),
    .q       (fabric_sync)
  );

  zsc_sync u_sync_core_in_fabric (
    .clk     (fabric_clk),
    .clear_n (core_rst_n),
    .d       (1'b1),
    .q       (core_in_fabric_sync)
  );

  // Test mode bypass
  logic core_release;
  logic fabric_in_core_release;
  logic fabric_release;
  logic core_in_fabric_release;

  assign core_release           = test_mode ? core_rst_n   : core_sync;
  assign fabric_in_core_release = test_mode ? fabric_rst_n : fabric_in_core_sync;
  assign fabric_release         = test_mode ? fabric_rst_n : fabric_sync;
  assign core_in_fabric_release = test_mode ? core_rst_n   : core_in_fabric_sync;

  // --------------------------------------------------------------------------
  // Core domain
  // --------------------------------------------------------------------------

  logic [1:0] core_stages;
  logic [1:0] fabric_in_core_stages;

  always_ff @(posedge core_clk) begin
    core_stages           <= {core_stages[0], core_release};
    fabric_in_core_stages <= {fabric_in_core_stages[0], fabric_in_core_release};
  end

  assign core_reset_n = core_stages[1];

  always_ff @(posedge core_clk) begin
    handshake_core_clear_n <= core_stages[1] & fabric_in_core_stages[1];
  end

  // Partition resets
  logic partition_release;

  assign partition_release = core_stages[1] & ~soft_reset;

  always_ff @(posedge core_clk) begin
    lane_reset_n <= {4{partition_release}};
    eq_reset_n   <= partition_release;
    top_reset_n  <= partition_release;
  end

  // Root gate enable
  logic [4:0] gate_hold;

  always_ff @(posedge core_clk) begin
    if (!core_stages[1] || soft_reset) begin
      gate_hold <= GATE_HOLD_CYCLES;
    end else if (gate_hold != 5'd0) begin
      gate_hold <= gate_hold - 5'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_stages[1]) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= (gate_hold != 5'd0) | run_busy | ~ports_quiet;
    end
  end

  // --------------------------------------------------------------------------
  // Fabric domain
  // --------------------------------------------------------------------------

  logic [1:0] fabric_stages;
  logic [1:0] core_in_fabric_stages;

  always_ff @(posedge fabric_clk) begin
    fabric_stages         <= {fabric_stages[0], fabric_release};
    core_in_fabric_stages <= {core_in_fabric_stages[0], core_in_fabric_release};
  end

  assign fabric_reset_n       = fabric_stages[1];

  // Falls with the pin through the synchronizer's clear and rises with its
  // output, two edges ahead of fabric_reset_n
  assign fabric_early_reset_n = fabric_release;
  assign core_reset_in_fabric = ~core_in_fabric_stages[1];

  always_ff @(posedge fabric_clk) begin
    handshake_fabric_clear_n <= fabric_stages[1] & core_in_fabric_stages[1];
  end

endmodule

// ============================================================================
// zsc_lane_acc.sv : lane accumulators acc0 to acc2
// ============================================================================

module zsc_lane_acc (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         add,
  input  logic [1:0]   add_k,
  input  logic [127:0] add_data,

  input  logic         clear,
  input  logic [1:0]   clear_k,
  output logic [127:0] clear_data
);

  localparam int ACCUMULATORS = 3;

  logic [127:0] total [0:ACCUMULATORS - 1];

  // --------------------------------------------------------------------------
  // Accumulate and clear
  // --------------------------------------------------------------------------

  // A product that completes in the cycle of a SUM to the same accumulator
  // starts the next total, so no product is lost.
  for (genvar index = 0; index < ACCUMULATORS; index++) begin : g_acc
    logic         hit_add;
    logic         hit_clear;
    logic [127:0] base;
    logic [127:0] updated;

    assign hit_add = add && add_k == 2'(index);
    assign hit_clear = clear && clear_k == 2'(index);
    assign base = hit_clear ? 128'b0 : total[index];

    zsc_qm31_addsub u_add (
      .a   (base),
      .b   (add_data),
      .sub (1'b0),
      .y   (updated)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        total[index] <= '0;
      end else if (hit_add) begin
        total[index] <= updated;
      end else if (hit_clear) begin
        total[index] <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read for SUM
  // --------------------------------------------------------------------------

  // k = 3 names no accumulator and reads as zero
  assign clear_data = (clear_k < 2'(ACCUMULATORS)) ? total[clear_k] : 128'b0;

endmodule

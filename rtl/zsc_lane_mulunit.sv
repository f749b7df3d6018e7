// ============================================================================
// zsc_lane_mulunit.sv : lane QM31 multiplier and result routing
// ============================================================================

module zsc_lane_mulunit (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         issue,
  input  logic         accumulate,
  input  logic [2:0]   rd,
  input  logic [1:0]   k,
  input  logic [127:0] a,
  input  logic [127:0] b,

  output logic         result_write,
  output logic [2:0]   result_rd,
  output logic         result_accumulate,
  output logic [1:0]   result_k,
  output logic [127:0] result
);

  localparam int LATENCY = zsc_pkg::LANE_MUL_LATENCY;

  logic       done;
  logic       tag_accumulate [0:LATENCY - 1];
  logic [2:0] tag_rd         [0:LATENCY - 1];
  logic [1:0] tag_k          [0:LATENCY - 1];

  zsc_qm31_mul #(
    .MULTS (zsc_pkg::LANE_MULTS)
  ) u_qm31_mul (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (issue),
    .a         (a),
    .b         (b),
    .out_valid (done),
    .y         (result)
  );

  // --------------------------------------------------------------------------
  // Destination tags
  // --------------------------------------------------------------------------

  // The valid bit travels in the multiplier, the tags beside it
  always_ff @(posedge clk) begin
    tag_accumulate[0] <= accumulate;
    tag_rd[0] <= rd;
    tag_k[0] <= k;
    for (int stage = 1; stage < LATENCY; stage++) begin
      tag_accumulate[stage] <= tag_accumulate[stage - 1];
      tag_rd[stage] <= tag_rd[stage - 1];
      tag_k[stage] <= tag_k[stage - 1];
    end
  end

  // --------------------------------------------------------------------------
  // Completion
  // --------------------------------------------------------------------------

  assign result_write = done && !tag_accumulate[LATENCY - 1];
  assign result_accumulate = done && tag_accumulate[LATENCY - 1];
  assign result_rd = tag_rd[LATENCY - 1];
  assign result_k = tag_k[LATENCY - 1];

endmodule

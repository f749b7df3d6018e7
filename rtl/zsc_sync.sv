// ============================================================================
// zsc_sync.sv : two-flop synchronizer with asynchronous clear
// ============================================================================

module zsc_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      stage <= 1'b0;
      q     <= 1'b0;
    end else begin
      stage <= d;
      q     <= stage;
    end
  end

endmodule

// ============================================================================
// fakeram_256x128.sv : behavioural model of the 256 x 128 SRAM macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // A write stores the word whole, and a read in the same cycle returns the
  // old contents. Without ce the output goes unknown, as on the macro.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule

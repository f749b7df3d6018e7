// ============================================================================
// zsc_bank.sv : 256 x 128 column bank
// ============================================================================

module zsc_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // rd_out is valid for one cycle after an access and undefined after a cycle
  // without ce, so users capture it where they need it longer
  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule

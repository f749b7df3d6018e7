// ============================================================================
// zsc_ucode_ram.sv : 64 x 256 microcode store
// ============================================================================

module zsc_ucode_ram (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // rd_out holds for one cycle after an access only, so every user takes it
  // in that cycle
  fakeram7_64x256 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule

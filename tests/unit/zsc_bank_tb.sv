// ============================================================================
// zsc_bank_tb.sv : unit testbench for the bank wrapper and SRAM model
// ============================================================================

module zsc_bank_tb;

  logic         clk;
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [127:0] wdata;
  logic [127:0] rdata;
  logic [127:0] image [0:255];
  logic         known [0:255];
  int           checks;
  int           errors;

  zsc_bank dut (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (rdata)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  task automatic access(input logic write, input logic [7:0] where, input logic [127:0] word);
    logic [127:0] old;
    logic         valid;
    old = image[where];
    valid = known[where];
    ce = 1'b1;
    we = write;
    addr = where;
    wdata = word;
    @(posedge clk);
    #1;
    ce = 1'b0;
    we = 1'b0;
    wdata = {$urandom, $urandom, $urandom, $urandom};
    if (write) begin
      image[where] = word;
      known[where] = 1'b1;
    end
    checks++;
    if (valid && rdata !== old) begin
      errors++;
      $display("MISS bank addr=%h write=%b rdata=%h expected=%h", where, write, rdata, old);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    @(posedge clk);
    #1;

    // Fill, overwrite with fewer ones, read back
    for (int index = 0; index < 256; index++) begin
      known[index] = 1'b0;
      access(1'b1, 8'(index), '1);
    end
    for (int index = 0; index < 256; index++) begin
      access(1'b1, 8'(index), {$urandom, $urandom, $urandom, $urandom});
    end
    for (int count = 0; count < 4000; count++) begin
      access($urandom_range(0, 1), 8'($urandom), {$urandom, $urandom, $urandom, $urandom});
      if ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
        #1;
      end
    end

    $display("zsc_bank: %0d checks, %0d misses", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

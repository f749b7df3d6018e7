// ============================================================================
// zsc_m31_mul_tb.sv : unit testbench for the pipelined base multiplier
// ============================================================================

module zsc_m31_mul_tb;

  import zsc_unit_ref_pkg::*;

  localparam int LATENCY = 3;

  logic        clk;
  logic [30:0] a;
  logic [30:0] b;
  logic [30:0] y;
  logic [30:0] expected [0:LATENCY];
  int          checks;
  int          errors;

  zsc_m31_mul dut (
    .clk (clk),
    .a   (a),
    .b   (b),
    .y   (y)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    checks = 0;
    errors = 0;
    a = '0;
    b = '0;

    // New operands every cycle, result checked exactly LATENCY edges later
    for (int count = 0; count < 60000; count++) begin
      logic [30:0] x;
      logic [30:0] w;
      if (count < 64) begin
        x = (count % 4 == 0) ? 31'h7fff_ffff : pick_limb();
        w = (count % 8 == 1) ? 31'h7fff_ffff : pick_limb();
      end else begin
        x = pick_limb();
        w = pick_limb();
      end
      a = x;
      b = w;
      for (int stage = LATENCY; stage > 0; stage--) begin
        expected[stage] = expected[stage - 1];
      end
      expected[0] = eac_code(longint'(x) * longint'(w));
      @(posedge clk);
      #1;
      if (count >= LATENCY) begin
        checks++;
        if (y !== expected[LATENCY - 1]) begin
          errors++;
          $display("MISS mul cycle %0d y=%h expected=%h", count, y, expected[LATENCY - 1]);
        end
      end
    end

    $display("zsc_m31_mul: %0d checks, %0d misses", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

// ============================================================================
// zsc_m31_add_tb.sv : unit testbench for the base-field adder
// ============================================================================

module zsc_m31_add_tb;

  import zsc_unit_ref_pkg::*;

  logic [30:0] a;
  logic [30:0] b;
  logic [30:0] sum;
  int          checks;
  int          errors;

  zsc_m31_add dut (
    .a   (a),
    .b   (b),
    .sum (sum)
  );

  task automatic check_pair(input logic [30:0] x, input logic [30:0] w);
    logic [30:0] expected;
    a = x;
    b = w;
    #1;
    expected = eac_code(longint'(x) + longint'(w));
    checks++;
    if (sum !== expected) begin
      errors++;
      $display("MISS add a=%h b=%h sum=%h expected=%h", x, w, sum, expected);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;

    // Corners, including both codes of zero
    check_pair(31'd0, 31'd0);
    check_pair(31'd0, 31'h7fff_ffff);
    check_pair(31'h7fff_ffff, 31'h7fff_ffff);
    check_pair(31'd1, 31'h7fff_fffe);
    check_pair(31'h7fff_ffff, 31'd1);
    check_pair(31'h4000_0000, 31'h4000_0000);
    check_pair(31'h4000_0000, 31'h3fff_ffff);

    // Zero sums through the subtracter's complement
    for (int count = 0; count < 2000; count++) begin
      logic [30:0] x;
      x = pick_limb();
      check_pair(x, ~x);
    end

    // Random
    for (int count = 0; count < 100000; count++) begin
      check_pair(pick_limb(), pick_limb());
    end

    $display("zsc_m31_add: %0d checks, %0d misses", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

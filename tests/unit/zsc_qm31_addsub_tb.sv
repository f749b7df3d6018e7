// ============================================================================
// zsc_qm31_addsub_tb.sv : unit testbench for the QM31 adder and subtracter
// ============================================================================

module zsc_qm31_addsub_tb;

  import zsc_unit_ref_pkg::*;

  logic [127:0] a;
  logic [127:0] b;
  logic         sub;
  logic [127:0] y;
  int           checks;
  int           errors;

  zsc_qm31_addsub dut (
    .a   (a),
    .b   (b),
    .sub (sub),
    .y   (y)
  );

  task automatic check_word(input logic [127:0] x, input logic [127:0] w, input logic minus);
    logic [127:0] expected;
    logic [127:0] exact;
    logic [30:0]  addend;
    a = x;
    b = w;
    sub = minus;
    #1;
    expected = minus ? qm31_sub(x, w) : qm31_add(x, w);
    for (int index = 0; index < 4; index++) begin
      addend = minus ? ~w[32*index +: 31] : w[32*index +: 31];
      exact[32*index +: 32] = {1'b0, eac_code(limb(x, index) + longint'(addend))};
    end
    checks++;
    if (canon_word(y) !== expected || y !== exact) begin
      errors++;
      $display("MISS addsub sub=%b a=%h b=%h y=%h expected=%h", minus, x, w, y, exact);
    end
  endtask

  initial begin
    checks = 0;
    errors = 0;

    // Zero results and zero codes
    for (int count = 0; count < 2000; count++) begin
      logic [127:0] x;
      x = pick_word();
      check_word(x, x, 1'b1);
      check_word(x, pick_special(), $urandom_range(0, 1));
      check_word(pick_special(), pick_special(), $urandom_range(0, 1));
    end

    // Random
    for (int count = 0; count < 50000; count++) begin
      check_word(pick_word(), pick_word(), $urandom_range(0, 1));
    end

    $display("zsc_qm31_addsub: %0d checks, %0d misses", checks, errors);
    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

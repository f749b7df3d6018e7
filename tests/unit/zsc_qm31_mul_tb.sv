// ============================================================================
// zsc_qm31_mul_tb.sv : unit testbench for the QM31 multiplier
// ============================================================================

module zsc_qm31_mul_tb;

  import zsc_unit_ref_pkg::*;

  localparam int PRODUCTS = 4000;

  logic clk;
  logic rst_n;
  int   cycle;
  int   finished;
  int   checks [1:3];
  int   errors [1:3];

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
  end

  // --------------------------------------------------------------------------
  // One multiplier of each size
  // --------------------------------------------------------------------------

  for (genvar mults = 1; mults <= 3; mults++) begin : g_size
    localparam int INTERVAL = zsc_pkg::mul_interval(mults);
    localparam int LATENCY  = zsc_pkg::mul_latency(mults);

    logic         in_valid;
    logic [127:0] a;
    logic [127:0] b;
    logic         out_valid;
    logic [127:0] y;
    int           due [$];
    logic [127:0] expected [$];

    zsc_qm31_mul #(
      .MULTS (mults)
    ) dut (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (in_valid),
      .a         (a),
      .b         (b),
      .out_valid (out_valid),
      .y         (y)
    );

    // Issue at the contract interval, with an occasional longer gap
    initial begin
      checks[mults] = 0;
      errors[mults] = 0;
      in_valid = 1'b0;
      a = '0;
      b = '0;
      @(posedge rst_n);
      for (int count = 0; count < PRODUCTS; count++) begin
        logic [127:0] x;
        logic [127:0] w;
        x = (count % 5 == 0) ? pick_special() : pick_word();
        w = (count % 7 == 0) ? pick_special() : pick_word();
        @(posedge clk);
        #1;
        in_valid = 1'b1;
        a = x;
        b = w;
        due.push_back(cycle + LATENCY);
        expected.push_back(qm31_mul(x, w));
        @(posedge clk);
        #1;
        in_valid = 1'b0;
        a = {$urandom, $urandom, $urandom, $urandom};
        b = {$urandom, $urandom, $urandom, $urandom};
        repeat (INTERVAL - 2 + (($urandom_range(0, 9) == 0) ? $urandom_range(1, 4) : 0)) @(posedge clk);
      end
      repeat (LATENCY + 4) @(posedge clk);
      finished++;
    end

    // out_valid must rise in exactly the due cycle
    always @(posedge clk) begin
      #2;
      if (rst_n) begin
        if (due.size() > 0 && due[0] == cycle) begin
          checks[mults]++;
          if (!out_valid || canon_word(y) !== expected[0] || (y & {4{32'h8000_0000}}) != 0) begin
            errors[mults]++;
            $display("MISS qm31_mul MULTS=%0d cycle %0d valid=%b y=%h expected=%h",
                     mults, cycle, out_valid, y, expected[0]);
          end
          void'(due.pop_front());
          void'(expected.pop_front());
        end else if (out_valid) begin
          errors[mults]++;
          $display("MISS qm31_mul MULTS=%0d cycle %0d unexpected out_valid", mults, cycle);
        end
      end
    end
  end

  initial begin
    finished = 0;
    wait (finished == 3);
    for (int mults = 1; mults <= 3; mults++) begin
      $display("zsc_qm31_mul MULTS=%0d latency %0d interval %0d: %0d checks, %0d misses", mults,
               zsc_pkg::mul_latency(mults), zsc_pkg::mul_interval(mults), checks[mults], errors[mults]);
    end
    if (errors[1] + errors[2] + errors[3] == 0 && checks[1] + checks[2] + checks[3] == 3 * PRODUCTS) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("TEST FAIL watchdog");
    $finish;
  end

endmodule

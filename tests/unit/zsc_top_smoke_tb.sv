// ============================================================================
// zsc_top_smoke_tb.sv : top-level smoke test, registers, resets, small runs
// ============================================================================

`timescale 1ps/1ps

module zsc_top_smoke_tb;

  localparam int CORE_HALF   = 455;
  localparam int FABRIC_HALF = 1000;

  localparam logic [31:0] ID_VALUE = 32'h5A534331;
  localparam logic [30:0] P        = 31'h7fffffff;

  localparam logic [11:0] A_ID          = 12'h000;
  localparam logic [11:0] A_CTRL        = 12'h004;
  localparam logic [11:0] A_STATUS      = 12'h008;
  localparam logic [11:0] A_NUM_VARS    = 12'h00C;
  localparam logic [11:0] A_ENTRY_EVAL1 = 12'h010;
  localparam logic [11:0] A_ENTRY_EVAL  = 12'h014;
  localparam logic [11:0] A_ENTRY_FOLD  = 12'h018;
  localparam logic [11:0] A_STAT_ROUND  = 12'h01C;
  localparam logic [11:0] A_STAT_CYCLES = 12'h020;
  localparam logic [11:0] A_UCODE       = 12'h800;

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic         core_clk = 1'b0;
  logic         fabric_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         fabric_rst_n = 1'b0;

  logic         sin_valid = 1'b0;
  logic         sin_ready;
  logic [255:0] sin_data = '0;
  logic         sout_valid;
  logic         sout_ready = 1'b1;
  logic [255:0] sout_data;
  logic         tr_in_valid = 1'b0;
  logic         tr_in_ready;
  logic [127:0] tr_in_data = '0;
  logic         tr_out_valid;
  logic         tr_out_ready = 1'b1;
  logic [127:0] tr_out_data;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [21:0]  scan_out;

  zsc_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .sin_valid     (sin_valid),
    .sin_ready     (sin_ready),
    .sin_data      (sin_data),
    .sout_valid    (sout_valid),
    .sout_ready    (sout_ready),
    .sout_data     (sout_data),
    .tr_in_valid   (tr_in_valid),
    .tr_in_ready   (tr_in_ready),
    .tr_in_data    (tr_in_data),
    .tr_out_valid  (tr_out_valid),
    .tr_out_ready  (tr_out_ready),
    .tr_out_data   (tr_out_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (22'd0),
    .scan_out      (scan_out)
  );

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int checks = 0;
  int misses = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      misses++;
      $display("MISS %0t ps: %s", $time, what);
    end
  endtask

  // No stream or transcript transfer while the core reset pin is low
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      if ((sin_valid && sin_ready) || (tr_in_valid && tr_in_ready)
          || (sout_valid && sout_ready) || (tr_out_valid && tr_out_ready)) begin
        misses++;
        $display("MISS %0t ps: port transfer during core reset", $time);
      end
    end
  end

  initial begin
    #20ms;
    $display("MISS watchdog");
    $display("TEST FAIL");
    $finish;
  end

  // --------------------------------------------------------------------------
  // AHB-Lite master, driven and sampled at the falling edge
  // --------------------------------------------------------------------------

  task automatic ahb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output logic error);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addr;
    ahb_hwrite = write;
    ahb_hsize  = size;
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge fabric_clk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value, input bit expect_error = 0);
    logic [31:0] unused;
    logic        error;
    ahb_access(1'b1, addr, value, 3'b010, unused, error);
    check(error == expect_error, $sformatf("write %03h response %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value, input bit expect_error = 0);
    logic error;
    ahb_access(1'b0, addr, 32'd0, 3'b010, value, error);
    check(error == expect_error, $sformatf("read %03h response %0d, expected %0d", addr, error, expect_error));
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(addr, value);
    check(value == expected, $sformatf("read %03h = %08h, expected %08h", addr, value, expected));
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    status = 32'd1;
    while (status[0]) begin
      reg_read(A_STATUS, status);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stream drivers, driven and sampled at the falling edge
  // --------------------------------------------------------------------------

  logic [127:0] tr_queue [$];
  logic [255:0] sin_queue [$];
  logic [127:0] tr_received [$];
  bit           tr_in_taken = 0;
  bit           sin_taken = 0;

  always @(negedge core_clk) begin
    if (tr_in_taken) begin
      void'(tr_queue.pop_front());
    end
    tr_in_valid = tr_queue.size() != 0;
    tr_in_data  = tr_in_valid ? tr_queue[0] : '0;
    tr_in_taken = tr_in_valid && tr_in_ready;

    if (sin_taken) begin
      void'(sin_queue.pop_front());
    end
    sin_valid = sin_queue.size() != 0;
    sin_data  = sin_valid ? sin_queue[0] : '0;
    sin_taken = sin_valid && sin_ready;

    if (tr_out_valid && tr_out_ready) begin
      tr_received.push_back(tr_out_data);
    end
  end

  // --------------------------------------------------------------------------
  // Small instance with copy-only microcode
  // --------------------------------------------------------------------------

  // Input word of a row and column, with bit 31 set and one limb equal to p
  function automatic logic [127:0] table_word(input int row, input int column);
    return {1'b0, 31'(column == 3 ? P : 31'h1000 + row), 1'b0, 31'(row * 8 + column), 1'b0, 31'(column),
            1'b1, 31'(row * 16 + column + 1)};
  endfunction

  function automatic logic [127:0] canonical(input logic [127:0] value);
    logic [127:0] result;
    for (int limb = 0; limb < 4; limb++) begin
      result[32 * limb +: 32] = (value[32 * limb +: 31] == P) ? 32'd0 : {1'b0, value[32 * limb +: 31]};
    end
    return result;
  endfunction

  // Fold keeps the odd row, so the last row of the table is what remains
  task automatic load_copy_microcode();
    reg_write(A_UCODE + 12'd0, 32'h0000_1F00);
    reg_write(A_UCODE + 12'd4, 32'h0000_1F00);
    for (int column = 0; column < 8; column++) begin
      reg_write(A_UCODE + 12'(4 * (8 + column)), (32'd1 << 28) | (32'(column) << 25) | (32'(column) << 16) | (32'd1 << 13));
    end
    for (int column = 0; column < 8; column++) begin
      reg_write(A_UCODE + 12'(4 * (16 + column)), (32'd2 << 28) | (32'(column) << 22) | (32'(column) << 16)
                                               | ((column == 7) ? 32'h0000_1100 : 32'd0));
    end
    reg_write(A_ENTRY_EVAL1, 32'd0);
    reg_write(A_ENTRY_EVAL, 32'd1);
    reg_write(A_ENTRY_FOLD, 32'd8);
  endtask

  task automatic run_instance(input int n);
    int          rows;
    int          lane_rows;
    logic [31:0] status;
    logic [31:0] cycles;

    tr_received.delete();
    rows = 1 << n;
    for (int k = 0; k < n; k++) begin
      tr_queue.push_back({32'(k + 3), 32'(7 * k + 1), 32'd5, 32'(k + 2)});
    end
    for (int k = 0; k < n; k++) begin
      tr_queue.push_back({32'd9, 32'(k + 11), 32'd0, 32'(k + 1)});
    end

    if (n <= 2) begin
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < 8; column += 2) begin
          sin_queue.push_back({table_word(row, column + 1), table_word(row, column)});
        end
      end
    end else begin
      lane_rows = rows / 4;
      for (int pair = 0; pair < lane_rows / 2; pair++) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int r = 2 * pair; r < 2 * pair + 2; r++) begin
            for (int column = 0; column < 8; column += 2) begin
              sin_queue.push_back({table_word(lane * lane_rows + r, column + 1), table_word(lane * lane_rows + r, column)});
            end
          end
        end
      end
    end

    reg_write(A_NUM_VARS, 32'(n));
    reg_write(A_STAT_ROUND, 32'(n > 1 ? 2 : 1));
    reg_write(A_CTRL, 32'd1);
    wait_idle();

    reg_read(A_STATUS, status);
    check(status[3:0] == 4'b0010, $sformatf("n = %0d: STATUS %08h after the instance", n, status));
    check(status[12:8] == 5'(n), $sformatf("n = %0d: STATUS round %0d", n, status[12:8]));
    check(tr_received.size() == 5 * n + 8, $sformatf("n = %0d: %0d words on tr_out, expected %0d", n, tr_received.size(), 5 * n + 8));
    check(sin_queue.size() == 0 && tr_queue.size() == 0, $sformatf("n = %0d: inputs left over", n));
    for (int k = 0; k < tr_received.size(); k++) begin
      check(tr_received[k] == canonical(tr_received[k]), $sformatf("n = %0d: tr_out word %0d not canonical", n, k));
    end
    if (tr_received.size() == 5 * n + 8) begin
      for (int column = 0; column < 8; column++) begin
        check(tr_received[5 * n + column] == canonical(table_word(rows - 1, column)),
              $sformatf("n = %0d: final column %0d = %032h", n, column, tr_received[5 * n + column]));
      end
    end
    reg_read(A_STAT_CYCLES, cycles);
    check(cycles != 32'd0, $sformatf("n = %0d: STAT_CYCLES is 0", n));
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] value;
  logic        error;

  initial begin
    // Power-up reset, both pins, checked while held
    repeat (40) @(posedge fabric_clk);
    check(!sin_ready && !tr_in_ready && !sout_valid && !tr_out_valid, "stream handshakes high in reset");
    check(ahb_hreadyout && !ahb_hresp, "AHB-Lite not idle in reset");
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;

    // Access in the first cycle after both resets end
    ahb_access(1'b0, A_ID, 32'd0, 3'b010, value, error);
    check(error || value == ID_VALUE, $sformatf("first read after reset = %08h", value));
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_STATUS, 32'd0);

    // Register map
    reg_write(A_NUM_VARS, 32'hFFFF_FFE5);
    reg_expect(A_NUM_VARS, 32'd5);
    reg_write(A_ENTRY_EVAL1, 32'h0000_FF23);
    reg_expect(A_ENTRY_EVAL1, 32'h0000_0123);
    reg_write(A_STAT_ROUND, 32'd2);
    reg_expect(A_STAT_ROUND, 32'd2);
    reg_expect(A_STAT_CYCLES, 32'd0);

    // UCODE read-modify-write, words of one line stay independent
    reg_write(A_UCODE + 12'h020, 32'hA5A5_0001);
    reg_write(A_UCODE + 12'h024, 32'h5A5A_0002);
    reg_write(A_UCODE + 12'h03C, 32'h0F0F_0003);
    reg_expect(A_UCODE + 12'h020, 32'hA5A5_0001);
    reg_expect(A_UCODE + 12'h024, 32'h5A5A_0002);
    reg_expect(A_UCODE + 12'h03C, 32'h0F0F_0003);
    reg_write(A_UCODE + 12'h024, 32'h1234_5678);
    reg_expect(A_UCODE + 12'h020, 32'hA5A5_0001);
    reg_expect(A_UCODE + 12'h024, 32'h1234_5678);
    reg_write(A_UCODE + 12'h7FC, 32'hCAFE_F00D);
    reg_expect(A_UCODE + 12'h7FC, 32'hCAFE_F00D);

    // ERROR responses
    reg_read(A_CTRL, value, 1);
    reg_write(A_ID, 32'd1, 1);
    reg_write(A_STATUS, 32'd1, 1);
    reg_write(A_STAT_CYCLES, 32'd1, 1);
    reg_read(12'h024, value, 1);
    reg_read(12'h7FC, value, 1);
    ahb_access(1'b0, 12'h002, 32'd0, 3'b010, value, error);
    check(error, "unaligned read not answered with ERROR");
    ahb_access(1'b0, A_ID, 32'd0, 3'b000, value, error);
    check(error, "byte read not answered with ERROR");
    ahb_access(1'b1, A_NUM_VARS, 32'd9, 3'b001, value, error);
    check(error, "halfword write not answered with ERROR");
    reg_expect(A_NUM_VARS, 32'd5);

    // START with a bad n
    reg_write(A_NUM_VARS, 32'd0);
    reg_write(A_CTRL, 32'd1);
    reg_expect(A_STATUS, 32'h0000_0008);
    reg_write(A_NUM_VARS, 32'd21);
    reg_write(A_CTRL, 32'd1);
    reg_expect(A_STATUS, 32'h0000_0008);

    // Busy engine, held waiting for tau, then ABORT
    reg_write(A_NUM_VARS, 32'd3);
    reg_write(A_CTRL, 32'd1);
    reg_read(A_STATUS, value);
    check(value[0] && !value[3], $sformatf("STATUS %08h after START", value));
    repeat (10) @(negedge core_clk);
    check(tr_in_ready, "tr_in_ready low while tau is expected");
    reg_write(A_CTRL, 32'd1, 1);
    reg_write(A_UCODE + 12'h020, 32'd0, 1);
    reg_read(A_UCODE + 12'h020, value, 1);
    reg_write(A_NUM_VARS, 32'd4, 1);
    reg_write(A_ENTRY_FOLD, 32'd4, 1);
    reg_write(A_STAT_ROUND, 32'd3);
    reg_expect(A_NUM_VARS, 32'd3);
    reg_write(A_CTRL, 32'd2);
    wait_idle();
    reg_expect(A_STATUS, 32'd0);
    repeat (40) @(negedge core_clk);
    check(!tr_in_ready && !sin_ready, "ready high after ABORT");
    reg_expect(A_UCODE + 12'h020, 32'hA5A5_0001);

    // Core reset alone, in the middle of a UCODE write
    reg_write(A_NUM_VARS, 32'd7);
    fork
      begin
        ahb_access(1'b1, A_UCODE + 12'h040, 32'h7777_0004, 3'b010, value, error);
      end
      begin
        @(negedge fabric_clk);
        @(negedge fabric_clk);
        #300;
        core_rst_n = 1'b0;
      end
    join
    repeat (8) @(negedge fabric_clk);
    check(!sin_ready && !tr_in_ready && !sout_valid && !tr_out_valid, "stream handshakes high in core reset");
    reg_read(A_ID, value, 1);
    repeat (32) @(negedge fabric_clk);
    core_rst_n = 1'b1;
    ahb_access(1'b0, A_ID, 32'd0, 3'b010, value, error);
    check(error || value == ID_VALUE, $sformatf("first read after core reset = %08h", value));
    repeat (4) @(negedge fabric_clk);
    reg_expect(A_ID, ID_VALUE);
    reg_expect(A_NUM_VARS, 32'd0);
    reg_expect(A_STATUS, 32'd0);
    reg_expect(A_UCODE + 12'h020, 32'hA5A5_0001);
    reg_expect(A_UCODE + 12'h7FC, 32'hCAFE_F00D);

    // Fabric reset alone, in the data phase of a UCODE read
    reg_write(A_NUM_VARS, 32'd6);
    @(negedge fabric_clk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = A_UCODE + 12'h020;
    ahb_hwrite = 1'b0;
    @(negedge fabric_clk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    @(negedge fabric_clk);
    check(!ahb_hreadyout, "UCODE read finished too early");
    #250;
    fabric_rst_n = 1'b0;
    #10;
    check(ahb_hreadyout && !ahb_hresp, "AHB-Lite not idle at fabric reset");
    repeat (32) @(negedge fabric_clk);
    fabric_rst_n = 1'b1;
    ahb_access(1'b0, A_ID, 32'd0, 3'b010, value, error);
    check(!error && value == ID_VALUE, $sformatf("first read after fabric reset = %08h, response %0d", value, error));
    reg_expect(A_NUM_VARS, 32'd6);
    reg_expect(A_UCODE + 12'h020, 32'hA5A5_0001);

    // Small instances
    load_copy_microcode();
    run_instance(1);
    run_instance(3);

    // Zero tau_2 ends the instance before the table
    tr_received.delete();
    tr_queue.push_back(128'd7);
    tr_queue.push_back({4{1'b0, P}});
    tr_queue.push_back(128'd9);
    sin_queue.push_back('1);
    reg_write(A_NUM_VARS, 32'd3);
    reg_write(A_CTRL, 32'd1);
    wait_idle();
    reg_expect(A_STATUS, 32'h0000_0004);
    check(tr_queue.size() == 0 && sin_queue.size() == 1 && tr_received.size() == 0, "tau zero instance took or sent words");
    sin_queue.delete();

    // ABORT while the table is loading, then a full instance
    for (int k = 0; k < 3; k++) begin
      tr_queue.push_back(128'(k + 5));
    end
    for (int k = 0; k < 6; k++) begin
      sin_queue.push_back({8{32'(k + 1)}});
    end
    reg_write(A_CTRL, 32'd1);
    while (sin_queue.size() != 0) begin
      @(negedge core_clk);
    end
    reg_write(A_CTRL, 32'd2);
    wait_idle();
    reg_expect(A_STATUS, 32'd0);
    repeat (40) @(negedge core_clk);
    check(!sin_ready && !tr_in_ready && !sout_valid && !tr_out_valid, "handshakes high after ABORT");
    run_instance(3);

    $display("%0d checks, %0d misses", checks, misses);
    if (misses == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule

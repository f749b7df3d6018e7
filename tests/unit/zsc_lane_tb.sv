// ============================================================================
// zsc_lane_tb.sv : directed and random testbench for the lane partition
// ============================================================================

module zsc_lane_tb;

  import zsc_pkg::*;
  import zsc_unit_ref_pkg::*;

  localparam int LD_DUE    = LD_LATENCY;
  localparam int ALU_DUE   = ALU_LATENCY;
  localparam int MUL_DUE   = LANE_MUL_LATENCY;
  localparam int ACC_DUE   = LANE_MUL_LATENCY + 1;
  localparam int STORE_DUE = 2;

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic         ucode_valid;
  logic [31:0]  ucode_instr;
  logic         eqv_valid;
  logic [127:0] eqv_data;
  logic         load_valid;
  logic         load_pbuf;
  logic [2:0]   load_col;
  logic [7:0]   load_addr;
  logic [127:0] load_data;
  logic         unload_valid;
  logic [127:0] unload_data;
  logic         sum_valid;
  logic [127:0] sum_data;
  logic [3:0]   scan_out;

  zsc_lane dut (
    .core_clk     (clk),
    .core_rst_n   (rst_n),
    .ucode_valid  (ucode_valid),
    .ucode_instr  (ucode_instr),
    .eqv_valid    (eqv_valid),
    .eqv_data     (eqv_data),
    .load_valid   (load_valid),
    .load_pbuf    (load_pbuf),
    .load_col     (load_col),
    .load_addr    (load_addr),
    .load_data    (load_data),
    .unload_valid (unload_valid),
    .unload_data  (unload_data),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .scan_en      (1'b0),
    .scan_in      (4'b0),
    .scan_out     (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // --------------------------------------------------------------------------
  // Reference state
  // --------------------------------------------------------------------------

  // Every write is timed: it becomes visible to instructions issued at or
  // after its due slot, and writes due in one slot land in port rank
  // order (load, adder, multiplier).
  typedef struct {
    int           due;
    int           rank;
    int           kind;
    int           index;
    logic [127:0] value;
  } pending_t;

  localparam int KIND_REG  = 0;
  localparam int KIND_BANK = 1;
  localparam int KIND_ACC  = 2;
  localparam int KIND_V    = 3;

  typedef struct {
    int           cycle;
    logic [127:0] value;
  } expect_t;

  logic [127:0] ref_reg  [0:7];
  logic [127:0] ref_bank [0:2047];
  logic [127:0] ref_pbuf [0:15];
  logic [127:0] ref_acc  [0:2];
  logic [127:0] ref_v;
  pending_t     pending [$];
  expect_t      expect_unload [$];
  expect_t      expect_sum [$];

  int cycle;
  int checks;
  int errors;
  int last_mul;
  int last_store_col;
  int last_store_slot;
  int last_read_out_slot;
  int eqv_cycle;
  int load_cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void apply_due(input int slot);
    int first;
    first = slot;
    for (int index = 0; index < pending.size(); index++) begin
      if (pending[index].due < first) begin
        first = pending[index].due;
      end
    end
    for (int due = first; due <= slot; due++) begin
      for (int rank = 0; rank < 3; rank++) begin
        for (int index = 0; index < pending.size(); index++) begin
          if (pending[index].due == due && pending[index].rank == rank) begin
            case (pending[index].kind)
              KIND_REG:  ref_reg[pending[index].index] = pending[index].value;
              KIND_BANK: ref_bank[pending[index].index] = pending[index].value;
              KIND_ACC:  ref_acc[pending[index].index] = qm31_add(ref_acc[pending[index].index], pending[index].value);
              default:   ref_v = pending[index].value;
            endcase
          end
        end
      end
    end
    for (int index = pending.size() - 1; index >= 0; index--) begin
      if (pending[index].due <= slot) begin
        pending.delete(index);
      end
    end
  endfunction

  function automatic void post(input int due, input int rank, input int kind, input int index,
                               input logic [127:0] value);
    pending_t entry;
    entry.due = due;
    entry.rank = rank;
    entry.kind = kind;
    entry.index = index;
    entry.value = value;
    pending.push_back(entry);
  endfunction

  // --------------------------------------------------------------------------
  // Drivers
  // --------------------------------------------------------------------------

  function automatic logic [31:0] encode(input logic [3:0] op, input int rd, input int ra, input int rb,
                                         input int col, input int k, input bit pbuf, input bit out,
                                         input int addr);
    issued_instr_t word;
    word.op = op;
    word.rd = 3'(rd);
    word.ra = 3'(ra);
    word.rb = 3'(rb);
    word.col = 3'(col);
    word.k = 2'(k);
    word.pbuf = pbuf;
    word.out = out;
    word.zero = 4'($urandom);
    word.addr = 8'(addr);
    return word;
  endfunction

  // Issue one instruction in the current cycle and run it on the reference
  task automatic issue(input logic [3:0] op, input int rd = 0, input int ra = 0, input int rb = 0,
                       input int col = 0, input int k = 0, input bit pbuf = 0, input bit out = 0,
                       input int addr = 0);
    int slot;
    expect_t item;
    slot = cycle;
    apply_due(slot);
    ucode_valid = 1'b1;
    ucode_instr = encode(op, rd, ra, rb, col, k, pbuf, out, addr);
    case (op)
      OP_LD: begin
        if (pbuf) begin
          post(slot + LD_DUE, 0, KIND_REG, rd, ref_pbuf[{addr[0], 3'(col)}]);
        end else begin
          post(slot + LD_DUE, 0, KIND_REG, rd, ref_bank[col * 256 + addr]);
        end
      end
      OP_ST: begin
        if (out) begin
          item.cycle = slot + 2;
          item.value = canon_word(ref_reg[ra]);
          expect_unload.push_back(item);
        end else begin
          post(slot + STORE_DUE, 0, KIND_BANK, col * 256 + addr, canon_word(ref_reg[ra]));
          last_store_col = col;
          last_store_slot = slot;
        end
      end
      OP_ADD: post(slot + ALU_DUE, 1, KIND_REG, rd, qm31_add(ref_reg[ra], ref_reg[rb]));
      OP_SUB: post(slot + ALU_DUE, 1, KIND_REG, rd, qm31_sub(ref_reg[ra], ref_reg[rb]));
      OP_MUL: post(slot + MUL_DUE, 2, KIND_REG, rd, qm31_mul(ref_reg[ra], ref_reg[rb]));
      OP_MULV: post(slot + MUL_DUE, 2, KIND_REG, rd, qm31_mul(ref_reg[ra], ref_v));
      OP_MULVA: begin
        if (k < 3) begin
          post(slot + ACC_DUE, 0, KIND_ACC, k, qm31_mul(ref_reg[ra], ref_v));
        end
      end
      OP_SUM: begin
        item.cycle = slot + 2;
        item.value = (k < 3) ? ref_acc[k] : '0;
        expect_sum.push_back(item);
        if (k < 3) begin
          ref_acc[k] = '0;
        end
      end
      OP_RDO: begin
        item.cycle = slot + 3;
        item.value = canon_word(ref_bank[col * 256 + addr]);
        expect_unload.push_back(item);
        last_read_out_slot = slot;
      end
      default: begin
      end
    endcase
    if (op == OP_MUL || op == OP_MULV || op == OP_MULVA) begin
      last_mul = slot;
    end
    @(posedge clk);
    #1;
    ucode_valid = 1'b0;
    ucode_instr = {$urandom};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  task automatic send_eqv(input logic [127:0] value);
    post(cycle + 1, 0, KIND_V, 0, canon_word(value));
    eqv_cycle = cycle;
    eqv_valid = 1'b1;
    eqv_data = value;
  endtask

  task automatic send_load(input bit pbuf, input int col, input int addr, input logic [127:0] value);
    load_cycle = cycle;
    load_valid = 1'b1;
    load_pbuf = pbuf;
    load_col = 3'(col);
    load_addr = 8'(addr);
    load_data = value;
    if (pbuf) begin
      ref_pbuf[{addr[0], 3'(col)}] = canon_word(value);
    end else begin
      ref_bank[col * 256 + addr] = canon_word(value);
    end
  endtask

  // Load and eqv drivers hold for one cycle, then return to idle
  always @(posedge clk) begin
    #1;
    if (eqv_cycle != cycle) begin
      eqv_valid = 1'b0;
      eqv_data = {$urandom, $urandom, $urandom, $urandom};
    end
    if (load_cycle != cycle) begin
      load_valid = 1'b0;
      load_data = {$urandom, $urandom, $urandom, $urandom};
    end
  end

  // --------------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    #2;
    if (rst_n) begin
      if (expect_unload.size() > 0 && expect_unload[0].cycle == cycle) begin
        checks++;
        if (!unload_valid || canon_word(unload_data) !== expect_unload[0].value
            || (unload_data & {4{32'h8000_0000}}) != 0) begin
          errors++;
          $display("MISS unload cycle %0d valid=%b data=%h expected=%h", cycle, unload_valid,
                   unload_data, expect_unload[0].value);
        end
        void'(expect_unload.pop_front());
      end else if (unload_valid) begin
        errors++;
        $display("MISS unload cycle %0d unexpected unload_valid", cycle);
      end

      if (expect_sum.size() > 0 && expect_sum[0].cycle == cycle) begin
        checks++;
        if (!sum_valid || canon_word(sum_data) !== expect_sum[0].value
            || (sum_data & {4{32'h8000_0000}}) != 0) begin
          errors++;
          $display("MISS sum cycle %0d valid=%b data=%h expected=%h", cycle, sum_valid, sum_data,
                   expect_sum[0].value);
        end
        void'(expect_sum.pop_front());
      end else if (sum_valid) begin
        errors++;
        $display("MISS sum cycle %0d unexpected sum_valid", cycle);
      end
    end
    if (scan_out !== 4'b0) begin
      errors++;
      $display("MISS scan_out cycle %0d", cycle);
    end
  end

  // --------------------------------------------------------------------------
  // Sequences
  // --------------------------------------------------------------------------

  task automatic reset_lane(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
    pending.delete();
    for (int index = 0; index < 3; index++) begin
      ref_acc[index] = '0;
    end
    idle(2);
  endtask

  task automatic fill_tables();
    for (int col = 0; col < 8; col++) begin
      for (int addr = 0; addr < 16; addr++) begin
        send_load(1'b0, col, addr, (addr % 5 == 0) ? pick_special() : pick_word());
        idle(1);
      end
    end
    for (int index = 0; index < 16; index++) begin
      send_load(1'b1, index % 8, index / 8, pick_word());
      idle(1);
    end
  endtask

  // Register contents out through ST to the unload bus
  task automatic dump_registers();
    for (int index = 0; index < 8; index++) begin
      issue(OP_ST, 0, index, 0, 0, 0, 0, 1, 0);
    end
  endtask

  task automatic directed();
    // Loads from banks and the pair buffer, exactly at LD_LATENCY
    issue(OP_LD, 0, 0, 0, 0, 0, 0, 0, 3);
    issue(OP_LD, 1, 0, 0, 5, 0, 0, 0, 10);
    issue(OP_LD, 2, 0, 0, 6, 0, 1, 0, 1);
    issue(OP_ADD, 3, 0, 1);
    issue(OP_SUB, 4, 0, 1);
    issue(OP_SUB, 5, 0, 0);
    issue(OP_ADD, 6, 3, 4);

    // A product used exactly LANE_MUL_LATENCY later
    issue(OP_MUL, 7, 3, 4);
    idle(MUL_DUE - 2);
    issue(OP_ST, 0, 7, 0, 0, 0, 0, 1, 0);
    issue(OP_MUL, 6, 7, 2);
    idle(MUL_DUE - 1);
    issue(OP_ST, 0, 6, 0, 0, 0, 0, 1, 0);

    // V two cycles after eqv_valid at the port
    send_eqv(pick_word());
    issue(OP_MULV, 5, 1);
    idle(LANE_MUL_INTERVAL - 1);
    issue(OP_MULV, 4, 1);
    send_eqv(pick_special());
    idle(MUL_DUE);
    dump_registers();

    // Accumulate three products, SUM after SUM_DRAIN, then SUM again
    idle(1);
    issue(OP_MULVA, 0, 0, 0, 0, 1);
    idle(LANE_MUL_INTERVAL - 1);
    issue(OP_MULVA, 0, 1, 0, 0, 1);
    idle(LANE_MUL_INTERVAL - 1);
    issue(OP_MULVA, 0, 7, 0, 0, 2);
    idle(SUM_DRAIN - 1);
    issue(OP_SUM, 0, 0, 0, 0, 1);
    issue(OP_SUM, 0, 0, 0, 0, 2);
    issue(OP_SUM, 0, 0, 0, 0, 1);
    issue(OP_SUM, 0, 0, 0, 0, 3);

    // Store, then read back two cycles later by LD and RDO
    issue(OP_ST, 0, 6, 0, 2, 0, 0, 0, 200);
    idle(1);
    issue(OP_RDO, 0, 0, 0, 2, 0, 0, 0, 200);
    issue(OP_LD, 1, 0, 0, 2, 0, 0, 0, 200);
    idle(LD_DUE);

    // Write port rank: adder over load, multiplier over adder
    issue(OP_LD, 2, 0, 0, 1, 0, 0, 0, 7);
    issue(OP_ADD, 2, 3, 3);
    idle(2);
    issue(OP_MUL, 3, 0, 1);
    idle(MUL_DUE - ALU_DUE - 1);
    issue(OP_ADD, 3, 4, 4);
    idle(MUL_DUE);

    // Multiplier over adder on every register, and an add due one cycle
    // after a product replaces it
    for (int target = 0; target < 8; target++) begin
      for (int late = 0; late < 2; late++) begin
        issue(OP_MUL, target, 4, 5);
        idle(MUL_DUE - ALU_DUE - 1 + late);
        issue(OP_ADD, target, 6, 7);
        idle(MUL_DUE);
        dump_registers();
      end
    end

    // A bank load leaves the pair buffer alone
    send_load(1'b1, 3, 0, pick_word());
    idle(1);
    send_load(1'b0, 3, 0, pick_word());
    idle(2);
    issue(OP_LD, 2, 0, 0, 3, 0, 1, 0, 0);
    idle(LD_DUE);
    dump_registers();

    // Unused opcodes and NOP change nothing
    for (int op = 10; op < 16; op++) begin
      issue(4'(op), op % 8, 1, 2, 3, 1, 1, 1, 5);
    end
    issue(OP_NOP, 1, 1, 1, 1, 1, 1, 1, 1);
    idle(MUL_DUE);
    dump_registers();
    issue(OP_SUM, 0, 0, 0, 0, 0);
    issue(OP_SUM, 0, 0, 0, 0, 1);
    issue(OP_SUM, 0, 0, 0, 0, 2);
    issue(OP_RDO, 0, 0, 0, 4, 0, 0, 0, 3);
    idle(4);
  endtask

  // Random programs that respect the multiplier interval and the bank and
  // unload rules; results may be read before or after they are due
  task automatic random_program(input int count);
    for (int step = 0; step < count; step++) begin
      int choice;
      logic [3:0] op;
      int col;
      int addr;
      bit pbuf;
      bit out;
      choice = $urandom_range(0, 99);
      col = $urandom_range(0, 7);
      addr = $urandom_range(0, 15);
      pbuf = $urandom_range(0, 1);
      out = ($urandom_range(0, 1) == 0);
      if (choice < 18) begin
        op = OP_LD;
      end else if (choice < 30) begin
        op = OP_ST;
      end else if (choice < 42) begin
        op = OP_ADD;
      end else if (choice < 52) begin
        op = OP_SUB;
      end else if (choice < 62) begin
        op = OP_MUL;
      end else if (choice < 70) begin
        op = OP_MULV;
      end else if (choice < 80) begin
        op = OP_MULVA;
      end else if (choice < 85) begin
        op = OP_SUM;
      end else if (choice < 90) begin
        op = OP_RDO;
      end else begin
        op = 4'($urandom_range(10, 15));
      end

      if ((op == OP_MUL || op == OP_MULV || op == OP_MULVA) && cycle - last_mul < LANE_MUL_INTERVAL) begin
        op = OP_NOP;
      end
      if ((op == OP_RDO || (op == OP_LD && !pbuf)) && last_store_slot == cycle - 1 && last_store_col == col) begin
        col = (col + 1) % 8;
      end
      if (op == OP_ST && out && last_read_out_slot == cycle - 1) begin
        out = 1'b0;
      end

      if ($urandom_range(0, 9) == 0) begin
        send_load(1'b1, $urandom_range(0, 7), $urandom_range(0, 1), pick_word());
      end
      if ($urandom_range(0, 14) == 0) begin
        send_eqv(($urandom_range(0, 3) == 0) ? pick_special() : pick_word());
      end

      issue(op, $urandom_range(0, 7), $urandom_range(0, 7), $urandom_range(0, 7), col,
            $urandom_range(0, 3), pbuf, out, addr);
      if ($urandom_range(0, 3) == 0) begin
        idle($urandom_range(1, 3));
      end
    end
    idle(MUL_DUE + 4);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    cycle = 0;
    checks = 0;
    errors = 0;
    last_mul = -100;
    last_store_col = -1;
    last_store_slot = -100;
    last_read_out_slot = -100;
    eqv_cycle = -1;
    load_cycle = -1;
    rst_n = 1'b0;
    ucode_valid = 1'b0;
    ucode_instr = '0;
    eqv_valid = 1'b0;
    eqv_data = '0;
    load_valid = 1'b0;
    load_pbuf = 1'b0;
    load_col = '0;
    load_addr = '0;
    load_data = '0;
    for (int index = 0; index < 2048; index++) begin
      ref_bank[index] = '0;
    end
    ref_v = '0;

    reset_lane(8);
    fill_tables();

    // Defined register contents and V before anything reads them
    for (int index = 0; index < 8; index++) begin
      issue(OP_LD, index, 0, 0, index, 0, 0, 0, index);
    end
    send_eqv(pick_word());
    idle(LD_DUE + 2);

    directed();
    random_program(8000);

    // Reset in mid-traffic clears the accumulators and every valid
    issue(OP_MULVA, 0, 2, 0, 0, 0);
    issue(OP_RDO, 0, 0, 0, 3, 0, 0, 0, 4);
    issue(OP_ST, 0, 1, 0, 0, 0, 0, 1, 0);
    expect_unload.delete();
    reset_lane(4);
    idle(MUL_DUE + 4);
    issue(OP_SUM, 0, 0, 0, 0, 0);
    issue(OP_ST, 0, 5, 0, 0, 0, 0, 1, 0);
    idle(6);

    $display("zsc_lane: %0d checks, %0d misses", checks, errors);
    if (errors == 0 && checks > 1000 && expect_unload.size() == 0 && expect_sum.size() == 0) begin
      $display("TEST PASS");
      $display("BENCH PASS");
    end else begin
      $display("TEST FAIL");
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("TEST FAIL watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

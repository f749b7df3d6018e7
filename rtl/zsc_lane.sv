// ============================================================================
// zsc_lane.sv : lane partition, banks, register file and QM31 datapath
// ============================================================================

module zsc_lane (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ucode_valid,
  input  logic [31:0]  ucode_instr,

  input  logic         eqv_valid,
  input  logic [127:0] eqv_data,

  input  logic         load_valid,
  input  logic         load_pbuf,
  input  logic [2:0]   load_col,
  input  logic [7:0]   load_addr,
  input  logic [127:0] load_data,

  output logic         unload_valid,
  output logic [127:0] unload_data,

  output logic         sum_valid,
  output logic [127:0] sum_data,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  import zsc_pkg::*;

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Input boundary registers
  // --------------------------------------------------------------------------

  logic           reset_n;
  logic           instr_valid;
  issued_instr_t  instr;
  logic           eqv_valid_q;
  logic [127:0]   eqv_data_q;
  logic           load_valid_q;
  logic           load_pbuf_q;
  logic [2:0]     load_col_q;
  logic [7:0]     load_addr_q;
  logic [127:0]   load_data_q;

  // The reset is registered here like every other input, so the lane's
  // reset tree starts at a local flop
  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      instr_valid <= 1'b0;
      eqv_valid_q <= 1'b0;
      load_valid_q <= 1'b0;
    end else begin
      instr_valid <= ucode_valid;
      eqv_valid_q <= eqv_valid;
      load_valid_q <= load_valid;
    end
  end

  // Bits 31, 63, 95 and 127 of incoming words are dropped here, so every
  // word inside the lane has them at zero
  localparam logic [127:0] LIMB_MASK = {4{32'h7fff_ffff}};

  always_ff @(posedge core_clk) begin
    instr <= ucode_instr;
    eqv_data_q <= eqv_data & LIMB_MASK;
    load_pbuf_q <= load_pbuf;
    load_col_q <= load_col;
    load_addr_q <= load_addr;
    load_data_q <= load_data & LIMB_MASK;
  end

  // --------------------------------------------------------------------------
  // Decode at E0
  // --------------------------------------------------------------------------

  logic e0_load;
  logic e0_store;
  logic e0_unload;
  logic e0_alu;
  logic e0_mul;
  logic e0_sum;
  logic e0_read_out;
  logic e0_bank_read;

  assign e0_load     = instr_valid && instr.op == OP_LD;
  assign e0_store    = instr_valid && instr.op == OP_ST && !instr.out;
  assign e0_unload   = instr_valid && instr.op == OP_ST && instr.out;
  assign e0_alu      = instr_valid && (instr.op == OP_ADD || instr.op == OP_SUB);
  assign e0_mul      = instr_valid && (instr.op == OP_MUL || instr.op == OP_MULV || instr.op == OP_MULVA);
  assign e0_sum      = instr_valid && instr.op == OP_SUM;
  assign e0_read_out = instr_valid && instr.op == OP_RDO;

  assign e0_bank_read = (e0_load && !instr.pbuf) || e0_read_out;

  // --------------------------------------------------------------------------
  // V register
  // --------------------------------------------------------------------------

  logic [127:0] v_value;

  always_ff @(posedge core_clk) begin
    if (eqv_valid_q) begin
      v_value <= eqv_data_q;
    end
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [127:0] operand_a;
  logic [127:0] operand_b;
  logic         mul_write;
  logic [2:0]   mul_rd;
  logic [127:0] mul_result;
  logic         alu_write;
  logic [2:0]   alu_rd;
  logic [127:0] alu_result;
  logic         load_write;
  logic [2:0]   load_rd;
  logic [127:0] load_word;

  zsc_lane_regfile u_regfile (
    .clk          (core_clk),
    .read_a_index (instr.ra),
    .read_b_index (instr.rb),
    .read_a       (operand_a),
    .read_b       (operand_b),
    .mul_write    (mul_write),
    .mul_index    (mul_rd),
    .mul_data     (mul_result),
    .alu_write    (alu_write),
    .alu_index    (alu_rd),
    .alu_data     (alu_result),
    .load_write   (load_write),
    .load_index   (load_rd),
    .load_data    (load_word)
  );

  // --------------------------------------------------------------------------
  // E1 and E2 pipeline
  // --------------------------------------------------------------------------

  logic         load_e1;
  logic         read_out_e1;
  logic         alu_e1;
  logic         store_e1;
  logic         pbuf_e1;
  logic         sub_e1;
  logic [2:0]   rd_e1;
  logic [2:0]   column_e1;
  logic [7:0]   addr_e1;
  logic [127:0] first_e1;
  logic [127:0] second_e1;
  logic         load_e2;
  logic [2:0]   load_rd_e2;
  logic [127:0] load_word_e2;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      load_e1 <= 1'b0;
      read_out_e1 <= 1'b0;
      alu_e1 <= 1'b0;
      store_e1 <= 1'b0;
      load_e2 <= 1'b0;
    end else begin
      load_e1 <= e0_load;
      read_out_e1 <= e0_read_out;
      alu_e1 <= e0_alu;
      store_e1 <= e0_store;
      load_e2 <= load_e1;
    end
  end

  always_ff @(posedge core_clk) begin
    pbuf_e1 <= instr.pbuf;
    sub_e1 <= instr.op == OP_SUB;
    rd_e1 <= instr.rd;
    column_e1 <= instr.col;
    addr_e1 <= instr.addr;
    load_rd_e2 <= rd_e1;
  end

  // ALU operands and store data share one register pair
  always_ff @(posedge core_clk) begin
    if (e0_alu || e0_store) begin
      first_e1 <= operand_a;
      second_e1 <= operand_b;
    end
  end

  // --------------------------------------------------------------------------
  // Adder and subtracter
  // --------------------------------------------------------------------------

  zsc_qm31_addsub u_alu (
    .a   (first_e1),
    .b   (second_e1),
    .sub (sub_e1),
    .y   (alu_result)
  );

  assign alu_write = alu_e1;
  assign alu_rd = rd_e1;

  // --------------------------------------------------------------------------
  // Multiplier and accumulators
  // --------------------------------------------------------------------------

  logic         mul_accumulate;
  logic [1:0]   mul_k;
  logic [127:0] sum_word;

  zsc_lane_mulunit u_mulunit (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .issue             (e0_mul),
    .accumulate        (instr.op == OP_MULVA),
    .rd                (instr.rd),
    .k                 (instr.k),
    .a                 (operand_a),
    .b                 ((instr.op == OP_MUL) ? operand_b : v_value),
    .result_write      (mul_write),
    .result_rd         (mul_rd),
    .result_accumulate (mul_accumulate),
    .result_k          (mul_k),
    .result            (mul_result)
  );

  zsc_lane_acc u_acc (
    .clk        (core_clk),
    .rst_n      (reset_n),
    .add        (mul_accumulate),
    .add_k      (mul_k),
    .add_data   (mul_result),
    .clear      (e0_sum),
    .clear_k    (instr.k),
    .clear_data (sum_word)
  );

  // --------------------------------------------------------------------------
  // Pair buffer
  // --------------------------------------------------------------------------

  logic [127:0] pbuf_word;

  zsc_lane_pbuf u_pbuf (
    .clk         (core_clk),
    .write       (load_valid_q && load_pbuf_q),
    .write_index ({load_addr_q[0], load_col_q}),
    .write_data  (load_data_q),
    .read_index  ({addr_e1[0], column_e1}),
    .read_data   (pbuf_word)
  );

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  // A bank-bus load goes first, then the store of the instruction at E1, then
  // the read of the instruction at E0. The top sends no bank load while a
  // program runs, and the program keeps a read off a column stored in the
  // cycle before.
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_addr  [0:7];
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [0:7];
  logic         load_bank;

  assign load_bank = load_valid_q && !load_pbuf_q;
  assign bank_wdata = load_bank ? load_data_q : first_e1;

  always_comb begin
    for (int column = 0; column < 8; column++) begin
      logic load_hit;
      logic store_hit;
      logic read_hit;
      load_hit = load_bank && load_col_q == 3'(column);
      store_hit = store_e1 && column_e1 == 3'(column);
      read_hit = e0_bank_read && instr.col == 3'(column);
      bank_ce[column] = load_hit || store_hit || read_hit;
      bank_we[column] = load_hit || store_hit;
      if (load_hit) begin
        bank_addr[column] = load_addr_q;
      end else if (store_hit) begin
        bank_addr[column] = addr_e1;
      end else begin
        bank_addr[column] = instr.addr;
      end
    end
  end

  zsc_bank u_bank0 (
    .clk   (core_clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[0])
  );

  zsc_bank u_bank1 (
    .clk   (core_clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[1])
  );

  zsc_bank u_bank2 (
    .clk   (core_clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[2])
  );

  zsc_bank u_bank3 (
    .clk   (core_clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[3])
  );

  zsc_bank u_bank4 (
    .clk   (core_clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[4])
  );

  zsc_bank u_bank5 (
    .clk   (core_clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[5])
  );

  zsc_bank u_bank6 (
    .clk   (core_clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[6])
  );

  zsc_bank u_bank7 (
    .clk   (core_clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (bank_wdata),
    .rdata (bank_rdata[7])
  );

  // --------------------------------------------------------------------------
  // Load path
  // --------------------------------------------------------------------------

  // Bank data is valid only in the cycle after the access, so it is taken
  // into a register at E1
  logic [127:0] bank_word;

  always_comb begin
    bank_word = '0;
    for (int column = 0; column < 8; column++) begin
      bank_word = bank_word | ({128{column_e1 == 3'(column)}} & bank_rdata[column]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (load_e1) begin
      load_word_e2 <= pbuf_e1 ? pbuf_word : bank_word;
    end
  end

  assign load_write = load_e2;
  assign load_rd = load_rd_e2;
  assign load_word = load_word_e2;

  // --------------------------------------------------------------------------
  // Output boundary registers
  // --------------------------------------------------------------------------

  // An ST to the unload bus at E0 and an RDO at E1 meet only in a badly
  // scheduled program, and the ST word is sent
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      unload_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      unload_valid <= e0_unload || read_out_e1;
      sum_valid <= e0_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    if (e0_unload) begin
      unload_data <= operand_a;
    end else if (read_out_e1) begin
      unload_data <= bank_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (e0_sum) begin
      sum_data <= sum_word;
    end
  end

endmodule

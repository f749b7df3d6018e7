// ============================================================================
// zsc_pkg.sv : shared constants and microcode encoding
// ============================================================================

package zsc_pkg;

  // Field
  localparam int          LIMB       = 31;
  localparam int          WORD       = 128;
  localparam logic [30:0] P          = 31'h7fffffff;

  // Sizing
  localparam int LANE_MULTS   = 1;
  localparam int EQ_MULTS     = 1;
  localparam int LANES        = 4;
  localparam int COLUMNS      = 8;
  localparam int REGS         = 8;
  localparam int BANK_DEPTH   = 256;
  localparam int MAX_VARS     = 20;

  // QM31 multiplier timing
  function automatic int mul_interval(input int mults);
    return (9 + mults - 1) / mults;
  endfunction

  function automatic int mul_latency(input int mults);
    return mul_interval(mults) + 7;
  endfunction

  localparam int LANE_MUL_INTERVAL = mul_interval(LANE_MULTS);
  localparam int LANE_MUL_LATENCY  = mul_latency(LANE_MULTS);
  localparam int LD_LATENCY        = 3;
  localparam int ALU_LATENCY       = 2;
  localparam int SUM_DRAIN         = LANE_MUL_LATENCY + 2;
  localparam int EQV_LATENCY       = 8;

  // Lane opcodes
  localparam logic [3:0] OP_NOP   = 4'd0;
  localparam logic [3:0] OP_LD    = 4'd1;
  localparam logic [3:0] OP_ST    = 4'd2;
  localparam logic [3:0] OP_ADD   = 4'd3;
  localparam logic [3:0] OP_SUB   = 4'd4;
  localparam logic [3:0] OP_MUL   = 4'd5;
  localparam logic [3:0] OP_MULV  = 4'd6;
  localparam logic [3:0] OP_MULVA = 4'd7;
  localparam logic [3:0] OP_SUM   = 4'd8;
  localparam logic [3:0] OP_RDO   = 4'd9;

  // Stored instruction, eight to a store line
  typedef struct packed {
    logic [3:0] op;
    logic [2:0] rd;
    logic [2:0] ra;
    logic [2:0] rb;
    logic [2:0] col;
    logic [1:0] k;
    logic       sel;
    logic       last;
    logic [3:0] wait_cycles;
    logic [7:0] zero;
  } stored_instr_t;

  // Issued instruction, top to lane
  typedef struct packed {
    logic [3:0] op;
    logic [2:0] rd;
    logic [2:0] ra;
    logic [2:0] rb;
    logic [2:0] col;
    logic [1:0] k;
    logic       pbuf;
    logic       out;
    logic [3:0] zero;
    logic [7:0] addr;
  } issued_instr_t;

  // Equality partition commands
  localparam logic [2:0] EQ_CMD_NONE      = 3'd0;
  localparam logic [2:0] EQ_CMD_START     = 3'd1;
  localparam logic [2:0] EQ_CMD_EQV       = 3'd3;
  localparam logic [2:0] EQ_CMD_SWEEP     = 3'd4;
  localparam logic [2:0] EQ_CMD_EVAL_DONE = 3'd5;

endpackage

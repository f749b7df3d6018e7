// ============================================================================
// zsc_tb.sv : self-checking top-level testbench for zsc_top
// ============================================================================

module zsc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  typedef logic [127:0] word_t;
  typedef logic [255:0] beat_t;

  typedef enum int {RESP_OKAY, RESP_ERROR, RESP_LOST} resp_t;
  typedef enum int {SB_IDLE, SB_ACTIVE, SB_LENIENT} sb_mode_t;
  typedef enum int {PROOF_RUNNING, PROOF_DONE, PROOF_TAU_ZERO, PROOF_KILLED, PROOF_ABORTED,
                    PROOF_FAILED} proof_result_t;

  localparam logic [30:0] PRIME = 31'h7fffffff;

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_NUM_VARS    = 12'h00c;
  localparam logic [11:0] REG_ENTRY_EVAL1 = 12'h010;
  localparam logic [11:0] REG_ENTRY_EVAL  = 12'h014;
  localparam logic [11:0] REG_ENTRY_FOLD  = 12'h018;
  localparam logic [11:0] REG_STAT_ROUND  = 12'h01c;
  localparam logic [11:0] REG_STAT_CYCLES = 12'h020;
  localparam logic [11:0] REG_UCODE       = 12'h800;

  localparam logic [31:0] ID_VALUE   = 32'h5a534331;
  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;

  localparam int STATUS_BUSY     = 0;
  localparam int STATUS_DONE     = 1;
  localparam int STATUS_TAU_ZERO = 2;
  localparam int STATUS_BAD_N    = 3;

  localparam logic [1:0] HTRANS_IDLE   = 2'b00;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ    = 2'b11;
  localparam logic [2:0] HSIZE_BYTE    = 3'b000;
  localparam logic [2:0] HSIZE_HALF    = 3'b001;
  localparam logic [2:0] HSIZE_WORD    = 3'b010;
  localparam logic [2:0] HSIZE_DOUBLE  = 3'b011;

  localparam int AHB_SINGLE  = 0;
  localparam int AHB_BURST   = 1;
  localparam int AHB_IGNORED = 2;

  // access cut by a fabric reset, and the IDLE transfer that the master in reset shows
  typedef struct {
    int          kind;
    bit          write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [31:0] wdata_second;
    bit          error;
    logic [11:0] idle_addr;
    logic [31:0] idle_wdata;
  } cut_t;

  localparam int MAX_VARS     = 12;
  localparam int MAX_BEATS    = 4 << MAX_VARS;
  localparam int MAX_ROWS     = 1 << MAX_VARS;
  localparam int STREAM_ABOVE = 10;
  localparam int SOUT_ABOVE   = 11;

  localparam int RESET_CORE_MIN   = 32;
  localparam int RESET_FABRIC_MIN = 32;
  localparam int RESET_LONG       = 40;

  // fabric reset across an access
  localparam logic [31:0] CUT_STAT_ROUND  = 32'd5;
  localparam logic [31:0] CUT_WRITE_ROUND = 32'd11;
  localparam logic [31:0] CUT_NUM_VARS    = 32'd3;
  localparam int          CUT_SPARE_WORD  = 500;
  localparam logic [31:0] CUT_SPARE_VALUE = 32'h1357_9bdf;
  localparam logic [31:0] CUT_NEXT_VALUE  = 32'h0bad_f00d;
  localparam int          CUT_REPEATS     = 3;
  localparam int          CUT_WATCHED     = 7;

  // The swept reset falls on a grid of eighths of the core period, half a step off the core
  // edges, at the sixteen points that follow the fabric drive point.
  localparam int          CUT_PHASES      = 8;
  localparam int          CUT_STEPS       = 16;

  // Slower core clocks, in thousandths of the fabric period, at which the reset falls on a grid
  // of eighths of the core period that spans the whole fabric cycle.
  localparam int          CUT_SLOW_PERMILLE [0:1] = '{656, 950};
  localparam int          CUT_FIRST_WORD  = 466;
  localparam logic [31:0] CUT_WORD_DATA   = 32'hc0de_0000;
  localparam logic [31:0] CUT_IDLE_DATA   = 32'h0000_0077;

`ifdef REQUEST_PATH_DELAY
  // fabric reset with the request path at its bound
  localparam real         PATH_DELAY_NS   = 0.909;
  localparam int          PATH_SHOWN      = 4;
  localparam int          PATH_WATCHED    = 5;
  localparam logic [31:0] PATH_NUM_VARS   = 32'd5;
  localparam logic [31:0] PATH_FOLD       = 32'h0000_0055;
  localparam logic [31:0] PATH_FOLD_WRITE = 32'h0000_00aa;
  localparam logic [31:0] PATH_IDLE_DATA  = 32'h0000_0013;
  localparam int          PATH_FIRST_WORD = 301;

  // Reset points, ps after the fabric edge on which the request rises: the first 0.1 ns, the rest
  // of that cycle, and around the third edge after it. Each is at least 50 ps before an edge.
  localparam int          PATH_FALL_PS [0:27] = '{10, 30, 60, 90,
                                                  150, 250, 350, 450, 550, 650, 750, 850, 950, 1050,
                                                  1150, 1250, 1350, 1450, 1550, 1650, 1750, 1850, 1950,
                                                  5800, 5940, 6010, 6060, 6200};

  // A reset in the first 0.1 ns leaves the core half a request pulse shorter than a phase step.
  // Such a point gets two core phases instead: an edge in the middle of the pulse, and one half a
  // period later, where the core half misses it.
  localparam int          PATH_SHORT_PS   = 100;

  // core_clk periods, ps, and the core phases swept at each for register and UCODE cuts
  localparam int          PATH_PERIOD_PS   [0:5] = '{1750, 1990, 1300, 1000, 1100, 1200};
  localparam int          PATH_REGISTER_PHASES [0:5] = '{8, 8, 6, 6, 6, 6};
  localparam int          PATH_UCODE_PHASES    [0:5] = '{4, 4, 4, 4, 4, 4};

  // Cuts while an instance of case n03 waits for its first challenge. The idle bus writes ABORT to
  // CTRL or other data to STAT_ROUND, both of which act while BUSY. Every cut write has ABORT alone
  // in bits 1:0 for the same reason.
  localparam int          PATH_BUSY_PERIOD_PS = 1990;
  localparam int          PATH_BUSY_PHASES    = 2;
  localparam int          PATH_BUSY_KINDS     = 5;
  localparam logic [31:0] PATH_BUSY_ROUND     = 32'd6;
`endif

  // A reset needs a few edges to pass its synchronizer and the two flops after it, so ports are
  // judged from the fifth edge of a reset on.
  localparam int GRACE = 4;

  // Outputs are sampled on the clock edge and inputs change this long after it. Verilator lets
  // an always block see a write that a task makes on the same edge, so the bench never writes
  // on an edge.
  localparam real DRIVE_NS = 0.1;

  localparam int  AHB_TIMEOUT    = 2000;
  localparam int  MAX_ERRORS     = 10;
  localparam longint PROGRESS_LIMIT = 200000;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;

  logic         sin_valid;
  logic         sin_ready;
  logic [255:0] sin_data;
  logic         sout_valid;
  logic         sout_ready;
  logic [255:0] sout_data;

  logic         tr_in_valid;
  logic         tr_in_ready;
  logic [127:0] tr_in_data;
  logic         tr_out_valid;
  logic         tr_out_ready;
  logic [127:0] tr_out_data;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;

  logic         scan_en;
  logic         test_mode;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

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
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The period is read at each phase, so that a test can change it between two edges.
  initial begin : core_clock
    real period_ns;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_period_ps = int'(period_ns * 1000.0);
    core_period_ns = core_period_ps / 1000.0;
    core_clk       = 1'b0;
    forever begin
      #((core_period_ps - core_period_ps / 2) / 1000.0);
      core_clk     = 1'b1;
      core_edge_ns = $realtime;
      #((core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    real period_ns;
    int  seed_value;
    int  period_ps;
    int  high_ps;
    int  phase_ps;
    period_ns  = 2.0;
    seed_value = 1;
    void'($value$plusargs("fabric_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed_value));
    period_ps  = int'(period_ns * 1000.0);
    high_ps    = period_ps / 2;
    phase_ps   = 137 + ((seed_value & 32'h7fff) * 7919) % 1000;
    fabric_period_ns = period_ps / 1000.0;
    fabric_clk = 1'b0;
    #(phase_ps / 1000.0);
    forever begin
      fabric_clk = 1'b1;
      #(high_ps / 1000.0);
      fabric_clk = 1'b0;
      #((period_ps - high_ps) / 1000.0);
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // run settings
  string  test_name;
  string  vector_dir;
  int     seed;
  int     sin_gap_pct;
  int     tr_in_gap_pct;
  int     sout_stall_pct;
  int     tr_out_stall_pct;
  int     dirty_inputs;
  int     errors;
  logic [63:0] rng_state;

  // cycle counts
  longint core_cycle;
  longint progress_cycle;
  real    core_edge_ns;
  int     core_period_ps;
  real    core_period_ns;
  real    fabric_edge_ns;
  real    fabric_period_ns;
  int     core_reset_age;
  int     fabric_reset_age;
  int     fabric_reset_count;
  bit     ahb_error_pending;
  bit     ahb_idle_dphase;

  // microcode image
  logic [31:0] ucode_image [0:511];
  logic [31:0] entry_image [0:2];
  int          ucode_last;
  logic [31:0] store_model [0:511];

  // case data
  string        case_name;
  int           case_n;
  bit           case_tau_zero;
  word_t        case_tau   [0:MAX_VARS-1];
  word_t        case_chal  [0:MAX_VARS-1];
  word_t        case_coef  [0:5*MAX_VARS-1];
  word_t        case_final [0:7];
  beat_t        case_table [0:MAX_BEATS-1];

  // instance as sent
  word_t        tau_send   [0:MAX_VARS-1];
  word_t        tau_sent   [0:MAX_VARS-1];
  word_t        chal_sent  [0:MAX_VARS-1];
  bit           expect_tau_zero;
  bit           check_coef;
  int           sin_due;
  int           tr_in_due;
  int           sout_due;
  word_t        cur_rows   [0:MAX_ROWS-1][0:7];
  word_t        next_rows  [0:MAX_ROWS/2-1][0:7];

  // proof options
  bit           opt_hold_tau;
  bit           opt_busy_checks;
  int           opt_abort_cycles;
  bit           opt_zero_tau1;
  bit           opt_zero_as_p;
  bit           opt_poll;
  int           opt_stat_round;
  int           opt_abort_word;
  int           opt_hold_word;
  int           opt_hold_cycles;
  int           opt_abort_coefs;

  // proof control
  bit            proof_pending;
  string         proof_request;
  bit            proof_stop;
  bit            proof_killed;
  bit            start_issued;
  bit            hooks_done;
  bit            poll_pause;
  proof_result_t proof_result;
  longint        start_cycle;
  longint        proof_cycles;
  int            start_write_cycles;
  int            proofs_done;

  // output transfers seen at a core edge
  event         tr_out_taken;
  event         sout_taken;
  word_t        tr_out_word;
  beat_t        sout_beat;

  // port bookkeeping
  bit           sin_open;
  bit           tr_in_open;
  bit           ports_forced;
  bit           tr_out_hold;
  int           sin_count;
  int           tr_in_count;
  int           sout_count;
  int           tr_out_count;
  longint       tr_in_cycle [0:2*MAX_VARS-1];
  longint       coef_cycle  [0:5*MAX_VARS-1];

  // scoreboard
  sb_mode_t     sb_mode;
  int           sb_words;
  word_t        sb_claim;
  word_t        round_coef [0:4];
  word_t        final_seen [0:7];

  // AHB-Lite master
  bit           ahb_busy;
  bit           ahb_pending;
  int           ahb_req_kind;
  bit           ahb_req_write;
  bit           ahb_req_select;
  logic [11:0]  ahb_req_addr;
  logic [31:0]  ahb_req_wdata;
  logic [31:0]  ahb_req_wdata_second;
  logic [2:0]   ahb_req_size;
  logic [1:0]   ahb_req_trans;
  logic [31:0]  ahb_rsp_data;
  resp_t        ahb_rsp;
  resp_t        ahb_rsp_second;
  logic         ahb_dphase;
  int           ahb_last_cycles;

  // writes cut by a fabric reset
  int           cut_writes;
  int           cut_writes_landed;
  int           cut_starts;
  int           cut_starts_landed;
  logic [11:0]  watch_addr  [0:CUT_WATCHED-1];
  logic [31:0]  watch_value [0:CUT_WATCHED-1];
  int           cut_fall_words;
  int           cut_fall_beats;
  longint       round1_first_coef;

`ifdef REQUEST_PATH_DELAY
  // request path
  bit           path_delay_on;
  logic         request_late;
  real          request_sent_ns [$];
  logic         request_sent    [$];
  int           request_rises;
  real          request_rise_ns;
  int           path_cuts;
  int           path_failed;
  int           path_words_changed;
  int           path_trial;
  bit           challenge_hold;
  logic [11:0]  path_watch_addr [0:PATH_WATCHED-1];
  logic [31:0]  path_watch_kept [0:PATH_WATCHED-1];
  int           path_watched;
`endif

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(string message);
    errors++;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish(0);
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void note_clocks();
    note($sformatf("core_clk %0.3f ns, fabric_clk %0.3f ns", core_period_ns, fabric_period_ns));
  endfunction

  function automatic void note_progress();
    progress_cycle = core_cycle;
  endfunction

  function automatic string resp_name(resp_t resp);
    case (resp)
      RESP_OKAY:  return "OKAY";
      RESP_ERROR: return "ERROR";
      default:    return "LOST";
    endcase
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      note($sformatf("test %s: %0d proofs, %0d core cycles", test_name, proofs_done, core_cycle));
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0) return 1'b0;
    return rand_range(0, 99) < percent;
  endfunction

  function automatic word_t junk_word();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  function automatic beat_t junk_beat();
    return {junk_word(), junk_word()};
  endfunction

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  function automatic logic [30:0] limb_of(word_t w, int k);
    logic [30:0] value;
    value = w[32*k +: 31];
    return (value == PRIME) ? 31'd0 : value;
  endfunction

  function automatic word_t canonical(word_t w);
    word_t result;
    result = '0;
    for (int k = 0; k < 4; k++) result[32*k +: 31] = limb_of(w, k);
    return result;
  endfunction

  function automatic bit is_canonical(word_t w);
    for (int k = 0; k < 4; k++) begin
      if (w[32*k+31]) return 1'b0;
      if (w[32*k +: 31] == PRIME) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic word_t pack_word(logic [30:0] a0, logic [30:0] a1, logic [30:0] b0,
                                      logic [30:0] b1);
    return {1'b0, b1, 1'b0, b0, 1'b0, a1, 1'b0, a0};
  endfunction

  function automatic logic [30:0] fp_add(logic [30:0] a, logic [30:0] b);
    logic [31:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum >= {1'b0, PRIME}) sum = sum - {1'b0, PRIME};
    return sum[30:0];
  endfunction

  function automatic logic [30:0] fp_sub(logic [30:0] a, logic [30:0] b);
    return fp_add(a, (b == 31'd0) ? 31'd0 : PRIME - b);
  endfunction

  function automatic logic [30:0] fp_mul(logic [30:0] a, logic [30:0] b);
    logic [63:0] product;
    product = {33'd0, a} * {33'd0, b};
    product = product % {33'd0, PRIME};
    return product[30:0];
  endfunction

  function automatic word_t q_add(word_t x, word_t y);
    return pack_word(fp_add(limb_of(x, 0), limb_of(y, 0)), fp_add(limb_of(x, 1), limb_of(y, 1)),
                     fp_add(limb_of(x, 2), limb_of(y, 2)), fp_add(limb_of(x, 3), limb_of(y, 3)));
  endfunction

  function automatic word_t q_sub(word_t x, word_t y);
    return pack_word(fp_sub(limb_of(x, 0), limb_of(y, 0)), fp_sub(limb_of(x, 1), limb_of(y, 1)),
                     fp_sub(limb_of(x, 2), limb_of(y, 2)), fp_sub(limb_of(x, 3), limb_of(y, 3)));
  endfunction

  // (A0 + A1 u)(B0 + B1 u) with u^2 = 2 + i
  function automatic word_t q_mul(word_t x, word_t y);
    logic [30:0] a0, a1, b0, b1, c0, c1, d0, d1;
    logic [30:0] low_re, low_im, high_re, high_im, twist_re, twist_im, cross_re, cross_im;
    a0 = limb_of(x, 0);
    a1 = limb_of(x, 1);
    b0 = limb_of(x, 2);
    b1 = limb_of(x, 3);
    c0 = limb_of(y, 0);
    c1 = limb_of(y, 1);
    d0 = limb_of(y, 2);
    d1 = limb_of(y, 3);

    // A0 B0
    low_re = fp_sub(fp_mul(a0, c0), fp_mul(a1, c1));
    low_im = fp_add(fp_mul(a0, c1), fp_mul(a1, c0));

    // A1 B1, then times (2 + i)
    high_re  = fp_sub(fp_mul(b0, d0), fp_mul(b1, d1));
    high_im  = fp_add(fp_mul(b0, d1), fp_mul(b1, d0));
    twist_re = fp_sub(fp_add(high_re, high_re), high_im);
    twist_im = fp_add(high_re, fp_add(high_im, high_im));

    // A0 B1 + A1 B0
    cross_re = fp_add(fp_sub(fp_mul(a0, d0), fp_mul(a1, d1)), fp_sub(fp_mul(b0, c0), fp_mul(b1, c1)));
    cross_im = fp_add(fp_add(fp_mul(a0, d1), fp_mul(a1, d0)), fp_add(fp_mul(b0, c1), fp_mul(b1, c0)));

    return pack_word(fp_add(low_re, twist_re), fp_add(low_im, twist_im), cross_re, cross_im);
  endfunction

  function automatic word_t fold_value(word_t even, word_t odd, word_t challenge);
    return q_add(even, q_mul(challenge, q_sub(odd, even)));
  endfunction

  // g at x from round_coef, Horner
  function automatic word_t round_poly_at(word_t x);
    word_t value;
    value = round_coef[4];
    for (int k = 3; k >= 0; k--) value = q_add(q_mul(value, x), round_coef[k]);
    return value;
  endfunction

  // standard gate on q_L, q_R, q_O, q_M, q_C, a, b, c
  function automatic word_t gate_value();
    word_t value;
    value = q_mul(q_mul(final_seen[3], final_seen[5]), final_seen[6]);
    value = q_add(value, q_mul(final_seen[0], final_seen[5]));
    value = q_add(value, q_mul(final_seen[1], final_seen[6]));
    value = q_add(value, q_mul(final_seen[2], final_seen[7]));
    return q_add(value, final_seen[4]);
  endfunction

  function automatic word_t eq_tau_r();
    word_t one;
    word_t value;
    word_t term;
    one   = 128'd1;
    value = one;
    for (int k = 0; k < case_n; k++) begin
      term  = q_add(q_mul(q_sub(one, tau_sent[k]), q_sub(one, chal_sent[k])),
                    q_mul(tau_sent[k], chal_sent[k]));
      value = q_mul(value, term);
    end
    return value;
  endfunction

  function automatic word_t zero_limbs_as_p(word_t w);
    word_t result;
    result = w;
    for (int k = 0; k < 4; k++) begin
      if (result[32*k +: 31] == 31'd0) result[32*k +: 31] = PRIME;
    end
    return result;
  endfunction

  // ignored bits set and zero limbs written as p, at random
  function automatic word_t dirty_word(word_t w);
    word_t       result;
    logic [31:0] draw;
    result = w;
    for (int k = 0; k < 4; k++) begin
      draw = rand32();
      if (draw[0] && result[32*k +: 31] == 31'd0) result[32*k +: 31] = PRIME;
      if (draw[1]) result[32*k+31] = 1'b1;
    end
    return result;
  endfunction

  function automatic word_t input_word(word_t w);
    return (dirty_inputs != 0) ? dirty_word(w) : w;
  endfunction

  function automatic beat_t input_beat(beat_t b);
    return {input_word(b[255:128]), input_word(b[127:0])};
  endfunction

  // ==========================================================================
  // Stream order
  // ==========================================================================

  // global row of sin_ beat b of a table with 2^m rows
  function automatic int beat_row(int b, int m);
    int rows_per_lane;
    if (m <= 2) return b / 4;
    rows_per_lane = 1 << (m - 2);
    return ((b / 8) % 4) * rows_per_lane + 2 * (b / 32) + (b / 4) % 2;
  endfunction

  // global row of the next table carried by sout_ beat b of a fold over 2^m rows
  function automatic int sout_row(int b, int m);
    return ((b / 4) % 4) * (1 << (m - 3)) + b / 16;
  endfunction

  function automatic beat_t next_table_beat(int b, int m);
    int row;
    int pair;
    row  = beat_row(b, m);
    pair = b % 4;
    return {next_rows[row][2*pair+1], next_rows[row][2*pair]};
  endfunction

  function automatic void decode_table(int m);
    int row;
    int pair;
    for (int b = 0; b < (4 << m); b++) begin
      row  = beat_row(b, m);
      pair = b % 4;
      cur_rows[row][2*pair]   = canonical(case_table[b][127:0]);
      cur_rows[row][2*pair+1] = canonical(case_table[b][255:128]);
    end
  endfunction

  // ==========================================================================
  // Vector files
  // ==========================================================================

  function automatic string vector_file(string name);
    return {vector_dir, "/", name, ".hex"};
  endfunction

  task automatic load_images();
    for (int k = 0; k < 512; k++) ucode_image[k] = 32'hdead_0001;
    for (int k = 0; k < 3; k++) entry_image[k] = 32'hffff_ffff;
    $readmemh(vector_file("ucode"), ucode_image, 0, 511);
    $readmemh(vector_file("entries"), entry_image, 0, 2);
    ucode_last = 0;
    for (int k = 0; k < 512; k++) begin
      if (ucode_image[k] == 32'hdead_0001) begin
        fail($sformatf("ucode.hex is short or missing at line %0d", k));
        break;
      end
      if (ucode_image[k] != 32'd0) ucode_last = k;
    end
    for (int k = 0; k < 3; k++) begin
      if (entry_image[k] > 32'd511) fail($sformatf("entries.hex line %0d is missing or out of range", k));
    end
  endtask

  function automatic bit word_read_ok(word_t w);
    return w != '1;
  endfunction

  task automatic load_case(input string name);
    logic [31:0] meta [0:0];
    int          beats;
    case_name = name;
    meta[0]   = 32'hffff_ffff;
    $readmemh(vector_file({name, "_meta"}), meta, 0, 0);
    case_n = int'(meta[0]);
    if (case_n < 1 || case_n > MAX_VARS) begin
      fail($sformatf("case %s: meta file missing or n = %0d out of the bench's range", name, case_n));
      case_n = 1;
      return;
    end

    for (int k = 0; k < MAX_VARS; k++) case_tau[k] = '1;
    $readmemh(vector_file({name, "_tau"}), case_tau, 0, case_n - 1);
    case_tau_zero = 1'b0;
    for (int k = 0; k < case_n; k++) begin
      if (!word_read_ok(case_tau[k])) fail($sformatf("case %s: tau file short", name));
      if (k > 0 && canonical(case_tau[k]) == '0) case_tau_zero = 1'b1;
    end

    // a zero tau case takes no table and gives no coefficient
    if (case_tau_zero) return;

    beats = 4 << case_n;
    for (int k = 0; k < beats; k++) case_table[k] = '1;
    for (int k = 0; k < MAX_VARS; k++) case_chal[k] = '1;
    for (int k = 0; k < 5 * MAX_VARS; k++) case_coef[k] = '1;
    for (int k = 0; k < 8; k++) case_final[k] = '1;
    $readmemh(vector_file({name, "_table"}), case_table, 0, beats - 1);
    $readmemh(vector_file({name, "_chal"}), case_chal, 0, case_n - 1);
    $readmemh(vector_file({name, "_coef"}), case_coef, 0, 5 * case_n - 1);
    $readmemh(vector_file({name, "_final"}), case_final, 0, 7);
    if (case_table[beats-1] == '1) fail($sformatf("case %s: table file short", name));
    if (!word_read_ok(case_chal[case_n-1])) fail($sformatf("case %s: challenge file short", name));
    if (!word_read_ok(case_coef[5*case_n-1])) fail($sformatf("case %s: coefficient file short", name));
    if (!word_read_ok(case_final[7])) fail($sformatf("case %s: final file short", name));
  endtask

  // ==========================================================================
  // Core-domain monitors
  // ==========================================================================

  function automatic void sin_transfer();
    note_progress();
    if (!sin_open) begin
      fail($sformatf("port sin_: beat %0d taken when no beat was due", sin_count));
      return;
    end
    sin_count++;
    if (sin_count > sin_due) fail($sformatf("port sin_: beat %0d taken beyond the %0d due", sin_count, sin_due));
  endfunction

  function automatic void tr_in_transfer();
    note_progress();
    if (!tr_in_open) begin
      fail($sformatf("port tr_in: word %0d taken when no word was due", tr_in_count));
      return;
    end
    if (tr_in_count < 2 * MAX_VARS) tr_in_cycle[tr_in_count] = core_cycle;
    tr_in_count++;
    if (tr_in_count > tr_in_due) fail($sformatf("port tr_in: word %0d taken beyond the %0d due", tr_in_count, tr_in_due));
  endfunction

  function automatic void round_complete(int round);
    word_t at_zero;
    word_t at_one;
    at_zero = round_coef[0];
    at_one  = round_coef[0];
    for (int k = 1; k < 5; k++) at_one = q_add(at_one, round_coef[k]);
    if (q_add(at_zero, at_one) != sb_claim)
      fail($sformatf("round %0d port tr_out: g(0) + g(1) = %h, claim from the last round %h", round,
                     q_add(at_zero, at_one), sb_claim));
    sb_claim = round_poly_at(chal_sent[round-1]);
  endfunction

  function automatic void final_check();
    word_t expected;
    expected = q_mul(eq_tau_r(), gate_value());
    if (expected != sb_claim)
      fail($sformatf("round %0d port tr_out: g_n(r_n) = %h, eq(tau, r) C(final values) = %h", case_n,
                     sb_claim, expected));
  endfunction

  function automatic void tr_out_transfer(word_t w);
    int round;
    int index;
    note_progress();
    tr_out_count++;
    if (!is_canonical(w)) fail($sformatf("port tr_out: word %0d not canonical: %h", sb_words, w));
    if (sb_mode == SB_LENIENT) return;
    if (sb_mode == SB_IDLE) begin
      fail($sformatf("port tr_out: word %h sent with no instance running", w));
      return;
    end
    if (expect_tau_zero) begin
      fail($sformatf("port tr_out: word %h sent after a zero tau coordinate", w));
      return;
    end
    if (sb_words >= 5 * case_n + 8) begin
      fail($sformatf("port tr_out: word %0d sent beyond the instance's last: %h", sb_words, w));
      return;
    end

    if (sb_words < 5 * case_n) begin
      round = sb_words / 5 + 1;
      index = sb_words % 5;
      coef_cycle[sb_words] = core_cycle;
      if (check_coef && w != case_coef[sb_words])
        fail($sformatf("MISMATCH case %s round %0d port tr_out word %0d (c%0d): got %h expected %h",
                       case_name, round, sb_words, index, w, case_coef[sb_words]));
      round_coef[index] = canonical(w);
      if (index == 4) round_complete(round);
    end else begin
      index = sb_words - 5 * case_n;
      if (w != case_final[index])
        fail($sformatf("MISMATCH case %s final port tr_out word %0d (column %0d): got %h expected %h",
                       case_name, sb_words, index, w, case_final[index]));
      final_seen[index] = canonical(w);
      if (index == 7) final_check();
    end
    sb_words++;
  endfunction

  function automatic void sout_transfer(beat_t beat);
    int    row;
    int    column;
    word_t got;
    word_t expected;
    note_progress();
    for (int half = 0; half < 2; half++) begin
      got = (half == 1) ? beat[255:128] : beat[127:0];
      if (!is_canonical(got)) fail($sformatf("port sout_: word %0d not canonical: %h", 2 * sout_count + half, got));
    end
    if (sb_mode == SB_LENIENT) return;
    if (sb_mode == SB_IDLE || sout_count >= sout_due || tr_in_count <= case_n) begin
      fail($sformatf("port sout_: beat %0d sent when none was due", sout_count));
      return;
    end

    row = sout_row(sout_count, case_n);
    for (int half = 0; half < 2; half++) begin
      column   = 2 * (sout_count % 4) + half;
      got      = (half == 1) ? beat[255:128] : beat[127:0];
      expected = fold_value(cur_rows[2*row][column], cur_rows[2*row+1][column], chal_sent[0]);
      if (got != expected)
        fail($sformatf("MISMATCH case %s round 1 port sout_ word %0d (row %0d column %0d): got %h expected %h",
                       case_name, 2 * sout_count + half, row, column, got, expected));
      next_rows[row][column] = got;
    end
    sout_count++;
  endfunction

  always @(posedge core_clk) begin : core_monitor
    bit quiet;
    bit grace;
    core_cycle++;
    quiet = !core_rst_n && core_reset_age >= GRACE;
    grace = !core_rst_n && core_reset_age < GRACE;
    core_reset_age = core_rst_n ? 0 : core_reset_age + 1;

    if (quiet) begin
      if (sin_ready)    fail("port sin_: sin_ready high during core reset");
      if (tr_in_ready)  fail("port tr_in: tr_in_ready high during core reset");
      if (sout_valid)   fail("port sout_: sout_valid high during core reset");
      if (tr_out_valid) fail("port tr_out: tr_out_valid high during core reset");
    end

    if (!grace) begin
      if (sin_valid && sin_ready)     sin_transfer();
      if (tr_in_valid && tr_in_ready) tr_in_transfer();
      if (tr_out_valid && tr_out_ready) begin
        note_progress();
        tr_out_word = tr_out_data;
        -> tr_out_taken;
      end
      if (sout_valid && sout_ready) begin
        note_progress();
        sout_beat = sout_data;
        -> sout_taken;
      end
    end

    if (core_cycle - progress_cycle > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d core cycles", PROGRESS_LIMIT));
      progress_cycle = core_cycle;
    end
  end

  // The output checks run in blocks of their own, in the same time step, because the simulator
  // clears the locals of every function that a block calls on each of the block's events.
  always @(tr_out_taken) tr_out_transfer(tr_out_word);

  always @(sout_taken) sout_transfer(sout_beat);

  // output back-pressure
  task automatic drive_readies();
    if (ports_forced) begin
      sout_ready   <= 1'b1;
      tr_out_ready <= 1'b1;
    end else begin
      sout_ready   <= !chance(sout_stall_pct);
      tr_out_ready <= !tr_out_hold && !chance(tr_out_stall_pct);
    end
  endtask

  // Without stalls the readies follow ports_forced and tr_out_hold alone, and the driver sleeps
  // until one of them changes. A change between an edge and its drive point is driven at that
  // drive point, and any other at the next one.
  initial begin : ready_driver
    bit forced_driven;
    bit hold_driven;
    forever begin
      @(posedge core_clk);
      #(DRIVE_NS);
      forced_driven = ports_forced;
      hold_driven   = tr_out_hold;
      drive_readies();
      while (sout_stall_pct <= 0 && tr_out_stall_pct <= 0) begin
        do @(ports_forced or tr_out_hold);
        while (ports_forced == forced_driven && tr_out_hold == hold_driven);
        if ($realtime - core_edge_ns > DRIVE_NS - 0.0005) break;
        #(core_edge_ns + DRIVE_NS - $realtime);
        forced_driven = ports_forced;
        hold_driven   = tr_out_hold;
        drive_readies();
      end
    end
  end

  // ==========================================================================
  // AHB-Lite monitor
  // ==========================================================================

  always @(posedge fabric_clk) begin : ahb_monitor
    fabric_edge_ns = $realtime;
    if (!fabric_rst_n) begin
      if (fabric_reset_age >= GRACE && (!ahb_hreadyout || ahb_hresp))
        fail("port ahb_: slave not idle (hreadyout high, OKAY) during fabric reset");
      fabric_reset_age++;
      ahb_error_pending = 1'b0;
    end else begin
      fabric_reset_age = 0;
      if (ahb_error_pending) begin
        if (!(ahb_hresp && ahb_hreadyout)) fail("port ahb_: ERROR response not completed in its second cycle");
        ahb_error_pending = 1'b0;
      end else if (ahb_hresp && !ahb_hreadyout) begin
        ahb_error_pending = 1'b1;
      end else if (ahb_hresp) begin
        fail("port ahb_: one-cycle ERROR response");
      end
      if (!ahb_dphase && ahb_hresp) fail("port ahb_: ERROR with no transfer in its data phase");
      if (ahb_idle_dphase && !ahb_hreadyout) fail("port ahb_: wait state in the data phase of an IDLE transfer");
    end
    ahb_idle_dphase = fabric_rst_n && ahb_hsel && ahb_htrans == HTRANS_IDLE && ahb_hreadyout;
  end

`ifdef REQUEST_PATH_DELAY
  // ==========================================================================
  // Request path
  // ==========================================================================

  // The crossing bounds the request's path from the slave to the core half's synchronizer only by
  // its maximum delay, so the fabric_reset_path run forces the core half's input from a copy of
  // the slave's output delayed by that bound on both edges. Verilator holds a process on an
  // intra-assignment delay and gives a force a new value only when it is executed again, so each
  // edge is carried by a process of its own and forced on arrival. A forced net inside the design
  // has no place in the sign-off bench, so this run is built only with REQUEST_PATH_DELAY defined,
  // by the top's unit tests.
  always @(dut.u_ahb.request) begin
    if (path_delay_on) begin
      if (dut.u_ahb.request === 1'b1) begin
        request_rises++;
        request_rise_ns = $realtime;
        if ($realtime - fabric_edge_ns > 0.0005)
          fail("bench: the slave's request rose off a fabric_clk edge, so the force reaches the slave");
      end
      request_sent_ns.push_back($realtime);
      request_sent.push_back(dut.u_ahb.request);
      fork
        automatic logic value = dut.u_ahb.request;
        #(PATH_DELAY_NS) request_late = value;
      join_none
    end
  end

  always @(request_late) begin
    if (path_delay_on) force dut.u_regs.request = request_late;
  end

  // every edge reaches the synchronizer once, exactly the path delay late
  always @(dut.u_regs.u_sync_request.d) begin
    real  sent_ns;
    logic sent;
    if (path_delay_on) begin
      if (request_sent.size() == 0) begin
        fail($sformatf("bench: core half's request went to %b with no edge at the slave",
                       dut.u_regs.u_sync_request.d));
      end else begin
        sent_ns = request_sent_ns.pop_front();
        sent    = request_sent.pop_front();
        if (dut.u_regs.u_sync_request.d !== sent || $realtime - sent_ns < PATH_DELAY_NS - 0.0005 ||
            $realtime - sent_ns > PATH_DELAY_NS + 0.0005)
          fail($sformatf("bench: core half's request went to %b %0.3f ns after the slave's went to %b",
                         dut.u_regs.u_sync_request.d, $realtime - sent_ns, sent));
      end
    end
  end
`endif

  // ==========================================================================
  // Global watchdog
  // ==========================================================================

  initial begin : watchdog
    string name;
    int    limit_us;
    name     = "";
    void'($value$plusargs("test=%s", name));
    case (name)
      "n12":               limit_us = 1000;
      "fabric_reset_cut":  limit_us = 1600;
`ifdef REQUEST_PATH_DELAY
      "fabric_reset_path": limit_us = 2500;
`endif
      default:             limit_us = 400;
    endcase
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0d us", limit_us));
    $display("BENCH FAIL");
    $finish(0);
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  // each ends at a drive point, DRIVE_NS after an edge
  task automatic core_step();
    @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic fabric_step();
    @(posedge fabric_clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
    #(DRIVE_NS);
  endtask

  task automatic wait_fabric(input int cycles);
    repeat (cycles) @(posedge fabric_clk);
    #(DRIVE_NS);
  endtask

  // Ends at the drive point at which a loop of core_step calls would first see a condition that
  // has just come true.
  task automatic core_catch_up();
    real since;
    since = $realtime - core_edge_ns;
    if (since < DRIVE_NS - 0.0005) #(DRIVE_NS - since);
    else if (since > DRIVE_NS + 0.0005) core_step();
  endtask

  // The waits below end as a loop of core_step calls would, without a wakeup in every cycle.
  task automatic wait_stop();
    if (proof_stop) return;
    @(posedge proof_stop);
    core_catch_up();
  endtask

  task automatic wait_words(input int words);
    if (sb_words >= words || proof_stop) return;
    do @(sb_words or proof_stop);
    while (sb_words < words && !proof_stop);
    core_catch_up();
  endtask

  task automatic wait_start();
    while (!start_issued) core_step();
  endtask

  task automatic wait_hooks();
    while (!hooks_done && !proof_stop) core_step();
  endtask

  function automatic bit at_fabric_drive_point();
    real since;
    since = $realtime - fabric_edge_ns;
    return since > DRIVE_NS - 0.0005 && since < DRIVE_NS + 0.0005;
  endfunction

  // Each access is carried out by the ahb_master process below, so that its code exists once.
  task automatic ahb_request(input int kind, input bit write, input bit select, input logic [11:0] addr,
                             input logic [31:0] wdata, input logic [31:0] wdata_second,
                             input logic [2:0] size, input logic [1:0] trans);
    while (ahb_busy || !fabric_rst_n || !at_fabric_drive_point()) fabric_step();
    ahb_busy             = 1'b1;
    ahb_req_kind         = kind;
    ahb_req_write        = write;
    ahb_req_select       = select;
    ahb_req_addr         = addr;
    ahb_req_wdata        = wdata;
    ahb_req_wdata_second = wdata_second;
    ahb_req_size         = size;
    ahb_req_trans        = trans;
    ahb_pending          = 1'b1;
    wait (!ahb_pending);
    ahb_busy = 1'b0;
  endtask

  task automatic ahb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input logic [1:0] trans,
                              output logic [31:0] rdata, output resp_t resp);
    ahb_request(AHB_SINGLE, write, 1'b1, addr, wdata, 32'd0, size, trans);
    rdata = ahb_rsp_data;
    resp  = ahb_rsp;
  endtask

  task automatic ahb_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    resp_t       resp;
    ahb_transfer(1'b1, addr, data, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
    if (resp != RESP_OKAY) fail($sformatf("port ahb_: write 0x%03h = %h got %s", addr, data, resp_name(resp)));
  endtask

  task automatic ahb_read(input logic [11:0] addr, output logic [31:0] data);
    resp_t resp;
    ahb_transfer(1'b0, addr, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, data, resp);
    if (resp != RESP_OKAY) fail($sformatf("port ahb_: read 0x%03h got %s", addr, resp_name(resp)));
  endtask

  task automatic ahb_expect(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data != expected) fail($sformatf("port ahb_: read 0x%03h = %h, expected %h", addr, data, expected));
  endtask

  task automatic ahb_expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                  input logic [2:0] size, input string reason);
    logic [31:0] unused;
    resp_t       resp;
    ahb_transfer(write, addr, wdata, size, HTRANS_NONSEQ, unused, resp);
    if (resp != RESP_ERROR)
      fail($sformatf("port ahb_: %s 0x%03h (%s) got %s, expected ERROR", write ? "write" : "read", addr,
                     reason, resp_name(resp)));
  endtask

  // retries while the core reset is still seen in the fabric domain
  task automatic ahb_read_settled(input logic [11:0] addr, output logic [31:0] data);
    resp_t resp;
    for (int attempt = 0; attempt < 16; attempt++) begin
      ahb_transfer(1'b0, addr, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, data, resp);
      if (resp == RESP_OKAY) return;
      wait_fabric(4);
    end
    fail($sformatf("port ahb_: read 0x%03h still gets %s long after the resets ended", addr, resp_name(resp)));
  endtask

  // NONSEQ then SEQ, pipelined
  task automatic ahb_burst_write(input logic [11:0] addr, input logic [31:0] first, input logic [31:0] second,
                                 output resp_t first_resp, output resp_t second_resp);
    ahb_request(AHB_BURST, 1'b1, 1'b1, addr, first, second, HSIZE_WORD, HTRANS_NONSEQ);
    first_resp  = ahb_rsp;
    second_resp = ahb_rsp_second;
  endtask

  // address phase that the slave must ignore
  task automatic ahb_ignored_write(input bit select, input logic [1:0] trans, input logic [11:0] addr,
                                   input logic [31:0] data);
    ahb_request(AHB_IGNORED, 1'b1, select, addr, data, 32'd0, HSIZE_WORD, trans);
  endtask

  // ==========================================================================
  // AHB-Lite master process
  // ==========================================================================

  task automatic ahb_address_phase(input logic [11:0] addr, input logic [1:0] trans, input int reset_mark,
                                   inout int cycles, output bit taken);
    logic ready;
    taken      = 1'b0;
    ahb_hsel   <= ahb_req_select;
    ahb_haddr  <= addr;
    ahb_htrans <= trans;
    ahb_hwrite <= ahb_req_write;
    ahb_hsize  <= ahb_req_size;
    do begin
      @(posedge fabric_clk);
      ready = ahb_hreadyout;
      #(DRIVE_NS);
      cycles++;
      if (fabric_reset_count != reset_mark) return;
      if (cycles > AHB_TIMEOUT) begin
        fail($sformatf("port ahb_: address phase at 0x%03h not taken in %0d cycles", addr, AHB_TIMEOUT));
        return;
      end
    end while (!ready);
    taken = 1'b1;
  endtask

  // the caller drives the next address phase, if any, before this is called
  task automatic ahb_data_phase(input logic [31:0] wdata, input int reset_mark, inout int cycles,
                                output logic [31:0] rdata, output resp_t resp);
    logic        ready;
    logic        error;
    logic [31:0] data;
    resp       = RESP_LOST;
    rdata      = '0;
    ahb_hwdata <= wdata;
    ahb_dphase <= 1'b1;
    do begin
      @(posedge fabric_clk);
      ready = ahb_hreadyout;
      error = ahb_hresp;
      data  = ahb_hrdata;
      #(DRIVE_NS);
      cycles++;
      if (fabric_reset_count != reset_mark) return;
      if (cycles > AHB_TIMEOUT) begin
        fail($sformatf("port ahb_: access at 0x%03h hangs (hreadyout low for %0d cycles)", ahb_req_addr,
                       AHB_TIMEOUT));
        return;
      end
    end while (!ready);
    rdata = data;
    resp  = error ? RESP_ERROR : RESP_OKAY;
  endtask

  initial begin : ahb_master
    int          cycles;
    int          reset_mark;
    bit          taken;
    logic [31:0] unused;
    forever begin
      wait (ahb_pending);
      reset_mark     = fabric_reset_count;
      cycles         = 0;
      ahb_rsp        = RESP_LOST;
      ahb_rsp_second = RESP_LOST;
      ahb_rsp_data   = '0;
      ahb_address_phase(ahb_req_addr, ahb_req_trans, reset_mark, cycles, taken);
      if (taken) begin
        case (ahb_req_kind)
          AHB_SINGLE: begin
            ahb_hsel   <= 1'b0;
            ahb_htrans <= HTRANS_IDLE;
            ahb_data_phase(ahb_req_wdata, reset_mark, cycles, ahb_rsp_data, ahb_rsp);
            if (ahb_req_write && ahb_rsp == RESP_OKAY && ahb_rsp_data !== 32'd0) begin
              fail($sformatf("port ahb_: hrdata %08h in the OKAY response to a write at 0x%03h",
                             ahb_rsp_data, ahb_req_addr));
            end
          end
          AHB_BURST: begin
            ahb_haddr  <= ahb_req_addr + 12'd4;
            ahb_htrans <= HTRANS_SEQ;
            ahb_data_phase(ahb_req_wdata, reset_mark, cycles, unused, ahb_rsp);

            // a reset in the first beat leaves the idle bus to the reset
            if (fabric_reset_count == reset_mark) begin
              ahb_hsel   <= 1'b0;
              ahb_htrans <= HTRANS_IDLE;
              ahb_data_phase(ahb_req_wdata_second, reset_mark, cycles, unused, ahb_rsp_second);
            end
          end
          default: begin
            ahb_hsel   <= 1'b0;
            ahb_htrans <= HTRANS_IDLE;
            ahb_hwdata <= ahb_req_wdata;
            wait_fabric(4);
            ahb_rsp = RESP_OKAY;
          end
        endcase
      end
      if (fabric_reset_count == reset_mark) ahb_dphase <= 1'b0;
      if (ahb_rsp != RESP_LOST && (ahb_req_kind != AHB_BURST || ahb_rsp_second != RESP_LOST)) begin
        ahb_last_cycles = cycles;
        note_progress();
      end
      ahb_pending = 1'b0;
    end
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic hold_reset(input int core_edges, input int fabric_edges);
    fork
      repeat (core_edges) @(posedge core_clk);
      repeat (fabric_edges) @(posedge fabric_clk);
    join
  endtask

  // valids high with junk and readies high, so that any transfer shows
  task automatic probe_ports();
    core_step();
    probe_ports_now();
  endtask

  task automatic probe_ports_now();
    sin_valid    <= 1'b1;
    sin_data     <= junk_beat();
    sin_open     <= 1'b0;
    tr_in_valid  <= 1'b1;
    tr_in_data   <= junk_word();
    tr_in_open   <= 1'b0;
    ports_forced = 1'b1;
  endtask

  task automatic release_ports();
    core_step();
    sin_valid    <= 1'b0;
    tr_in_valid  <= 1'b0;
    sin_open     <= 1'b0;
    tr_in_open   <= 1'b0;
    ports_forced = 1'b0;
  endtask

  task automatic power_up(input int core_edges, input int fabric_edges);
    fork
      begin
        repeat (core_edges) @(posedge core_clk);
        #(rand_range(50, 800) / 1000.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (fabric_edges) @(posedge fabric_clk);
        #(rand_range(50, 1800) / 1000.0);
        fabric_rst_n = 1'b1;
      end
    join
    wait_fabric(16);
    note_clocks();
  endtask

  // Asserted at the caller's time and released at a fabric drive point, so that an access can
  // start in the first cycle after. The probe starts with the reset, inside its grace edges.
  task automatic core_reset_pulse(input int core_edges, input int fabric_edges);
    core_rst_n   = 1'b0;
    proof_stop   = 1'b1;
    proof_killed = 1'b1;
    if (proof_result == PROOF_RUNNING) proof_result = PROOF_KILLED;
    sb_mode     = SB_IDLE;
    tr_out_hold = 1'b0;
    probe_ports_now();
    hold_reset(core_edges, fabric_edges);
    fabric_step();
    core_rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input int fabric_edges, input int core_edges);
    fabric_rst_n = 1'b0;
    fabric_reset_count++;
    ahb_hsel     <= 1'b0;
    ahb_htrans   <= HTRANS_IDLE;
    ahb_dphase   <= 1'b0;
    hold_reset(core_edges, fabric_edges);
    fabric_step();
    fabric_rst_n = 1'b1;
  endtask

  // engine idle, registers at reset values, no port transfer
  task automatic check_after_core_reset(input resp_t first_resp, input int first_num_vars);
    logic [31:0] data;
    wait_core(200);
    ahb_read_settled(REG_STATUS, data);
    if (data != 32'd0) fail($sformatf("STATUS = %h after a core reset, expected 0 (no instance started)", data));
    ahb_expect(REG_NUM_VARS, (first_resp == RESP_OKAY) ? first_num_vars : 0);
    ahb_expect(REG_ENTRY_EVAL1, 32'd0);
    ahb_expect(REG_ENTRY_EVAL, 32'd0);
    ahb_expect(REG_ENTRY_FOLD, 32'd0);
    ahb_expect(REG_STAT_ROUND, 32'd0);
    ahb_expect(REG_STAT_CYCLES, 32'd0);
    wait_core(50);
    release_ports();
  endtask

  // ==========================================================================
  // Configuration
  // ==========================================================================

  task automatic load_ucode();
    for (int k = 0; k <= ucode_last; k++) ahb_write(REG_UCODE + 12'(4 * k), ucode_image[k]);
  endtask

  task automatic configure(input int n);
    ahb_write(REG_NUM_VARS, n);
    ahb_write(REG_ENTRY_EVAL1, entry_image[0]);
    ahb_write(REG_ENTRY_EVAL, entry_image[1]);
    ahb_write(REG_ENTRY_FOLD, entry_image[2]);
    ahb_write(REG_STAT_ROUND, opt_stat_round);
  endtask

  task automatic default_options();
    opt_hold_tau     = 1'b0;
    opt_busy_checks  = 1'b0;
    opt_abort_cycles = -1;
    opt_zero_tau1    = 1'b0;
    opt_zero_as_p    = 1'b0;
    opt_poll         = 1'b0;
    opt_stat_round   = 0;
    opt_abort_word   = -1;
    opt_hold_word    = -1;
    opt_hold_cycles  = 0;
    opt_abort_coefs  = -1;
  endtask

  // ==========================================================================
  // Instance preparation
  // ==========================================================================

  task automatic prepare_instance();
    word_t value;
    expect_tau_zero = 1'b0;
    for (int k = 0; k < case_n; k++) begin
      value = case_tau[k];
      if (k == 0 && opt_zero_tau1) value = '0;
      if (opt_zero_as_p) value = zero_limbs_as_p(value);
      tau_send[k] = value;
      tau_sent[k] = canonical(value);
      if (k > 0 && tau_sent[k] == '0) expect_tau_zero = 1'b1;
      chal_sent[k] = canonical(case_chal[k]);
    end
    check_coef = !opt_zero_tau1;

    if (expect_tau_zero) begin
      sin_due   = 0;
      tr_in_due = case_n;
    end else begin
      tr_in_due = 2 * case_n;
      sin_due   = (case_n <= STREAM_ABOVE) ? (4 << case_n) : 0;
      for (int m = case_n; m > STREAM_ABOVE; m--) sin_due += 2 * (4 << m);
    end
    sout_due = (!expect_tau_zero && case_n > SOUT_ABOVE) ? (4 << (case_n - 1)) : 0;
    if (sout_due > 0) decode_table(case_n);

    sin_count   = 0;
    tr_in_count = 0;
    sout_count  = 0;
    sb_words    = 0;
    sb_claim    = '0;
  endtask

  // ==========================================================================
  // Stream and transcript drivers
  // ==========================================================================

  function automatic int pick_gap(int percent);
    return chance(percent) ? rand_range(1, 6) : 0;
  endfunction

  task automatic send_sin(input beat_t beat, output bit stopped);
    int   gap;
    logic taken;
    stopped = 1'b0;
    gap     = pick_gap(sin_gap_pct);
    if (gap > 0) begin
      sin_valid <= 1'b0;
      repeat (gap) begin
        core_step();
        if (proof_stop) begin
          stopped = 1'b1;
          return;
        end
      end
    end
    sin_valid <= 1'b1;
    sin_data  <= beat;
    do begin
      @(posedge core_clk);
      taken = sin_ready;
      #(DRIVE_NS);
      if (proof_stop) begin
        stopped = 1'b1;
        return;
      end
    end while (!taken);
  endtask

  task automatic send_tr(input word_t word, output bit stopped);
    int   gap;
    logic taken;
    stopped = 1'b0;
    gap     = pick_gap(tr_in_gap_pct);
    if (gap > 0) begin
      tr_in_valid <= 1'b0;
      repeat (gap) begin
        core_step();
        if (proof_stop) begin
          stopped = 1'b1;
          return;
        end
      end
    end
    tr_in_valid <= 1'b1;
    tr_in_data  <= word;
    do begin
      @(posedge core_clk);
      taken = tr_in_ready;
      #(DRIVE_NS);
      if (proof_stop) begin
        stopped = 1'b1;
        return;
      end
    end while (!taken);
  endtask

  task automatic send_pass(input int m, input bit from_sout, output bit stopped);
    beat_t beat;
    stopped = 1'b0;
    for (int b = 0; b < (4 << m); b++) begin
      beat = from_sout ? next_table_beat(b, m) : case_table[b];
      send_sin(input_beat(beat), stopped);
      if (stopped) return;
    end
  endtask

  // junk stays valid until the instance ends, and taking it is an error
  task automatic sin_junk();
    sin_open  <= 1'b0;
    sin_valid <= 1'b1;
    sin_data  <= junk_beat();
    wait_stop();
  endtask

  task automatic tr_in_junk();
    tr_in_open  <= 1'b0;
    tr_in_valid <= 1'b1;
    tr_in_data  <= junk_word();
    wait_stop();
  endtask

  task automatic drive_sin();
    bit stopped;
    int round;
    core_step();
    while (!start_issued && !proof_stop) core_step();
    if (proof_stop) return;
    if (expect_tau_zero) begin
      sin_junk();
      return;
    end

    sin_open <= 1'b1;
    if (case_n <= STREAM_ABOVE) begin
      send_pass(case_n, 1'b0, stopped);
      if (stopped) return;
    end else begin
      round = 1;
      for (int m = case_n; m > STREAM_ABOVE; m--) begin
        if (round > 1) begin
          sin_valid <= 1'b0;
          if (sout_count < sout_due && !proof_stop) begin
            do @(sout_count or proof_stop);
            while (sout_count < sout_due && !proof_stop);
            core_catch_up();
          end
          if (proof_stop) return;
        end
        repeat (2) begin
          send_pass(m, round > 1, stopped);
          if (stopped) return;
        end
        round++;
      end
    end
    sin_junk();
  endtask

  task automatic drive_tr_in();
    bit stopped;
    core_step();
    while (!start_issued && !proof_stop) core_step();
    if (opt_hold_tau) wait_hooks();
    if (proof_stop) return;

    tr_in_open <= 1'b1;
    for (int k = 0; k < case_n; k++) begin
      send_tr(input_word(tau_send[k]), stopped);
      if (stopped) return;
    end

    if (!expect_tau_zero) begin
      for (int round = 1; round <= case_n; round++) begin
        tr_in_valid <= 1'b0;
        wait_words(5 * round);
`ifdef REQUEST_PATH_DELAY
        while (challenge_hold && !proof_stop) core_step();
`endif
        if (proof_stop) return;
        send_tr(input_word(case_chal[round-1]), stopped);
        if (stopped) return;
      end
    end
    tr_in_junk();
  endtask

  // ==========================================================================
  // Instance control
  // ==========================================================================

  task automatic wait_status_idle(output logic [31:0] status);
    resp_t resp;
    status = '0;
    for (int poll = 0; poll < 1000; poll++) begin
      while (poll_pause) fabric_step();
      ahb_transfer(1'b0, REG_STATUS, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, status, resp);
      if (proof_killed) return;
      if (resp == RESP_OKAY && !status[STATUS_BUSY]) return;
      if (resp == RESP_ERROR) fail("port ahb_: STATUS read got ERROR");
      wait_fabric(8);
    end
    fail("STATUS.BUSY never fell at the end of the instance");
  endtask

  // background STATUS reads while an instance runs
  task automatic poll_status();
    logic [31:0] status;
    resp_t       resp;
    int          round;
    int          last_round;
    last_round = 0;
    while (!proof_stop) begin
      for (int k = rand_range(16, 48); k > 0 && !proof_stop; k--) fabric_step();
      if (proof_stop) break;
      if (poll_pause || !hooks_done) continue;
      ahb_transfer(1'b0, REG_STATUS, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, status, resp);
      if (proof_stop || resp == RESP_LOST) continue;
      if (resp == RESP_ERROR) begin
        fail("port ahb_: STATUS read during an instance got ERROR");
        continue;
      end
      round = int'(status[12:8]);
      if (sb_words < 5 * case_n && !status[STATUS_BUSY])
        fail($sformatf("STATUS = %h: BUSY low while coefficients are still due", status));
      if (status[STATUS_BUSY] && status[STATUS_DONE]) fail($sformatf("STATUS = %h: BUSY and DONE both set", status));
      if (round > case_n) fail($sformatf("STATUS round %0d beyond n = %0d", round, case_n));
      if (round < last_round) fail($sformatf("STATUS round went back from %0d to %0d", last_round, round));
      last_round = round;
    end
  endtask

  // tr_out_ready held low from word opt_hold_word on, so that words wait in the tr_out buffer
  task automatic hold_tr_out();
    while (sb_words < opt_hold_word && !proof_stop) core_step();
    if (proof_stop) return;
    tr_out_hold = 1'b1;
    for (int k = 0; k < opt_hold_cycles && !proof_stop; k++) core_step();
    tr_out_hold = 1'b0;
  endtask

  // writes that must be refused while BUSY
  task automatic busy_checks();
    logic [31:0] status;
    logic [11:0] word_addr;
    word_addr = REG_UCODE + 12'(4 * entry_image[1]);
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_DONE] || status[STATUS_TAU_ZERO] || status[STATUS_BAD_N])
      fail($sformatf("STATUS = %h just after START, expected BUSY alone", status));
    ahb_expect_error(1'b1, REG_CTRL, CTRL_START, HSIZE_WORD, "START while BUSY");
    ahb_expect_error(1'b1, REG_NUM_VARS, 32'd5, HSIZE_WORD, "NUM_VARS while BUSY");
    ahb_expect_error(1'b1, REG_ENTRY_EVAL1, 32'h1ff, HSIZE_WORD, "ENTRY_EVAL1 while BUSY");
    ahb_expect_error(1'b1, REG_ENTRY_EVAL, 32'h1ff, HSIZE_WORD, "ENTRY_EVAL while BUSY");
    ahb_expect_error(1'b1, REG_ENTRY_FOLD, 32'h1ff, HSIZE_WORD, "ENTRY_FOLD while BUSY");
    ahb_expect_error(1'b1, word_addr, ~ucode_image[entry_image[1]], HSIZE_WORD, "UCODE write while BUSY");
    ahb_expect_error(1'b0, word_addr, 32'd0, HSIZE_WORD, "UCODE read while BUSY");
    ahb_expect_error(1'b0, REG_CTRL, 32'd0, HSIZE_WORD, "CTRL read");
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_BUSY]) fail($sformatf("STATUS = %h: refused accesses ended the instance", status));
  endtask

  task automatic abort_instance();
    logic [31:0] status;
    bit          pending;
    int          delivered;
    pending = tr_out_hold && tr_out_valid;
    ahb_write(REG_CTRL, CTRL_ABORT);
    sb_mode     = SB_LENIENT;
    proof_stop  = 1'b1;
    core_step();
    sin_valid   <= 1'b0;
    tr_in_valid <= 1'b0;

    // A word that waits on tr_out at ABORT must still leave, and the engine stays busy until it has.
    if (tr_out_hold) begin
      wait_core(100);
      ahb_read(REG_STATUS, status);
      note($sformatf("ABORT with a word waiting on tr_out: %0d, STATUS = %h", pending, status));
      if (pending && !status[STATUS_BUSY])
        fail($sformatf("STATUS = %h: idle after ABORT before the word waiting on tr_out has left", status));
      delivered   = tr_out_count;
      tr_out_hold = 1'b0;
    end
    wait_status_idle(status);
    if (pending && tr_out_count == delivered) fail("port tr_out: the word waiting at ABORT was never sent");
    if (status[STATUS_DONE]) fail($sformatf("STATUS = %h after ABORT, DONE must stay 0", status));
    wait_core(20);
    sb_mode = SB_IDLE;
    probe_ports();
    wait_core(300);
    release_ports();
    proof_result = PROOF_ABORTED;
  endtask

  task automatic control_proof();
    logic [31:0] status;
    logic [31:0] unused;
    resp_t       resp;
    sb_mode      = SB_ACTIVE;
    start_cycle  = core_cycle;
    start_issued = 1'b1;
    if (test_name == "workload") $display("FIGURE workload_from_ns %0d", longint'($realtime));
    ahb_transfer(1'b1, REG_CTRL, CTRL_START, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
    if (proof_killed) return;
    if (resp != RESP_OKAY) begin
      fail($sformatf("case %s: START got %s", case_name, resp_name(resp)));
      proof_result = PROOF_FAILED;
      proof_stop   = 1'b1;
      return;
    end
    start_write_cycles = ahb_last_cycles;

    if (opt_busy_checks) busy_checks();
    if (opt_abort_cycles >= 0 || opt_abort_word >= 0 || opt_abort_coefs >= 0) begin
      if (!opt_hold_tau) hooks_done = 1'b1;
      if (opt_abort_word >= 0) begin
        while (sb_words < opt_abort_word && !proof_stop) core_step();
        tr_out_hold = 1'b1;
        for (int k = 0; k < PROGRESS_LIMIT && !tr_out_valid && !proof_stop; k++) core_step();
        wait_core(20);
      end else if (opt_abort_coefs >= 0) begin
        while (sb_words < opt_abort_coefs && !proof_stop) core_step();
      end else begin
        wait_core(opt_abort_cycles);
      end
      if (!proof_killed) abort_instance();
      return;
    end
    hooks_done = 1'b1;

    if (expect_tau_zero) begin
      if (tr_in_count < case_n && !proof_stop) begin
        do @(tr_in_count or proof_stop);
        while (tr_in_count < case_n && !proof_stop);
        core_catch_up();
      end
      if (proof_stop) return;
      wait_status_idle(status);
      if (proof_killed) return;
      if (!status[STATUS_TAU_ZERO] || status[STATUS_BAD_N])
        fail($sformatf("case %s: STATUS = %h after a zero tau coordinate, expected TAU_ZERO", case_name, status));
      wait_core(300);
      proof_result = PROOF_TAU_ZERO;
    end else begin
      wait_words(5 * case_n + 8);
      if (proof_stop) return;
      wait_status_idle(status);
      if (proof_killed) return;
      if (!status[STATUS_DONE] || status[STATUS_TAU_ZERO] || status[STATUS_BAD_N])
        fail($sformatf("case %s: STATUS = %h at the end, expected DONE alone", case_name, status));
      proof_result = PROOF_DONE;
    end
    if (test_name == "workload") $display("FIGURE workload_to_ns %0d", longint'($realtime));
    proof_cycles = core_cycle - start_cycle;
    proof_stop   = 1'b1;
  endtask

  // The instance is run by the proof_runner process below, so that its code exists once.
  task automatic run_proof(input string name);
    proof_request = name;
    proof_pending = 1'b1;
    wait (!proof_pending);
  endtask

  task automatic execute_proof(input string name);
    load_case(name);
    prepare_instance();
    configure(case_n);
    proof_stop   = 1'b0;
    proof_killed = 1'b0;
    hooks_done   = 1'b0;
    proof_result = PROOF_RUNNING;
    fork
      drive_tr_in();
      drive_sin();
      control_proof();
      begin
        if (opt_poll) poll_status();
      end
      begin
        if (opt_hold_word >= 0) hold_tr_out();
      end
    join
    start_issued = 1'b0;
    if (proof_killed) begin
      note($sformatf("case %s: stopped by a core reset", name));
      return;
    end

    core_step();
    sin_valid   <= 1'b0;
    tr_in_valid <= 1'b0;
    sin_open    <= 1'b0;
    tr_in_open  <= 1'b0;
    sb_mode     = SB_IDLE;
    if (proof_result == PROOF_DONE || proof_result == PROOF_TAU_ZERO) begin
      if (sin_count != sin_due) fail($sformatf("case %s port sin_: %0d beats taken, %0d due", name, sin_count, sin_due));
      if (tr_in_count != tr_in_due)
        fail($sformatf("case %s port tr_in: %0d words taken, %0d due", name, tr_in_count, tr_in_due));
      if (sout_count != sout_due)
        fail($sformatf("case %s port sout_: %0d beats sent, %0d due", name, sout_count, sout_due));
      proofs_done++;
      if (proof_result == PROOF_DONE)
        note($sformatf("case %s (n = %0d): done in %0d core cycles, START write %0d fabric cycles", name, case_n,
                       proof_cycles, start_write_cycles));
      else
        note($sformatf("case %s (n = %0d): tau zero in %0d core cycles", name, case_n, proof_cycles));
    end else if (proof_result == PROOF_ABORTED) begin
      note($sformatf("case %s: aborted", name));
    end
  endtask

  initial begin : proof_runner
    forever begin
      wait (proof_pending);
      execute_proof(proof_request);
      proof_pending = 1'b0;
    end
  end

  task automatic expect_done(input string name);
    if (proof_result != PROOF_DONE) fail($sformatf("case %s did not complete", name));
  endtask

  // ==========================================================================
  // Interrupted instances
  // ==========================================================================

  task automatic core_reset_during(input string name, input int delay, input int core_edges, input int fabric_edges);
    resp_t       first_resp;
    resp_t       resp;
    logic [31:0] unused;
    fork
      run_proof(name);
      begin
        wait_start();
        wait_core(delay);
        note($sformatf("core reset %0d core cycles into case %s", delay, name));
        fork
          core_reset_pulse(core_edges, fabric_edges);
          begin
            wait_fabric(8);
            ahb_transfer(1'b0, REG_ID, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
            if (!core_rst_n && resp != RESP_ERROR)
              fail($sformatf("port ahb_: read of ID during core reset got %s, expected ERROR", resp_name(resp)));
          end
        join
        ahb_transfer(1'b1, REG_NUM_VARS, 32'd3, HSIZE_WORD, HTRANS_NONSEQ, unused, first_resp);
        if (first_resp == RESP_LOST) fail("port ahb_: first access after core reset lost");
        check_after_core_reset(first_resp, 3);
      end
    join
  endtask

  task automatic fabric_reset_during(input string name, input int delay, input int fabric_edges, input int core_edges);
    resp_t       resp;
    logic [31:0] unused;
    logic [31:0] value;
    fork
      run_proof(name);
      begin
        wait_start();
        wait_hooks();
        wait_core(delay);
        for (int k = 0; k < 400 && !ahb_dphase; k++) fabric_step();
        note($sformatf("fabric reset %0d core cycles into case %s, access in flight: %0d", delay, name, ahb_dphase));
        poll_pause = 1'b1;
        fabric_reset_pulse(fabric_edges, core_edges);
        value = 32'(rand_range(1, 31));
        ahb_transfer(1'b1, REG_STAT_ROUND, value, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
        if (resp != RESP_OKAY) fail($sformatf("port ahb_: first access after fabric reset got %s", resp_name(resp)));
        ahb_expect(REG_STAT_ROUND, value);
        ahb_expect(REG_ID, ID_VALUE);
        poll_pause = 1'b0;
      end
    join
    expect_done(name);
  endtask

  task automatic both_resets_during(input string name, input int delay);
    resp_t       first_resp;
    logic [31:0] unused;
    int          offset_ps;
    bit          core_first;
    offset_ps  = rand_range(0, 20000);
    core_first = rand32() % 2 == 0;
    fork
      run_proof(name);
      begin
        wait_start();
        wait_hooks();
        wait_core(delay);
        note($sformatf("both resets %0d core cycles into case %s, %s first by %0d ps", delay, name,
                       core_first ? "core" : "fabric", offset_ps));
        fork
          begin
            if (!core_first) #(offset_ps / 1000.0);
            core_reset_pulse(RESET_CORE_MIN, RESET_FABRIC_MIN);
          end
          begin
            if (core_first) #(offset_ps / 1000.0);
            fabric_reset_pulse(RESET_FABRIC_MIN, RESET_CORE_MIN);
          end
        join
        ahb_transfer(1'b1, REG_NUM_VARS, 32'd3, HSIZE_WORD, HTRANS_NONSEQ, unused, first_resp);
        if (first_resp == RESP_LOST) fail("port ahb_: first access after both resets lost");
        check_after_core_reset(first_resp, 3);
      end
    join
  endtask

  // core reset in fabric cycle k of a write to CTRL.START
  task automatic start_trial(input int k, output resp_t resp);
    logic [31:0] unused;
    configure(1);
    sb_mode      = SB_LENIENT;
    proof_result = PROOF_RUNNING;
    core_step();
    tr_in_valid  <= 1'b1;
    tr_in_data   <= case_tau[0];
    tr_in_open   <= 1'b1;
    tr_in_due    = 1 << 30;

    // the address phase is driven now, and the reset falls inside fabric cycle k
    fabric_step();
    fork
      ahb_transfer(1'b1, REG_CTRL, CTRL_START, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
      begin
        wait_fabric(k);
        #(rand_range(50, 1750) / 1000.0);
        core_reset_pulse(RESET_CORE_MIN, RESET_FABRIC_MIN);
      end
    join
    if (resp == RESP_LOST) fail($sformatf("START trial %0d: response lost", k));
    check_after_core_reset(RESP_ERROR, 0);
  endtask

  // ==========================================================================
  // Fabric reset across an access
  // ==========================================================================

  function automatic logic [11:0] entry_word_addr();
    return REG_UCODE + 12'(4 * entry_image[1]);
  endfunction

  function automatic logic [11:0] spare_addr();
    return REG_UCODE + 12'(4 * CUT_SPARE_WORD);
  endfunction

  function automatic cut_t single_cut(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                      input logic [11:0] idle_addr, input logic [31:0] idle_wdata);
    cut_t cut;
    cut.kind         = AHB_SINGLE;
    cut.write        = write;
    cut.addr         = addr;
    cut.wdata        = wdata;
    cut.wdata_second = 32'd0;
    cut.error        = 1'b0;
    cut.idle_addr    = idle_addr;
    cut.idle_wdata   = idle_wdata;
    return cut;
  endfunction

  function automatic cut_t error_cut(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                     input logic [11:0] idle_addr, input logic [31:0] idle_wdata);
    cut_t cut;
    cut       = single_cut(write, addr, wdata, idle_addr, idle_wdata);
    cut.error = 1'b1;
    return cut;
  endfunction

  function automatic cut_t burst_cut(input logic [11:0] addr, input logic [31:0] first, input logic [31:0] second,
                                     input logic [11:0] idle_addr, input logic [31:0] idle_wdata);
    cut_t cut;
    cut              = single_cut(1'b1, addr, first, idle_addr, idle_wdata);
    cut.kind         = AHB_BURST;
    cut.wdata_second = second;
    return cut;
  endfunction

  function automatic string cut_label(input cut_t cut, input int offset, input int step);
    string where;
    string phase;
    string access;
    if (offset < 0) where = "the address phase";
    else where = $sformatf("data-phase cycle %0d", offset);
    if (step >= 0) phase = $sformatf(" at step %0d (core_clk phase %0d.5/%0d)", step, step % CUT_PHASES, CUT_PHASES);
    else phase = "";
    if (cut.kind == AHB_BURST)
      access = $sformatf("burst write of 0x%03h = %h, 0x%03h = %h", cut.addr, cut.wdata, cut.addr + 12'd4,
                         cut.wdata_second);
    else if (cut.write)
      access = $sformatf("write of 0x%03h = %h", cut.addr, cut.wdata);
    else
      access = $sformatf("read of 0x%03h", cut.addr);
    return $sformatf("fabric reset in %s%s of a %s, idle bus at 0x%03h with hwdata %h", where, phase, access,
                     cut.idle_addr, cut.idle_wdata);
  endfunction

  // delay from now to the fall of a swept step, inside the present fabric cycle
  function automatic real phase_delay(input int step);
    real eighth;
    real fall;
    eighth = core_period_ns / CUT_PHASES;
    fall   = core_edge_ns + (step % CUT_PHASES + 0.5) * eighth;
    while (fall < $realtime + 0.005) fall += core_period_ns;
    fall += (step / CUT_PHASES) * core_period_ns;
    if (fall > fabric_edge_ns + fabric_period_ns - 0.05)
      fail($sformatf("bench: phase step %0d falls %0.3f ns after the fabric edge, outside the cycle", step,
                     fall - fabric_edge_ns));
    return fall - $realtime;
  endfunction

  // The master is in reset as well, so it shows an IDLE transfer with hwrite set, at another
  // address and with other write data. The slave must ignore all of it. The pin holds hreadyout
  // high and hresp low by itself, so they are checked from the first edge, also in an ERROR
  // response.
  task automatic fabric_reset_idle_bus(input logic [11:0] addr, input logic [31:0] wdata, input int fabric_edges);
    fabric_rst_n = 1'b0;
    fabric_reset_count++;
    cut_fall_words = sb_words;
    cut_fall_beats = sin_count;
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= addr;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b1;
    ahb_hsize  <= HSIZE_WORD;
    ahb_hwdata <= wdata;
    ahb_dphase <= 1'b0;

    // Every caller lets the pin fall at least 50 ps before a fabric edge, so the ports are judged
    // 1 ps after the fall without missing an edge.
    #0.001;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("port ahb_: hreadyout %b and hresp %b just after the fabric reset pin fell", ahb_hreadyout,
                     ahb_hresp));
    repeat (fabric_edges) begin
      @(posedge fabric_clk);
      if (ahb_hsel !== 1'b1 || ahb_htrans !== HTRANS_IDLE || ahb_hwrite !== 1'b1 || ahb_hsize !== HSIZE_WORD ||
          ahb_haddr !== addr || ahb_hwdata !== wdata)
        fail("bench: the bus left its IDLE transfer during the fabric reset");
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
        fail($sformatf("port ahb_: hreadyout %b and hresp %b while the fabric reset pin is low", ahb_hreadyout,
                       ahb_hresp));
    end
    fabric_step();
    fabric_rst_n = 1'b1;
  endtask

  // Started at a fabric drive point. The reset falls inside data-phase cycle offset, or inside the
  // address phase for offset -1, at a random time or at a swept step, and the idle bus stays on
  // for a few cycles after it.
  task automatic cut_access(input cut_t cut, input int offset, input int step, output resp_t resp,
                            output resp_t second_resp);
    logic [31:0] unused;
    resp        = RESP_LOST;
    second_resp = RESP_LOST;
    fork
      begin
        if (cut.kind == AHB_BURST) ahb_burst_write(cut.addr, cut.wdata, cut.wdata_second, resp, second_resp);
        else ahb_transfer(cut.write, cut.addr, cut.wdata, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
      end
      begin
        if (step < 0) begin
          wait_fabric(offset + 1);
          #(rand_range(50, 1750) / 1000.0);
        end else begin
          if (offset >= 0) wait_fabric(offset + 1);
          #(phase_delay(step));
        end
        fabric_reset_idle_bus(cut.idle_addr, cut.idle_wdata, RESET_LONG);
      end
    join
    wait_fabric(4);
  endtask

  // An ERROR access ends in a fixed number of cycles, so its response must be seen once the
  // reset falls after them.
  function automatic void check_response(input cut_t cut, input int offset, input int length, input resp_t resp,
                                         input resp_t second_resp, input string label);
    if (cut.error) begin
      if (resp == RESP_OKAY) fail($sformatf("%s: OKAY response, expected ERROR", label));
      if (resp == RESP_LOST && offset >= length)
        fail($sformatf("%s: response lost, although the reset fell after the ERROR response", label));
    end else if (resp == RESP_ERROR || second_resp == RESP_ERROR) begin
      fail($sformatf("%s: ERROR response (%s, %s)", label, resp_name(resp), resp_name(second_resp)));
    end
  endfunction

  // A cut write may land in its own register with its own data, and a completed one must have.
  // A register that changed is written back, so that the next trial starts from known contents.
  task automatic expect_kept(input logic [11:0] addr, input logic [31:0] kept, input logic [31:0] own,
                             input bit may_land, input bit must_land, input string label);
    logic [31:0] data;
    ahb_read(addr, data);
    if (may_land && !must_land) begin
      cut_writes++;
      if (data == own) cut_writes_landed++;
    end
    if (must_land) begin
      if (data != own)
        fail($sformatf("%s: 0x%03h reads %h, expected the completed write's %h", label, addr, data, own));
    end else if (may_land) begin
      if (data != kept && data != own)
        fail($sformatf("%s: 0x%03h reads %h, expected %h or the cut write's %h", label, addr, data, kept, own));
    end else if (data != kept) begin
      fail($sformatf("%s: 0x%03h reads %h, expected %h", label, addr, data, kept));
    end
    if (data != kept) ahb_write(addr, kept);
  endtask

  // Every register and spare word that a host can write. Only the transfer that the reset cut
  // may land, and only once its address phase was taken, that is for offset 0 on. The second beat
  // of a burst is taken only after the first has completed.
  task automatic check_watched(input cut_t cut, input int offset, input resp_t resp, input resp_t second_resp,
                               input string label);
    logic [31:0] own;
    bit          may_land;
    bit          must_land;
    for (int k = 0; k < CUT_WATCHED; k++) begin
      own       = 32'd0;
      may_land  = 1'b0;
      must_land = 1'b0;
      if (cut.write && !cut.error && offset >= 0 && watch_addr[k] == cut.addr) begin
        own       = cut.wdata;
        may_land  = 1'b1;
        must_land = resp == RESP_OKAY;
      end
      if (cut.kind == AHB_BURST && watch_addr[k] == cut.addr + 12'd4) begin
        own       = cut.wdata_second;
        may_land  = resp == RESP_OKAY;
        must_land = second_resp == RESP_OKAY;
      end
      expect_kept(watch_addr[k], watch_value[k], own, may_land, must_land, label);
    end
  endtask

  // The whole program is read back, because a write to one word rewrites its store line. It is
  // loaded again after a miss, so that the next trial starts from the image.
  task automatic expect_program(input string label);
    logic [31:0] data;
    int          missed;
    missed = 0;
    for (int k = 0; k <= ucode_last; k++) begin
      ahb_read(REG_UCODE + 12'(4 * k), data);
      if (data != ucode_image[k]) begin
        if (missed == 0) fail($sformatf("%s: UCODE word %0d reads %h, expected %h", label, k, data, ucode_image[k]));
        missed++;
      end
    end
    if (missed > 0) begin
      note($sformatf("%0d UCODE words changed, program loaded again", missed));
      load_ucode();
    end
  endtask

  // NUM_VARS and the three entry points hold what the test wrote
  task automatic expect_setup_kept(input logic [31:0] num_vars);
    ahb_expect(REG_NUM_VARS, num_vars);
    ahb_expect(REG_ENTRY_EVAL1, entry_image[0]);
    ahb_expect(REG_ENTRY_EVAL, entry_image[1]);
    ahb_expect(REG_ENTRY_FOLD, entry_image[2]);
  endtask

  // longest data phase of an access without a reset, in fabric cycles; the caller passes data
  // that the registers already hold
  task automatic longest_access(input cut_t cut, output int cycles);
    logic [31:0] unused;
    resp_t       resp;
    resp_t       second_resp;
    cycles = 0;
    repeat (4) begin
      if (cut.kind == AHB_BURST) ahb_burst_write(cut.addr, cut.wdata, cut.wdata_second, resp, second_resp);
      else ahb_transfer(cut.write, cut.addr, cut.wdata, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
      if (ahb_last_cycles - 1 > cycles) cycles = ahb_last_cycles - 1;
    end
  endtask

  // The specification allows a cut write to land, and leaves open whether a cut START does. If it
  // does, an instance starts as after any START (BUSY alone, round 0) and waits for tau, and it
  // is ended by ABORT, after which DONE stays 0. A completed START must have started one.
  task automatic cut_trial_idle(input cut_t cut, input int offset, input int step, input int length);
    logic [31:0] status_before;
    logic [31:0] status;
    resp_t       resp;
    resp_t       second_resp;
    bit          start;
    bit          started;
    string       label;
    label = cut_label(cut, offset, step);
    start = cut.write && !cut.error && cut.addr == REG_CTRL && cut.wdata[0] && offset >= 0;
    ahb_read(REG_STATUS, status_before);

    fabric_step();
    cut_access(cut, offset, step, resp, second_resp);
    check_response(cut, offset, length, resp, second_resp, label);

    ahb_read(REG_STATUS, status);
    started = status == 32'(1 << STATUS_BUSY);
    if (start && resp == RESP_LOST) begin
      cut_starts++;
      if (started) cut_starts_landed++;
    end
    if (start && resp == RESP_OKAY && !started)
      fail($sformatf("%s: STATUS reads %h after a completed START, expected %h", label, status, 32'(1 << STATUS_BUSY)));
    else if (!(start && started) && status != status_before)
      fail($sformatf("%s: STATUS reads %h, expected %h", label, status, status_before));

    // any instance, allowed or not, is ended because it would refuse the writes below
    if (status[STATUS_BUSY]) begin
      ahb_write(REG_CTRL, CTRL_ABORT);
      wait_status_idle(status);
      if (status[3:0] != 4'd0) fail($sformatf("%s: STATUS reads %h after ABORT, expected BUSY and DONE low", label, status));
    end

    check_watched(cut, offset, resp, second_resp, label);
  endtask

  // One cut while an instance runs, with ABORT on the idle bus. STAT_ROUND written while BUSY is
  // OKAY and may land, NUM_VARS written while BUSY is an ERROR without effect, cut or not. That
  // ERROR crosses to the core, so its response time is not fixed and a lost one is accepted.
  task automatic cut_while_running(input cut_t cut, input int offset, input string label);
    resp_t resp;
    resp_t second_resp;
    bit    round_write;
    note(label);
    cut_access(cut, offset, -1, resp, second_resp);
    check_response(cut, offset, AHB_TIMEOUT, resp, second_resp, label);
    round_write = cut.write && cut.addr == REG_STAT_ROUND;
    expect_kept(REG_STAT_ROUND, CUT_STAT_ROUND, cut.wdata, round_write && offset >= 0,
                round_write && resp == RESP_OKAY, label);
    expect_kept(REG_NUM_VARS, case_n, 32'd0, 1'b0, 1'b0, label);
  endtask

  // An ABORT that lands stops the words, so BUSY is watched until the instance's last word, or
  // until words are due, and the instance is ended at once if it falls.
  task automatic watch_busy(input int words, input int interval, input string label);
    logic [31:0] status;
    while (sb_words < words && !proof_stop) begin
      ahb_read(REG_STATUS, status);
      if (!status[STATUS_BUSY] && sb_words < words) begin
        fail($sformatf("%s: STATUS = %h, instance ended after %0d of %0d words", label, status, sb_words, words));
        sb_mode      = SB_LENIENT;
        proof_result = PROOF_ABORTED;
        proof_stop   = 1'b1;
      end
      wait_fabric(interval);
    end
  endtask

  // Two cuts into one instance of case n03: in round 1 before its first coefficient, found from
  // STATUS and the instance that the test ran first, and after round 1's coefficients.
  task automatic cut_trial_running(input bit write, input int offset);
    cut_t        cut;
    logic [31:0] status;
    string       label;
    int          window;
    cut            = single_cut(write, write ? REG_STAT_ROUND : REG_STATUS, CUT_WRITE_ROUND, REG_CTRL, CTRL_ABORT);
    label          = {cut_label(cut, offset, -1), " during case n03"};
    opt_stat_round = CUT_STAT_ROUND;
    fork
      run_proof("n03");
      begin
        wait_start();
        wait_hooks();

        // round 1
        status = '0;
        while (status[12:8] == 5'd0 && sb_words == 0 && !proof_stop) ahb_read(REG_STATUS, status);
        window = int'(round1_first_coef - (core_cycle - start_cycle)) - 200;
        wait_core(rand_range(0, (window > 0) ? window : 0));
        fabric_step();
        if (!proof_stop) begin
          cut_while_running(cut, offset, {label, ", round 1"});
          if (cut_fall_words != 0) fail($sformatf("bench: %s, round 1: the reset fell after round 1's coefficients", label));
        end

        // later round
        wait_words(5);
        wait_core(rand_range(0, 400));
        fabric_step();
        if (!proof_stop) cut_while_running(cut, offset, {label, ", after round 1"});

        watch_busy(5 * case_n + 8, 16, label);
      end
    join
    default_options();
    if (proof_result != PROOF_DONE) begin
      fail($sformatf("%s: case n03 did not complete", label));
      return;
    end
    expect_setup_kept(case_n);
  endtask

  // A STATUS read, a STAT_ROUND write and a refused NUM_VARS write cut at every offset while
  // round 1 of case n11 streams its table for the evaluation, spread over the pass. Round 1's coefficients are checked and the instance is
  // then ended by ABORT, because the later rounds would double the run's time.
  task automatic cut_trial_streamed(input int last_offset);
    cut_t  cut;
    string label;
    bit    write;
    int    beats;
    int    cuts;
    int    count;
    opt_stat_round  = CUT_STAT_ROUND;
    opt_abort_coefs = 5;
    cuts            = 3 * (last_offset + 2);
    count           = 0;
    fork
      run_proof("n11");
      begin
        wait_start();
        wait_hooks();
        beats = 4 << case_n;
        for (int k = -1; k <= last_offset; k++) begin
          for (int kind = 0; kind < 3; kind++) begin
            write = kind != 0;
            if (kind == 2) cut = error_cut(1'b1, REG_NUM_VARS, 32'd7, REG_CTRL, CTRL_ABORT);
            else cut = single_cut(write, write ? REG_STAT_ROUND : REG_STATUS, CUT_WRITE_ROUND, REG_CTRL, CTRL_ABORT);
            label = $sformatf("%s during case n11", cut_label(cut, k, -1));
            count++;
            if (sin_count < count * beats / (cuts + 1) && !proof_stop) begin
              do @(sin_count or proof_stop);
              while (sin_count < count * beats / (cuts + 1) && !proof_stop);
              core_catch_up();
            end
            fabric_step();
            if (proof_stop) continue;
            cut_while_running(cut, k, label);
            if (cut_fall_beats >= beats || cut_fall_words != 0)
              fail($sformatf("bench: %s: the reset fell after beat %0d of %0d, not in the evaluation pass", label,
                             cut_fall_beats, beats));
          end
        end
        watch_busy(5, 64, "case n11 after the cuts");
      end
    join
    default_options();
    if (proof_result != PROOF_ABORTED || sb_words != 5) begin
      fail($sformatf("case n11 with fabric resets in round 1: %0d coefficients checked, 5 due", sb_words));
      return;
    end
    expect_setup_kept(case_n);
  endtask

  // ==========================================================================
  // Fabric reset at slower core clocks
  // ==========================================================================

  function automatic logic [11:0] ucode_addr(input int word);
    return REG_UCODE + 12'(4 * word);
  endfunction

  function automatic int ucode_word(input logic [11:0] addr);
    return int'(addr - REG_UCODE) / 4;
  endfunction

  // word number in the upper half and its complement in the lower, so that a moved word shows
  function automatic logic [31:0] store_pattern(input int word);
    return {7'h18, 9'(word), 7'h60, 9'(~word)};
  endfunction

  // The new period starts at the next low phase, so the caller's sweep begins a few edges later.
  task automatic set_core_period(input int period_ps);
    @(posedge core_clk);
    core_period_ps = period_ps;
    core_period_ns = period_ps / 1000.0;
    wait_core(4);
    note_clocks();
  endtask

  // points of the grid that fit in the fabric cycle after its drive point
  function automatic int grid_points();
    return int'($floor((fabric_period_ns - DRIVE_NS - 0.055) * CUT_PHASES / core_period_ns));
  endfunction

  // delay from now to a point of a grid of eighths of the core period, half a step off the core
  // edges, counted from the first point after now
  function automatic real grid_delay(input int point);
    real eighth;
    real fall;
    eighth = core_period_ns / CUT_PHASES;
    fall   = core_edge_ns + 0.5 * eighth;
    while (fall < $realtime + 0.005) fall += eighth;
    fall += point * eighth;
    if (fall > fabric_edge_ns + fabric_period_ns - 0.05)
      fail($sformatf("bench: grid point %0d falls %0.3f ns after the fabric edge, outside the cycle", point,
                     fall - fabric_edge_ns));
    return fall - $realtime;
  endfunction

  // A cut write may land in its own word with its own data, and a completed one must have. Every
  // other word must hold the model's value. Words that changed are written back from the model.
  task automatic expect_line(input int line, input cut_t cut, input int offset, input resp_t resp,
                             input string label);
    logic [31:0] data [0:7];
    string       changed;
    int          missed;
    int          word;
    bit          own;
    bit          good;
    changed = "";
    missed  = 0;
    for (int k = 0; k < 8; k++) begin
      word = 8 * line + k;
      own  = cut.write && offset >= 0 && cut.addr == ucode_addr(word);
      ahb_read(ucode_addr(word), data[k]);
      if (own && resp == RESP_OKAY) begin
        good = data[k] == cut.wdata;
      end else begin
        good = data[k] == store_model[word] || (own && data[k] == cut.wdata);
      end
      if (own && resp != RESP_OKAY) begin
        cut_writes++;
        if (data[k] == cut.wdata) cut_writes_landed++;
      end
      if (!good) begin
        missed++;
        changed = {changed, $sformatf(", word %0d = %h (expected %h)", word, data[k], store_model[word])};
      end
    end
    if (missed > 0)
      fail($sformatf("%s: UCODE line %0d changed in %0d words%s", label, line, missed, changed));

    for (int k = 0; k < 8; k++) begin
      word = 8 * line + k;
      if (data[k] != store_model[word]) ahb_write(ucode_addr(word), store_model[word]);
    end
  endtask

  task automatic expect_store(input string label);
    cut_t none;
    none = single_cut(1'b0, REG_ID, 32'd0, REG_ID, 32'd0);
    for (int line = 0; line < 64; line++) expect_line(line, none, -1, RESP_LOST, label);
  endtask

  // One cut at a grid point, with the idle bus on a word of another store line. The lines of both
  // addresses, STATUS and the writable registers are then read back against the model.
  task automatic slow_cut_trial(input cut_t cut, input int offset, input int point, input int length,
                                inout logic [31:0] status_kept);
    logic [31:0] rdata;
    logic [31:0] expected;
    logic [31:0] status;
    resp_t       resp;
    int          fall_ps;
    string       label;
    bit          may_land;

    fabric_step();
    fork
      ahb_transfer(cut.write, cut.addr, cut.wdata, HSIZE_WORD, HTRANS_NONSEQ, rdata, resp);
      begin
        if (offset >= 0) wait_fabric(offset + 1);
        #(grid_delay(point));
        fall_ps = int'(($realtime - fabric_edge_ns) * 1000.0);
        fabric_reset_idle_bus(cut.idle_addr, cut.idle_wdata, RESET_FABRIC_MIN);
      end
    join
    wait_fabric(4);
    label = $sformatf("port ahb_: %s, %0d ps after the cycle's fabric edge, core_clk %0.3f ns",
                      cut_label(cut, offset, -1), fall_ps, core_period_ns);

    // response and read data
    check_response(cut, offset, length, resp, RESP_LOST, label);
    if (!cut.write && resp == RESP_OKAY) begin
      expected = (cut.addr == REG_STATUS) ? status_kept : store_model[ucode_word(cut.addr)];
      if (rdata != expected) fail($sformatf("%s: read data %h, expected %h", label, rdata, expected));
    end

    // status
    ahb_read(REG_STATUS, status);
    if (status != status_kept) begin
      fail($sformatf("%s: STATUS reads %h, expected %h", label, status, status_kept));
      if (status[STATUS_BUSY]) begin
        ahb_write(REG_CTRL, CTRL_ABORT);
        wait_status_idle(status);
      end
      status_kept = status;
    end

    // store lines
    if (cut.addr >= REG_UCODE) expect_line(cut.addr[10:5], cut, offset, resp, label);
    expect_line(cut.idle_addr[10:5], cut, offset, resp, label);

    // registers
    for (int k = 0; k < CUT_WATCHED; k++) begin
      if (watch_addr[k] >= REG_UCODE) continue;
      may_land = cut.write && offset >= 0 && cut.addr == watch_addr[k];
      expect_kept(watch_addr[k], watch_value[k], cut.wdata, may_land, may_land && resp == RESP_OKAY, label);
    end
  endtask

  // UCODE reads and writes, a STATUS read and a NUM_VARS write, each cut at every grid point of
  // every data-phase cycle and one past its end. The cut word moves on by 37 words each trial, and
  // the idle bus sits 1 to 62 lines away from it.
  task automatic cut_sweep_slow(input int permille);
    cut_t        cut;
    logic [31:0] status_kept;
    logic [11:0] addr;
    logic [11:0] idle_addr;
    logic [31:0] idle_data;
    int          register_cycles;
    int          ucode_cycles;
    int          cycles;
    int          last;
    int          points;
    int          trial;
    int          word;

    set_core_period(int'(fabric_period_ns * permille));
    for (int k = 0; k < CUT_WATCHED; k++) begin
      if (watch_addr[k] < REG_UCODE) ahb_write(watch_addr[k], watch_value[k]);
    end

    // data phases at this clock
    word = CUT_SPARE_WORD;
    longest_access(single_cut(1'b0, REG_STATUS, 32'd0, 12'd0, 32'd0), register_cycles);
    longest_access(single_cut(1'b1, REG_NUM_VARS, CUT_NUM_VARS, 12'd0, 32'd0), cycles);
    if (cycles > register_cycles) register_cycles = cycles;
    longest_access(single_cut(1'b0, ucode_addr(word), 32'd0, 12'd0, 32'd0), ucode_cycles);
    longest_access(single_cut(1'b1, ucode_addr(word), store_model[word], 12'd0, 32'd0), cycles);
    if (cycles > ucode_cycles) ucode_cycles = cycles;
    points = grid_points();
    note($sformatf("data phases of %0d (registers) and %0d (UCODE) fabric cycles, %0d grid points of %0d ps",
                   register_cycles, ucode_cycles, points, core_period_ps / CUT_PHASES));

    ahb_read(REG_STATUS, status_kept);
    cut_writes        = 0;
    cut_writes_landed = 0;
    trial             = 0;
    for (int k = -1; k <= ((ucode_cycles > register_cycles) ? ucode_cycles : register_cycles); k++) begin
      for (int point = 0; point < points; point++) begin
        for (int kind = 0; kind < 4; kind++) begin
          last = (kind < 2) ? ucode_cycles : register_cycles;
          if (k > last) continue;
          word      = (CUT_FIRST_WORD + 37 * trial) % 512;
          addr      = ucode_addr(word);
          idle_addr = ucode_addr((word + 8 * (1 + trial % 61) + 3) % 512);
          idle_data = CUT_IDLE_DATA ^ 32'(trial << 12);
          case (kind)
            0:       cut = single_cut(1'b0, addr, 32'd0, idle_addr, idle_data);
            1:       cut = single_cut(1'b1, addr, CUT_WORD_DATA | 32'(trial), idle_addr, idle_data);
            2:       cut = single_cut(1'b0, REG_STATUS, 32'd0, idle_addr, idle_data);
            default: cut = single_cut(1'b1, REG_NUM_VARS, 32'd11, idle_addr, idle_data);
          endcase
          slow_cut_trial(cut, k, point, last, status_kept);
          trial++;
        end
      end
    end

    expect_store($sformatf("port ahb_: after the cuts at core_clk %0.3f ns", core_period_ns));
    note($sformatf("core_clk %0.3f ns: %0d cuts, %0d of %0d cut writes landed in their own word or register",
                   core_period_ns, trial, cut_writes_landed, cut_writes));
  endtask

  // The whole store is written with a pattern first and is kept as the model. The program is
  // loaded again afterwards for an instance at the slowest clock.
  task automatic cut_slow_clocks();
    for (int k = 0; k < 512; k++) begin
      store_model[k] = store_pattern(k);
      ahb_write(ucode_addr(k), store_model[k]);
    end
    foreach (CUT_SLOW_PERMILLE[index]) cut_sweep_slow(CUT_SLOW_PERMILLE[index]);
    load_ucode();
    run_proof("n03");
    expect_done("n03");
  endtask

`ifdef REQUEST_PATH_DELAY
  // ==========================================================================
  // Fabric reset with a long request path
  // ==========================================================================

  // turned on between accesses, with the request low and no edge on its way
  task automatic request_path_on();
    wait_fabric(4);
    if (dut.u_ahb.request !== 1'b0) fail("bench: the slave's request is high where the path delay is turned on");
    request_late  = 1'b0;
    path_delay_on = 1'b1;
    force dut.u_regs.request = request_late;
    note($sformatf("request path to the core half %0.3f ns long", PATH_DELAY_NS));
  endtask

  // The clock reads its period at the start of each phase, so a period set in a high phase and
  // taken back in the next low phase stretches that low phase by the shift alone. Both are written
  // 1 ps after the edge, because the order of processes at one edge is not defined. The rising
  // edges then fall phase_ps after the fabric edge at edge_ns, modulo the core period. Verilator
  // takes $realtime as whole nanoseconds inside an integer cast, so the time is copied first.
  task automatic shift_core_phase(input real edge_ns, input int phase_ps);
    real now_ns;
    int  target_ps;
    int  period_ps;
    int  shift_ps;
    @(posedge core_clk);
    now_ns         = $realtime;
    period_ps      = core_period_ps;
    target_ps      = int'((edge_ns - now_ns) * 1000.0) + phase_ps;
    shift_ps       = ((target_ps % period_ps) + period_ps) % period_ps;
    #0.001;
    core_period_ps = period_ps + 2 * shift_ps;
    @(negedge core_clk);
    #0.001;
    core_period_ps = period_ps;
    @(posedge core_clk);
    now_ns = $realtime;
    if ((int'((now_ns - edge_ns) * 1000.0) - phase_ps) % period_ps != 0)
      fail($sformatf("bench: core_clk edge at %0.3f ns, off the phase of %0d ps after %0.3f ns", now_ns, phase_ps,
                     edge_ns));
  endtask

  // registers read back after each cut, with their kept values
  task automatic path_watch(input logic [11:0] addr, input logic [31:0] kept);
    path_watch_addr[path_watched] = addr;
    path_watch_kept[path_watched] = kept;
    path_watched++;
  endtask

  // One word read back after a cut. Only the cut write's own word may take its data, and must have
  // if the write completed. Any other change is a stray one.
  task automatic path_judge(input string name, input logic [31:0] data, input logic [31:0] kept, input bit own,
                            input logic [31:0] wdata, input resp_t resp, inout string misses, output bit stray);
    stray = 1'b0;
    if (own && resp != RESP_OKAY) begin
      cut_writes++;
      if (data == wdata) cut_writes_landed++;
    end
    if (own && resp == RESP_OKAY) begin
      if (data != wdata)
        misses = {misses, $sformatf("; %s reads %h, expected the completed write's %h", name, data, wdata)};
    end else if (data != kept && !(own && data == wdata)) begin
      misses = {misses, $sformatf("; %s reads %h, expected %h", name, data, kept)};
      stray  = 1'b1;
    end
  endtask

  // Only the cut write's own register may take the cut write's data, and must have if the write
  // completed. A write that gets ERROR while BUSY has no effect, cut or not. A changed register is
  // written back. While BUSY only STAT_ROUND takes a write, so another changed register is then
  // judged from its new value until the instance ends, and one change fails one cut.
  task automatic path_expect_registers(input cut_t cut, input resp_t resp, input bit busy, inout string misses);
    logic [31:0] data;
    logic [11:0] addr;
    bit          own;
    bit          stray;
    for (int k = 0; k < path_watched; k++) begin
      addr = path_watch_addr[k];
      ahb_read(addr, data);
      own = cut.write && !cut.error && cut.addr == addr;
      path_judge($sformatf("0x%03h", addr), data, path_watch_kept[k], own, cut.wdata, resp, misses, stray);
      if (data != path_watch_kept[k]) begin
        if (!busy || addr == REG_STAT_ROUND) ahb_write(addr, path_watch_kept[k]);
        else path_watch_kept[k] = data;
      end
    end
  endtask

  // A cut write may land in its own word with its own data, and a completed one must have. Every
  // other word of the line must hold the model's value. A changed word is written back from the
  // model, which a write to another word of its line leaves alone.
  task automatic path_expect_line(input int line, input cut_t cut, input resp_t resp, inout string misses,
                                  output int changed);
    logic [31:0] data;
    int          word;
    bit          own;
    bit          stray;
    changed = 0;
    for (int k = 0; k < 8; k++) begin
      word = 8 * line + k;
      own  = cut.write && !cut.error && cut.addr == ucode_addr(word);
      ahb_read(ucode_addr(word), data);
      path_judge($sformatf("word %0d", word), data, store_model[word], own, cut.wdata, resp, misses, stray);
      if (stray) changed++;
      if (data != store_model[word]) ahb_write(ucode_addr(word), store_model[word]);
    end
  endtask

  // A cut restores the lines that it checks, so a word found here changed on another line, or in a
  // cut while BUSY, when the store can't be read.
  task automatic path_expect_store(input string label);
    cut_t  none;
    string misses;
    int    changed;
    int    total;
    none   = single_cut(1'b0, REG_ID, 32'd0, REG_ID, 32'd0);
    misses = "";
    total  = 0;
    for (int line = 0; line < 64; line++) begin
      path_expect_line(line, none, RESP_LOST, misses, changed);
      total += changed;
    end
    path_words_changed += total;
    if (total > 0) note($sformatf("%s: %0d UCODE words changed%s", label, total, misses));
  endtask

  // A failing cut goes to fail() only for the first few, so that the run counts every one rather
  // than stopping at the error limit. The run fails at its end if any cut failed.
  task automatic path_count(input string label, input string misses);
    path_cuts++;
    if (misses != "") begin
      path_failed++;
      misses = misses.substr(2, misses.len() - 1);
      if (path_failed <= PATH_SHOWN) fail({label, ": ", misses});
      else note({"failed, ", label, ": ", misses});
    end
  endtask

  task automatic path_report(input string kind, input int first_cut, input int first_failed);
    note($sformatf("core_clk %0.3f ns, %s cuts: %0d, %0d failed, %0d of %0d cut writes landed in their own %s",
                   core_period_ns, kind, path_cuts - first_cut, path_failed - first_failed, cut_writes_landed,
                   cut_writes, "word or register"));
    $display("FIGURE path_cuts_%s_%0dps %0d", kind, core_period_ps, path_cuts - first_cut);
    $display("FIGURE path_cuts_%s_failed_%0dps %0d", kind, core_period_ps, path_failed - first_failed);
  endtask

  // core edge after the request reaches the core half's synchronizer, ps
  function automatic int path_delta(input int fall_ps, input int phase, input int phases);
    if (fall_ps < PATH_SHORT_PS) return fall_ps / 2 + phase * core_period_ps / 2;
    return (2 * phase + 1) * core_period_ps / (2 * phases);
  endfunction

  function automatic int path_phase_count(input int fall_ps, input int phases);
    return (fall_ps < PATH_SHORT_PS) ? 2 : phases;
  endfunction

  // One access cut with the core clock's rising edges delta_ps after the request reaches the core
  // half's synchronizer and the reset falling fall_ps after the fabric edge on which the request
  // rose. A reset in the cycle of the rise leaves the fields the least time before the core half
  // takes its copy (specification 5.2). The address phase is driven a cycle late, so that the phase
  // is set before the request can reach the core half. The label is empty if no request rose.
  task automatic path_cut(input cut_t cut, input int fall_ps, input int delta_ps, output resp_t resp,
                          output logic [31:0] rdata, output string label);
    real edge_ns;
    real fall_ns;
    int  fabric_ps;
    int  phase_ps;
    int  rises;
    int  offset;
    int  after_rise_ps;
    bit  done;

    fabric_ps = int'(fabric_period_ns * 1000.0);
    if (fall_ps % fabric_ps > fabric_ps - 50)
      fail($sformatf("bench: reset point %0d ps is less than 50 ps before a fabric_clk edge", fall_ps));
    fabric_step();
    edge_ns  = fabric_edge_ns + 2.0 * fabric_period_ns;
    phase_ps = 2 * fabric_ps + int'(PATH_DELAY_NS * 1000.0) + delta_ps;
    rises    = request_rises;
    done     = 1'b0;
    fall_ns  = 0.0;
    label    = "";
    resp     = RESP_LOST;
    rdata    = '0;
    fork
      begin
        fabric_step();
        ahb_transfer(cut.write, cut.addr, cut.wdata, HSIZE_WORD, HTRANS_NONSEQ, rdata, resp);
        done = 1'b1;
      end
      begin
        shift_core_phase(edge_ns, phase_ps);
        wait (request_rises != rises || done);
        if (request_rises != rises) begin
          fall_ns = request_rise_ns + fall_ps / 1000.0;
          if (fall_ns < $realtime)
            fail($sformatf("bench: the request rose at %0.3f ns, before the core phase was set", request_rise_ns));
          else
            #(fall_ns - $realtime);
          fabric_reset_idle_bus(cut.idle_addr, cut.idle_wdata, RESET_FABRIC_MIN + 1);
        end
      end
    join
    wait_fabric(4);

    if (fall_ns == 0.0) begin
      fail($sformatf("bench: no request rose for the %s of 0x%03h, so no reset was applied",
                     cut.write ? "write" : "read", cut.addr));
      return;
    end
    offset        = int'((request_rise_ns - edge_ns) / fabric_period_ns);
    after_rise_ps = int'((edge_ns - request_rise_ns) * 1000.0) + phase_ps;
    after_rise_ps = ((after_rise_ps % core_period_ps) + core_period_ps) % core_period_ps;
    label = $sformatf("port ahb_: %s, %0d ps after the request rose", cut_label(cut, offset, -1),
                      int'((fall_ns - request_rise_ns) * 1000.0));
    label = $sformatf("%s, core_clk edges %0d ps after the rise, core_clk %0.3f ns", label, after_rise_ps,
                      core_period_ns);
  endtask

  // A cut with no instance running. The response, STATUS, the watched registers and the store
  // lines of both addresses are read back. A cut read that completed must give the kept value.
  task automatic path_cut_trial(input cut_t cut, input int fall_ps, input int delta_ps,
                                input logic [31:0] read_kept, inout logic [31:0] status_kept);
    logic [31:0] rdata;
    logic [31:0] status;
    resp_t       resp;
    string       label;
    string       misses;
    int          changed;

    path_cut(cut, fall_ps, delta_ps, resp, rdata, label);
    if (label == "") return;

    // response
    misses = "";
    if (resp == RESP_ERROR) misses = {misses, "; ERROR response"};
    if (!cut.write && resp == RESP_OKAY && rdata != read_kept)
      misses = {misses, $sformatf("; read data %h, expected %h", rdata, read_kept)};

    // no instance
    ahb_read(REG_STATUS, status);
    if (status != status_kept) begin
      misses = {misses, $sformatf("; STATUS reads %h, expected %h", status, status_kept)};
      if (status[STATUS_BUSY]) begin
        ahb_write(REG_CTRL, CTRL_ABORT);
        wait_status_idle(status);
      end
      status_kept = status;
    end

    // store lines and registers
    if (cut.addr >= REG_UCODE) path_expect_line(cut.addr[10:5], cut, resp, misses, changed);
    if (cut.idle_addr >= REG_UCODE) path_expect_line(cut.idle_addr[10:5], cut, resp, misses, changed);
    path_expect_registers(cut, resp, 1'b0, misses);
    path_count(label, misses);
  endtask

  // Register cuts: a write to ENTRY_FOLD with the idle bus on NUM_VARS, and reads of ENTRY_FOLD
  // with the idle bus on CTRL (START) and on NUM_VARS. UCODE cuts: a write and a read of one word
  // with the idle bus on a word of another line, 1 to 62 lines away, and the cut word moving on by
  // 37 words each trial. Write data means nothing in a read's data phase, so the reads drive the
  // idle bus's data there too, and a read decoded as a write at the idle bus's address would
  // start an instance or change NUM_VARS or the idle bus's word.
  task automatic path_sweep(input int period_ps, input int register_phases, input int ucode_phases);
    cut_t        cuts       [0:2];
    cut_t        cut;
    logic [11:0] other_addr [0:2];
    logic [31:0] other_kept [0:2];
    logic [31:0] status_kept;
    logic [31:0] data;
    int          first_cut;
    int          first_failed;
    int          word;
    int          idle_word;
    int          fall_ps;

    set_core_period(period_ps);
    ahb_write(REG_NUM_VARS, PATH_NUM_VARS);
    ahb_write(REG_ENTRY_FOLD, PATH_FOLD);
    path_watched = 0;
    path_watch(REG_NUM_VARS, PATH_NUM_VARS);
    path_watch(REG_ENTRY_FOLD, PATH_FOLD);
    ahb_read(REG_STATUS, status_kept);
    other_addr[0] = REG_ENTRY_EVAL1;
    other_addr[1] = REG_ENTRY_EVAL;
    other_addr[2] = REG_STAT_ROUND;
    foreach (other_addr[index]) ahb_read(other_addr[index], other_kept[index]);

    // register cuts
    cuts[0] = single_cut(1'b1, REG_ENTRY_FOLD, PATH_FOLD_WRITE, REG_NUM_VARS, PATH_IDLE_DATA);
    cuts[1] = single_cut(1'b0, REG_ENTRY_FOLD, CTRL_START, REG_CTRL, CTRL_START);
    cuts[2] = single_cut(1'b0, REG_ENTRY_FOLD, PATH_IDLE_DATA, REG_NUM_VARS, PATH_IDLE_DATA);
    first_cut         = path_cuts;
    first_failed      = path_failed;
    cut_writes        = 0;
    cut_writes_landed = 0;
    foreach (PATH_FALL_PS[fall]) begin
      fall_ps = PATH_FALL_PS[fall];
      for (int phase = 0; phase < path_phase_count(fall_ps, register_phases); phase++) begin
        foreach (cuts[kind])
          path_cut_trial(cuts[kind], fall_ps, path_delta(fall_ps, phase, register_phases), PATH_FOLD, status_kept);
      end
    end
    path_report("register", first_cut, first_failed);

    // UCODE cuts
    first_cut         = path_cuts;
    first_failed      = path_failed;
    cut_writes        = 0;
    cut_writes_landed = 0;
    foreach (PATH_FALL_PS[fall]) begin
      fall_ps = PATH_FALL_PS[fall];
      for (int phase = 0; phase < path_phase_count(fall_ps, ucode_phases); phase++) begin
        for (int kind = 0; kind < 2; kind++) begin
          word      = (PATH_FIRST_WORD + 37 * path_trial) % 512;
          idle_word = (word + 8 * (1 + path_trial % 61) + 3) % 512;
          data      = PATH_IDLE_DATA ^ 32'(path_trial << 12);
          if (kind == 0)
            cut = single_cut(1'b1, ucode_addr(word), CUT_WORD_DATA | 32'(path_trial), ucode_addr(idle_word), data);
          else
            cut = single_cut(1'b0, ucode_addr(word), data, ucode_addr(idle_word), data);
          path_cut_trial(cut, fall_ps, path_delta(fall_ps, phase, ucode_phases), store_model[word], status_kept);
          path_trial++;
        end
      end
    end
    path_report("ucode", first_cut, first_failed);

    // whole store, and registers that no cut addressed
    path_expect_store($sformatf("port ahb_: after the cuts at core_clk %0.3f ns", core_period_ns));
    foreach (other_addr[index]) ahb_expect(other_addr[index], other_kept[index]);
  endtask

  // A cut while an instance waits for its challenge. A write that gets ERROR while BUSY must get
  // no OKAY, and a register read or a STAT_ROUND write no ERROR. STATUS must not change, and the
  // instance is lost if BUSY falls.
  task automatic path_busy_trial(input cut_t cut, input int fall_ps, input int delta_ps, input logic [31:0] read_kept,
                                 inout logic [31:0] status_kept, output bit lost);
    logic [31:0] rdata;
    logic [31:0] status;
    resp_t       resp;
    string       label;
    string       misses;

    lost = 1'b0;
    path_cut(cut, fall_ps, delta_ps, resp, rdata, label);
    if (label == "") return;
    label = {label, " during case n03"};

    // response
    misses = "";
    if (cut.error && resp == RESP_OKAY) misses = {misses, "; OKAY response, expected ERROR while BUSY"};
    if (!cut.error && resp == RESP_ERROR) misses = {misses, "; ERROR response"};
    if (!cut.write && !cut.error && resp == RESP_OKAY && rdata != read_kept)
      misses = {misses, $sformatf("; read data %h, expected %h", rdata, read_kept)};

    // instance
    ahb_read(REG_STATUS, status);
    if (status != status_kept) begin
      misses = {misses, $sformatf("; STATUS reads %h, expected %h", status, status_kept)};
      status_kept = status;
      lost        = !status[STATUS_BUSY];
    end

    path_expect_registers(cut, resp, 1'b1, misses);
    path_count(label, misses);
  endtask

  // UCODE writes and reads, which get ERROR while BUSY, with the idle bus writing ABORT to CTRL; a
  // write to ENTRY_FOLD, also ERROR, with the idle bus on STAT_ROUND; a STAT_ROUND write and an
  // ENTRY_FOLD read with the idle bus writing ABORT. The instance of case n03 holds its first
  // challenge, so BUSY stays high and the ports are drained, and an ABORT that landed would end it
  // within a few cycles. The UCODE words, outside the program, are read back after the instance.
  // An instance that ends early is started again for the cuts that remain.
  task automatic path_busy_sweep(input int period_ps, input int phases);
    cut_t        cut;
    int          fall_list  [$];
    int          delta_list [$];
    int          kind_list  [$];
    int          trial;
    int          first_trial;
    int          instances;
    int          first_cut;
    int          first_failed;
    int          word;
    int          spare;
    bit          lost;
    logic [31:0] status_kept;
    logic [31:0] data;
    logic [31:0] original [0:PATH_WATCHED-1];

    set_core_period(period_ps);
    foreach (PATH_FALL_PS[fall]) begin
      for (int phase = 0; phase < path_phase_count(PATH_FALL_PS[fall], phases); phase++) begin
        for (int kind = 0; kind < PATH_BUSY_KINDS; kind++) begin
          fall_list.push_back(PATH_FALL_PS[fall]);
          delta_list.push_back(path_delta(PATH_FALL_PS[fall], phase, phases));
          kind_list.push_back(kind);
        end
      end
    end

    first_cut         = path_cuts;
    first_failed      = path_failed;
    cut_writes        = 0;
    cut_writes_landed = 0;
    spare             = 511 - ucode_last;
    trial             = 0;
    instances         = 0;
    while (trial < kind_list.size()) begin
      first_trial = trial;
      instances++;
      lost           = 1'b0;
      challenge_hold = 1'b1;
      fork
        run_proof("n03");
        begin
          wait_start();
          while (sb_words < 5 && !proof_stop) core_step();
          wait_core(50);
          ahb_read(REG_STATUS, status_kept);
          if (status_kept != (32'(1 << STATUS_BUSY) | (32'd1 << 8))) begin
            fail($sformatf("bench: STATUS = %h while case n03 waits for its first challenge, %s", status_kept,
                           "expected BUSY in round 1"));
            lost = 1'b1;
          end
          path_watched = 0;
          path_watch(REG_NUM_VARS, case_n);
          path_watch(REG_ENTRY_EVAL1, entry_image[0]);
          path_watch(REG_ENTRY_EVAL, entry_image[1]);
          path_watch(REG_ENTRY_FOLD, entry_image[2]);
          path_watch(REG_STAT_ROUND, opt_stat_round);
          for (int k = 0; k < path_watched; k++) original[k] = path_watch_kept[k];

          while (trial < kind_list.size() && !lost && !proof_stop) begin
            word = ucode_last + 1 + (37 * trial) % spare;
            case (kind_list[trial])
              0: cut = error_cut(1'b1, ucode_addr(word), CUT_WORD_DATA | 32'(trial << 2) | CTRL_ABORT, REG_CTRL,
                                 CTRL_ABORT);
              1: cut = error_cut(1'b0, ucode_addr(word), CTRL_ABORT, REG_CTRL, CTRL_ABORT);
              2: cut = error_cut(1'b1, REG_ENTRY_FOLD, PATH_FOLD_WRITE, REG_STAT_ROUND, PATH_IDLE_DATA);
              3: cut = single_cut(1'b1, REG_STAT_ROUND, PATH_BUSY_ROUND, REG_CTRL, CTRL_ABORT);
              default: cut = single_cut(1'b0, REG_ENTRY_FOLD, CTRL_ABORT, REG_CTRL, CTRL_ABORT);
            endcase
            path_busy_trial(cut, fall_list[trial], delta_list[trial], entry_image[2], status_kept, lost);
            trial++;
          end

          challenge_hold = 1'b0;
          if (lost) begin
            sb_mode      = SB_LENIENT;
            proof_result = PROOF_ABORTED;
            proof_stop   = 1'b1;
          end else begin
            watch_busy(5 * case_n + 8, 16, "case n03 after the cuts while BUSY");
          end
        end
      join
      if (lost) begin
        ahb_read(REG_STATUS, data);
        if (data[STATUS_BUSY]) begin
          ahb_write(REG_CTRL, CTRL_ABORT);
          wait_status_idle(data);
        end
      end else begin
        expect_done("n03");
      end

      // registers that changed while BUSY, once it has fallen
      for (int k = 0; k < path_watched; k++) begin
        ahb_read(path_watch_addr[k], data);
        if (data != original[k]) ahb_write(path_watch_addr[k], original[k]);
      end
      if (trial == first_trial) begin
        fail($sformatf("port ahb_: case n03 lost before a cut, %0d of %0d cuts while BUSY not run",
                       kind_list.size() - trial, kind_list.size()));
        break;
      end
    end
    path_report("busy", first_cut, first_failed);
    note($sformatf("%0d instances of case n03 for the cuts while BUSY", instances));
    path_expect_store($sformatf("port ahb_: after the cuts while BUSY at core_clk %0.3f ns", core_period_ns));
  endtask
`endif

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    logic [31:0] cycles;
    longint      upper;
    longint      lower;
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();
    opt_stat_round = 2;
    run_proof("n11");
    expect_done("n11");
    if (proof_result != PROOF_DONE || case_n < 3) return;

    // round 2 starts after r_1 is taken and before its first coefficient, and round 3 likewise
    ahb_read(REG_STAT_CYCLES, cycles);
    upper = coef_cycle[10] - tr_in_cycle[case_n];
    lower = tr_in_cycle[case_n+1] - coef_cycle[5];
    note($sformatf("STAT_CYCLES for round 2 = %0d, bounds from the ports (%0d, %0d)", cycles, lower, upper));
    if (cycles == 0 || longint'(cycles) >= upper || longint'(cycles) <= lower)
      fail($sformatf("STAT_CYCLES = %0d outside the bounds (%0d, %0d) seen at the ports", cycles, lower, upper));
    $display("FIGURE round_cycles %0d", cycles);
  endtask

  task automatic test_n10();
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();
    run_proof("n10");
    expect_done("n10");
  endtask

  task automatic test_small();
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();
    run_proof("n01");
    expect_done("n01");
    run_proof("n02");
    expect_done("n02");
    run_proof("n03");
    expect_done("n03");
  endtask

  task automatic test_n12();
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();
    run_proof("n12");
    expect_done("n12");
  endtask

  task automatic test_idle();
    real idle_from;
    power_up(RESET_LONG, RESET_LONG);

    // no microcode, every gate closed
    probe_ports();
    idle_from = $realtime;
    wait_core(3000);
    $display("FIGURE idle_from_ns %0d", longint'(idle_from));
    $display("FIGURE idle_to_ns %0d", longint'($realtime));

    core_reset_pulse(RESET_LONG, RESET_LONG);
    check_after_core_reset(RESP_ERROR, 0);
    probe_ports();
    wait_core(500);
    release_ports();

    load_ucode();
    run_proof("n03");
    expect_done("n03");

    // idle again after an instance, then a core reset that the microcode must survive
    probe_ports();
    wait_core(1500);
    core_reset_pulse(RESET_LONG, RESET_LONG);
    check_after_core_reset(RESP_ERROR, 0);
    run_proof("n03");
    expect_done("n03");
  endtask

  task automatic test_core_reset();
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();

    opt_poll = 1'b1;
    core_reset_during("n10", rand_range(200, 6000), 48, 48);
    core_reset_during("n03", rand_range(50, 600), RESET_LONG, RESET_LONG);
    opt_poll = 1'b0;

    run_proof("n10");
    expect_done("n10");
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    resp_t       resp;
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();

    opt_poll = 1'b1;
    fabric_reset_during("n10", rand_range(500, 8000), RESET_LONG, RESET_LONG);
    opt_poll = 1'b0;

    // while idle, then an instance
    fabric_reset_pulse(RESET_LONG, RESET_LONG);
    ahb_transfer(1'b0, REG_ID, 32'd0, HSIZE_WORD, HTRANS_NONSEQ, data, resp);
    if (resp != RESP_OKAY || data != ID_VALUE)
      fail($sformatf("port ahb_: read of ID just after fabric reset got %s %h", resp_name(resp), data));
    run_proof("n03");
    expect_done("n03");
  endtask

  task automatic test_fabric_reset_cut();
    cut_t  status_read;
    cut_t  num_vars_write;
    cut_t  random_cuts [0:4];
    cut_t  more_cuts   [0:8];
    int    more_last   [0:8];
    int    register_cycles;
    int    ucode_cycles;
    int    error_cycles;
    int    burst_cycles;
    int    cycles;
    int    last_offset;
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();
    run_proof("n03");
    expect_done("n03");
    round1_first_coef = coef_cycle[0] - start_cycle;

    // known contents
    watch_addr[0] = REG_NUM_VARS;
    watch_addr[1] = REG_ENTRY_EVAL1;
    watch_addr[2] = REG_ENTRY_EVAL;
    watch_addr[3] = REG_ENTRY_FOLD;
    watch_addr[4] = REG_STAT_ROUND;
    watch_addr[5] = spare_addr();
    watch_addr[6] = spare_addr() + 12'd4;
    watch_value[0] = CUT_NUM_VARS;
    watch_value[1] = entry_image[0];
    watch_value[2] = entry_image[1];
    watch_value[3] = entry_image[2];
    watch_value[4] = CUT_STAT_ROUND;
    watch_value[5] = CUT_SPARE_VALUE;
    watch_value[6] = CUT_NEXT_VALUE;
    for (int k = 0; k < CUT_WATCHED; k++) ahb_write(watch_addr[k], watch_value[k]);

    // data phases without a reset
    status_read    = single_cut(1'b0, REG_STATUS, 32'd0, REG_STAT_ROUND, 32'h17);
    num_vars_write = single_cut(1'b1, REG_NUM_VARS, 32'd11, REG_STAT_ROUND, 32'h17);
    longest_access(status_read, register_cycles);
    longest_access(single_cut(1'b1, REG_NUM_VARS, CUT_NUM_VARS, 12'd0, 32'd0), cycles);
    if (cycles > register_cycles) register_cycles = cycles;
    longest_access(single_cut(1'b0, spare_addr(), 32'd0, 12'd0, 32'd0), ucode_cycles);
    longest_access(single_cut(1'b1, spare_addr(), CUT_SPARE_VALUE, 12'd0, 32'd0), cycles);
    if (cycles > ucode_cycles) ucode_cycles = cycles;
    longest_access(error_cut(1'b0, 12'h024, 32'd0, 12'd0, 32'd0), error_cycles);
    longest_access(error_cut(1'b1, 12'h00d, 32'd11, 12'd0, 32'd0), cycles);
    if (cycles > error_cycles) error_cycles = cycles;
    longest_access(burst_cut(spare_addr(), CUT_SPARE_VALUE, CUT_NEXT_VALUE, 12'd0, 32'd0), burst_cycles);
    last_offset = (register_cycles > 5) ? register_cycles : 5;
    note($sformatf("data phases of %0d (registers), %0d (UCODE), %0d (ERROR) and %0d (burst) fabric cycles",
                   register_cycles, ucode_cycles, error_cycles, burst_cycles));
    note($sformatf("round 1 of case n03 gives its first coefficient %0d core cycles after START", round1_first_coef));

    // swept phases
    for (int k = -1; k <= last_offset; k++) begin
      for (int step = 0; step < CUT_STEPS; step++) begin
        cut_trial_idle(status_read, k, step, register_cycles);
        cut_trial_idle(num_vars_write, k, step, register_cycles);
      end
      expect_program($sformatf("after the swept cuts at offset %0d", k));
    end

    // random phases
    random_cuts[0] = status_read;
    random_cuts[1] = num_vars_write;
    random_cuts[2] = single_cut(1'b0, REG_STATUS, 32'd0, entry_word_addr(), 32'h77);
    random_cuts[3] = single_cut(1'b1, spare_addr(), 32'h2468_ace0, REG_NUM_VARS, 32'h13);
    random_cuts[4] = single_cut(1'b0, REG_STATUS, 32'd0, REG_CTRL, CTRL_START);
    for (int k = -1; k <= last_offset; k++) begin
      repeat (CUT_REPEATS) begin
        foreach (random_cuts[index]) begin
          cut_trial_idle(random_cuts[index], k, -1, register_cycles);
          expect_program(cut_label(random_cuts[index], k, -1));
        end
      end
    end

    // more kinds of access, each to one past its end
    more_cuts[0] = single_cut(1'b0, entry_word_addr(), 32'd0, spare_addr(), 32'h5555_aaaa);
    more_cuts[1] = single_cut(1'b1, REG_CTRL, 32'hffff_fffc, REG_CTRL, CTRL_START);
    more_cuts[2] = single_cut(1'b1, REG_CTRL, CTRL_START, REG_NUM_VARS, 32'd0);
    more_cuts[3] = single_cut(1'b1, REG_ENTRY_EVAL1, 32'h1a5, REG_ENTRY_EVAL, 32'h0f0);
    more_cuts[4] = single_cut(1'b1, REG_ENTRY_EVAL, 32'h0c3, REG_ENTRY_FOLD, 32'h13c);
    more_cuts[5] = single_cut(1'b1, REG_ENTRY_FOLD, 32'h15a, REG_ENTRY_EVAL1, 32'h0a5);
    more_cuts[6] = error_cut(1'b1, 12'h00d, 32'd11, REG_STAT_ROUND, 32'h17);
    more_cuts[7] = error_cut(1'b0, 12'h024, 32'd0, REG_CTRL, CTRL_START);
    more_cuts[8] = burst_cut(spare_addr(), 32'h3c3c_0500, 32'hc3c3_0501, REG_NUM_VARS, 32'h13);
    more_last[0] = (ucode_cycles > 5) ? ucode_cycles : 5;
    for (int index = 1; index <= 5; index++) more_last[index] = last_offset;
    more_last[6] = error_cycles;
    more_last[7] = error_cycles;
    more_last[8] = burst_cycles;
    foreach (more_cuts[index]) begin
      for (int k = -1; k <= more_last[index]; k++) begin
        repeat (CUT_REPEATS - 1) cut_trial_idle(more_cuts[index], k, -1, more_last[index]);
      end
      expect_program($sformatf("after the cuts of %s", cut_label(more_cuts[index], -1, -1)));
    end

    // The slave decides these ERROR responses without the core, so their last two data-phase
    // cycles are always the two response cycles.
    for (int k = error_cycles - 2; k < error_cycles; k++) begin
      for (int step = 0; step < CUT_STEPS; step++) begin
        cut_trial_idle(more_cuts[6], k, step, error_cycles);
        cut_trial_idle(more_cuts[7], k, step, error_cycles);
      end
    end
    expect_program("after the swept cuts of ERROR responses");

    // instance running
    for (int k = -1; k <= last_offset; k++) begin
      repeat (CUT_REPEATS - 1) begin
        cut_trial_running(1'b0, k);
        cut_trial_running(1'b1, k);
      end
    end
    cut_trial_streamed(last_offset);

    run_proof("n03");
    expect_done("n03");
    note($sformatf("%0d of %0d cut writes landed in their own register, %0d of %0d cut STARTs started an instance",
                   cut_writes_landed, cut_writes, cut_starts_landed, cut_starts));

    cut_slow_clocks();
  endtask

`ifdef REQUEST_PATH_DELAY
  task automatic test_fabric_reset_path();
    power_up(RESET_LONG, RESET_LONG);
    request_path_on();

    // whole store from the pattern, then the program
    for (int k = 0; k < 512; k++) begin
      store_model[k] = store_pattern(k);
      ahb_write(ucode_addr(k), store_model[k]);
    end
    load_ucode();
    for (int k = 0; k <= ucode_last; k++) store_model[k] = ucode_image[k];

    foreach (PATH_PERIOD_PS[index])
      path_sweep(PATH_PERIOD_PS[index], PATH_REGISTER_PHASES[index], PATH_UCODE_PHASES[index]);
    path_busy_sweep(PATH_BUSY_PERIOD_PS, PATH_BUSY_PHASES);

    $display("FIGURE path_store_words_changed %0d", path_words_changed);
    if (path_failed > 0 || path_words_changed > 0)
      fail($sformatf("port ahb_: %0d of %0d cuts failed and %0d UCODE words changed elsewhere, request path %0.3f ns",
                     path_failed, path_cuts, path_words_changed, PATH_DELAY_NS));
  endtask
`endif

  task automatic test_resets();
    int    length;
    resp_t resp;
    int    errors_seen;
    power_up(RESET_CORE_MIN, RESET_FABRIC_MIN);
    load_ucode();

    // reference length of a small instance
    run_proof("n03");
    expect_done("n03");
    length = int'(proof_cycles);

    opt_poll = 1'b1;
    core_reset_during("n03", rand_range(10, length), RESET_CORE_MIN, RESET_FABRIC_MIN);
    run_proof("n02");
    expect_done("n02");
    fabric_reset_during("n03", rand_range(10, length / 2), RESET_FABRIC_MIN, RESET_CORE_MIN);
    both_resets_during("n03", rand_range(10, length));
    opt_poll = 1'b0;
    run_proof("n01");
    expect_done("n01");

    errors_seen = 0;
    length      = start_write_cycles;
    for (int k = 0; k <= length + 3; k++) begin
      start_trial(k, resp);
      if (resp == RESP_ERROR) errors_seen++;
      note($sformatf("START trial: core reset in fabric cycle %0d of %0d, response %s", k, length, resp_name(resp)));
    end
    if (errors_seen == 0) note("no START trial saw an ERROR response");

    run_proof("n03");
    expect_done("n03");
  endtask

  task automatic test_backpressure();
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();
    run_proof("n02");
    expect_done("n02");
    opt_hold_word   = 5 * 3 + 2;
    opt_hold_cycles = 400;
    run_proof("n03");
    expect_done("n03");
    default_options();
    run_proof("n10");
    expect_done("n10");
  endtask

  task automatic check_field(input logic [11:0] addr, input logic [31:0] mask);
    ahb_write(addr, 32'hffff_ffff);
    ahb_expect(addr, mask);
    ahb_write(addr, 32'h0);
    ahb_expect(addr, 32'h0);
  endtask

  task automatic check_bad_n(input logic [31:0] value);
    logic [31:0] status;
    ahb_write(REG_NUM_VARS, value);
    probe_ports();
    ahb_write(REG_CTRL, CTRL_START);
    wait_core(100);
    ahb_read(REG_STATUS, status);
    if (!status[STATUS_BAD_N] || status[STATUS_BUSY])
      fail($sformatf("START with NUM_VARS = %h: STATUS = %h, expected BAD_N without BUSY", value, status));
    wait_core(200);
    release_ports();
  endtask

  task automatic test_ahb();
    logic [31:0] unused;
    resp_t       resp;
    resp_t       second_resp;
    logic [11:0] line_addr;
    power_up(RESET_LONG, RESET_LONG);

    // reset values and field widths
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'd0);
    ahb_expect(REG_NUM_VARS, 32'd0);
    ahb_expect(REG_ENTRY_EVAL1, 32'd0);
    ahb_expect(REG_ENTRY_EVAL, 32'd0);
    ahb_expect(REG_ENTRY_FOLD, 32'd0);
    ahb_expect(REG_STAT_ROUND, 32'd0);
    ahb_expect(REG_STAT_CYCLES, 32'd0);
    check_field(REG_NUM_VARS, 32'h1f);
    check_field(REG_ENTRY_EVAL1, 32'h1ff);
    check_field(REG_ENTRY_EVAL, 32'h1ff);
    check_field(REG_ENTRY_FOLD, 32'h1ff);
    check_field(REG_STAT_ROUND, 32'h1f);

    // read-only registers keep their value, whatever the response
    ahb_transfer(1'b1, REG_ID, 32'h0, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
    ahb_transfer(1'b1, REG_STATUS, 32'hffff_ffff, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
    ahb_transfer(1'b1, REG_STAT_CYCLES, 32'hffff_ffff, HSIZE_WORD, HTRANS_NONSEQ, unused, resp);
    ahb_expect(REG_ID, ID_VALUE);
    ahb_expect(REG_STATUS, 32'd0);
    ahb_expect(REG_STAT_CYCLES, 32'd0);

    // error responses
    ahb_write(REG_NUM_VARS, 32'd7);
    ahb_expect_error(1'b0, REG_CTRL, 32'd0, HSIZE_WORD, "CTRL read");
    ahb_expect_error(1'b0, 12'h024, 32'd0, HSIZE_WORD, "unmapped");
    ahb_expect_error(1'b1, 12'h024, 32'd1, HSIZE_WORD, "unmapped");
    ahb_expect_error(1'b0, 12'h100, 32'd0, HSIZE_WORD, "unmapped");
    ahb_expect_error(1'b1, 12'h400, 32'd1, HSIZE_WORD, "unmapped");
    ahb_expect_error(1'b0, 12'h7fc, 32'd0, HSIZE_WORD, "unmapped");
    ahb_expect_error(1'b0, 12'h001, 32'd0, HSIZE_WORD, "unaligned");
    ahb_expect_error(1'b1, 12'h00d, 32'd5, HSIZE_WORD, "unaligned");
    ahb_expect_error(1'b0, 12'h802, 32'd0, HSIZE_WORD, "unaligned");
    ahb_expect_error(1'b1, REG_NUM_VARS, 32'd9, HSIZE_BYTE, "byte size");
    ahb_expect_error(1'b1, REG_NUM_VARS, 32'd9, HSIZE_HALF, "halfword size");
    ahb_expect_error(1'b1, REG_NUM_VARS, 32'd9, HSIZE_DOUBLE, "doubleword size");
    ahb_expect_error(1'b0, REG_ID, 32'd0, HSIZE_BYTE, "byte size");
    ahb_expect(REG_NUM_VARS, 32'd7);

    // address phases the slave must ignore
    ahb_ignored_write(1'b0, HTRANS_NONSEQ, REG_NUM_VARS, 32'd11);
    ahb_ignored_write(1'b1, HTRANS_IDLE, REG_NUM_VARS, 32'd12);
    ahb_expect(REG_NUM_VARS, 32'd7);

    // microcode store, read back, and words of one line written apart
    load_ucode();
    for (int k = 0; k <= ucode_last; k++) ahb_expect(REG_UCODE + 12'(4 * k), ucode_image[k]);
    line_addr = REG_UCODE + 12'(4 * 504);
    for (int k = 0; k < 8; k++) ahb_write(line_addr + 12'(4 * k), 32'h1000_0000 * k + 32'h0123_4567 + k);
    for (int k = 0; k < 8; k++) ahb_expect(line_addr + 12'(4 * k), 32'h1000_0000 * k + 32'h0123_4567 + k);
    ahb_burst_write(line_addr + 12'd8, 32'hcafe_0002, 32'hcafe_0003, resp, second_resp);
    if (resp != RESP_OKAY || second_resp != RESP_OKAY)
      fail($sformatf("port ahb_: burst write got %s, %s", resp_name(resp), resp_name(second_resp)));
    ahb_expect(line_addr + 12'd4, 32'h1123_4568);
    ahb_expect(line_addr + 12'd8, 32'hcafe_0002);
    ahb_expect(line_addr + 12'd12, 32'hcafe_0003);
    ahb_expect(line_addr + 12'd16, 32'h4123_456b);
    for (int k = 0; k < 8; k++) ahb_write(line_addr + 12'(4 * k), ucode_image[504 + k]);

    // NUM_VARS out of range
    check_bad_n(32'd0);
    check_bad_n(32'd21);
    check_bad_n(32'hffff_ffff);

    // refused accesses while BUSY, then the instance must still be right
    opt_hold_tau    = 1'b1;
    opt_busy_checks = 1'b1;
    run_proof("n03");
    expect_done("n03");
    default_options();
    expect_setup_kept(32'd3);
    ahb_expect(REG_UCODE + 12'(4 * entry_image[1]), ucode_image[entry_image[1]]);

    // ABORT while waiting for tau, and in mid-traffic
    opt_hold_tau     = 1'b1;
    opt_abort_cycles = 50;
    run_proof("n03");
    default_options();
    opt_abort_cycles = rand_range(300, 3000);
    run_proof("n10");
    default_options();
    opt_abort_word = 0;
    run_proof("n03");
    default_options();

    run_proof("n02");
    expect_done("n02");
    run_proof("n03");
    expect_done("n03");
  endtask

  task automatic test_tau_zero();
    power_up(RESET_LONG, RESET_LONG);
    load_ucode();

    run_proof("tz");
    if (proof_result != PROOF_TAU_ZERO) fail("case tz did not end with TAU_ZERO");

    // tau_1 = 0 is accepted, and the coefficients are then checked by the claims alone
    opt_zero_tau1 = 1'b1;
    run_proof("n03");
    expect_done("n03 with tau_1 = 0");
    opt_zero_as_p = 1'b1;
    run_proof("n03");
    expect_done("n03 with tau_1 = p");
    default_options();

    opt_zero_as_p = 1'b1;
    run_proof("tz");
    if (proof_result != PROOF_TAU_ZERO) fail("case tz with limbs of p did not end with TAU_ZERO");
    default_options();

    run_proof("n03");
    expect_done("n03");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic initialize();
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    sin_valid    <= 1'b0;
    sin_data     <= '0;
    sout_ready   <= 1'b1;
    tr_in_valid  <= 1'b0;
    tr_in_data   <= '0;
    tr_out_ready <= 1'b1;
    ahb_hsel     <= 1'b0;
    ahb_haddr    <= '0;
    ahb_htrans   <= HTRANS_IDLE;
    ahb_hwrite   <= 1'b0;
    ahb_hsize    <= HSIZE_WORD;
    ahb_hwdata   <= '0;
    scan_en      <= 1'b0;
    test_mode    <= 1'b0;
    scan_in      <= '0;

    errors             = 0;
    core_cycle         = 0;
    progress_cycle     = 0;
    core_reset_age     = 0;
    fabric_reset_age   = 0;
    fabric_reset_count = 0;
    ahb_error_pending  = 1'b0;
    ahb_idle_dphase    = 1'b0;
    ahb_busy           = 1'b0;
    ahb_pending        = 1'b0;
    ahb_dphase         <= 1'b0;
    ahb_last_cycles    = 0;
    cut_writes         = 0;
    cut_writes_landed  = 0;
    cut_starts         = 0;
    cut_starts_landed  = 0;
    cut_fall_words     = 0;
    cut_fall_beats     = 0;
    round1_first_coef  = 0;
`ifdef REQUEST_PATH_DELAY
    path_delay_on      = 1'b0;
    request_late       = 1'b0;
    request_rises      = 0;
    request_rise_ns    = 0.0;
    path_cuts          = 0;
    path_failed        = 0;
    path_words_changed = 0;
    path_trial         = 0;
    challenge_hold     = 1'b0;
    path_watched       = 0;
`endif
    core_edge_ns       = 0.0;
    fabric_edge_ns     = 0.0;
    sin_open           <= 1'b0;
    tr_in_open         <= 1'b0;
    ports_forced       = 1'b0;
    tr_out_hold        = 1'b0;
    sin_count          = 0;
    tr_in_count        = 0;
    sout_count         = 0;
    tr_out_count       = 0;
    sin_due            = 0;
    tr_in_due          = 0;
    sout_due           = 0;
    sb_mode            = SB_IDLE;
    sb_words           = 0;
    sb_claim           = '0;
    case_n             = 1;
    case_name          = "";
    proof_stop         = 1'b1;
    proof_pending      = 1'b0;
    proof_killed       = 1'b0;
    start_issued       = 1'b0;
    hooks_done         = 1'b0;
    poll_pause         = 1'b0;
    proof_result       = PROOF_RUNNING;
    proof_cycles       = 0;
    start_cycle        = 0;
    start_write_cycles = 8;
    proofs_done        = 0;
    default_options();

    test_name        = "workload";
    vector_dir       = "tb/vectors";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("vectors=%s", vector_dir));

    // defaults of each test, which plusargs override
    seed             = 1;
    sin_gap_pct      = 0;
    tr_in_gap_pct    = 0;
    sout_stall_pct   = 0;
    tr_out_stall_pct = 0;
    dirty_inputs     = 0;
    case (test_name)
      "n12": begin
        sin_gap_pct      = 20;
        tr_in_gap_pct    = 30;
        sout_stall_pct   = 30;
        tr_out_stall_pct = 30;
      end
      "core_reset":        seed = 3;
      "fabric_reset":      seed = 4;
      "fabric_reset_cut":  seed = 9;
`ifdef REQUEST_PATH_DELAY
      "fabric_reset_path": seed = 10;
`endif
      "resets":            seed = 5;
      "backpressure": begin
        seed             = 6;
        sin_gap_pct      = 30;
        tr_in_gap_pct    = 40;
        sout_stall_pct   = 40;
        tr_out_stall_pct = 50;
      end
      "ahb": begin
        seed         = 7;
        dirty_inputs = 1;
      end
      "tau_zero":          seed = 8;
      default:             ;
    endcase
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sin_gap=%d", sin_gap_pct));
    void'($value$plusargs("tr_in_gap=%d", tr_in_gap_pct));
    void'($value$plusargs("sout_stall=%d", sout_stall_pct));
    void'($value$plusargs("tr_out_stall=%d", tr_out_stall_pct));
    void'($value$plusargs("dirty=%d", dirty_inputs));
    rng_state = 64'h9e37_79b9_7f4a_7c15 ^ {32'd0, seed};
    if (rng_state == 64'd0) rng_state = 64'd1;
    note($sformatf("test %s, seed %0d, gaps sin_ %0d%% tr_in %0d%%, stalls sout_ %0d%% tr_out %0d%%, dirty inputs %0d",
                   test_name, seed, sin_gap_pct, tr_in_gap_pct, sout_stall_pct, tr_out_stall_pct, dirty_inputs));
    load_images();
  endtask

  initial begin : main
    initialize();
    case (test_name)
      "workload":          test_workload();
      "n10":               test_n10();
      "small":             test_small();
      "n12":               test_n12();
      "idle":              test_idle();
      "core_reset":        test_core_reset();
      "fabric_reset":      test_fabric_reset();
      "fabric_reset_cut":  test_fabric_reset_cut();
`ifdef REQUEST_PATH_DELAY
      "fabric_reset_path": test_fabric_reset_path();
`endif
      "resets":            test_resets();
      "backpressure":      test_backpressure();
      "ahb":               test_ahb();
      "tau_zero":          test_tau_zero();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule

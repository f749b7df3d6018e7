// ============================================================================
// zsc_top_regs.sv : control registers and core half of the handshake
// ============================================================================

module zsc_top_regs (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         clear_n,

  input  logic         request,
  input  logic [9:0]   request_addr,
  input  logic         request_write,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,

  output logic         store_ce,
  output logic         store_we,
  output logic [5:0]   store_addr,
  output logic [255:0] store_wdata,
  input  logic [255:0] store_rdata,
  input  logic         seq_store_ce,
  input  logic [5:0]   seq_store_addr,

  output logic         run_busy,
  output logic         run_start,
  output logic         run_abort,
  output logic         soft_reset,
  output logic [4:0]   num_vars,
  output logic [8:0]   entry_eval1,
  output logic [8:0]   entry_eval,
  output logic [8:0]   entry_fold,
  input  logic         seq_busy,
  input  logic         seq_done,
  input  logic         seq_tau_zero,
  input  logic         seq_drained,
  input  logic [4:0]   seq_round,
  input  logic [4:0]   seq_issue_round
);

  import zsc_pkg::MAX_VARS;

  localparam logic [31:0] ID_VALUE = 32'h5A534331;

  // Register word indices
  localparam logic [3:0] REG_ID          = 4'd0;
  localparam logic [3:0] REG_CTRL        = 4'd1;
  localparam logic [3:0] REG_STATUS      = 4'd2;
  localparam logic [3:0] REG_NUM_VARS    = 4'd3;
  localparam logic [3:0] REG_ENTRY_EVAL1 = 4'd4;
  localparam logic [3:0] REG_ENTRY_EVAL  = 4'd5;
  localparam logic [3:0] REG_ENTRY_FOLD  = 4'd6;
  localparam logic [3:0] REG_STAT_ROUND  = 4'd7;
  localparam logic [3:0] REG_STAT_CYCLES = 4'd8;

  // Access states
  localparam logic [1:0] A_IDLE   = 2'd0;
  localparam logic [1:0] A_READ   = 2'd1;
  localparam logic [1:0] A_MODIFY = 2'd2;
  localparam logic [1:0] A_HOLD   = 2'd3;

  // Run states
  localparam logic [1:0] RUN_IDLE    = 2'd0;
  localparam logic [1:0] RUN_PENDING = 2'd1;
  localparam logic [1:0] RUN_ACTIVE  = 2'd2;
  localparam logic [1:0] RUN_SOFT    = 2'd3;

  localparam logic [3:0] SOFT_RESET_CYCLES = 4'd15;

  logic [1:0]  access_state;
  logic [1:0]  run_state;
  logic [3:0]  soft_count;
  logic        abort_pending;
  logic        status_done;
  logic        status_tau_zero;
  logic        status_bad_n;
  logic [4:0]  stat_round;
  logic [31:0] stat_cycles;
  logic        request_seen;
  logic [31:0] store_word;

  zsc_sync u_sync_request (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (request),
    .q       (request_seen)
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic       is_ucode;
  logic [3:0] index;
  logic       perform;
  logic       write_start;
  logic       write_abort;
  logic       start_legal;
  logic       busy_error;

  assign is_ucode = request_addr[9];
  assign index    = request_addr[3:0];
  assign perform  = (access_state == A_IDLE) & request_seen & ~acknowledge;

  // Accepted access
  //
  // A fabric reset drops the request at once, and the fabric half reloads
  // its address fields five to six fabric edges later, while a microcode
  // access can still be in A_READ or A_MODIFY. The store access therefore
  // works from a copy taken as the request is accepted.
  logic [5:0]  access_line;
  logic [2:0]  word;
  logic        access_write;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (perform) begin
      access_line  <= request_addr[8:3];
      word         <= request_addr[2:0];
      access_write <= request_write;
      access_wdata <= request_wdata;
    end
  end

  assign write_start = request_write & (index == REG_CTRL) & request_wdata[0];
  assign write_abort = request_write & (index == REG_CTRL) & request_wdata[1] & ~request_wdata[0];
  assign start_legal = (num_vars != 5'd0) & (num_vars <= 5'(MAX_VARS));

  always_comb begin
    if (is_ucode) begin
      busy_error = run_busy;
    end else if (request_write) begin
      busy_error = run_busy & (write_start
                             | (index == REG_NUM_VARS)
                             | (index == REG_ENTRY_EVAL1)
                             | (index == REG_ENTRY_EVAL)
                             | (index == REG_ENTRY_FOLD));
    end else begin
      busy_error = 1'b0;
    end
  end

  // Register read
  logic [31:0] read_value;

  always_comb begin
    case (index)
      REG_ID:          read_value = ID_VALUE;
      REG_STATUS:      read_value = {19'd0, seq_round, 4'd0, status_bad_n, status_tau_zero, status_done, run_busy};
      REG_NUM_VARS:    read_value = {27'd0, num_vars};
      REG_ENTRY_EVAL1: read_value = {23'd0, entry_eval1};
      REG_ENTRY_EVAL:  read_value = {23'd0, entry_eval};
      REG_ENTRY_FOLD:  read_value = {23'd0, entry_fold};
      REG_STAT_ROUND:  read_value = {27'd0, stat_round};
      REG_STAT_CYCLES: read_value = stat_cycles;
      default:         read_value = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Access sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      access_state <= A_IDLE;
      acknowledge  <= 1'b0;
    end else begin
      case (access_state)
        A_IDLE: begin
          if (perform) begin
            if (is_ucode && !busy_error) begin
              access_state <= A_READ;
            end else begin
              acknowledge  <= 1'b1;
              access_state <= A_HOLD;
            end
          end
        end
        A_READ: begin
          access_state <= A_MODIFY;
        end
        A_MODIFY: begin
          acknowledge  <= 1'b1;
          access_state <= A_HOLD;
        end
        default: begin
          if (!request_seen) begin
            acknowledge  <= 1'b0;
            access_state <= A_IDLE;
          end
        end
      endcase
    end
  end

  // Response, held for the fabric side and never reset
  always_ff @(posedge clk) begin
    if (perform && !(is_ucode && !busy_error)) begin
      response_rdata <= request_write ? 32'd0 : read_value;
      response_error <= busy_error;
    end else if (access_state == A_MODIFY) begin
      response_rdata <= access_write ? 32'd0 : store_word;
      response_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Microcode store port
  // --------------------------------------------------------------------------

  logic host_read;
  logic host_write;

  always_comb begin
    case (word)
      3'd0:    store_word = store_rdata[31:0];
      3'd1:    store_word = store_rdata[63:32];
      3'd2:    store_word = store_rdata[95:64];
      3'd3:    store_word = store_rdata[127:96];
      3'd4:    store_word = store_rdata[159:128];
      3'd5:    store_word = store_rdata[191:160];
      3'd6:    store_word = store_rdata[223:192];
      default: store_word = store_rdata[255:224];
    endcase
  end

  assign host_read  = access_state == A_READ;
  assign host_write = (access_state == A_MODIFY) & access_write;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      store_wdata[32 * position +: 32] = (word == 3'(position)) ? access_wdata : store_rdata[32 * position +: 32];
    end
  end

  assign store_ce   = host_read | host_write | seq_store_ce;
  assign store_we   = host_write;
  assign store_addr = (host_read | host_write) ? access_line : seq_store_addr;

  // --------------------------------------------------------------------------
  // Registers and run control
  // --------------------------------------------------------------------------

  logic write_perform;
  logic start_accept;

  assign write_perform = perform & request_write & ~is_ucode & ~busy_error;
  assign start_accept  = write_perform & write_start & start_legal;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      num_vars        <= 5'd0;
      entry_eval1     <= 9'd0;
      entry_eval      <= 9'd0;
      entry_fold      <= 9'd0;
      stat_round      <= 5'd0;
      run_state       <= RUN_IDLE;
      soft_count      <= 4'd0;
      abort_pending   <= 1'b0;
      status_done     <= 1'b0;
      status_tau_zero <= 1'b0;
      status_bad_n    <= 1'b0;
    end else begin
      if (write_perform) begin
        case (index)
          REG_NUM_VARS:    num_vars    <= request_wdata[4:0];
          REG_ENTRY_EVAL1: entry_eval1 <= request_wdata[8:0];
          REG_ENTRY_EVAL:  entry_eval  <= request_wdata[8:0];
          REG_ENTRY_FOLD:  entry_fold  <= request_wdata[8:0];
          REG_STAT_ROUND:  stat_round  <= request_wdata[4:0];
          default: ;
        endcase
      end

      if (write_perform && write_start) begin
        status_done     <= 1'b0;
        status_tau_zero <= 1'b0;
        status_bad_n    <= ~start_legal;
      end

      if (write_perform && write_abort && (run_state == RUN_PENDING || run_state == RUN_ACTIVE)) begin
        abort_pending <= 1'b1;
      end

      case (run_state)
        RUN_IDLE: begin
          if (start_accept) begin
            run_state <= RUN_PENDING;
          end
        end
        RUN_PENDING: begin
          if (seq_busy) begin
            run_state <= RUN_ACTIVE;
          end
        end
        RUN_ACTIVE: begin
          if (abort_pending && (seq_drained || !seq_busy)) begin
            run_state  <= RUN_SOFT;
            soft_count <= SOFT_RESET_CYCLES;
          end else if (!seq_busy) begin
            run_state       <= RUN_IDLE;
            status_done     <= seq_done;
            status_tau_zero <= seq_tau_zero;
          end
        end
        default: begin
          if (soft_count == 4'd0) begin
            run_state     <= RUN_IDLE;
            abort_pending <= 1'b0;
          end else begin
            soft_count <= soft_count - 4'd1;
          end
        end
      endcase
    end
  end

  assign run_busy   = run_state != RUN_IDLE;
  assign run_start  = run_state == RUN_PENDING;
  assign run_abort  = abort_pending;
  assign soft_reset = run_state == RUN_SOFT;

  // Round length
  always_ff @(posedge clk) begin
    if (!reset_n || start_accept) begin
      stat_cycles <= 32'd0;
    end else if (run_state == RUN_ACTIVE && stat_round != 5'd0 && seq_issue_round == stat_round) begin
      stat_cycles <= stat_cycles + 32'd1;
    end
  end

endmodule

// ============================================================================
// zsc_top_ahb.sv : AHB-Lite slave, fabric half of the handshake
// ============================================================================

module zsc_top_ahb (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear_n,
  input  logic        early_reset_n,
  input  logic        core_in_reset,
  input  logic        pin_reset_n,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic [9:0]  request_addr,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // Register word indices
  localparam logic [8:0] REG_ID          = 9'd0;
  localparam logic [8:0] REG_CTRL        = 9'd1;
  localparam logic [8:0] REG_STATUS      = 9'd2;
  localparam logic [8:0] REG_NUM_VARS    = 9'd3;
  localparam logic [8:0] REG_STAT_ROUND  = 9'd7;
  localparam logic [8:0] REG_STAT_CYCLES = 9'd8;

  // Transfer states
  localparam logic [2:0] S_IDLE   = 3'd0;
  localparam logic [2:0] S_WAIT   = 3'd1;
  localparam logic [2:0] S_OKAY   = 3'd2;
  localparam logic [2:0] S_ERROR1 = 3'd3;
  localparam logic [2:0] S_ERROR2 = 3'd4;

  logic [2:0]  state;
  logic [31:0] rdata_q;
  logic        ack_seen;

  zsc_sync u_sync_ack (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (acknowledge),
    .q       (ack_seen)
  );

  // --------------------------------------------------------------------------
  // Address phase
  // --------------------------------------------------------------------------

  // The fields are never reset, so an address phase in the first cycles
  // after a fabric reset is held and answered once the slave leaves reset.
  // While the reset pin is low, hreadyout is forced high and the bus shows a
  // master in reset, and the synchronized reset follows two to three edges
  // later. The fields therefore load only in the slave's own ready states or
  // under the synchronized reset, which loads phase_valid from the idle bus.
  // Under the reset they load only from the second edge after it fell
  // (reload), the fifth or sixth fabric edge after the pin fell. The request
  // drops as the pin falls, its path to the core synchronizer is at most
  // 909 ps, and the core half takes its copy at the third core edge after
  // the request reaches the synchronizer. With a core_clk period from the
  // rated 0.909 ns up to the fabric_clk period, 909 ps plus three core
  // periods is less than four fabric periods, so the copy is always taken
  // from held fields. The core half works from that copy.
  logic [1:0]  reset_age;
  logic        reload;

  always_ff @(posedge clk) begin
    reset_age <= {reset_age[0], ~reset_n};
  end

  assign reload = ~reset_n & reset_age[1];

  logic        phase_valid;
  logic [11:0] phase_addr;
  logic        phase_write;
  logic [2:0]  phase_size;
  logic        ready_state;

  always_ff @(posedge clk) begin
    if (ahb_hready && (ready_state || reload)) begin
      phase_valid <= ahb_hsel & ahb_htrans[1];
      phase_addr  <= ahb_haddr;
      phase_write <= ahb_hwrite;
      phase_size  <= ahb_hsize;
    end
  end

  logic [8:0] index;
  logic       is_ucode;
  logic       read_legal;
  logic       write_legal;
  logic       legal;

  assign is_ucode = phase_addr[11];
  assign index    = phase_addr[10:2];

  assign read_legal  = (index == REG_ID)
                     | (index == REG_STATUS)
                     | ((index >= REG_NUM_VARS) & (index <= REG_STAT_CYCLES));
  assign write_legal = (index == REG_CTRL)
                     | ((index >= REG_NUM_VARS) & (index <= REG_STAT_ROUND));

  assign legal = (phase_size == 3'b010)
               & (phase_addr[1:0] == 2'b00)
               & (is_ucode | (phase_write ? write_legal : read_legal));

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  logic raise;

  assign raise = (state == S_WAIT) & ~request & ~ack_seen & ~core_in_reset;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state   <= S_IDLE;
      rdata_q <= 32'd0;
    end else begin
      case (state)
        S_IDLE: begin
          if (phase_valid) begin
            state <= (legal && !core_in_reset) ? S_WAIT : S_ERROR1;
          end
        end
        S_WAIT: begin
          if (core_in_reset) begin
            state <= S_ERROR1;
          end else if (request && ack_seen) begin
            rdata_q <= response_rdata;
            state   <= response_error ? S_ERROR1 : S_OKAY;
          end
        end
        S_ERROR1: begin
          state <= S_ERROR2;
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // early_reset_n falls with the reset pin, through the clear of the fabric
  // reset synchronizer, and rises with that synchronizer's output, two edges
  // ahead of reset_n. As the request's asynchronous clear it drops a pending
  // request at once and starts none while the pin is low, so a request never
  // carries write data that a cut data phase left behind. The pin itself
  // reaches only hreadyout and hresp.
  always_ff @(posedge clk or negedge early_reset_n) begin
    if (!early_reset_n) begin
      request <= 1'b0;
    end else if (!reset_n) begin
      request <= 1'b0;
    end else if (state == S_WAIT) begin
      if (core_in_reset || (request && ack_seen)) begin
        request <= 1'b0;
      end else if (raise) begin
        request <= 1'b1;
      end
    end
  end

  // Write data is taken in the first data-phase cycle out of reset, an edge
  // ahead of the earliest request, so a request never rises on the same edge
  // as its data loads. A fabric reset in that cycle can leave bus data here,
  // but the request it belongs to is then never raised. Under the
  // synchronized reset the write data holds, like the fields, while the core
  // half may still take its copy.
  always_ff @(posedge clk) begin
    if (reset_n && (state == S_IDLE) && phase_valid) begin
      request_wdata <= ahb_hwdata;
    end
  end

  assign request_addr  = phase_addr[11:2];
  assign request_write = phase_write;

  // hreadyout is high while the reset pin is low, as the bus requires
  assign ready_state = ((state == S_IDLE) & ~phase_valid) | (state == S_OKAY) | (state == S_ERROR2);

  assign ahb_hrdata    = rdata_q;
  assign ahb_hreadyout = ~pin_reset_n | ready_state;
  assign ahb_hresp     = pin_reset_n & ((state == S_ERROR1) | (state == S_ERROR2));

endmodule

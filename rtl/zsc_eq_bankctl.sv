// ============================================================================
// zsc_eq_bankctl.sv : bank request registers and read selection
// ============================================================================

module zsc_eq_bankctl (
  input  logic         clk,
  input  logic         rst_n,

  // Inner table read for EQV
  input  logic         eqv_req,
  input  logic [9:0]   eqv_index,

  // Outer table read for weighting
  input  logic         weight_req,
  input  logic [9:0]   weight_index,

  // Program access
  input  logic         seq_req,
  input  logic         seq_we,
  input  logic [2:0]   seq_bank,
  input  logic [7:0]   seq_row,
  input  logic [127:0] seq_wdata,

  // tau words
  input  logic         tau_req,
  input  logic [7:0]   tau_row,
  input  logic [127:0] tau_wdata,

  // Bank pins
  output logic [7:0]   bank_ce,
  output logic [7:0]   bank_we,
  output logic [7:0]   bank_addr [8],
  output logic [127:0] bank_wdata,
  input  logic [127:0] bank_rdata [8],

  // Read data, two cycles after the request
  output logic [127:0] main_word,
  output logic [127:0] eqv_word
);

  logic [2:0] main_bank;
  logic [2:0] main_sel_1;
  logic [2:0] main_sel_2;
  logic [1:0] eqv_sel_1;
  logic [1:0] eqv_sel_2;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  // The requesters never meet on one bank: EQV reads banks 0 to 3 and
  // weighting banks 4 to 7 while no program runs, and tau words arrive
  // while the program waits for them.
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (!rst_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= (eqv_req && b < 4 && eqv_index[9:8] == 2'(b)) ||
                      (weight_req && b >= 4 && weight_index[9:8] == 2'(b - 4)) ||
                      (seq_req && seq_bank == 3'(b)) ||
                      (tau_req && b == 2);
        bank_we[b] <= (seq_req && seq_we && seq_bank == 3'(b)) || (tau_req && b == 2);
      end
    end
  end

  // Address and write data follow the requesters every cycle, so only the
  // enables wait for a request
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (eqv_req && b < 4) begin
        bank_addr[b] <= eqv_index[7:0];
      end else if (weight_req && b >= 4) begin
        bank_addr[b] <= weight_index[7:0];
      end else if (tau_req && b == 2) begin
        bank_addr[b] <= tau_row;
      end else begin
        bank_addr[b] <= seq_row;
      end
    end
    bank_wdata <= tau_req ? tau_wdata : seq_wdata;
  end

  // --------------------------------------------------------------------------
  // Read selection
  // --------------------------------------------------------------------------

  assign main_bank = weight_req ? {1'b1, weight_index[9:8]} : seq_bank;

  always_ff @(posedge clk) begin
    main_sel_1 <= main_bank;
    main_sel_2 <= main_sel_1;
    eqv_sel_1 <= eqv_index[9:8];
    eqv_sel_2 <= eqv_sel_1;
  end

  assign main_word = bank_rdata[main_sel_2];
  assign eqv_word = bank_rdata[{1'b0, eqv_sel_2}];

endmodule

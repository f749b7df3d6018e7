// ============================================================================
// zsc_eq_weight.sv : outer weighting of the lanes' partial sums
// ============================================================================

module zsc_eq_weight (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,

  // Sweep tag and sums
  input  logic       sweep,
  input  logic [9:0] sweep_tag,
  input  logic       sum_valid,
  output logic       sum_write,
  output logic [1:0] sum_acc,

  // Round shape
  input  logic       first_round,
  input  logic       gathered,
  input  logic [4:0] sweep_bits,

  // Multiplier free two cycles ahead
  input  logic       mul_soon,

  // Held set, outer entry read and product issue
  output logic       hold,
  output logic       hold_next,
  output logic       active,
  output logic       read_req,
  output logic [9:0] read_index,
  output logic       issue,
  output logic [3:0] issue_slot,
  output logic [1:0] issue_acc
);

  logic [9:0] tag;
  logic [1:0] points;
  logic [1:0] phase;
  logic [1:0] lane;
  logic [1:0] acc;
  logic [1:0] first_acc;
  logic [1:0] set_points;
  logic       begin_set;
  logic       last;
  logic [9:0] lane_base;

  // --------------------------------------------------------------------------
  // Sums into the buffer
  // --------------------------------------------------------------------------

  // Round 1 sends t2 and tinf only, so its points start at accumulator 1
  assign first_acc = first_round ? 2'd1 : 2'd0;
  assign set_points = first_round ? 2'd2 : 2'd3;
  assign sum_write = sum_valid;
  assign sum_acc = first_acc + points;

  // --------------------------------------------------------------------------
  // Product sequence
  // --------------------------------------------------------------------------

  // A product takes an outer entry read, the bank output and the operand
  // capture. The read waits until the multiplier will take the issue two
  // cycles later, because the bank output is valid for one cycle only.
  assign begin_set = hold && !active && points == set_points;
  assign last = acc == 2'd2 && (gathered || lane == 2'd3);
  assign issue = active && phase == 2'd2;
  assign issue_slot = {acc + 2'd1, lane};
  assign issue_acc = acc;
  assign read_req = (begin_set || (active && phase == 2'd0)) && mul_soon;
  assign lane_base = 10'(lane) << sweep_bits;
  assign read_index = gathered ? tag : (lane_base | tag);
  assign hold_next = sweep || (hold && !(issue && last));

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      hold <= 1'b0;
      active <= 1'b0;
      points <= 2'd0;
      phase <= 2'd0;
      lane <= 2'd0;
      acc <= 2'd0;
    end else begin
      hold <= hold_next;
      if (sum_valid) begin
        points <= points + 2'd1;
      end
      if (begin_set) begin
        active <= 1'b1;
        phase <= mul_soon ? 2'd1 : 2'd0;
        acc <= first_acc;
      end else if (issue && last) begin
        active <= 1'b0;
        points <= 2'd0;
        phase <= 2'd0;
        lane <= 2'd0;
      end else if (issue) begin
        phase <= 2'd0;
        if (acc == 2'd2) begin
          acc <= first_acc;
          lane <= lane + 2'd1;
        end else begin
          acc <= acc + 2'd1;
        end
      end else if (active && (phase != 2'd0 || mul_soon)) begin
        phase <= phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      tag <= sweep_tag;
    end
  end

endmodule

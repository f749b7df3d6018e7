// ============================================================================
// zsc_lane_regfile.sv : lane register file, eight 128-bit registers
// ============================================================================

module zsc_lane_regfile (
  input  logic         clk,

  input  logic [2:0]   read_a_index,
  input  logic [2:0]   read_b_index,
  output logic [127:0] read_a,
  output logic [127:0] read_b,

  input  logic         mul_write,
  input  logic [2:0]   mul_index,
  input  logic [127:0] mul_data,
  input  logic         alu_write,
  input  logic [2:0]   alu_index,
  input  logic [127:0] alu_data,
  input  logic         load_write,
  input  logic [2:0]   load_index,
  input  logic [127:0] load_data
);

  logic [127:0] registers [0:7];

  // Selects are one-hot and the data paths are AND-OR trees, which map to
  // fewer cells than a tree of two-input multiplexers

  // --------------------------------------------------------------------------
  // Write ports
  // --------------------------------------------------------------------------

  // The multiplier result is due one cycle before it reaches these flops.
  // In its due cycle it is read through the bypass below, and its copy here
  // lands together with adder and load writes that are due one cycle later,
  // so it takes the lowest priority. An adder or load write due in the same
  // cycle as the product lands a cycle earlier and is overwritten, which
  // gives the multiplier its precedence.
  for (genvar index = 0; index < 8; index++) begin : g_register
    logic take_alu;
    logic take_load;
    logic take_mul;

    assign take_alu = alu_write && alu_index == 3'(index);
    assign take_load = load_write && load_index == 3'(index) && !take_alu;
    assign take_mul = mul_write && mul_index == 3'(index) && !take_alu && !take_load;

    always_ff @(posedge clk) begin
      if (take_alu || take_load || take_mul) begin
        registers[index] <= ({128{take_alu}} & alu_data)
                          | ({128{take_load}} & load_data)
                          | ({128{take_mul}} & mul_data);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read ports
  // --------------------------------------------------------------------------

  logic bypass_a;
  logic bypass_b;

  assign bypass_a = mul_write && mul_index == read_a_index;
  assign bypass_b = mul_write && mul_index == read_b_index;

  always_comb begin
    read_a = {128{bypass_a}} & mul_data;
    read_b = {128{bypass_b}} & mul_data;
    for (int index = 0; index < 8; index++) begin
      read_a = read_a | ({128{!bypass_a && read_a_index == 3'(index)}} & registers[index]);
      read_b = read_b | ({128{!bypass_b && read_b_index == 3'(index)}} & registers[index]);
    end
  end

endmodule

// ============================================================================
// zsc_lane_pbuf.sv : pair buffer for streamed rounds, 16 words
// ============================================================================

module zsc_lane_pbuf (
  input  logic         clk,
  input  logic         write,
  input  logic [3:0]   write_index,
  input  logic [127:0] write_data,
  input  logic [3:0]   read_index,
  output logic [127:0] read_data
);

  logic [127:0] words [0:15];

  for (genvar index = 0; index < 16; index++) begin : g_word
    always_ff @(posedge clk) begin
      if (write && write_index == 4'(index)) begin
        words[index] <= write_data;
      end
    end
  end

  // One-hot AND-OR read, smaller than a multiplexer tree
  always_comb begin
    read_data = '0;
    for (int index = 0; index < 16; index++) begin
      read_data = read_data | ({128{read_index == 4'(index)}} & words[index]);
    end
  end

endmodule

// ============================================================================
// reset_ready_unreset.v : ready register left without its reset
// ============================================================================

module reset_case (core_clk, core_rst_n, in_valid, in_data, out_ready, out_valid, out_data, in_ready);
 input core_clk;
 input core_rst_n;
 input in_valid;
 input [1:0] in_data;
 input out_ready;
 output out_valid;
 output [1:0] out_data;
 output in_ready;

 wire valid_d;
 wire valid_qn;
 wire hold_n;
 wire [1:0] data_d;
 wire [1:0] data_q;
 wire [1:0] data_qn;
 wire ready_d;
 wire ready_qn;

 // Valid register with a synchronous reset
 AND2x2_ASAP7_75t_R valid_gate (.A(in_valid), .B(core_rst_n), .Y(valid_d));
 DFFHQNx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(valid_d), .QN(valid_qn));
 INVx1_ASAP7_75t_R valid_out (.A(valid_qn), .Y(out_valid));

 // Data registers load on in_valid and are never reset
 INVx1_ASAP7_75t_R hold_gate (.A(in_valid), .Y(hold_n));
 INVx1_ASAP7_75t_R data_q0 (.A(data_qn[0]), .Y(data_q[0]));
 INVx1_ASAP7_75t_R data_q1 (.A(data_qn[1]), .Y(data_q[1]));
 AO22x1_ASAP7_75t_R data_mux0 (.A1(in_valid), .A2(in_data[0]), .B1(hold_n), .B2(data_q[0]), .Y(data_d[0]));
 AO22x1_ASAP7_75t_R data_mux1 (.A1(in_valid), .A2(in_data[1]), .B1(hold_n), .B2(data_q[1]), .Y(data_d[1]));
 DFFHQNx1_ASAP7_75t_R data_reg0 (.CLK(core_clk), .D(data_d[0]), .QN(data_qn[0]));
 DFFHQNx1_ASAP7_75t_R data_reg1 (.CLK(core_clk), .D(data_d[1]), .QN(data_qn[1]));
 assign out_data = data_q;

 // The ready register holds its value, and the OR with the inverted reset
 // that would set it is missing.
 INVx1_ASAP7_75t_R ready_hold (.A(ready_qn), .Y(ready_d));
 DFFHQNx1_ASAP7_75t_R ready_reg (.CLK(core_clk), .D(ready_d), .QN(ready_qn));
 INVx1_ASAP7_75t_R ready_out (.A(ready_qn), .Y(in_ready));

endmodule

// ============================================================================
// scan_se_tied.v : one scan flop with its scan enable tied low
// ============================================================================

module scan_case (core_clk, core_rst_n, scan_en, data_in, data_out, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input scan_en;
 input [1:0] data_in;
 output [1:0] data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire d0;
 wire d1;
 wire q00;
 wire q01;
 wire q02;
 wire q10;
 wire q11;
 wire q12;
 wire se_low;

 TIELOx1_ASAP7_75t_R tie_low (.L(se_low));

 // Chain 0
 AND2x2_ASAP7_75t_R load0 (.A(data_in[0]), .B(core_rst_n), .Y(d0));
 SDFHx1_ASAP7_75t_R flop00 (.CLK(core_clk), .D(d0), .SE(scan_en), .SI(scan_in[0]), .QN(q00));
 // SE tied low, so this flop loads D in shift mode
 SDFHx1_ASAP7_75t_R flop01 (.CLK(core_clk), .D(d0), .SE(se_low), .SI(q00), .QN(q01));
 SDFHx1_ASAP7_75t_R flop02 (.CLK(core_clk), .D(d0), .SE(scan_en), .SI(q01), .QN(q02));
 BUFx2_ASAP7_75t_R scan_buffer0 (.A(q02), .Y(scan_out[0]));
 INVx1_ASAP7_75t_R data_buffer0 (.A(q02), .Y(data_out[0]));

 // Chain 1
 AND2x2_ASAP7_75t_R load1 (.A(data_in[1]), .B(core_rst_n), .Y(d1));
 SDFHx1_ASAP7_75t_R flop10 (.CLK(core_clk), .D(d1), .SE(scan_en), .SI(scan_in[1]), .QN(q10));
 SDFHx1_ASAP7_75t_R flop11 (.CLK(core_clk), .D(d1), .SE(scan_en), .SI(q10), .QN(q11));
 SDFHx1_ASAP7_75t_R flop12 (.CLK(core_clk), .D(d1), .SE(scan_en), .SI(q11), .QN(q12));
 BUFx2_ASAP7_75t_R scan_buffer1 (.A(q12), .Y(scan_out[1]));
 INVx1_ASAP7_75t_R data_buffer1 (.A(q12), .Y(data_out[1]));
endmodule

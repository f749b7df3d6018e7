// Two scan flops; the second one's SE comes from a data input
module case_top (clk, scan_en, d, si, q0, q1);
  input  clk;
  input  scan_en;
  input  d;
  input  si;
  output q0;
  output q1;
  wire   chain;

  SDFHx1_ASAP7_75t_R held (.CLK(clk), .D(d), .SE(scan_en), .SI(si), .QN(chain));
  SDFHx1_ASAP7_75t_R free (.CLK(clk), .D(d), .SE(d), .SI(chain), .QN(q1));
  BUFx2_ASAP7_75t_R  out  (.A(chain), .Y(q0));
endmodule

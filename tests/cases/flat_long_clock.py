#!/usr/bin/env python3
# =============================================================================
# flat_long_clock.py : writes the flat-timing bad case
# =============================================================================

"""Three tiny levels in which u_lane2's clock passes through 41 buffers."""

import pathlib
import sys

FILES = {}

FILES["zsc_top/final.v"] = """\
// ============================================================================
// final.v : top with a long clock branch to u_lane2
// ============================================================================

// u_lane2 is clocked through 41 buffers, so flat_timing.tcl must fail
// its insertion delay and the skew.

module zsc_top (core_clk, core_rst_n, fabric_clk, fabric_rst_n, scan_en, test_mode, sin_valid, sout_ready, tr_in_valid, tr_out_ready, ahb_hsel, ahb_hready, sin_ready, sout_valid, tr_in_ready, tr_out_valid, ahb_hreadyout, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input fabric_clk;
  input fabric_rst_n;
  input scan_en;
  input test_mode;
  input sin_valid;
  input sout_ready;
  input tr_in_valid;
  input tr_out_ready;
  input ahb_hsel;
  input ahb_hready;
  output sin_ready;
  output sout_valid;
  output tr_in_ready;
  output tr_out_valid;
  output ahb_hreadyout;
  input [21:0] scan_in;
  output [21:0] scan_out;

  wire core_root;
  wire fabric_root;
  wire lane2_clk_0;
  wire lane2_clk_1;
  wire lane2_clk_2;
  wire lane2_clk_3;
  wire lane2_clk_4;
  wire lane2_clk_5;
  wire lane2_clk_6;
  wire lane2_clk_7;
  wire lane2_clk_8;
  wire lane2_clk_9;
  wire lane2_clk_10;
  wire lane2_clk_11;
  wire lane2_clk_12;
  wire lane2_clk_13;
  wire lane2_clk_14;
  wire lane2_clk_15;
  wire lane2_clk_16;
  wire lane2_clk_17;
  wire lane2_clk_18;
  wire lane2_clk_19;
  wire lane2_clk_20;
  wire lane2_clk_21;
  wire lane2_clk_22;
  wire lane2_clk_23;
  wire lane2_clk_24;
  wire lane2_clk_25;
  wire lane2_clk_26;
  wire lane2_clk_27;
  wire lane2_clk_28;
  wire lane2_clk_29;
  wire lane2_clk_30;
  wire lane2_clk_31;
  wire lane2_clk_32;
  wire lane2_clk_33;
  wire lane2_clk_34;
  wire lane2_clk_35;
  wire lane2_clk_36;
  wire lane2_clk_37;
  wire lane2_clk_38;
  wire lane2_clk_39;
  wire lane2_clk_40;
  wire link_0;
  wire link_1;
  wire link_2;
  wire link_3;
  wire link_4;

  BUFx4_ASAP7_75t_R u_core_root (.A(core_clk), .Y(core_root));
  BUFx4_ASAP7_75t_R u_fabric_root (.A(fabric_clk), .Y(fabric_root));
  BUFx2_ASAP7_75t_R u_lane2_clk_0 (.A(core_root), .Y(lane2_clk_0));
  BUFx2_ASAP7_75t_R u_lane2_clk_1 (.A(lane2_clk_0), .Y(lane2_clk_1));
  BUFx2_ASAP7_75t_R u_lane2_clk_2 (.A(lane2_clk_1), .Y(lane2_clk_2));
  BUFx2_ASAP7_75t_R u_lane2_clk_3 (.A(lane2_clk_2), .Y(lane2_clk_3));
  BUFx2_ASAP7_75t_R u_lane2_clk_4 (.A(lane2_clk_3), .Y(lane2_clk_4));
  BUFx2_ASAP7_75t_R u_lane2_clk_5 (.A(lane2_clk_4), .Y(lane2_clk_5));
  BUFx2_ASAP7_75t_R u_lane2_clk_6 (.A(lane2_clk_5), .Y(lane2_clk_6));
  BUFx2_ASAP7_75t_R u_lane2_clk_7 (.A(lane2_clk_6), .Y(lane2_clk_7));
  BUFx2_ASAP7_75t_R u_lane2_clk_8 (.A(lane2_clk_7), .Y(lane2_clk_8));
  BUFx2_ASAP7_75t_R u_lane2_clk_9 (.A(lane2_clk_8), .Y(lane2_clk_9));
  BUFx2_ASAP7_75t_R u_lane2_clk_10 (.A(lane2_clk_9), .Y(lane2_clk_10));
  BUFx2_ASAP7_75t_R u_lane2_clk_11 (.A(lane2_clk_10), .Y(lane2_clk_11));
  BUFx2_ASAP7_75t_R u_lane2_clk_12 (.A(lane2_clk_11), .Y(lane2_clk_12));
  BUFx2_ASAP7_75t_R u_lane2_clk_13 (.A(lane2_clk_12), .Y(lane2_clk_13));
  BUFx2_ASAP7_75t_R u_lane2_clk_14 (.A(lane2_clk_13), .Y(lane2_clk_14));
  BUFx2_ASAP7_75t_R u_lane2_clk_15 (.A(lane2_clk_14), .Y(lane2_clk_15));
  BUFx2_ASAP7_75t_R u_lane2_clk_16 (.A(lane2_clk_15), .Y(lane2_clk_16));
  BUFx2_ASAP7_75t_R u_lane2_clk_17 (.A(lane2_clk_16), .Y(lane2_clk_17));
  BUFx2_ASAP7_75t_R u_lane2_clk_18 (.A(lane2_clk_17), .Y(lane2_clk_18));
  BUFx2_ASAP7_75t_R u_lane2_clk_19 (.A(lane2_clk_18), .Y(lane2_clk_19));
  BUFx2_ASAP7_75t_R u_lane2_clk_20 (.A(lane2_clk_19), .Y(lane2_clk_20));
  BUFx2_ASAP7_75t_R u_lane2_clk_21 (.A(lane2_clk_20), .Y(lane2_clk_21));
  BUFx2_ASAP7_75t_R u_lane2_clk_22 (.A(lane2_clk_21), .Y(lane2_clk_22));
  BUFx2_ASAP7_75t_R u_lane2_clk_23 (.A(lane2_clk_22), .Y(lane2_clk_23));
  BUFx2_ASAP7_75t_R u_lane2_clk_24 (.A(lane2_clk_23), .Y(lane2_clk_24));
  BUFx2_ASAP7_75t_R u_lane2_clk_25 (.A(lane2_clk_24), .Y(lane2_clk_25));
  BUFx2_ASAP7_75t_R u_lane2_clk_26 (.A(lane2_clk_25), .Y(lane2_clk_26));
  BUFx2_ASAP7_75t_R u_lane2_clk_27 (.A(lane2_clk_26), .Y(lane2_clk_27));
  BUFx2_ASAP7_75t_R u_lane2_clk_28 (.A(lane2_clk_27), .Y(lane2_clk_28));
  BUFx2_ASAP7_75t_R u_lane2_clk_29 (.A(lane2_clk_28), .Y(lane2_clk_29));
  BUFx2_ASAP7_75t_R u_lane2_clk_30 (.A(lane2_clk_29), .Y(lane2_clk_30));
  BUFx2_ASAP7_75t_R u_lane2_clk_31 (.A(lane2_clk_30), .Y(lane2_clk_31));
  BUFx2_ASAP7_75t_R u_lane2_clk_32 (.A(lane2_clk_31), .Y(lane2_clk_32));
  BUFx2_ASAP7_75t_R u_lane2_clk_33 (.A(lane2_clk_32), .Y(lane2_clk_33));
  BUFx2_ASAP7_75t_R u_lane2_clk_34 (.A(lane2_clk_33), .Y(lane2_clk_34));
  BUFx2_ASAP7_75t_R u_lane2_clk_35 (.A(lane2_clk_34), .Y(lane2_clk_35));
  BUFx2_ASAP7_75t_R u_lane2_clk_36 (.A(lane2_clk_35), .Y(lane2_clk_36));
  BUFx2_ASAP7_75t_R u_lane2_clk_37 (.A(lane2_clk_36), .Y(lane2_clk_37));
  BUFx2_ASAP7_75t_R u_lane2_clk_38 (.A(lane2_clk_37), .Y(lane2_clk_38));
  BUFx2_ASAP7_75t_R u_lane2_clk_39 (.A(lane2_clk_38), .Y(lane2_clk_39));
  BUFx2_ASAP7_75t_R u_lane2_clk_40 (.A(lane2_clk_39), .Y(lane2_clk_40));

  DFFHQNx1_ASAP7_75t_R u_sin_q (.CLK(core_root), .D(sin_valid), .QN(sin_ready));
  DFFHQNx1_ASAP7_75t_R u_tr_q (.CLK(core_root), .D(tr_in_valid), .QN(link_0));
  DFFHQNx1_ASAP7_75t_R u_ahb_q (.CLK(fabric_root), .D(ahb_hsel), .QN(ahb_hreadyout));

  zsc_lane u_lane0 (.core_clk(core_root), .data_in(link_0), .data_out(link_1));
  zsc_lane u_lane1 (.core_clk(core_root), .data_in(link_1), .data_out(link_2));
  zsc_lane u_lane2 (.core_clk(lane2_clk_40), .data_in(link_2), .data_out(link_3));
  zsc_lane u_lane3 (.core_clk(core_root), .data_in(link_3), .data_out(link_4));
  zsc_eq u_eq (.core_clk(core_root), .data_in(link_4), .data_out(tr_out_valid));
endmodule
"""

FILES["zsc_top/final.spef"] = """\
*SPEF "ieee 1481-1999"
*DESIGN "zsc_top"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET core_root 1.0
*CONN
*I u_core_root:Y O
*CAP
1 u_core_root:Y 1.0
*END
"""

FILES["zsc_lane/final.v"] = """\
// ============================================================================
// final.v : lane with two registers
// ============================================================================

module zsc_lane (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clk_leaf;
  wire middle;

  BUFx4_ASAP7_75t_R u_clk_leaf (.A(core_clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_leaf), .D(data_in), .QN(middle));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_leaf), .D(middle), .QN(data_out));
endmodule
"""

FILES["zsc_lane/final.spef"] = """\
*SPEF "ieee 1481-1999"
*DESIGN "zsc_lane"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET clk_leaf 1.0
*CONN
*I u_clk_leaf:Y O
*CAP
1 u_clk_leaf:Y 1.0
*END
"""

FILES["zsc_eq/final.v"] = """\
// ============================================================================
// final.v : equality partition with two registers
// ============================================================================

module zsc_eq (core_clk, data_in, data_out);
  input core_clk;
  input data_in;
  output data_out;

  wire clk_leaf;
  wire middle;

  BUFx4_ASAP7_75t_R u_clk_leaf (.A(core_clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R u_first (.CLK(clk_leaf), .D(data_in), .QN(middle));
  DFFHQNx1_ASAP7_75t_R u_second (.CLK(clk_leaf), .D(middle), .QN(data_out));
endmodule
"""

FILES["zsc_eq/final.spef"] = """\
*SPEF "ieee 1481-1999"
*DESIGN "zsc_eq"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET clk_leaf 1.0
*CONN
*I u_clk_leaf:Y O
*CAP
1 u_clk_leaf:Y 1.0
*END
"""


def main():
    folder = pathlib.Path(sys.argv[1])
    for name, text in FILES.items():
        path = folder / name
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)


if __name__ == "__main__":
    main()

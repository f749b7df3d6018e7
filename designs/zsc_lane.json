{
  "top": "zsc_lane",
  "files": [
    "rtl/zsc_pkg.sv",
    "rtl/zsc_m31_add.sv",
    "rtl/zsc_m31_mul.sv",
    "rtl/zsc_qm31_addsub.sv",
    "rtl/zsc_qm31_mul.sv",
    "rtl/zsc_bank.sv",
    "rtl/zsc_lane.sv",
    "rtl/zsc_lane_acc.sv",
    "rtl/zsc_lane_mulunit.sv",
    "rtl/zsc_lane_pbuf.sv",
    "rtl/zsc_lane_regfile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909}],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "zsc_tb",
    "files": [
      "rtl/zsc_eq_pkg.sv",
      "rtl/zsc_eq.sv",
      "rtl/zsc_eq_bankctl.sv",
      "rtl/zsc_eq_data.sv",
      "rtl/zsc_eq_rom.sv",
      "rtl/zsc_eq_round.sv",
      "rtl/zsc_eq_seq.sv",
      "rtl/zsc_eq_weight.sv",
      "rtl/zsc_port_rx.sv",
      "rtl/zsc_port_tx.sv",
      "rtl/zsc_top.sv",
      "rtl/zsc_top_ahb.sv",
      "rtl/zsc_top_regs.sv",
      "rtl/zsc_top_reset.sv",
      "rtl/zsc_top_seq.sv",
      "rtl/zsc_top_sin.sv",
      "rtl/zsc_top_sout.sv",
      "rtl/zsc_top_tr.sv",
      "rtl/zsc_ucode_ram.sv",
      "rtl/zsc_clock_gate.sv",
      "rtl/zsc_sync.sv",
      "tb/zsc_tb.sv"
    ],
    "inc": [],
    "data": ["tb/vectors"],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload",
      "+test=n10",
      "+test=small",
      "+test=n12",
      "+test=idle",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=fabric_reset_cut",
      "+test=resets",
      "+test=backpressure",
      "+test=ahb",
      "+test=tau_zero"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/zsc_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/zsc_lane/config.mk", "sdc": ["constraints/zsc_lane.sdc"]},
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": ["HiPAcc-LTE, An Integrated High Performance Accelerator for 3GPP LTE Stream Ciphers"]
  }
}

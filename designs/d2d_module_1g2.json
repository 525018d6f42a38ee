{
  "top": "d2d_module",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_cell.v",
    "rtl/reset_sync.v",
    "rtl/crc16.v",
    "rtl/replay_ram.v",
    "rtl/tx_encoder.v",
    "rtl/tx_flit.v",
    "rtl/replay_ctl.v",
    "rtl/rx_frontend.v",
    "rtl/rx_align.v",
    "rtl/d2d_module.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",   "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy_rx_clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "core_rst", "active": "high", "sync": true},
  "more_resets": [
    {"port": "phy_rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pibgorn_d2d_tb",
    "instance": "dut.u_module0",
    "files": [
      "rtl/link_fsm.v",
      "rtl/cfg_decoder.v",
      "rtl/top_egress.v",
      "rtl/top_lane.v",
      "rtl/pibgorn_d2d.v",
      "tb/d2d_tb_pkg.sv",
      "tb/ref_link_end.sv",
      "tb/d2d_channel.sv",
      "tb/d2d_scoreboard.sv",
      "tb/d2d_fabric.sv",
      "tb/pibgorn_d2d_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=retry",
      "+test=window",
      "+test=stall",
      "+test=silent",
      "+test=handshake",
      "+test=skew",
      "+test=config",
      "+test=reset_core",
      "+test=reset_rx"
    ]
  },
  "spec": "doc/specification.rst",
  "model": ["tb/ref_link_end.sv", "model/*.m"],
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/d2d_module_1g2.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

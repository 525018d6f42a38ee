{
  "top": "pibgorn_d2d",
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
    "rtl/d2d_module.v",
    "rtl/link_fsm.v",
    "rtl/cfg_decoder.v",
    "rtl/top_egress.v",
    "rtl/top_lane.v",
    "rtl/pibgorn_d2d.v"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk",    "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy0_rx_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy1_rx_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy2_rx_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy3_rx_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy4_rx_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy5_rx_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy6_rx_clk", "period_ns": 0.833, "target_ns": 0.833},
    {"port": "phy7_rx_clk", "period_ns": 0.833, "target_ns": 0.833}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "phy0_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy1_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy2_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy3_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy4_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy5_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy6_rx_rst_n", "active": "low", "sync": false},
    {"port": "phy7_rx_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "pibgorn_d2d_tb",
    "files": [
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
  "macros": ["d2d_module", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pibgorn_d2d_1g2.func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}

rtl/clock_gate.v
rtl/sync_cell.v
rtl/reset_sync.v
rtl/crc16.v
rtl/replay_ram.v
rtl/tx_encoder.v
rtl/tx_flit.v
rtl/replay_ctl.v
rtl/rx_frontend.v
rtl/rx_align.v
rtl/d2d_module.v
rtl/link_fsm.v
rtl/cfg_decoder.v
rtl/top_egress.v
rtl/top_lane.v
rtl/pibgorn_d2d.v
macros/fakeram7_128x64.v
tb/d2d_tb_pkg.sv
tb/ref_link_end.sv
tb/d2d_channel.sv
tb/d2d_scoreboard.sv
tb/d2d_fabric.sv
tb/pibgorn_d2d_tb.sv

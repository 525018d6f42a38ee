# pibgorn_d2d_1g2: top level of the 1.2 GHz grade, eight d2d_module_1g2 partitions and the top's own logic.
# Same function, RTL, outline and interface as pibgorn_d2d; port budgets keep their share of the period.

kind  = "block"
kit   = "asap7"
cells = 28000                     # ceiling for the top's own logic: twice the planned 14,000

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.833            # 1.2 GHz core and receive clocks
uncertainty_ns = [0.010, 0.030]   # absolute, as at 1.0 GHz

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name     = "phy*_rx_data"
modes    = ["func"]
input_ns = [0.0, 0.333]           # 40% of the period, as 400 ps of 1.0 ns

[[timing.port]]
name      = "phy*_tx_data"
modes     = ["func"]
output_ns = [0.0, 0.333]

[[timing.port]]
name      = "fab_*"
modes     = ["func"]
input_ns  = [0.0, 0.417]          # 50% of the period, as 500 ps of 1.0 ns
output_ns = [0.0, 0.417]
load_ff   = 8

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

[limits]
ir_drop_pct = 2.5                 # 2.5% of the 3% block limit; a module takes 0.5%

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_tx_gbps"          # new flit bits per ns leaving the PHY transmit ports; 8 x 256 bits at 1.2 GHz
min    = 2457

[[goal]]
figure = "bench_rx_gbps"          # flit bits per ns delivered at fab_out
min    = 2457

[[goal]]
figure = "bench_fabric_to_phy_cycles"
max    = 6

[[goal]]
figure = "bench_fifo_to_fabric_cycles"
max    = 7

[[goal]]
figure = "bench_replay_cycles"    # retry request to first replayed flit at the PHY
max    = 6

[[goal]]
figure = "bench_window_flits"     # flits sent with no ack before the transmitter stops
min    = 64
max    = 64

[[goal]]
figure = "die_area_um2"           # outline of pibgorn_d2d: 689.742 x 137.700 um
min    = 94977
max    = 94978

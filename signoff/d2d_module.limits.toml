# d2d_module: one of the eight identical module partitions of pibgorn_d2d.
# Port budgets of the partition are derived by the project and are not locked here.

kind  = "block"
kit   = "asap7"
cells = 48000                     # ceiling: twice the planned 24,000

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[limits]
ir_drop_pct = 0.5                 # 0.5% of the 3% block limit; the top grid takes 2.5%

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_128x64 = 2.5 }

[[goal]]
figure = "die_area_um2"           # outline fixed at RTL freeze: 79.596 x 123.390 um at 52% utilization
min    = 9821
max    = 9822

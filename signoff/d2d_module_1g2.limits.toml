# d2d_module_1g2: the module partition of the 1.2 GHz grade (PHY at 19.2 GBd, 16:1).
# Same function, RTL, outline and interface as d2d_module; the core and receive clocks run at 1.2 GHz.
# Port budgets of the partition are derived by the project and are not locked here.

kind  = "block"
kit   = "asap7"
cells = 48000                     # ceiling: twice the planned 24,000

[[timing.clock]]
name           = "*"
modes          = ["func"]
period_ns      = 0.833            # 1.2 GHz core and receive clocks
uncertainty_ns = [0.010, 0.030]   # absolute, as at 1.0 GHz: jitter does not scale with the period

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
macro_mw = { fakeram7_128x64 = 3.0 }   # 2.5 mW at 1.0 GHz, scaled to 1.2 GHz

[[goal]]
figure = "die_area_um2"           # outline of d2d_module, so that the grade drops in its place
min    = 9821
max    = 9822

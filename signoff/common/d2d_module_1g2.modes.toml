# -----------------------------------------------------------------------------
# d2d_module_1g2.modes.toml  Modes and port budgets of the module at 1.2 GHz
# -----------------------------------------------------------------------------
# The shift mode is that of 1.0 GHz: 100 MHz under the same constraints.

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/d2d_module_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_module.shift.sdc"]

# ---- Port budgets -----------------------------------------------------------
# Derived in the specification's section on the 1.2 GHz grade, each keeping
# its share of the period; the module's budgets are not locked.
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# The PHY launches phy_rx_data on the receive clock edge at the pin
[[timing.port]]
name    = "phy_rx_data"
against = "pin"

[[timing.port]]
name      = ["phy_rx_data", "phy_tx_data"]
modes     = ["func"]
input_ns  = [0.0, 0.343]
output_ns = [0.0, 0.343]

[[timing.port]]
name      = ["core_rst", "tx_flit_*", "rx_flit_*", "ctl_*", "sts_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]


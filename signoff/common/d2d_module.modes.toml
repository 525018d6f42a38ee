# -----------------------------------------------------------------------------
# d2d_module.modes.toml  Modes and port budgets of the module at 1.0 GHz
# -----------------------------------------------------------------------------
# Shared by the release configuration and the ECO drill's.

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/d2d_module.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_module.shift.sdc"]

# ---- Port budgets -----------------------------------------------------------
# Derived in the specification's port budget section; the module's budgets
# are not locked.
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
input_ns  = [0.0, 0.41]
output_ns = [0.0, 0.41]

[[timing.port]]
name      = ["core_rst", "tx_flit_*", "rx_flit_*", "ctl_*", "sts_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]


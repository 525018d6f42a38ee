# -----------------------------------------------------------------------------
# d2d_module.toml  Modes, budgets and crossings of the module
# -----------------------------------------------------------------------------
# Shared by the release configuration and the ECO drill's.

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/d2d_module.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/d2d_module.shift.sdc"]

# ---- Macros -----------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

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

# ---- Crossings --------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_frontend.write_pointer"]
reason = "Johnson write pointer of the deskew FIFO, one bit changes per step, two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_rx_frontend.rx_in_reset"]
reason = "receive reset state, a registered level, two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_rx_frontend.fifo*.word"]
reason = "deskew FIFO words, read only at entries that the synchronized write pointer shows written"

[[crossing]]
scheme = "reset"
from   = ["phy_rx_rst_n"]
modes  = ["func"]
reason = "asynchronous receive reset, asserted at once and released through the reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["phy_rx_rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizer passes the pin straight to the receive resets, which stay static while shifting"

# ---- Inserted logic ---------------------------------------------------------
# test_mode is left free, so that the comparison also covers the clock
# gates' test enable, which follows scan_en.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

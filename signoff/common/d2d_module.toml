# -----------------------------------------------------------------------------
# d2d_module.toml  Macros and crossings of the module
# -----------------------------------------------------------------------------
# Shared by the release configuration, the ECO drill's and the 1.2 GHz grade's.

# ---- Macros -----------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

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

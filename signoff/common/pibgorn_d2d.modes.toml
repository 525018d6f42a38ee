# -----------------------------------------------------------------------------
# pibgorn_d2d.modes.toml  Modes, budgets and module views of the top at 1.0 GHz
# -----------------------------------------------------------------------------
# Shared by the release configuration and the ECO drill's.

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pibgorn_d2d.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pibgorn_d2d.shift.sdc"]

# ---- Module ----------------------------------------------------------------
[[macro]]
name = "d2d_module"
lef  = "build/flow/d2d_module/pnr/views/d2d_module.lef"
gds  = "build/flow/d2d_module/pnr/d2d_module.gds"
lib  = { slow = "$module_lib_slow", typical = "$module_lib_typical", fast = "$module_lib_fast" }

# ---- Port budgets -----------------------------------------------------------
# The status and scan ports take the fabric budget in functional mode, and
# every port takes 3.0 ns in shift.
[[timing.port]]
name      = ["lnk_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]


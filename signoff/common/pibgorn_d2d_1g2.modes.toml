# -----------------------------------------------------------------------------
# pibgorn_d2d_1g2.modes.toml  Modes, budgets and module views of the top at 1.2 GHz
# -----------------------------------------------------------------------------
# The shift mode is that of 1.0 GHz: 100 MHz under the same constraints.

# ---- Modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pibgorn_d2d_1g2.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pibgorn_d2d.shift.sdc"]

# ---- Module ----------------------------------------------------------------
# The grade's module: views, GDS and whole sign-off run of d2d_module_1g2
[[macro]]
name   = "d2d_module"
lef    = "$module_dir/views/d2d_module.lef"
gds    = "$module_dir/d2d_module.gds"
report = "$module_report"
lib    = { slow = "$module_lib_slow", typical = "$module_lib_typical", fast = "$module_lib_fast" }

# ---- Port budgets -----------------------------------------------------------
# The status and scan ports take the fabric budget in functional mode, and
# every port takes 3.0 ns in shift.
[[timing.port]]
name      = ["lnk_*", "scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]


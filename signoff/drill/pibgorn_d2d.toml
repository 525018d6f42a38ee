# -----------------------------------------------------------------------------
# pibgorn_d2d.toml  ECO drill on the top, judged against release 1.4
# -----------------------------------------------------------------------------

include = ["signoff/pibgorn_d2d.limits.toml", "signoff/common/pibgorn_d2d.toml", "signoff/common/pibgorn_d2d.modes.toml"]
name    = "pibgorn_d2d-drill"
design  = "designs/pibgorn_d2d.json"

[vars]
module_lib_slow    = "build/flow/d2d_module/pnr/views/d2d_module_ss.lib"
module_lib_typical = "build/flow/d2d_module/pnr/views/d2d_module_tt.lib"
module_lib_fast    = "build/flow/d2d_module/pnr/views/d2d_module_ff.lib"
top_def            = "build/flow/pibgorn_d2d/drill/14_eco.def"

[files]
synth = "build/flow/pibgorn_d2d/synth/pibgorn_d2d.v"
def   = "$top_def"
gds   = "build/flow/pibgorn_d2d/drill/pibgorn_d2d.gds"

# ---- Frozen base ------------------------------------------------------------
# Only signal wires may change: every cell stays as release 1.4 placed it,
# and the supply layers M8 and M9 and their vias stay as they were.
[frozen]
start  = "build/flow/pibgorn_d2d/pnr/13_final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "a metal-only fix that uses spare cells alone, on the released layout"

# -----------------------------------------------------------------------------
# d2d_module.toml  ECO drill on the module, judged against release 1.4
# -----------------------------------------------------------------------------

include = ["signoff/d2d_module.limits.toml", "signoff/common/d2d_module.toml", "signoff/common/d2d_module.modes.toml"]
name    = "d2d_module-drill"
design  = "designs/d2d_module.json"

[files]
synth = "build/flow/d2d_module/synth/d2d_module.v"
def   = "build/flow/d2d_module/drill/14_eco.def"
gds   = "build/flow/d2d_module/drill/d2d_module.gds"

# ---- Frozen base ------------------------------------------------------------
# Only signal wires may change: every cell stays as release 1.4 placed it,
# and the supply layer M6 and its vias stay as they were.
[frozen]
start  = "build/flow/d2d_module/pnr/13_final.def"
keep   = ["base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V5", "M6"]
reason = "a metal-only fix that uses spare cells alone, on the released layout"

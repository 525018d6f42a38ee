# -----------------------------------------------------------------------------
# d2d_module.toml  Sign-off configuration of the module partition
# -----------------------------------------------------------------------------

include = ["signoff/d2d_module.limits.toml", "signoff/common/d2d_module.toml", "signoff/common/d2d_module.modes.toml"]
design  = "designs/d2d_module.json"

[files]
synth = "build/flow/d2d_module/synth/d2d_module.v"
def   = "build/flow/d2d_module/pnr/13_final.def"
gds   = "build/flow/d2d_module/pnr/d2d_module.gds"

# ---- Interface of release 1.3 -----------------------------------------------
# Release 1.4 is laid out again from the same RTL with spare cells. The
# outline, the rows, the macros and the pins must stay those of release 1.3,
# whose final layout the committed extract holds.
[frozen]
start  = "interface/d2d_module.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a new base layout that chip integration takes in place of release 1.3 without change"

# -----------------------------------------------------------------------------
# d2d_module_1g2.toml  Sign-off configuration of the 1.2 GHz module
# -----------------------------------------------------------------------------

include = ["signoff/d2d_module_1g2.limits.toml", "signoff/common/d2d_module.toml",
           "signoff/common/d2d_module_1g2.modes.toml"]
design  = "designs/d2d_module_1g2.json"

# The grade's build folder; a run on another layout, such as release 1.5's
# for the census at the grade's clock, points it elsewhere with -D.
[vars]
module_flow = "build/flow/d2d_module_1g2"

[files]
synth = "$module_flow/synth/d2d_module.v"
def   = "$module_flow/pnr/13_final.def"
gds   = "$module_flow/pnr/d2d_module.gds"

# ---- Interface of release 1.3 -----------------------------------------------
# The grade drops into the place of d2d_module, so the outline, the rows, the
# macros and the pins, supply straps included, stay those of release 1.3.
[frozen]
start  = "interface/d2d_module.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade takes the place of d2d_module in the chiplet floorplan without change"

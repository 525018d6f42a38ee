# -----------------------------------------------------------------------------
# pibgorn_d2d_1g2.toml  Sign-off configuration of the 1.2 GHz top
# -----------------------------------------------------------------------------

include = ["signoff/pibgorn_d2d_1g2.limits.toml", "signoff/common/pibgorn_d2d.toml",
           "signoff/common/pibgorn_d2d_1g2.modes.toml"]
design  = "designs/pibgorn_d2d_1g2.json"

# The grade's module comes from the d2d_module_1g2 build and its whole run.
# A run on other layouts, such as release 1.5's for the census at the
# grade's clock, points these elsewhere with -D.
[vars]
module_dir         = "build/flow/d2d_module_1g2/pnr"
module_report      = "build/signoff/d2d_module_1g2/report.json"
module_lib_slow    = "build/flow/d2d_module_1g2/pnr/views/d2d_module_ss.lib"
module_lib_typical = "build/flow/d2d_module_1g2/pnr/views/d2d_module_tt.lib"
module_lib_fast    = "build/flow/d2d_module_1g2/pnr/views/d2d_module_ff.lib"
top_flow           = "build/flow/pibgorn_d2d_1g2"

[files]
synth = "$top_flow/synth/pibgorn_d2d.v"
def   = "$top_flow/pnr/13_final.def"
gds   = "$top_flow/pnr/pibgorn_d2d.gds"

# ---- Interface of release 1.3 -----------------------------------------------
# The grade drops into the place of pibgorn_d2d, so the outline, the rows,
# the module macros and the pins, supply straps included, stay those of
# release 1.3.
[frozen]
start  = "interface/pibgorn_d2d.def"
keep   = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade takes the place of pibgorn_d2d in the chiplet floorplan without change"

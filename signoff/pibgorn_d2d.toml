# -----------------------------------------------------------------------------
# pibgorn_d2d.toml  Sign-off configuration of the top level
# -----------------------------------------------------------------------------

include = ["signoff/pibgorn_d2d.limits.toml", "signoff/common/pibgorn_d2d.toml", "signoff/common/pibgorn_d2d.modes.toml"]
design  = "designs/pibgorn_d2d.json"

# The module's timing views, one for each corner; an early run can point
# the typical and fast ones at the slow view with -D.
[vars]
module_lib_slow    = "build/flow/d2d_module/pnr/views/d2d_module_ss.lib"
module_lib_typical = "build/flow/d2d_module/pnr/views/d2d_module_tt.lib"
module_lib_fast    = "build/flow/d2d_module/pnr/views/d2d_module_ff.lib"

# The layout that placement and routing read; a run of the placement check
# alone can point it at an earlier stage's DEF with -D.
top_def = "build/flow/pibgorn_d2d/pnr/13_final.def"

[files]
synth = "build/flow/pibgorn_d2d/synth/pibgorn_d2d.v"
def   = "$top_def"
gds   = "build/flow/pibgorn_d2d/pnr/pibgorn_d2d.gds"

# ---- Interface of release 1.3 -----------------------------------------------
# Release 1.4 is laid out again from the same RTL with spare cells. The
# outline, the rows, the macros and the pins must stay those of release 1.3,
# whose final layout the committed extract holds.
[frozen]
start  = "interface/pibgorn_d2d.def"
keep   = ["pins", "pin_order", "outline"]
reason = "a new base layout that chip integration takes in place of release 1.3 without change"

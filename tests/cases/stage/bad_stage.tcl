# -----------------------------------------------------------------------------
# bad_stage.tcl  Stage faults for the stage check to find
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# ---- A register with no clock ----------------------------------------------
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm CLK] disconnect
        break
    }
}

# ---- Replay slice 2 moved onto slice 0 -------------------------------------
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]]
lassign [[lindex $macros 0] getLocation] x y
[lindex $macros 2] setPlacementStatus PLACED
[lindex $macros 2] setLocation [expr {$x + 1}] $y

# ---- A cell off the ground net ---------------------------------------------
foreach inst [$block getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]]} {
        [$inst findITerm VSS] disconnect
        break
    }
}

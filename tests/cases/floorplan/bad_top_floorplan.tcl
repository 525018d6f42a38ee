# -----------------------------------------------------------------------------
# bad_top_floorplan.tcl  Top floorplan and scan faults for the check to find
# -----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Module 5 moved 5 um east, module 2 mirrored ---------------------------
foreach {name dx orient} {u_module5 5.0 R0 u_module2 0.0 MY} {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient $orient
    $inst setLocation [expr {$x + round($dx * $dbu)}] $y
    $inst setPlacementStatus FIRM
}

# ---- fab_in_valid moved to the west end of the north edge ------------------
set die [$block getDieArea]
place_pin -pin_name fab_in_valid -layer M5 \
    -location [list 2.0 [expr {[$die yMax] / double($dbu) - 0.12}]] -pin_size {0.024 0.240}

# ---- A lane 2 register moved over module 6 ---------------------------------
set inst [$block findInst {u_lane2.active_q$_SDFF_PP0_}]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + round(344.0 * $dbu)}] $y

# ---- Chain 50 cut after its first flop -------------------------------------
set net [[$block findBTerm {scan_in[50]}] getNet]
set first [[lindex [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}] 0] getInst]
foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
        break
    }
}

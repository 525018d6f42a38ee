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
set inst [lindex [lmap candidate [$block getInsts] {
    expr {[string match {u_lane2.active_q*} [$candidate getName]] ? $candidate : [continue]}
}] 0]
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

# ---- Blockage over the module row made soft, a port buffer in a channel -----
foreach blockage [$block getBlockages] {
    $blockage setSoft
}
set inst [$block findInst port_buffer_100]
set module [[$block findInst u_module3] getBBox]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$module xMax] + round(1.0 * $dbu)}] [expr {[$module yMin] + round(20.0 * $dbu)}]

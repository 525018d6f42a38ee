# -----------------------------------------------------------------------------
# bad_floorplan.tcl  Floorplan and scan faults for the check to find
# -----------------------------------------------------------------------------
set block [ord::get_db_block]

# ---- West macro turned, pins to the edge -------------------------------------
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {0[^0-9]*$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}

# ---- PHY pin moved to the east edge on M4 ------------------------------------
set die [$block getDieArea]
place_pin -pin_name {phy_tx_data[0]} -layer M4 \
    -location [list [expr {[$die xMax] / 1000.0 - 0.1}] 60.0] -pin_size {0.2 0.024}

# ---- Chain 0 cut after its first flop --------------------------------------
set net [[$block findBTerm {scan_in[0]}] getNet]
set first [[lindex [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}] 0] getInst]
set second [lindex [lmap iterm [[[$first findITerm QN] getNet] getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]}}] 0]
$second disconnect

# ---- Spare flop's scan input taken off its tie cell --------------------------
set spare [$block findInst spare_module_x0_y0_dff]
set spare_si [$spare findITerm SI]
set spare_si_net [$spare_si getNet]
$spare_si_net setDoNotTouch 0
$spare_si disconnect
$spare_si connect [[$block findBTerm {scan_in[1]}] getNet]

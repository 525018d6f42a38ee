# -----------------------------------------------------------------------------
# top_repair.tcl  Top setup and hold repair on the built tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]
open_top_corners $::env(FLOW_STAGE_IN) {ss ff}

# ---- Chain order ------------------------------------------------------------
source [file join [file dirname [info script]] top_scan_order.tcl]
order_chains_by_arrival [lmap lane [lsearch -all $top_blocks *] {expr {$top_chain_first + $lane}}] \
    $reports_dir/9_scan_order.rpt

estimate_parasitics -placement
report_corners 9_before {ss ff}

# ---- Electrical -------------------------------------------------------------
repair_design
connect_supplies

# ---- Setup ------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ---- Hold -------------------------------------------------------------------
repair_hold $hold_margin
pad_module_holds {ss ff}

# Hold cells on the broadcast handshake paths cost those paths their setup,
# so setup is repaired once more with the hold cells in place.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ---- Port buffers -----------------------------------------------------------
buffer_top_inputs
connect_supplies

# ---- Legalize ---------------------------------------------------------------
join_lane_regions
detailed_placement
check_placement -verbose

# ---- Repaired timing --------------------------------------------------------
estimate_parasitics -placement
report_corners 9_repair {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_electrical.rpt
report_clock_skew > $reports_dir/9_clock_skew.rpt
report_tree_balance $reports_dir/9_tree_balance.rpt ss

save_stage 9_repair

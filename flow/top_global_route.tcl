# -----------------------------------------------------------------------------
# top_global_route.tcl  Top global routes, repair on routed estimates
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]
open_top_corners $::env(FLOW_STAGE_IN) {ss ff}

# ---- Routes -----------------------------------------------------------------
foreach {layer adjustment} $top_route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/10_congestion.rpt -verbose

estimate_parasitics -global_routing

# The port reference is the register nearest the mean clock arrival when
# the SDC is read. Kept from the placement estimates, it read the fabric
# inputs' hold at FF 3.4 ps worse than the extraction on the median and
# 9.5 ps at the tenth percentile (record top_hold_causes), so the SDC is
# read again on the routed estimates.
read_stage_sdc
free_scan_enable
set_wire_rc -clock -layer $clock_estimate_layer
set_propagated_clock [all_clocks]
report_corners 10_before {ss ff}

# ---- Repair -----------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
buffer_top_inputs
connect_supplies
join_lane_regions
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/10_congestion_repaired.rpt

# ---- Routed estimates -------------------------------------------------------
estimate_parasitics -global_routing
report_corners 10_groute {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/10_electrical.rpt
report_tree_balance $reports_dir/10_tree_balance.rpt ss
check_antennas -report_file $reports_dir/10_antennas.rpt

save_stage 10_groute

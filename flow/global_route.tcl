# -----------------------------------------------------------------------------
# global_route.tcl  Global routes, repair on routed wire estimates
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]
open_corners $::env(FLOW_STAGE_IN) {ss ff}

# ---- Routes -----------------------------------------------------------------
set_global_routing_layer_adjustment $min_routing_layer-$max_signal_layer $route_layer_adjustment
global_route -congestion_report_file $reports_dir/10_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners 10_before {ss ff}

# ---- Repair -----------------------------------------------------------------
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin

# scan_en is constant in func and timed at 10 ns in shift, so its paths are
# left out of the second pass, which lifts the functional paths alone.
set_false_path -setup -from [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $core_setup_margin
unset_path_exceptions -setup -from [get_ports $scan_enable_port]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
buffer_bare_inputs
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/10_congestion_repaired.rpt

# ---- Routed estimates -------------------------------------------------------
estimate_parasitics -global_routing
report_corners 10_groute {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/10_electrical.rpt
check_antennas -report_file $reports_dir/10_antennas.rpt

save_stage 10_groute

# -----------------------------------------------------------------------------
# detail_place.tcl  Electrical repair and legal placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer

# ---- Repair -----------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ---- Legalize ---------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Placed timing ----------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/7_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/7_hold_paths.rpt
report_design_area

# ---- Worst paths ------------------------------------------------------------
set worst [open $reports_dir/7_worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%9.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

save_stage 7_detail_place

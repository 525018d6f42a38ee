# -----------------------------------------------------------------------------
# top_place.tcl  Top placement, repair and placed timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set_routing_layers -signal $min_routing_layer-$top_max_routing_layer \
    -clock $min_clock_layer-$top_max_routing_layer

# ---- Placement --------------------------------------------------------------
global_placement -density $place_density -timing_driven -routability_driven
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# ---- Placed timing ----------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/4_setup_paths.rpt
report_design_area

set worst [open $reports_dir/4_worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%9.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

save_stage 4_place

# -----------------------------------------------------------------------------
# top_global_place.tcl  Timing-driven global placement of the top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set_routing_layers -signal $min_routing_layer-$top_max_routing_layer \
    -clock $min_clock_layer-$top_max_routing_layer

global_placement -density $top_place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_2_global_place

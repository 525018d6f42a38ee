# -----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer

global_placement -density $place_density -timing_driven -routability_driven

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global_place

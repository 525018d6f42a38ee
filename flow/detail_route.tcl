# -----------------------------------------------------------------------------
# detail_route.tcl  Detailed routing on M2 to M5
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]
open_corners $::env(FLOW_STAGE_IN) {ss ff}

detailed_route \
    -output_drc $reports_dir/11_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_signal_layer \
    -verbose 1

save_stage 11_droute

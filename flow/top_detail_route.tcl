# -----------------------------------------------------------------------------
# top_detail_route.tcl  Top detailed routing on M2 to M7, antenna check
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]
open_top_corners $::env(FLOW_STAGE_IN) {ss ff}

detailed_route \
    -output_drc $reports_dir/11_drc.rpt \
    -bottom_routing_layer $top_min_routing_layer \
    -top_routing_layer $top_max_routing_layer \
    -verbose 1

# ---- Antennas ---------------------------------------------------------------
# The kit's technology LEF holds no antenna rules, so the check is expected
# to pass. A net that breaks one gets metal bridges and a second route, since
# the kit has no diode cell.
set antenna_nets [check_antennas -report_file $reports_dir/11_antennas.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route \
        -output_drc $reports_dir/11_drc_antennas.rpt \
        -bottom_routing_layer $top_min_routing_layer \
        -top_routing_layer $top_max_routing_layer \
        -verbose 1
    set antenna_nets [check_antennas -report_file $reports_dir/11_antennas.rpt]
    if {$antenna_nets > 0} {
        error "top_detail_route: $antenna_nets nets break the antenna rules"
    }
}

save_stage 11_droute

# -----------------------------------------------------------------------------
# antenna_fill.tcl  Antenna check and filler cells
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]
open_corners $::env(FLOW_STAGE_IN) {ss ff}

# ---- Antennas ---------------------------------------------------------------
# The kit has no antenna diode, so a net that the router left over the limit
# stops the flow here.
set antenna_nets [check_antennas -report_file $reports_dir/12_antennas.rpt]
if {$antenna_nets > 0} {
    error "antenna_fill: $antenna_nets nets break the antenna rules"
}

# ---- Fill -------------------------------------------------------------------
# Only the plain fillers go in after routing, because the decap cells carry
# M1 shapes of their own. The taps stay where the floorplan put them.
filler_placement $fill_masters
connect_supplies
check_placement -verbose

save_stage 12_fill

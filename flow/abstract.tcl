# -----------------------------------------------------------------------------
# abstract.tcl  Block views of the placed module for the top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

# The views rest on placement parasitics and ideal clocks, so figures at the
# top that use them are estimates until the module is routed.
estimate_parasitics -placement
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef
write_timing_model -library_name ${design}_ss $results_dir/$design.lib

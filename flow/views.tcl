# -----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the routed module
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]

set corner   $::env(FLOW_VIEW_CORNER)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir

# ---- Constraints without drivers --------------------------------------------
# The timing model would count the input driving cell into every arc, which
# makes hold at the top look better than flat timing shows. The views are
# therefore written from a copy of the SDC without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set view_sdc $view_dir/${design}_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $target

# ---- One corner -------------------------------------------------------------
# Each corner has a session of its own, so that no delay of another corner
# leaks into the view.
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $::env(FLOW_STAGE_IN)
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $results_dir/13_final.spef

# ---- Views ------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -corner $corner $view_dir/${design}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}

# -----------------------------------------------------------------------------
# top_timing.tcl  Top timing of one corner, as sign-off times it
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]

# ---- Run --------------------------------------------------------------------
# One corner a session, each with its own module view and its own port
# reference. With both corners loaded the reference register is the one
# nearest the mean at both, and the fast corner's port paths then read a few
# ps away from sign-off.
set run $::env(FLOW_TIMING_RUN)
if {![regexp {^(ss|ff)_(setup|hold)$} $run -> corner check]} {
    error "top_timing: no run $run"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set timing_dir $::env(FLOW_TIMING_DIR)
file mkdir $timing_dir

# ---- Design -----------------------------------------------------------------
# The extracted parasitics are read ahead of the constraints, because the
# port delays take their reference from the clock arrivals when the SDC is
# read, and sign-off measures those on the extracted wires.
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner [file join $::env(FLOW_BLOCK_VIEW_DIR) ${top_block_master}_$corner.lib]
read_db $::env(FLOW_STAGE_IN)
read_spef -corner $corner $::env(FLOW_TIMING_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# ---- Port reference ---------------------------------------------------------
# The sign-off helper picks the reference register, and its arrival is
# folded into the port delays as sign-off reads them.
source $::env(SIGNOFF_SDC_TCL)
source [file join [file dirname [info script]] port_reference.tcl]
rename at_mean_arrival signoff_at_mean_arrival
proc at_mean_arrival {clock} {
    set words [signoff_at_mean_arrival $clock]
    set index [lsearch -exact $words -reference_pin]
    if {$index < 0} {
        return $words
    }
    return [port_reference::reference_words $clock [lindex $words [expr {$index + 1}]]]
}
read_stage_sdc
set_propagated_clock [all_clocks]

# ---- Reports ----------------------------------------------------------------
set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack -slack_max 50]
set ends [open $timing_dir/$run.ends w]
foreach path $paths {
    puts $ends [format "%9.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $ends
report_checks -path_delay $side -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} > $timing_dir/$run.rpt
with_output_to_variable tns [list report_tns -$side]

set worst [find_timing_paths -path_delay $side -scenes $corner -sort_by_slack]
set summary [open $timing_dir/$run.summary w]
set line [format "top %s %s: worst %s ps; %s; %d ends within 50 ps" $corner $check \
    [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}] [string trim $tns] [llength $paths]]
puts $line
puts $summary $line
close $summary

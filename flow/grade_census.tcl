# -----------------------------------------------------------------------------
# grade_census.tcl  Failing ends of a routed level at one corner
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]

# ---- Run --------------------------------------------------------------------
# One corner a session, on the level's final extraction, with the port
# reference folded in as sign-off reads it. Each end within the margin is
# listed with its worst path's cell and wire delay.
set run $::env(FLOW_TIMING_RUN)
if {![regexp {^(ss|ff)_(setup|hold)$} $run -> corner check]} {
    error "grade_census: no run $run"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set census_dir $::env(FLOW_TIMING_DIR)
set margin [expr {[info exists ::env(FLOW_CENSUS_MARGIN)] ? $::env(FLOW_CENSUS_MARGIN) : 0}]
file mkdir $census_dir

# ---- Design -----------------------------------------------------------------
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
if {[info exists ::env(FLOW_BLOCK_VIEW_DIR)]} {
    read_liberty -corner $corner [file join $::env(FLOW_BLOCK_VIEW_DIR) d2d_module_$corner.lib]
}
read_db $::env(FLOW_STAGE_IN)
read_spef -corner $corner $::env(FLOW_TIMING_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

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

# ---- Ends -------------------------------------------------------------------
# The launch clock's own points are left out. From the start register's
# clock pin on, a point on a cell's output pin closes a cell arc, and any
# other point a wire.
proc path_split {path} {
    set start [get_full_name [get_property $path startpoint]]
    set cell 0.0
    set wire 0.0
    set started 0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {!$started && [get_full_name $pin] eq $start} {
            set started 1
        }
        if {$started && $previous ne ""} {
            if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
                set cell [expr {$cell + $arrival - $previous}]
            } else {
                set wire [expr {$wire + $arrival - $previous}]
            }
        }
        set previous $arrival
    }
    return [list $cell $wire]
}

set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack -slack_max $margin]
set ends [open $census_dir/$run.ends w]
puts $ends "slack_ps\tcell_ps\twire_ps\tstart\tend"
foreach path $paths {
    lassign [path_split $path] cell wire
    puts $ends [format "%.1f\t%.1f\t%.1f\t%s\t%s" [get_property $path slack] $cell $wire \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $ends
report_checks -path_delay $side -scenes $corner -group_path_count 10 -sort_by_slack \
    -fields {slew cap fanout} > $census_dir/$run.rpt
puts "grade_census: $run [llength $paths] ends within $margin ps"

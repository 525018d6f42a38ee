# -----------------------------------------------------------------------------
# top_common_path.tcl  Common path credit of module-to-egress hold paths
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]

set corner $::env(FLOW_TIMING_CORNER)
set timing_dir $::env(FLOW_TIMING_DIR)
file mkdir $timing_dir

# ---- Design -----------------------------------------------------------------
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner [file join $::env(FLOW_BLOCK_VIEW_DIR) ${top_block_master}_$corner.lib]
read_db $::env(FLOW_STAGE_IN)
read_spef -corner $corner $::env(FLOW_TIMING_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_stage_sdc
set_propagated_clock [all_clocks]

# ---- Worst hold path of each lane -------------------------------------------
# The credit is read from the report, once with the constraints' derates and
# once with none. What is left without derates comes from the libraries'
# input capacitance ranges, which the early side takes at their low end.
proc lane_credit {lane corner} {
    set report [with_output_to_variable text {
        report_checks -path_delay min -scenes $corner -format full_clock_expanded \
            -from [get_pins u_module$lane/core_clk] \
            -to [get_pins -hierarchical "u_egress.g_lane\\\[$lane\\\]*/D"]
    }]
    if {![regexp {(-?[0-9.]+)\s+[0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
        error "top_common_path: no credit in the lane $lane report"
    }
    set pin_pattern "\[0-9.\]+\\s+(\[0-9.\]+) \\^ u_module$lane/core_clk"
    if {![regexp $pin_pattern $text -> pin_arrival]} {
        error "top_common_path: no module pin in the lane $lane report"
    }
    return [list [expr {-$credit}] $pin_arrival]
}

set lanes {0 1 2 3 4 5 6 7}
foreach lane $lanes {
    set derated($lane) [lane_credit $lane $corner]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach lane $lanes {
    set plain($lane) [lane_credit $lane $corner]
}

# ---- Summary ----------------------------------------------------------------
# The derate share is 0.10 of the nominal arrival at the common pin, which
# gives that arrival back.
set summary [open $timing_dir/common_path_$corner.summary w]
set header [format "%-4s %10s %10s %10s %10s %12s" lane credit derate capacity common pin_late]
puts $header
puts $summary $header
foreach lane $lanes {
    lassign $derated($lane) credit pin_late
    set capacity [lindex $plain($lane) 0]
    set derate_part [expr {$credit - $capacity}]
    set line [format "%-4d %10.2f %10.2f %10.2f %10.1f %12.1f" $lane $credit $derate_part \
                  $capacity [expr {$derate_part / 0.10}] $pin_late]
    puts $line
    puts $summary $line
}
close $summary

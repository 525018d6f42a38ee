# -----------------------------------------------------------------------------
# top_correlation.tcl  Top hold at FF under each parasitics estimate
# -----------------------------------------------------------------------------
# One stage of the top is timed at FF with scan_en free, as its repair
# times it, under placement estimates, global-route estimates and, where
# FLOW_TIMING_SPEF is given, the extraction. The port reference is taken
# once with the estimate in force and once kept from placement, which is
# what a stage that reads the SDC before it routes sees. Each reading gives
# the reference, the clock arrivals of the top's registers, and the ends
# under the hold margin by class.
source [file join [file dirname [info script]] top_backend.tcl]
set corners [expr {[info exists ::env(FLOW_CORRELATION_CORNERS)] ? $::env(FLOW_CORRELATION_CORNERS) : "ff"}]
open_top_corners $::env(FLOW_STAGE_IN) $corners
set report [open $::env(FLOW_CORRELATION_RPT) w]
set slacks [dict create]

proc end_class {name} {
    foreach {label pattern} {
        ingress {^u_lane\d+\.ingress_}
        egress {^u_egress\.}
        lane {^u_lane\d+\.}
        centre {^u_(link_fsm|cfg_decoder|reset_sync)}
        module {^u_module\d}
    } {
        if {[regexp $pattern $name]} {
            return $label
        }
    }
    return other
}

proc reading {label} {
    with_output_to_variable text [list report_arrival -scene ff [get_ports {fab_in_data[0]}]]
    regexp {r\s+([-\d.]+):([-\d.]+)} $text -> input_early input_late
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock core_clk -edge_triggered] {
        if {[get_property [get_property $pin instance] is_macro]} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene ff $pin]
        if {[regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2.0}]
        }
    }
    set arrivals [lsort -real $arrivals]
    set counts [dict create]
    set total 0
    foreach path [find_timing_paths -path_delay min -scenes ff -slack_max $::hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        set kind [expr {[string match */SI $end] ? "scan" : "data"}]
        set start [get_full_name [get_property $path startpoint]]
        set source [expr {[string match */* $start] ? ([string match u_module* $start] ? "module" : "register") : "port"}]
        dict incr counts "[end_class $end] $kind from $source"
        incr total
    }
    foreach path [find_timing_paths -path_delay min -scenes ff -slack_max 60 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        dict set ::slacks [get_full_name [get_property $path endpoint]] $label [get_property $path slack]
    }
    puts $::report [format "%-34s fabric input at %.1f ps; register clocks %.1f to %.1f ps, median %.1f; %d ends under %s ps of hold" \
        $label $input_early [lindex $arrivals 0] [lindex $arrivals end] \
        [lindex $arrivals [expr {[llength $arrivals] / 2}]] $total $::hold_margin]
    foreach key [lsort [dict keys $counts]] {
        puts $::report [format "    %-30s %5d" $key [dict get $counts $key]]
    }
}

proc reread_sdc {} {
    read_stage_sdc
    free_scan_enable
    set_propagated_clock [all_clocks]
}

# ---- Placement estimates ----------------------------------------------------
reading "placement"

# ---- Global routes ----------------------------------------------------------
foreach {layer adjustment} $top_route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route
estimate_parasitics -global_routing
reading "global route, placement reference"
reread_sdc
reading "global route, own reference"

# ---- Extraction -------------------------------------------------------------
if {[info exists ::env(FLOW_TIMING_SPEF)] && $::env(FLOW_TIMING_SPEF) ne ""} {
    read_spef -corner ff $::env(FLOW_TIMING_SPEF)
    reread_sdc
    reading "extraction"
}

# ---- Per-end slacks ---------------------------------------------------------
# Ends under 60 ps of FF hold in any reading, one column a reading
set labels {placement "global route, placement reference" "global route, own reference" extraction}
set table [open [file rootname $::env(FLOW_CORRELATION_RPT)].csv w]
puts $table "end,placement,global_route_placement_reference,global_route,extraction"
dict for {end readings} $slacks {
    puts $table [join [concat [list $end] [lmap label $labels {
        expr {[dict exists $readings $label] ? [format %.1f [dict get $readings $label]] : ""}}]] ,]
}
close $table
close $report

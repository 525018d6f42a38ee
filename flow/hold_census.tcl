# -----------------------------------------------------------------------------
# hold_census.tcl  The cause of each hold delay cell of a top layout
# -----------------------------------------------------------------------------
# Each delay cell that hold repair or the ECO's padding added (hold*,
# hold_pad*), and each port cell that is a delay cell by master, is followed
# forward to the register pin, module pin or port that it serves. That end's
# worst hold path at FF then gives its start, and both registers' clock
# arrivals at FF and the clock branch each hangs on: the lane root (or the
# module's tap) and the clock gate, if any, between it and the register.
# One line per cell goes to FLOW_CENSUS_CSV, which scripts/hold_census.py
# sums by cause. Any end without a path or arrival stops the run.
source [file join [file dirname [info script]] top_backend.tcl]
# A routed stage is read with its extraction, an earlier one with
# placement estimates.
if {[info exists ::env(FLOW_TIMING_SPEF)] && $::env(FLOW_TIMING_SPEF) ne ""} {
    open_top_corners $::env(FLOW_STAGE_IN) {ff} 1 [list spef $::env(FLOW_TIMING_SPEF)]
} else {
    open_top_corners $::env(FLOW_STAGE_IN) {ff}
}

set block [ord::get_db_block]
set hold_name  {^hold(_pad)?\d*$}
set port_name  {^port_buffer_\d+$}
set delay_cell {^HB\dxp67_}
set sequential {^(SDF|DFF|ICG|DHL|DLL|ASYNC)}

proc is_block {inst} {
    return [expr {[[$inst getMaster] getName] eq $::top_block_master}]
}

# Ends of a cell's output: register and module pins, or output ports.
# Buffers, delay cells and logic are passed through.
proc ends_of {inst {seen {}}} {
    set ends {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            lappend ends port:[$bterm getName]
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            set next [$load getInst]
            set name [$next getName]
            if {[lsearch -exact $seen $name] >= 0} {
                continue
            }
            lappend seen $name
            if {[is_block $next] || [regexp $::sequential [[$next getMaster] getName]]} {
                lappend ends pin:$name/[[$load getMTerm] getName]
            } else {
                lappend ends {*}[ends_of $next $seen]
            }
        }
    }
    return [lsort -unique $ends]
}

# Clock branch of a register: the named trunk cell that it hangs on (lane
# root or tap) and the first clock gate on the way to it.
set branch_cache [dict create]
proc clock_branch {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
        return "-"
    }
    set gate ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set key [$net getName]
        if {[dict exists $::branch_cache $key]} {
            set root [dict get $::branch_cache $key]
            break
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            set root port
            break
        }
        set name [$driver getName]
        if {[regexp {^clock_(lane_root|tap)_(\S+)$} $name -> kind label]} {
            set root [expr {$kind eq "tap" ? "tap_$label" : $label}]
            break
        }
        if {$gate eq "" && [string match ICG* [[$driver getMaster] getName]]} {
            set gate $name
        }
        set input "NULL"
        foreach candidate [$driver getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
                && [[$candidate getNet] getSigType] eq "CLOCK"} {
                set input $candidate
            }
        }
        if {$input eq "NULL"} {
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"
                    && [[$candidate getMTerm] getName] in {A CLK}} {
                    set input $candidate
                }
            }
        }
        if {$input eq "NULL"} {
            set root "?$name"
            break
        }
        set net [$input getNet]
    }
    if {![info exists root]} {
        error "hold_census: no clock root above [$inst getName]"
    }
    return [expr {$gate eq "" ? $root : "$root/$gate"}]
}

proc clock_arrival {pin} {
    with_output_to_variable text [list report_arrival -scene ff $pin]
    if {![regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
        return ""
    }
    return [format %.1f [expr {($early + $late) / 2.0}]]
}

# ---- Cells ------------------------------------------------------------------
set cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp $hold_name $name]} {
        lappend cells [list $inst repair]
    } elseif {[regexp $port_name $name] && [regexp $delay_cell $master]} {
        lappend cells [list $inst port]
    }
}

# ---- Ends -------------------------------------------------------------------
set end_info [dict create]
proc end_info {end} {
    if {[dict exists $::end_info $end]} {
        return [dict get $::end_info $end]
    }
    lassign [split $end :] kind name
    set pin [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name]}]
    set paths [find_timing_paths -path_delay min -scenes ff -to $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        set info [list - - - - - -]
    } else {
        set path [lindex $paths 0]
        set start_pin [get_property $path startpoint]
        set start [get_full_name $start_pin]
        set slack [format %.1f [get_property $path slack]]
        set launch_arrival -
        set launch_branch -
        if {[get_property $start_pin direction] ne "" && [string match */* $start]} {
            set start_db [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
            if {[is_block $start_db]} {
                set launch_branch module
            } else {
                # The start is the register's output pin; its clock pin
                # gives the arrival.
                set launch_arrival [clock_arrival [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "lib_pin_name == CLK"]]
                set launch_branch [clock_branch $start_db]
            }
        }
        set capture_arrival -
        set capture_branch -
        if {$kind eq "pin"} {
            set end_cell [get_cells -of_objects $pin]
            set end_db [sta::sta_to_db_inst $end_cell]
            if {![is_block $end_db]} {
                set capture_arrival [clock_arrival [get_pins -of_objects $end_cell -filter "lib_pin_name == CLK"]]
                set capture_branch [clock_branch $end_db]
            }
        }
        set info [list $start $slack $launch_arrival $capture_arrival $launch_branch $capture_branch]
    }
    dict set ::end_info $end $info
    return $info
}

set csv [open $::env(FLOW_CENSUS_CSV) w]
puts $csv "cell,master,kind,end,start,slack_ff,launch_arrival_ff,capture_arrival_ff,launch_branch,capture_branch,ends"
set missing 0
foreach entry $cells {
    lassign $entry inst kind
    set ends [ends_of $inst [list [$inst getName]]]
    if {[llength $ends] == 0} {
        puts $csv [join [list [$inst getName] [[$inst getMaster] getName] $kind none - - - - - - 0] ,]
        incr missing
        continue
    }
    set end [lindex $ends 0]
    set info [end_info $end]
    if {[lindex $info 0] eq "-"} {
        incr missing
    }
    puts $csv [join [list [$inst getName] [[$inst getMaster] getName] $kind $end {*}$info [llength $ends]] ,]
}
close $csv
set mean [at_mean_arrival core_clk]
puts "hold_census: [llength $cells] cells, [dict size $end_info] ends, $missing without a path; core_clk reference at FF: $mean"
if {$missing > 0} {
    error "hold_census: $missing cells reach no end with a hold path"
}

# -----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing of the top with every module inside
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]

# ---- Run --------------------------------------------------------------------
# One corner a session: ss_setup, ss_hold or ff_hold.
set run $::env(FLOW_FLAT_RUN)
if {![regexp {^(ss|ff)_(setup|hold)$} $run -> corner check]} {
    error "flat_timing: no run $run"
}
set side [expr {$check eq "setup" ? "max" : "min"}]
set flat_dir $::env(FLOW_FLAT_DIR)
foreach name {FLOW_FLAT_NETLIST FLOW_FLAT_SPEF} {
    if {![file exists $::env($name)]} {
        error "flat_timing: $name $::env($name) is missing"
    }
}

# ---- Netlist ----------------------------------------------------------------
# The merged layout's netlist and its one extraction, in which the top's
# wires over a module couple to the module's wires beneath them. Each
# module's cells and nets carry the instance name and a slash in front.
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_verilog $::env(FLOW_FLAT_NETLIST)
link_design $design

# ---- Parasitics for the port reference ---------------------------------------
proc read_parasitics {} {
    read_spef -corner $::corner $::env(FLOW_FLAT_SPEF)
}
read_parasitics

# ---- Constraints ------------------------------------------------------------
# The top's functional constraints, read after the tree, with the module's
# own crossing bounds applied inside each copy. Those name the module's
# registers by get_cells, and are taken from the module's constraints with
# the instance path put in front of each pattern.
set ::clock_tree_built 1

# ---- Port reference -----------------------------------------------------------
# The top's sign-off takes each module as a block, so its port delays count
# from the mean clock arrival at the top's own registers. Flat, the helper
# would average over the module's registers too, which at FF are clocked
# about 60 ps later than the egress and ingress registers. The SDC is
# therefore read with a reference of the top's registers alone, and a clock
# that has no register at the top (a receive clock) gets none, as at the
# top's sign-off.
source $::env(SIGNOFF_SDC_TCL)
source [file join [file dirname [info script]] port_reference.tcl]

# The port delays count from the reference's arrival as sign-off reads it.
# FLOW_FLAT_PORT_REFERENCE=pin gives the reference pin to the timer
# instead, the definition of releases up to 1.4.
set flat_port_reference [expr {[info exists ::env(FLOW_FLAT_PORT_REFERENCE)] ? $::env(FLOW_FLAT_PORT_REFERENCE) : "arrival"}]
if {$flat_port_reference ni {arrival pin}} {
    error "flat_timing: no port reference $flat_port_reference"
}

proc at_mean_arrival {clock} {
    set top_pins {}
    set all_pins {}
    dict for {scene pins} [::clock_arrival::sinks $clock] {
        dict for {pin time} $pins {
            dict set all_pins $pin $time
            if {![string match {u_module*} [get_full_name $pin]]} {
                dict set top_pins $pin $time
            }
        }
    }
    if {[dict size $top_pins] == 0} {
        return [list -clock $clock]
    }
    set mean [::clock_arrival::mean $top_pins]
    set nearest ""
    dict for {pin time} $top_pins {
        if {$nearest eq "" || abs($time - $mean) < $distance} {
            set nearest $pin
            set distance [expr {abs($time - $mean)}]
        }
    }
    puts [format "flat_timing: %s reference %s, mean of %d top registers %.1f, of all %d registers %.1f" \
        $clock [get_full_name $nearest] [dict size $top_pins] $mean [dict size $all_pins] \
        [::clock_arrival::mean $all_pins]]
    if {$::flat_port_reference eq "pin"} {
        return [list -clock $clock -reference_pin $nearest]
    }
    return [port_reference::reference_words $clock $nearest]
}

read_sdc $::env(FLOW_SDC)

proc module_exceptions {sdc_file} {
    set source [open $sdc_file]
    set text [string map {"\\\n" " "} [read $source]]
    close $source
    set commands {}
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {[regexp {^set_(max_delay|false_path)\M} $line] && [string match {*get_cells*} $line]
            && ![string match {*get_ports*} $line]} {
            lappend commands $line
        }
    }
    return $commands
}

# Every pattern must name cells in every copy, so that no bound is lost
# to a name that the merged netlist spells otherwise.
set exceptions [module_exceptions $::env(FLOW_MODULE_SDC)]
set exception_cells 0
foreach instance $top_blocks {
    foreach command $exceptions {
        set command [string map [list {[get_cells } "\[get_cells $instance/"] $command]
        foreach query [regexp -all -inline {\[get_cells [^]]+\]} $command] {
            set count [llength [eval [string range $query 1 end-1]]]
            if {$count == 0} {
                error "flat_timing: $query names no cell"
            }
            incr exception_cells $count
        }
        eval $command
    }
}
puts "flat_timing: [llength $exceptions] module exceptions in each of [llength $top_blocks] modules, $exception_cells cells named"
set_propagated_clock [all_clocks]

# ---- Parasitics -------------------------------------------------------------
# Read once more after the constraints, because loads set after the
# parasitics are timed wrongly until they are read again.
read_parasitics

# ---- Reports ----------------------------------------------------------------
# Ends with more than flat_slack_max ps of slack are not listed.
set flat_slack_max 100
# Each end is sorted by where its path lies: inside one module, at the top
# alone, or across a module's boundary.
proc path_level {path} {
    set from [get_full_name [get_property $path startpoint]]
    set to   [get_full_name [get_property $path endpoint]]
    set from_module [regexp {^(u_module\d+)/} $from -> from_name]
    set to_module   [regexp {^(u_module\d+)/} $to -> to_name]
    if {$from_module && $to_module && $from_name eq $to_name} {
        return module
    }
    if {!$from_module && !$to_module} {
        return top
    }
    return boundary
}

set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
               -endpoint_path_count 1 -sort_by_slack -slack_max $flat_slack_max]
set worst [dict create module none top none boundary none]
set ends  [open $flat_dir/$run.ends w]
foreach path $paths {
    set level [path_level $path]
    set slack [get_property $path slack]
    if {[dict get $worst $level] eq "none" || $slack < [dict get $worst $level]} {
        dict set worst $level $slack
    }
    puts $ends [format "%-8s %9.1f  %-60s %s" $level $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $ends

report_checks -path_delay $side -scenes $corner -group_path_count 20 -sort_by_slack \
    -fields {slew cap fanout} > $flat_dir/$run.rpt
with_output_to_variable tns [list report_tns -$side]

set summary [open $flat_dir/$run.summary w]
set line [format "flat %s %s: worst %s ps; inside a module %s, top %s, across the boundary %s; %s; %d ends" \
    $corner $check [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}] \
    [dict get $worst module] [dict get $worst top] [dict get $worst boundary] [string trim $tns] [llength $paths]]
puts $line
puts $summary $line
close $summary

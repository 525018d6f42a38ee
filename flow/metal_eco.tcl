# -----------------------------------------------------------------------------
# metal_eco.tcl  Metal-only rewiring of a routed layout
# -----------------------------------------------------------------------------
if {$::env(FLOW_DESIGN) eq "pibgorn_d2d"} {
    source [file join [file dirname [info script]] top_backend.tcl]
    open_top_corners $::env(FLOW_STAGE_IN) {ss ff} 1 [list spef $::env(FLOW_BASE_SPEF)]
    set eco_min_layer $top_min_routing_layer
    set eco_max_layer $top_max_routing_layer
} else {
    source [file join [file dirname [info script]] backend.tcl]
    open_corners $::env(FLOW_STAGE_IN) {ss ff}
    foreach corner {ss ff} {
        read_spef -corner $corner $::env(FLOW_BASE_SPEF)
    }
    set eco_min_layer $min_routing_layer
    set eco_max_layer $max_signal_layer
}
set block [ord::get_db_block]
set edits_file $::env(FLOW_ECO_EDITS)

# ---- Edits ------------------------------------------------------------------
# One edit a line: "net NAME" makes a net, "disconnect INST PIN" and
# "connect INST PIN NET" move a pin, and "report INST PIN" names a pin whose
# worst paths are reported before and after. A NET written as INST/PIN is
# the net on that pin before the first edit, since the flow's net names
# change from one layout to the next while register names stay.
set edits {}
set report_pins {}
set channel [open $edits_file]
set number 0
foreach line [split [read $channel] "\n"] {
    incr number
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        net        { set arguments 1 }
        disconnect { set arguments 2 }
        connect    { set arguments 3 }
        report     { set arguments 2 }
        default    { error "metal_eco: $edits_file line $number: unknown edit '[lindex $words 0]'" }
    }
    if {[llength $words] != $arguments + 1} {
        error "metal_eco: $edits_file line $number: '[lindex $words 0]' takes $arguments names"
    }
    if {[lindex $words 0] eq "report"} {
        lappend report_pins [lrange $words 1 2]
    } else {
        lappend edits $words
    }
}
close $channel
if {[llength $edits] == 0} {
    error "metal_eco: $edits_file holds no edit"
}

proc find_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal_eco: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal_eco: $inst_name has no pin $pin_name"
    }
    return $iterm
}

proc path_slacks {label} {
    foreach names $::report_pins {
        set pin [[find_pin {*}$names] getName]
        foreach {kind corner} {max ss min ss min ff} {
            set paths [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner]
            set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
            puts [format "metal_eco: %-6s %-40s %s %s slack %s ps" $label $pin $kind $corner $slack]
        }
    }
}

# ---- Before -----------------------------------------------------------------
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
path_slacks before

# ---- Rewiring ---------------------------------------------------------------
set pin_nets [dict create]
foreach edit $edits {
    set net_name [lindex $edit end]
    if {[lindex $edit 0] eq "connect" && [string first / $net_name] >= 0} {
        set separator [string last / $net_name]
        set net [[find_pin [string range $net_name 0 [expr {$separator - 1}]] \
                           [string range $net_name [expr {$separator + 1}] end]] getNet]
        if {$net eq "NULL"} {
            error "metal_eco: $net_name is on no net"
        }
        dict set pin_nets $net_name [$net getName]
    }
}

# A spare is dont_touch until a fix takes it, and so are the tie nets that
# a fix disconnects from or connects to.
foreach edit $edits {
    if {[lindex $edit 0] in {connect disconnect}} {
        set iterm [find_pin {*}[lrange $edit 1 2]]
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch]} {
            $inst setDoNotTouch 0
            puts "metal_eco: [$inst getName] taken from the spares"
        }
        set nets [list [$iterm getNet]]
        if {[lindex $edit 0] eq "connect"} {
            lappend nets [$block findNet [lindex $edit 3]]
        }
        foreach net $nets {
            if {$net ne "NULL" && [$net isDoNotTouch]} {
                $net setDoNotTouch 0
            }
        }
    }
}

global_route -start_incremental

set changed_nets [dict create]
foreach edit $edits {
    switch -- [lindex $edit 0] {
        net {
            set name [lindex $edit 1]
            if {[$block findNet $name] ne "NULL"} {
                error "metal_eco: net $name exists already"
            }
            set net [odb::dbNet_create $block $name]
            $net setSigType SIGNAL
            dict set changed_nets $name $net
        }
        disconnect {
            set iterm [find_pin {*}[lrange $edit 1 2]]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                error "metal_eco: [lindex $edit 1]/[lindex $edit 2] is not connected"
            }
            dict set changed_nets [$net getName] $net
            $iterm disconnect
        }
        connect {
            set iterm [find_pin {*}[lrange $edit 1 2]]
            set net_name [lindex $edit 3]
            if {[dict exists $pin_nets $net_name]} {
                set net_name [dict get $pin_nets $net_name]
            }
            set net [$block findNet $net_name]
            if {$net eq "NULL"} {
                error "metal_eco: no net [lindex $edit 3]"
            }
            if {[$iterm getNet] ne "NULL"} {
                error "metal_eco: [lindex $edit 1]/[lindex $edit 2] is still on [[$iterm getNet] getName]"
            }
            $iterm connect $net
            dict set changed_nets [$net getName] $net
        }
    }
    puts "metal_eco: [join $edit]"
}

# Every changed net keeps one driver and at least one load
foreach net [dict values $changed_nets] {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    incr drivers [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    incr loads [llength [lsearch -all -inline -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    # A tie net that a fix has emptied keeps its tie cell alone
    set tie_only [expr {$drivers == 1 && $loads == 0 && [llength [$net getITerms]] == 1
                        && [string match TIE* [[[[lindex [$net getITerms] 0] getInst] getMaster] getName]]}]
    if {$tie_only} {
        puts "metal_eco: tie net [$net getName] keeps no load"
    } elseif {$drivers != 1 || $loads == 0} {
        error "metal_eco: net [$net getName] has $drivers drivers and $loads loads after the edits"
    }
}

# ---- Placement unchanged ----------------------------------------------------
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
        incr changed_cells
    }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $placed_before]} {
    error "metal_eco: $changed_cells cells differ from the start"
}
puts "metal_eco: [llength $edits] edits, [dict size $changed_nets] nets changed, no cell changed"

# ---- Routing of the changed nets --------------------------------------------
# Only the changed nets lose their wires. Every other routed net is marked
# fixed for the detailed route, so that the router leaves it as it is.
foreach net [dict values $changed_nets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $reports_dir/14_congestion.rpt

set fixed_nets {}
foreach net [$block getNets] {
    if {![dict exists $changed_nets [$net getName]] && [$net getWire] ne "NULL" && [$net getWireType] eq "ROUTED"} {
        $net setWireType FIXED
        lappend fixed_nets $net
    }
}
puts "metal_eco: [llength $fixed_nets] nets kept as routed"

detailed_route \
    -output_drc $reports_dir/14_drc.rpt \
    -bottom_routing_layer $eco_min_layer \
    -top_routing_layer $eco_max_layer \
    -verbose 1

foreach net $fixed_nets {
    $net setWireType ROUTED
}

set drc_count 0
if {[file exists $reports_dir/14_drc.rpt]} {
    set report [open $reports_dir/14_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type} [read $report]]
    close $report
}
if {$drc_count > 0} {
    error "metal_eco: $drc_count routing violations after the ECO route"
}

set antenna_nets [check_antennas -report_file $reports_dir/14_antennas.rpt]
if {$antenna_nets > 0} {
    error "metal_eco: $antenna_nets nets break the antenna rules"
}

# ---- Hand-off files ---------------------------------------------------------
# Written ahead of extraction, which drops the router's patches from the
# database.
save_stage 14_eco
write_verilog -remove_cells [concat $fill_masters $tap_master] $results_dir/14_eco.v
write_sdc $results_dir/14_eco.sdc

# ---- Extraction and timing --------------------------------------------------
if {$::env(FLOW_DESIGN) eq "pibgorn_d2d"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/14_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results_dir/14_eco.spef
}
path_slacks after
report_corners 14_eco {ss ff}

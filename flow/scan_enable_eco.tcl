# -----------------------------------------------------------------------------
# scan_enable_eco.tcl  Clock gates' test enable onto scan_en, metal only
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
set dbu   [$block getDefUnits]

# Both test pins are constants in every mode, so their nets read no slew
# until the case analysis is lifted.
unset_case_analysis [get_ports [list $scan_enable_port test_mode]]

# ---- Placement and wiring before the change ---------------------------------
set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# ---- Helpers ----------------------------------------------------------------
proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Total load of a net at one corner, from the parasitics read
proc net_load {net corner} {
    with_output_to_variable text [list report_net -corner $corner -digits 4 [$net getName]]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "scan_enable_eco: no load for [$net getName] at $corner"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# The worst slew of a net's pins over the corners loaded
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        set slew [get_property [get_pins [$iterm getName]] slew_max]
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

# ---- scan_en distribution ---------------------------------------------------
# The nets of scan_en's buffer tree, each with its count of inversions from
# the port. Only nets with scan flop loads and an even count take a gate,
# so every gate sits beside scan flops of the same branch.
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set parity [dict create [$enable_net getName] 0]
set queue [list $enable_net]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set inversions [dict get $parity [$net getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            continue
        }
        set output [$inst findITerm Y]
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $parity [$next getName]]} {
            continue
        }
        dict set parity [$next getName] [expr {$inversions + [string match INV* $master]}]
        lappend queue $next
    }
}

set branches {}
foreach name [dict keys $parity] {
    if {[dict get $parity $name] % 2} {
        continue
    }
    set net [$block findNet $name]
    set points {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
            lappend points [pin_point $iterm]
        }
    }
    if {[llength $points] > 0} {
        lappend branches [list $net $points]
    }
}
puts "scan_enable_eco: [dict size $parity] scan_en nets, [llength $branches] non-inverted branches with scan flops"

# ---- Headroom of each branch ------------------------------------------------
# A branch takes at most eco_gates_per_branch gates, and none whose worst
# slew already passes eco_slew_budget at SS, so that no driver is loaded
# toward its limits. One gate adds 0.40 fF of SE pin and some um of wire to
# a branch of 10 to 60 fF. A gate takes no branch farther than
# eco_max_distance, and after the route no branch may pass eco_slew_limit,
# half the libraries' 320 ps.
set eco_gates_per_branch 2
set eco_slew_budget      120.0
set eco_max_distance     25.0
set eco_slew_limit       160.0
set headroom [dict create]
foreach branch $branches {
    set net [lindex $branch 0]
    set slew [net_slew $net]
    dict set headroom [$net getName] [expr {$slew < $eco_slew_budget ? $eco_gates_per_branch : 0}]
}

# ---- Clock gates ------------------------------------------------------------
# Every integrated clock gate by cell type. A gate whose SE pin is still on
# test_mode leaves it for the nearest branch with headroom.
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [$inst findITerm SE] ne "NULL"} {
        lappend gates $inst
    }
}
if {[llength $gates] == 0} {
    error "scan_enable_eco: no clock gate found"
}

# The global router follows the connection changes from here on.
global_route -start_incremental

set choices {}
set changed_nets [dict create]
foreach gate $gates {
    set se [$gate findITerm SE]
    set old_net [$se getNet]
    set source [source_port $se inversions]
    if {$source eq $scan_enable_port && $inversions % 2 == 0} {
        continue
    }
    if {$source ne "test_mode" || $inversions % 2} {
        error "scan_enable_eco: [$gate getName] SE comes from '$source' with $inversions inversions"
    }
    lassign [pin_point $se] gate_x gate_y

    set best ""
    set best_distance 0
    foreach branch $branches {
        lassign $branch net points
        if {[dict get $headroom [$net getName]] == 0} {
            continue
        }
        foreach point $points {
            lassign $point x y
            set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
            if {$distance > $eco_max_distance * $dbu} {
                continue
            }
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "scan_enable_eco: no scan_en branch with headroom within $eco_max_distance um of [$gate getName]"
    }
    dict incr headroom [$best getName] -1

    set driver [net_driver $best]
    set driver_cell [expr {$driver eq "NULL" ? "port" : [[[$driver getInst] getMaster] getName]}]
    set before [list [net_load $best ss] [net_load $best ff] [net_slew $best]]
    lappend choices [list [$gate getName] [$old_net getName] [$best getName] $driver_cell \
                         [expr {double($best_distance) / $dbu}] $before]

    $se disconnect
    $se connect $best
    dict set changed_nets [$old_net getName] $old_net
    dict set changed_nets [$best getName] $best
}
puts "scan_enable_eco: [llength $gates] clock gates, [llength $choices] moved to scan_en, [dict size $changed_nets] nets changed"

# ---- Placement unchanged ----------------------------------------------------
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $placed_before $name] || [dict get $placed_before $name] ne $now} {
        incr moved
    }
}
if {$moved > 0 || [llength [$block getInsts]] != [dict size $placed_before]} {
    error "scan_enable_eco: $moved cells differ from the start"
}

# ---- Routing of the changed nets --------------------------------------------
# Only the changed nets lose their wires. Every other net is marked fixed
# for the detailed route, so that the router leaves its wires as they are.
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
puts "scan_enable_eco: [llength $fixed_nets] nets kept as routed"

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
    error "scan_enable_eco: $drc_count routing violations after the ECO route"
}

set antenna_nets [check_antennas -report_file $reports_dir/14_antennas.rpt]
if {$antenna_nets > 0} {
    error "scan_enable_eco: $antenna_nets nets break the antenna rules"
}

# ---- Hand-off files ---------------------------------------------------------
# Written ahead of extraction, which drops the router's patches from the
# database.
save_stage 14_eco
write_verilog -remove_cells [concat $fill_masters $tap_master] $results_dir/14_eco.v
write_sdc $results_dir/14_eco.sdc

# ---- Extraction -------------------------------------------------------------
if {$::env(FLOW_DESIGN) eq "pibgorn_d2d"} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/14_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results_dir/14_eco.spef
}

# ---- Rewiring record --------------------------------------------------------
# One line per gate: its branch, the distance from its SE pin to the
# branch's nearest scan flop, and the branch's load (fF) at SS and FF and
# its worst slew over both corners (ps, the SS one), before and after the
# change. The figures before are read when the gate is placed on the branch,
# with earlier gates of the branch already on it.
set loaded {}
set record [open $reports_dir/14_rewire.rpt w]
puts $record [format "%-56s %-22s %-22s %-22s %7s %17s %17s %17s" \
    gate from_net to_net driver dist_um ss_load_ff ff_load_ff slew_ps]
foreach choice $choices {
    lassign $choice gate old_net new_net driver_cell distance before
    set net [$block findNet $new_net]
    lassign $before ss_load ff_load slew
    set ss_load_after [net_load $net ss]
    set ff_load_after [net_load $net ff]
    set slew_after [net_slew $net]
    if {$slew_after > $eco_slew_limit} {
        lappend loaded $new_net
    }
    puts $record [format "%-56s %-22s %-22s %-22s %7.2f %8.2f->%-8.2f %8.2f->%-8.2f %8.1f->%-8.1f" \
        $gate $old_net $new_net $driver_cell $distance \
        $ss_load $ss_load_after $ff_load $ff_load_after $slew $slew_after]
}
close $record
if {[llength $loaded] > 0} {
    error "scan_enable_eco: branches [lsort -unique $loaded] pass $eco_slew_limit ps after the change"
}

# ---- Timing and limits ------------------------------------------------------
# The case analysis is restored, so that timing reads as in the functional
# mode. The limits report keeps it lifted, as the test nets carry real slew.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/14_electrical.rpt
set_case_analysis 0 [get_ports [list $scan_enable_port test_mode]]
report_corners 14_eco {ss ff}

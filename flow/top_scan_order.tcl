# -----------------------------------------------------------------------------
# top_scan_order.tcl  Top chains ordered by clock arrival after the tree
# -----------------------------------------------------------------------------
# Sourced by the repair stage once the tree is built. Each chain keeps its
# flops, its ports and its length; only the order changes. A hop into a
# flop that the clock reaches later than the one before it needs hold
# delay at FF, and in release 1.4 such hops between two branches took
# 1,898 delay cells. The flops are therefore grouped by the lane root above
# them and by the clock net that drives them. The roots, and the groups
# under each root, run from the latest mean arrival to the earliest, so that
# a hop between groups runs from a later clock to an earlier one and a chain
# crosses between roots, which share little of the tree, once for each
# root. Within a group, where the clock differs by a ps or two, each hop
# goes to the nearest flop left.

proc clock_arrival_ff {inst} {
    set pin [get_pins [$inst getName]/CLK]
    with_output_to_variable text [list report_arrival -scene ff $pin]
    if {![regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "top_scan_order: no core_clk arrival at [$inst getName]/CLK"
    }
    return [expr {($early + $late) / 2.0}]
}

# The scan inputs and scan-out buffers that a net reaches, through the
# buffers that placement's repair may have put on a flop's output
proc scan_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend loads $inst
        } elseif {[string match scan_out_buffer_* [$inst getName]] && $pin eq "A"} {
            lappend loads $inst
        } elseif {$depth < 4 && $pin eq "A" && [regexp {^(BUF|HB)} $master]} {
            lappend loads {*}[scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        }
    }
    return $loads
}

# The flops of a chain in their present order, and the scan-out buffer
proc chain_members {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm ${::scan_in_port}\[$chain\]] getNet]
    set members {}
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] != 1 || [llength $members] > 100000} {
            error "top_scan_order: chain $chain forks or stops after [llength $members] flops"
        }
        set inst [lindex $next 0]
        if {[string match scan_out_buffer_* [$inst getName]]} {
            break
        }
        lappend members $inst
        set net [[$inst findITerm QN] getNet]
    }
    if {[$inst getName] ne "scan_out_buffer_${::scan_out_port}_${chain}_"} {
        error "top_scan_order: chain $chain ends at [$inst getName]"
    }
    return [list $members $inst]
}

# The trunk cell whose branch a flop hangs on: its lane root, or the
# centre's. Clock nets are followed up through buffers and clock gates.
proc clock_root_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        if {[dict exists $::root_of_net [$net getName]]} {
            return [dict get $::root_of_net [$net getName]]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        if {[string match clock_lane_root_* [$driver getName]]} {
            dict set ::root_of_net [$net getName] [$driver getName]
            return [$driver getName]
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set next [$iterm getNet]
            }
        }
        set net $next
    }
    error "top_scan_order: no lane root above [$inst getName]"
}
set root_of_net [dict create]

proc hop_length {a b} {
    lassign [$a getLocation] xa ya
    lassign [$b getLocation] xb yb
    return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

proc order_chains_by_arrival {chains report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set report [open $report_file w]
    foreach chain $chains {
        lassign [chain_members $chain] members buffer

        # Groups by lane root and by the clock net at the flop, latest first
        set groups [dict create]
        set arrival [dict create]
        set before 0.0
        set previous ""
        foreach inst $members {
            set time [clock_arrival_ff $inst]
            dict set arrival $inst $time
            dict lappend groups [list [clock_root_of $inst] [[[$inst findITerm CLK] getNet] getName]] $inst
            if {$previous ne ""} {
                set before [expr {$before + [hop_length $previous $inst]}]
            }
            set previous $inst
        }
        set root_times [dict create]
        set ranked {}
        dict for {key insts} $groups {
            set times [lmap inst $insts {dict get $arrival $inst}]
            dict lappend root_times [lindex $key 0] {*}$times
            lappend ranked [list [lindex $key 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $insts]
        }
        set roots {}
        dict for {root times} $root_times {
            lappend roots [list $root [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
        }
        set sorted_groups {}
        foreach root [lsort -real -decreasing -index 1 $roots] {
            foreach group [lsort -real -decreasing -index 1 $ranked] {
                if {[lindex $group 0] eq [lindex $root 0]} {
                    lappend sorted_groups [list [lindex $group 1] [lindex $group 2]]
                }
            }
        }
        set order {}
        foreach group $sorted_groups {
            set left [lindex $group 1]
            while {[llength $left] > 0} {
                set pick 0
                if {[llength $order] > 0} {
                    set best ""
                    for {set index 0} {$index < [llength $left]} {incr index} {
                        set length [hop_length [lindex $order end] [lindex $left $index]]
                        if {$best eq "" || $length < $best} {
                            set best $length
                            set pick $index
                        }
                    }
                }
                lappend order [lindex $left $pick]
                set left [lreplace $left $pick $pick]
            }
        }

        # A chain never ends on the first stage of a synchronizer
        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            if {![string match $::sync_first_stage_pattern [[lindex $order $index] getName]]} {
                break
            }
        }
        if {$index < 0} {
            error "top_scan_order: every flop of chain $chain is a synchronizer first stage"
        }
        set last [lindex $order end]
        lset order end [lindex $order $index]
        lset order $index $last

        # Stitch
        set previous_net [[$block findBTerm ${::scan_in_port}\[$chain\]] getNet]
        foreach inst $order {
            [$inst findITerm SI] disconnect
        }
        set after 0.0
        set later 0
        set worst 0.0
        set previous ""
        foreach inst $order {
            [$inst findITerm SI] connect $previous_net
            if {$previous ne ""} {
                set after [expr {$after + [hop_length $previous $inst]}]
                set step [expr {[dict get $arrival $inst] - [dict get $arrival $previous]}]
                if {$step > 0} {
                    incr later
                    set worst [expr {max($worst, $step)}]
                }
            }
            set previous_net [[$inst findITerm QN] getNet]
            set previous $inst
        }
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $previous_net
        lassign [$previous getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        set line [format "chain %d: %d flops under %d roots in %d clock groups, hops %.0f um before and %.0f um after, %d hops to a later clock (at most %.1f ps at FF)" \
            $chain [llength $order] [dict size $root_times] [dict size $groups] [expr {$before / $dbu}] [expr {$after / $dbu}] $later $worst]
        puts "top_scan_order: $line"
        puts $report $line
        foreach inst $order {
            puts $report [format "  %-60s %7.1f" [$inst getName] [dict get $arrival $inst]]
        }
    }
    close $report
}

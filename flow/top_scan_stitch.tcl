# -----------------------------------------------------------------------------
# top_scan_stitch.tcl  Top chains stitched by lane strip and location
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Flops by lane strip ----------------------------------------------------
# A flop joins the chain of the strip that holds its x, whatever its region,
# so the centre's flops go to the chains of lanes 3 and 4.
set spans {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend spans [chain_span $lane]
}
set members [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [source_port [$inst findITerm CLK]]
    if {$port ne $top_chain_clock} {
        error "top_scan_stitch: [$inst getName] is clocked from '$port', not $top_chain_clock"
    }
    lassign [$inst getLocation] x y
    set lane 0
    while {$lane < $lane_count - 1 && $x >= [lindex $spans $lane 1]} {
        incr lane
    }
    dict lappend members $lane [list $x $y $inst]
}

# ---- Chain order ------------------------------------------------------------
# The strip is cut into columns of top_chain_column um. The chain runs west
# to east, up one column and down the next, so each link is short.
proc chain_order {entries low} {
    set column_width [expr {round($::top_chain_column * $::dbu)}]
    set columns [dict create]
    foreach entry $entries {
        dict lappend columns [expr {([lindex $entry 0] - $low) / $column_width}] $entry
    }
    set order {}
    foreach column [lsort -integer [dict keys $columns]] {
        set sorted [lsort -integer -index 1 [dict get $columns $column]]
        if {$column % 2} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 2]
        }
    }
    return $order
}

# A chain never ends on the first stage of a synchronizer, whose output can
# be metastable at capture, so such a flop trades places with the nearest
# one before it.
proc mend_chain_end {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match $::sync_first_stage_pattern [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "top_scan_stitch: every flop of a chain is a synchronizer first stage"
    }
    set last [lindex $order end]
    lset order end [lindex $order $index]
    lset order $index $last
    return $order
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "top_scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ---- Scan outputs -----------------------------------------------------------
# The RTL ties the top's scan outputs. Their tie cells or port buffers give
# way to a buffer from the chain's last flop.
proc drive_scan_out {name source_net} {
    set block [ord::get_db_block]
    set net [port_net $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {![string match TIE* $master] && ![string match BUF* $master]} {
            error "top_scan_stitch: $name is driven by logic ([$driver getName])"
        }
        set inputs {}
        foreach pin [$driver getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
            $pin disconnect
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_idle_ties $input
        }
    }
    set master [[ord::get_db] findMaster $::scan_out_buffer]
    set buffer [odb::dbInst_create $block $master scan_out_buffer_[regsub -all {\W} $name _]]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $source_net
    return $buffer
}

proc remove_idle_ties {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                lappend ties [$iterm getInst]
            }
        } else {
            incr loads
        }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
        foreach tie $ties {
            odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $net
    }
}

# ---- Stitch -----------------------------------------------------------------
set report [open $reports_dir/scan_chains.rpt w]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    if {![dict exists $members $lane]} {
        error "top_scan_stitch: no scan flop over module $lane"
    }
    set chain [expr {$top_chain_first + $lane}]
    set order [mend_chain_end [chain_order [dict get $members $lane] [lindex $spans $lane 0]]]

    set previous [port_net ${scan_in_port}\[$chain\]]
    foreach inst $order {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
            [$inst findITerm QN] connect $previous
        }
    }
    set buffer [drive_scan_out ${scan_out_port}\[$chain\] $previous]
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    puts $report "chain $chain clock $top_chain_clock flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
    foreach inst $order {
        puts $report "  [$inst getName]"
    }
    puts "top_scan_stitch: chain $chain over module $lane with [llength $order] flops"
}
close $report

# Cells made in this step join the supply nets by the grid stage's rules
global_connect

save_stage 4_3_scan_stitch

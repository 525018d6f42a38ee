# -----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by placed location
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

# ---- Clock of each scan flop ------------------------------------------------
set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set port [source_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list $x $y $inst]
}

# ---- Chain order ------------------------------------------------------------
# The flops of one clock are cut into vertical strips of equal count, one per
# chain. Each chain runs south on the west half of its strip and back north on
# the east half, so it starts and ends near the scan ports on the north edge.
proc chain_order {members} {
    set by_x  [lsort -integer -index 0 $members]
    set half  [expr {[llength $by_x] / 2}]
    set west  [lsort -integer -decreasing -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east  [lsort -integer -index 1 [lrange $by_x $half end]]
    set order {}
    foreach entry [concat $west $east] {
        lappend order [lindex $entry 2]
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
        error "scan_stitch: every flop of a chain is a synchronizer first stage"
    }
    set last [lindex $order end]
    lset order end [lindex $order $index]
    lset order $index $last
    return $order
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ---- Scan outputs -----------------------------------------------------------
# The RTL ties the scan outputs. The port buffer that synthesis left is
# moved onto the chain's last flop, and a tie cell that drives nothing more
# is removed.
proc drive_scan_out {name source_net} {
    set net [port_net $name]
    set buffer NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer ne "NULL" && ![string match BUF* [[$buffer getMaster] getName]]} {
        if {![string match TIE* [[$buffer getMaster] getName]]} {
            error "scan_stitch: $name is driven by logic ([$buffer getName])"
        }
        foreach iterm [$buffer getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $buffer
        set buffer NULL
    }
    if {$buffer eq "NULL"} {
        set master [[ord::get_db] findMaster $::scan_out_buffer]
        set buffer [odb::dbInst_create [ord::get_db_block] $master scan_out_buffer_[regsub -all {\W} $name _]]
        [$buffer findITerm Y] connect $net
    } elseif {$::scan_out_resize && [[$buffer getMaster] getName] ne $::scan_out_buffer} {
        $buffer swapMaster [[ord::get_db] findMaster $::scan_out_buffer]
    }
    set input [$buffer findITerm A]
    set old_net [$input getNet]
    if {$old_net ne "NULL"} {
        $input disconnect
        remove_idle_ties $old_net
    }
    $input connect $source_net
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
dict for {port indexes} $scan_chains {
    if {![dict exists $flops $port]} {
        error "scan_stitch: no scan flop on $port"
    }
    set members [lsort -integer -index 0 [dict get $flops $port]]
    set count   [llength $indexes]
    set total   [llength $members]
    for {set strip 0} {$strip < $count} {incr strip} {
        set first [expr {$strip * $total / $count}]
        set last  [expr {($strip + 1) * $total / $count - 1}]
        set order [mend_chain_end [chain_order [lrange $members $first $last]]]
        set index [lindex $indexes $strip]

        set previous [port_net ${scan_in_port}\[$index\]]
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
        set buffer [drive_scan_out ${scan_out_port}\[$index\] $previous]
        lassign [[lindex $order end] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED

        puts $report "chain $index clock $port flops [llength $order] first [[lindex $order 0] getName] last [[lindex $order end] getName]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        puts "scan_stitch: chain $index on $port with [llength $order] flops"
    }
}
close $report

save_stage 6_scan_stitch

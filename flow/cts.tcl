# -----------------------------------------------------------------------------
# cts.tcl  Clock trees of core_clk and phy_rx_clk
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]
open_corners $::env(FLOW_STAGE_IN) {ss} 0

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
connect_supplies

# ---- Replay macro clock pins ------------------------------------------------
# The tree builder puts macros on a tree of their own, which arrives well
# before the registers. Their clock pins are taken off core_clk here and
# joined to the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL" || [source_port $pin] ne "core_clk"} {
        error "cts: [$inst getName] is not clocked by core_clk"
    }
    $pin disconnect
    lappend macros $inst
}

# ---- Trees ------------------------------------------------------------------
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
report_cts -out_file $reports_dir/8_cts.rpt

# ---- Macros on the register tree --------------------------------------------
# A leaf net qualifies if it drives flip-flop clock pins and reaches core_clk
# through buffers alone. Leaves of clock gates arrive early and are passed
# over, and the macro never sits behind a clock gate.
proc clock_route {net} {
    set gated 0
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $gated $inversions]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $master]} {
            incr inversions
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return [list "" $gated $inversions]
}

set leaves {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} {
        continue
    }
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    if {[lsearch -exact $leaves $net] >= 0} {
        continue
    }
    set flops_only 1
    foreach sink [$net getITerms] {
        if {![$sink isOutputSignal] && [string match ICG* [[[$sink getInst] getMaster] getName]]} {
            set flops_only 0
        }
    }
    lassign [clock_route $net] port gated inversions
    if {$flops_only && $port eq "core_clk" && !$gated && $inversions % 2 == 0} {
        lappend leaves $net
    }
}
if {[llength $leaves] == 0} {
    error "cts: no ungated leaf net of core_clk"
}

proc leaf_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The macro clock pin loads 25 fF, as much as a whole leaf of flip-flops, so
# each macro gets a buffer of its own beside the pin. It copies the nearest
# leaf buffer and hangs on the same net, so it arrives with the registers.
foreach inst $macros {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] ok pin_x pin_y
    set best     NULL
    set best_gap 0
    foreach net $leaves {
        lassign [[leaf_driver $net] getAvgXY] ok x y
        set gap [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $gap < $best_gap} {
            set best     [[leaf_driver $net] getInst]
            set best_gap $gap
        }
    }

    set name   [regsub -all {\W} [$inst getName] _]
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$name]
    set net    [odb::dbNet_create $block clknet_macro_$name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s clk from %s beside the pin, copy of %s %.1f um away" \
        [$inst getName] [$buffer getName] [$best getName] [expr {double($best_gap) / $dbu}]]
}

# ---- Constraints after the tree ---------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# ---- Legalize ---------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

# ---- Tree report ------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $reports_dir/8_clock_skew.rpt
report_clock_skew -hold >> $reports_dir/8_clock_skew.rpt
set latency [open $reports_dir/8_macro_latency.rpt w]
foreach inst $macros {
    with_output_to_variable text [list report_arrival [$inst getName]/clk]
    puts $latency "[$inst getName]/clk\n$text"
}
close $latency
report_corners 8_cts {ss}

save_stage 8_cts

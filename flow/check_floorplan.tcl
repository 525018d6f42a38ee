# -----------------------------------------------------------------------------
# check_floorplan.tcl  Placed layout held to floorplan and scan targets
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

# A test can edit the design before it is judged, to see the check fail.
if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

# Spare flops stay off the chains, with their scan inputs on their group's
# tie-low cell. Gives the number of spare flops and the pins not so held.
proc spare_flop_faults {} {
    set count 0
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]] || ![string match spare_* [$inst getName]]} {
            continue
        }
        incr count
        foreach pin {SE SI} {
            set net [[$inst findITerm $pin] getNet]
            set tied 0
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {!$tied} {
                lappend faults "[$inst getName]/$pin"
            }
        }
    }
    return [list $count $faults]
}

# ---- Top level --------------------------------------------------------------
# The top, which holds the hardened module, has its own targets, and its
# part of the check ends the run.
if {[[ord::get_db] findMaster d2d_module] ne "NULL"} {
    source [file join [file dirname [info script]] top_check_floorplan.tcl]
}

set util_tolerance 0.02

# ---- Utilization ------------------------------------------------------------
set cell_area  0.0
set macro_area 0.0
set macros {}
set cells  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set util [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {abs($util - $target_util) <= $util_tolerance}] \
    [format "%.3f (cells %.1f, macros %.1f, core %.1f um2; target %.2f +- %.2f)" \
        $util $cell_area $macro_area $core_area $target_util $util_tolerance]

set outline_h [um [$die dy]]
set outline_w [um [$die dx]]
set aspect_error [expr {$outline_h - ($aspect_slope * $outline_w + $aspect_offset)}]
verdict outline [expr {abs($aspect_error) <= $row_height}] \
    [format "%.3f x %.3f um, %.3f um off h = %.1f w %+.1f" $outline_w $outline_h $aspect_error $aspect_slope $aspect_offset]

# ---- Threshold mix ----------------------------------------------------------
set slvt_limit 0.25
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst $cells {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt_share [expr {double([dict get $vt_counts SL]) / max(1, $vt_total)}]
verdict slvt_share [expr {$slvt_share <= $slvt_limit}] \
    [format "%.3f of %d cells (LVT %d, RVT %d, SLVT %d; limit %.2f)" $slvt_share $vt_total \
        [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] $slvt_limit]

# ---- Macros -----------------------------------------------------------------
# Slices 0 and 1 stand flush with the west core edge and 2 and 3 with the
# east edge, each column about mid-height, with the signal pins facing the
# core centre.
verdict macro_count [expr {[llength $macros] == 4}] "[llength $macros] replay macros"

set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set column_boxes [dict create]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    regexp {(\d+)[^0-9]*$} $name -> slice
    set side [expr {$slice < 2 ? "west" : "east"}]
    dict lappend column_boxes $side $box

    if {$side eq "west"} {
        set flush [expr {[$box xMin] == [$core xMin]}]
    } else {
        set flush [expr {[$box xMax] == [$core xMax]}]
    }
    set pin_x 0.0
    set pin_count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
        incr pin_count
    }
    set pin_x [expr {$pin_x / max(1, $pin_count)}]
    set macro_mid [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {($pin_x - $macro_mid) * ($core_mid_x - $macro_mid) > 0}]
    verdict macro_$slice [expr {$flush && $facing && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
        "$name $side [$inst getOrient] [$inst getPlacementStatus] flush $flush pins facing centre $facing"
}
dict for {side boxes} $column_boxes {
    set low  [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set high [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set offset [um [expr {($low + $high) / 2.0 - $core_mid_y}]]
    verdict column_$side [expr {abs($offset) <= $row_height}] [format "column centre %.3f um from mid-height" $offset]
}

# ---- Keep-outs --------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set intruders {}
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
verdict keep_out [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within $macro_halo um of a macro [lrange $intruders 0 4]"

# ---- Pins -------------------------------------------------------------------
# PHY pins stand on the south edge in group order, M3 pins on every fifth
# track and M5 pins on every third. Every other signal pin is on the north
# edge on the same layers.
proc track_origin {layer} {
    set grid [$::block findTrackGrid $layer]
    return [lindex [$grid getGridX] 0]
}

set allowed_layers [lsort -unique [concat $phy_pin_layers $north_pin_layers]]
set pin_faults {}
set group_spans [dict create]
set north_count 0
set south_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set bus  [regsub {\[\d+\]$} $name ""]
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        lappend pin_faults "$name has [llength $pins] shapes"
        continue
    }
    set shape [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$shape getTechLayer]
    set layer_name [$layer getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[$shape yMin] == [$die yMin]} {
        set edge south
    } elseif {[$shape yMax] == [$die yMax]} {
        set edge north
    } else {
        set edge other
    }

    if {$bus in $phy_ports} {
        incr south_count
        set want south
        if {[dict exists $phy_pin_pitch $layer_name]} {
            set pitch [expr {round([dict get $phy_pin_pitch $layer_name] * $dbu)}]
            if {($x - [track_origin $layer]) % $pitch != 0} {
                lappend pin_faults "$name off the $layer_name grid of [um $pitch] um"
            }
        }
        if {[regexp {^phy_(tx|rx)_data\[(\d+)\]$} $name -> direction bit]} {
            set group [expr {$direction eq "tx" ? $bit / 160 : $bit / 64}]
            dict lappend group_spans $group $x
        }
    } else {
        incr north_count
        set want north
    }
    if {$edge ne $want} {
        lappend pin_faults "$name on the $edge edge"
    }
    if {$layer_name ni $allowed_layers} {
        lappend pin_faults "$name on $layer_name"
    }
}
for {set group 1} {$group < 4} {incr group} {
    set previous_high [tcl::mathfunc::max {*}[dict get $group_spans [expr {$group - 1}]]]
    set low [tcl::mathfunc::min {*}[dict get $group_spans $group]]
    if {$low <= $previous_high} {
        lappend pin_faults "group $group starts west of group [expr {$group - 1}]"
    }
}
verdict pins [expr {[llength $pin_faults] == 0}] \
    "$south_count south, $north_count north, [llength $pin_faults] faults [lrange $pin_faults 0 4]"

# ---- Routing layers ---------------------------------------------------------
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {[$wire isVia]} {
                continue
            }
            if {[$layer getRoutingLevel] > $top_level} {
                incr high_shapes
            }
        }
    }
}
set supply_faults {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            if {[[$shape getTechLayer] getName] ne $supply_pin_layer} {
                lappend supply_faults "[$bterm getName] on [[$shape getTechLayer] getName]"
            }
        }
    }
}
verdict routing_layers [expr {$max_routing_layer eq "M6" && $high_shapes == 0 && [llength $supply_faults] == 0}] \
    "signals $min_routing_layer to $max_routing_layer, $high_shapes grid shapes above it, supply pin faults [lrange $supply_faults 0 3]"

# ---- Scan chains ------------------------------------------------------------
# Each chain is walked from its scan input through SI and QN to its scan
# output. Every scan flop lies on exactly one chain, all of one clock, and no
# chain ends on a synchronizer first stage. Spare flops stay off the chains,
# with their scan inputs on their group's tie-low cell.
set scan_flops [dict create]
set plain_flops {}
foreach inst $cells {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [string match spare_* [$inst getName]]} {
        continue
    } elseif {[string match SDF* [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[$master isSequential] && ![string match DFFASR* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
verdict full_scan [expr {[llength $plain_flops] == 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

proc next_flop {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [$iterm getInst]
        }
    }
    return $found
}

proc scan_out_of {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set out [[$inst findITerm Y] getNet]
            foreach bterm [$out getBTerms] {
                if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
                    return [$bterm getName]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match "${::scan_out_port}\\\[*" [$bterm getName]]} {
            return [$bterm getName]
        }
    }
    return ""
}

set chain_faults {}
set chain_count 0
dict for {port indexes} $scan_chains {
    foreach index $indexes {
        set bterm [$block findBTerm ${scan_in_port}\[$index\]]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        if {$net eq "NULL"} {
            lappend chain_faults "${scan_in_port}\[$index\] drives nothing"
            continue
        }
        set length 0
        set clocks {}
        set last NULL
        set ending ""
        while {1} {
            set next [next_flop $net]
            if {[llength $next] == 0} {
                set ending [scan_out_of $net]
                break
            }
            if {[llength $next] > 1} {
                lappend chain_faults "chain $index forks after $length flops"
                break
            }
            set inst [lindex $next 0]
            set name [$inst getName]
            if {[dict get $scan_flops $name]} {
                lappend chain_faults "chain $index meets $name twice"
                break
            }
            dict set scan_flops $name 1
            lappend clocks [source_port [$inst findITerm CLK]]
            if {[source_port [$inst findITerm SE] inversions] ne $scan_enable_port || $inversions % 2} {
                lappend chain_faults "$name has SE off $scan_enable_port"
            }
            set last $inst
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        set clocks [lsort -unique $clocks]
        if {$clocks ne [list $port]} {
            lappend chain_faults "chain $index on clocks {$clocks}, wants $port"
        }
        if {$ending ne "${scan_out_port}\[$index\]"} {
            lappend chain_faults "chain $index ends at '$ending'"
        }
        if {$last ne "NULL" && [string match $sync_first_stage_pattern [$last getName]]} {
            lappend chain_faults "chain $index ends on synchronizer stage [$last getName]"
        }
        incr chain_count
        puts "check_floorplan: chain $index $port $length flops"
    }
}
set orphans [dict keys [dict filter $scan_flops value 0]]
if {[llength $orphans] > 0} {
    lappend chain_faults "[llength $orphans] scan flops on no chain, such as [lindex $orphans 0]"
}
verdict scan_chains [expr {[llength $chain_faults] == 0}] \
    "$chain_count chains, [llength $chain_faults] faults [lrange $chain_faults 0 4]"
lassign [spare_flop_faults] spare_count spare_faults
verdict spare_flops [expr {[llength $spare_faults] == 0}] \
    "$spare_count spare flops off the chains, scan inputs not tied low: [lrange $spare_faults 0 4]"

# ---- Result -----------------------------------------------------------------
puts "check_floorplan: $failures failure(s)"
if {$failures > 0} {
    exit 1
}

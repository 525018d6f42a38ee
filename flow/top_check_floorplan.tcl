# -----------------------------------------------------------------------------
# top_check_floorplan.tcl  Placed top held to floorplan and scan targets
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]

set channel_limit    10.0
set aspect_target    5.0
set aspect_tolerance 0.05
set centre_pin_reach 10.0
set slvt_limit       0.25
set chain_reach_um   2.0

# ---- Outline ----------------------------------------------------------------
set outline_w [um [$die dx]]
set outline_h [um [$die dy]]
set aspect [expr {$outline_w / $outline_h}]
verdict outline [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "%.3f x %.3f um, ratio %.3f (target %.1f +- %.2f)" $outline_w $outline_h $aspect $aspect_target $aspect_tolerance]

# ---- Modules ----------------------------------------------------------------
# Module K stands in the row at index K, west to east, in R0, fixed, with
# its south edge top_south_margin over the die edge.
set module_faults {}
set boxes {}
set row_y [expr {round(ceil($top_south_margin / $row_height) * $row_height * $dbu)}]
foreach name $top_blocks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend module_faults "$name missing"
        continue
    }
    set box [$inst getBBox]
    lappend boxes $box
    if {[[$inst getMaster] getName] ne $top_block_master} {
        lappend module_faults "$name is [[$inst getMaster] getName]"
    }
    if {[$inst getOrient] ne "R0"} {
        lappend module_faults "$name in [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend module_faults "$name [$inst getPlacementStatus]"
    }
    if {[$box yMin] != $row_y} {
        lappend module_faults [format "%s at y %.3f um" $name [um [$box yMin]]]
    }
}
verdict modules [expr {[llength $module_faults] == 0 && [llength $boxes] == [llength $top_blocks]}] \
    "[llength $boxes] modules, [llength $module_faults] faults [lrange $module_faults 0 4]"

# ---- Channels ---------------------------------------------------------------
# Gaps between neighbouring modules and to the west, east and south die
# edges. The north strip, which holds the top's logic, is held to its own
# height, snapped up to a whole row.
set channel_faults {}
set widths {}
if {[llength $boxes] == [llength $top_blocks]} {
    lappend widths [list west [um [expr {[[lindex $boxes 0] xMin] - [$die xMin]}]]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
        set gap [um [expr {[[lindex $boxes $index] xMin] - [[lindex $boxes [expr {$index - 1}]] xMax]}]]
        lappend widths [list "[expr {$index - 1}]/$index" $gap]
    }
    lappend widths [list east [um [expr {[$die xMax] - [[lindex $boxes end] xMax]}]]]
    lappend widths [list south [um [expr {[[lindex $boxes 0] yMin] - [$die yMin]}]]]
    set strip [um [expr {[$die yMax] - [[lindex $boxes 0] yMax]}]]
    if {$strip < $top_north_strip || $strip > $top_north_strip + $row_height} {
        lappend channel_faults [format "north strip %.3f um" $strip]
    }
}
foreach entry $widths {
    lassign $entry where width
    if {$width <= 0.0 || $width > $channel_limit + 0.5 * $row_height} {
        lappend channel_faults [format "%s %.3f um" $where $width]
    }
}
set widest [tcl::mathfunc::max 0.0 {*}[lmap entry $widths {lindex $entry 1}]]
verdict channels [expr {[llength $widths] > 0 && [llength $channel_faults] == 0}] \
    [format "widest %.3f um (limit %.1f um), %d faults %s" $widest $channel_limit \
        [llength $channel_faults] [lrange $channel_faults 0 4]]

# ---- Keep-outs --------------------------------------------------------------
# Every row position of the core holds a row, and a hard placement blockage
# over the module row's band, across the core but for the taps at the ends
# of the margin rows, keeps the top's cells out of the channels and side
# margins. No other cell of the top may overlap that band.
set core [$block getCoreArea]
set row_dbu [expr {round($row_height * $dbu)}]
set keep_faults {}
set row_heights [dict create]
foreach row [$block getRows] {
    dict set row_heights [[$row getBBox] yMin] 1
}
set missing 0
for {set y [$core yMin]} {$y + $row_dbu <= [$core yMax]} {incr y $row_dbu} {
    if {![dict exists $row_heights $y]} {
        incr missing
    }
}
if {$missing > 0} {
    lappend keep_faults "$missing row positions without a row"
}
set covered 0
set tap_width [[[ord::get_db] findMaster $tap_master] getWidth]
if {[llength $boxes] > 0} {
    set band_low  [[lindex $boxes 0] yMin]
    set band_high [[lindex $boxes 0] yMax]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {![$blockage isSoft] && [$box xMin] <= [$core xMin] + $tap_width && [$box xMax] >= [$core xMax] - $tap_width \
                && [$box yMin] <= $band_low && [$box yMax] >= $band_high} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend keep_faults "no hard placement blockage over the module row"
    }
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $tap_master} {
            continue
        }
        set box [$inst getBBox]
        if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
            if {$intruders == 0} {
                lappend keep_faults [format "%s at (%.3f, %.3f) um" [$inst getName] [um [$box xMin]] [um [$box yMin]]]
            }
            incr intruders
        }
    }
    if {$intruders > 0} {
        lappend keep_faults "$intruders cells in the module row"
    }
}
verdict keep_outs [expr {[llength $boxes] > 0 && [llength $keep_faults] == 0}] \
    "[dict size $row_heights] row positions, $missing missing, blockage over the module row [expr {$covered ? {hard} : {absent}}], [llength $keep_faults] faults [lrange $keep_faults 0 4]"

# ---- Pins -------------------------------------------------------------------
# PHY pins stand on the south edge straight under the module pin that they
# serve, on its layer. Fabric bits of lane K and module K's scan pins stand
# on the north edge straight over theirs, so each bus runs in bit order over
# its lane. fab_in_valid and fab_out_ready stand at the centre of the north
# edge. Every other pin is on the north edge, on M3 or M5.
proc pin_shape {bterm} {
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        return ""
    }
    return [lindex [[lindex $pins 0] getBoxes] 0]
}

proc iterm_point {iterm} {
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] $layer]
}

set pin_faults {}
set over_count 0
set lane 0
foreach name $top_blocks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr lane
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set top_name ""
        if {[regexp {^phy_(tx_data|rx_data)\[(\d+)\]$} $pin -> bus bit]} {
            set top_name "phy${lane}_${bus}\[$bit\]"
            set edge south
        } elseif {$pin in {phy_rx_clk phy_rx_rst_n}} {
            set top_name "phy${lane}_[string range $pin 4 end]"
            set edge south
        } elseif {[regexp {^tx_flit_data\[(\d+)\]$} $pin -> bit]} {
            set top_name "fab_in_data\[[expr {256 * $lane + $bit}]\]"
            set edge north
        } elseif {[regexp {^rx_flit_data\[(\d+)\]$} $pin -> bit]} {
            set top_name "fab_out_data\[[expr {256 * $lane + $bit}]\]"
            set edge north
        } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit]} {
            set top_name "scan_${direction}\[[expr {6 * $lane + $bit}]\]"
            set edge north
        }
        if {$top_name eq ""} {
            continue
        }
        set bterm [$block findBTerm $top_name]
        set shape [expr {$bterm eq "NULL" ? "" : [pin_shape $bterm]}]
        if {$shape eq ""} {
            lappend pin_faults "$top_name has no single shape"
            continue
        }
        lassign [iterm_point $iterm] module_x module_layer
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set layer [[$shape getTechLayer] getName]
        set on_edge [expr {$edge eq "south" ? [$shape yMin] == [$die yMin] : [$shape yMax] == [$die yMax]}]
        if {!$on_edge || $x != $module_x || $layer ne $module_layer} {
            lappend pin_faults [format "%s at x %.3f on %s, module pin at %.3f on %s" \
                $top_name [um $x] $layer [um $module_x] $module_layer]
        }
        incr over_count
    }
    incr lane
}

set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set other_count 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[regexp {^(phy\d_|fab_in_data|fab_out_data)} $name]} {
        continue
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction bit] && $bit < 6 * [llength $top_blocks]} {
        continue
    }
    set shape [pin_shape $bterm]
    if {$shape eq ""} {
        lappend pin_faults "$name has no single shape"
        continue
    }
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    if {[$shape yMax] != [$die yMax] || $layer ni $north_pin_layers} {
        lappend pin_faults "$name off the north edge or on $layer"
    }
    if {$name in {fab_in_valid fab_out_ready} && abs($x - $centre_x) > round($centre_pin_reach * $dbu)} {
        lappend pin_faults [format "%s at x %.3f um, %.3f um from the centre" $name [um $x] [um [expr {abs($x - $centre_x)}]]]
    }
    incr other_count
}
verdict pins [expr {[llength $pin_faults] == 0}] \
    "$over_count over or under module pins, $other_count others, [llength $pin_faults] faults [lrange $pin_faults 0 4]"

# ---- Lane and centre logic --------------------------------------------------
# Lane K's registers stand over module K, and the link state machine and the
# configuration decoder, but for its capture registers, in the centre box.
set spans {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    lappend spans [lane_span $lane]
}
set centre_low  [expr {$centre_x - round($centre_width / 2.0 * $dbu)}]
set centre_high [expr {$centre_x + round($centre_width / 2.0 * $dbu)}]
set region_faults {}
set lane_cells 0
set centre_cells 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set box [$inst getBBox]
    set lane ""
    for {set index 0} {$index < $lane_count && $lane eq ""} {incr index} {
        foreach pattern $lane_members {
            if {[string match [lane_pattern $pattern $index] $name]} {
                set lane $index
                break
            }
        }
    }
    foreach pattern $lane0_members {
        if {[string match $pattern $name]} {
            set lane 0
        }
    }
    if {$lane ne ""} {
        lassign [lindex $spans $lane] low high
        if {[$box xMin] < $low || [$box xMax] > $high} {
            lappend region_faults "$name off lane $lane"
        }
        incr lane_cells
        continue
    }
    foreach pattern $centre_members {
        if {[string match $pattern $name]} {
            if {[$box xMin] < $centre_low || [$box xMax] > $centre_high} {
                lappend region_faults "$name off the centre"
            }
            incr centre_cells
            break
        }
    }
}
verdict lane_logic [expr {[llength $region_faults] == 0 && $lane_cells > 0 && $centre_cells > 0}] \
    "$lane_cells lane cells, $centre_cells centre cells, [llength $region_faults] faults [lrange $region_faults 0 4]"

# ---- Threshold mix ----------------------------------------------------------
set vt_counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
        dict incr vt_counts $vt
    }
}
set vt_total [tcl::mathop::+ {*}[dict values $vt_counts]]
set slvt_share [expr {double([dict get $vt_counts SL]) / max(1, $vt_total)}]
verdict slvt_share [expr {$slvt_share <= $slvt_limit}] \
    [format "%.3f of %d cells (LVT %d, RVT %d, SLVT %d; limit %.2f)" $slvt_share $vt_total \
        [dict get $vt_counts L] [dict get $vt_counts R] [dict get $vt_counts SL] $slvt_limit]

# ---- Routing layers ---------------------------------------------------------
# Signals route up to top_max_routing_layer, and only the supply grid has
# special wires, M8 and M9 among them. The supply pins stand on
# top_supply_pin_layer. The check reads a placed layout, with no signal
# routes yet.
set layer_faults {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    if {!$supply && [llength [$net getSWires]] > 0} {
        lappend layer_faults "signal net [$net getName] has special wires"
    }
    if {!$supply && [$net getWire] ne "NULL"} {
        lappend layer_faults "[$net getName] is routed, and routed layers are judged after routing"
    }
}
set supply_layers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            if {$layer ne $top_supply_pin_layer} {
                lappend layer_faults "[$bterm getName] pin on $layer"
            }
            lappend supply_layers $layer
        }
    }
}
verdict routing_layers [expr {$top_max_routing_layer eq "M7" && $top_supply_pin_layer eq "M9" && [llength $supply_layers] > 0 && [llength $layer_faults] == 0}] \
    "signals $min_routing_layer to $top_max_routing_layer, supply pins on [lsort -unique $supply_layers], [llength $layer_faults] faults [lrange $layer_faults 0 3]"

# ---- Scan chains ------------------------------------------------------------
# Each top chain is walked from scan_in[48 + K] through SI and QN to
# scan_out[48 + K]. Every scan flop of the top lies on exactly one chain, all
# on core_clk and over module K, and no chain ends on a synchronizer first
# stage. The reset synchronizer's flops stay out of the chains. Chains are
# cut at global placement, so a flop that legalizing moved by up to
# chain_reach um over the strip's edge still counts as on it.
set scan_flops [dict create]
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [string match spare_* [$inst getName]]} {
        continue
    } elseif {[string match SDF* [$master getName]]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match DFFASR* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend plain_flops [$inst getName]
    }
}
verdict full_scan [expr {[llength $plain_flops] == 0}] \
    "[dict size $scan_flops] scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"

# Repair may have buffered a chain link together with the functional loads
# of the same QN, so a link is followed through buffers and inverters.
proc chain_step {net} {
    set flops {}
    set ports {}
    set nets [list $net]
    for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
        set current [lindex $nets $index]
        foreach bterm [$current getBTerms] {
            lappend ports [$bterm getName]
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI" && [string match SDF* $master]} {
                lappend flops $inst
            } elseif {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master])} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && $out ni $nets} {
                    lappend nets $out
                }
            }
        }
    }
    return [list $flops $ports]
}

set chain_faults {}
set lengths {}
set chain_reach [expr {round($chain_reach_um * $dbu)}]
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set chain [expr {$top_chain_first + $lane}]
    set bterm [$block findBTerm ${scan_in_port}\[$chain\]]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    if {$net eq "NULL"} {
        lappend chain_faults "${scan_in_port}\[$chain\] drives nothing"
        continue
    }
    lassign [chain_span $lane] low high
    set length 0
    set last NULL
    set ending ""
    set strays 0
    while {1} {
        lassign [chain_step $net] next ports
        if {[llength $next] == 0} {
            set ending [lsearch -inline -glob $ports "${scan_out_port}\\\[*"]
            break
        }
        if {[llength $next] > 1} {
            lappend chain_faults "chain $chain forks after $length flops"
            break
        }
        set inst [lindex $next 0]
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            lappend chain_faults "chain $chain meets $name twice"
            break
        }
        dict set scan_flops $name 1
        if {[source_port [$inst findITerm CLK]] ne $top_chain_clock} {
            lappend chain_faults "$name off $top_chain_clock"
        }
        if {[source_port [$inst findITerm SE] inversions] ne $scan_enable_port || $inversions % 2} {
            lappend chain_faults "$name has SE off $scan_enable_port"
        }
        lassign [$inst getLocation] x y
        if {$x < $low - $chain_reach || $x >= $high + $chain_reach} {
            incr strays
        }
        set last $inst
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$strays > 0} {
        lappend chain_faults "chain $chain has $strays flops off its lane strip"
    }
    if {$ending ne "${scan_out_port}\[$chain\]"} {
        lappend chain_faults "chain $chain ends at '$ending'"
    }
    if {$last ne "NULL" && [string match $sync_first_stage_pattern [$last getName]]} {
        lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set orphans [dict keys [dict filter $scan_flops value 0]]
if {[llength $orphans] > 0} {
    lappend chain_faults "[llength $orphans] scan flops on no chain, such as [lindex $orphans 0]"
}
verdict scan_chains [expr {[llength $chain_faults] == 0 && [llength $lengths] == $lane_count}] \
    "[llength $lengths] chains of {$lengths} flops, [llength $chain_faults] faults [lrange $chain_faults 0 4]"
lassign [spare_flop_faults] spare_count spare_faults
verdict spare_flops [expr {[llength $spare_faults] == 0}] \
    "$spare_count spare flops off the chains, scan inputs not tied low: [lrange $spare_faults 0 4]"

# ---- Result -----------------------------------------------------------------
puts "check_floorplan: $failures failure(s)"
if {$failures > 0} {
    exit 1
}
exit 0

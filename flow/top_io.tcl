# -----------------------------------------------------------------------------
# top_io.tcl  Top pins under and over the module pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# North slots in use, by layer, in database units
set taken [dict create M3 {} M5 {}]
set placed 0

proc put_pin {name layer x edge} {
    set depth [dict get $::pin_depth $layer]
    set size  [list [dict get $::pin_width $layer] $depth]
    set y [expr {$edge eq "south" ? $depth / 2.0 : $::height - $depth / 2.0}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    if {$edge eq "north"} {
        dict lappend ::taken $layer [expr {round($x * $::dbu)}]
    }
    incr ::placed
}

# ---- Lane pins --------------------------------------------------------------
# Each PHY pin of the top stands on the south edge under the module pin that
# it feeds, on the same layer and track. The fabric data bits of lane K stand
# on the north edge over the module's flit pins, bit 256 K + i over bit i,
# and module K's scan pins over its own.
proc place_over {top_name iterm edge} {
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    put_pin $top_name $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] $edge
}

set lane 0
foreach name $top_blocks {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[regexp {^phy_(tx_data|rx_data)\[(\d+)\]$} $pin -> bus bit]} {
            place_over "phy${lane}_${bus}\[$bit\]" $iterm south
        } elseif {$pin in {phy_rx_clk phy_rx_rst_n}} {
            place_over "phy${lane}_[string range $pin 4 end]" $iterm south
        } elseif {[regexp {^tx_flit_data\[(\d+)\]$} $pin -> bit]} {
            place_over "fab_in_data\[[expr {256 * $lane + $bit}]\]" $iterm north
        } elseif {[regexp {^rx_flit_data\[(\d+)\]$} $pin -> bit]} {
            place_over "fab_out_data\[[expr {256 * $lane + $bit}]\]" $iterm north
        } elseif {[regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit]} {
            place_over "scan_${direction}\[[expr {6 * $lane + $bit}]\]" $iterm north
        }
    }
    incr lane
}

# ---- Free north slots -------------------------------------------------------
# Slots on both layers that keep a pitch from every pin of their layer,
# nearest first to the point x (um).
proc free_slots {x count} {
    set slots {}
    set target [expr {round($x * $::dbu)}]
    set reach  [expr {round($::centre_pin_span / 2.0 * $::dbu)}]
    foreach layer {M3 M5} {
        set pitch  [expr {round([dict get $::north_pin_pitch $layer] * $::dbu)}]
        set origin [lindex [[$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX] 0]
        set low    [expr {max($target - $reach, round($::pin_edge_margin * $::dbu))}]
        set high   [expr {min($target + $reach, [$::die xMax] - round($::pin_edge_margin * $::dbu))}]
        set used   [lmap other [dict get $::taken $layer] {
            expr {$other > $low - $pitch && $other < $high + $pitch ? $other : [continue]}}]
        for {set slot [expr {$origin + ($low - $origin + $pitch - 1) / $pitch * $pitch}]} {$slot <= $high} {incr slot $pitch} {
            set clear 1
            foreach other $used {
                if {abs($other - $slot) < $pitch} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                lappend slots [list [expr {abs($slot - $target)}] [expr {double($slot) / $::dbu}] $layer]
            }
        }
    }
    set slots [lsort -integer -index 0 $slots]
    if {[llength $slots] < $count} {
        error "top_io: $count pins and [llength $slots] free slots near x $x um"
    }
    return [lrange $slots 0 [expr {$count - 1}]]
}

# The first names take the slots nearest the point
proc place_near {names x} {
    foreach name $names slot [free_slots $x [llength $names]] {
        lassign $slot distance slot_x layer
        put_pin $name $layer $slot_x north
    }
}

# ---- Lane control pins ------------------------------------------------------
# Lane K's chain and status pins stand over the middle of module K, beside
# the module's own control pins.
set lane 0
foreach name $top_blocks {
    set box [[$block findInst $name] getBBox]
    set names [lmap pattern $lane_pin_patterns {lane_pattern $pattern $lane}]
    foreach pin $names {
        if {[$block findBTerm $pin] eq "NULL"} {
            error "top_io: no port $pin"
        }
    }
    place_near $names [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    incr lane
}

# ---- Centre pins ------------------------------------------------------------
# Clock, reset, handshakes, link status, scan enable and test mode stand at
# the centre of the north edge.
set centre {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0 && [$bterm getName] ni $centre_first_pins} {
        lappend centre [$bterm getName]
    }
}
set centre [concat $centre_first_pins [lsort -dictionary $centre]]
place_near $centre [expr {$width / 2.0}]

puts "top_io: $placed pins, [llength $centre] at the centre"

save_stage 2_io

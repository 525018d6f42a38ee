# -----------------------------------------------------------------------------
# top_io.tcl  Top pins under and over the module pins
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# ---- Lane pins --------------------------------------------------------------
# Each PHY pin of the top stands on the south edge under the module pin that
# it feeds, on the same layer and track. The fabric data bits of lane K stand
# on the north edge over the module's flit pins, bit 256 K + i over bit i.
set taken [dict create M3 {} M5 {}]
set placed 0

proc place_over {top_name iterm edge} {
    set box [$iterm getBBox]
    set layer_name [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
    set depth [dict get $::pin_depth $layer_name]
    set size  [list [dict get $::pin_width $layer_name] $depth]
    set y [expr {$edge eq "south" ? $depth / 2.0 : $::height - $depth / 2.0}]
    place_pin -pin_name $top_name -layer $layer_name -location [list $x $y] -pin_size $size
    if {$edge eq "north"} {
        dict lappend ::taken $layer_name [expr {round($x * $::dbu)}]
    }
    incr ::placed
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
        }
    }
    incr lane
}

# ---- Centre pins ------------------------------------------------------------
# Clock, reset, handshakes, status and scan stand at the centre of the north
# edge, on free slots of both layers nearest the centre.
set centre {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        lappend centre [$bterm getName]
    }
}
set centre [lsort -dictionary $centre]

set slots {}
foreach layer {M3 M5} {
    set pitch [expr {round([dict get $north_pin_pitch $layer] * $dbu)}]
    set origin [lindex [[$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]] getGridX] 0]
    set used [dict get $taken $layer]
    set low  [expr {[$die xMax] / 2 - round(60 * $dbu)}]
    set high [expr {[$die xMax] / 2 + round(60 * $dbu)}]
    set used [lmap other $used {expr {$other > $low - $pitch && $other < $high + $pitch ? $other : [continue]}}]
    for {set x [expr {$origin + ($low - $origin) / $pitch * $pitch}]} {$x < $high} {incr x $pitch} {
        set clear 1
        foreach other $used {
            if {abs($other - $x) < $pitch} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend slots [list [expr {abs($x - [$die xMax] / 2)}] $x $layer]
        }
    }
}
set slots [lsort -integer -index 1 [lrange [lsort -integer -index 0 $slots] 0 [expr {[llength $centre] - 1}]]]
if {[llength $slots] < [llength $centre]} {
    error "top_io: [llength $centre] centre pins and [llength $slots] free slots"
}
foreach name $centre slot $slots {
    lassign $slot distance x layer
    set depth [dict get $pin_depth $layer]
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {double($x) / $dbu}] [expr {$height - $depth / 2.0}]] \
        -pin_size [list [dict get $pin_width $layer] $depth]
}
puts "top_io: $placed lane pins over module pins, [llength $centre] pins at the centre"

save_stage 2_io

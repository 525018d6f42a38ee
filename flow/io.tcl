# -----------------------------------------------------------------------------
# io.tcl  PHY pins south, fabric-side pins north
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# ---- Ports by bus -----------------------------------------------------------
set ports [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend ports $bus [list $bit $name]
    } else {
        dict lappend ports $name [list 0 $name]
    }
}

proc bits_of {bus} {
    set names {}
    foreach entry [lsort -integer -index 0 [dict get $::ports $bus]] {
        lappend names [lindex $entry 1]
    }
    return $names
}

proc take {bus} {
    if {![dict exists $::ports $bus]} {
        error "io: no port $bus in the netlist"
    }
    set names [bits_of $bus]
    dict unset ::ports $bus
    return $names
}

# ---- South edge -------------------------------------------------------------
# Group G carries phy_tx_data 160G+159:160G and phy_rx_data 64G+63:64G. Both
# are laid out UI by UI, group 0 at the west, with the receive clock and
# reset between groups 1 and 2.
set tx_bits [take phy_tx_data]
set rx_bits [take phy_rx_data]
set south {}
for {set group 0} {$group < 4} {incr group} {
    if {$group == 2} {
        lappend south {*}[take phy_rx_clk] {*}[take phy_rx_rst_n]
    }
    for {set ui 0} {$ui < 16} {incr ui} {
        set tx_first [expr {160 * $group + 10 * $ui}]
        set rx_first [expr {64 * $group + 4 * $ui}]
        lappend south {*}[lrange $tx_bits $tx_first [expr {$tx_first + 9}]]
        lappend south {*}[lrange $rx_bits $rx_first [expr {$rx_first + 3}]]
    }
}

# ---- North edge -------------------------------------------------------------
# The two flit buses interleave bit by bit under the top's fabric pins, with
# the lower half west and the upper half east of the control pins.
set tx_flit [take tx_flit_data]
set rx_flit [take rx_flit_data]
set west_data {}
set east_data {}
for {set bit 0} {$bit < 256} {incr bit} {
    set pair [list [lindex $tx_flit $bit] [lindex $rx_flit $bit]]
    if {$bit < 128} {
        lappend west_data {*}$pair
    } else {
        lappend east_data {*}$pair
    }
}

set middle {}
foreach bus {tx_flit_valid tx_flit_ready core_rst core_clk rx_flit_valid rx_flit_accept} {
    lappend middle {*}[take $bus]
}
foreach bus [lsort [dict keys $ports ctl_*]] {
    lappend middle {*}[take $bus]
}
foreach bus [lsort [dict keys $ports sts_*]] {
    lappend middle {*}[take $bus]
}
foreach bus {scan_en test_mode scan_in scan_out} {
    lappend middle {*}[take $bus]
}
set north [concat $west_data $middle $east_data]

if {[dict size $ports] > 0} {
    error "io: ports with no edge: [dict keys $ports]"
}

# ---- Slots ------------------------------------------------------------------
# Slots of both layers are merged by x over the narrowest centred span that
# holds every pin, so the layers alternate along the edge.
proc track_origin {layer_name} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
    return [expr {double([lindex [$grid getGridX] 0]) / $::dbu}]
}

proc edge_slots {count layers pitches} {
    set density 0.0
    foreach layer $layers {
        set density [expr {$density + 1.0 / [dict get $pitches $layer]}]
    }
    set span [expr {$count / $density}]
    while {1} {
        set low  [expr {($::width - $span) / 2.0}]
        set high [expr {$low + $span}]
        if {$low < $::pin_edge_margin} {
            error "io: $count pins do not fit on an edge of $::width um"
        }
        set slots {}
        foreach layer $layers {
            set pitch  [dict get $pitches $layer]
            set origin [track_origin $layer]
            set x [expr {$origin + ceil(($low - $origin) / $pitch) * $pitch}]
            while {$x <= $high} {
                lappend slots [list $x $layer]
                set x [expr {$x + $pitch}]
            }
        }
        if {[llength $slots] >= $count} {
            return [lrange [lsort -real -index 0 $slots] 0 [expr {$count - 1}]]
        }
        set span [expr {$span + 0.144}]
    }
}

proc place_edge {names layers pitches edge} {
    set slots [edge_slots [llength $names] $layers $pitches]
    foreach name $names slot $slots {
        lassign $slot x layer
        set depth [dict get $::pin_depth $layer]
        set size  [list [dict get $::pin_width $layer] $depth]
        if {$edge eq "south"} {
            set y [expr {$depth / 2.0}]
        } else {
            set y [expr {$::height - $depth / 2.0}]
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    }
    lassign [lindex $slots 0] first
    lassign [lindex $slots end] last
    puts [format "io: %d pins on the %s edge from x %.3f to %.3f um" [llength $names] $edge $first $last]
}

place_edge $south $phy_pin_layers   $phy_pin_pitch   south
place_edge $north $north_pin_layers $north_pin_pitch north

save_stage 2_io

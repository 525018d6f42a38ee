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

set band_low_io [[[$block findInst [lindex $top_blocks 0]] getBBox] yMin]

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

# ---- Port buffers -----------------------------------------------------------
# Every switching port meets a buffer of the top's own, as a block port must.
# The buffer takes the port's net side: an input's buffer drives what the
# port drove, and an output's buffer drives the port alone. Each stands in a
# row next to its pin, at the pin's x, and neighbouring pins take the rows
# in turn, so that a row holds a buffer every few um and the wires of the
# pins beyond it pass between them.
set port_count 0

proc buffer_port {bterm cell} {
    set block [ord::get_db_block]
    set outer [$bterm getNet]
    set index $::port_count
    incr ::port_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] port_buffer_$index]
    set inner [odb::dbNet_create $block port_net_$index]
    if {[$outer getSigType] eq "CLOCK"} {
        $inner setSigType CLOCK
    }

    # The port keeps its net, which carries the port's name, and the cells
    # on it move to the inner net. A net that kept a port's name away from
    # the port would stand for the port in a written netlist.
    foreach iterm [$outer getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
    $buffer setDoNotTouch 1
    return $buffer
}

set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set site_step [expr {round($site_width * $dbu)}]

proc free_at {row_y low high} {
    if {[dict exists $::occupied $row_y]} {
        foreach span [dict get $::occupied $row_y] {
            lassign $span other_low other_high
            if {$low < $other_high && $high > $other_low} {
                return 0
            }
        }
    }
    return 1
}

# rows holds {y x_low x_high orientation} of each row in turn; the buffers
# are {pin_x instance} pairs. Returns the largest distance from a pin.
proc place_at_pins {buffers rows} {
    set worst 0
    set index 0
    foreach entry [lsort -integer -index 0 $buffers] {
        lassign $entry pin_x buffer
        set width [[$buffer getMaster] getWidth]
        set placed 0
        for {set try 0} {$try < [llength $rows] && !$placed} {incr try} {
            lassign [lindex $rows [expr {($index + $try) % [llength $rows]}]] row_y row_low row_high orient
            set origin [expr {$row_low + (($pin_x - $width / 2 - $row_low) / $::site_step) * $::site_step}]
            for {set step 0} {$step < 12 && !$placed} {incr step} {
                foreach x [list [expr {$origin + $step * $::site_step}] [expr {$origin - $step * $::site_step}]] {
                    if {$x >= $row_low && $x + $width <= $row_high && [free_at $row_y $x [expr {$x + $width}]]} {
                        $buffer setOrient $orient
                        $buffer setLocation $x $row_y
                        $buffer setPlacementStatus FIRM
                        dict lappend ::occupied $row_y [list $x [expr {$x + $width}]]
                        set worst [expr {max($worst, abs($x + $width / 2 - $pin_x))}]
                        set placed 1
                        break
                    }
                }
            }
        }
        if {!$placed} {
            error "top_io: no room next to the pin for [$buffer getName]"
        }
        incr index
    }
    return [expr {double($worst) / $::dbu}]
}

proc rows_between {low high} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMax] - [$box xMin] > [$::die xMax] / 2} {
            lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
        }
    }
    if {[llength $rows] == 0} {
        error "top_io: no rows between y $low and $high"
    }
    return [lsort -integer -index 0 $rows]
}

# The PHY ports' buffers fill the rows under the modules. A receive clock
# takes a stronger buffer, so that its delay into the module's clock pin
# matches that of the data buffers into the much lighter data pins.
# The spare groups of the strip, which placement adds later, keep their
# places free of port buffers: the buffers stand every few um in each row,
# and no gap between them would take a group.
source [file join [file dirname [info script]] spare_cells.tcl]
set core [$block getCoreArea]
set strip_y [expr {double([$core yMin] + $band_low_io) / 2.0 / $dbu}]
foreach x [spare_line [expr {double([$core xMin]) / $dbu}] [expr {double([$core xMax]) / $dbu}] $top_spare_pitch_south] {
    foreach footprint [spare_footprint $x $strip_y] {
        lassign $footprint row_y left right
        dict lappend occupied $row_y [list $left $right]
    }
}

set buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^phy\d+_} $name] && [$bterm getNet] ne "NULL"} {
        lassign [$bterm getFirstPinLocation] found x y
        set cell [expr {[string match *_rx_clk $name] ? $top_clock_port_buffer : $top_port_buffer}]
        lappend buffers [list $x [buffer_port $bterm $cell]]
    }
}
set worst [place_at_pins $buffers [rows_between 0 $band_low_io]]

# The rows under the modules are a fence of their own, closed to the rest of
# the logic, which placement would otherwise spread there when the north
# strip fills.
set core [$block getCoreArea]
set region [odb::dbRegion_create $block phy_ports]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $band_low_io
set group [odb::dbGroup_create $region phy_ports]
foreach entry $buffers {
    $group addInst [lindex $entry 1]
}
puts [format "top_io: %d PHY port buffers under the modules, at most %.3f um from their pins" \
    [llength $buffers] $worst]

# The north ports' buffers fill the top rows of the north strip. The fabric
# data, scan and lane status buffers also join the region of their lane.
# core_clk gets the root buffer of its tree. The scan swap hangs every scan
# enable on scan_en, and the chain stitching joins the top's own chains to
# their scan_in and scan_out ports, so those take their buffers there and in
# repair. A fabric data input takes a delay cell, because each one needs
# hold delay at FF after its buffer, and the two handshake inputs, which
# load every lane, take a strong buffer.
proc port_lane {name} {
    if {[regexp {^fab_(in|out)_data\[(\d+)\]$} $name -> direction bit]} {
        return [expr {$bit / 256}]
    }
    if {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain]} {
        return [expr {$chain / 6}]
    }
    if {[regexp {^lnk_(retry|lock)\[(\d+)\]$} $name -> kind bit]} {
        return [expr {$kind eq "retry" ? $bit : $bit / 4}]
    }
    return ""
}
proc port_top_chain {name} {
    expr {[regexp {^scan_(in|out)\[(\d+)\]$} $name -> direction chain] && $chain >= $::top_chain_first}
}
set unbuffered_ports [list core_clk $scan_enable_port]
set buffers {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [regexp {^phy\d+_} $name]
        || $name in $unbuffered_ports || [port_top_chain $name]} {
        continue
    }
    if {[string match fab_in_data* $name]} {
        set cell $top_fabric_input_cell
    } elseif {$name in $centre_first_pins && [$bterm getIoType] eq "INPUT"} {
        set cell $top_handshake_buffer
    } else {
        set cell $top_port_buffer
    }
    set buffer [buffer_port $bterm $cell]
    set lane [port_lane $name]
    if {$lane ne ""} {
        set group [$block findGroup lane$lane]
        if {$group eq "NULL"} {
            error "top_io: no region lane$lane"
        }
        $group addInst $buffer
    }
    lassign [$bterm getFirstPinLocation] found x y
    lappend buffers [list $x $buffer]
}
set north_low [expr {[$core yMax] - $top_port_rows * round($row_height * $dbu)}]
set worst [place_at_pins $buffers [rows_between $north_low [$core yMax]]]
puts [format "top_io: %d north port buffers in the top %d rows, at most %.3f um from their pins" \
    [llength $buffers] $top_port_rows $worst]

save_stage 2_io

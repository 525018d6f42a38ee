# -----------------------------------------------------------------------------
# picture.tcl  Layout picture of a saved stage
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {[info exists ::env(FLOW_BLOCK_LEF)]} {
    read_lef $::env(FLOW_BLOCK_LEF)
}
read_def [file normalize $::env(FLOW_PICTURE_DEF)]

# The grid is taken off this copy of the layout so that the placement shows,
# because display controls are not available off screen.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
    }
}

# A picture of the spares keeps only them, the macros and the modules.
if {[info exists ::env(FLOW_PICTURE_SPARES)] && $::env(FLOW_PICTURE_SPARES)} {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set groups [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            regexp {^(spare_\w+_x\d+_y\d+)_} [$inst getName] -> group
            dict lappend groups $group [$inst getBBox]
        } elseif {![[$inst getMaster] isBlock]} {
            odb::dbInst_destroy $inst
        }
    }

    # The cells of a group are too small to see, so a circle is drawn round
    # each group's centre on the picture afterwards, from a list of pixels.
    set dbu  [$block getDefUnits]
    set die  [$block getDieArea]
    set resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.1}]
    set radius [expr {round(max(2.5, ([$die xMax] - [$die xMin]) / $dbu / 120.0) / $resolution)}]
    set marks [open [file rootname [file normalize $::env(FLOW_PICTURE)]].draw w]
    dict for {group boxes} $groups {
        set x 0.0
        set y 0.0
        foreach box $boxes {
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
        }
        set column [expr {round(($x / [llength $boxes] - [$die xMin]) / $dbu / $resolution)}]
        set row    [expr {round(([$die yMax] - $y / [llength $boxes]) / $dbu / $resolution)}]
        puts $marks "circle $column,$row [expr {$column + $radius}],$row"
    }
    close $marks
    save_image -area [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] \
        -resolution $resolution [file normalize $::env(FLOW_PICTURE)]
    exit
}

save_image -resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.1}] [file normalize $::env(FLOW_PICTURE)]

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

save_image -resolution [expr {[info exists ::env(FLOW_PICTURE_RESOLUTION)] ? $::env(FLOW_PICTURE_RESOLUTION) : 0.1}] [file normalize $::env(FLOW_PICTURE)]

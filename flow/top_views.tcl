# -----------------------------------------------------------------------------
# top_views.tcl  Abstract and timing view of the routed top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]

set corner   $::env(FLOW_VIEW_CORNER)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir

# ---- Constraints without drivers --------------------------------------------
# The timing model would count the input driving cell into every arc, the
# clock port's included, so the views are written from a copy of the SDC
# without set_driving_cell.
set source [open $::env(FLOW_SDC)]
set text [read $source]
close $source
set view_sdc $view_dir/${design}_$corner.sdc
set target [open $view_sdc w]
foreach line [split $text "\n"] {
    if {![regexp {^\s*set_driving_cell\M} $line]} {
        puts $target $line
    }
}
close $target

# ---- One corner -------------------------------------------------------------
# Each corner has a session of its own, with the module view of the same
# corner for the eight module instances.
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_liberty -corner $corner [file join $::env(FLOW_BLOCK_VIEW_DIR) ${top_block_master}_$corner.lib]
read_db $::env(FLOW_STAGE_IN)
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_STAGE_IN)].spef

# ---- Timing view ------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -corner $corner $view_dir/${design}_$corner.lib

# ---- Abstract ---------------------------------------------------------------
# Signals route up to top_max_routing_layer, which the abstract blocks over
# the whole outline. Above it the layout holds supply straps alone: the
# straps of the supply pin layer are the VDD and VSS pins, and those of the
# layers between stand in the abstract as obstructions of their own shape.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set dbu   [$block getDefUnits]
    set signal_level [[$tech findLayer $top_max_routing_layer] getRoutingLevel]

    set high_nets {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set shapes [odb::dbWireShapeItr]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set layer [expr {$via eq "NULL" ? [[$shape getVia] getTopLayer] : [$via getTopLayer]}]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $signal_level} {
                lappend high_nets [$net getName]
                break
            }
        }
    }
    if {[llength $high_nets] > 0} {
        error "top_views: [llength $high_nets] signal nets reach above $top_max_routing_layer, such as [lrange $high_nets 0 2]"
    }

    # Supply pin boxes and strap boxes by layer, in database units
    set pin_boxes {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq $top_supply_pin_layer} {
                    lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    set strap_boxes [dict create]
    set landings {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    foreach part [$box getViaBoxes] {
                        set layer [$part getTechLayer]
                        if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_level} {
                            lappend landings [list [$layer getName] [$part xMin] [$part yMin] [$part xMax] [$part yMax]]
                        }
                    }
                } elseif {[[$box getTechLayer] getRoutingLevel] > $signal_level} {
                    dict lappend strap_boxes [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # A via landing outside every strap of its layer is kept as a box of its own
    foreach landing $landings {
        lassign $landing name x_low y_low x_high y_high
        set inside 0
        set candidates [expr {$name eq $top_supply_pin_layer ? $pin_boxes : [dict get $strap_boxes $name]}]
        foreach box $candidates {
            lassign $box a_low b_low a_high b_high
            if {$x_low >= $a_low && $y_low >= $b_low && $x_high <= $a_high && $y_high <= $b_high} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            if {$name eq $top_supply_pin_layer} {
                error "top_views: metal on $name at ($x_low $y_low) lies outside the supply pins"
            }
            dict lappend strap_boxes $name [lrange $landing 1 end]
        }
    }
    foreach box [dict get $strap_boxes $top_supply_pin_layer] {
        if {$box ni $pin_boxes} {
            error "top_views: a $top_supply_pin_layer strap at ([lrange $box 0 1]) is no supply pin"
        }
    }

    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # Obstructions above the signal layers are replaced layer by layer
    set source [open $lef_file]
    set lines [split [read $source] "\n"]
    close $source
    set kept {}
    set in_obstruction 0
    set skip 0
    set replaced {}
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        } elseif {$in_obstruction && [regexp {^(\s*)LAYER\s+(\S+)\s*;} $line -> indent name]} {
            set layer [$tech findLayer $name]
            set skip [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $signal_level}]
            if {$skip && $name ne $top_supply_pin_layer} {
                lappend kept $line
                foreach box [dict get $strap_boxes $name] {
                    lassign $box x_low y_low x_high y_high
                    lappend kept [format "%s RECT  %.3f %.3f %.3f %.3f ;" $indent \
                        [expr {double($x_low) / $dbu}] [expr {double($y_low) / $dbu}] \
                        [expr {double($x_high) / $dbu}] [expr {double($y_high) / $dbu}]]
                }
            }
            if {$skip} {
                lappend replaced $name
                continue
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set target [open $lef_file w]
    puts -nonewline $target [join $kept "\n"]
    close $target

    foreach name [dict keys $strap_boxes] {
        if {$name ne $top_supply_pin_layer && $name ni $replaced} {
            error "top_views: the abstract has no obstruction on $name, where the straps stand"
        }
    }
    set pins [llength [lsearch -all -regexp $kept {^\s*PIN\s}]]
    if {$pins != [llength [$block getBTerms]]} {
        error "top_views: the abstract has $pins pins and the layout [llength [$block getBTerms]]"
    }
    puts "top_views: abstract with $pins pins, obstruction replaced on [lsort $replaced]"
}

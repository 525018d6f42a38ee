# -----------------------------------------------------------------------------
# views.tcl  Abstract and timing view of the routed module
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]

set corner   $::env(FLOW_VIEW_CORNER)
set view_dir $::env(FLOW_VIEW_DIR)
file mkdir $view_dir

# ---- Constraints without drivers --------------------------------------------
# The timing model would count the input driving cell into every arc, which
# makes hold at the top look better than flat timing shows. The views are
# therefore written from a copy of the SDC without set_driving_cell.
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
# Each corner has a session of its own, so that no delay of another corner
# leaks into the view.
define_corners $corner
foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
}
read_db $::env(FLOW_STAGE_IN)
set ::clock_tree_built 1
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef [file rootname $::env(FLOW_STAGE_IN)].spef

# ---- Timing view ------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -corner $corner $view_dir/${design}_$corner.lib

# ---- Abstract ---------------------------------------------------------------
# The abstract blocks M1 to M5 over the whole outline and leaves the layers
# above max_signal_layer open, where the supply stripes stand as pins. The
# top routes across the module between the stripes, so a signal wire or via
# of the module above max_signal_layer would go unseen there and stops the
# view.
if {$corner eq "ss"} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set signal_level [[$tech findLayer $max_signal_layer] getRoutingLevel]
    set top_level    [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set open_layers {}
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level > $signal_level && $level <= $top_level} {
            lappend open_layers [$layer getName]
        }
    }

    set high_nets {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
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
        error "views: [llength $high_nets] signal nets reach above $max_signal_layer, such as [lrange $high_nets 0 2]"
    }

    set lef_file $view_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    set source [open $lef_file]
    set lines [split [read $source] "\n"]
    close $source
    set kept {}
    set in_obstruction 0
    set skip 0
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obstruction 1
        } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
            set in_obstruction 0
            set skip 0
        } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip [expr {$layer in $open_layers}]
            incr dropped $skip
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set target [open $lef_file w]
    puts -nonewline $target [join $kept "\n"]
    close $target
    puts "views: abstract open on $open_layers, $dropped obstruction layers taken out"
    if {$dropped != [llength $open_layers]} {
        error "views: $dropped of the layers $open_layers had an obstruction to take out"
    }
}

# -----------------------------------------------------------------------------
# check_stage.tcl  Constraints, macros and supplies of a placed stage
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

foreach lib $lib_files {
    read_liberty $lib
}
if {[info exists ::env(FLOW_BLOCK_LIB)]} {
    read_liberty $::env(FLOW_BLOCK_LIB)
}
read_db $::env(FLOW_STAGE_IN)

# A test can edit the design before it is judged, to see the check fail.
if {[info exists ::env(FLOW_CHECK_EDIT)] && $::env(FLOW_CHECK_EDIT) ne ""} {
    source $::env(FLOW_CHECK_EDIT)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures 0

proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr ::failures
    }
}

# ---- Constraints that match nothing ----------------------------------------
# The constraints are read here with their messages kept. A name that
# matches no object, or a command left with nothing to act on, fails.
tee -variable sdc_messages -quiet [list read_sdc $::env(FLOW_SDC)]
puts -nonewline $sdc_messages
source $platform_dir/setRC.tcl
set sdc_faults {}
foreach line [split $sdc_messages "\n"] {
    if {[regexp {^\[(WARNING|ERROR) STA-\d+\]} $line] &&
        [regexp {not found|does nothing|is empty|no valid|matches nothing} $line]} {
        lappend sdc_faults [string trim $line]
    }
}
verdict sdc_matches [expr {[llength $sdc_faults] == 0}] \
    "[llength $sdc_faults] constraints match nothing [lrange $sdc_faults 0 2]"

# ---- Unconstrained endpoints ------------------------------------------------
# The SI pins of scan flops are timed in shift mode only, because func mode
# holds scan_en at 0, so they are left out here.
tee -variable setup_text -quiet [list check_setup -verbose -unconstrained_endpoints]
set endpoints {}
foreach line [split $setup_text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> pin]} {
        continue
    }
    if {[regexp {/SI$} $pin]} {
        set inst [$block findInst [regsub {/SI$} $pin ""]]
        if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
    }
    # An end that a set_max_delay bounds, such as a reset pin of a hardened
    # block, is listed too, but has a constrained path.
    set object [get_pins -quiet $pin]
    if {[llength $object] == 0} {
        set object [get_ports -quiet $pin]
    }
    if {[llength $object] > 0 && [llength [find_timing_paths -path_delay max -to $object]] > 0} {
        continue
    }
    lappend endpoints $pin
}
verdict constrained [expr {[llength $endpoints] == 0 && ![regexp {Error} $setup_text]}] \
    "[llength $endpoints] unconstrained endpoints [lrange $endpoints 0 4]"

# ---- Macros -----------------------------------------------------------------
# Every hardened block and memory is fixed, in a legal orientation, on the
# manufacturing grid, inside the core and clear of the other macros.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
set macro_faults {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macro_faults "$name [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend macro_faults "$name in [$inst getOrient]"
    }
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
        lappend macro_faults "$name off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend macro_faults "$name outside the core"
    }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    set box [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        set other [[lindex $macros $second] getBBox]
        if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax] &&
            [$box yMax] > [$other yMin] && [$box yMin] < [$other yMax]} {
            lappend macro_faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
        }
    }
}
verdict macros [expr {[llength $macro_faults] == 0}] \
    "[llength $macros] macros, [llength $macro_faults] faults [lrange $macro_faults 0 4]"

# ---- Supplies ---------------------------------------------------------------
# Every supply pin of every instance is on a supply net of its own kind,
# and each supply net has a port and grid wires.
set open_pins {}
set wrong_pins {}
set supply_nets {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [[$iterm getMTerm] getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        } elseif {[$net getSigType] ne $kind} {
            lappend wrong_pins "[$inst getName]/[[$iterm getMTerm] getName] on [$net getName]"
        } elseif {$net ni $supply_nets} {
            lappend supply_nets $net
        }
    }
}
set net_faults {}
foreach net $supply_nets {
    if {[llength [$net getBTerms]] == 0} {
        lappend net_faults "[$net getName] has no port"
    }
    if {[llength [$net getSWires]] == 0} {
        lappend net_faults "[$net getName] has no grid"
    }
}
verdict supplies [expr {[llength $open_pins] + [llength $wrong_pins] + [llength $net_faults] == 0 && [llength $supply_nets] > 0}] \
    "[llength $supply_nets] supply nets, [llength $open_pins] open pins [lrange $open_pins 0 2], [llength $wrong_pins] on the wrong net [lrange $wrong_pins 0 2], [lrange $net_faults 0 2]"

# ---- Result -----------------------------------------------------------------
puts "check_stage: $failures failure(s)"
if {$failures > 0} {
    exit 1
}

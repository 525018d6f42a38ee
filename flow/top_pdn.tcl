# -----------------------------------------------------------------------------
# top_pdn.tcl  Top power grid, M8 and M9 straps, module feeds
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

# ---- Supply nets ------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---- Top grid ---------------------------------------------------------------
# The M9 straps carry the bump pads, which the sign-off feed points name: a
# VDD strap every 25 um from x = 6.14 um and a VSS strap 1.6 um west of it.
# The vias from M6 and from M8 upward are spread to -cut_pitch, because the
# default via arrays there break the rule deck's cut spacing. M6 and M8 both
# run east to west, so M7 straps join them. Without them only the VDD pair
# of the north strip lay under an M8 strap, and its VSS read 27.5% of drop.
# That VDD pair also got a via stack as long as the die, whose M7 landing
# broke the deck's width rule for M7 (M7.W.2).
# The free rows along the module tops, where the clock trunk, the tree's
# roots and the repair buffers gather, reach the first M6 pair of the
# north strip only over some 4 um of M5, so M5 straps stand every 2.7 um.
# M8 straps every 8 um feed the module pins and the strip from more points.
set m5_pitch      2.7
set m7_core_pitch 10.8
set m8_width      0.8
set m8_pitch      8.0
set m8_offset     2.0
set m7_width      0.416
set m7_pitch      5.4
set m7_offset     1.0
apply_grade top_pdn

define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $m5_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.416 -spacing 0.416 -pitch $m7_core_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_width -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 0.8   -spacing 0.8   -pitch 25.0 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---- Macro columns ----------------------------------------------------------
# Each module carries its four replay macros in two columns, at its west and
# east edges. Their places are read from the module's routed DEF, as boxes in
# the module's own coordinates (um).
proc macro_columns {def_file} {
    set dbu 1000.0
    set cell_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set boxes {}
    set source [open $def_file]
    while {[gets $source line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            set dbu [expr {double($units)}]
        }
        if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s.*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} \
                $line -> name master x y] && $master in $::macro_masters} {
            set cell [[ord::get_db] findMaster $master]
            set width  [expr {double([$cell getWidth]) / $cell_dbu}]
            set height [expr {double([$cell getHeight]) / $cell_dbu}]
            lappend boxes [list [expr {$x / $dbu}] [expr {$y / $dbu}] \
                [expr {$x / $dbu + $width}] [expr {$y / $dbu + $height}]]
        }
    }
    close $source
    set columns [dict create]
    foreach box $boxes {
        lassign $box x_low y_low x_high y_high
        set key [format %.3f $x_low]
        if {[dict exists $columns $key]} {
            lassign [dict get $columns $key] x0 y0 x1 y1
            set y_low  [expr {min($y0, $y_low)}]
            set y_high [expr {max($y1, $y_high)}]
        }
        dict set columns $key [list $x_low $y_low $x_high $y_high]
    }
    return [dict values $columns]
}

set columns [macro_columns $::env(FLOW_BLOCK_DEF)]
if {[llength $columns] == 0} {
    error "top_pdn: no replay macro in $::env(FLOW_BLOCK_DEF)"
}

set block   [ord::get_db_block]
set dbu     [$block getDefUnits]
set core_y  [expr {double([[$block getCoreArea] yMin]) / $dbu}]
set module  [[$block findInst [lindex $top_blocks 0]] getBBox]
set module_y [expr {double([$module yMin]) / $dbu}]

# ---- Module feeds -----------------------------------------------------------
# The module's supply pins are M6 stripes. M7 straps over each module join
# them to the M8 straps, with a second set of M7 straps between the first
# over each macro column, where the macros draw 2.5 mW apiece. The straps'
# sizes are set with the core grid's.
define_pdn_grid -name block -voltage_domains CORE -macro -cells $top_block_master \
    -halo [list 0.5 $row_height 0.5 $row_height]
add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset
foreach column $columns {
    lassign $column x_low y_low x_high y_high
    set first [expr {$m7_offset + $m7_pitch / 2.0 + ceil(($x_low - $m7_offset - $m7_pitch / 2.0) / $m7_pitch) * $m7_pitch}]
    set count [expr {int(floor(($x_high - 2 * $m7_width - $first) / $m7_pitch)) + 1}]
    puts [format "top_pdn: macro column x %.3f to %.3f um, %d extra M7 pairs from %.3f um" \
        $x_low $x_high $count $first]
    add_pdn_stripe -grid block -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch \
        -offset $first -number_of_straps $count
}
add_pdn_connect -grid block -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid block -layers {M7 M8}

# ---- Extra M8 straps --------------------------------------------------------
# Over the height of the macro columns, a second set of M8 pairs runs midway
# between the pairs of the core grid, across the whole row of modules.
set rows_low  inf
set rows_high -inf
foreach column $columns {
    lassign $column x_low y_low x_high y_high
    set rows_low  [expr {min($rows_low, $module_y + $y_low)}]
    set rows_high [expr {max($rows_high, $module_y + $y_high)}]
}
set first [expr {$m8_offset + $m8_pitch / 2.0 + ceil(($rows_low - $core_y - $m8_offset - $m8_pitch / 2.0) / $m8_pitch) * $m8_pitch}]
set count [expr {int(floor(($rows_high - $core_y - 2 * $m8_width - $first) / $m8_pitch)) + 1}]
puts [format "top_pdn: macro rows y %.3f to %.3f um, %d extra M8 pairs from %.3f um" \
    $rows_low $rows_high $count [expr {$core_y + $first}]]
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_width -pitch $m8_pitch \
    -offset $first -number_of_straps $count

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn

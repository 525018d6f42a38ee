# -----------------------------------------------------------------------------
# floorplan.tcl  Outline, rows, replay macros and taps
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# ---- Design -----------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty $lib
}
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_stage_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ---- Area -------------------------------------------------------------------
# The core holds the placed standard cells and the macros at the target
# utilization.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

if {$placed_cell_area eq ""} {
    set placed_cell_area [expr {$cell_area * $placed_area_factor}]
}
set core_area [expr {($placed_cell_area + $macro_area) / $target_util}]

# The outline follows h = a w + b, and the core stands core_margin inside it
# on every side. The margin keeps the M5 pins clear of the M5 straps, and the
# rails clear of the die edge, where they would become supply pins.
set core_offset [expr {$aspect_offset + 2.0 * $core_margin * ($aspect_slope - 1.0)}]
set core_width  [expr {(-$core_offset + sqrt($core_offset ** 2 + 4.0 * $aspect_slope * $core_area)) / (2.0 * $aspect_slope)}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil(($aspect_slope * $core_width + $core_offset) / $row_height) * $row_height}]
set width  [expr {$core_width + 2.0 * $core_margin}]
set height [expr {$core_height + 2.0 * $core_margin}]

puts [format "floorplan: cells %.1f um2 synthesized, %.1f um2 placed, macros %.1f um2" \
    $cell_area $placed_cell_area $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %.1f um2" \
    $width $height $core_width $core_height [expr {$core_width * $core_height}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---- Replay macros ----------------------------------------------------------
# Slices 0 and 1 stand flush with the west core edge and 2 and 3 with the
# east edge, stacked about mid-height. The macro pins lie on its west side, so the west column
# is mirrored to face the centre.
proc slice_index {inst} {
    if {![regexp {(\d+)[^0-9]*$} [$inst getName] -> index]} {
        error "floorplan: no slice index in macro name [$inst getName]"
    }
    return $index
}

if {[llength $macros] != 4} {
    error "floorplan: expected 4 replay macros, found [llength $macros]"
}
set macros [lsort -command {apply {{a b} {expr {[slice_index $a] - [slice_index $b]}}}} $macros]

set macro_master [[lindex $macros 0] getMaster]
set macro_width  [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set macro_gap     0.48
set column_bottom [expr {$core_margin + round(($core_height / 2.0 - $macro_height - $macro_gap / 2.0) / $row_height) * $row_height}]

foreach inst $macros {
    set index [slice_index $inst]
    set level [expr {$index % 2}]
    # A 0.48 um gap keeps the upper macro's pins clear of M4 spacing to the
    # obstruction of the macro below.
    set y [expr {$column_bottom + $level * ($macro_height + $macro_gap)}]
    if {$index < 2} {
        set x $core_margin
        set orient MY
    } else {
        set x [expr {$width - $core_margin - $macro_width}]
        set orient R0
    }
    # Without -exact the macro snaps so that its M4 pins sit on the tracks;
    # placed exactly, every pin was 30 nm off and none could be reached.
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    puts [format "floorplan: %s slice %d at (%.3f, %.3f) %s" [$inst getName] $index $x $y $orient]
}

# ---- Taps and keep-outs -----------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

foreach inst $macros {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}

save_stage 1_floorplan

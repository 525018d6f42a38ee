# -----------------------------------------------------------------------------
# top_floorplan.tcl  Top outline, module row, rows and taps
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]

# ---- Design -----------------------------------------------------------------
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(FLOW_BLOCK_LEF)
foreach lib $lib_files {
    read_liberty $lib
}
read_liberty $::env(FLOW_BLOCK_LIB)
read_verilog $::env(FLOW_NETLIST)
link_design $design
read_stage_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set block_master [[ord::get_db] findMaster $top_block_master]
set block_width  [expr {double([$block_master getWidth]) / $dbu}]
set block_height [expr {double([$block_master getHeight]) / $dbu}]

# ---- Outline ----------------------------------------------------------------
# For a module of w x h the die is (8 w + 50) x (h + 14) um before snapping.
set first_x [expr {ceil($top_side_margin / $top_block_grid) * $top_block_grid}]
set step_x  [expr {ceil(($block_width + $top_channel) / $top_block_grid) * $top_block_grid}]
set row_y   [expr {ceil($top_south_margin / $row_height) * $row_height}]
set count   [llength $top_blocks]
set width   [expr {$first_x + ($count - 1) * $step_x + $block_width + $top_side_margin}]
set width   [expr {ceil($width / $site_width) * $site_width}]
set height  [expr {ceil(($row_y + $block_height + $top_north_strip) / $row_height) * $row_height}]

puts [format "top_floorplan: die %.3f x %.3f um, ratio %.2f, module step %.3f um, channel %.3f um" \
    $width $height [expr {$width / $height}] $step_x [expr {$step_x - $block_width}]]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $width $height] \
    -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# ---- Module row -------------------------------------------------------------
set index 0
foreach name $top_blocks {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "top_floorplan: no instance $name"
    }
    set x [expr {$first_x + $index * $step_x}]
    place_macro -macro_name $name -location [list $x $row_y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "top_floorplan: %s at (%.3f, %.3f)" $name $x $row_y]
    incr index
}

# ---- Taps and keep-outs -----------------------------------------------------
# Row pieces in the 6 um channels are too short for a tap and are dropped,
# so the top's cells stand in the north strip and the side and south margins.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   0.5 \
    -halo_width_y   0.5

save_stage 1_floorplan

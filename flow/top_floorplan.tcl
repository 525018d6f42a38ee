# -----------------------------------------------------------------------------
# top_floorplan.tcl  Top outline, module row, lane fences and taps
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]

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

# ---- Rows -------------------------------------------------------------------
# Rows for cells stand in the north strip, for the top's logic, and in the
# strip under the modules, for the buffers of the PHY ports. The rows of the
# module row are set aside until the taps are in.
set row_dbu   [expr {round($row_height * $dbu)}]
set site_dbu  [expr {round($site_width * $dbu)}]
set core      [$block getCoreArea]
set band_box  [[$block findInst [lindex $top_blocks 0]] getBBox]
set band_low  [$band_box yMin]
set band_high [$band_box yMax]
set strip_low [expr {[$core yMin] + (($band_high - [$core yMin] + $row_dbu - 1) / $row_dbu) * $row_dbu}]
set site_master [[lindex [$block getRows] 0] getSite]
set band_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $band_low && [$box yMin] < $band_high} {
        lappend band_rows [list [$row getName] [$box yMin] [$row getOrient]]
        odb::dbRow_destroy $row
    }
}
puts [format "top_floorplan: %d rows in the strips, %d rows of the module row set aside" \
    [llength [$block getRows]] [llength $band_rows]]

# ---- Lane and centre regions ------------------------------------------------
# Each region is a fence for the registers and clock gates that it names.
# A fence is closed to every other cell, so the lowest rows of the strip stay
# outside all fences, for the logic shared by the lanes and for the buffers
# that repair adds to nets that span them.
set fence_low  [expr {$strip_low + $region_free_rows * $row_dbu}]
set fence_high [$core yMax]
set centre_x   [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_half [expr {round($centre_width / 2.0 / $site_width) * $site_dbu}]
set centre_low  [expr {$centre_x - $centre_half}]
set centre_high [expr {$centre_x + $centre_half}]

proc make_fence {fence low high bottom top patterns} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $fence]
    odb::dbBox_create $region $low $bottom $high $top
    set group [odb::dbGroup_create $region $fence]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                $group addInst $inst
                set master [$inst getMaster]
                set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
                incr count
                break
            }
        }
    }
    set box_area [expr {double($high - $low) * ($top - $bottom) / ($::dbu * $::dbu)}]
    puts [format "top_floorplan: region %s x %.3f to %.3f um, %d cells, %.1f of %.1f um2 (%.2f)" \
        $fence [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}] $count $area $box_area \
        [expr {$area / $box_area}]]
}

# Lane 0 is made first, so that it takes the decoder's capture registers
# before the centre's patterns match them.
set fences {0 centre}
for {set lane 1} {$lane < $lane_count} {incr lane} {
    lappend fences $lane
}
foreach lane $fences {
    if {$lane eq "centre"} {
        make_fence centre $centre_low $centre_high $fence_low $fence_high $centre_members
        continue
    }
    lassign [lane_span $lane] low high
    set patterns [lmap pattern $lane_members {lane_pattern $pattern $lane}]
    if {$lane == 0} {
        lappend patterns {*}$lane0_members
    }
    make_fence lane$lane $low $high $fence_low $fence_high $patterns
}

# ---- Lane logic -------------------------------------------------------------
# Synthesis names the combinational cells flat. A flat cell joins lane K
# when the grouped cells on its nets, high-fanout inputs aside, all belong to
# lane K and the only ports on them are lane K's fabric bits. A cell that
# touches two lanes, a centre pin, the centre's registers, a high-fanout net
# that it drives or a cell already found shared is shared itself and stays
# out, so that it is placed between the lanes that it serves. Each pass takes
# in one more level of the cones between a lane's registers and its pins.
set absorb_passes     8
set absorb_max_fanout 24
set shared [dict create]

proc port_lane {bterm} {
    if {[regexp {^fab_(in|out)_data\[(\d+)\]$} [$bterm getName] -> direction bit]} {
        return lane[expr {$bit / 256}]
    }
    return shared
}

for {set pass 0} {$pass < $absorb_passes} {incr pass} {
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [dict exists $shared $inst]} {
            continue
        }
        set labels {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            if {[llength [$net getITerms]] > $absorb_max_fanout} {
                if {[$iterm isOutputSignal]} {
                    lappend labels shared
                }
                continue
            }
            foreach bterm [$net getBTerms] {
                lappend labels [port_lane $bterm]
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                set group [$neighbour getGroup]
                if {$group ne "NULL"} {
                    lappend labels [expr {[string match lane* [$group getName]] ? [$group getName] : "shared"}]
                } elseif {[dict exists $shared $neighbour]} {
                    lappend labels shared
                }
            }
        }
        set labels [lsort -unique $labels]
        if {[llength $labels] == 1 && [string match lane* [lindex $labels 0]]} {
            [$block findGroup [lindex $labels 0]] addInst $inst
            incr joined
        } elseif {[llength $labels] > 1 || $labels eq "shared"} {
            dict set shared $inst 1
        }
    }
    puts "top_floorplan: pass $pass took $joined flat cells into lanes, [dict size $shared] shared"
}

# ---- Taps -------------------------------------------------------------------
# The rows are cut 0.5 um clear of the modules' sides, and one row clear of
# their south and north edges, so that the rails of the strips' outer rows
# stay off the modules' outline.
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   0.5 \
    -halo_width_y   $row_height

# ---- Side margins -----------------------------------------------------------
# The side margins beside the module row get a row at every row position of
# the band, so that the core has a row at each height, each with a tap at
# its outer end. One hard placement blockage over the band, between those
# taps, keeps every other cell out of the margins and channels. The
# channels between the modules stay free of rows: with rows there, the
# repairs buffered the nets of the modules' pins, some 5,500 cells more than
# the strips had room for (record top_floorplan_rows).
set west_box   [[$block findInst [lindex $top_blocks 0]] getBBox]
set east_box   [[$block findInst [lindex $top_blocks end]] getBBox]
set halo_dbu   [expr {round(0.5 * $dbu)}]
set west_sites [expr {([$west_box xMin] - $halo_dbu - [$core xMin]) / $site_dbu}]
set east_x     [expr {[$core xMin] + (([$east_box xMax] + $halo_dbu - [$core xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
set east_sites [expr {([$core xMax] - $east_x) / $site_dbu}]
set tap_cell   [[ord::get_db] findMaster $tap_master]
set tap_width  [$tap_cell getWidth]
set margin_rows 0
foreach entry $band_rows {
    lassign $entry name y orient
    odb::dbRow_create $block ${name}_west $site_master [$core xMin] $y $orient HORIZONTAL $west_sites $site_dbu
    odb::dbRow_create $block ${name}_east $site_master $east_x $y $orient HORIZONTAL $east_sites $site_dbu
    foreach {side x} [list west [$core xMin] east [expr {$east_x + $east_sites * $site_dbu - $tap_width}]] {
        set tap [odb::dbInst_create $block $tap_cell TAP_MARGIN_${name}_$side]
        $tap setOrient $orient
        $tap setLocation $x $y
        $tap setPlacementStatus FIRM
    }
    incr margin_rows 2
}
odb::dbBlockage_create $block [expr {[$core xMin] + $tap_width}] $band_low [expr {[$core xMax] - $tap_width}] $band_high
puts [format "top_floorplan: %d rows in the side margins (%d and %d sites) with a tap each, hard placement blockage y %.3f to %.3f um" \
    $margin_rows $west_sites $east_sites [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]]

save_stage 1_floorplan

# -----------------------------------------------------------------------------
# top_place.tcl  Top repair, legal placement and placed timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set_routing_layers -signal $min_routing_layer-$top_max_routing_layer \
    -clock $min_clock_layer-$top_max_routing_layer

# ---- Spare groups -----------------------------------------------------------
# Groups stand in a line through the middle of each fence: the lanes' and the
# centre's in the north strip, and the PHY port strip in the south, where
# the I/O stage kept their places free of port buffers. Each joins its
# fence's group, so that the legalizer keeps it inside.
source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set points {}
foreach region [$block getRegions] {
    set name [$region getName]
    set pitch [expr {$name eq "phy_ports" ? $top_spare_pitch_south : $top_spare_pitch_north}]
    foreach box [$region getBoundaries] {
        set y [expr {double([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        foreach x [spare_line [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] $pitch] {
            lappend points [list [expr {$name eq "phy_ports" ? 0 : 1}] $x $y $name]
        }
    }
}

set groups 0
set spare_count 0
foreach line {0 1} {
    set index 0
    foreach point [lsort -real -index 1 [lsearch -all -inline -index 0 $points $line]] {
        lassign $point line x y region
        incr spare_count [make_spare_group spare_top_x${index}_y$line $x $y $region]
        incr index
        incr groups
    }
}
global_connect
puts [format "spare_cells: %d groups, %d cells" $groups $spare_count]

# ---- Repair -----------------------------------------------------------------
# scan_en and test_mode are held by case analysis in func mode, and repair
# would leave their nets unbuffered. -case_ports gives them buffer trees.
estimate_parasitics -placement
repair_design -case_ports

detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap

# ---- Legalize ---------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Placed timing ----------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/4_setup_ends.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} > $reports_dir/4_setup_paths.rpt
report_design_area

set worst [open $reports_dir/4_worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%9.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

# ---- Cells ------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set counts [dict create cells 0 flops 0 clock_gates 0 L 0 R 0 SL 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[string match ICG* [$master getName]]} {
        dict incr counts clock_gates
    } elseif {[$master isSequential]} {
        dict incr counts flops
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
        dict incr counts $vt
    }
}
set vt_total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts [format "top_place: %d cells (%d flops, %d clock gates), %.1f um2; LVT %d, RVT %d, SLVT %d (%.1f%%)" \
    [dict get $counts cells] [dict get $counts flops] [dict get $counts clock_gates] $cell_area \
    [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
    [expr {100.0 * [dict get $counts SL] / max(1, $vt_total)}]]

# Cells made in this step join the supply nets by the grid stage's rules
global_connect

save_stage 4_place

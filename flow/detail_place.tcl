# -----------------------------------------------------------------------------
# detail_place.tcl  Electrical repair and legal placement
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_STAGE_IN)

set_routing_layers -signal $min_routing_layer-$max_routing_layer \
    -clock $min_clock_layer-$max_routing_layer

# ---- Spare groups -----------------------------------------------------------
# A regular grid over the core, after global placement and chain stitching,
# so that the spares neither move the logic's placement nor join a chain.
source [file join [file dirname [info script]] spare_cells.tcl]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_low_x  [expr {double([$core xMin]) / $dbu}]
set core_low_y  [expr {double([$core yMin]) / $dbu}]
set core_width  [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set columns [expr {int(ceil($core_width / $spare_pitch))}]
set rows    [expr {int(ceil($core_height / $spare_pitch))}]
set step_x  [expr {$core_width / $columns}]
set step_y  [expr {$core_height / $rows}]

set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {double([$box xMin]) / $dbu - $macro_halo}] [expr {double([$box yMin]) / $dbu - $macro_halo}] \
                             [expr {double([$box xMax]) / $dbu + $macro_halo}] [expr {double([$box yMax]) / $dbu + $macro_halo}]]
    }
}

set groups 0
set spare_count 0
for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_low_x + ($column + 0.5) * $step_x}]
    set taken {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [spare_free_y $x [expr {$core_low_y + ($row + 0.5) * $step_y}] $blocked $spare_clearance]
        if {[lsearch -exact $taken $y] >= 0} {
            continue
        }
        lappend taken $y
        incr spare_count [make_spare_group spare_module_x${column}_y${row} $x $y]
        incr groups
    }
}
global_connect
puts [format "spare_cells: %d groups, %d cells, grid %d x %d at %.2f x %.2f um" \
    $groups $spare_count $columns $rows $step_x $step_y]

# ---- Repair -----------------------------------------------------------------
estimate_parasitics -placement
repair_design

# ---- Legalize ---------------------------------------------------------------
detailed_placement
optimize_mirroring
check_placement -verbose

# ---- Placed timing ----------------------------------------------------------
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -format end > $reports_dir/7_setup_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports_dir/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 > $reports_dir/7_hold_paths.rpt
report_design_area

# ---- Worst paths ------------------------------------------------------------
set worst [open $reports_dir/7_worst_paths.rpt w]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    puts $worst [format "%9.1f  %-60s %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $worst

save_stage 7_detail_place

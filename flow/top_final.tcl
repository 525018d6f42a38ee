# -----------------------------------------------------------------------------
# top_final.tcl  Top fill, final database, netlist and extracted timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]
open_top_corners $::env(FLOW_STAGE_IN) {ss ff}

# ---- Fill -------------------------------------------------------------------
# Plain fillers only, because the decap cells carry M1 shapes of their own.
filler_placement $fill_masters
connect_supplies
check_placement -verbose

# ---- Hand-off files ---------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches from the database.
save_stage 13_final
write_verilog -remove_cells [concat $fill_masters $tap_master] $results_dir/13_final.v
write_sdc $results_dir/13_final.sdc

# ---- Extracted timing -------------------------------------------------------
# The platform gives M8 and M9 no resistance. They carry no signal, and the
# values of the extraction rules let a later grid analysis run.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/13_final.spef
foreach corner {ss ff} {
    read_spef -corner $corner $results_dir/13_final.spef
}

# Slack is reported by flow/top_timing.tcl, one corner a session with the
# extraction read ahead of the constraints, as sign-off times it.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/13_electrical.rpt
report_clock_skew > $reports_dir/13_clock_skew.rpt
report_clock_skew -hold >> $reports_dir/13_clock_skew.rpt
report_tree_balance $reports_dir/13_tree_balance.rpt ss

# ---- Cells ------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set counts [dict create cells 0 fill 0 taps 0]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$master getName]
    if {$name in $fill_masters} {
        dict incr counts fill
    } elseif {$name eq $tap_master} {
        dict incr counts taps
    } else {
        dict incr counts cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
}
puts [format "top_final: %d cells, %.1f um2, %d taps, %d fillers" \
    [dict get $counts cells] $cell_area [dict get $counts taps] [dict get $counts fill]]

# -----------------------------------------------------------------------------
# final.tcl  Final database, netlist and extracted timing
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]
open_corners $::env(FLOW_STAGE_IN) {ss ff}

# ---- Hand-off files ---------------------------------------------------------
# The database and the DEF are written ahead of extraction, which drops the
# router's patches from the database.
save_stage 13_final
write_verilog -remove_cells [concat $fill_masters $tap_master] $results_dir/13_final.v
write_sdc $results_dir/13_final.sdc

# ---- Extracted timing -------------------------------------------------------
extract_parasitics -ext_model_file $rc_rules
write_spef $results_dir/13_final.spef
read_spef $results_dir/13_final.spef

report_corners 13_final {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/13_electrical.rpt
report_clock_skew > $reports_dir/13_clock_skew.rpt
report_clock_skew -hold >> $reports_dir/13_clock_skew.rpt

# -----------------------------------------------------------------------------
# post_cts_repair.tcl  Setup and hold repair on the built tree
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] backend.tcl]
open_corners $::env(FLOW_STAGE_IN) {ss ff}

estimate_parasitics -placement
report_corners 9_before {ss ff}

# ---- Output pins ------------------------------------------------------------
buffer_output_pins

# ---- Electrical -------------------------------------------------------------
# scan_en is free here, so its 6,000 loads get a buffer tree.
repair_design
connect_supplies

# ---- Setup ------------------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# ---- Hold -------------------------------------------------------------------
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# ---- Port buffers -----------------------------------------------------------
buffer_bare_inputs
connect_supplies

# ---- Legalize ---------------------------------------------------------------
detailed_placement
check_placement -verbose

# ---- Repaired timing --------------------------------------------------------
estimate_parasitics -placement
report_corners 9_repair {ss ff}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/9_electrical.rpt
report_clock_skew > $reports_dir/9_clock_skew.rpt

save_stage 9_repair

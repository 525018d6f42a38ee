# -----------------------------------------------------------------------------
# top_cts.tcl  Clock tree of core_clk at the top
# -----------------------------------------------------------------------------
source [file join [file dirname [info script]] top_backend.tcl]
open_top_corners $::env(FLOW_STAGE_IN) {ss} 0

connect_supplies
hold_module_wires

# ---- Tree -------------------------------------------------------------------
# The sinks of core_clk are the top's registers, the clock gates with the
# registers behind them, and the eight module pins, whose insertion delay
# comes from the module views. The top's registers are therefore clocked
# about that much later than the module pins.
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
report_cts -out_file $reports_dir/8_cts.rpt

# ---- Constraints after the tree ---------------------------------------------
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]

# ---- Legalize ---------------------------------------------------------------
connect_supplies
detailed_placement
check_placement -verbose

# ---- Tree report ------------------------------------------------------------
estimate_parasitics -placement
report_clock_skew > $reports_dir/8_clock_skew.rpt
report_clock_skew -hold >> $reports_dir/8_clock_skew.rpt
report_tree_balance $reports_dir/8_tree_balance.rpt ss
report_corners 8_cts {ss}

save_stage 8_cts

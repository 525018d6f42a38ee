# -----------------------------------------------------------------------------
# pibgorn_d2d_1g2.func.sdc  Top constraints of the 1.2 GHz grade, functional
# -----------------------------------------------------------------------------
# Times in ps, loads in fF. K runs over the eight lanes.

# ---- Mean clock arrival -----------------------------------------------------
# Port delays count from the mean clock arrival at the registers, which the
# sign-off helper finds once the clock tree is built. Sign-off defines it
# before it reads this file, and other sessions source it from the path in
# SIGNOFF_SDC_TCL. Before the tree it only names the clock, so a session
# without the helper, such as synthesis, takes a stand-in that does the same.
if {[info commands at_mean_arrival] eq "" && [info exists ::env(SIGNOFF_SDC_TCL)]} {
    source $::env(SIGNOFF_SDC_TCL)
}
if {[info commands at_mean_arrival] eq ""} {
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        error "SIGNOFF_SDC_TCL must name the sign-off helper once the clock tree is built"
    }
    proc at_mean_arrival {clock} {
        return [list -clock $clock]
    }
}

set lanes {0 1 2 3 4 5 6 7}

# ---- Clocks -----------------------------------------------------------------
create_clock -name core_clk -period 833 [get_ports core_clk]
foreach k $lanes {
    create_clock -name phy${k}_rx_clk -period 833 [get_ports phy${k}_rx_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---- Mode -------------------------------------------------------------------
# Implementation runs set FLOW_SCAN_FREE=1 to leave scan_en free, so that
# hold repair also sees the shift paths.
if {!([info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE))} {
    # Scan shift is off in functional mode
    set_case_analysis 0 [get_ports scan_en]
}
# Clock gates follow their enables and resets pass the synchronizers
set_case_analysis 0 [get_ports test_mode]

# ---- Derates ----------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The replay buffer macro has a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_128x64]

# ---- Drivers and loads ------------------------------------------------------
set fabric_inputs  [get_ports {fab_in_valid fab_in_data* fab_out_ready}]
set fabric_outputs [get_ports {fab_in_ready fab_out_valid fab_out_data*}]
set status_outputs [get_ports lnk_*]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 $fabric_outputs
set_load 4 [get_ports {phy*_tx_data* lnk_* scan_out*}]

# ---- core_clk: fabric and status --------------------------------------------
set core_edge [at_mean_arrival core_clk]

set_input_delay  {*}$core_edge -max 417 $fabric_inputs
set_input_delay  {*}$core_edge -min 0   $fabric_inputs
set_output_delay {*}$core_edge -max 417 $fabric_outputs
set_output_delay {*}$core_edge -min 0   $fabric_outputs
set_output_delay {*}$core_edge -max 417 $status_outputs
set_output_delay {*}$core_edge -min 0   $status_outputs

# ---- core_clk: PHY transmit -------------------------------------------------
set_output_delay {*}$core_edge -max 333 [get_ports phy*_tx_data*]
set_output_delay {*}$core_edge -min 0   [get_ports phy*_tx_data*]

# ---- Scan ports -------------------------------------------------------------
# Chains 6K to 6K+3 and 48 to 55 shift on core_clk, 6K+4 and 6K+5 on phyK_rx_clk.
proc chain_ports {name chains} {
    set names {}
    foreach chain $chains {
        lappend names "$name\[$chain\]"
    }
    return [get_ports $names]
}

set core_chains {48 49 50 51 52 53 54 55}
foreach k $lanes {
    lappend core_chains [expr {6 * $k}] [expr {6 * $k + 1}] [expr {6 * $k + 2}] [expr {6 * $k + 3}]
}

# ---- core_clk: scan ---------------------------------------------------------
set_input_delay  {*}$core_edge -max 417 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_en]
set_input_delay  {*}$core_edge -max 417 [chain_ports scan_in $core_chains]
set_input_delay  {*}$core_edge -min 0   [chain_ports scan_in $core_chains]
set_output_delay {*}$core_edge -max 417 [chain_ports scan_out $core_chains]
set_output_delay {*}$core_edge -min 0   [chain_ports scan_out $core_chains]

# ---- phyK_rx_clk: PHY receive and scan --------------------------------------
foreach k $lanes {
    set rx_edge   [at_mean_arrival phy${k}_rx_clk]
    set rx_chains [list [expr {6 * $k + 4}] [expr {6 * $k + 5}]]

    set_input_delay  {*}$rx_edge -max 333 [get_ports phy${k}_rx_data*]
    set_input_delay  {*}$rx_edge -min 0   [get_ports phy${k}_rx_data*]
    set_input_delay  {*}$rx_edge -max 417 -add_delay [get_ports scan_en]
    set_input_delay  {*}$rx_edge -min 0   -add_delay [get_ports scan_en]
    set_input_delay  {*}$rx_edge -max 417 [chain_ports scan_in $rx_chains]
    set_input_delay  {*}$rx_edge -min 0   [chain_ports scan_in $rx_chains]
    set_output_delay {*}$rx_edge -max 417 [chain_ports scan_out $rx_chains]
    set_output_delay {*}$rx_edge -min 0   [chain_ports scan_out $rx_chains]
}

# ---- Asynchronous resets ----------------------------------------------------
# core_rst_n enters through the top's reset synchronizer and phyK_rx_rst_n
# through the one in module K. Both are asynchronous to every clock, so they
# are bounded by one period and have no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n phy*_rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n phy*_rx_rst_n}]

# -----------------------------------------------------------------------------
# d2d_module_1g2.func.sdc  Module constraints of the 1.2 GHz grade, functional
# -----------------------------------------------------------------------------
# Times in ps, loads in fF.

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

# ---- Clocks -----------------------------------------------------------------
create_clock -name core_clk   -period 833 [get_ports core_clk]
create_clock -name phy_rx_clk -period 833 [get_ports phy_rx_clk]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---- core_clk: fabric side --------------------------------------------------
set core_edge [at_mean_arrival core_clk]

set fabric_inputs  [get_ports {core_rst tx_flit_valid tx_flit_data* rx_flit_accept ctl_*}]
set fabric_outputs [get_ports {tx_flit_ready rx_flit_valid rx_flit_data* sts_*}]

set_input_delay  {*}$core_edge -max 417 $fabric_inputs
set_input_delay  {*}$core_edge -min 0   $fabric_inputs
set_output_delay {*}$core_edge -max 500 $fabric_outputs
set_output_delay {*}$core_edge -min 0   $fabric_outputs

# ---- core_clk: handshake outputs --------------------------------------------
# The top gathers rx_flit_valid and tx_flit_ready from all eight modules and
# sends the result back to every lane across the die, so these two take
# 640 ps outside the module where the other outputs take 500 ps.
set_output_delay {*}$core_edge -max 640 [get_ports {rx_flit_valid tx_flit_ready}]

# ---- core_clk: PHY transmit -------------------------------------------------
# The top buffers each phy_tx_data wire once, in the strip under the module,
# which costs up to 45 ps at SS, so the budget is the PHY's 333 ps and a
# 50 ps allowance. The top times the pins against its own registers, whose
# tree is balanced at SS, so at FF the module's registers are clocked some
# 50 ps ahead of the top's. The module therefore keeps 35 ps of hold margin
# there, by a minimum output delay of -35 ps, and the top's buffer adds to it.
set_output_delay {*}$core_edge -max 383 [get_ports phy_tx_data*]
set_output_delay {*}$core_edge -min -35 [get_ports phy_tx_data*]

# ---- core_clk: scan ---------------------------------------------------------
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay  {*}$core_edge -max 417 [get_ports scan_en]
set_input_delay  {*}$core_edge -min 0   [get_ports scan_en]
set_input_delay  {*}$core_edge -max 417 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 500 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# ---- phy_rx_clk: PHY receive ------------------------------------------------
# phy_rx_data counts from the phy_rx_clk pin edge, where the PHY launches it.
set_input_delay -clock phy_rx_clk -max 343 [get_ports phy_rx_data*]
set_input_delay -clock phy_rx_clk -min 0   [get_ports phy_rx_data*]

# ---- phy_rx_clk: scan -------------------------------------------------------
set rx_edge [at_mean_arrival phy_rx_clk]

set rx_scan_in  [get_ports {scan_in[4] scan_in[5]}]
set rx_scan_out [get_ports {scan_out[4] scan_out[5]}]

set_input_delay  {*}$rx_edge -max 417 -add_delay [get_ports scan_en]
set_input_delay  {*}$rx_edge -min 0   -add_delay [get_ports scan_en]
set_input_delay  {*}$rx_edge -max 417 $rx_scan_in
set_input_delay  {*}$rx_edge -min 0   $rx_scan_in
set_output_delay {*}$rx_edge -max 500 $rx_scan_out

# The receive chains end in the south band, and their scan outputs cross the
# module and the top's strip to the top's north edge, so they take 640 ps
# outside the module as the handshake outputs do.
set_output_delay {*}$rx_edge -max 640 $rx_scan_out
set_output_delay {*}$rx_edge -min 0   $rx_scan_out

# ---- Asynchronous receive reset ---------------------------------------------
# phy_rx_rst_n is asynchronous to phy_rx_clk and enters through the reset
# synchronizer, so it is bounded by one period and has no hold check.
set_max_delay 833 -ignore_clock_latency -from [get_ports phy_rx_rst_n]
set_false_path -hold -from [get_ports phy_rx_rst_n]

# ---- Crossings: phy_rx_clk to core_clk --------------------------------------
# Johnson write pointer into the pointer synchronizer. One bit changes per
# step, so a bound of one period keeps the skew between bits under a cycle.
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells u_rx_frontend.write_pointer*] \
    -to   [get_cells u_rx_frontend.u_pointer_sync.stage1*]
set_false_path -hold \
    -from [get_cells u_rx_frontend.write_pointer*] \
    -to   [get_cells u_rx_frontend.u_pointer_sync.stage1*]

# FIFO storage into the FIFO read registers. The read side only takes entries
# that the synchronized pointer shows written, so the words are stable then.
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells u_rx_frontend.fifo*.word*] \
    -to   [get_cells u_rx_frontend.read*.word*]
set_false_path -hold \
    -from [get_cells u_rx_frontend.fifo*.word*] \
    -to   [get_cells u_rx_frontend.read*.word*]

# Receive reset state into its synchronizer, a level that changes rarely
set_max_delay 833 -ignore_clock_latency \
    -from [get_cells u_rx_frontend.rx_in_reset*] \
    -to   [get_cells u_rx_frontend.u_reset_state_sync.stage1*]
set_false_path -hold \
    -from [get_cells u_rx_frontend.rx_in_reset*] \
    -to   [get_cells u_rx_frontend.u_reset_state_sync.stage1*]
